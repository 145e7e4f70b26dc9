// =============================================================================
// sbuf_rebuild.sv : rebuild multiply-accumulate and degree reduction
// =============================================================================

module sbuf_rebuild (
  input  logic         clk,
  input  logic         rst,

  // E1 rebuild choice
  input  logic         rebuild_valid,
  input  logic [1:0]   rebuild_target,
  input  logic [2:0]   rebuild_left_out,

  // E3 data of all six banks
  input  logic [767:0] bank_data,

  // rebuilt word, reduced from the E4 sums
  output logic [127:0] rebuild_data
);

  // x^8 to x^14 modulo 0x11d, x^8 in the low byte
  localparam logic [55:0] FOLD = 56'h13_87_cd_e8_74_3a_1d;

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  logic        valid_e2;
  logic        valid_e3;
  logic [1:0]  target_e2;
  logic [2:0]  left_out_e2;
  logic [47:0] coeff_e3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      valid_e2 <= rebuild_valid;
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_valid) begin
      target_e2   <= rebuild_target;
      left_out_e2 <= rebuild_left_out;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      coeff_e3 <= sbuf_coeff_pkg::rebuild_coeff(target_e2, left_out_e2);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------------------

  logic [15:0][47:0] lane_data;
  logic [15:0][14:0] lane_sum;
  logic [15:0][14:0] sum_e4;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 6; k++) begin
        lane_data[j][8*k +: 8] = bank_data[128*k + 8*j +: 8];
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_lane
    sbuf_rebuild_lane u_lane (
      .coeff (coeff_e3),
      .data  (lane_data[j]),
      .sum   (lane_sum[j])
    );
  end

  always_ff @(posedge clk) begin
    if (valid_e3) begin
      sum_e4 <= lane_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Degree reduction
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rebuild_data[8*j +: 8] = sum_e4[j][7:0];
      for (int i = 8; i < 15; i++) begin
        rebuild_data[8*j +: 8] = rebuild_data[8*j +: 8] ^ ({8{sum_e4[j][i]}} & FOLD[8*(i - 8) +: 8]);
      end
    end
  end

endmodule
