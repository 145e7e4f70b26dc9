// =============================================================================
// four_state_tb.v : control outputs stay known with unknown data
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  reg          clk;
  reg          rst_n;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  reg          wr0_valid;
  wire         wr0_first;
  reg  [7:0]   wr0_addr;
  reg  [127:0] wr0_data;
  wire         wr0_ready;
  reg          wr1_valid;
  wire         wr1_first;
  reg  [7:0]   wr1_addr;
  reg  [127:0] wr1_data;
  wire         wr1_ready;

  reg  [3:0]   rd_req_valid;
  reg  [31:0]  rd_req_addr;
  reg  [7:0]   rd_req_word;
  reg  [31:0]  rd_req_tag;
  wire [3:0]   rd_req_ready;
  wire [3:0]   rd_rsp_valid;
  wire [511:0] rd_rsp_data;
  wire [31:0]  rd_rsp_tag;

  reg          cfg_in_valid;
  reg  [31:0]  cfg_in_data;
  reg  [5:0]   cfg_id_in;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire [31:0]  cfg_out_data;
  wire [5:0]   cfg_id_out;
  reg          cfg_out_ready;

  lhotse_sbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wr0_valid     (wr0_valid),
    .wr0_first     (wr0_first),
    .wr0_addr      (wr0_addr),
    .wr0_data      (wr0_data),
    .wr0_ready     (wr0_ready),
    .wr1_valid     (wr1_valid),
    .wr1_first     (wr1_first),
    .wr1_addr      (wr1_addr),
    .wr1_data      (wr1_data),
    .wr1_ready     (wr1_ready),
    .rd0_req_valid (rd_req_valid[0]),
    .rd0_req_addr  (rd_req_addr[7:0]),
    .rd0_req_word  (rd_req_word[1:0]),
    .rd0_req_tag   (rd_req_tag[7:0]),
    .rd0_req_ready (rd_req_ready[0]),
    .rd0_rsp_valid (rd_rsp_valid[0]),
    .rd0_rsp_data  (rd_rsp_data[127:0]),
    .rd0_rsp_tag   (rd_rsp_tag[7:0]),
    .rd1_req_valid (rd_req_valid[1]),
    .rd1_req_addr  (rd_req_addr[15:8]),
    .rd1_req_word  (rd_req_word[3:2]),
    .rd1_req_tag   (rd_req_tag[15:8]),
    .rd1_req_ready (rd_req_ready[1]),
    .rd1_rsp_valid (rd_rsp_valid[1]),
    .rd1_rsp_data  (rd_rsp_data[255:128]),
    .rd1_rsp_tag   (rd_rsp_tag[15:8]),
    .rd2_req_valid (rd_req_valid[2]),
    .rd2_req_addr  (rd_req_addr[23:16]),
    .rd2_req_word  (rd_req_word[5:4]),
    .rd2_req_tag   (rd_req_tag[23:16]),
    .rd2_req_ready (rd_req_ready[2]),
    .rd2_rsp_valid (rd_rsp_valid[2]),
    .rd2_rsp_data  (rd_rsp_data[383:256]),
    .rd2_rsp_tag   (rd_rsp_tag[23:16]),
    .rd3_req_valid (rd_req_valid[3]),
    .rd3_req_addr  (rd_req_addr[31:24]),
    .rd3_req_word  (rd_req_word[7:6]),
    .rd3_req_tag   (rd_req_tag[31:24]),
    .rd3_req_ready (rd_req_ready[3]),
    .rd3_rsp_valid (rd_rsp_valid[3]),
    .rd3_rsp_data  (rd_rsp_data[511:384]),
    .rd3_rsp_tag   (rd_rsp_tag[31:24]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_id_in     (cfg_id_in),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_id_out    (cfg_id_out),
    .cfg_out_ready (cfg_out_ready)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  wire [19:0] control = {wr0_ready, wr1_ready, rd_req_ready, rd_rsp_valid, cfg_in_ready, cfg_out_valid,
                         cfg_id_out};

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  // Every data input stays unknown. Valids, addresses and word indices are
  // known, because they decide what the ports accept and which banks they use.
  reg        traffic;
  reg  [1:0] beat0;
  reg  [1:0] beat1;
  integer    port;

  assign wr0_first = (beat0 == 2'd0);
  assign wr1_first = (beat1 == 2'd0);

  initial begin
    traffic       = 1'b0;
    beat0         = 2'd0;
    beat1         = 2'd0;
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'hxxxx;
    wr0_valid     = 1'b0;
    wr0_addr      = 8'd0;
    wr0_data      = {128{1'bx}};
    wr1_valid     = 1'b0;
    wr1_addr      = 8'd128;
    wr1_data      = {128{1'bx}};
    rd_req_valid  = 4'b0000;
    rd_req_addr   = {8'd3, 8'd2, 8'd1, 8'd0};
    rd_req_word   = {2'd3, 2'd2, 2'd1, 2'd0};
    rd_req_tag    = {32{1'bx}};
    cfg_in_valid  = 1'b0;
    cfg_in_data   = {32{1'bx}};
    cfg_id_in     = 6'd17;
    cfg_out_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (traffic) begin
      wr0_valid <= 1'b1;
      wr1_valid <= 1'b1;
      rd_req_valid <= 4'b1111;
      if (wr0_valid && wr0_ready) begin
        beat0 <= beat0 + 2'd1;
        if (beat0 == 2'd3)
          wr0_addr <= wr0_addr + 8'd1;
      end
      if (wr1_valid && wr1_ready) begin
        beat1 <= beat1 + 2'd1;
        if (beat1 == 2'd3)
          wr1_addr <= wr1_addr + 8'd1;
      end
      for (port = 0; port < 4; port = port + 1)
        if (rd_req_valid[port] && rd_req_ready[port]) begin
          rd_req_addr[8 * port +: 8] <= rd_req_addr[8 * port +: 8] + 8'd5;
          rd_req_word[2 * port +: 2] <= rd_req_word[2 * port +: 2] + 2'd1;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  integer checked;
  integer unknown;
  integer cycle;
  integer responses;

  // Responses show that the traffic reached the banks
  initial responses = 0;
  always @(posedge clk)
    responses = responses + (rd_rsp_valid[0] === 1'b1) + (rd_rsp_valid[1] === 1'b1) + (rd_rsp_valid[2] === 1'b1)
                + (rd_rsp_valid[3] === 1'b1);

  initial begin
    checked = 0;
    unknown = 0;

    // Reset held for eight edges, then traffic with unknown data. Checking
    // starts on the fourth edge, once the synchronized reset has acted.
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 8)
        rst_n = 1'b1;
      if (cycle == 16)
        traffic = 1'b1;
      if (cycle >= 4) begin
        checked = checked + 1;
        if (^control === 1'bx) begin
          if (unknown < 10)
            $display("cycle %0d: unknown control outputs wr_ready=%b rd_req_ready=%b rd_rsp_valid=%b cfg_in_ready=%b cfg_out_valid=%b cfg_id_out=%b",
                     cycle, {wr0_ready, wr1_ready}, rd_req_ready, rd_rsp_valid, cfg_in_ready, cfg_out_valid,
                     cfg_id_out);
          unknown = unknown + 1;
        end
      end
    end

    $display("FIGURE four_state_checked_cycles %0d", checked);
    $display("FIGURE four_state_unknown_cycles %0d", unknown);
    $display("FIGURE four_state_responses %0d", responses);
    $finish;
  end

endmodule
