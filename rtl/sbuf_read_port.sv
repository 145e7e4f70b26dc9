// =============================================================================
// sbuf_read_port.sv : read request buffer and response pipeline
// =============================================================================

module sbuf_read_port (
  input  logic         clk,
  input  logic         ready_rst,
  input  logic         rst,

  // request pins
  input  logic         req_valid,
  input  logic [7:0]   req_addr,
  input  logic [1:0]   req_word,
  input  logic [7:0]   req_tag,
  output logic         req_ready,

  // scheduler
  output logic         head_valid,
  output logic [7:0]   head_addr,
  output logic [1:0]   head_word,
  output logic [7:0]   next_addr,
  output logic [1:0]   next_word,
  input  logic         served,
  input  logic         from_rebuild,

  // E3 data banks and rebuilt word
  input  logic [511:0] bank_data,
  input  logic [127:0] rebuild_data,

  // response pins
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  output logic [7:0]   rsp_tag,
  output logic         rebuilt
);

  // ---------------------------------------------------------------------------
  // Request buffer
  // ---------------------------------------------------------------------------

  // Entries are {tag, word, addr}. held is a thermometer count of the entries
  // in use, so held[0] is the head's valid bit.

  logic [2:0]  held;
  logic        accept;
  logic        advance;
  logic [17:0] incoming;
  logic [17:0] head;
  logic [17:0] second;
  logic [17:0] third;
  logic [17:0] following;

  assign accept    = req_valid & req_ready;
  assign incoming  = {req_tag, req_word, req_addr};
  assign following = held[1] ? second : incoming;
  assign advance   = served | ~held[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 3'b000;
    end else if (served & ~accept) begin
      held <= {1'b0, held[2:1]};
    end else if (accept & ~served) begin
      held <= {held[1:0], 1'b1};
    end
  end

  // ready from the count and this edge's acceptance only, high on the last
  // edge of the reset, which empties the buffer even after a one-edge pulse
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      req_ready <= 1'b0;
    end else if (rst) begin
      req_ready <= 1'b1;
    end else begin
      req_ready <= ~held[2] & ~(held[1] & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head <= following;
    end
  end

  always_ff @(posedge clk) begin
    if (served ? held[1] : (held[0] & ~held[1] & accept)) begin
      second <= held[2] ? third : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (held[1] & ~held[2] & accept & ~served) begin
      third <= incoming;
    end
  end

  assign head_valid = held[0];
  assign head_addr  = head[7:0];
  assign head_word  = head[9:8];
  assign next_addr  = following[7:0];
  assign next_word  = following[9:8];

  // ---------------------------------------------------------------------------
  // Control pipeline E1 to E4
  // ---------------------------------------------------------------------------

  logic       valid_e1;
  logic       valid_e2;
  logic       valid_e3;
  logic       valid_e4;
  logic       rebuild_e1;
  logic       rebuild_e2;
  logic       rebuild_e3;
  logic       rebuild_e4;
  logic [1:0] word_e1;
  logic [1:0] word_e2;
  logic [1:0] word_e3;
  logic [7:0] tag_e1;
  logic [7:0] tag_e2;
  logic [7:0] tag_e3;
  logic [7:0] tag_e4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
    end else begin
      valid_e1 <= served;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (served) begin
      rebuild_e1 <= from_rebuild;
      word_e1    <= head[9:8];
      tag_e1     <= head[17:10];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e1) begin
      rebuild_e2 <= rebuild_e1;
      word_e2    <= word_e1;
      tag_e2     <= tag_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e2) begin
      rebuild_e3 <= rebuild_e2;
      word_e3    <= word_e2;
      tag_e3     <= tag_e2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_e3) begin
      rebuild_e4 <= rebuild_e3;
      tag_e4     <= tag_e3;
    end
  end

  // ---------------------------------------------------------------------------
  // Direct word and response
  // ---------------------------------------------------------------------------

  logic [127:0] direct_e4;

  always_ff @(posedge clk) begin
    if (valid_e3 & ~rebuild_e3) begin
      direct_e4 <= bank_data[128*word_e3 +: 128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= valid_e4;
    end
  end

  // A read in flight when the reset acts returns nothing, so the held
  // response must not change either.
  always_ff @(posedge clk) begin
    if (valid_e4 & ~rst) begin
      rsp_data <= rebuild_e4 ? rebuild_data : direct_e4;
      rsp_tag  <= tag_e4;
    end
  end

  assign rebuilt = valid_e4 & rebuild_e4;

endmodule
