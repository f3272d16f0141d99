module pfp_budget
  import pfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic spend,
  input  logic spend_flush,
  input  logic queue_credit,
  input  logic tag_credit,
  input  logic flush_credit,
  output logic write_ok,
  output logic flush_ok,
  output logic home
);

  localparam int QUEUE_WIDTH = $clog2(PORT_QUEUE_DEPTH + 1);
  localparam int TAG_WIDTH = $clog2(TAGS_PER_PORT + 1);
  localparam int FLUSH_WIDTH = $clog2(FLUSH_ENTRIES_PER_PORT + 1);

  localparam logic [QUEUE_WIDTH-1:0] QUEUE_FULL = QUEUE_WIDTH'(PORT_QUEUE_DEPTH);
  localparam logic [TAG_WIDTH-1:0] TAG_FULL = TAG_WIDTH'(TAGS_PER_PORT);
  localparam logic [FLUSH_WIDTH-1:0] FLUSH_FULL = FLUSH_WIDTH'(FLUSH_ENTRIES_PER_PORT);

  logic [QUEUE_WIDTH-1:0] queue_q;
  logic [TAG_WIDTH-1:0]   tag_q;
  logic [FLUSH_WIDTH-1:0] flush_q;
  logic                   spend_tag;
  logic                   spend_entry;
  logic                   queue_up;
  logic                   queue_down;
  logic                   tag_up;
  logic                   tag_down;
  logic                   flush_up;
  logic                   flush_down;
  logic                   queue_left;
  logic                   tag_left;
  logic                   flush_left;

  assign spend_tag = spend & ~spend_flush;
  assign spend_entry = spend & spend_flush;

  // each count moves by one at most, so the steps are chosen late
  assign queue_up = queue_credit & ~spend;
  assign queue_down = spend & ~queue_credit;
  assign tag_up = tag_credit & ~spend_tag;
  assign tag_down = spend_tag & ~tag_credit;
  assign flush_up = flush_credit & ~spend_entry;
  assign flush_down = spend_entry & ~flush_credit;

  // whether anything is left after this cycle's step
  assign queue_left = queue_up | (queue_down ? (queue_q > QUEUE_WIDTH'(1)) : (queue_q != '0));
  assign tag_left = tag_up | (tag_down ? (tag_q > TAG_WIDTH'(1)) : (tag_q != '0));
  assign flush_left = flush_up | (flush_down ? (flush_q > FLUSH_WIDTH'(1)) : (flush_q != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_q <= QUEUE_FULL;
      tag_q <= TAG_FULL;
      flush_q <= FLUSH_FULL;
      write_ok <= 1'b1;
      flush_ok <= 1'b1;
    end else begin
      if (queue_up) begin
        queue_q <= queue_q + QUEUE_WIDTH'(1);
      end else if (queue_down) begin
        queue_q <= queue_q - QUEUE_WIDTH'(1);
      end
      if (tag_up) begin
        tag_q <= tag_q + TAG_WIDTH'(1);
      end else if (tag_down) begin
        tag_q <= tag_q - TAG_WIDTH'(1);
      end
      if (flush_up) begin
        flush_q <= flush_q + FLUSH_WIDTH'(1);
      end else if (flush_down) begin
        flush_q <= flush_q - FLUSH_WIDTH'(1);
      end
      write_ok <= queue_left & tag_left;
      flush_ok <= queue_left & flush_left;
    end
  end

  assign home = (queue_q == QUEUE_FULL) & (tag_q == TAG_FULL) & (flush_q == FLUSH_FULL);

endmodule
