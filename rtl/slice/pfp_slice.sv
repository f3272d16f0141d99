module pfp_slice
  import pfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req0_valid,
  input  logic        req0_flush,
  input  logic        req0_error,
  input  logic [8:0]  req0_stream,
  input  logic [11:0] req0_handle,
  output logic        req0_queue_credit,
  output logic        req0_tag_credit,
  output logic        req0_flush_credit,

  input  logic        req1_valid,
  input  logic        req1_flush,
  input  logic        req1_error,
  input  logic [8:0]  req1_stream,
  input  logic [11:0] req1_handle,
  output logic        req1_queue_credit,
  output logic        req1_tag_credit,
  output logic        req1_flush_credit,

  input  logic        req2_valid,
  input  logic        req2_flush,
  input  logic        req2_error,
  input  logic [8:0]  req2_stream,
  input  logic [11:0] req2_handle,
  output logic        req2_queue_credit,
  output logic        req2_tag_credit,
  output logic        req2_flush_credit,

  input  logic        req3_valid,
  input  logic        req3_flush,
  input  logic        req3_error,
  input  logic [8:0]  req3_stream,
  input  logic [11:0] req3_handle,
  output logic        req3_queue_credit,
  output logic        req3_tag_credit,
  output logic        req3_flush_credit,

  input  logic        ack0_valid,
  input  logic [7:0]  ack0_tag,
  input  logic        ack1_valid,
  input  logic [7:0]  ack1_tag,

  output logic        grant_valid,
  output logic [1:0]  grant_port,
  output logic [7:0]  grant_tag,
  output logic [11:0] grant_handle,
  input  logic [3:0]  grant_credit,

  output logic        cpl_valid,
  output logic [1:0]  cpl_port,
  output logic [11:0] cpl_handle,
  output logic [1:0]  cpl_status,
  input  logic [3:0]  cpl_credit,

  input  logic        mbist_enable,
  input  logic        mbist_clear,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [6:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_expect,
  output logic [4:0]  mbist_fail,
  output logic [34:0] mbist_fail_address,

  output logic        status_init_done,
  output logic        status_idle,
  output logic [1:0]  status_ack_drop,
  output logic [7:0]  status_ack_drop_tag
);

  localparam int ENTRY_BITS = $clog2(FLUSH_QUEUE_DEPTH);

  // the flow stitches the scan chains
  assign scan_out = '0;

  // reset tree
  logic rst_edge_n;
  logic rst_tree_n;
  logic reset;

  always_ff @(posedge clk) begin
    rst_edge_n <= rst_n;
    rst_tree_n <= rst_edge_n;
  end

  assign reset = ~rst_tree_n;

  // edge registers
  logic             ack0_valid_q;
  logic [7:0]       ack0_tag_q;
  logic             ack1_valid_q;
  logic [7:0]       ack1_tag_q;
  logic [PORTS-1:0] grant_credit_q;
  logic [PORTS-1:0] cpl_credit_q;
  logic             mbist_enable_q;
  logic             mbist_clear_q;
  logic             mbist_write_q;
  logic             mbist_read_q;
  logic [6:0]       mbist_address_q;
  logic             mbist_data_q;
  logic             mbist_expect_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack0_valid_q <= 1'b0;
      ack1_valid_q <= 1'b0;
      grant_credit_q <= '0;
      cpl_credit_q <= '0;
      mbist_enable_q <= 1'b0;
      mbist_clear_q <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_read_q <= 1'b0;
    end else begin
      ack0_valid_q <= ack0_valid;
      ack1_valid_q <= ack1_valid;
      grant_credit_q <= grant_credit;
      cpl_credit_q <= cpl_credit;
      mbist_enable_q <= mbist_enable;
      mbist_clear_q <= mbist_clear;
      mbist_write_q <= mbist_write;
      mbist_read_q <= mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    ack0_tag_q <= ack0_tag;
    ack1_tag_q <= ack1_tag;
    mbist_address_q <= mbist_address;
    mbist_data_q <= mbist_data;
    mbist_expect_q <= mbist_expect;
  end

  // table initialiser
  logic       init_active;
  logic [6:0] init_row;
  logic       tables_ready;

  pfp_initialiser u_initialiser (
    .clk         (clk),
    .reset       (reset),
    .mbist_enable(mbist_enable_q),
    .active      (init_active),
    .row         (init_row),
    .done        (tables_ready)
  );

  assign status_init_done = tables_ready;

  // port queues
  logic [PORTS-1:0]       req_valid;
  logic [PORTS-1:0]       req_flush;
  logic [PORTS-1:0]       req_error;
  logic [PORTS-1:0][8:0]  req_stream;
  logic [PORTS-1:0][11:0] req_handle;
  logic [PORTS-1:0]       head_valid;
  logic [PORTS-1:0]       head_flush;
  logic [PORTS-1:0]       head_error;
  logic [PORTS-1:0][8:0]  head_stream;
  logic [PORTS-1:0][11:0] head_handle;
  logic [PORTS-1:0]       pop;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_flush = {req3_flush, req2_flush, req1_flush, req0_flush};
  assign req_error = {req3_error, req2_error, req1_error, req0_error};
  assign req_stream = {req3_stream, req2_stream, req1_stream, req0_stream};
  assign req_handle = {req3_handle, req2_handle, req1_handle, req0_handle};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    pfp_port_queue u_queue (
      .clk        (clk),
      .reset      (reset),
      .in_valid   (req_valid[p]),
      .in_flush   (req_flush[p]),
      .in_error   (req_error[p]),
      .in_stream  (req_stream[p]),
      .in_handle  (req_handle[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_flush (head_flush[p]),
      .head_error (head_error[p]),
      .head_stream(head_stream[p]),
      .head_handle(head_handle[p])
    );
  end

  // descriptor dispatch in order of arrival
  logic [PORTS-1:0]      oldest;

  pfp_arrival_order u_order (
    .clk       (clk),
    .reset     (reset),
    .arrive    (req_valid),
    .dispatched(pop),
    .oldest    (oldest)
  );

  logic [PORTS-1:0]      queue_credit;
  logic [PORTS-1:0]      tag_found;
  logic [PORTS-1:0][5:0] tag_index;
  logic [PORTS-1:0]      take_tag;
  logic                  entry_found;
  logic [ENTRY_BITS-1:0] entry_index;
  logic                  take_entry;
  logic                  grant_room;
  logic                  dispatch_advance;
  logic                  dispatch_valid;
  logic                  dispatch_flush;
  logic                  dispatch_error;
  logic [8:0]            dispatch_stream;
  logic [11:0]           dispatch_handle;
  logic [1:0]            dispatch_port;
  logic [7:0]            dispatch_tag;
  logic [ENTRY_BITS-1:0] dispatch_entry;

  pfp_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .tables_ready    (tables_ready),
    .oldest          (oldest),
    .head_valid      (head_valid),
    .head_flush      (head_flush),
    .head_error      (head_error),
    .head_stream     (head_stream),
    .head_handle     (head_handle),
    .pop             (pop),
    .queue_credit    (queue_credit),
    .tag_found       (tag_found),
    .tag_index       (tag_index),
    .take_tag        (take_tag),
    .entry_found     (entry_found),
    .entry_index     (entry_index),
    .take_entry      (take_entry),
    .grant_room      (grant_room),
    .dispatch_advance(dispatch_advance),
    .dispatch_valid  (dispatch_valid),
    .dispatch_flush  (dispatch_flush),
    .dispatch_error  (dispatch_error),
    .dispatch_stream (dispatch_stream),
    .dispatch_handle (dispatch_handle),
    .dispatch_port   (dispatch_port),
    .dispatch_tag    (dispatch_tag),
    .dispatch_entry  (dispatch_entry)
  );

  // tag sets and ack picker
  logic        pick_enable;
  logic        table_read;
  logic [5:0]  table_row;
  logic        read_valid;
  logic [7:0]  read_tag;
  logic        tags_busy;
  logic [63:0] tag_data;

  logic                  update_valid;
  logic                  update_write;
  logic                  update_flush;
  logic                  update_ack;
  logic [8:0]            update_stream;
  logic [1:0]            update_slot;
  logic [7:0]            update_tag;
  logic [1:0]            update_port;
  logic [11:0]           update_handle;
  logic                  update_error;
  logic [ENTRY_BITS-1:0] update_entry;

  pfp_tag_tracker u_tags (
    .clk          (clk),
    .reset        (reset),
    .tables_ready (tables_ready),
    .ack0_valid   (ack0_valid_q),
    .ack0_tag     (ack0_tag_q),
    .ack1_valid   (ack1_valid_q),
    .ack1_tag     (ack1_tag_q),
    .ack_drop     (status_ack_drop),
    .ack_drop_tag (status_ack_drop_tag),
    .free_found   (tag_found),
    .free_index   (tag_index),
    .allocate     (take_tag),
    .grant        (update_write),
    .grant_tag    (update_tag),
    .release_valid(update_ack),
    .release_tag  (update_tag),
    .row_written  (update_write),
    .written_row  (update_tag[7:2]),
    .pick_enable  (pick_enable),
    .table_read   (table_read),
    .table_row    (table_row),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .busy         (tags_busy)
  );

  // update slot
  logic        pending_valid;
  logic [3:0]  stream_read;
  logic [6:0]  stream_row;

  pfp_update_slot u_slot (
    .clk             (clk),
    .reset           (reset),
    .dispatch_valid  (dispatch_valid),
    .dispatch_flush  (dispatch_flush),
    .dispatch_error  (dispatch_error),
    .dispatch_stream (dispatch_stream),
    .dispatch_handle (dispatch_handle),
    .dispatch_port   (dispatch_port),
    .dispatch_tag    (dispatch_tag),
    .dispatch_entry  (dispatch_entry),
    .dispatch_advance(dispatch_advance),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .tag_data        (tag_data),
    .pick_enable     (pick_enable),
    .pending_valid   (pending_valid),
    .stream_read     (stream_read),
    .stream_row      (stream_row),
    .update_valid    (update_valid),
    .update_write    (update_write),
    .update_flush    (update_flush),
    .update_ack      (update_ack),
    .update_stream   (update_stream),
    .update_slot     (update_slot),
    .update_tag      (update_tag),
    .update_port     (update_port),
    .update_handle   (update_handle),
    .update_error    (update_error),
    .update_entry    (update_entry)
  );

  // update stage
  logic [3:0][63:0] bank_data;
  logic [63:0]      record;
  logic [1:0]       slot;
  logic             drain_valid;
  logic [8:0]       drain_stream;
  logic [3:0]       drain_slots;

  pfp_update u_update (
    .clk         (clk),
    .reset       (reset),
    .valid       (update_valid),
    .write       (update_write),
    .flush       (update_flush),
    .ack         (update_ack),
    .stream      (update_stream),
    .ack_slot    (update_slot),
    .bank_data   (bank_data),
    .record_out  (record),
    .slot        (slot),
    .drain_valid (drain_valid),
    .drain_stream(drain_stream),
    .drain_slots (drain_slots)
  );

  logic [PORTS-1:0] tag_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_credit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        tag_credit[p] <= update_ack & (update_tag[7:6] == 2'(p));
      end
    end
  end

  // stream-table banks by stream bits 8:7
  logic [4:0]      collar_fail;
  logic [4:0][6:0] collar_fail_address;

  logic [3:0] bank_write;
  logic [6:0] bank_write_row;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = init_active | (update_valid & (update_stream[8:7] == 2'(b)));
  end

  assign bank_write_row = init_active ? init_row : update_stream[6:0];

  pfp_stream_collar u_collar_0 (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable_q),
    .mbist_clear       (mbist_clear_q),
    .mbist_write       (mbist_write_q),
    .mbist_read        (mbist_read_q),
    .mbist_address     (mbist_address_q),
    .mbist_data        (mbist_data_q),
    .mbist_expect      (mbist_expect_q),
    .mbist_fail        (collar_fail[0]),
    .mbist_fail_address(collar_fail_address[0]),
    .clear_data        (init_active),
    .write             (bank_write[0]),
    .write_row         (bank_write_row),
    .write_data        (record),
    .read              (stream_read[0]),
    .read_row          (stream_row),
    .read_data         (bank_data[0])
  );

  pfp_stream_collar u_collar_1 (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable_q),
    .mbist_clear       (mbist_clear_q),
    .mbist_write       (mbist_write_q),
    .mbist_read        (mbist_read_q),
    .mbist_address     (mbist_address_q),
    .mbist_data        (mbist_data_q),
    .mbist_expect      (mbist_expect_q),
    .mbist_fail        (collar_fail[1]),
    .mbist_fail_address(collar_fail_address[1]),
    .clear_data        (init_active),
    .write             (bank_write[1]),
    .write_row         (bank_write_row),
    .write_data        (record),
    .read              (stream_read[1]),
    .read_row          (stream_row),
    .read_data         (bank_data[1])
  );

  pfp_stream_collar u_collar_2 (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable_q),
    .mbist_clear       (mbist_clear_q),
    .mbist_write       (mbist_write_q),
    .mbist_read        (mbist_read_q),
    .mbist_address     (mbist_address_q),
    .mbist_data        (mbist_data_q),
    .mbist_expect      (mbist_expect_q),
    .mbist_fail        (collar_fail[2]),
    .mbist_fail_address(collar_fail_address[2]),
    .clear_data        (init_active),
    .write             (bank_write[2]),
    .write_row         (bank_write_row),
    .write_data        (record),
    .read              (stream_read[2]),
    .read_row          (stream_row),
    .read_data         (bank_data[2])
  );

  pfp_stream_collar u_collar_3 (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable_q),
    .mbist_clear       (mbist_clear_q),
    .mbist_write       (mbist_write_q),
    .mbist_read        (mbist_read_q),
    .mbist_address     (mbist_address_q),
    .mbist_data        (mbist_data_q),
    .mbist_expect      (mbist_expect_q),
    .mbist_fail        (collar_fail[3]),
    .mbist_fail_address(collar_fail_address[3]),
    .clear_data        (init_active),
    .write             (bank_write[3]),
    .write_row         (bank_write_row),
    .write_data        (record),
    .read              (stream_read[3]),
    .read_row          (stream_row),
    .read_data         (bank_data[3])
  );

  // tag table, four records a row
  logic        tag_write;
  logic [5:0]  tag_write_row;
  logic [15:0] tag_record;
  logic [63:0] tag_write_mask;

  assign tag_write = (init_active & ~init_row[6]) | update_write;
  assign tag_write_row = init_active ? init_row[5:0] : update_tag[7:2];
  assign tag_record = {5'b0, slot, update_stream};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign tag_write_mask[16*lane +: 16] = {16{init_active | (update_tag[1:0] == 2'(lane))}};
  end

  pfp_tag_collar u_collar_4 (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable_q),
    .mbist_clear       (mbist_clear_q),
    .mbist_write       (mbist_write_q),
    .mbist_read        (mbist_read_q),
    .mbist_address     (mbist_address_q),
    .mbist_data        (mbist_data_q),
    .mbist_expect      (mbist_expect_q),
    .mbist_fail        (collar_fail[4]),
    .mbist_fail_address(collar_fail_address[4]),
    .clear_data        (init_active),
    .write             (tag_write),
    .write_row         (tag_write_row),
    .write_data        ({4{tag_record}}),
    .write_mask        (tag_write_mask),
    .read              (table_read),
    .read_row          (table_row),
    .read_data         (tag_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_fail <= '0;
      mbist_fail_address <= '0;
    end else begin
      mbist_fail <= collar_fail;
      mbist_fail_address <= collar_fail_address;
    end
  end

  // grant queue
  logic [1:0] writes_in_flight;
  logic       grants_busy;

  assign writes_in_flight = {1'b0, dispatch_valid & ~dispatch_flush} + {1'b0, update_write};

  pfp_grant_queue u_grants (
    .clk             (clk),
    .reset           (reset),
    .push            (update_write),
    .push_port       (update_tag[7:6]),
    .push_tag        (update_tag),
    .push_handle     (update_handle),
    .writes_in_flight(writes_in_flight),
    .room            (grant_room),
    .grant_credit    (grant_credit_q),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_tag       (grant_tag),
    .grant_handle    (grant_handle),
    .busy            (grants_busy)
  );

  // flush queue and completions
  logic [PORTS-1:0] flush_credit;
  logic             flushes_busy;

  pfp_flush_queue u_flushes (
    .clk         (clk),
    .reset       (reset),
    .free_found  (entry_found),
    .free_index  (entry_index),
    .take        (take_entry),
    .write       (update_flush),
    .write_entry (update_entry),
    .write_stream(update_stream),
    .write_slot  (slot),
    .write_port  (update_port),
    .write_handle(update_handle),
    .write_error (update_error),
    .drain_valid (drain_valid),
    .drain_stream(drain_stream),
    .drain_slots (drain_slots),
    .cpl_credit  (cpl_credit_q),
    .cpl_valid   (cpl_valid),
    .cpl_port    (cpl_port),
    .cpl_handle  (cpl_handle),
    .cpl_status  (cpl_status),
    .flush_credit(flush_credit),
    .busy        (flushes_busy)
  );

  // credits to the top
  assign {req3_queue_credit, req2_queue_credit, req1_queue_credit, req0_queue_credit} = queue_credit;
  assign {req3_tag_credit, req2_tag_credit, req1_tag_credit, req0_tag_credit} = tag_credit;
  assign {req3_flush_credit, req2_flush_credit, req1_flush_credit, req0_flush_credit} = flush_credit;

  // idle status
  logic busy;

  assign busy = (|head_valid) | dispatch_valid | read_valid | pending_valid | update_valid
              | tags_busy | flushes_busy | grants_busy | cpl_valid | drain_valid
              | (|queue_credit) | (|tag_credit) | (|flush_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= ~busy;
    end
  end

endmodule
