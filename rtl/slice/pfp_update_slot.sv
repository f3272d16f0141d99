module pfp_update_slot
  import pfp_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(FLUSH_QUEUE_DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  dispatch_valid,
  input  logic                  dispatch_flush,
  input  logic                  dispatch_error,
  input  logic [8:0]            dispatch_stream,
  input  logic [11:0]           dispatch_handle,
  input  logic [1:0]            dispatch_port,
  input  logic [7:0]            dispatch_tag,
  input  logic [ENTRY_BITS-1:0] dispatch_entry,
  output logic                  dispatch_advance,

  input  logic                  read_valid,
  input  logic [7:0]            read_tag,
  input  logic [63:0]           tag_data,
  output logic                  pick_enable,
  output logic                  pending_valid,

  output logic [3:0]            stream_read,
  output logic [6:0]            stream_row,

  output logic                  update_valid,
  output logic                  update_write,
  output logic                  update_flush,
  output logic                  update_ack,
  output logic [8:0]            update_stream,
  output logic [1:0]            update_slot,
  output logic [7:0]            update_tag,
  output logic [1:0]            update_port,
  output logic [11:0]           update_handle,
  output logic                  update_error,
  output logic [ENTRY_BITS-1:0] update_entry
);

  logic [10:0] record;
  logic        ack_valid;
  logic [8:0]  ack_stream;
  logic [1:0]  ack_slot;
  logic [7:0]  ack_tag;
  logic [8:0]  pending_stream;
  logic [1:0]  pending_slot;
  logic [7:0]  pending_tag;
  logic        ack_turn;
  logic        ack_advance;
  logic [8:0]  read_stream;

  // lane select of the tag record
  assign record = tag_data[16*read_tag[1:0] +: 11];

  assign ack_valid = pending_valid | read_valid;
  assign ack_stream = pending_valid ? pending_stream : record[8:0];
  assign ack_slot = pending_valid ? pending_slot : record[10:9];
  assign ack_tag = pending_valid ? pending_tag : read_tag;

  // the two sides take turns when both wait
  assign ack_advance = ack_valid & (~dispatch_valid | ack_turn);
  assign dispatch_advance = dispatch_valid & ~ack_advance;
  assign pick_enable = ~ack_valid | ack_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_turn <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (dispatch_valid & ack_valid) begin
        ack_turn <= ~ack_turn;
      end
      pending_valid <= ack_valid & ~ack_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & ~ack_advance) begin
      pending_stream <= record[8:0];
      pending_slot <= record[10:9];
      pending_tag <= read_tag;
    end
  end

  // stream-table read address
  assign read_stream = dispatch_advance ? dispatch_stream : ack_stream;
  assign stream_row = read_stream[6:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign stream_read[b] = (dispatch_advance | ack_advance) & (read_stream[8:7] == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_write <= 1'b0;
      update_flush <= 1'b0;
      update_ack <= 1'b0;
    end else begin
      update_valid <= dispatch_advance | ack_advance;
      update_write <= dispatch_advance & ~dispatch_flush;
      update_flush <= dispatch_advance & dispatch_flush;
      update_ack <= ack_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_advance) begin
      update_stream <= dispatch_stream;
      update_tag <= dispatch_tag;
      update_port <= dispatch_port;
      update_handle <= dispatch_handle;
      update_error <= dispatch_error;
      update_entry <= dispatch_entry;
    end else if (ack_advance) begin
      update_stream <= ack_stream;
      update_slot <= ack_slot;
      update_tag <= ack_tag;
    end
  end

endmodule
