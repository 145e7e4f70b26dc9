// =============================================================================
// write_port_pair.sv : write port pair against its reference
// =============================================================================

module write_port_pair #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         ready_rst,
  input  logic         rst,
  input  logic [1:0]   wr_valid,
  input  logic [1:0]   wr_first,
  input  logic [15:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [7:0]   defer_limit,
  input  logic [1:0]   commit
);

  // ---------------------------------------------------------------------------
  // Reference pair
  // ---------------------------------------------------------------------------

  logic [1:0]   ref_ready;
  logic [1:0]   ref_head_valid;
  logic [1:0]   ref_head_due;
  logic [15:0]  ref_head_addr;
  logic [511:0] ref_head_data [2];
  logic [1:0]   ref_complete;
  logic [15:0]  ref_complete_addr;
  logic [15:0]  ref_match_age;
  logic [1:0]   ref_drop;

  sbuf_write_port_ref #(.DEPTH(DEPTH), .PORT(0)) ref0 (
    .clk (clk), .ready_rst (ready_rst), .rst (rst),
    .wr_valid (wr_valid[0]), .wr_first (wr_first[0]), .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data[127:0]), .wr_ready (ref_ready[0]),
    .defer_limit (defer_limit), .head_valid (ref_head_valid[0]), .head_due (ref_head_due[0]),
    .head_addr (ref_head_addr[7:0]), .head_data (ref_head_data[0]), .commit (commit[0]),
    .complete (ref_complete[0]), .complete_addr (ref_complete_addr[7:0]),
    .other_complete (ref_complete[1]), .other_complete_addr (ref_complete_addr[15:8]),
    .match_age (ref_match_age[7:0]), .other_match_age (ref_match_age[15:8]),
    .drop (ref_drop[0])
  );

  sbuf_write_port_ref #(.DEPTH(DEPTH), .PORT(1)) ref1 (
    .clk (clk), .ready_rst (ready_rst), .rst (rst),
    .wr_valid (wr_valid[1]), .wr_first (wr_first[1]), .wr_addr (wr_addr[15:8]),
    .wr_data (wr_data[255:128]), .wr_ready (ref_ready[1]),
    .defer_limit (defer_limit), .head_valid (ref_head_valid[1]), .head_due (ref_head_due[1]),
    .head_addr (ref_head_addr[15:8]), .head_data (ref_head_data[1]), .commit (commit[1]),
    .complete (ref_complete[1]), .complete_addr (ref_complete_addr[15:8]),
    .other_complete (ref_complete[0]), .other_complete_addr (ref_complete_addr[7:0]),
    .match_age (ref_match_age[15:8]), .other_match_age (ref_match_age[7:0]),
    .drop (ref_drop[1])
  );

  // ---------------------------------------------------------------------------
  // Pair under test
  // ---------------------------------------------------------------------------

  logic [1:0]                 ready;
  logic [1:0]                 head_valid;
  logic [1:0]                 head_due;
  logic [15:0]                head_addr;
  logic [511:0]               head_data [2];
  logic [1:0]                 complete;
  logic [15:0]                complete_addr;
  logic [1:0][DEPTH-1:0]      match;
  logic [1:0][DEPTH-1:0][7:0] ages;
  logic [1:0][DEPTH-1:0][7:0] aged;
  logic [1:0][DEPTH-1:0]      aged_due;
  logic [1:0]                 drop;

  sbuf_write_port #(.DEPTH(DEPTH), .PORT(0)) dut0 (
    .clk (clk), .ready_rst (ready_rst), .rst (rst),
    .wr_valid (wr_valid[0]), .wr_first (wr_first[0]), .wr_addr (wr_addr[7:0]),
    .wr_data (wr_data[127:0]), .wr_ready (ready[0]),
    .defer_limit (defer_limit), .head_valid (head_valid[0]), .head_due (head_due[0]),
    .head_addr (head_addr[7:0]), .head_data (head_data[0]), .commit (commit[0]),
    .complete (complete[0]), .complete_addr (complete_addr[7:0]),
    .other_complete (complete[1]), .other_complete_addr (complete_addr[15:8]),
    .match (match[0]), .entry_ages (ages[0]), .entry_aged (aged[0]), .entry_aged_due (aged_due[0]),
    .other_match (match[1]), .other_ages (ages[1]), .other_aged (aged[1]),
    .other_aged_due (aged_due[1]),
    .drop (drop[0])
  );

  sbuf_write_port #(.DEPTH(DEPTH), .PORT(1)) dut1 (
    .clk (clk), .ready_rst (ready_rst), .rst (rst),
    .wr_valid (wr_valid[1]), .wr_first (wr_first[1]), .wr_addr (wr_addr[15:8]),
    .wr_data (wr_data[255:128]), .wr_ready (ready[1]),
    .defer_limit (defer_limit), .head_valid (head_valid[1]), .head_due (head_due[1]),
    .head_addr (head_addr[15:8]), .head_data (head_data[1]), .commit (commit[1]),
    .complete (complete[1]), .complete_addr (complete_addr[15:8]),
    .other_complete (complete[0]), .other_complete_addr (complete_addr[7:0]),
    .match (match[1]), .entry_ages (ages[1]), .entry_aged (aged[1]), .entry_aged_due (aged_due[1]),
    .other_match (match[0]), .other_ages (ages[0]), .other_aged (aged[0]),
    .other_aged_due (aged_due[0]),
    .drop (drop[1])
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (ready == ref_ready);
    assert (head_valid == ref_head_valid);
    assert (head_due == ref_head_due);
    assert (head_addr == ref_head_addr);
    assert (head_data[0] == ref_head_data[0]);
    assert (head_data[1] == ref_head_data[1]);
    assert (complete == ref_complete);
    assert (complete_addr == ref_complete_addr);
    assert (drop == ref_drop);
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  // equal registers
  always_comb begin
    assert (dut0.held == ref0.held);
    assert (dut1.held == ref1.held);
    assert (dut0.cell_addr == ref0.cell_addr);
    assert (dut1.cell_addr == ref1.cell_addr);
    assert ({dut0.word3, dut0.word2, dut0.word1, dut0.word0} == {ref0.word3, ref0.word2, ref0.word1, ref0.word0});
    assert ({dut1.word3, dut1.word2, dut1.word1, dut1.word0} == {ref1.word3, ref1.word2, ref1.word1, ref1.word0});
    for (int i = 0; i < DEPTH; i++) begin
      assert (dut0.entry_valid[i] == ref0.entry_valid[i]);
      assert (dut1.entry_valid[i] == ref1.entry_valid[i]);
      assert (dut0.entry_addr[i] == ref0.entry_addr[i]);
      assert (dut1.entry_addr[i] == ref1.entry_addr[i]);
      assert (dut0.entry_age[i] == ref0.entry_age[i]);
      assert (dut1.entry_age[i] == ref1.entry_age[i]);
      assert (dut0.entry_due[i] == ref0.entry_due[i]);
      assert (dut1.entry_due[i] == ref1.entry_due[i]);
      assert (dut0.entry_data[i] == ref0.entry_data[i]);
      assert (dut1.entry_data[i] == ref1.entry_data[i]);
    end
  end

  // no cell in two valid entries of either queue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          assert (!(ref0.entry_valid[i] && ref0.entry_valid[j] && ref0.entry_addr[i] == ref0.entry_addr[j]));
          assert (!(ref1.entry_valid[i] && ref1.entry_valid[j] && ref1.entry_addr[i] == ref1.entry_addr[j]));
        end
        assert (!(ref0.entry_valid[i] && ref1.entry_valid[j] && ref0.entry_addr[i] == ref1.entry_addr[j]));
      end
    end
  end

endmodule
