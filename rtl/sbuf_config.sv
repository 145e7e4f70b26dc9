// =============================================================================
// sbuf_config.sv : configuration chain, registers and counters
// =============================================================================

module sbuf_config (
  input  logic        clk,
  input  logic        ready_rst,
  input  logic        rst,

  // chain from the copy above
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  input  logic [5:0]  cfg_id_in,

  // chain to the copy below
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,
  output logic [5:0]  cfg_id_out,

  // settings
  output logic [15:0] rd_weight,
  output logic [7:0]  wr_defer,

  // counted events
  input  logic [3:0]  rebuilt,
  input  logic [1:0]  dropped
);

  // ---------------------------------------------------------------------------
  // Instance ID
  // ---------------------------------------------------------------------------

  logic [5:0] own_id;

  // Left out of reset so that a copy in reset passes the IDs on.
  always_ff @(posedge clk) begin
    own_id     <= cfg_id_in;
    cfg_id_out <= cfg_id_in + 6'd1;
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic [31:0] buffer_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [31:0] packet;

  assign push   = cfg_in_valid & cfg_in_ready;
  assign pop    = (buffer_count != 2'd0) & (~cfg_out_valid | cfg_out_ready);
  assign packet = buffer_data[read_pointer];

  always_comb begin
    count_next = buffer_count;
    if (push & ~pop) begin
      count_next = buffer_count + 2'd1;
    end else if (pop & ~push) begin
      count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      buffer_count  <= count_next;
    end
  end

  // high on the last edge of the reset, which empties the buffer even after a
  // one-edge pulse
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      cfg_in_ready <= 1'b0;
    end else if (rst) begin
      cfg_in_ready <= 1'b1;
    end else begin
      cfg_in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push & (write_pointer == 1'(i))) begin
        buffer_data[i] <= cfg_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------

  localparam logic [3:0] REG_RD_WEIGHT = 4'h0;
  localparam logic [3:0] REG_WR_DEFER  = 4'h1;
  localparam logic [3:0] REG_INSTANCE  = 4'h2;
  localparam logic [3:0] REG_COUNTER   = 4'h4;

  logic        apply;
  logic        write_strobe;
  logic [3:0]  write_register;
  logic [15:0] write_value;
  logic [15:0] rd_weight_next;
  logic [7:0]  wr_defer_next;
  logic [5:0]  event_pulse;
  logic [15:0] counter      [6];
  logic [15:0] counter_next [6];

  // A write acts when its packet leaves this copy.
  assign write_strobe   = cfg_out_valid & cfg_out_ready & apply;
  assign write_register = cfg_out_data[23:20];
  assign write_value    = cfg_out_data[15:0];
  assign event_pulse    = {dropped, rebuilt};

  always_comb begin
    rd_weight_next = rd_weight;
    wr_defer_next  = wr_defer;
    if (write_strobe & (write_register == REG_RD_WEIGHT)) begin
      rd_weight_next = write_value;
    end
    if (write_strobe & (write_register == REG_WR_DEFER)) begin
      wr_defer_next = write_value[7:0];
    end
  end

  // saturating counters, cleared by a write
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      counter_next[k] = counter[k];
      if (write_strobe & (write_register == REG_COUNTER + 4'(k))) begin
        counter_next[k] = 16'd0;
      end else if (event_pulse[k] & (counter[k] != 16'hffff)) begin
        counter_next[k] = counter[k] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_weight <= 16'h1111;
      wr_defer  <= 8'h20;
      for (int k = 0; k < 6; k++) begin
        counter[k] <= 16'd0;
      end
    end else begin
      rd_weight <= rd_weight_next;
      wr_defer  <= wr_defer_next;
      for (int k = 0; k < 6; k++) begin
        counter[k] <= counter_next[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet action
  // ---------------------------------------------------------------------------

  logic        targeted;
  logic        known;
  logic [15:0] read_value;
  logic [31:0] packet_next;

  assign targeted = (packet[31:26] == own_id) & ~packet[25];

  // Reads take the values after the coming edge, so a read right behind a
  // departing write returns the written value.
  always_comb begin
    known      = 1'b1;
    read_value = 16'd0;
    case (packet[23:20])
      4'h0:    read_value = rd_weight_next;
      4'h1:    read_value = {8'd0, wr_defer_next};
      4'h2:    read_value = {10'd0, own_id};
      4'h4:    read_value = counter_next[0];
      4'h5:    read_value = counter_next[1];
      4'h6:    read_value = counter_next[2];
      4'h7:    read_value = counter_next[3];
      4'h8:    read_value = counter_next[4];
      4'h9:    read_value = counter_next[5];
      default: known = 1'b0;
    endcase
  end

  // DONE, ERROR and read data
  always_comb begin
    packet_next = packet;
    if (targeted) begin
      packet_next[25] = 1'b1;
      if (~known) begin
        packet_next[19] = 1'b1;
      end else if (~packet[24]) begin
        packet_next[15:0] = read_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      apply         <= 1'b0;
    end else if (pop) begin
      cfg_out_valid <= 1'b1;
      apply         <= targeted & known & packet[24] & (packet[23:20] != REG_INSTANCE);
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
      apply         <= 1'b0;
    end
  end

  // A packet still in the buffer when the reset acts is dropped, so the held
  // output must not change either.
  always_ff @(posedge clk) begin
    if (pop & ~rst) begin
      cfg_out_data <= packet_next;
    end
  end

endmodule
