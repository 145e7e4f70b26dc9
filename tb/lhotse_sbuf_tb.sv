// =============================================================================
// lhotse_sbuf_tb.sv : self-checking testbench of the buffer slice
// =============================================================================

`timescale 1ns/1ps

module lhotse_sbuf_tb;
  import sbuf_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int REG_WEIGHT   = 4'h0;
  localparam int REG_DEFER    = 4'h1;
  localparam int REG_INSTANCE = 4'h2;
  localparam int MAX_CYCLES   = 10000;
  localparam int READ_TIMEOUT = 600;

  string  test_name;
  int     seed;
  int     depth;
  int     defer_setting;
  real    period_ns;
  longint cycle_limit;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic                clk;
  logic                rst_n;
  logic                scan_en;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  logic [1:0]          wr_valid;
  logic [1:0]          wr_first;
  logic [1:0][7:0]     wr_addr;
  logic [1:0][127:0]   wr_data;
  logic [1:0]          wr_ready;

  logic [3:0]          rd_req_valid;
  logic [3:0][7:0]     rd_req_addr;
  logic [3:0][1:0]     rd_req_word;
  logic [3:0][7:0]     rd_req_tag;
  logic [3:0]          rd_req_ready;
  logic [3:0]          rd_rsp_valid;
  logic [3:0][127:0]   rd_rsp_data;
  logic [3:0][7:0]     rd_rsp_tag;

  logic                cfg_in_valid;
  logic [31:0]         cfg_in_data;
  logic [5:0]          cfg_id_in;
  logic                cfg_in_ready;
  logic                cfg_out_valid;
  logic [31:0]         cfg_out_data;
  logic [5:0]          cfg_id_out;
  logic                cfg_out_ready;

  lhotse_sbuf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr0_valid      (wr_valid[0]),
    .wr0_first      (wr_first[0]),
    .wr0_addr       (wr_addr[0]),
    .wr0_data       (wr_data[0]),
    .wr0_ready      (wr_ready[0]),
    .wr1_valid      (wr_valid[1]),
    .wr1_first      (wr_first[1]),
    .wr1_addr       (wr_addr[1]),
    .wr1_data       (wr_data[1]),
    .wr1_ready      (wr_ready[1]),
    .rd0_req_valid  (rd_req_valid[0]),
    .rd0_req_addr   (rd_req_addr[0]),
    .rd0_req_word   (rd_req_word[0]),
    .rd0_req_tag    (rd_req_tag[0]),
    .rd0_req_ready  (rd_req_ready[0]),
    .rd0_rsp_valid  (rd_rsp_valid[0]),
    .rd0_rsp_data   (rd_rsp_data[0]),
    .rd0_rsp_tag    (rd_rsp_tag[0]),
    .rd1_req_valid  (rd_req_valid[1]),
    .rd1_req_addr   (rd_req_addr[1]),
    .rd1_req_word   (rd_req_word[1]),
    .rd1_req_tag    (rd_req_tag[1]),
    .rd1_req_ready  (rd_req_ready[1]),
    .rd1_rsp_valid  (rd_rsp_valid[1]),
    .rd1_rsp_data   (rd_rsp_data[1]),
    .rd1_rsp_tag    (rd_rsp_tag[1]),
    .rd2_req_valid  (rd_req_valid[2]),
    .rd2_req_addr   (rd_req_addr[2]),
    .rd2_req_word   (rd_req_word[2]),
    .rd2_req_tag    (rd_req_tag[2]),
    .rd2_req_ready  (rd_req_ready[2]),
    .rd2_rsp_valid  (rd_rsp_valid[2]),
    .rd2_rsp_data   (rd_rsp_data[2]),
    .rd2_rsp_tag    (rd_rsp_tag[2]),
    .rd3_req_valid  (rd_req_valid[3]),
    .rd3_req_addr   (rd_req_addr[3]),
    .rd3_req_word   (rd_req_word[3]),
    .rd3_req_tag    (rd_req_tag[3]),
    .rd3_req_ready  (rd_req_ready[3]),
    .rd3_rsp_valid  (rd_rsp_valid[3]),
    .rd3_rsp_data   (rd_rsp_data[3]),
    .rd3_rsp_tag    (rd_rsp_tag[3]),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_id_in      (cfg_id_in),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_id_out     (cfg_id_out),
    .cfg_out_ready  (cfg_out_ready)
  );

  // ===========================================================================
  // Stimulus and bookkeeping types
  // ===========================================================================

  typedef struct {
    bit       valid;
    bit       first;
    bit [7:0] addr;
    word_t    data;
  } beat_t;

  typedef struct {
    bit       valid;
    bit [7:0] addr;
    bit [1:0] word;
  } request_t;

  typedef struct {
    bit        valid;
    bit [31:0] packet;
  } packet_t;

  typedef struct {
    longint   accepted;
    longint   granted;
    longint   responded;
    longint   dropped;
    bit [7:0] addr;
    bit [1:0] word;
    bit [7:0] tag;
    bit       no_wait;
  } read_t;

  typedef struct {
    longint    accepted;
    bit [31:0] packet;
    bit [31:0] expected;
    int        counter;
    int        defer_index;
    int        clear;
  } cfg_expect_t;

  typedef struct {
    longint first_edge;
    longint last_edge;
    int     min_count;
    int     max_count;
  } count_event_t;

  typedef struct {
    int     addr;
    longint from;
    longint write_first;
    longint write_last;
    longint to;
    cell_t  old_data;
    cell_t  new_data;
    longint last_before;
    longint first_after;
  } commit_check_t;

  // ===========================================================================
  // State
  // ===========================================================================

  sbuf_expect model;

  longint edge_count;
  int     errors;
  bit     reset_seen;
  longint reset_first_edge;
  longint reset_release;
  bit [6:0] release_accepts;
  int     reset_windows;
  bit     rst_drive;
  bit     rst_at_edge [longint];
  bit [5:0] id_drive;

  // write stimulus and framing
  beat_t    wr_queue [2][$];
  bit       wr_stream [2];
  bit [7:0] wr_cells [$];
  int       open_words [2];
  bit [7:0] open_addr [2];
  cell_t    open_data [2];
  longint   wr_accepts [2];
  longint   wr_hold [2];
  longint   last_done [2];
  longint   stall_cycles;
  bit       stall_measure;

  // read stimulus and records
  request_t rd_queue [4][$];
  int       rd_mode [4];
  int       rd_word [4];
  bit [7:0] rd_cells [4][$];
  read_t    reads [4][$];
  bit [7:0] tag_next [4];
  longint   rd_hold [4];
  bit       ready_ring [4][16];
  bit       accept_ring [4][16];
  longint   rd_accepts [4];
  longint   responses [4];
  longint   window_from;
  longint   window_to;
  longint   window_words;
  longint   window_port_words [4];
  int       latency_max;
  int       no_wait_reads;
  bit       covered [4][6];

  // reads that must still see old contents
  int       hold_cell;
  cell_t    hold_data;
  longint   hold_until;
  int       hold_checked;

  // reads around an exactly known commit edge
  commit_check_t commit_checks [$];

  // cells whose contents are known exactly
  cell_t    exact_data [int];
  longint   exact_from;
  int       exact_checked;

  // configuration chain
  packet_t     cfg_queue [$];
  cfg_expect_t cfg_pending [$];
  int          cfg_backpressure;
  longint      cfg_accepts;
  longint      cfg_departs;
  bit [31:0]   cfg_results [$];
  bit [15:0]   weight_shadow;
  bit [7:0]    defer_shadow;
  count_event_t count_events [8][$];
  longint      clear_first [8];
  longint      clear_last [8];

  // previous cycle
  logic [3:0][127:0] prev_rsp_data;
  logic [3:0][7:0]   prev_rsp_tag;
  logic [31:0]       prev_cfg_data;
  logic              prev_cfg_valid;
  logic              prev_cfg_ready;
  bit                prev_known;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", reason, edge_count);
    $error("%s", reason);
  endfunction

  // ===========================================================================
  // Clock
  // ===========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk)
    step();

  // ===========================================================================
  // Reset timing, internal reset acts on edge x when rst_n was low on x - 3
  // ===========================================================================

  function automatic bit reset_acts(longint x);
    if (x < 3 || !rst_at_edge.exists(x - 3))
      return 1'b0;
    return !rst_at_edge[x - 3];
  endfunction

  function automatic bit reset_near(longint from, longint to);
    for (longint x = from; x <= to; x++)
      if (reset_acts(x))
        return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Counter model
  // ===========================================================================

  function automatic void count_event(int counter, longint first, longint last, int min_count, int max_count);
    count_event_t event_entry;
    event_entry = '{first_edge: first, last_edge: last, min_count: min_count, max_count: max_count};
    count_events[counter].push_back(event_entry);
  endfunction

  function automatic void count_range(int counter, longint from, longint to, output int low, output int high);
    low = 0;
    high = 0;
    foreach (count_events[counter][i]) begin
      if (count_events[counter][i].first_edge > clear_last[counter] && count_events[counter][i].last_edge <= from)
        low += count_events[counter][i].min_count;
      if (count_events[counter][i].last_edge >= clear_first[counter] && count_events[counter][i].first_edge <= to)
        high += count_events[counter][i].max_count;
    end
    if (low > 16'hFFFF)
      low = 16'hFFFF;
    if (high > 16'hFFFF)
      high = 16'hFFFF;
  endfunction

  function automatic void count_clear(int counter, longint first, longint last);
    count_event_t kept [$];
    clear_first[counter] = first;
    clear_last[counter] = last;
    foreach (count_events[counter][i])
      if (count_events[counter][i].last_edge >= first)
        kept.push_back(count_events[counter][i]);
    count_events[counter] = kept;
  endfunction

  // ===========================================================================
  // Reset of the model state, internal reset acts first on edge x
  // ===========================================================================

  function automatic void apply_reset(longint x);
    model.reset(x);
    for (int p = 0; p < 2; p++)
      open_words[p] = 0;
    for (int p = 0; p < 4; p++)
      foreach (reads[p][i])
        if (reads[p][i].granted < 0 && reads[p][i].dropped == NEVER)
          reads[p][i].dropped = x;
    if (cfg_pending.size() > 0)
      $display("note: %0d configuration packets held at reset", cfg_pending.size());
    cfg_pending.delete();
    cfg_accepts = 0;
    cfg_departs = 0;
    weight_shadow = 16'h1111;
    defer_shadow = 8'(DEFER_RESET);
    for (int k = 0; k < 6; k++)
      count_clear(k, x, x);
    reset_first_edge = x;
    reset_windows++;
  endfunction

  // ===========================================================================
  // Write framing
  // ===========================================================================

  function automatic void accept_beat(int p, beat_t beat, longint x);
    wr_accepts[p]++;
    if (open_words[p] == 0 && !beat.first) begin
      count_event(4 + p, x, x, 1, 1);
      return;
    end
    if (beat.first) begin
      if (open_words[p] != 0)
        count_event(4 + p, x, x, 1, 1);
      open_words[p] = 1;
      open_addr[p] = beat.addr;
      open_data[p][0] = beat.data;
      return;
    end
    open_data[p][open_words[p]] = beat.data;
    if (open_words[p] == 3) begin
      model.complete(p, open_addr[p], open_data[p], x);
      last_done[p] = x;
      open_words[p] = 0;
    end else
      open_words[p]++;
  endfunction

  // ===========================================================================
  // Scheduler check, one decision cycle c with grants on edge c + 1
  // ===========================================================================

  function automatic void check_schedule(longint c);
    heads_t   heads;
    int       head_index [4];
    bit [3:0] served;
    bit       commit;
    bit       consistent;
    bit [3:0] rebuilt_all;
    bit [3:0] rebuilt_any;
    grant_t   grants [4];
    bit [3:0] always_served;
    bit       same_set;
    grant_t   matched_grant;

    heads = '0;
    served = '0;
    for (int p = 0; p < 4; p++) begin
      head_index[p] = -1;
      foreach (reads[p][i])
        if (reads[p][i].accepted <= c && reads[p][i].dropped > c &&
            (reads[p][i].granted < 0 || reads[p][i].granted >= c + 1)) begin
          head_index[p] = i;
          break;
        end
      if (head_index[p] >= 0) begin
        heads[p].valid = 1'b1;
        heads[p].addr = reads[p][head_index[p]].addr;
        heads[p].word = reads[p][head_index[p]].word;
        served[p] = (reads[p][head_index[p]].granted == c + 1);
      end
    end

    if (heads == '0)
      return;

    commit = model.commit_possible(c);
    consistent = 1'b0;
    rebuilt_all = 4'hF;
    rebuilt_any = 4'h0;
    always_served = 4'hF;
    same_set = 1'b1;
    for (int top = 0; top < 4; top++) begin
      grants[top] = sbuf_code::read_grants(heads, top);
      always_served &= grants[top].served;
      if (grants[top].served == served) begin
        if (consistent && (matched_grant.rebuild != grants[top].rebuild || matched_grant.target != grants[top].target ||
            matched_grant.left_out != grants[top].left_out))
          same_set = 1'b0;
        if (!consistent)
          matched_grant = grants[top];
        consistent = 1'b1;
        rebuilt_all &= grants[top].rebuilt;
        rebuilt_any |= grants[top].rebuilt;
      end
    end

    if (served == '0) begin
      if (!commit)
        fail($sformatf("read heads %b waited in cycle %0d with no commit due", {heads[3].valid, heads[2].valid,
             heads[1].valid, heads[0].valid}, c));
      return;
    end

    if (!consistent) begin
      fail($sformatf("grants %b in cycle %0d break the read rules, heads %0d/%0d %0d/%0d %0d/%0d %0d/%0d", served, c,
           heads[0].addr, heads[0].word, heads[1].addr, heads[1].word, heads[2].addr, heads[2].word,
           heads[3].addr, heads[3].word));
      return;
    end

    if (same_set && matched_grant.rebuild)
      covered[matched_grant.target][matched_grant.left_out] = 1'b1;

    for (int p = 0; p < 4; p++)
      if (served[p] && rebuilt_any[p])
        count_event(p, c + 1, c + 6, rebuilt_all[p], 1);

    // reads that the rules serve under every priority order
    for (int p = 0; p < 4; p++)
      if (heads[p].valid && !commit && always_served[p] && reads[p][head_index[p]].accepted == c) begin
        reads[p][head_index[p]].no_wait = 1'b1;
        no_wait_reads++;
        if (reads[p][head_index[p]].responded - c > latency_max)
          latency_max = int'(reads[p][head_index[p]].responded - c);
      end
  endfunction

  // ===========================================================================
  // Read ready check, ready of the cycle after edge t
  // ===========================================================================

  function automatic void check_read_ready(int p, longint t);
    int  held;
    bit  expected;
    held = 0;
    foreach (reads[p][i])
      if (reads[p][i].accepted <= t - 1 && reads[p][i].dropped > t - 1 &&
          (reads[p][i].granted < 0 || reads[p][i].granted > t - 1))
        held++;
    expected = (held + int'(accept_ring[p][t % 16]) <= 2);
    if (ready_ring[p][t % 16] != expected)
      fail($sformatf("rd%0d_req_ready is %0d after edge %0d with %0d requests held and %0d accepted",
           p, ready_ring[p][t % 16], t, held, accept_ring[p][t % 16]));
  endfunction

  // ===========================================================================
  // Response check
  // ===========================================================================

  function automatic void check_response(int p, longint e);
    int    index;
    bit    any_data;
    word_t expected;
    int    choices;
    longint access;

    index = -1;
    foreach (reads[p][i])
      if (reads[p][i].granted < 0 && reads[p][i].dropped == NEVER) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("rd%0d_rsp_valid without an accepted request", p));
      return;
    end

    reads[p][index].granted = e - 4;
    reads[p][index].responded = e + 1;
    responses[p]++;
    if (e >= window_from && e < window_to) begin
      window_words++;
      window_port_words[p]++;
    end

    if (rd_rsp_tag[p] != reads[p][index].tag)
      fail($sformatf("rd%0d_rsp_tag %h, expected %h", p, rd_rsp_tag[p], reads[p][index].tag));
    if (e + 1 - reads[p][index].accepted < 6)
      fail($sformatf("rd%0d response after %0d cycles", p, e + 1 - reads[p][index].accepted));

    access = e - 3;
    if (!model.read_allowed(reads[p][index].addr, reads[p][index].word, access, rd_rsp_data[p],
                             any_data, expected, choices))
      fail($sformatf("rd%0d addr %0d word %0d tag %h: data %h, expected %h (%0d allowed)", p,
           reads[p][index].addr, reads[p][index].word, reads[p][index].tag, rd_rsp_data[p], expected, choices));

    if (reads[p][index].addr == hold_cell && access <= hold_until) begin
      hold_checked++;
      if (rd_rsp_data[p] != hold_data[reads[p][index].word])
        fail($sformatf("rd%0d addr %0d read new contents before the deferral limit", p, hold_cell));
    end

    if (exact_data.exists(reads[p][index].addr) && access >= exact_from) begin
      exact_checked++;
      if (rd_rsp_data[p] != exact_data[reads[p][index].addr][reads[p][index].word])
        fail($sformatf("rd%0d addr %0d word %0d: %h, the cell holds %h", p, reads[p][index].addr,
             reads[p][index].word, rd_rsp_data[p], exact_data[reads[p][index].addr][reads[p][index].word]));
    end

    foreach (commit_checks[k])
      if (commit_checks[k].addr == reads[p][index].addr && access >= commit_checks[k].from &&
          access <= commit_checks[k].to)
        check_commit_edge(k, p, reads[p][index].word, access);
  endfunction

  // ===========================================================================
  // Exact commit edges
  // ===========================================================================

  function automatic void check_commit_edge(int k, int p, int word, longint access);
    word_t old_data;
    word_t new_data;
    old_data = commit_checks[k].old_data[word];
    new_data = commit_checks[k].new_data[word];
    if (access < commit_checks[k].write_first) begin
      if (rd_rsp_data[p] != old_data)
        fail($sformatf("rd%0d addr %0d word %0d, bank access on edge %0d: %h, old contents %h until the commit on edge %0d",
             p, commit_checks[k].addr, word, access, rd_rsp_data[p], old_data, commit_checks[k].write_first));
      else if (access > commit_checks[k].last_before)
        commit_checks[k].last_before = access;
    end else if (access > commit_checks[k].write_last) begin
      if (rd_rsp_data[p] != new_data)
        fail($sformatf("rd%0d addr %0d word %0d, bank access on edge %0d: %h, new contents %h after the commit on edge %0d",
             p, commit_checks[k].addr, word, access, rd_rsp_data[p], new_data, commit_checks[k].write_last));
      else if (access < commit_checks[k].first_after)
        commit_checks[k].first_after = access;
    end else if (commit_checks[k].write_first == commit_checks[k].write_last)
      fail($sformatf("rd%0d addr %0d had its bank access on edge %0d, the edge of its commit", p,
           commit_checks[k].addr, access));
    else if (rd_rsp_data[p] != old_data && rd_rsp_data[p] != new_data)
      fail($sformatf("rd%0d addr %0d word %0d, bank access on edge %0d: %h, neither old %h nor new %h", p,
           commit_checks[k].addr, word, access, rd_rsp_data[p], old_data, new_data));
  endfunction

  // commit of addr on an edge from write_first to write_last, checked by reads from from to to
  function automatic void expect_commit(int addr, longint write_first, longint write_last, cell_t old_data, cell_t new_data,
                                        longint from = -1, longint to = -1);
    commit_check_t check;
    check = '{addr: addr, from: (from < 0) ? edge_count : from, write_first: write_first, write_last: write_last,
              to: (to < 0) ? write_last + 20 : to, old_data: old_data, new_data: new_data, last_before: -1,
              first_after: NEVER};
    commit_checks.push_back(check);
  endfunction

  // ===========================================================================
  // Configuration packets
  // ===========================================================================

  function automatic bit [31:0] packet(bit [5:0] id, bit done, bit write, bit [3:0] register, bit [15:0] data);
    return {id, done, write, register, 1'b0, 3'b000, data};
  endfunction

  function automatic bit [15:0] register_value(int register);
    case (register)
      REG_WEIGHT:   return weight_shadow;
      REG_DEFER:    return {8'h00, defer_shadow};
      REG_INSTANCE: return {10'h000, id_drive};
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic void accept_packet(bit [31:0] data, longint x);
    cfg_expect_t entry;
    bit [3:0]    register;
    entry = '{accepted: x, packet: data, expected: data, counter: -1, defer_index: -1, clear: -1};
    register = data[23:20];
    cfg_accepts++;
    if (data[31:26] == id_drive && !data[25]) begin
      entry.expected[25] = 1'b1;
      if (register == 4'h3 || register > 4'h9)
        entry.expected[19] = 1'b1;
      else if (data[24]) begin
        if (register == REG_WEIGHT)
          weight_shadow = data[15:0];
        else if (register == REG_DEFER) begin
          defer_shadow = data[7:0];
          entry.defer_index = model.defer_accepted(x, int'(data[7:0]));
        end else if (register >= 4'h4) begin
          entry.clear = int'(register) - 4;
          count_clear(entry.clear, x, NEVER);
        end
      end else if (register >= 4'h4)
        entry.counter = int'(register) - 4;
      else
        entry.expected[15:0] = register_value(int'(register));
    end
    cfg_pending.push_back(entry);
  endfunction

  function automatic void depart_packet(longint x);
    cfg_expect_t entry;
    int          low;
    int          high;
    bit [31:0]   got;
    got = cfg_out_data;
    if (cfg_pending.size() == 0) begin
      fail($sformatf("cfg_out packet %h without an accepted packet", got));
      return;
    end
    entry = cfg_pending.pop_front();
    cfg_departs++;
    cfg_results.push_back(got);
    if (x - entry.accepted < 2)
      fail($sformatf("cfg packet left %0d edges after acceptance", x - entry.accepted));
    if (entry.defer_index >= 0)
      model.defer_departed(entry.defer_index, x);
    if (entry.clear >= 0)
      clear_last[entry.clear] = x + 2;
    if (entry.counter >= 0) begin
      count_range(entry.counter, entry.accepted, x, low, high);
      if (got[31:16] != entry.expected[31:16] || got[15:0] < low || got[15:0] > high)
        fail($sformatf("cfg counter read of register %0d gave %h, expected %h with count %0d to %0d",
             entry.counter + 4, got, entry.expected, low, high));
    end else if (got != entry.expected)
      fail($sformatf("cfg packet %h left as %h, expected %h", entry.packet, got, entry.expected));
  endfunction

  // ===========================================================================
  // Random data
  // ===========================================================================

  // Kept in a class so that Verilator calls it rather than inlining it at every use
  class random_data;
    static function word_t word();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static function cell_t stripe();
      cell_t data;
      for (int w = 0; w < 4; w++)
        data[w] = word();
      return data;
    endfunction
  endclass

  // ===========================================================================
  // Stream generators
  // ===========================================================================

  function automatic void queue_cell(int p, bit [7:0] addr, cell_t data);
    beat_t beat;
    for (int w = 0; w < 4; w++) begin
      beat = '{valid: 1'b1, first: (w == 0), addr: (w == 0) ? addr : 8'($urandom), data: data[w]};
      wr_queue[p].push_back(beat);
    end
  endfunction

  function automatic void refill(longint e);
    for (int p = 0; p < 2; p++)
      if (wr_stream[p] && wr_queue[p].size() < 4) begin
        bit [7:0] addr;
        addr = (wr_cells.size() > 0) ? wr_cells[$urandom_range(wr_cells.size() - 1)] : 8'($urandom);
        queue_cell(p, addr, random_data::stripe());
      end
    for (int p = 0; p < 4; p++)
      if (rd_mode[p] != 0 && rd_queue[p].size() == 0) begin
        request_t request;
        request.valid = 1'b1;
        request.word = (rd_word[p] >= 0) ? 2'(rd_word[p]) : 2'($urandom);
        request.addr = (rd_cells[p].size() > 0) ? rd_cells[p][$urandom_range(rd_cells[p].size() - 1)] : 8'($urandom);
        rd_queue[p].push_back(request);
      end
  endfunction

  // ===========================================================================
  // Monitor, outputs of the cycle after edge e
  // ===========================================================================

  function automatic void monitor(longint e);
    bit in_reset;
    bit reset_next;
    in_reset = reset_acts(e);
    reset_next = reset_acts(e + 1);
    if (in_reset)
      reset_seen = 1'b1;

    if (e >= 2 && cfg_id_out != 6'(cfg_id_in + 6'd1))
      fail($sformatf("cfg_id_out %0d with cfg_id_in %0d", cfg_id_out, cfg_id_in));

    if (!reset_seen)
      return;

    // holding outputs
    if (prev_known) begin
      for (int p = 0; p < 4; p++)
        if (!rd_rsp_valid[p] && (rd_rsp_data[p] != prev_rsp_data[p] || rd_rsp_tag[p] != prev_rsp_tag[p]))
          fail($sformatf("rd%0d_rsp_data or tag changed while valid is low%s, tag %h to %h, data %h to %h", p,
               in_reset ? " in reset" : "", prev_rsp_tag[p], rd_rsp_tag[p], prev_rsp_data[p], rd_rsp_data[p]));
      if (!cfg_out_valid && cfg_out_data != prev_cfg_data)
        fail($sformatf("cfg_out_data changed from %h to %h while valid is low%s", prev_cfg_data, cfg_out_data,
             in_reset ? " in reset" : ""));
      if (!in_reset && prev_cfg_valid && !prev_cfg_ready && (!cfg_out_valid || cfg_out_data != prev_cfg_data))
        fail("cfg_out packet withdrawn before it was taken");
    end

    if (reset_next) begin
      if (wr_ready != 2'b00 || rd_req_ready != 4'h0 || cfg_in_ready)
        fail($sformatf("ready high before reset edge %0d, wr %b rd %b cfg %b", e + 1, wr_ready, rd_req_ready,
             cfg_in_ready));
    end else if (in_reset) begin
      if (wr_ready != 2'b11 || rd_req_ready != 4'hF || !cfg_in_ready)
        fail($sformatf("ready low after the last reset edge %0d, wr %b rd %b cfg %b", e, wr_ready, rd_req_ready,
             cfg_in_ready));
    end else
      for (int p = 0; p < 2; p++)
        if (!wr_ready[p])
          fail($sformatf("wr%0d_ready low outside reset with %0d words open", p, open_words[p]));

    if (in_reset) begin
      if (rd_rsp_valid != 4'h0 || cfg_out_valid)
        fail($sformatf("valid high in reset, rd %b cfg %b", rd_rsp_valid, cfg_out_valid));
    end else begin
      for (int p = 0; p < 4; p++)
        if (rd_rsp_valid[p])
          check_response(p, e);

      if (cfg_out_valid && cfg_pending.size() == 0)
        fail($sformatf("cfg_out_valid with no packet held, data %h", cfg_out_data));
    end

    if (cfg_accepts - cfg_departs > 3)
      fail($sformatf("configuration chain holds %0d packets", cfg_accepts - cfg_departs));

    for (int p = 0; p < 4; p++)
      ready_ring[p][e % 16] = rd_req_ready[p];

    // retrospective checks once every grant they depend on is known
    if (e - 3 > reset_first_edge + 1 && !reset_acts(e - 3) && !reset_near(e - 2, e + 1))
      for (int p = 0; p < 4; p++)
        check_read_ready(p, e - 3);
    if (e - 5 > reset_first_edge && !reset_near(e - 5, e + 1))
      check_schedule(e - 5);

    // lost responses
    for (int p = 0; p < 4; p++)
      foreach (reads[p][i])
        if (reads[p][i].granted < 0 && reads[p][i].dropped == NEVER) begin
          if (e - reads[p][i].accepted > READ_TIMEOUT)
            fail($sformatf("rd%0d request tag %h got no response in %0d cycles", p, reads[p][i].tag, READ_TIMEOUT));
          break;
        end
  endfunction

  // ===========================================================================
  // Drivers, inputs of the cycle after edge e, sampled on edge e + 1
  // ===========================================================================

  function automatic void drive(longint e);
    longint x;
    bit     reset_next;
    x = e + 1;
    reset_next = reset_acts(x);

    // configuration packet leaving on edge x
    cfg_out_ready = (cfg_backpressure == 0) ? 1'b1 : ($urandom_range(99) >= cfg_backpressure);
    if (reset_seen && cfg_out_valid && cfg_out_ready && !reset_acts(e))
      depart_packet(x);

    if (reset_next && !reset_acts(e))
      apply_reset(x);
    if (reset_acts(e) && !reset_next) begin
      reset_release = x;
      release_accepts = '0;
    end

    rst_n = rst_drive;
    cfg_id_in = id_drive;
    refill(e);

    // write ports
    for (int p = 0; p < 2; p++) begin
      wr_valid[p] = 1'b0;
      wr_first[p] = 1'($urandom);
      wr_addr[p] = 8'($urandom);
      wr_data[p] = random_data::word();
      if (wr_queue[p].size() == 0 || x < wr_hold[p])
        continue;
      wr_valid[p] = wr_queue[p][0].valid;
      if (!wr_queue[p][0].valid) begin
        void'(wr_queue[p].pop_front());
        continue;
      end
      wr_first[p] = wr_queue[p][0].first;
      wr_addr[p] = wr_queue[p][0].addr;
      wr_data[p] = wr_queue[p][0].data;
      if (wr_ready[p]) begin
        beat_t beat;
        beat = wr_queue[p].pop_front();
        if (x == reset_release)
          release_accepts[p] = 1'b1;
        if (reset_next)
          fail($sformatf("wr%0d beat taken on edge %0d, on which the internal reset acts", p, x));
        else
          accept_beat(p, beat, x);
      end else if (stall_measure)
        stall_cycles++;
    end

    // read ports
    for (int p = 0; p < 4; p++) begin
      rd_req_valid[p] = 1'b0;
      rd_req_addr[p] = 8'($urandom);
      rd_req_word[p] = 2'($urandom);
      rd_req_tag[p] = 8'($urandom);
      accept_ring[p][x % 16] = 1'b0;
      if (rd_queue[p].size() == 0 || x < rd_hold[p])
        continue;
      rd_req_valid[p] = rd_queue[p][0].valid;
      if (!rd_queue[p][0].valid) begin
        void'(rd_queue[p].pop_front());
        continue;
      end
      rd_req_addr[p] = rd_queue[p][0].addr;
      rd_req_word[p] = rd_queue[p][0].word;
      rd_req_tag[p] = tag_next[p];
      if (rd_req_ready[p]) begin
        request_t request;
        read_t    record;
        request = rd_queue[p].pop_front();
        accept_ring[p][x % 16] = 1'b1;
        rd_accepts[p]++;
        if (x == reset_release)
          release_accepts[2 + p] = 1'b1;
        if (reset_next)
          fail($sformatf("rd%0d request tag %h taken on edge %0d, on which the internal reset acts", p, tag_next[p], x));
        else begin
          record = '{accepted: x, granted: -1, responded: -1, dropped: NEVER, addr: request.addr,
                     word: request.word, tag: tag_next[p], no_wait: 1'b0};
          reads[p].push_back(record);
        end
        tag_next[p]++;
      end
    end

    // configuration input
    cfg_in_valid = 1'b0;
    cfg_in_data = $urandom;
    if (cfg_queue.size() > 0) begin
      cfg_in_valid = cfg_queue[0].valid;
      if (!cfg_queue[0].valid)
        void'(cfg_queue.pop_front());
      else begin
        cfg_in_data = cfg_queue[0].packet;
        if (cfg_in_ready) begin
          packet_t item;
          item = cfg_queue.pop_front();
          if (x == reset_release)
            release_accepts[6] = 1'b1;
          if (reset_next)
            fail($sformatf("cfg_in packet %h taken on edge %0d, on which the internal reset acts", item.packet, x));
          else
            accept_packet(item.packet, x);
        end
      end
    end

    // records no longer needed
    for (int p = 0; p < 4; p++)
      while (reads[p].size() > 0 && reads[p][0].accepted < e - 64 &&
             (reads[p][0].granted >= 0 || reads[p][0].dropped < e - 16))
        void'(reads[p].pop_front());
  endfunction

  // ===========================================================================
  // One cycle
  // ===========================================================================

  function automatic void step();
    longint e;
    e = edge_count;
    rst_at_edge[e] = rst_n;
    if (e > 8)
      rst_at_edge.delete(e - 8);
    monitor(e);
    prev_rsp_data = rd_rsp_data;
    prev_rsp_tag = rd_rsp_tag;
    prev_cfg_data = cfg_out_data;
    prev_cfg_valid = cfg_out_valid;
    prev_known = reset_seen;
    drive(e);
    prev_cfg_ready = cfg_out_ready;
    if (e > cycle_limit) begin
      fail($sformatf("watchdog, test %s still running after %0d cycles", test_name, cycle_limit));
      $finish;
    end
  endfunction

  // ===========================================================================
  // Test tasks
  // ===========================================================================

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_pulse(int low_cycles);
    @(posedge clk);
    rst_drive = 1'b0;
    cycles(low_cycles);
    rst_drive = 1'b1;
    cycles(4);
  endtask

  function automatic bit reads_idle();
    for (int p = 0; p < 4; p++) begin
      if (rd_queue[p].size() > 0)
        return 1'b0;
      foreach (reads[p][i])
        if (reads[p][i].granted < 0 && reads[p][i].dropped == NEVER)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_reads();
    int guard;
    guard = 0;
    while (!reads_idle() && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    cycles(8);
  endtask

  task automatic wait_writes();
    while (wr_queue[0].size() > 0 || wr_queue[1].size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_config();
    int guard;
    guard = 0;
    while ((cfg_queue.size() > 0 || cfg_pending.size() > 0) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000)
      fail("configuration packets not returned");
  endtask

  // every queued stripe certainly in the SRAMs
  task automatic wait_settled();
    wait_writes();
    while (model.stripes_waiting(edge_count))
      @(posedge clk);
    cycles(2);
  endtask

  task automatic stop_streams();
    for (int p = 0; p < 2; p++)
      wr_stream[p] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 0;
      rd_word[p] = -1;
      rd_cells[p].delete();
    end
  endtask

  task automatic write_cell(int p, bit [7:0] addr, cell_t data);
    queue_cell(p, addr, data);
  endtask

  task automatic idle_beats(int p, int n);
    beat_t beat;
    beat = '{valid: 1'b0, first: 1'b0, addr: 8'h00, data: '0};
    repeat (n) wr_queue[p].push_back(beat);
  endtask

  task automatic read(int p, bit [7:0] addr, int word);
    request_t request;
    request = '{valid: 1'b1, addr: addr, word: 2'(word)};
    rd_queue[p].push_back(request);
  endtask

  task automatic read_gap(int p, int n);
    request_t request;
    request = '{valid: 1'b0, addr: 8'h00, word: 2'h0};
    repeat (n) rd_queue[p].push_back(request);
  endtask

  task automatic send(bit [31:0] data);
    packet_t item;
    item = '{valid: 1'b1, packet: data};
    cfg_queue.push_back(item);
  endtask

  task automatic cfg_write(int register, bit [15:0] value);
    send(packet(id_drive, 1'b0, 1'b1, 4'(register), value));
  endtask

  task automatic cfg_read(int register);
    send(packet(id_drive, 1'b0, 1'b0, 4'(register), 16'h0000));
  endtask

  task automatic cfg_read_value(int register, output bit [15:0] value);
    int count;
    wait_config();
    count = cfg_results.size();
    cfg_read(register);
    wait_config();
    value = cfg_results[count][15:0];
  endtask

  // all six counters, each against its model range
  task automatic read_counters();
    for (int k = 4; k <= 9; k++)
      cfg_read(k);
    wait_config();
  endtask

  // fills cells with random stripes on both ports and waits for the commits
  task automatic prefill(int first, int count);
    for (int n = 0; n < count; n++)
      write_cell(n % 2, 8'(first + n), random_data::stripe());
    wait_settled();
  endtask

  task automatic start();
    rst_drive = 1'b0;
    cycles(4);
    rst_drive = 1'b1;
    cycles(4);
  endtask

  // requests for up to four ports on one at_edge, entry -1 leaves a port idle
  task automatic read_group(int cell0, int word0, int cell1, int word1, int cell2, int word2, int cell3, int word3);
    int addr [4];
    int word [4];
    addr = '{cell0, cell1, cell2, cell3};
    word = '{word0, word1, word2, word3};
    wait_reads();
    for (int p = 0; p < 4; p++)
      if (addr[p] >= 0)
        read(p, 8'(addr[p]), word[p]);
    wait_reads();
  endtask

  function automatic longint last_response(int p);
    return reads[p][reads[p].size() - 1].responded;
  endfunction

  function automatic longint last_accept(int p);
    return reads[p][reads[p].size() - 1].accepted;
  endfunction

  function automatic void figure(string name, real value, bit whole);
    if (whole)
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic measure(int fill, int length);
    window_from = edge_count + fill;
    window_to = window_from + length;
    window_words = 0;
    for (int p = 0; p < 4; p++)
      window_port_words[p] = 0;
    cycles(fill + length + 2);
  endtask

  // ===========================================================================
  // Timed writes
  // ===========================================================================

  function automatic cell_t settled_data(int addr);
    if (!model.settled(addr, edge_count))
      fail($sformatf("addr %0d still has a stripe queued before a timed write", addr));
    return model.newest_data(addr);
  endfunction

  // read port p asks for word p of its addr in every cycle
  task automatic watch(int addr0, int addr1, int addr2, int addr3);
    int addr [4];
    addr = '{addr0, addr1, addr2, addr3};
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 1;
      rd_word[p] = p;
      rd_cells[p].delete();
      rd_cells[p].push_back(8'(addr[p]));
    end
  endtask

  // beats accepted on edges first_edge to first_edge + 3
  task automatic place_cell(int p, bit [7:0] addr, cell_t data, longint first_edge);
    if (first_edge < edge_count + 2)
      fail($sformatf("wr%0d beats for edge %0d placed after edge %0d", p, first_edge, edge_count));
    wr_hold[p] = first_edge;
    queue_cell(p, addr, data);
  endtask

  task automatic placed(int p, longint done);
    wait_writes();
    if (last_done[p] != done)
      fail($sformatf("wr%0d stripe completed on edge %0d, expected %0d", p, last_done[p], done));
  endtask

  // every expected commit must be bracketed by reads of its addr
  task automatic close_checks();
    longint last;
    last = 0;
    foreach (commit_checks[k])
      if (commit_checks[k].write_last > last)
        last = commit_checks[k].write_last;
    while (edge_count < last + 14)
      @(posedge clk);
    foreach (commit_checks[k])
      if (commit_checks[k].last_before < commit_checks[k].write_first - 2 ||
          commit_checks[k].first_after > commit_checks[k].write_last + 2)
        fail($sformatf("addr %0d: reads on edges %0d and %0d do not bracket its commit on edges %0d to %0d",
             commit_checks[k].addr, commit_checks[k].last_before, commit_checks[k].first_after,
             commit_checks[k].write_first, commit_checks[k].write_last));
    commit_checks.delete();
  endtask

  // Lone stripe, written on edge T + L + 2
  task automatic timed_lone(int p, int addr, int limit);
    cell_t  old_data;
    cell_t  new_data;
    longint first;
    watch(addr, addr, addr, addr);
    cycles(8);
    old_data = settled_data(addr);
    new_data = random_data::stripe();
    first = edge_count + 3;
    place_cell(p, 8'(addr), new_data, first);
    placed(p, first + 3);
    expect_commit(addr, first + limit + 5, first + limit + 5, old_data, new_data);
    close_checks();
  endtask

  // Two stripes 10 cycles apart, each written at its own T + L + 2
  task automatic timed_pair(int p, int addr0, int addr1, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    longint first;
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    old_data[0] = settled_data(addr0);
    old_data[1] = settled_data(addr1);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first = edge_count + 3;
    place_cell(p, 8'(addr0), new_data[0], first);
    placed(p, first + 3);
    expect_commit(addr0, first + limit + 5, first + limit + 5, old_data[0], new_data[0]);
    place_cell(p, 8'(addr1), new_data[1], first + 10);
    placed(p, first + 13);
    expect_commit(addr1, first + limit + 15, first + limit + 15, old_data[1], new_data[1]);
    close_checks();
  endtask

  // A lone stripe and the next stripe of its port, which completes on edge
  // T + L and enters with a new age on the lone stripe's grant edge. The lone
  // stripe is still written on T + L + 2, and the next one on its own
  // T + L + 2.
  task automatic timed_next(int p, int addr0, int addr1, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    longint first;
    longint done;
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    old_data[0] = settled_data(addr0);
    old_data[1] = settled_data(addr1);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first = edge_count + 3;
    done = first + 3;
    place_cell(p, 8'(addr0), new_data[0], first);
    placed(p, done);
    place_cell(p, 8'(addr1), new_data[1], done + limit - 3);
    placed(p, done + limit);
    expect_commit(addr0, done + limit + 2, done + limit + 2, old_data[0], new_data[0]);
    expect_commit(addr1, done + 2 * limit + 2, done + 2 * limit + 2, old_data[1], new_data[1]);
    close_checks();
  endtask

  // The third stripe fills the queue on its entry edge, so the head is granted
  // on that edge and written two edges after the third stripe's last beat
  task automatic timed_full(int p, int addr0, int addr1, int addr2, int limit);
    cell_t  old_data [3];
    cell_t  new_data [3];
    int     addr [3];
    longint first;
    addr = '{addr0, addr1, addr2};
    watch(addr0, addr1, addr2, addr0);
    cycles(8);
    first = edge_count + 3;
    for (int k = 0; k < 3; k++) begin
      old_data[k] = settled_data(addr[k]);
      new_data[k] = random_data::stripe();
      place_cell(p, 8'(addr[k]), new_data[k], first + 10 * k);
      placed(p, first + 10 * k + 3);
    end
    expect_commit(addr0, first + 25, first + 25, old_data[0], new_data[0]);
    expect_commit(addr1, first + limit + 15, first + limit + 15, old_data[1], new_data[1]);
    expect_commit(addr2, first + limit + 25, first + limit + 25, old_data[2], new_data[2]);
    close_checks();
  endtask

  // Rewrite 10 cycles later on port q, which keeps the first stripe's age
  task automatic timed_rewrite(int p, int q, int addr, int limit);
    cell_t  old_data;
    cell_t  new_data;
    longint first;
    watch(addr, addr, addr, addr);
    cycles(8);
    old_data = settled_data(addr);
    new_data = random_data::stripe();
    first = edge_count + 3;
    place_cell(p, 8'(addr), random_data::stripe(), first);
    placed(p, first + 3);
    place_cell(q, 8'(addr), new_data, first + 10);
    placed(q, first + 13);
    expect_commit(addr, first + limit + 5, first + limit + 5, old_data, new_data);
    close_checks();
  endtask

  // Rewrite behind another stripe, which it passes with the age it takes over
  task automatic timed_rewrite_behind(int p, int addr, int other, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    longint first;
    watch(addr, other, addr, other);
    cycles(8);
    old_data[0] = settled_data(addr);
    old_data[1] = settled_data(other);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first = edge_count + 3;
    place_cell(p, 8'(addr), random_data::stripe(), first);
    placed(p, first + 3);
    place_cell(p, 8'(other), new_data[1], first + 10);
    placed(p, first + 13);
    place_cell(p, 8'(addr), new_data[0], first + 20);
    placed(p, first + 23);
    expect_commit(addr, first + limit + 5, first + limit + 5, old_data[0], new_data[0]);
    expect_commit(other, first + limit + 15, first + limit + 15, old_data[1], new_data[1]);
    close_checks();
  endtask

  // Both ports due in one cycle with equal ages, after a commit of port
  // last_port. The loser's rewrite completes on edge T + L and removes the
  // loser's stripe on the grant edge of the other port, which wins. The
  // rewrite takes over the removed age, is due from its entry and is written
  // on T + L + 3, one edge after the winner.
  task automatic timed_tie(int last_port, int addr_last, int addr0, int addr1, int gap, int limit);
    cell_t  old_data [2];
    cell_t  first_data [2];
    cell_t  rewrite;
    int     addr [2];
    int     winner;
    longint first;
    longint done;
    winner = 1 - last_port;
    addr = '{addr0, addr1};
    timed_lone(last_port, addr_last, limit);
    cycles(gap);
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    first = edge_count + 3;
    for (int p = 0; p < 2; p++) begin
      old_data[p] = settled_data(addr[p]);
      first_data[p] = random_data::stripe();
      place_cell(p, 8'(addr[p]), first_data[p], first);
    end
    placed(0, first + 3);
    placed(1, first + 3);
    done = first + 3;
    rewrite = random_data::stripe();
    place_cell(last_port, 8'(addr[last_port]), rewrite, done + limit - 3);
    placed(last_port, done + limit);
    expect_commit(addr[winner], done + limit + 2, done + limit + 2, old_data[winner], first_data[winner]);
    expect_commit(addr[last_port], done + limit + 3, done + limit + 3, old_data[last_port], rewrite);
    close_checks();
  endtask

  // Both ports due in one cycle with equal ages, after a commit of port
  // last_port and gap idle cycles. The other port wins and is written on
  // T + L + 2. The last port's stripe is granted on the next edge, on which its
  // port's new stripe of addr2 enters with a new age, and is written one edge
  // after the winner.
  task automatic timed_tie_plain(int last_port, int addr_last, int addr0, int addr1, int addr2, int gap, int limit);
    cell_t  old_data [3];
    cell_t  new_data [3];
    int     addr [3];
    int     winner;
    longint first;
    longint done;
    winner = 1 - last_port;
    addr = '{addr0, addr1, addr2};
    timed_lone(last_port, addr_last, limit);
    cycles(gap);
    watch(addr0, addr1, addr2, addr[last_port]);
    cycles(8);
    first = edge_count + 3;
    done = first + 3;
    for (int k = 0; k < 3; k++) begin
      old_data[k] = settled_data(addr[k]);
      new_data[k] = random_data::stripe();
    end
    for (int p = 0; p < 2; p++)
      place_cell(p, 8'(addr[p]), new_data[p], first);
    placed(winner, done);
    place_cell(last_port, 8'(addr2), new_data[2], done + limit - 2);
    placed(last_port, done + limit + 1);
    expect_commit(addr[winner], done + limit + 2, done + limit + 2, old_data[winner], new_data[winner]);
    expect_commit(addr[last_port], done + limit + 3, done + limit + 3, old_data[last_port], new_data[last_port]);
    expect_commit(addr2, done + 2 * limit + 3, done + 2 * limit + 3, old_data[2], new_data[2]);
    close_checks();
  endtask

  // First commit after a reset, a tie of equal ages behind waiting reads.
  // The last commit counts as port 0's, so port 1 wins and is written on
  // T + L + 2. Port 0's rewrite of addr0 completes on that grant edge and
  // removes port 0's stripe, which is never written, and is written itself on
  // T + L + 3.
  task automatic timed_tie_reset(int addr0, int addr1, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    int     addr [2];
    longint first;
    longint done;
    addr = '{addr0, addr1};
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    first = edge_count + 3;
    done = first + 3;
    for (int p = 0; p < 2; p++) begin
      old_data[p] = settled_data(addr[p]);
      new_data[p] = random_data::stripe();
    end
    place_cell(0, 8'(addr0), random_data::stripe(), first);
    place_cell(1, 8'(addr1), new_data[1], first);
    placed(1, done);
    place_cell(0, 8'(addr0), new_data[0], done + limit - 2);
    placed(0, done + limit + 1);
    expect_commit(addr1, done + limit + 2, done + limit + 2, old_data[1], new_data[1]);
    expect_commit(addr0, done + limit + 3, done + limit + 3, old_data[0], new_data[0]);
    close_checks();
  endtask

  // Both ports due in one cycle with equal ages, after a commit of port
  // last_port and gap idle cycles. The other port wins and is written on
  // T + L + 2. The last port's rewrite of its cell completes on that grant
  // edge and removes the last port's stripe, which is never written. It takes
  // over the age, is granted on its entry edge and written on T + L + 3. Had
  // the last port won the tie, its first stripe would be written and the
  // rewrite would wait for an age of its own.
  task automatic timed_tie_removed(int last_port, int addr_last, int addr0, int addr1, int gap, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    int     addr [2];
    int     winner;
    longint first;
    longint done;
    winner = 1 - last_port;
    addr = '{addr0, addr1};
    timed_lone(last_port, addr_last, limit);
    cycles(gap);
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    first = edge_count + 3;
    done = first + 3;
    for (int k = 0; k < 2; k++) begin
      old_data[k] = settled_data(addr[k]);
      new_data[k] = random_data::stripe();
    end
    place_cell(winner, 8'(addr[winner]), new_data[winner], first);
    place_cell(last_port, 8'(addr[last_port]), random_data::stripe(), first);
    placed(winner, done);
    place_cell(last_port, 8'(addr[last_port]), new_data[last_port], done + limit - 2);
    placed(last_port, done + limit + 1);
    expect_commit(addr[winner], done + limit + 2, done + limit + 2, old_data[winner], new_data[winner]);
    expect_commit(addr[last_port], done + limit + 3, done + limit + 3, old_data[last_port], new_data[last_port]);
    close_checks();
  endtask

  // One port with two due stripes behind waiting reads. Port p's stripe of
  // addr0 and port q's of addr1 complete on edge T, and port p's stripe of
  // addr1 on T + 4 takes over the removed age. Both of port p's stripes are
  // due in cycle T + L, so port p is granted on consecutive edges and writes
  // addr0 on T + L + 2 and addr1 on T + L + 3. Port q's stripe is never
  // written.
  task automatic timed_twice(int p, int addr0, int addr1, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    int     q;
    longint first;
    longint done;
    q = 1 - p;
    watch(addr0, addr1, addr0, addr1);
    cycles(8);
    old_data[0] = settled_data(addr0);
    old_data[1] = settled_data(addr1);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first = edge_count + 3;
    done = first + 3;
    place_cell(p, 8'(addr0), new_data[0], first);
    write_cell(p, 8'(addr1), new_data[1]);
    place_cell(q, 8'(addr1), random_data::stripe(), first);
    placed(q, done);
    placed(p, done + 4);
    expect_commit(addr0, done + limit + 2, done + limit + 2, old_data[0], new_data[0]);
    expect_commit(addr1, done + limit + 3, done + limit + 3, old_data[1], new_data[1]);
    close_checks();
  endtask

  // requests of port p, accepted on every edge from from_edge to to_edge
  task automatic read_stream(int p, bit [7:0] addr, int word, longint from_edge, longint to_edge);
    place_read(p, addr, word, from_edge);
    for (longint x = from_edge + 1; x <= to_edge; x++)
      read(p, addr, word);
  endtask

  // A read that waits longer moves the commits of the case, so the requests
  // must be taken on the edges that the case placed them on.
  function automatic void streamed(int p, longint from_edge, longint to_edge, int expected);
    int count;
    count = 0;
    foreach (reads[p][i])
      if (reads[p][i].accepted >= from_edge && reads[p][i].accepted <= to_edge)
        count++;
    if (count != expected)
      fail($sformatf("rd%0d took %0d requests on edges %0d to %0d, expected %0d", p, count, from_edge, to_edge,
           expected));
  endfunction

  // A rewrite that removes a waiting stripe, with reads idle when it
  // completes. Port p's stripe of addr completes on edge T, and reads wait
  // from T + 1 to T + 3, so it stays queued. Port q's stripe of addr completes
  // on T + 4, when no read waits. It takes over the age, is granted on its
  // entry edge and written on T + 6, and port p's stripe is never written.
  task automatic timed_taken_idle(int p, int q, int addr);
    cell_t  old_data;
    cell_t  new_data;
    longint first;
    longint done;
    stop_streams();
    wait_reads();
    old_data = settled_data(addr);
    new_data = random_data::stripe();
    first = edge_count + 3;
    done = first + 3;
    place_cell(p, 8'(addr), random_data::stripe(), first);
    if (q == p)
      write_cell(q, 8'(addr), new_data);
    else
      place_cell(q, 8'(addr), new_data, done + 1);
    read_stream(0, 8'(addr), 0, done + 1, done + 3);
    place_read(1, 8'(addr), 1, done + 5);
    place_read(2, 8'(addr), 2, done + 6);
    if (q != p)
      placed(p, done);
    placed(q, done + 4);
    expect_commit(addr, done + 6, done + 6, old_data, new_data, done);
    close_checks();
    streamed(0, done + 1, done + 3, 3);
    streamed(1, done + 5, done + 5, 1);
    streamed(2, done + 6, done + 6, 1);
  endtask

  // A full queue wins over an older stripe of the other port. Port q's stripe
  // of addr_old completes on edge T and is due in cycle T + L, when port p's
  // third stripe completes and fills its queue. Port p is granted first and
  // writes addr0 on T + L + 2. Port q's rewrite of addr_old completes on that
  // grant edge and removes port q's stripe, which is never written, and is
  // written itself on T + L + 3. Had port q won, its first stripe would be
  // written and the rewrite would wait for an age of its own.
  task automatic timed_full_wins(int p, int addr_old, int addr0, int addr1, int addr2, int limit);
    cell_t  old_data [4];
    cell_t  new_data [4];
    int     addr [4];
    int     q;
    longint first;
    longint done;
    q = 1 - p;
    addr = '{addr_old, addr0, addr1, addr2};
    watch(addr_old, addr0, addr1, addr2);
    cycles(8);
    for (int k = 0; k < 4; k++) begin
      old_data[k] = settled_data(addr[k]);
      new_data[k] = random_data::stripe();
    end
    first = edge_count + 3;
    done = first + 3;
    place_cell(q, 8'(addr_old), random_data::stripe(), first);
    idle_beats(q, limit - 3);
    write_cell(q, 8'(addr_old), new_data[0]);
    place_cell(p, 8'(addr0), new_data[1], done + limit - 11);
    write_cell(p, 8'(addr1), new_data[2]);
    write_cell(p, 8'(addr2), new_data[3]);
    placed(p, done + limit);
    placed(q, done + limit + 1);
    expect_commit(addr0, done + limit + 2, done + limit + 2, old_data[1], new_data[1]);
    expect_commit(addr_old, done + limit + 3, done + limit + 3, old_data[0], new_data[0]);
    expect_commit(addr1, done + 2 * limit - 2, done + 2 * limit - 2, old_data[2], new_data[2]);
    expect_commit(addr2, done + 2 * limit + 2, done + 2 * limit + 2, old_data[3], new_data[3]);
    close_checks();
  endtask

  // An age taken over from the last entry of a full queue. Port p's stripes
  // of addr0, addr1 and addr2 complete on edges T - 8, T - 4 and T behind
  // waiting reads, so the full queue writes addr0 on T + 2. Port q's stripe of
  // addr2 completes on T + 1 and removes port p's, whose age of one cycle it
  // takes over, so it is not due until cycle T + L and is written on
  // T + L + 2. Port p writes addr1 on T + L - 2.
  task automatic timed_taken_tail(int p, int addr0, int addr1, int addr2, int limit);
    cell_t  old_data [3];
    cell_t  new_data [3];
    int     addr [3];
    int     q;
    longint first;
    longint done;
    q = 1 - p;
    addr = '{addr0, addr1, addr2};
    watch(addr0, addr1, addr2, addr2);
    cycles(8);
    for (int k = 0; k < 3; k++) begin
      old_data[k] = settled_data(addr[k]);
      new_data[k] = random_data::stripe();
    end
    first = edge_count + 3;
    done = first + 11;
    place_cell(p, 8'(addr0), new_data[0], first);
    write_cell(p, 8'(addr1), new_data[1]);
    write_cell(p, 8'(addr2), random_data::stripe());
    place_cell(q, 8'(addr2), new_data[2], done - 2);
    placed(p, done);
    placed(q, done + 1);
    expect_commit(addr0, done + 2, done + 2, old_data[0], new_data[0]);
    expect_commit(addr1, done + limit - 2, done + limit - 2, old_data[1], new_data[1]);
    expect_commit(addr2, done + limit + 2, done + limit + 2, old_data[2], new_data[2]);
    close_checks();
  endtask

  // The older of two open ports wins when no read waits, against the order
  // of alternation. After a commit of port p, port p's stripe of addr0
  // completes on edge T and port q's of addr1 on T + 1. Reads wait from T + 1
  // to T + 3, so neither is granted, and again in T + 5 and T + 7. Port p is
  // granted on T + 5 and writes on T + 6, and port q, which the read in T + 5
  // holds back, writes on T + 8. The reads of both cells whose bank access is
  // on T + 7 tell the order of the two commits.
  task automatic timed_older_open(int p, int addr_last, int addr0, int addr1, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    int     q;
    longint first;
    longint done;
    q = 1 - p;
    timed_lone(p, addr_last, limit);
    stop_streams();
    wait_reads();
    old_data[0] = settled_data(addr0);
    old_data[1] = settled_data(addr1);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first = edge_count + 3;
    done = first + 3;
    place_cell(p, 8'(addr0), new_data[0], first);
    place_cell(q, 8'(addr1), new_data[1], first + 1);
    read_stream(0, 8'(addr0), 0, done + 1, done + 3);
    read_stream(1, 8'(addr1), 1, done + 1, done + 3);
    place_read(2, 8'(addr0), 2, done + 5);
    place_read(3, 8'(addr1), 3, done + 5);
    read_gap(2, 1);
    read_gap(3, 1);
    read(2, 8'(addr0), 2);
    read(3, 8'(addr1), 3);
    placed(p, done);
    placed(q, done + 1);
    expect_commit(addr0, done + 6, done + 6, old_data[0], new_data[0], done);
    expect_commit(addr1, done + 8, done + 8, old_data[1], new_data[1], done);
    close_checks();
    streamed(0, done + 1, done + 3, 3);
    streamed(1, done + 1, done + 3, 3);
    for (int k = 2; k < 4; k++) begin
      streamed(k, done + 5, done + 5, 1);
      streamed(k, done + 6, done + 7, 1);
    end
  endtask

  // Port p's stripe of addr_old completes on edge T, after a commit of port p,
  // and port q's of addr0 on T + 1. Port p's rewrite of addr_old completes on
  // T + L, when the stripe it removes is due, so it is granted on its entry
  // edge and written on T + L + 2. Port q's stripe is due in the next cycle
  // and granted on T + L + 2, the edge on which port q's rewrite of addr0
  // completes, so it is still written, on T + L + 3. That rewrite takes over
  // no age and is written on its own T + L + 2, 2L + 4 edges after T.
  task automatic timed_older(int p, int addr_last, int addr_old, int addr0, int limit);
    cell_t  old_data [2];
    cell_t  new_data [2];
    cell_t  first_data;
    int     q;
    longint first;
    longint done;
    q = 1 - p;
    timed_lone(p, addr_last, limit);
    watch(addr_old, addr0, addr_old, addr0);
    cycles(8);
    first = edge_count + 3;
    done = first + 3;
    old_data[0] = settled_data(addr_old);
    old_data[1] = settled_data(addr0);
    new_data[0] = random_data::stripe();
    new_data[1] = random_data::stripe();
    first_data = random_data::stripe();
    place_cell(p, 8'(addr_old), random_data::stripe(), first);
    place_cell(q, 8'(addr0), first_data, first + 1);
    placed(p, done);
    placed(q, done + 1);
    place_cell(p, 8'(addr_old), new_data[0], done + limit - 3);
    place_cell(q, 8'(addr0), new_data[1], done + limit - 1);
    placed(p, done + limit);
    placed(q, done + limit + 2);
    expect_commit(addr_old, done + limit + 2, done + limit + 2, old_data[0], new_data[0]);
    expect_commit(addr0, done + limit + 3, done + limit + 3, old_data[1], first_data, -1, done + 2 * limit + 3);
    expect_commit(addr0, done + 2 * limit + 4, done + 2 * limit + 4, first_data, new_data[1], done + limit + 4);
    close_checks();
  endtask

  // Both ports stream from one edge, port 0 cells x, a, b, x and port 1 cells
  // c, d, x. Port 1's stripe of x takes over the age of port 0's first one and
  // goes ahead of d, right behind c of the same age. It fills port 1's queue,
  // so c is granted on its entry edge, and x is due two cycles later. Port 0's
  // second stripe of x completes after the grant of port 1's and keeps its
  // own age.
  task automatic timed_requeue(int x, int a, int b, int c, int d, int limit);
    cell_t  old_data;
    cell_t  rewrite;
    cell_t  newest;
    longint first;
    watch(x, a, b, c);
    cycles(8);
    old_data = settled_data(x);
    rewrite = random_data::stripe();
    newest = random_data::stripe();
    first = edge_count + 3;
    place_cell(0, 8'(x), random_data::stripe(), first);
    write_cell(0, 8'(a), random_data::stripe());
    write_cell(0, 8'(b), random_data::stripe());
    write_cell(0, 8'(x), newest);
    place_cell(1, 8'(c), random_data::stripe(), first);
    write_cell(1, 8'(d), random_data::stripe());
    write_cell(1, 8'(x), rewrite);
    placed(0, first + 15);
    placed(1, first + 11);
    // The edges hold at depth 3, where port 1's three stripes fill its queue.
    if (depth == 3) begin
      expect_commit(x, first + limit + 5, first + limit + 5, old_data, rewrite, -1, first + limit + 16);
      expect_commit(x, first + limit + 17, first + limit + 17, rewrite, newest, first + limit + 6);
    end
    close_checks();
  endtask

  // An age that moves between the queues. Port 0 streams cells f5, x, f1, x, f2,
  // x, x from edge first, and port 1 cells x, f3, x, f4, x, x from edge
  // first + 2, one beat per cycle. From edge first + 8 a request waits on every
  // read port in every cycle, read port 0 on word 0 of x and ports 1 to 3 on
  // words 1 to 3 of cells r1 to r3. Each stripe of x that completes takes over
  // the age of the one that waits in the other queue, so the age of port 0's
  // first stripe of x moves six times, and every read checks the bound of
  // interface Section 4.3 against that stripe.
  task automatic timed_move(int x, int f1, int f2, int f3, int f4, int f5, int r1, int r2, int r3);
    longint first;
    watch(x, r1, r2, r3);
    for (int p = 0; p < 4; p++)
      rd_hold[p] = edge_count + 1000;
    cycles(8);
    first = edge_count + 3;
    for (int p = 0; p < 4; p++)
      rd_hold[p] = first + 8;
    place_cell(0, 8'(f5), random_data::stripe(), first);
    write_cell(0, 8'(x), random_data::stripe());
    write_cell(0, 8'(f1), random_data::stripe());
    write_cell(0, 8'(x), random_data::stripe());
    write_cell(0, 8'(f2), random_data::stripe());
    write_cell(0, 8'(x), random_data::stripe());
    write_cell(0, 8'(x), random_data::stripe());
    place_cell(1, 8'(x), random_data::stripe(), first + 2);
    write_cell(1, 8'(f3), random_data::stripe());
    write_cell(1, 8'(x), random_data::stripe());
    write_cell(1, 8'(f4), random_data::stripe());
    write_cell(1, 8'(x), random_data::stripe());
    write_cell(1, 8'(x), random_data::stripe());
    placed(0, first + 27);
    placed(1, first + 25);
    cycles(40);
  endtask

  // Both write ports stream with no gap, port 0 on the even cells 0 to 14 and
  // port 1 on the odd cells 1 to 15, so no stripe removes another, and port
  // 1's stripes complete two edges after port 0's. Every read port keeps
  // requests for cells 0 to 15 waiting. The limit is set to high_limit, the
  // queues fill, and after change_after edges the limit is lowered to
  // low_limit while the traffic goes on for run_after edges. The read check
  // of interface Section 4.3 then judges every read at the lowered limit.
  task automatic timed_rate(int high_limit, int low_limit, int change_after, int run_after);
    longint first;
    int     stripes;
    cfg_write(REG_DEFER, 16'(high_limit));
    wait_config();
    wait_settled();
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 1;
      rd_word[p] = -1;
      rd_cells[p].delete();
      for (int c = 0; c < 16; c++)
        rd_cells[p].push_back(8'(c));
    end
    cycles(4);
    first = edge_count + 3;
    stripes = (change_after + run_after) / 4 + 1;
    place_cell(0, 8'd0, random_data::stripe(), first);
    place_cell(1, 8'd1, random_data::stripe(), first + 2);
    for (int n = 1; n < stripes; n++) begin
      write_cell(0, 8'(2 * (n % 8)), random_data::stripe());
      write_cell(1, 8'(2 * (n % 8) + 1), random_data::stripe());
    end
    cycles(change_after);
    cfg_write(REG_DEFER, 16'(low_limit));
    placed(0, first + 4 * stripes - 1);
    placed(1, first + 4 * stripes + 1);
    stop_streams();
    wait_reads();
    wait_settled();
  endtask

  // ===========================================================================
  // Commits in flight when a newer stripe completes
  // ===========================================================================

  // request accepted on at_edge
  task automatic place_read(int p, bit [7:0] addr, int word, longint at_edge);
    if (at_edge < edge_count + 2)
      fail($sformatf("rd%0d request for edge %0d placed after edge %0d", p, at_edge, edge_count));
    rd_hold[p] = at_edge;
    read(p, addr, word);
  endtask

  // addr holds data, read directly and rebuilt, and every other written cell is unchanged
  task automatic check_contents(int addr, cell_t data, int other);
    bit [15:0] old_count;
    bit [15:0] new_count;
    bit        rebuilt;
    int        port;
    int        checked;
    wait_reads();
    wait_settled();
    exact_data.delete();
    for (int c = 0; c < 64; c++)
      if (c != addr && model.written(c))
        exact_data[c] = model.newest_data(c);
    exact_data[addr] = data;
    exact_from = edge_count;
    checked = exact_checked;

    for (int w = 0; w < 4; w++)
      read_group(addr, w, -1, 0, -1, 0, -1, 0);

    // The read priority decides which of the two reads is rebuilt, so the pair
    // is repeated on two port pairs until the rebuild counter shows addr's read.
    for (int w = 0; w < 4; w++) begin
      rebuilt = 1'b0;
      for (int n = 0; n < 6 && !rebuilt; n++) begin
        port = (n % 2 == 0) ? 1 : 3;
        cfg_read_value(4 + port, old_count);
        if (port == 1)
          read_group(other, w, addr, w, -1, 0, -1, 0);
        else
          read_group(-1, 0, -1, 0, other, w, addr, w);
        cfg_read_value(4 + port, new_count);
        rebuilt = (new_count != old_count);
      end
      if (!rebuilt)
        fail($sformatf("addr %0d word %0d was never read rebuilt", addr, w));
    end

    for (int c = 0; c < 64; c++)
      for (int w = 0; w < 4; w++)
        read(w, 8'(c), w);
    wait_reads();
    if (exact_checked - checked < 264)
      fail($sformatf("only %0d reads checked against known contents", exact_checked - checked));
    exact_data.delete();
    exact_from = NEVER;
  endtask

  // With no read waiting, port 0's stripe of addr completes on edge T and
  // port 1's on T + 1. Port 0's stripe is removed on T + 2, the first edge on
  // which it could be granted, and is never written. Port 1's takes over its
  // age, is granted on its entry edge T + 2 and written on T + 3. With observe
  // set, one read on either side of that edge checks the contents, and neither
  // read waits in the cycles that decide the commit.
  task automatic cross_in_flight(int addr, bit observe, output cell_t newest);
    cell_t  old_data;
    cell_t  data [2];
    longint first;
    old_data = settled_data(addr);
    data[0] = random_data::stripe();
    data[1] = random_data::stripe();
    first = edge_count + 3;
    place_cell(0, 8'(addr), data[0], first);
    place_cell(1, 8'(addr), data[1], first + 1);
    if (observe) begin
      place_read(0, 8'(addr), 0, first + 3);
      place_read(1, 8'(addr), 1, first + 5);
      expect_commit(addr, first + 6, first + 6, old_data, data[1], first + 4, first + 21);
    end
    placed(0, first + 3);
    placed(1, first + 4);
    if (observe)
      close_checks();
    newest = data[1];
  endtask

  // Behind waiting reads, port p's stripe of addr completes on edge T and port
  // q's newer one on T + L, when the older one is due. The older one is
  // removed on the edge on which it would be granted and is never written.
  // The newer one takes over its age, is granted on its entry edge and
  // written on T + L + 2.
  task automatic timed_in_flight(int p, int q, int addr, int limit, output cell_t newest);
    cell_t  old_data;
    cell_t  data [2];
    longint done;
    watch(addr, addr, addr, addr);
    cycles(8);
    old_data = settled_data(addr);
    data[0] = random_data::stripe();
    data[1] = random_data::stripe();
    done = edge_count + 6;
    place_cell(p, 8'(addr), data[0], done - 3);
    placed(p, done);
    place_cell(q, 8'(addr), data[1], done + limit - 3);
    placed(q, done + limit);
    expect_commit(addr, done + limit + 2, done + limit + 2, old_data, data[1]);
    close_checks();
    newest = data[1];
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Both write ports stream, all read ports busy with random cells and words
  task automatic test_workload();
    start();
    prefill(0, 256);
    if (defer_setting >= 0) begin
      cfg_write(REG_DEFER, 16'(defer_setting));
      wait_config();
      cycles(4);
    end
    stall_cycles = 0;
    stall_measure = 1'b1;
    wr_stream[0] = 1'b1;
    wr_stream[1] = 1'b1;
    for (int p = 0; p < 4; p++)
      rd_mode[p] = 1;
    measure(200, 2000);
    stop_streams();
    wait_writes();
    stall_measure = 1'b0;
    wait_reads();
    wait_settled();
    read_counters();
    figure("stream_read_words_per_cycle", real'(window_words) / real'(window_to - window_from), 0);
    figure("stream_write_stall_cycles", real'(stall_cycles), 1);
    $display("workload: %0d + %0d beats, %0d responses, %0d rebuild sets seen", wr_accepts[0], wr_accepts[1],
             responses[0] + responses[1] + responses[2] + responses[3], sets_covered());
    if (window_words == 0)
      fail("workload returned no read words");
  endtask

  // Four ports on four different data banks, no writes
  task automatic test_peak();
    start();
    prefill(0, 128);
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 1;
      rd_word[p] = p;
      for (int c = 0; c < 128; c++)
        rd_cells[p].push_back(8'(c));
    end
    measure(40, 800);
    stop_streams();
    wait_reads();
    read_counters();
    figure("peak_read_words_per_cycle", real'(window_words) / real'(window_to - window_from), 0);
  endtask

  // Four ports on one data bank at different cells, no writes
  task automatic test_conflict();
    start();
    prefill(0, 128);
    for (int w = 0; w < 4; w += 3) begin
      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = 1;
        rd_word[p] = w;
        rd_cells[p].delete();
        for (int c = p; c < 128; c += 4)
          rd_cells[p].push_back(8'(c));
      end
      measure(40, 600);
      stop_streams();
      wait_reads();
      if (w == 0)
        figure("conflict_read_words_per_cycle", real'(window_words) / real'(window_to - window_from), 0);
      for (int p = 0; p < 4; p++)
        if (window_port_words[p] == 0)
          fail($sformatf("read port %0d starved in the conflict window", p));
    end
    read_counters();
  endtask

  // Isolated, paired and back-to-back reads, largest latency of reads served at once
  task automatic test_latency();
    start();
    prefill(0, 64);
    for (int n = 0; n < 40; n++) begin
      int p;
      p = $urandom_range(3);
      read(p, 8'($urandom_range(63)), $urandom_range(3));
      wait_reads();
    end
    for (int n = 0; n < 60; n++) begin
      for (int p = 0; p < 4; p++) begin
        if ($urandom_range(99) < 50)
          read(p, 8'($urandom_range(63)), $urandom_range(3));
        read_gap(p, $urandom_range(6));
      end
      cycles($urandom_range(1, 6));
    end
    wait_reads();
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 30; n++)
        read(p, 8'($urandom_range(63)), $urandom_range(3));
      wait_reads();
    end
    // a request that waits returns w cycles later
    read_group(1, 2, 5, 2, 9, 2, 13, 2);
    for (int p = 0; p < 4; p++)
      if (last_response(p) - last_accept(p) != 6 && last_response(p) - last_accept(p) != 7)
        fail($sformatf("rd%0d latency %0d with one wait cycle at most", p, last_response(p) - last_accept(p)));
    read_counters();
    if (no_wait_reads < 100)
      fail($sformatf("only %0d reads were certain to be served at once", no_wait_reads));
    figure("read_latency_cycles", real'(latency_max), 1);
    $display("latency: %0d reads served at once", no_wait_reads);
  endtask

  function automatic int sets_covered();
    int count;
    count = 0;
    for (int t = 0; t < 4; t++)
      for (int x = 0; x < 6; x++)
        count += int'(covered[t][x]);
    return count;
  endfunction

  // Every reachable rebuild set, merges on the rebuilt word
  task automatic test_rebuild();
    int cells [4];
    int other;
    start();
    prefill(0, 64);
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 4; j++) begin
        if (j == t)
          continue;
        for (int k = 0; k < 4; k++)
          cells[k] = $urandom_range(15) * 4 + k;
        // bank j busy at another addr, so it is the one left out
        read_group(cells[0], t, cells[1], t, cells[2], j, -1, 0);
        read_group(-1, 0, cells[1], j, cells[0], t, cells[3], t);
        // a bank busy at the rebuilt addr stays usable
        other = 0;
        while (other == t || other == j)
          other++;
        read_group(cells[0], t, cells[1], t, cells[0], j, cells[1], other);
      end
      for (int k = 0; k < 4; k++)
        cells[k] = $urandom_range(15) * 4 + k;
      // all five sources free, P1 is left out
      read_group(cells[0], t, cells[1], t, -1, 0, -1, 0);
      read_group(-1, 0, -1, 0, cells[2], t, cells[3], t);
      // two ports on the rebuilt word return together
      read_group(cells[0], t, cells[1], t, cells[1], t, -1, 0);
      if (last_response(1) != last_response(2) || last_response(0) != last_response(1))
        fail($sformatf("merged reads of word %0d returned on edges %0d %0d %0d", t, last_response(0),
             last_response(1), last_response(2)));
      read_group(cells[2], t, cells[2], t, cells[3], t, cells[3], t);
      for (int p = 1; p < 4; p++)
        if (last_response(p) != last_response(0))
          fail($sformatf("two merged pairs of word %0d did not return together", t));
    end
    // every group above is served in one cycle
    for (int p = 0; p < 4; p++)
      foreach (reads[p][i])
        if (reads[p][i].responded - reads[p][i].accepted != 6)
          fail($sformatf("rd%0d read of a rebuild group took %0d cycles", p, reads[p][i].responded - reads[p][i].accepted));
    read_counters();
    figure("rebuild_sets_exercised", real'(sets_covered()), 1);
    for (int t = 0; t < 4; t++)
      for (int x = 0; x < 6; x++)
        if (x != t && x != 4 && !covered[t][x])
          fail($sformatf("rebuild of D%0d without bank %0d not exercised", t, x));
  endtask

  // Reads of queued cells, repeated and crossing writes of one addr, commits in flight, clearing overwrite
  task automatic test_ordering();
    cell_t  old_data;
    cell_t  data;
    longint done;
    start();
    prefill(0, 64);

    // reads keep waiting so a stripe stays queued until its deferral limit
    cfg_write(REG_DEFER, 16'd120);
    wait_config();
    cycles(4);
    for (int p = 1; p < 4; p++) begin
      rd_mode[p] = 1;
      for (int c = 16; c < 64; c++)
        rd_cells[p].push_back(8'(c));
    end
    rd_mode[0] = 1;
    rd_cells[0].push_back(8'd3);
    cycles(20);
    old_data = model.newest_data(3);
    write_cell(0, 8'd3, random_data::stripe());
    wait_writes();
    done = edge_count;
    hold_cell = 3;
    hold_data = old_data;
    hold_until = done + 116;
    cycles(200);
    hold_cell = -1;
    if (hold_checked < 50)
      fail($sformatf("only %0d reads of the queued addr were checked", hold_checked));

    // one port writes one addr twice, then both ports cross on one addr
    write_cell(0, 8'd4, random_data::stripe());
    write_cell(0, 8'd4, random_data::stripe());
    rd_cells[0].push_back(8'd4);
    wait_writes();
    write_cell(0, 8'd5, random_data::stripe());
    idle_beats(1, 1);
    write_cell(1, 8'd5, random_data::stripe());
    wait_writes();
    write_cell(1, 8'd6, random_data::stripe());
    idle_beats(0, 2);
    write_cell(0, 8'd6, random_data::stripe());
    wait_writes();
    write_cell(0, 8'd7, random_data::stripe());
    write_cell(1, 8'd7, random_data::stripe());
    write_cell(0, 8'd8, random_data::stripe());
    write_cell(1, 8'd8, random_data::stripe());
    rd_cells[0].push_back(8'd5);
    rd_cells[0].push_back(8'd6);
    rd_cells[0].push_back(8'd7);
    wait_writes();
    cycles(100);
    stop_streams();
    wait_reads();
    wait_settled();

    // same crossings with idle reads, so the first stripe commits at once
    cfg_write(REG_DEFER, 16'd0);
    wait_config();
    cycles(4);
    write_cell(0, 8'd9, random_data::stripe());
    write_cell(0, 8'd9, random_data::stripe());
    write_cell(1, 8'd10, random_data::stripe());
    idle_beats(0, 1);
    write_cell(0, 8'd10, random_data::stripe());
    write_cell(0, 8'd11, random_data::stripe());
    write_cell(1, 8'd11, random_data::stripe());
    for (int n = 0; n < 40; n++)
      for (int c = 9; c <= 11; c++)
        read(c % 4, 8'(c), n % 4);
    wait_writes();
    wait_reads();
    wait_settled();
    for (int c = 4; c <= 11; c++)
      for (int w = 0; w < 4; w++) begin
        read(w, 8'(c), w);
        read((w + 1) % 4, 8'(c + 16), w);
      end
    wait_reads();

    // overwrite that clears bits, read direct and rebuilt
    write_cell(0, 8'd12, '1);
    wait_settled();
    for (int w = 0; w < 4; w++)
      read_group(12, w, 28, w, -1, 0, -1, 0);
    for (int w = 0; w < 4; w++)
      data[w] = {8{16'h00FF}} ^ {128{w[0]}};
    write_cell(1, 8'd12, data);
    wait_settled();
    for (int w = 0; w < 4; w++)
      read_group(12, w, 28, w, 29, w, -1, 0);
    write_cell(0, 8'd12, '0);
    wait_settled();
    for (int w = 0; w < 4; w++)
      read_group(12, w, 28, w, 29, w, 12, w);

    // reads racing the commit of their addr
    for (int n = 0; n < 8; n++) begin
      write_cell(n % 2, 8'(13 + n % 3), random_data::stripe());
      for (int k = 0; k < 12; k++)
        read(k % 4, 8'(13 + n % 3), k % 4);
      wait_writes();
      wait_reads();
    end

    // Counterexample of the protocol model: port 1 completes a newer stripe of
    // 0x10 one edge before port 0's idle-time grant of 0x10 would be registered
    wait_settled();
    cfg_write(REG_DEFER, 16'(DEFER_RESET));
    wait_config();
    cycles(4);
    wait_settled();
    cross_in_flight(8'h10, 1'b0, data);
    check_contents(8'h10, data, 8'h11);
    cross_in_flight(8'h10, 1'b1, data);
    check_contents(8'h10, data, 8'h12);

    // the same input on one port, the older stripe due behind waiting reads
    cfg_write(REG_DEFER, 16'd8);
    wait_config();
    cycles(4);
    timed_in_flight(0, 0, 8'h20, 8, data);
    stop_streams();
    check_contents(8'h20, data, 8'h21);
    read_counters();
  endtask

  // Resets in mid-traffic and in mid-addr, accesses in the first cycle after each
  task automatic test_reset();
    bit [15:0] value;
    cell_t     data;
    start();
    prefill(0, 64);
    for (int c = 0; c < 64; c++)
      wr_cells.push_back(8'(c));

    // configuration away from reset values
    cfg_write(REG_WEIGHT, 16'h2341);
    cfg_write(REG_DEFER, 16'h0080);
    wait_config();

    for (int round = 0; round < 3; round++) begin
      wr_stream[0] = 1'b1;
      wr_stream[1] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = 1;
        for (int c = 0; c < 64; c++)
          rd_cells[p].push_back(8'(c));
      end
      cycles(150 + 7 * round);
      @(posedge clk);
      rst_drive = 1'b0;
      cycles(3);
      // offered through reset, accepted on the first edge after it
      send(packet(id_drive, 1'b0, 1'b0, 4'(REG_INSTANCE), 16'h0000));
      if (round == 1) begin
        wr_stream[0] = 1'b0;
        wr_stream[1] = 1'b0;
        wr_queue[0].delete();
        wr_queue[1].delete();
        write_cell(0, 8'd40, random_data::stripe());
        write_cell(1, 8'd41, random_data::stripe());
      end
      cycles(round + 1);
      rst_drive = 1'b1;
      cycles(8);
      if (release_accepts != 7'h7F)
        fail($sformatf("transfers on the first edge after reset, cfg rd3-rd0 wr1-wr0: %b", release_accepts));
      cycles(60);
      stop_streams();
      wait_writes();
      wait_reads();
      wait_config();
      wait_settled();
      cfg_read_value(REG_WEIGHT, value);
      if (value != 16'h1111)
        fail($sformatf("RD_WEIGHT %h after reset", value));
      cfg_read_value(REG_DEFER, value);
      if (value != 16'h0020)
        fail($sformatf("WR_DEFER %h after reset", value));
      read_counters();
      cfg_write(REG_WEIGHT, 16'h2341);
      cfg_write(REG_DEFER, 16'h0080);
      wait_config();
    end
    wr_cells.delete();

    // reset between beats 1 and 2, the rest of the addr arrives after it
    wait_settled();
    data = random_data::stripe();
    write_cell(0, 8'd20, data);
    void'(wr_queue[0].pop_back());
    void'(wr_queue[0].pop_back());
    wait_writes();
    rst_drive = 1'b0;
    cycles(3);
    wr_queue[0].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd0, data: data[2]});
    wr_queue[0].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd0, data: data[3]});
    write_cell(0, 8'd21, random_data::stripe());
    write_cell(1, 8'd22, random_data::stripe());
    cycles(3);
    rst_drive = 1'b1;
    cycles(8);
    if (release_accepts[1:0] != 2'b11)
      fail("write beats not taken on the first edge after reset");
    wait_writes();
    wait_settled();
    for (int w = 0; w < 4; w++)
      read_group(20, w, 21, w, 22, w, 1, w);
    cfg_read_value(8, value);
    if (value != 16'd2)
      fail($sformatf("WR0_DROPPED %0d after a reset in mid-addr, expected 2", value));

    // ingress restarts in mid-addr
    data = random_data::stripe();
    write_cell(1, 8'd23, data);
    void'(wr_queue[1].pop_back());
    void'(wr_queue[1].pop_back());
    write_cell(1, 8'd24, random_data::stripe());
    idle_beats(1, 3);
    wr_queue[1].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd25, data: random_data::word()});
    write_cell(1, 8'd26, random_data::stripe());
    wait_settled();
    for (int w = 0; w < 4; w++)
      read_group(23, w, 24, w, 26, w, 2, w);
    cfg_read_value(9, value);
    if (value != 16'd2)
      fail($sformatf("WR1_DROPPED %0d after an ingress restart, expected 2", value));

    // one-cycle pulse with stripes queued behind reads
    cfg_write(REG_DEFER, 16'd200);
    wait_config();
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 1;
      for (int c = 0; c < 64; c++)
        rd_cells[p].push_back(8'(c));
    end
    cycles(10);
    write_cell(0, 8'd30, random_data::stripe());
    write_cell(1, 8'd31, random_data::stripe());
    write_cell(0, 8'd32, random_data::stripe());
    wait_writes();
    cycles(20);
    reset_pulse(1);
    cycles(40);
    stop_streams();
    wait_reads();
    for (int w = 0; w < 4; w++)
      read_group(30, w, 31, w, 32, w, 33, w);
    read_counters();
  endtask

  // Resets under a transfer offered on every port in every cycle, at phases
  // spread over the cells, with the last two pulses one and two edges long
  task automatic test_reset_load();
    int low_edges;
    start();
    prefill(0, 64);
    for (int c = 0; c < 64; c++)
      wr_cells.push_back(8'(c));

    for (int round = 0; round < 8; round++) begin
      low_edges = (round < 6) ? 3 : round - 5;
      wr_stream[0] = 1'b1;
      wr_stream[1] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = 1;
        for (int c = 0; c < 64; c++)
          rd_cells[p].push_back(8'(c));
      end
      for (int n = 0; n < 120; n++)
        send(packet(6'(id_drive + 6'd1), 1'b0, 1'b1, 4'(REG_WEIGHT), 16'($urandom)));
      cycles(40 + 3 * round);

      // short pulses with the chain stalled, so its buffer is full until the reset acts
      if (low_edges < 3) begin
        cfg_backpressure = 100;
        cycles(4);
      end
      @(posedge clk);
      rst_drive = 1'b0;
      cycles(low_edges);
      rst_drive = 1'b1;
      if (low_edges < 3)
        cycles(3);
      cfg_backpressure = 0;
      cycles(8);
      if (release_accepts != 7'h7F)
        fail($sformatf("transfers on the first edge after reset, cfg rd3-rd0 wr1-wr0: %b", release_accepts));
      cycles(20);
      stop_streams();
      wait_writes();
      wait_reads();
      wait_config();
      wait_settled();
    end
    wr_cells.delete();
    read_counters();
  endtask

  // ID chain, registers, counters, deferral limit and weights
  task automatic test_config();
    bit [15:0] patterns [6] = '{16'hA5A5, 16'h5A5A, 16'hFFFF, 16'h0000, 16'h00FF, 16'hFF00};
    bit [15:0] value;
    longint    from;
    int        share [4];
    cell_t     old_data;
    start();
    prefill(0, 64);

    // IDs down the chain
    for (int i = 0; i < 4; i++) begin
      bit [5:0] ids [4];
      ids = '{6'd0, 6'd62, 6'd63, 6'd17};
      id_drive = ids[i];
      cycles(4);
      cfg_read_value(REG_INSTANCE, value);
      if (value != {10'h000, ids[i]})
        fail($sformatf("INSTANCE %h with cfg_id_in %0d", value, ids[i]));
    end

    // reset values and register access
    for (int k = 0; k < 16; k++)
      cfg_read(k);
    cfg_write(REG_WEIGHT, 16'h5A3C);
    cfg_write(REG_DEFER, 16'hABCD);
    cfg_write(REG_INSTANCE, 16'h003F);
    for (int k = 0; k < 3; k++)
      cfg_read(k);
    for (int k = 10; k < 16; k++)
      send(packet(id_drive, 1'b0, 1'b1, 4'(k), 16'hFFFF));
    send(packet(id_drive, 1'b0, 1'b1, 4'h3, 16'h1234));
    for (int k = 0; k < 3; k++)
      cfg_read(k);
    wait_config();

    // every defined bit set and cleared
    foreach (patterns[i]) begin
      cfg_write(REG_WEIGHT, patterns[i]);
      cfg_read(REG_WEIGHT);
      cfg_write(REG_DEFER, patterns[i]);
      cfg_read(REG_DEFER);
    end
    wait_config();

    // packets for other copies, already done, or with the spare bits set
    send(packet(id_drive + 6'd1, 1'b0, 1'b1, 4'(REG_WEIGHT), 16'h0000));
    send(packet(id_drive - 6'd1, 1'b0, 1'b0, 4'(REG_DEFER), 16'h7777));
    send(packet(id_drive, 1'b1, 1'b1, 4'(REG_WEIGHT), 16'h0000));
    send(packet(id_drive, 1'b1, 1'b0, 4'(REG_DEFER), 16'h5555));
    send(packet(id_drive, 1'b0, 1'b0, 4'(REG_WEIGHT), 16'h0000) | 32'h0007_0000);
    send(packet(id_drive, 1'b0, 1'b1, 4'(REG_DEFER), 16'h0040) | 32'h0005_0000);
    send(packet(id_drive + 6'd9, 1'b0, 1'b0, 4'h6, 16'hBEEF) | 32'h0008_0000);
    for (int k = 0; k < 3; k++)
      cfg_read(k);
    wait_config();

    // back-pressure from the copy below
    cfg_backpressure = 70;
    for (int n = 0; n < 60; n++) begin
      int register;
      register = $urandom_range(15);
      if ($urandom_range(3) == 0 && register < 2)
        cfg_write(register, 16'($urandom));
      else
        send(packet(($urandom_range(3) == 0) ? 6'($urandom) : id_drive, 1'($urandom_range(7) == 0), 1'b0,
                    4'(register), 16'($urandom)));
    end
    wait_config();
    cfg_backpressure = 0;
    cfg_write(REG_WEIGHT, 16'h1111);
    cfg_write(REG_DEFER, 16'h0020);
    wait_config();

    // counters count, hold and clear
    read_group(1, 0, 5, 0, 9, 0, -1, 0);
    read_group(2, 1, 6, 1, 6, 1, 3, 2);
    idle_beats(0, 1);
    wr_queue[0].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd0, data: '0});
    wr_queue[1].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd0, data: '0});
    wr_queue[1].push_back('{valid: 1'b1, first: 1'b0, addr: 8'd0, data: '0});
    wait_writes();
    read_counters();
    for (int k = 4; k <= 9; k++)
      cfg_write(k, 16'($urandom));
    read_counters();
    read_group(7, 3, 11, 3, -1, 0, -1, 0);
    read_counters();

    // deferral limit 255, a queued stripe stays invisible behind waiting reads
    cfg_write(REG_DEFER, 16'd255);
    wait_config();
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 1;
      for (int c = 32; c < 64; c++)
        rd_cells[p].push_back(8'(c));
    end
    rd_cells[0].delete();
    rd_cells[0].push_back(8'd40);
    cycles(10);
    old_data = model.newest_data(40);
    write_cell(1, 8'd40, random_data::stripe());
    wait_writes();
    hold_cell = 40;
    hold_data = old_data;
    hold_until = edge_count + 250;
    hold_checked = 0;
    cycles(300);
    hold_cell = -1;
    if (hold_checked < 100)
      fail($sformatf("only %0d reads checked against the deferral limit", hold_checked));

    // deferral limit 0 under the same load, the bench's window closes after 2D + 2
    cfg_write(REG_DEFER, 16'd0);
    wait_config();
    cycles(4);
    for (int n = 0; n < 6; n++) begin
      write_cell(n % 2, 8'd40, random_data::stripe());
      wait_writes();
      cycles(12);
    end

    // weights, four ports on one bank at different cells
    for (int round = 0; round < 4; round++) begin
      bit [15:0] weights [4];
      weights = '{16'h1111, 16'h1114, 16'h1110, 16'h0000};
      cfg_write(REG_WEIGHT, 16'h1111);
      wait_config();
      stop_streams();
      wait_reads();
      cfg_write(REG_WEIGHT, weights[round]);
      wait_config();
      cycles(4);
      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = 1;
        rd_word[p] = 1;
        for (int c = p; c < 64; c += 4)
          rd_cells[p].push_back(8'(c));
      end
      measure(20, 300);
      for (int p = 0; p < 4; p++)
        share[p] = int'(window_port_words[p]);
      $display("weights %h: port shares %0d %0d %0d %0d", weights[round], share[0], share[1], share[2], share[3]);
      case (round)
        0: if (share[0] < 130 || share[2] < 130)
             fail("equal weights gave unequal shares");
        1: if (share[0] < 2 * share[2] || share[2] == 0)
             fail("weight 4 on port 0 had no effect");
        2: if (2 * share[0] > share[2] + 10 || share[0] == 0)
             fail("weight 0 on port 0 had no effect");
        3: begin
          int starved;
          starved = 0;
          for (int p = 0; p < 4; p++)
            starved += (share[p] == 0);
          if (starved != 2)
            fail("all weights 0 did not hold the priority in place");
        end
      endcase
    end
    cfg_write(REG_WEIGHT, 16'h1111);
    wait_config();
    stop_streams();
    wait_reads();
    read_counters();
  endtask

  // Exact commit edges on both write ports, behind waiting reads and with reads idle
  task automatic test_commit();
    localparam int LIMIT = 40;
    int    addr;
    cell_t data;
    start();
    prefill(0, 96);
    cfg_write(REG_DEFER, 16'(LIMIT));
    wait_config();
    cycles(4);

    // queue positions and rewrites
    addr = 0;
    for (int p = 0; p < 2; p++) begin
      timed_lone(p, addr, LIMIT);
      timed_pair(p, addr + 1, addr + 2, LIMIT);
      timed_full(p, addr + 3, addr + 4, addr + 5, LIMIT);
      timed_rewrite(p, p, addr + 6, LIMIT);
      timed_rewrite(p, 1 - p, addr + 7, LIMIT);
      timed_rewrite_behind(p, addr + 8, addr + 9, LIMIT);
      addr += 10;
    end

    // equal ages alternate
    for (int n = 0; n < 4; n++) begin
      timed_tie(n % 2, addr, addr + 1, addr + 2, n / 2, LIMIT);
      addr += 3;
    end
    for (int n = 0; n < 4; n++) begin
      timed_tie_plain(n % 2, addr, addr + 1, addr + 2, addr + 3, n / 2, LIMIT);
      addr += 4;
    end

    // cells settled by the cases above are written again
    for (int n = 0; n < 4; n++)
      timed_tie_removed(n % 2, 3 * n, 3 * n + 1, 3 * n + 2, n / 2, LIMIT);

    // one port granted on consecutive edges
    for (int p = 0; p < 2; p++)
      timed_twice(p, 12 + 2 * p, 13 + 2 * p, LIMIT);

    // rewrites granted on their entry edge
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++) begin
        timed_taken_idle(p, q, 16 + 2 * p + q);
        timed_in_flight(p, q, 20 + 2 * p + q, LIMIT, data);
      end

    // a full queue first, then the older open port with no read waiting
    for (int p = 0; p < 2; p++) begin
      timed_full_wins(p, 24 + 4 * p, 25 + 4 * p, 26 + 4 * p, 27 + 4 * p, LIMIT);
      timed_taken_tail(p, 38 + 3 * p, 39 + 3 * p, 40 + 3 * p, LIMIT);
      timed_older_open(p, 32 + 3 * p, 33 + 3 * p, 34 + 3 * p, LIMIT);
    end

    // rewrites of due stripes, at a limit whose bit 5 is clear
    cfg_write(REG_DEFER, 16'd20);
    wait_config();
    cycles(4);
    for (int p = 0; p < 2; p++) begin
      timed_older(p, addr, addr + 1, addr + 2, 20);
      addr += 3;
    end

    // a new stripe is due on entry at a limit of 1
    cfg_write(REG_DEFER, 16'd1);
    wait_config();
    cycles(4);
    for (int p = 0; p < 2; p++) begin
      timed_lone(p, addr, 1);
      addr += 1;
    end
    cfg_write(REG_DEFER, 16'(LIMIT));
    wait_config();
    cycles(4);

    // the next stripe of the port enters on a lone stripe's grant edge
    for (int p = 0; p < 2; p++) begin
      timed_next(p, addr, addr + 1, LIMIT);
      addr += 2;
    end

    // stripes dropped by a reset leave no age behind, and port 1 wins the
    // first tie after it
    cfg_write(REG_DEFER, 16'd200);
    wait_config();
    cycles(4);
    watch(90, 91, 92, 93);
    for (int n = 0; n < 5; n++)
      for (int p = 0; p < 2; p++)
        write_cell(p, 8'(64 + 2 * n + p), random_data::stripe());
    wait_writes();
    cycles(100);
    reset_pulse(1);
    timed_tie_reset(88, 89, DEFER_RESET);
    addr = 80;
    for (int p = 1; p >= 0; p--) begin
      timed_full(p, addr, addr + 1, addr + 2, DEFER_RESET);
      timed_lone(p, addr + 3, DEFER_RESET);
      addr += 4;
    end
    stop_streams();
    wait_reads();
    read_counters();
  endtask

  // Rewrites of one cell on both ports behind waiting reads, first in a fixed
  // order, then random at several deferral limits
  task automatic test_requeue();
    localparam int CELLS = 24;
    localparam int LENGTH = 900;
    int limits [6];
    limits = '{8, 9, 30, 8, 9, 2};
    start();
    prefill(0, CELLS);

    // carried age behind younger stripes
    cfg_write(REG_DEFER, 16'd10);
    wait_config();
    cycles(4);
    timed_requeue(0, 1, 2, 3, 4, 10);
    stop_streams();
    wait_reads();

    // carried age moving between the queues
    cfg_write(REG_DEFER, 16'd13);
    wait_config();
    wait_settled();
    cycles(4);
    timed_move(0, 1, 2, 3, 4, 5, 6, 7, 8);
    stop_streams();
    wait_reads();
    wait_settled();

    // limit lowered while both ports stream into full queues
    timed_rate(20, 0, 100, 400);
    timed_rate(20, 1, 100, 400);

    // random rewrites, read ports 0 to 2 on cell 0
    foreach (limits[n]) begin
      cfg_write(REG_DEFER, 16'(limits[n]));
      wait_config();
      cycles(4);

      for (int p = 0; p < 4; p++) begin
        rd_mode[p] = 1;
        rd_word[p] = (n % 2 == 0) ? p : -1;
        rd_cells[p].delete();
        for (int c = 0; c < ((p == 3) ? CELLS : 1); c++)
          rd_cells[p].push_back(8'(c));
      end

      // cell 0 in half of the stripes
      repeat (LENGTH) begin
        for (int p = 0; p < 2; p++)
          if (wr_queue[p].size() < 4)
            queue_cell(p, 8'($urandom_range(1) ? 0 : $urandom_range(CELLS - 1, 1)), random_data::stripe());
        @(posedge clk);
      end
      stop_streams();
      wait_writes();
      wait_reads();
      wait_settled();
    end
    read_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int failures;
    edge_count = 0;
    errors = 0;
    reset_seen = 1'b0;
    reset_windows = 0;
    release_accepts = '0;
    wr_stream = '{1'b0, 1'b0};
    open_words = '{0, 0};
    open_addr = '{8'h00, 8'h00};
    wr_accepts = '{0, 0};
    wr_hold = '{0, 0};
    last_done = '{-1, -1};
    stall_cycles = 0;
    stall_measure = 1'b0;
    tag_next = '{8'h00, 8'h00, 8'h00, 8'h00};
    rd_hold = '{0, 0, 0, 0};
    exact_from = NEVER;
    exact_checked = 0;
    rd_accepts = '{0, 0, 0, 0};
    responses = '{0, 0, 0, 0};
    window_words = 0;
    window_port_words = '{0, 0, 0, 0};
    latency_max = 0;
    no_wait_reads = 0;
    hold_checked = 0;
    cfg_backpressure = 0;
    cfg_accepts = 0;
    cfg_departs = 0;
    prev_known = 1'b0;
    prev_cfg_valid = 1'b0;
    prev_cfg_ready = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 16; k++) begin
        ready_ring[p][k] = 1'b0;
        accept_ring[p][k] = 1'b0;
      end
    for (int t = 0; t < 4; t++)
      for (int x = 0; x < 6; x++)
        covered[t][x] = 1'b0;
    for (int k = 0; k < 6; k++) begin
      clear_first[k] = 0;
      clear_last[k] = 0;
    end
    rst_drive = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wr_valid = '0;
    wr_first = '0;
    wr_addr = '0;
    wr_data = '0;
    rd_req_valid = '0;
    rd_req_addr = '0;
    rd_req_word = '0;
    rd_req_tag = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    id_drive = 6'd13;
    cfg_id_in = id_drive;
    hold_cell = -1;
    reset_first_edge = 0;
    reset_release = 0;
    window_from = -1;
    window_to = -1;
    cycle_limit = MAX_CYCLES;
    weight_shadow = 16'h1111;
    defer_shadow = 8'(DEFER_RESET);
    for (int p = 0; p < 4; p++) begin
      rd_mode[p] = 0;
      rd_word[p] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("depth=%d", depth))
      depth = 3;
    if (!$value$plusargs("defer=%d", defer_setting))
      defer_setting = -1;
    void'($urandom(seed));
    model = new(depth);

    failures = sbuf_code::check_code(4);
    if (failures != 0)
      fail($sformatf("reference model code check found %0d faults", failures));

    case (test_name)
      "workload":   test_workload();
      "peak":       test_peak();
      "conflict":   test_conflict();
      "latency":    test_latency();
      "rebuild":    test_rebuild();
      "ordering":   test_ordering();
      "reset":      test_reset();
      "reset_load": test_reset_load();
      "config":     test_config();
      "commit":     test_commit();
      "requeue":    test_requeue();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(10);
    $display("test %s: %0d cycles, %0d resets", test_name, edge_count, reset_windows);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
