// =============================================================================
// sbuf_coeff_pkg.sv : rebuild coefficients, written by gen_rebuild_table.py
// =============================================================================

package sbuf_coeff_pkg;

  // coefficient of bank k in bits 8k+7:8k, banks D0 D1 D2 D3 P0 P1
  function automatic logic [47:0] rebuild_coeff(input logic [1:0] target, input logic [2:0] left_out);
    logic [47:0] coeff;
    coeff = 48'h0;
    case ({target, left_out})
      {2'd0, 3'd1}: coeff = 48'hf4f506020000;
      {2'd0, 3'd2}: coeff = 48'ha7a6f700f500;
      {2'd0, 3'd3}: coeff = 48'h9d9c00d2bb00;
      {2'd0, 3'd5}: coeff = 48'h000101010100;
      {2'd1, 3'd0}: coeff = 48'hf4f407030000;
      {2'd1, 3'd2}: coeff = 48'h7af50200008f;
      {2'd1, 3'd3}: coeff = 48'hdda600f5007b;
      {2'd1, 3'd5}: coeff = 48'h000101010001;
      {2'd2, 3'd0}: coeff = 48'ha7a7f600f400;
      {2'd2, 3'd1}: coeff = 48'h7af40300008e;
      {2'd2, 3'd3}: coeff = 48'h3df500008fc8;
      {2'd2, 3'd5}: coeff = 48'h000101000101;
      {2'd3, 3'd0}: coeff = 48'h9d9d00d3ba00;
      {2'd3, 3'd1}: coeff = 48'hdda700f4007a;
      {2'd3, 3'd2}: coeff = 48'h3df400008ec9;
      {2'd3, 3'd5}: coeff = 48'h000100010101;
      default: coeff = 48'h0;
    endcase
    return coeff;
  endfunction

endpackage
