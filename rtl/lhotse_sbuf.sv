// =============================================================================
// lhotse_sbuf.sv : shared-buffer slice top level
// =============================================================================

module lhotse_sbuf #(
  parameter int STRIPE_QUEUE_DEPTH = 3
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // write port 0
  input  logic         wr0_valid,
  input  logic         wr0_first,
  input  logic [7:0]   wr0_addr,
  input  logic [127:0] wr0_data,
  output logic         wr0_ready,

  // write port 1
  input  logic         wr1_valid,
  input  logic         wr1_first,
  input  logic [7:0]   wr1_addr,
  input  logic [127:0] wr1_data,
  output logic         wr1_ready,

  // read port 0
  input  logic         rd0_req_valid,
  input  logic [7:0]   rd0_req_addr,
  input  logic [1:0]   rd0_req_word,
  input  logic [7:0]   rd0_req_tag,
  output logic         rd0_req_ready,
  output logic         rd0_rsp_valid,
  output logic [127:0] rd0_rsp_data,
  output logic [7:0]   rd0_rsp_tag,

  // read port 1
  input  logic         rd1_req_valid,
  input  logic [7:0]   rd1_req_addr,
  input  logic [1:0]   rd1_req_word,
  input  logic [7:0]   rd1_req_tag,
  output logic         rd1_req_ready,
  output logic         rd1_rsp_valid,
  output logic [127:0] rd1_rsp_data,
  output logic [7:0]   rd1_rsp_tag,

  // read port 2
  input  logic         rd2_req_valid,
  input  logic [7:0]   rd2_req_addr,
  input  logic [1:0]   rd2_req_word,
  input  logic [7:0]   rd2_req_tag,
  output logic         rd2_req_ready,
  output logic         rd2_rsp_valid,
  output logic [127:0] rd2_rsp_data,
  output logic [7:0]   rd2_rsp_tag,

  // read port 3
  input  logic         rd3_req_valid,
  input  logic [7:0]   rd3_req_addr,
  input  logic [1:0]   rd3_req_word,
  input  logic [7:0]   rd3_req_tag,
  output logic         rd3_req_ready,
  output logic         rd3_rsp_valid,
  output logic [127:0] rd3_rsp_data,
  output logic [7:0]   rd3_rsp_tag,

  // configuration chain, north side
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  input  logic [5:0]   cfg_id_in,
  output logic         cfg_in_ready,

  // configuration chain, south side
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  output logic [5:0]   cfg_id_out,
  input  logic         cfg_out_ready
);

  // ---------------------------------------------------------------------------
  // Reset and test
  // ---------------------------------------------------------------------------

  logic ready_rst;
  logic rst;

  sbuf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready_rst (ready_rst),
    .rst       (rst)
  );

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [15:0] read_weight;
  logic [7:0]  write_defer;
  logic [3:0]  rebuilt;
  logic [1:0]  dropped;

  sbuf_config u_config (
    .clk           (clk),
    .ready_rst     (ready_rst),
    .rst           (rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_id_in     (cfg_id_in),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .cfg_id_out    (cfg_id_out),
    .rd_weight     (read_weight),
    .wr_defer      (write_defer),
    .rebuilt       (rebuilt),
    .dropped       (dropped)
  );

  // ---------------------------------------------------------------------------
  // Write ports
  // ---------------------------------------------------------------------------

  logic [1:0]   stripe_open;
  logic [1:0]   stripe_due;
  logic [1:0]   stripe_full;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0] stripe_own;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0] stripe_taken;
  logic [15:0]  stripe_addr;
  logic [511:0] stripe_data_0;
  logic [511:0] stripe_data_1;
  logic [1:0]   commit;
  logic [1:0]   complete;
  logic [15:0]  complete_addr;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0]      queue_match;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0][7:0] queue_ages;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0][7:0] queue_aged;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0]      queue_aged_due;
  logic [1:0][STRIPE_QUEUE_DEPTH-1:0]      queue_dues;

  sbuf_write_port #(
    .DEPTH (STRIPE_QUEUE_DEPTH),
    .PORT  (0)
  ) u_write_port_0 (
    .clk                 (clk),
    .ready_rst           (ready_rst),
    .rst                 (rst),
    .wr_valid            (wr0_valid),
    .wr_first            (wr0_first),
    .wr_addr             (wr0_addr),
    .wr_data             (wr0_data),
    .wr_ready            (wr0_ready),
    .defer_limit         (write_defer),
    .head_addr           (stripe_addr[7:0]),
    .head_data           (stripe_data_0),
    .next_open           (stripe_open[0]),
    .next_due            (stripe_due[0]),
    .next_full           (stripe_full[0]),
    .next_own            (stripe_own[0]),
    .next_taken          (stripe_taken[0]),
    .commit              (commit[0]),
    .complete            (complete[0]),
    .complete_addr       (complete_addr[7:0]),
    .other_complete      (complete[1]),
    .other_complete_addr (complete_addr[15:8]),
    .match               (queue_match[0]),
    .entry_ages          (queue_ages[0]),
    .entry_aged          (queue_aged[0]),
    .entry_aged_due      (queue_aged_due[0]),
    .entry_dues          (queue_dues[0]),
    .other_match         (queue_match[1]),
    .other_ages          (queue_ages[1]),
    .other_aged          (queue_aged[1]),
    .other_aged_due      (queue_aged_due[1]),
    .other_dues          (queue_dues[1]),
    .drop                (dropped[0])
  );

  sbuf_write_port #(
    .DEPTH (STRIPE_QUEUE_DEPTH),
    .PORT  (1)
  ) u_write_port_1 (
    .clk                 (clk),
    .ready_rst           (ready_rst),
    .rst                 (rst),
    .wr_valid            (wr1_valid),
    .wr_first            (wr1_first),
    .wr_addr             (wr1_addr),
    .wr_data             (wr1_data),
    .wr_ready            (wr1_ready),
    .defer_limit         (write_defer),
    .head_addr           (stripe_addr[15:8]),
    .head_data           (stripe_data_1),
    .next_open           (stripe_open[1]),
    .next_due            (stripe_due[1]),
    .next_full           (stripe_full[1]),
    .next_own            (stripe_own[1]),
    .next_taken          (stripe_taken[1]),
    .commit              (commit[1]),
    .complete            (complete[1]),
    .complete_addr       (complete_addr[15:8]),
    .other_complete      (complete[0]),
    .other_complete_addr (complete_addr[7:0]),
    .match               (queue_match[1]),
    .entry_ages          (queue_ages[1]),
    .entry_aged          (queue_aged[1]),
    .entry_aged_due      (queue_aged_due[1]),
    .entry_dues          (queue_dues[1]),
    .other_match         (queue_match[0]),
    .other_ages          (queue_ages[0]),
    .other_aged          (queue_aged[0]),
    .other_aged_due      (queue_aged_due[0]),
    .other_dues          (queue_dues[0]),
    .drop                (dropped[1])
  );

  // ---------------------------------------------------------------------------
  // Commit data and encoder
  // ---------------------------------------------------------------------------

  logic [767:0] write_data;

  logic [7:0]   commit_addr;

  assign write_data[511:0] = commit[1] ? stripe_data_1 : stripe_data_0;
  assign commit_addr       = commit[1] ? stripe_addr[15:8] : stripe_addr[7:0];

  sbuf_encoder u_encoder (
    .data   (write_data[511:0]),
    .parity (write_data[767:512])
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [3:0]  head_valid;
  logic [31:0] head_addr;
  logic [7:0]  head_word;
  logic [31:0] next_addr;
  logic [7:0]  next_word;
  logic [3:0]  served;
  logic [3:0]  from_rebuild;
  logic [5:0]  grant_ce;
  logic        grant_we;
  logic [47:0] grant_addr;
  logic        rebuild_valid;
  logic [1:0]  rebuild_target;
  logic [2:0]  rebuild_left_out;

  sbuf_scheduler #(
    .DEPTH (STRIPE_QUEUE_DEPTH)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_word        (head_word),
    .next_addr        (next_addr),
    .next_word        (next_word),
    .read_weight      (read_weight),
    .served           (served),
    .from_rebuild     (from_rebuild),
    .stripe_open      (stripe_open),
    .stripe_due       (stripe_due),
    .stripe_full      (stripe_full),
    .stripe_own       (stripe_own),
    .stripe_taken     (stripe_taken),
    .entry_ages       (queue_ages),
    .commit           (commit),
    .grant_ce         (grant_ce),
    .grant_we         (grant_we),
    .grant_addr       (grant_addr),
    .rebuild_valid    (rebuild_valid),
    .rebuild_target   (rebuild_target),
    .rebuild_left_out (rebuild_left_out)
  );

  // ---------------------------------------------------------------------------
  // Banks D0 to D3, P0, P1
  // ---------------------------------------------------------------------------

  logic [767:0] bank_data;

  for (genvar k = 0; k < 6; k++) begin : g_bank
    sbuf_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .grant_ce   (grant_ce[k]),
      .grant_we   (grant_we),
      .grant_addr (grant_addr[8*k +: 8]),
      .commit_addr (commit_addr),
      .write_data (write_data[128*k +: 128]),
      .read_data  (bank_data[128*k +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // Rebuild
  // ---------------------------------------------------------------------------

  logic [127:0] rebuild_data;

  sbuf_rebuild u_rebuild (
    .clk              (clk),
    .rst              (rst),
    .rebuild_valid    (rebuild_valid),
    .rebuild_target   (rebuild_target),
    .rebuild_left_out (rebuild_left_out),
    .bank_data        (bank_data),
    .rebuild_data     (rebuild_data)
  );

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  sbuf_read_port u_read_port_0 (
    .clk          (clk),
    .ready_rst    (ready_rst),
    .rst          (rst),
    .req_valid    (rd0_req_valid),
    .req_addr     (rd0_req_addr),
    .req_word     (rd0_req_word),
    .req_tag      (rd0_req_tag),
    .req_ready    (rd0_req_ready),
    .head_valid   (head_valid[0]),
    .head_addr    (head_addr[7:0]),
    .head_word    (head_word[1:0]),
    .next_addr    (next_addr[7:0]),
    .next_word    (next_word[1:0]),
    .served       (served[0]),
    .from_rebuild (from_rebuild[0]),
    .bank_data    (bank_data[511:0]),
    .rebuild_data (rebuild_data),
    .rsp_valid    (rd0_rsp_valid),
    .rsp_data     (rd0_rsp_data),
    .rsp_tag      (rd0_rsp_tag),
    .rebuilt      (rebuilt[0])
  );

  sbuf_read_port u_read_port_1 (
    .clk          (clk),
    .ready_rst    (ready_rst),
    .rst          (rst),
    .req_valid    (rd1_req_valid),
    .req_addr     (rd1_req_addr),
    .req_word     (rd1_req_word),
    .req_tag      (rd1_req_tag),
    .req_ready    (rd1_req_ready),
    .head_valid   (head_valid[1]),
    .head_addr    (head_addr[15:8]),
    .head_word    (head_word[3:2]),
    .next_addr    (next_addr[15:8]),
    .next_word    (next_word[3:2]),
    .served       (served[1]),
    .from_rebuild (from_rebuild[1]),
    .bank_data    (bank_data[511:0]),
    .rebuild_data (rebuild_data),
    .rsp_valid    (rd1_rsp_valid),
    .rsp_data     (rd1_rsp_data),
    .rsp_tag      (rd1_rsp_tag),
    .rebuilt      (rebuilt[1])
  );

  sbuf_read_port u_read_port_2 (
    .clk          (clk),
    .ready_rst    (ready_rst),
    .rst          (rst),
    .req_valid    (rd2_req_valid),
    .req_addr     (rd2_req_addr),
    .req_word     (rd2_req_word),
    .req_tag      (rd2_req_tag),
    .req_ready    (rd2_req_ready),
    .head_valid   (head_valid[2]),
    .head_addr    (head_addr[23:16]),
    .head_word    (head_word[5:4]),
    .next_addr    (next_addr[23:16]),
    .next_word    (next_word[5:4]),
    .served       (served[2]),
    .from_rebuild (from_rebuild[2]),
    .bank_data    (bank_data[511:0]),
    .rebuild_data (rebuild_data),
    .rsp_valid    (rd2_rsp_valid),
    .rsp_data     (rd2_rsp_data),
    .rsp_tag      (rd2_rsp_tag),
    .rebuilt      (rebuilt[2])
  );

  sbuf_read_port u_read_port_3 (
    .clk          (clk),
    .ready_rst    (ready_rst),
    .rst          (rst),
    .req_valid    (rd3_req_valid),
    .req_addr     (rd3_req_addr),
    .req_word     (rd3_req_word),
    .req_tag      (rd3_req_tag),
    .req_ready    (rd3_req_ready),
    .head_valid   (head_valid[3]),
    .head_addr    (head_addr[31:24]),
    .head_word    (head_word[7:6]),
    .next_addr    (next_addr[31:24]),
    .next_word    (next_word[7:6]),
    .served       (served[3]),
    .from_rebuild (from_rebuild[3]),
    .bank_data    (bank_data[511:0]),
    .rebuild_data (rebuild_data),
    .rsp_valid    (rd3_rsp_valid),
    .rsp_data     (rd3_rsp_data),
    .rsp_tag      (rd3_rsp_tag),
    .rebuilt      (rebuilt[3])
  );

endmodule
