// =============================================================================
// commit_bound.sv : commit bound of interface Section 4.3 on the write ports
// =============================================================================
// Both write ports and the scheduler, with every input free: beats of eight
// cells on both ports, read requests waiting or not in any cycle, and any
// deferral limit, taken on the reset edge and, with LIMIT_CHANGES set, changed
// to any other value on any edge until the monitor starts marking, so that the
// queues may hold stripes aged under a higher limit. From an edge that a free
// input picks, every beat carries a mark in its data; the first stripe that
// completes with a mark is watched. It completes on edge T and must be
// written on or before edge T + max(L, 1) + 2D + 2, itself or a newer stripe
// of its cell: the monitor looks for a commit write of the cell whose words
// carry the mark. Every older stripe is unmarked, so a write of one of them
// does not count. EXTRA edges added to the bound measure how far a miss goes.

module commit_bound #(
  parameter int DEPTH     = 3,
  parameter int LIMIT_MAX = 255,
  parameter bit LIMIT_CHANGES = 1'b1,
  parameter int EXTRA = 0
) (
  input  logic        clk,
  input  logic [1:0]  wr_valid,
  input  logic [1:0]  wr_first,
  input  logic [5:0]  wr_addr,
  input  logic [3:0]  read_waiting,
  input  logic [7:0]  defer_limit,
  input  logic        set_limit,
  input  logic        watch,
  input  logic        watch_port
);

  // reset in the first cycle, deferral limit taken on the reset edge and,
  // with LIMIT_CHANGES, on any later edge up to the one before the watched
  // stripe completes, so the limit is the same from edge T on
  logic       started = 1'b0;
  logic       rst;
  logic [7:0] limit;
  logic       take_limit;

  assign rst = ~started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (take_limit) begin
      limit <= (defer_limit > 8'(LIMIT_MAX)) ? 8'(LIMIT_MAX) : defer_limit;
    end
  end

  logic [1:0]   wr_ready;
  logic [15:0]  head_addr;
  logic [511:0] head_data [2];
  logic [1:0]   next_open;
  logic [1:0]   next_due;
  logic [1:0]   next_full;
  logic [1:0][DEPTH-1:0] next_own;
  logic [1:0][DEPTH-1:0] next_taken;
  logic [1:0]   commit;
  logic [1:0]   complete;
  logic [15:0]  complete_addr;
  logic [DEPTH-1:0]      match [2];
  logic [1:0][DEPTH-1:0][7:0] entry_ages;
  logic [DEPTH-1:0][7:0] entry_aged [2];
  logic [DEPTH-1:0]      entry_aged_due [2];
  logic [DEPTH-1:0]      entry_dues [2];
  logic [1:0]   drop;
  logic         marking = 1'b0;

  for (genvar p = 0; p < 2; p++) begin : g_port
    sbuf_write_port #(.DEPTH(DEPTH), .PORT(p)) u_port (
      .clk                 (clk),
      .ready_rst           (rst),
      .rst                 (rst),
      .wr_valid            (wr_valid[p]),
      .wr_first            (wr_first[p]),
      .wr_addr             ({5'd0, wr_addr[3*p +: 3]}),
      .wr_data             ({127'd0, marking}),
      .wr_ready            (wr_ready[p]),
      .defer_limit         (limit),
      .head_addr           (head_addr[8*p +: 8]),
      .head_data           (head_data[p]),
      .next_open           (next_open[p]),
      .next_due            (next_due[p]),
      .next_full           (next_full[p]),
      .next_own            (next_own[p]),
      .next_taken          (next_taken[p]),
      .commit              (commit[p]),
      .complete            (complete[p]),
      .complete_addr       (complete_addr[8*p +: 8]),
      .other_complete      (complete[1-p]),
      .other_complete_addr (complete_addr[8*(1-p) +: 8]),
      .match               (match[p]),
      .entry_ages          (entry_ages[p]),
      .entry_aged          (entry_aged[p]),
      .entry_aged_due      (entry_aged_due[p]),
      .entry_dues          (entry_dues[p]),
      .other_match         (match[1-p]),
      .other_ages          (entry_ages[1-p]),
      .other_aged          (entry_aged[1-p]),
      .other_aged_due      (entry_aged_due[1-p]),
      .other_dues          (entry_dues[1-p]),
      .drop                (drop[p])
    );
  end

  logic [3:0]  served;
  logic [3:0]  from_rebuild;
  logic [5:0]  grant_ce;
  logic        grant_we;
  logic [47:0] grant_addr;
  logic        rebuild_valid;
  logic [1:0]  rebuild_target;
  logic [2:0]  rebuild_left_out;

  sbuf_scheduler #(.DEPTH(DEPTH)) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (read_waiting),
    .head_addr        (32'd0),
    .head_word        (8'd0),
    .next_addr        (32'd0),
    .next_word        (8'd0),
    .read_weight      (16'h1111),
    .served           (served),
    .from_rebuild     (from_rebuild),
    .stripe_open      (next_open),
    .stripe_due       (next_due),
    .stripe_full      (next_full),
    .stripe_own       (next_own),
    .stripe_taken     (next_taken),
    .entry_ages       (entry_ages),
    .commit           (commit),
    .grant_ce         (grant_ce),
    .grant_we         (grant_we),
    .grant_addr       (grant_addr),
    .rebuild_valid    (rebuild_valid),
    .rebuild_target   (rebuild_target),
    .rebuild_left_out (rebuild_left_out)
  );

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // complete is high in the cycle after edge T, so the count is the number of
  // edges since T. A commit is written on the edge after the cycle in which
  // commit is high, at the address and with the words of its queue's head.
  // A stripe carries the mark when its last beat was taken with marking set,
  // that is when marking was set in the cycle before complete.
  logic       armed = 1'b0;
  logic       served_w = 1'b0;
  logic       marked_before = 1'b0;
  logic [1:0] marked;
  logic       pick_port;
  logic [7:0] watched;
  logic [9:0] edges;
  logic [9:0] bound;
  logic       written;

  // The limit changes only before marking starts, so it holds one value
  // from edge T on.
  assign take_limit = ~started | (LIMIT_CHANGES & set_limit & ~marking);

  always_ff @(posedge clk) begin
    if (rst) begin
      marking       <= 1'b0;
      marked_before <= 1'b0;
    end else begin
      marking       <= marking | watch;
      marked_before <= marking;
    end
  end

  assign marked    = complete & {2{marked_before}};
  assign pick_port = marked[1] & (~marked[0] | watch_port);

  assign bound   = 10'((limit == 8'd0) ? 8'd1 : limit) + 10'(2 * DEPTH + 1 + EXTRA);
  assign written = (commit[0] & (head_addr[7:0] == watched) & head_data[0][384])
                 | (commit[1] & (head_addr[15:8] == watched) & head_data[1][384]);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed    <= 1'b0;
      served_w <= 1'b0;
    end else if (!armed) begin
      if (|marked) begin
        armed   <= 1'b1;
        watched <= complete_addr[8*pick_port +: 8];
        edges   <= 10'd1;
      end
    end else begin
      if (edges != 10'h3ff) begin
        edges <= edges + 10'd1;
      end
      if (written) begin
        served_w <= 1'b1;
      end
    end
  end

  always_comb begin
    if (started & armed & ~served_w) begin
      assert (edges <= bound);
    end
  end

endmodule
