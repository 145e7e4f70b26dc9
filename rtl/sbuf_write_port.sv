// =============================================================================
// sbuf_write_port.sv : write framing, beat assembly and stripe queue
// =============================================================================

module sbuf_write_port #(
  parameter int DEPTH = 2,
  parameter int PORT  = 0
) (
  input  logic         clk,
  input  logic         ready_rst,
  input  logic         rst,

  // ingress beats
  input  logic         wr_valid,
  input  logic         wr_first,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready,

  // queue head and the stripes that the coming edge leaves in the queue
  input  logic [7:0]   defer_limit,
  output logic [7:0]   head_addr,
  output logic [511:0] head_data,
  output logic         next_open,
  output logic         next_due,
  output logic         next_full,
  output logic [DEPTH-1:0] next_own,
  output logic [DEPTH-1:0] next_taken,
  input  logic         commit,

  // completions of both ports
  output logic         complete,
  output logic [7:0]   complete_addr,
  input  logic         other_complete,
  input  logic [7:0]   other_complete_addr,

  // queue entries seen by the other port
  output logic [DEPTH-1:0]      match,
  output logic [DEPTH-1:0][7:0] entry_ages,
  output logic [DEPTH-1:0][7:0] entry_aged,
  output logic [DEPTH-1:0]      entry_aged_due,
  output logic [DEPTH-1:0]      entry_dues,
  input  logic [DEPTH-1:0]      other_match    = '0,
  input  logic [DEPTH-1:0][7:0] other_ages     = '0,
  input  logic [DEPTH-1:0][7:0] other_aged     = '0,
  input  logic [DEPTH-1:0]      other_aged_due = '0,
  input  logic [DEPTH-1:0]      other_dues     = '0,

  // framing drops
  output logic         drop
);

  // ---------------------------------------------------------------------------
  // Framing and beat assembly
  // ---------------------------------------------------------------------------

  logic         accept;
  logic         cell_open;
  logic [1:0]   held;
  logic [1:0]   held_next;
  logic [7:0]   cell_addr;
  logic [127:0] word0;
  logic [127:0] word1;
  logic [127:0] word2;
  logic [127:0] word3;
  logic         last_beat;
  logic         drop_event;
  logic         overruled;
  logic         incoming;
  logic [511:0] stripe;

  assign accept    = wr_valid & wr_ready;
  assign cell_open = held != 2'd0;

  // words held after the edge
  always_comb begin
    held_next = held;
    if (accept) begin
      if (wr_first) begin
        held_next = 2'd1;
      end else if (cell_open) begin
        held_next = held + 2'd1;
      end
    end
  end

  // stray beat or early first beat
  always_comb begin
    drop_event = 1'b0;
    if (accept) begin
      if (wr_first) begin
        drop_event = cell_open;
      end else begin
        drop_event = ~cell_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & wr_first) begin
      cell_addr <= wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & wr_first) begin
      word0 <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~wr_first & (held == 2'd1)) begin
      word1 <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~wr_first & (held == 2'd2)) begin
      word2 <= wr_data;
    end
  end

  // completing beat
  assign last_beat = accept & ~wr_first & (held == 2'd3);

  always_ff @(posedge clk) begin
    if (last_beat) begin
      word3 <= wr_data;
    end
  end

  // The completed stripe enters the queue one edge after its last beat, so
  // neither port's input pins reach a queue register within one cycle. The
  // words and the address stay in place for that cycle, because the next cell
  // can overwrite them on the same edge at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= last_beat;
    end
  end

  assign complete_addr = cell_addr;
  assign stripe        = {word3, word2, word1, word0};

  // Port 1 takes the newer stripe when both ports complete one cell on one
  // edge, so port 0 lets its own stripe go.
  assign overruled = (PORT == 0) & other_complete & (other_complete_addr == cell_addr);
  assign incoming  = complete & ~overruled;

  // ---------------------------------------------------------------------------
  // Stripe queue
  // ---------------------------------------------------------------------------

  logic             entry_valid   [DEPTH];
  logic [7:0]       entry_addr    [DEPTH];
  logic [7:0]       entry_age     [DEPTH];
  logic             entry_due     [DEPTH];
  logic [511:0]     entry_data    [DEPTH];

  logic             cancel        [DEPTH];
  logic             survive       [DEPTH];
  logic             behind        [DEPTH];
  logic [1:0]       position      [DEPTH];
  logic [7:0]       aged          [DEPTH];
  logic [DEPTH-1:0] own_younger   [DEPTH];
  logic [DEPTH-1:0] other_younger [DEPTH];
  logic             valid_next    [DEPTH];
  logic             load          [DEPTH];
  logic [7:0]       addr_next     [DEPTH];
  logic [7:0]       age_next      [DEPTH];
  logic [DEPTH-1:0] aged_due;
  logic             due_next      [DEPTH];
  logic [511:0]     data_next     [DEPTH];

  logic [1:0]       incoming_position;
  logic [DEPTH-1:0] own_match;
  logic [7:0]       own_match_age;
  logic [7:0]       other_match_age;
  logic [7:0]       inherited_age;
  logic             inherited;
  logic [7:0]       incoming_age;
  logic             incoming_due;
  logic [DEPTH-1:0] stays;
  logic [DEPTH-1:0] entry_due_bits;
  logic [2:0]       next_count;

  // older stripes of an entering cell
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      cancel[i] = entry_valid[i] & ((complete & (entry_addr[i] == cell_addr)) | (other_complete & (entry_addr[i] == other_complete_addr)));
    end
  end

  // A grant registered on an edge commits the stripe that the edge leaves in
  // the head entry: the bank writes that entry's address and words in the
  // cycle after. The scheduler therefore chooses among the stripes that stay
  // after the edge (next_own, next_taken below), and no head is ever held.

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      survive[i] = entry_valid[i] & ~cancel[i];
    end
    survive[0] = entry_valid[0] & ~cancel[0] & ~commit;
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      aged[j] = entry_age[j];
      if (entry_age[j] != 8'hff) begin
        aged[j] = entry_age[j] + 8'd1;
      end
      entry_ages[j] = entry_age[j];
      entry_aged[j] = aged[j];
    end
  end

  // A stripe that replaces an older one of its cell keeps the older one's
  // age, so rewriting a cell faster than the deferral limit cannot hold off
  // its commit. The in-flight head is written anyway and hands nothing over.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      own_match[i] = entry_valid[i] & ~((i == 0) & commit) & (entry_addr[i] == cell_addr);
      match[i]     = entry_valid[i] & ~((i == 0) & commit) & (entry_addr[i] == other_complete_addr);
    end
  end

  always_comb begin
    own_match_age   = 8'd0;
    other_match_age = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      own_match_age   = own_match_age | ({8{own_match[i]}} & aged[i]);
      other_match_age = other_match_age | ({8{other_match[i]}} & other_aged[i]);
    end
  end

  // A new stripe enters one edge after it completed, so its age starts at 1.
  assign inherited     = (|own_match) | (|other_match);
  assign inherited_age = own_match_age | other_match_age;
  assign incoming_age  = inherited ? inherited_age : 8'd1;

  // Due flags are registered with the stripe. The ages compare with the
  // limit before the late queue muxes, so neither the compare nor the
  // configuration register sits on the scheduler's path.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      aged_due[j] = aged[j] >= defer_limit;
    end
  end

  assign entry_aged_due = aged_due;

  // Every stripe entering clears the older ones of its cell from both queues,
  // so at most one entry of the two matches a completed cell, and the age
  // taken over is that entry's age alone (an aged age is never 0). The ages
  // are therefore compared ahead of the address match, on registers only,
  // and only gates follow the match on the way to the queue's load enables.
  // The compare takes the registered ages, so the increment is off the path.
  // Saturation at 8'hff makes an age of 8'hfe equal to every older one.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        own_younger[j][i]   = (entry_age[j] < entry_age[i]) & (entry_age[j] != 8'hfe);
        other_younger[j][i] = (entry_age[j] < other_ages[i]) & (entry_age[j] != 8'hfe);
      end
    end
  end

  assign incoming_due = inherited ? (|(own_match & aged_due) | |(other_match & other_aged_due))
                                  : (defer_limit <= 8'd1);

  // Ages fall from the head to the tail. A new stripe that took over an age
  // goes ahead of every survivor younger than that age, the head included, and
  // those survivors move one entry back. The head can move, because it is
  // held on an edge that places a stripe ahead of it.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      behind[j] = survive[j] & incoming & (|(own_match & own_younger[j]) | |(other_match & other_younger[j]));
    end
  end

  // target entry of each survivor and of the new stripe
  always_comb begin
    logic [1:0] slot;
    slot              = 2'd0;
    incoming_position = 2'd0;
    for (int j = 0; j < DEPTH; j++) begin
      position[j]       = slot + {1'b0, behind[j]};
      slot              = slot + {1'b0, survive[j]};
      incoming_position = incoming_position + {1'b0, survive[j] & ~behind[j]};
    end
  end

  // next contents of each entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = survive[i] & (position[i] == 2'(i));
      load[i]       = 1'b0;
      addr_next[i]  = cell_addr;
      age_next[i]   = aged[i];
      due_next[i]   = aged_due[i];
      data_next[i]  = stripe;

      if (incoming & (incoming_position == 2'(i))) begin
        valid_next[i] = 1'b1;
        load[i]       = 1'b1;
        age_next[i]   = incoming_age;
        due_next[i]   = incoming_due;
      end

      for (int j = 0; j < DEPTH; j++) begin
        if (((j > i) | (j == i - 1)) & survive[j] & (position[j] == 2'(i))) begin
          valid_next[i] = 1'b1;
          load[i]       = 1'b1;
          addr_next[i]  = entry_addr[j];
          age_next[i]   = aged[j];
          due_next[i]   = aged_due[j];
          data_next[i]  = entry_data[j];
        end
      end
    end
  end

  // Stripes after the edge. An entry stays when it survives or when this
  // port's new stripe replaces it and takes its age (next_own), and an entry
  // of the other queue moves here when this port's new stripe takes its age
  // (next_taken). A stripe that enters with a new age is the youngest of all
  // and is not counted: it is granted no earlier than the edge after its
  // entry. The due flags are those of the cycle before the edge, so a stripe
  // is granted on the same edges as if it had been the head in that cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stays[i] = survive[i] | (incoming & own_match[i]);
    end
  end

  assign next_own   = stays;
  assign next_taken = {DEPTH{incoming}} & other_match;

  always_comb begin
    next_count = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      next_count = next_count + {2'b0, survive[i]};
    end
  end

  // The queue is full after the edge when its survivors and the new stripe
  // fill every entry. A full queue makes its head due.
  assign next_full = (next_count + {2'b0, incoming}) >= 3'(DEPTH);
  assign next_open = (|stays) | (|next_taken);
  assign next_due  = (|(stays & entry_due_bits)) | (|(next_taken & other_dues)) | next_full;

  // queue control
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
        entry_age[i]   <= 8'd0;
        entry_due[i]   <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= valid_next[i];
        entry_age[i]   <= age_next[i];
        entry_due[i]   <= due_next[i];
      end
    end
  end

  // queue data
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entry_addr[i] <= addr_next[i];
        entry_data[i] <= data_next[i];
      end
    end
  end

  assign head_addr  = entry_addr[0];
  assign head_data  = entry_data[0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_due_bits[i] = entry_due[i];
    end
  end

  assign entry_dues = entry_due_bits;

  // ---------------------------------------------------------------------------
  // Ready and framing control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
      drop <= 1'b0;
    end else begin
      held <= held_next;
      drop <= drop_event;
    end
  end

  // Ready is low only around reset. A queue that is full after an edge makes
  // its port due and first in the scheduler's order, so its head is granted
  // within two edges and leaves before the next stripe of the port enters.
  always_ff @(posedge clk) begin
    wr_ready <= ~ready_rst;
  end

endmodule
