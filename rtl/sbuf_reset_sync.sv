// =============================================================================
// sbuf_reset_sync.sv : reset synchronizer with early ready reset
// =============================================================================

module sbuf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic ready_rst,
  output logic rst
);

  logic stage0;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage0 <= rst_n;
    stage1 <= stage0;
    stage2 <= stage1;
  end

  // The ready registers are cleared one edge ahead of the logic behind them,
  // so no port takes a transfer on an edge on which that logic is reset.
  assign ready_rst = ~stage1;
  assign rst       = ~stage2;

endmodule
