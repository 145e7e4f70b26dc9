// =============================================================================
// sbuf_scheduler.sv : commit and read grant scheduler
// =============================================================================

module sbuf_scheduler #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,

  // read port heads, port p in the p-th field
  input  logic [3:0]   head_valid,
  input  logic [31:0]  head_addr,
  input  logic [7:0]   head_word,
  input  logic [31:0]  next_addr,
  input  logic [7:0]   next_word,
  input  logic [15:0]  read_weight,
  output logic [3:0]   served,
  output logic [3:0]   from_rebuild,

  // stripes of both write ports after the coming edge, port w in field w
  input  logic [1:0]                 stripe_open,
  input  logic [1:0]                 stripe_due,
  input  logic [1:0]                 stripe_full,
  input  logic [1:0][DEPTH-1:0]      stripe_own,
  input  logic [1:0][DEPTH-1:0]      stripe_taken,
  input  logic [1:0][DEPTH-1:0][7:0] entry_ages,
  output logic [1:0]                 commit,

  // bank grants, registered in the banks
  output logic [5:0]   grant_ce,
  output logic         grant_we,
  output logic [47:0]  grant_addr,

  // rebuild choice, registered at E1
  output logic         rebuild_valid,
  output logic [1:0]   rebuild_target,
  output logic [2:0]   rebuild_left_out
);

  // ---------------------------------------------------------------------------
  // Commit or reads
  // ---------------------------------------------------------------------------

  logic       last_commit;
  logic [1:0] open_due;
  logic [1:0] candidate;
  logic [1:0] urgent;
  logic [1:0] first;
  logic [1:0] pick;
  logic [1:0] older;
  logic       read_waiting;
  logic       commit_any;
  logic       read_cycle;

  // A grant commits the stripe that the coming edge leaves at the head of its
  // queue, in the cycle after the edge. A port is open when some stripe
  // stays in its queue after the edge, and due when one of them is due or
  // the queue is full.
  assign open_due     = stripe_open & stripe_due;
  assign read_waiting = |head_valid;

  assign candidate  = (|open_due) ? open_due : stripe_open;
  assign commit_any = (|open_due) | (~read_waiting & (|stripe_open));
  assign read_cycle = ~commit_any;

  // ---------------------------------------------------------------------------
  // Order of the two heads after the edge
  // ---------------------------------------------------------------------------

  // Each queue is ordered by age from its head, so the head after the edge is
  // the oldest stripe that the port holds then. Entry x of either queue is
  // older than entry y when its age is higher; an age of 8'hfe counts as
  // equal to 8'hff, as in the queues' own order. The compares take the
  // registered ages, and only the stay and move flags come late.
  localparam int ENTRIES = 2 * DEPTH;

  logic [ENTRIES-1:0][7:0]         age_of;
  logic [ENTRIES-1:0][ENTRIES-1:0] exceeds;
  logic [1:0][ENTRIES-1:0]         holds;
  logic [1:0][ENTRIES-1:0]         beats;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < DEPTH; i++) begin
        age_of[w * DEPTH + i]      = entry_ages[w][i];
        holds[w][w * DEPTH + i]     = stripe_own[w][i];
        holds[w][(1 - w) * DEPTH + i] = stripe_taken[w][i];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < ENTRIES; x++) begin
      for (int y = 0; y < ENTRIES; y++) begin
        exceeds[x][y] = (age_of[y] < age_of[x]) & (age_of[y] != 8'hfe);
      end
    end
  end

  // older[w]: some stripe of port w after the edge is older than every stripe
  // of the other port after the edge.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int x = 0; x < ENTRIES; x++) begin
        beats[w][x] = holds[w][x];
        for (int y = 0; y < ENTRIES; y++) begin
          beats[w][x] = beats[w][x] & (~holds[1 - w][y] | exceeds[x][y]);
        end
      end
      older[w] = |beats[w];
    end
  end

  // A port whose queue is full after the edge goes first, so that the
  // stripe that its next beat may complete finds room. Otherwise the older
  // head goes first, and the ports alternate between heads of equal age.
  assign urgent  = candidate & stripe_full;
  assign first[1] = urgent[1] & ~urgent[0];
  assign first[0] = urgent[0] & ~urgent[1];
  assign pick[1] = candidate[1] & (~candidate[0] | first[1] | (~first[0] & (older[1] | (~older[0] & ~last_commit))));
  assign pick[0] = candidate[0] & ~pick[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit      <= 2'b00;
      last_commit <= 1'b0;
    end else begin
      commit <= {2{commit_any}} & pick;
      if (commit_any) begin
        last_commit <= pick[1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted round-robin order
  // ---------------------------------------------------------------------------

  logic [3:0]      pointer;
  logic [3:0]      pointer_next;
  logic [3:0]      weight_count;
  logic [4:0]      count_next;
  logic [3:0]      top_weight;
  logic            top_waiting;
  logic            move;
  logic [3:0]      nonzero;
  logic [3:0][3:0] ahead;
  logic            passed;

  always_comb begin
    top_weight  = 4'd0;
    top_waiting = 1'b0;
    for (int p = 0; p < 4; p++) begin
      nonzero[p]  = |read_weight[4*p +: 4];
      top_weight  = top_weight | ({4{pointer[p]}} & read_weight[4*p +: 4]);
      top_waiting = top_waiting | (pointer[p] & head_valid[p]);
    end
  end

  assign count_next = {1'b0, weight_count} + 5'd1;
  assign move       = ~top_waiting | (count_next >= {1'b0, top_weight});

  // next port after the pointer with a non-zero weight
  always_comb begin
    pointer_next = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        passed = 1'b0;
        for (int d = 1; d < 4; d++) begin
          if (d < ((p - s + 3) % 4) + 1) begin
            passed = passed | nonzero[(s + d) % 4];
          end
        end
        pointer_next[p] = pointer_next[p] | (pointer[s] & nonzero[p] & ~passed);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer      <= 4'b0001;
      weight_count <= 4'd0;
    end else if (read_cycle) begin
      if (move) begin
        weight_count <= 4'd0;
        if (|nonzero) begin
          pointer <= pointer_next;
        end
      end else begin
        weight_count <= count_next[3:0];
      end
    end
  end

  // ahead[q][p] is set when port q comes before port p
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        ahead[q][p] = 1'b0;
        for (int s = 0; s < 4; s++) begin
          if (((q - s + 4) % 4) < ((p - s + 4) % 4)) begin
            ahead[q][p] = ahead[q][p] | pointer[s];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pairwise equality of the heads
  // ---------------------------------------------------------------------------

  // Every cycle each pair registers the comparisons of the candidates that may
  // become its heads, and the next cycle picks one by the registered advance
  // bits. No comparator then sits behind the late served signals.

  logic [3:0]      advance;
  logic [3:0]      advanced;
  logic [3:0][3:0] same_cell;
  logic [3:0][3:0] same_word;

  assign advance = served | ~head_valid;

  always_ff @(posedge clk) begin
    advanced <= advance;
  end

  for (genvar p = 0; p < 4; p++) begin : g_self
    assign same_cell[p][p] = 1'b1;
    assign same_word[p][p] = 1'b1;
  end

  // candidates: 0 both held, 1 q advanced, 2 p advanced, 3 both advanced
  for (genvar p = 0; p < 3; p++) begin : g_first
    for (genvar q = p + 1; q < 4; q++) begin : g_second
      logic [3:0] cell_candidate;
      logic [3:0] word_candidate;
      logic       cell_equal;
      logic       word_equal;

      assign cell_equal = cell_candidate[{advanced[p], advanced[q]}];
      assign word_equal = word_candidate[{advanced[p], advanced[q]}];

      always_ff @(posedge clk) begin
        cell_candidate[0] <= cell_equal;
        cell_candidate[1] <= head_addr[8*p +: 8] == next_addr[8*q +: 8];
        cell_candidate[2] <= next_addr[8*p +: 8] == head_addr[8*q +: 8];
        cell_candidate[3] <= next_addr[8*p +: 8] == next_addr[8*q +: 8];
        word_candidate[0] <= word_equal;
        word_candidate[1] <= head_word[2*p +: 2] == next_word[2*q +: 2];
        word_candidate[2] <= next_word[2*p +: 2] == head_word[2*q +: 2];
        word_candidate[3] <= next_word[2*p +: 2] == next_word[2*q +: 2];
      end

      assign same_cell[p][q] = cell_equal;
      assign same_cell[q][p] = cell_equal;
      assign same_word[p][q] = word_equal;
      assign same_word[q][p] = word_equal;
    end
  end

  // ---------------------------------------------------------------------------
  // Step 1, data bank winners and merges
  // ---------------------------------------------------------------------------

  logic [3:0][3:0] word_hot;
  logic [3:0]      winner;
  logic [3:0]      blocked;
  logic [3:0]      served_direct;
  logic [3:0]      requested;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        word_hot[p][k] = head_word[2*p +: 2] == k[1:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      winner[p] = head_valid[p];
      for (int q = 0; q < 4; q++) begin
        winner[p] = winner[p] & ~(head_valid[q] & same_word[q][p] & ahead[q][p]);
      end
    end
  end

  // a port is served directly unless its word went to another cell
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        blocked[p] = blocked[p] | (winner[q] & same_word[q][p] & ~same_cell[q][p]);
      end
      served_direct[p] = head_valid[p] & ~blocked[p];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      requested[k] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        requested[k] = requested[k] | (head_valid[p] & word_hot[p][k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step 2, rebuild choice and merges
  // ---------------------------------------------------------------------------

  logic [3:0][3:0] occupied;
  logic [3:0][3:0] unusable;
  logic [3:0]      crowded;
  logic [3:0]      rebuildable;
  logic [3:0]      first_rebuild;
  logic [3:0]      served_rebuild;
  logic            rebuild_any;

  // occupied[q][p]: winner q holds another data bank at another cell than p
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        occupied[q][p] = winner[q] & ~same_word[q][p] & ~same_cell[q][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      crowded[p] = 1'b0;
      for (int q = 0; q < 3; q++) begin
        for (int r = q + 1; r < 4; r++) begin
          crowded[p] = crowded[p] | (occupied[q][p] & occupied[r][p]);
        end
      end
      rebuildable[p] = head_valid[p] & blocked[p] & ~crowded[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        unusable[p][k] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          unusable[p][k] = unusable[p][k] | (occupied[q][p] & word_hot[q][k]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first_rebuild[p] = rebuildable[p];
      for (int q = 0; q < 4; q++) begin
        first_rebuild[p] = first_rebuild[p] & ~(rebuildable[q] & ahead[q][p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      served_rebuild[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        served_rebuild[p] = served_rebuild[p] | (first_rebuild[q] & same_cell[q][p] & same_word[q][p]);
      end
      served_rebuild[p] = served_rebuild[p] & head_valid[p];
    end
  end

  assign rebuild_any = |first_rebuild;

  assign served       = {4{read_cycle}} & (served_direct | served_rebuild);
  assign from_rebuild = served_rebuild;

  // ---------------------------------------------------------------------------
  // Bank grants
  // ---------------------------------------------------------------------------

  logic [3:0]      left_out_data;
  logic            left_out_p1;
  logic [3:0][7:0] winner_addr;
  logic [7:0]      source_addr;
  logic [1:0]      target;

  always_comb begin
    source_addr = 8'd0;
    target      = 2'd0;
    for (int p = 0; p < 4; p++) begin
      source_addr = source_addr | ({8{first_rebuild[p]}} & head_addr[8*p +: 8]);
      target      = target | ({2{first_rebuild[p]}} & head_word[2*p +: 2]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      left_out_data[k] = 1'b0;
      winner_addr[k]   = 8'd0;
      for (int p = 0; p < 4; p++) begin
        left_out_data[k] = left_out_data[k] | (first_rebuild[p] & unusable[p][k]);
        winner_addr[k]   = winner_addr[k] | ({8{winner[p] & word_hot[p][k]}} & head_addr[8*p +: 8]);
      end
    end
  end

  assign left_out_p1 = ~|left_out_data;

  // A source bank granted in step 1 is at the rebuild's cell, so its step 1
  // address serves both. A commit takes its address from the committing
  // queue's head in the bank-access cycle (sbuf_bank), so the read address
  // is loaded in every cycle and the commit decision does not reach it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grant_ce[k]          = commit_any | requested[k] | (rebuild_any & ~left_out_data[k]);
      grant_addr[8*k +: 8] = requested[k] ? winner_addr[k] : source_addr;
    end
    grant_ce[4]       = commit_any | rebuild_any;
    grant_ce[5]       = commit_any | (rebuild_any & ~left_out_p1);
    grant_addr[39:32] = source_addr;
    grant_addr[47:40] = source_addr;
  end

  assign grant_we = commit_any;

  // ---------------------------------------------------------------------------
  // Rebuild registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_valid <= read_cycle & rebuild_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_any) begin
      rebuild_target      <= target;
      rebuild_left_out[2] <= left_out_p1;
      rebuild_left_out[1] <= left_out_data[3] | left_out_data[2];
      rebuild_left_out[0] <= left_out_p1 | left_out_data[3] | left_out_data[1];
    end
  end

endmodule
