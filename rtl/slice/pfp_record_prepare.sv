module pfp_record_prepare (
  input  logic [55:0]      record,
  output logic [3:0][11:0] count,
  output logic [3:0][11:0] count_up,
  output logic [3:0][11:0] count_down,
  output logic [3:0]       zero,
  output logic [3:0]       zero_down,
  output logic [3:0]       head,
  output logic [3:0]       closed,
  output logic [3:0]       target
);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign count[s] = record[12*s +: 12];
    assign zero[s] = (count[s] == '0);
    assign count_up[s] = count[s] + 12'd1;
    assign count_down[s] = zero[s] ? '0 : count[s] - 12'd1;
    assign zero_down[s] = (count[s][11:1] == '0);
  end

  // bit 48 is stored inverted so that an all-zero row has its head at slot 0
  assign head = {record[51:49], ~record[48]};
  assign closed = record[55:52];

  // the open slot, or the youngest closed one when all four are closed
  always_comb begin
    if (closed[2]) begin
      target = {head[0], head[3:1]};
    end else if (closed[1]) begin
      target = {head[1:0], head[3:2]};
    end else if (closed[0]) begin
      target = {head[2:0], head[3]};
    end else begin
      target = head;
    end
  end

endmodule
