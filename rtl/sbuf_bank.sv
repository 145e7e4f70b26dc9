// =============================================================================
// sbuf_bank.sv : SRAM bank with grant and read data registers
// =============================================================================

module sbuf_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // grant from the scheduler
  input  logic         grant_ce,
  input  logic         grant_we,
  input  logic [7:0]   grant_addr,

  // commit in the bank-access cycle
  input  logic [7:0]   commit_addr,
  input  logic [127:0] write_data,

  // E3 read data
  output logic [127:0] read_data
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [7:0]   sram_addr;
  logic         read_done;
  logic [127:0] sram_data;

  // grant copy
  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
    end else begin
      ce <= grant_ce;
    end
  end

  // The read address loads every cycle because an enable from the end of the
  // grant logic would arrive too late for a clock gate.
  always_ff @(posedge clk) begin
    we   <= grant_we;
    addr <= grant_addr;
  end

  // A commit writes at the address of the committing queue's head, which is
  // in place from the grant's edge.
  assign sram_addr = we ? commit_addr : addr;

  sbuf_sram u_sram (
    .clk   (clk),
    .ce    (ce & ~scan_en),
    .we    (we),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (sram_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= sram_data;
    end
  end

endmodule
