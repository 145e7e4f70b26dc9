// =============================================================================
// sbuf_rebuild_lane.sv : six-term carry-less multiply-accumulate
// =============================================================================

module sbuf_rebuild_lane (
  input  logic [47:0] coeff,
  input  logic [47:0] data,
  output logic [14:0] sum
);

  logic [47:0][14:0] partial;
  logic [23:0][14:0] level1;
  logic [11:0][14:0] level2;
  logic [5:0][14:0]  level3;
  logic [2:0][14:0]  level4;

  // one shifted partial product per coefficient bit
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) begin
        partial[8*k + i] = {7'd0, data[8*k +: 8] & {8{coeff[8*k + i]}}} << i;
      end
    end
  end

  // balanced XOR tree, depth six
  always_comb begin
    for (int r = 0; r < 24; r++) begin
      level1[r] = partial[2*r] ^ partial[2*r + 1];
    end
    for (int r = 0; r < 12; r++) begin
      level2[r] = level1[2*r] ^ level1[2*r + 1];
    end
    for (int r = 0; r < 6; r++) begin
      level3[r] = level2[2*r] ^ level2[2*r + 1];
    end
    for (int r = 0; r < 3; r++) begin
      level4[r] = level3[2*r] ^ level3[2*r + 1];
    end
    sum = level4[0] ^ level4[1] ^ level4[2];
  end

endmodule
