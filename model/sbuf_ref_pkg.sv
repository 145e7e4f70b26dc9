// =============================================================================
// sbuf_ref_pkg.sv : reference model of the coded shared buffer
// =============================================================================

package sbuf_ref_pkg;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef bit [127:0]      word_t;
  typedef bit [3:0][127:0] cell_t;
  typedef bit [5:0][127:0] stripe_t;
  typedef bit [5:0][7:0]   coeff_t;
  typedef bit [3:0][3:0][7:0] matrix_t;

  typedef struct packed {
    bit       valid;
    bit [7:0] addr;
    bit [1:0] word;
  } head_t;

  typedef head_t [3:0] heads_t;

  typedef struct packed {
    bit [3:0] served;
    bit [3:0] rebuilt;
    bit       rebuild;
    bit [2:0] target;
    bit [2:0] left_out;
  } grant_t;

  localparam longint NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     DEFER_RESET  = 32'h20;
  localparam int     BANKS        = 6;

  // A stripe enters its queue one edge after its last beat, so its earliest
  // commit is three edges after that beat. A stripe that removed an older
  // waiting stripe of its cell can be granted on its entry edge, one edge
  // earlier.
  localparam int     FIRST_COMMIT = 3;

  // ===========================================================================
  // Printed rebuild coefficients, D0 in the top byte
  // ===========================================================================

  localparam bit [47:0] PRINTED_COEFF [4][5] = '{
    '{48'h0000_0206_f5f4, 48'h00f5_00f7_a6a7, 48'h00bb_d200_9c9d, 48'h0002_0408_0001, 48'h0001_0101_0100},
    '{48'h0000_0307_f4f4, 48'h8f00_0002_f57a, 48'h7b00_f500_a6dd, 48'h8e00_0204_008e, 48'h0100_0101_0100},
    '{48'h00f4_00f6_a7a7, 48'h8e00_0003_f47a, 48'hc88f_0000_f53d, 48'h478e_0002_0047, 48'h0101_0001_0100},
    '{48'h00ba_d300_9d9d, 48'h7a00_f400_a7dd, 48'hc98e_0000_f43d, 48'had47_8e00_00ad, 48'h0101_0100_0100}
  };

  // Static methods keep the arithmetic out of line, because Verilator inlines
  // and unrolls package functions into every caller
  class sbuf_code;

    // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
    static function bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
      bit [7:0] result;
      bit [7:0] shifted;
      result = 8'h00;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          result ^= shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
      end
      return result;
    endfunction

    static function bit [7:0] gf_inv(bit [7:0] a);
      for (int x = 1; x < 256; x++)
        if (gf_mul(a, 8'(x)) == 8'h01)
          return 8'(x);
      return 8'h00;
    endfunction

    static function bit [14:0] clmul(bit [7:0] a, bit [7:0] b);
      bit [14:0] result;
      result = '0;
      for (int i = 0; i < 8; i++)
        if (b[i])
          result ^= 15'(a) << i;
      return result;
    endfunction

    static function bit [7:0] gf_reduce(bit [14:0] value);
      for (int i = 14; i >= 8; i--)
        if (value[i])
          value ^= 15'h11D << (i - 8);
      return value[7:0];
    endfunction

    // Generator matrix and encoder

    // Entry of G = [I | P] for data row i and bank k (D0 D1 D2 D3 P0 P1)
    static function bit [7:0] generator(int i, int k);
      if (k < 4)
        return (i == k) ? 8'h01 : 8'h00;
      if (k == 4)
        return 8'h01;
      return 8'(1 << i);
    endfunction

    static function stripe_t encode(cell_t data);
      stripe_t banks;
      for (int k = 0; k < BANKS; k++)
        for (int lane = 0; lane < 16; lane++) begin
          bit [7:0] total;
          total = 8'h00;
          for (int i = 0; i < 4; i++)
            total ^= gf_mul(data[i][8*lane +: 8], generator(i, k));
          banks[k][8*lane +: 8] = total;
        end
      return banks;
    endfunction

    // Rebuild by solving the four-bank system

    // Gauss-Jordan inversion, returns 0 when the matrix is singular
    static function bit invert(matrix_t m, output matrix_t inverse);
      matrix_t work;
      work = m;
      inverse = '0;
      for (int i = 0; i < 4; i++)
        inverse[i][i] = 8'h01;

      for (int col = 0; col < 4; col++) begin
        int pivot;
        bit [7:0] scale;
        pivot = -1;
        for (int row = col; row < 4; row++)
          if (pivot < 0 && work[row][col] != 0)
            pivot = row;
        if (pivot < 0)
          return 1'b0;

        if (pivot != col) begin
          bit [3:0][7:0] swap;
          swap = work[col];
          work[col] = work[pivot];
          work[pivot] = swap;
          swap = inverse[col];
          inverse[col] = inverse[pivot];
          inverse[pivot] = swap;
        end

        scale = gf_inv(work[col][col]);
        for (int j = 0; j < 4; j++) begin
          work[col][j] = gf_mul(work[col][j], scale);
          inverse[col][j] = gf_mul(inverse[col][j], scale);
        end

        for (int row = 0; row < 4; row++)
          if (row != col && work[row][col] != 0) begin
            bit [7:0] factor;
            factor = work[row][col];
            for (int j = 0; j < 4; j++) begin
              work[row][j] ^= gf_mul(factor, work[col][j]);
              inverse[row][j] ^= gf_mul(factor, inverse[col][j]);
            end
          end
      end
      return 1'b1;
    endfunction

    // Banks b = d M with M[i][j] = G[i][source j], so d = b M^-1
    static function bit solve_banks(bit [5:0] sources, int target, output coeff_t coeff);
      int      bank_of [4];
      int      count;
      matrix_t m;
      matrix_t inverse;
      coeff = '0;
      count = 0;
      for (int k = 0; k < BANKS; k++)
        if (sources[k]) begin
          if (count < 4)
            bank_of[count] = k;
          count++;
        end
      if (count != 4)
        return 1'b0;

      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          m[i][j] = generator(i, bank_of[j]);
      if (!invert(m, inverse))
        return 1'b0;

      for (int j = 0; j < 4; j++)
        coeff[bank_of[j]] = inverse[j][target];
      return 1'b1;
    endfunction

    static function coeff_t rebuild_coeff(int target, int left_out);
      coeff_t coeff;
      bit [5:0] sources;
      sources = 6'b111111;
      sources[target] = 1'b0;
      sources[left_out] = 1'b0;
      void'(solve_banks(sources, target, coeff));
      return coeff;
    endfunction

    // Products summed as 15-bit polynomials, one reduction per lane
    static function word_t rebuild(stripe_t banks, coeff_t coeff);
      word_t result;
      for (int lane = 0; lane < 16; lane++) begin
        bit [14:0] total;
        total = '0;
        for (int k = 0; k < BANKS; k++)
          total ^= clmul(coeff[k], banks[k][8*lane +: 8]);
        result[8*lane +: 8] = gf_reduce(total);
      end
      return result;
    endfunction

    static function coeff_t printed_coeff(int target, int left_out);
      coeff_t coeff;
      int index;
      index = (left_out < target) ? left_out : left_out - 1;
      for (int k = 0; k < BANKS; k++)
        coeff[k] = PRINTED_COEFF[target][index][8*(5 - k) +: 8];
      return coeff;
    endfunction

    // Start-up checks of the code

    // Returns the number of failures, each reported with $display
    static function int check_code(int trials);
      int failures;
      failures = 0;

      // every four-bank subset is invertible
      for (int s = 0; s < 64; s++) begin
        bit [5:0] sources;
        coeff_t   coeff;
        sources = 6'(s);
        if ($countones(sources) != 4)
          continue;
        for (int t = 0; t < 4; t++)
          if (!solve_banks(sources, t, coeff)) begin
            $display("MODEL: bank subset %b is singular", sources);
            failures++;
          end
      end

      // solved coefficients against the printed table
      for (int t = 0; t < 4; t++)
        for (int x = 0; x < BANKS; x++) begin
          if (x == t)
            continue;
          if (rebuild_coeff(t, x) != printed_coeff(t, x)) begin
            $display("MODEL: target D%0d without bank %0d solves to %h, table has %h",
                     t, x, rebuild_coeff(t, x), printed_coeff(t, x));
            failures++;
          end
        end

      // random stripes rebuilt from every subset
      for (int n = 0; n < trials; n++) begin
        cell_t   data;
        stripe_t banks;
        for (int i = 0; i < 4; i++)
          data[i] = {$urandom, $urandom, $urandom, $urandom};
        if (n == 0)
          data = '1;
        banks = encode(data);
        for (int s = 0; s < 64; s++) begin
          bit [5:0] sources;
          coeff_t   coeff;
          sources = 6'(s);
          if ($countones(sources) != 4)
            continue;
          for (int t = 0; t < 4; t++) begin
            void'(solve_banks(sources, t, coeff));
            if (rebuild(banks, coeff) != data[t]) begin
              $display("MODEL: D%0d not rebuilt from banks %b", t, sources);
              failures++;
            end
          end
        end
      end
      return failures;
    endfunction

    // Read grants of one cycle for one priority order
    static function grant_t read_grants(heads_t heads, int top);
      grant_t   grant;
      bit [3:0] bank_taken;
      bit [3:0][7:0] bank_cell;
      grant = '0;
      bank_taken = '0;
      bank_cell = '0;

      // step 1, data banks
      for (int n = 0; n < 4; n++) begin
        int p;
        p = (top + n) % 4;
        if (!heads[p].valid)
          continue;
        if (!bank_taken[heads[p].word]) begin
          bank_taken[heads[p].word] = 1'b1;
          bank_cell[heads[p].word] = heads[p].addr;
          grant.served[p] = 1'b1;
        end else if (bank_cell[heads[p].word] == heads[p].addr)
          grant.served[p] = 1'b1;
      end

      // step 2, one rebuild
      for (int n = 0; n < 4; n++) begin
        int p;
        int usable;
        int unusable_bank;
        p = (top + n) % 4;
        if (!heads[p].valid || grant.served[p] || grant.rebuild)
          continue;
        usable = 2;
        unusable_bank = -1;
        for (int k = 0; k < 4; k++) begin
          if (k == heads[p].word)
            continue;
          if (!bank_taken[k] || bank_cell[k] == heads[p].addr)
            usable++;
          else
            unusable_bank = k;
        end
        if (usable < 4)
          continue;
        grant.rebuild = 1'b1;
        grant.target = 3'(heads[p].word);
        grant.left_out = (usable == 5) ? 3'd5 : 3'(unusable_bank);
        for (int q = 0; q < 4; q++)
          if (heads[q].valid && !grant.served[q] && heads[q].addr == heads[p].addr &&
              heads[q].word == heads[p].word) begin
            grant.served[q] = 1'b1;
            grant.rebuilt[q] = 1'b1;
          end
      end
      return grant;
    endfunction

  endclass

  // ===========================================================================
  // Expected contents and commit windows
  // ===========================================================================

  typedef struct {
    cell_t  data;
    longint done;
    longint latest;
    bit     maybe;
    bit     unknown;
    bit     taken;
    int     port;
  } entry_t;

  typedef struct {
    int     addr;
    longint done;
    longint aged;
    longint latest;
    longint cancelled;
  } pending_t;

  typedef struct {
    longint accepted;
    longint departed;
    int     old_value;
    int     new_value;
  } defer_write_t;

  class sbuf_expect;
    int           depth;
    entry_t       history [256][$];
    pending_t     pending [2][$];
    defer_write_t defer_writes [$];
    int           defer_base;
    int           defer_now;

    function new(int queue_depth);
      entry_t blank;
      depth = queue_depth;
      blank = '{data: '0, done: -1, latest: -1, maybe: 1'b0, unknown: 1'b1, taken: 1'b0, port: -1};
      for (int c = 0; c < 256; c++)
        history[c].push_back(blank);
      defer_base = DEFER_RESET;
      defer_now = DEFER_RESET;
    endfunction

    // Deferral limit range in effect on edge x
    function void defer_range(longint x, output int low, output int high);
      low = defer_base;
      high = defer_base;
      foreach (defer_writes[i]) begin
        if (x < defer_writes[i].accepted)
          break;
        if (defer_writes[i].departed != NEVER && x >= defer_writes[i].departed + 2) begin
          low = defer_writes[i].new_value;
          high = defer_writes[i].new_value;
        end else begin
          if (defer_writes[i].new_value < low)
            low = defer_writes[i].new_value;
          if (defer_writes[i].new_value > high)
            high = defer_writes[i].new_value;
        end
      end
    endfunction

    // Latest commit edge under limit L, which is at least one edge after entry
    function longint bound(longint done, int limit);
      return done + ((limit > 0) ? limit : 1) + 2 * depth + 2;
    endfunction

    function longint deadline(longint done);
      int low;
      int high;
      defer_range(done, low, high);
      return bound(done, high);
    endfunction

    // A later limit can only lengthen the wait of a stripe already queued
    function int defer_accepted(longint at_edge, int value);
      defer_write_t w;
      w = '{accepted: at_edge, departed: NEVER, old_value: defer_now, new_value: value};
      defer_writes.push_back(w);
      defer_now = value;
      foreach (history[c])
        foreach (history[c][i])
          if (!history[c][i].unknown && !history[c][i].maybe)
            if (bound(history[c][i].done, value) > history[c][i].latest &&
                history[c][i].latest >= at_edge)
              history[c][i].latest = bound(history[c][i].done, value);
      for (int p = 0; p < 2; p++)
        foreach (pending[p][i])
          if (bound(pending[p][i].done, value) > pending[p][i].latest &&
              pending[p][i].latest >= at_edge)
            pending[p][i].latest = bound(pending[p][i].done, value);
      return defer_writes.size() - 1;
    endfunction

    function void defer_departed(int index, longint at_edge);
      if (index >= 0 && index < defer_writes.size())
        defer_writes[index].departed = at_edge;
    endfunction

    // Stripe completed on edge done, after any stripe of port 0 on the same edge
    function void complete(int port, int addr, cell_t data, longint done);
      entry_t   entry;
      pending_t queued;
      entry_t   kept [$];
      longint   aged;

      // Port 0's stripe of the same edge never enters its queue. An older
      // stripe that the new one removes keeps its deadline, because the new
      // stripe takes over its age and must be written by then.
      foreach (history[addr][i])
        if (history[addr][i].unknown || history[addr][i].done != done)
          kept.push_back(history[addr][i]);
      history[addr] = kept;

      // a removed stripe hands its age on
      aged = done;
      for (int p = 0; p < 2; p++)
        foreach (pending[p][i])
          if (pending[p][i].addr == addr && pending[p][i].cancelled == NEVER &&
              pending[p][i].latest > done) begin
            pending[p][i].cancelled = done;
            if (pending[p][i].aged < aged)
              aged = pending[p][i].aged;
          end

      entry = '{data: data, done: done, latest: deadline(done), maybe: 1'b0, unknown: 1'b0, taken: aged < done,
                port: port};
      history[addr].push_back(entry);
      queued = '{addr: addr, done: done, aged: aged, latest: entry.latest, cancelled: NEVER};
      pending[port].push_back(queued);
      prune(done - 16);
      prune_cell(addr, done - 16);
    endfunction

    function void prune(longint horizon);
      for (int p = 0; p < 2; p++)
        while (pending[p].size() > 0 &&
               (pending[p][0].latest < horizon || pending[p][0].cancelled < horizon))
          void'(pending[p].pop_front());
    endfunction

    function void prune_cell(int addr, longint horizon);
      int newest;
      newest = -1;
      foreach (history[addr][i])
        if (history[addr][i].unknown || (!history[addr][i].maybe && history[addr][i].latest <= horizon))
          newest = i;
      for (int i = 0; i < newest; i++)
        void'(history[addr].pop_front());
    endfunction

    // earliest edge on which a stripe can be written
    function longint first_write(entry_t entry);
      return entry.done + FIRST_COMMIT - longint'(entry.taken);
    endfunction

    // Internal reset acts first on edge x
    function void reset(longint x);
      for (int c = 0; c < 256; c++) begin
        entry_t kept [$];
        foreach (history[c][i]) begin
          entry_t old;
          old = history[c][i];
          if (!old.unknown && !old.maybe && old.latest > x - 1) begin
            if (first_write(old) <= x)
              old.maybe = 1'b1;
            else
              continue;
          end
          kept.push_back(old);
        end
        history[c] = kept;
      end
      pending[0].delete();
      pending[1].delete();
      defer_writes.delete();
      defer_base = DEFER_RESET;
      defer_now = DEFER_RESET;
    endfunction

    // Data allowed for a read whose bank access is on edge access
    function bit read_allowed(int addr, int word, longint access, word_t data,
                              output bit any_data, output word_t expected, output int choices);
      int newest;
      bit found;
      newest = 0;
      any_data = 1'b0;
      found = 1'b0;
      choices = 0;
      expected = '0;
      foreach (history[addr][i])
        if (history[addr][i].unknown || (!history[addr][i].maybe && history[addr][i].latest <= access - 1))
          newest = i;
      for (int i = newest; i < history[addr].size(); i++) begin
        entry_t entry;
        entry = history[addr][i];
        if (i != newest && first_write(entry) > access - 1)
          continue;
        choices++;
        if (entry.unknown)
          any_data = 1'b1;
        else begin
          if (choices == 1)
            expected = entry.data[word];
          if (entry.data[word] == data)
            found = 1'b1;
        end
      end
      return found || any_data;
    endfunction

    // True when the newest stripe of the addr is certainly in the SRAMs before edge x
    function bit settled(int addr, longint x);
      int last;
      last = history[addr].size() - 1;
      return history[addr][last].unknown ||
             (!history[addr][last].maybe && history[addr][last].latest <= x - 1);
    endfunction

    function bit written(int addr);
      foreach (history[addr][i])
        if (!history[addr][i].unknown)
          return 1'b1;
      return 1'b0;
    endfunction

    function cell_t newest_data(int addr);
      return history[addr][history[addr].size() - 1].data;
    endfunction

    // A commit may be granted on edge c + 1 instead of waiting reads. A
    // stripe completed on edge c counts towards a full queue, but unless it
    // took over an age it cannot be granted before edge c + 2.
    function bit commit_possible(longint c);
      int low;
      int high;
      defer_range(c, low, high);
      for (int p = 0; p < 2; p++) begin
        int present;
        bit open;
        bit due;
        present = 0;
        open = 1'b0;
        due = 1'b0;
        foreach (pending[p][i])
          if (pending[p][i].done <= c && pending[p][i].latest > c &&
              (pending[p][i].cancelled == NEVER || pending[p][i].cancelled > c)) begin
            present++;
            if (pending[p][i].done < c || pending[p][i].aged < pending[p][i].done) begin
              open = 1'b1;
              if (c - pending[p][i].aged >= low)
                due = 1'b1;
            end
          end
        if (present >= depth)
          due = 1'b1;
        if (due && open)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit stripes_waiting(longint x);
      for (int p = 0; p < 2; p++)
        foreach (pending[p][i])
          if (pending[p][i].latest > x - 1 && pending[p][i].cancelled == NEVER)
            return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
