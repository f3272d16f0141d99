module pfp_tag_tracker
  import pfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  tables_ready,

  input  logic                  ack0_valid,
  input  logic [7:0]            ack0_tag,
  input  logic                  ack1_valid,
  input  logic [7:0]            ack1_tag,
  output logic [1:0]            ack_drop,
  output logic [7:0]            ack_drop_tag,

  output logic [PORTS-1:0]      free_found,
  output logic [PORTS-1:0][5:0] free_index,
  input  logic [PORTS-1:0]      allocate,

  input  logic                  grant,
  input  logic [7:0]            grant_tag,
  input  logic                  release_valid,
  input  logic [7:0]            release_tag,
  input  logic                  row_written,
  input  logic [5:0]            written_row,

  input  logic                  pick_enable,
  output logic                  table_read,
  output logic [5:0]            table_row,
  output logic                  read_valid,
  output logic [7:0]            read_tag,

  output logic                  busy
);

  logic [TAGS_PER_SLICE-1:0] in_use;
  logic [TAGS_PER_SLICE-1:0] granted;
  logic [TAGS_PER_SLICE-1:0] acked;
  logic [TAGS_PER_SLICE-1:0] candidates;
  logic [7:0]                last_pick;
  logic                      accept0;
  logic                      accept1;
  logic                      pick_valid;
  logic [7:0]                pick_tag;
  logic                      pick;

  // granted check, ack0 before ack1
  assign accept0 = ack0_valid & tables_ready & granted[ack0_tag];
  assign accept1 = ack1_valid & tables_ready & granted[ack1_tag] & ~(accept0 & (ack0_tag == ack1_tag));

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_drop <= '0;
    end else begin
      ack_drop <= {ack1_valid & ~accept1, ack0_valid & ~accept0};
    end
  end

  always_ff @(posedge clk) begin
    if (ack0_valid & ~accept0) begin
      ack_drop_tag <= ack0_tag;
    end else begin
      ack_drop_tag <= ack1_tag;
    end
  end

  // tag sets
  assign pick = pick_valid & pick_enable;
  assign table_read = pick;
  assign table_row = pick_tag[7:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
      granted <= '0;
      acked <= '0;
    end else begin
      for (int t = 0; t < TAGS_PER_SLICE; t++) begin
        if (allocate[t / TAGS_PER_PORT] && free_index[t / TAGS_PER_PORT] == 6'(t % TAGS_PER_PORT)) begin
          in_use[t] <= 1'b1;
        end else if (release_valid && release_tag == 8'(t)) begin
          in_use[t] <= 1'b0;
        end

        if (grant && grant_tag == 8'(t)) begin
          granted[t] <= 1'b1;
        end else if ((accept0 && ack0_tag == 8'(t)) || (accept1 && ack1_tag == 8'(t))) begin
          granted[t] <= 1'b0;
        end

        if ((accept0 && ack0_tag == 8'(t)) || (accept1 && ack1_tag == 8'(t))) begin
          acked[t] <= 1'b1;
        end else if (pick && pick_tag == 8'(t)) begin
          acked[t] <= 1'b0;
        end
      end
    end
  end

  assign busy = |in_use;

  // lowest free tag of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_allocator
    pfp_find_first #(
      .WIDTH(TAGS_PER_PORT),
      .GROUP(8)
    ) u_free (
      .request(~in_use[p*TAGS_PER_PORT +: TAGS_PER_PORT]),
      .found  (free_found[p]),
      .index  (free_index[p])
    );
  end

  // ack picker, skipping the row that the update stage writes at this edge
  for (genvar t = 0; t < TAGS_PER_SLICE; t++) begin : g_candidate
    assign candidates[t] = acked[t] & ~(row_written & (written_row == 6'(t / 4)));
  end

  pfp_round_robin #(
    .WIDTH(TAGS_PER_SLICE),
    .GROUP(16)
  ) u_picker (
    .request(candidates),
    .last   (last_pick),
    .found  (pick_valid),
    .index  (pick_tag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pick <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick;
      if (pick) begin
        last_pick <= pick_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_tag <= pick_tag;
    end
  end

endmodule
