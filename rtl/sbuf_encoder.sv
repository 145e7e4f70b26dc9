// =============================================================================
// sbuf_encoder.sv : parity words of one stripe
// =============================================================================

module sbuf_encoder (
  input  logic [511:0] data,
  output logic [255:0] parity
);

  // multiply by x modulo 0x11D
  function automatic logic [7:0] times_two(input logic [7:0] value);
    logic [7:0] product;
    product = {value[6:0], 1'b0};
    if (value[7]) begin
      product = product ^ 8'h1d;
    end
    return product;
  endfunction

  logic [7:0] word0 [16];
  logic [7:0] word1 [16];
  logic [7:0] word2 [16];
  logic [7:0] word3 [16];
  logic [7:0] word1_by_2 [16];
  logic [7:0] word2_by_4 [16];
  logic [7:0] word3_by_8 [16];

  // byte lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      word0[lane] = data[8*lane +: 8];
      word1[lane] = data[128 + 8*lane +: 8];
      word2[lane] = data[256 + 8*lane +: 8];
      word3[lane] = data[384 + 8*lane +: 8];
    end
  end

  // constant products
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      word1_by_2[lane] = times_two(word1[lane]);
      word2_by_4[lane] = times_two(times_two(word2[lane]));
      word3_by_8[lane] = times_two(times_two(times_two(word3[lane])));
    end
  end

  // P0 and P1
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      parity[8*lane +: 8] = word0[lane] ^ word1[lane] ^ word2[lane] ^ word3[lane];
      parity[128 + 8*lane +: 8] = word0[lane] ^ word1_by_2[lane] ^ word2_by_4[lane] ^ word3_by_8[lane];
    end
  end

endmodule
