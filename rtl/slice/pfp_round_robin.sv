module pfp_round_robin #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  logic [WIDTH-1:0]         after_last;
  logic                     upper_found;
  logic [$clog2(WIDTH)-1:0] upper_index;
  logic [$clog2(WIDTH)-1:0] lower_index;

  // requests above the last grant go first
  for (genvar i = 0; i < WIDTH; i++) begin : g_after
    assign after_last[i] = request[i] & (i > int'(last));
  end

  pfp_find_first #(
    .WIDTH(WIDTH),
    .GROUP(GROUP)
  ) u_upper (
    .request(after_last),
    .found  (upper_found),
    .index  (upper_index)
  );

  pfp_find_first #(
    .WIDTH(WIDTH),
    .GROUP(GROUP)
  ) u_lower (
    .request(request),
    .found  (found),
    .index  (lower_index)
  );

  assign index = upper_found ? upper_index : lower_index;

endmodule
