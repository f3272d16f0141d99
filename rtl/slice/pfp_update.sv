module pfp_update (
  input  logic            clk,
  input  logic            reset,

  input  logic            valid,
  input  logic            write,
  input  logic            flush,
  input  logic            ack,
  input  logic [8:0]      stream,
  input  logic [1:0]      ack_slot,
  input  logic [3:0][63:0] bank_data,

  output logic [63:0]     record_out,
  output logic [1:0]      slot,

  output logic            drain_valid,
  output logic [8:0]      drain_stream,
  output logic [3:0]      drain_slots
);

  logic             forward_valid;
  logic [8:0]       forward_stream;
  logic [55:0]      forward_record;
  logic             forward_hit;
  logic [55:0]      macro_record;

  logic [3:0][11:0] macro_count;
  logic [3:0][11:0] macro_count_up;
  logic [3:0][11:0] macro_count_down;
  logic [3:0]       macro_zero;
  logic [3:0]       macro_zero_down;
  logic [3:0]       macro_head;
  logic [3:0]       macro_closed;
  logic [3:0]       macro_target;

  logic [3:0][11:0] forward_count;
  logic [3:0][11:0] forward_count_up;
  logic [3:0][11:0] forward_count_down;
  logic [3:0]       forward_zero;
  logic [3:0]       forward_zero_down;
  logic [3:0]       forward_head;
  logic [3:0]       forward_closed;
  logic [3:0]       forward_target;

  logic [3:0][11:0] count;
  logic [3:0][11:0] count_up;
  logic [3:0][11:0] count_down;
  logic [3:0]       zero;
  logic [3:0]       zero_down;
  logic [3:0]       head;
  logic [3:0]       closed;
  logic [3:0]       target;

  logic [3:0][11:0] new_count;
  logic [3:0]       new_zero;
  logic [3:0]       closed_after;
  logic [3:0]       head_zero;
  logic [3:0]       drained;
  logic [3:0]       new_closed;
  logic [3:0]       new_head;
  logic [3:0]       drained_slots;

  assign macro_record = bank_data[stream[8:7]][55:0];
  assign forward_hit = forward_valid & (forward_stream == stream);

  pfp_record_prepare u_macro (
    .record    (macro_record),
    .count     (macro_count),
    .count_up  (macro_count_up),
    .count_down(macro_count_down),
    .zero      (macro_zero),
    .zero_down (macro_zero_down),
    .head      (macro_head),
    .closed    (macro_closed),
    .target    (macro_target)
  );

  pfp_record_prepare u_forward (
    .record    (forward_record),
    .count     (forward_count),
    .count_up  (forward_count_up),
    .count_down(forward_count_down),
    .zero      (forward_zero),
    .zero_down (forward_zero_down),
    .head      (forward_head),
    .closed    (forward_closed),
    .target    (forward_target)
  );

  // late select between the macro and the forward register
  assign count = forward_hit ? forward_count : macro_count;
  assign count_up = forward_hit ? forward_count_up : macro_count_up;
  assign count_down = forward_hit ? forward_count_down : macro_count_down;
  assign zero = forward_hit ? forward_zero : macro_zero;
  assign zero_down = forward_hit ? forward_zero_down : macro_zero_down;
  assign head = forward_hit ? forward_head : macro_head;
  assign closed = forward_hit ? forward_closed : macro_closed;
  assign target = forward_hit ? forward_target : macro_target;

  // count update
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_comb begin
      if (write & target[s]) begin
        new_count[s] = count_up[s];
        new_zero[s] = 1'b0;
      end else if (ack && ack_slot == 2'(s)) begin
        new_count[s] = count_down[s];
        new_zero[s] = zero_down[s];
      end else begin
        new_count[s] = count[s];
        new_zero[s] = zero[s];
      end
    end
  end

  assign closed_after = flush ? {closed[2:0], 1'b1} : closed;

  // drain cascade as a prefix and over the slots seen from the head
  for (genvar k = 0; k < 4; k++) begin : g_relative
    assign head_zero[k] = |(head & {new_zero[(k+3)%4], new_zero[(k+2)%4], new_zero[(k+1)%4], new_zero[k]});
  end

  assign drained[0] = head_zero[0] & closed_after[0];
  assign drained[1] = drained[0] & head_zero[1] & closed_after[1];
  assign drained[2] = drained[1] & head_zero[2] & closed_after[2];
  assign drained[3] = drained[2] & head_zero[3] & closed_after[3];

  always_comb begin
    case (drained)
      4'b0001: begin
        new_closed = {1'b0, closed_after[3:1]};
        new_head = {head[2:0], head[3]};
      end
      4'b0011: begin
        new_closed = {2'b0, closed_after[3:2]};
        new_head = {head[1:0], head[3:2]};
      end
      4'b0111: begin
        new_closed = {3'b0, closed_after[3]};
        new_head = {head[0], head[3:1]};
      end
      4'b1111: begin
        new_closed = 4'b0;
        new_head = head;
      end
      default: begin
        new_closed = closed_after;
        new_head = head;
      end
    endcase
  end

  for (genvar s = 0; s < 4; s++) begin : g_drained
    assign drained_slots[s] = |(head & {drained[(s+1)%4], drained[(s+2)%4], drained[(s+3)%4], drained[s]});
  end

  assign record_out = {8'b0, new_closed, new_head[3:1], ~new_head[0],
                       new_count[3], new_count[2], new_count[1], new_count[0]};

  always_comb begin
    case (target)
      4'b0010: slot = 2'd1;
      4'b0100: slot = 2'd2;
      4'b1000: slot = 2'd3;
      default: slot = 2'd0;
    endcase
  end

  // forward register and drain event
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      forward_valid <= valid;
      drain_valid <= valid & drained[0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      forward_stream <= stream;
      forward_record <= record_out[55:0];
      drain_stream <= stream;
      drain_slots <= drained_slots;
    end
  end

endmodule
