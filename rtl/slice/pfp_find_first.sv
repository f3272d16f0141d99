module pfp_find_first #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);

  logic [GROUPS-1:0]     group_any;
  logic [GROUP_BITS-1:0] group_index [GROUPS];

  // lowest set bit within each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_any[g] = |request[g*GROUP +: GROUP];
      group_index[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (request[g*GROUP + i]) begin
          group_index[g] = GROUP_BITS'(i);
        end
      end
    end
  end

  assign found = |group_any;

  // then the lowest group with a request
  if (GROUPS > 1) begin : g_two_level
    localparam int SELECT_BITS = $clog2(WIDTH) - GROUP_BITS;

    logic [SELECT_BITS-1:0] first_group;

    always_comb begin
      first_group = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_any[g]) begin
          first_group = SELECT_BITS'(g);
        end
      end
    end

    assign index = {first_group, group_index[first_group]};
  end else begin : g_one_level
    assign index = group_index[0];
  end

endmodule
