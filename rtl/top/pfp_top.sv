module pfp_top
  import pfp_pkg::*;
(
  input  logic        rp0_desc_valid,
  output logic        rp0_desc_ready,
  input  logic [63:0] rp0_desc_data,
  output logic        rp0_tag_valid,
  output logic [10:0] rp0_tag,
  output logic [11:0] rp0_tag_handle,
  output logic        rp0_cpl_valid,
  output logic [11:0] rp0_cpl_handle,
  output logic [1:0]  rp0_cpl_status,
  input  logic        rp1_desc_valid,
  output logic        rp1_desc_ready,
  input  logic [63:0] rp1_desc_data,
  output logic        rp1_tag_valid,
  output logic [10:0] rp1_tag,
  output logic [11:0] rp1_tag_handle,
  output logic        rp1_cpl_valid,
  output logic [11:0] rp1_cpl_handle,
  output logic [1:0]  rp1_cpl_status,
  input  logic        rp2_desc_valid,
  output logic        rp2_desc_ready,
  input  logic [63:0] rp2_desc_data,
  output logic        rp2_tag_valid,
  output logic [10:0] rp2_tag,
  output logic [11:0] rp2_tag_handle,
  output logic        rp2_cpl_valid,
  output logic [11:0] rp2_cpl_handle,
  output logic [1:0]  rp2_cpl_status,
  input  logic        rp3_desc_valid,
  output logic        rp3_desc_ready,
  input  logic [63:0] rp3_desc_data,
  output logic        rp3_tag_valid,
  output logic [10:0] rp3_tag,
  output logic [11:0] rp3_tag_handle,
  output logic        rp3_cpl_valid,
  output logic [11:0] rp3_cpl_handle,
  output logic [1:0]  rp3_cpl_status,
  input  logic        ack0_valid,
  input  logic        ack1_valid,
  input  logic [10:0] ack0_tag,
  input  logic [10:0] ack1_tag,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        preset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int GRANT_WIDTH = 23;
  localparam int COMPLETION_WIDTH = 14;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n_sync;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic core_apb_rst_n;

  logic [PORTS-1:0]                        desc_valid;
  logic [PORTS-1:0]                        desc_ready;
  logic [PORTS-1:0][63:0]                  desc_data;
  logic [PORTS-1:0]                        tag_valid;
  logic [PORTS-1:0][GRANT_WIDTH-1:0]       tag_data;
  logic [PORTS-1:0]                        cpl_valid;
  logic [PORTS-1:0][COMPLETION_WIDTH-1:0]  cpl_data;

  logic [PORTS-1:0]                        bus_valid;
  logic [PORTS-1:0][2:0]                   bus_slice;
  logic [PORTS-1:0]                        bus_flush;
  logic [PORTS-1:0]                        bus_error;
  logic [PORTS-1:0][8:0]                   bus_stream;
  logic [PORTS-1:0][11:0]                  bus_handle;
  logic [PORTS-1:0]                        desc_error;
  logic [PORTS-1:0][11:0]                  desc_error_handle;
  logic [PORTS-1:0]                        ingress_idle;

  logic [SLICES-1:0][PORTS-1:0]            queue_credit;
  logic [SLICES-1:0][PORTS-1:0]            tag_credit;
  logic [SLICES-1:0][PORTS-1:0]            flush_credit;
  logic [PORTS-1:0][SLICES-1:0]            port_queue_credit;
  logic [PORTS-1:0][SLICES-1:0]            port_tag_credit;
  logic [PORTS-1:0][SLICES-1:0]            port_flush_credit;

  logic [SLICES-1:0][PORTS-1:0]            return_grant_valid;
  logic [SLICES-1:0][PORTS-1:0][19:0]      return_grant_data;
  logic [SLICES-1:0][PORTS-1:0]            return_cpl_valid;
  logic [SLICES-1:0][PORTS-1:0][13:0]      return_cpl_data;
  logic [PORTS-1:0][SLICES-1:0]            port_grant_valid;
  logic [PORTS-1:0][SLICES-1:0][GRANT_WIDTH-1:0] port_grant_data;
  logic [PORTS-1:0][SLICES-1:0]            port_cpl_valid;
  logic [PORTS-1:0][SLICES-1:0][COMPLETION_WIDTH-1:0] port_cpl_data;
  logic [PORTS-1:0][SLICES-1:0]            grant_taken;
  logic [PORTS-1:0][SLICES-1:0]            cpl_taken;
  logic [SLICES-1:0][PORTS-1:0]            column_grant_taken;
  logic [SLICES-1:0][PORTS-1:0]            column_cpl_taken;
  logic [SLICES-1:0]                       request_busy;
  logic [SLICES-1:0]                       return_busy;

  logic [1:0]                              ack_valid_q;
  logic [1:0][10:0]                        ack_tag_q;

  logic [SLICES-1:0][PORTS-1:0]            slice_req_valid;
  logic [SLICES-1:0][PORTS-1:0]            slice_req_flush;
  logic [SLICES-1:0][PORTS-1:0]            slice_req_error;
  logic [SLICES-1:0][PORTS-1:0][8:0]       slice_req_stream;
  logic [SLICES-1:0][PORTS-1:0][11:0]      slice_req_handle;
  logic [SLICES-1:0][PORTS-1:0]            slice_queue_credit;
  logic [SLICES-1:0][PORTS-1:0]            slice_tag_credit;
  logic [SLICES-1:0][PORTS-1:0]            slice_flush_credit;
  logic [SLICES-1:0][1:0]                  slice_ack_valid;
  logic [SLICES-1:0][1:0][7:0]             slice_ack_tag;
  logic [SLICES-1:0]                       slice_grant_valid;
  logic [SLICES-1:0][1:0]                  slice_grant_port;
  logic [SLICES-1:0][7:0]                  slice_grant_tag;
  logic [SLICES-1:0][11:0]                 slice_grant_handle;
  logic [SLICES-1:0][PORTS-1:0]            slice_grant_credit;
  logic [SLICES-1:0]                       slice_cpl_valid;
  logic [SLICES-1:0][1:0]                  slice_cpl_port;
  logic [SLICES-1:0][11:0]                 slice_cpl_handle;
  logic [SLICES-1:0][1:0]                  slice_cpl_status;
  logic [SLICES-1:0][PORTS-1:0]            slice_cpl_credit;
  logic [SLICES-1:0]                       slice_mbist_enable;
  logic [SLICES-1:0]                       slice_mbist_clear;
  logic [SLICES-1:0]                       slice_mbist_write;
  logic [SLICES-1:0]                       slice_mbist_read;
  logic [SLICES-1:0][6:0]                  slice_mbist_address;
  logic [SLICES-1:0]                       slice_mbist_data;
  logic [SLICES-1:0]                       slice_mbist_expect;
  logic [SLICES-1:0][4:0]                  slice_mbist_fail;
  logic [SLICES-1:0][34:0]                 slice_mbist_fail_address;
  logic [SLICES-1:0]                       slice_init_done;
  logic [SLICES-1:0]                       slice_idle;
  logic [SLICES-1:0][1:0]                  slice_ack_drop;
  logic [SLICES-1:0][7:0]                  slice_ack_drop_tag;
  logic [SLICES-1:0]                       slice_rst_n;

  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [15:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        mbist_start;
  logic [15:0] mbist_timeout;
  logic        tables_ready;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_abandoned;
  logic [15:0] mbist_cycles;
  logic        block_idle;
  logic        any_fail;
  logic        mbist_enable;
  logic        mbist_clear;
  logic        mbist_write;
  logic        mbist_read;
  logic [6:0]  mbist_address;
  logic        mbist_data;
  logic        mbist_expect;

  // test clock multiplexers
  // in test mode the APB domain takes the core clock, which is then the scan clock, so that both domains share the
  // core clock's trunk while shifting and keep their skew alike at every corner
  pfp_clock_mux u_core_clock_mux (
    .clk_functional (clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  pfp_clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (core_clk),
    .select_test    (test_mode),
    .clk_out        (apb_clk)
  );

  // reset synchronizers and the west column stage of the core reset tree
  pfp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n_sync)
  );

  pfp_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (preset_n),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // the APB bridge learns of the other domain's reset from its pin, asserted at once, so that neither side acts on an
  // access once that reset has begun
  pfp_reset_sync u_apb_core_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (apb_core_rst_n)
  );

  pfp_reset_sync u_core_apb_reset_sync (
    .clk         (core_clk),
    .async_rst_n (preset_n),
    .test_mode   (test_mode),
    .rst_n       (core_apb_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_n_sync;
  end

  // root port pins
  assign desc_valid = {rp3_desc_valid, rp2_desc_valid, rp1_desc_valid, rp0_desc_valid};
  assign desc_data = {rp3_desc_data, rp2_desc_data, rp1_desc_data, rp0_desc_data};

  // ready and the valids are held low from the reset pin's fall, since the reset tree reaches their registers only
  // two edges later

  assign rp0_desc_ready = desc_ready[0] & core_rst_n_sync;
  assign rp0_tag_valid = tag_valid[0] & core_rst_n_sync;
  assign rp0_tag = tag_data[0][22:12];
  assign rp0_tag_handle = tag_data[0][11:0];
  assign rp0_cpl_valid = cpl_valid[0] & core_rst_n_sync;
  assign rp0_cpl_handle = cpl_data[0][11:0];
  assign rp0_cpl_status = cpl_data[0][13:12];

  assign rp1_desc_ready = desc_ready[1] & core_rst_n_sync;
  assign rp1_tag_valid = tag_valid[1] & core_rst_n_sync;
  assign rp1_tag = tag_data[1][22:12];
  assign rp1_tag_handle = tag_data[1][11:0];
  assign rp1_cpl_valid = cpl_valid[1] & core_rst_n_sync;
  assign rp1_cpl_handle = cpl_data[1][11:0];
  assign rp1_cpl_status = cpl_data[1][13:12];

  assign rp2_desc_ready = desc_ready[2] & core_rst_n_sync;
  assign rp2_tag_valid = tag_valid[2] & core_rst_n_sync;
  assign rp2_tag = tag_data[2][22:12];
  assign rp2_tag_handle = tag_data[2][11:0];
  assign rp2_cpl_valid = cpl_valid[2] & core_rst_n_sync;
  assign rp2_cpl_handle = cpl_data[2][11:0];
  assign rp2_cpl_status = cpl_data[2][13:12];

  assign rp3_desc_ready = desc_ready[3] & core_rst_n_sync;
  assign rp3_tag_valid = tag_valid[3] & core_rst_n_sync;
  assign rp3_tag = tag_data[3][22:12];
  assign rp3_tag_handle = tag_data[3][11:0];
  assign rp3_cpl_valid = cpl_valid[3] & core_rst_n_sync;
  assign rp3_cpl_handle = cpl_data[3][11:0];
  assign rp3_cpl_status = cpl_data[3][13:12];

  // ingress and port arbiters
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    pfp_ingress u_ingress (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .desc_valid   (desc_valid[p]),
      .desc_ready   (desc_ready[p]),
      .desc_data    (desc_data[p]),
      .tables_ready (tables_ready),
      .hold         (mbist_busy),
      .queue_credit (port_queue_credit[p]),
      .tag_credit   (port_tag_credit[p]),
      .flush_credit (port_flush_credit[p]),
      .bus_valid    (bus_valid[p]),
      .bus_slice    (bus_slice[p]),
      .bus_flush    (bus_flush[p]),
      .bus_error    (bus_error[p]),
      .bus_stream   (bus_stream[p]),
      .bus_handle   (bus_handle[p]),
      .error_valid  (desc_error[p]),
      .error_handle (desc_error_handle[p]),
      .idle         (ingress_idle[p])
    );

    pfp_return_arbiter #(
      .WIDTH (GRANT_WIDTH)
    ) u_grant_arbiter (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .valid     (port_grant_valid[p]),
      .data      (port_grant_data[p]),
      .taken     (grant_taken[p]),
      .out_valid (tag_valid[p]),
      .out_data  (tag_data[p])
    );

    pfp_return_arbiter #(
      .WIDTH (COMPLETION_WIDTH)
    ) u_cpl_arbiter (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .valid     (port_cpl_valid[p]),
      .data      (port_cpl_data[p]),
      .taken     (cpl_taken[p]),
      .out_valid (cpl_valid[p]),
      .out_data  (cpl_data[p])
    );

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign port_queue_credit[p][s] = queue_credit[s][p];
      assign port_tag_credit[p][s] = tag_credit[s][p];
      assign port_flush_credit[p][s] = flush_credit[s][p];
      assign port_grant_valid[p][s] = return_grant_valid[s][p];
      assign port_grant_data[p][s] = {3'(s), return_grant_data[s][p]};
      assign port_cpl_valid[p][s] = return_cpl_valid[s][p];
      assign port_cpl_data[p][s] = return_cpl_data[s][p];
    end
  end

  // south pin registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_valid_q <= 2'b00;
    end else begin
      ack_valid_q <= {ack1_valid, ack0_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    ack_tag_q[0] <= ack0_tag;
    ack_tag_q[1] <= ack1_tag;
  end

  // north and south strip stages above each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_column
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign column_grant_taken[s][p] = grant_taken[p][s];
      assign column_cpl_taken[s][p] = cpl_taken[p][s];
    end

    // credits come straight from the arbiters' taken registers to keep the credit loop short
    assign slice_grant_credit[s] = column_grant_taken[s];
    assign slice_cpl_credit[s] = column_cpl_taken[s];

    pfp_request_stage #(
      .SLICE (s)
    ) u_request_stage (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .bus_valid          (bus_valid),
      .bus_slice          (bus_slice),
      .bus_flush          (bus_flush),
      .bus_error          (bus_error),
      .bus_stream         (bus_stream),
      .bus_handle         (bus_handle),
      .req_valid          (slice_req_valid[s]),
      .req_flush          (slice_req_flush[s]),
      .req_error          (slice_req_error[s]),
      .req_stream         (slice_req_stream[s]),
      .req_handle         (slice_req_handle[s]),
      .slice_queue_credit (slice_queue_credit[s]),
      .slice_tag_credit   (slice_tag_credit[s]),
      .slice_flush_credit (slice_flush_credit[s]),
      .queue_credit       (queue_credit[s]),
      .tag_credit         (tag_credit[s]),
      .flush_credit       (flush_credit[s]),
      .busy               (request_busy[s])
    );

    pfp_return_stage u_return_stage (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .slice_grant_valid  (slice_grant_valid[s]),
      .slice_grant_port   (slice_grant_port[s]),
      .slice_grant_tag    (slice_grant_tag[s]),
      .slice_grant_handle (slice_grant_handle[s]),
      .slice_cpl_valid    (slice_cpl_valid[s]),
      .slice_cpl_port     (slice_cpl_port[s]),
      .slice_cpl_handle   (slice_cpl_handle[s]),
      .slice_cpl_status   (slice_cpl_status[s]),
      .grant_taken        (column_grant_taken[s]),
      .grant_valid        (return_grant_valid[s]),
      .grant_data         (return_grant_data[s]),
      .cpl_taken          (column_cpl_taken[s]),
      .cpl_valid          (return_cpl_valid[s]),
      .cpl_data           (return_cpl_data[s]),
      .busy               (return_busy[s])
    );

    pfp_south_stage #(
      .SLICE (s)
    ) u_south_stage (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .ack_valid           (ack_valid_q),
      .ack_tag             (ack_tag_q),
      .mbist_enable        (mbist_enable),
      .mbist_clear         (mbist_clear),
      .mbist_write         (mbist_write),
      .mbist_read          (mbist_read),
      .mbist_address       (mbist_address),
      .mbist_data          (mbist_data),
      .mbist_expect        (mbist_expect),
      .slice_ack_valid     (slice_ack_valid[s]),
      .slice_ack_tag       (slice_ack_tag[s]),
      .slice_mbist_enable  (slice_mbist_enable[s]),
      .slice_mbist_clear   (slice_mbist_clear[s]),
      .slice_mbist_write   (slice_mbist_write[s]),
      .slice_mbist_read    (slice_mbist_read[s]),
      .slice_mbist_address (slice_mbist_address[s]),
      .slice_mbist_data    (slice_mbist_data[s]),
      .slice_mbist_expect  (slice_mbist_expect[s]),
      .slice_rst_n         (slice_rst_n[s])
    );
  end

  // slices
  pfp_slice u_slice_0 (
    .req0_valid          (slice_req_valid[0][0]),
    .req0_flush          (slice_req_flush[0][0]),
    .req0_error          (slice_req_error[0][0]),
    .req0_stream         (slice_req_stream[0][0]),
    .req0_handle         (slice_req_handle[0][0]),
    .req0_queue_credit   (slice_queue_credit[0][0]),
    .req0_tag_credit     (slice_tag_credit[0][0]),
    .req0_flush_credit   (slice_flush_credit[0][0]),
    .req1_valid          (slice_req_valid[0][1]),
    .req1_flush          (slice_req_flush[0][1]),
    .req1_error          (slice_req_error[0][1]),
    .req1_stream         (slice_req_stream[0][1]),
    .req1_handle         (slice_req_handle[0][1]),
    .req1_queue_credit   (slice_queue_credit[0][1]),
    .req1_tag_credit     (slice_tag_credit[0][1]),
    .req1_flush_credit   (slice_flush_credit[0][1]),
    .req2_valid          (slice_req_valid[0][2]),
    .req2_flush          (slice_req_flush[0][2]),
    .req2_error          (slice_req_error[0][2]),
    .req2_stream         (slice_req_stream[0][2]),
    .req2_handle         (slice_req_handle[0][2]),
    .req2_queue_credit   (slice_queue_credit[0][2]),
    .req2_tag_credit     (slice_tag_credit[0][2]),
    .req2_flush_credit   (slice_flush_credit[0][2]),
    .req3_valid          (slice_req_valid[0][3]),
    .req3_flush          (slice_req_flush[0][3]),
    .req3_error          (slice_req_error[0][3]),
    .req3_stream         (slice_req_stream[0][3]),
    .req3_handle         (slice_req_handle[0][3]),
    .req3_queue_credit   (slice_queue_credit[0][3]),
    .req3_tag_credit     (slice_tag_credit[0][3]),
    .req3_flush_credit   (slice_flush_credit[0][3]),
    .ack0_valid          (slice_ack_valid[0][0]),
    .ack1_valid          (slice_ack_valid[0][1]),
    .ack0_tag            (slice_ack_tag[0][0]),
    .ack1_tag            (slice_ack_tag[0][1]),
    .grant_valid         (slice_grant_valid[0]),
    .grant_port          (slice_grant_port[0]),
    .grant_tag           (slice_grant_tag[0]),
    .grant_handle        (slice_grant_handle[0]),
    .grant_credit        (slice_grant_credit[0]),
    .cpl_valid           (slice_cpl_valid[0]),
    .cpl_port            (slice_cpl_port[0]),
    .cpl_handle          (slice_cpl_handle[0]),
    .cpl_status          (slice_cpl_status[0]),
    .cpl_credit          (slice_cpl_credit[0]),
    .mbist_enable        (slice_mbist_enable[0]),
    .mbist_clear         (slice_mbist_clear[0]),
    .mbist_write         (slice_mbist_write[0]),
    .mbist_read          (slice_mbist_read[0]),
    .mbist_address       (slice_mbist_address[0]),
    .mbist_data          (slice_mbist_data[0]),
    .mbist_expect        (slice_mbist_expect[0]),
    .mbist_fail          (slice_mbist_fail[0]),
    .mbist_fail_address  (slice_mbist_fail_address[0]),
    .status_init_done    (slice_init_done[0]),
    .status_idle         (slice_idle[0]),
    .status_ack_drop     (slice_ack_drop[0]),
    .status_ack_drop_tag (slice_ack_drop_tag[0]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  pfp_slice u_slice_1 (
    .req0_valid          (slice_req_valid[1][0]),
    .req0_flush          (slice_req_flush[1][0]),
    .req0_error          (slice_req_error[1][0]),
    .req0_stream         (slice_req_stream[1][0]),
    .req0_handle         (slice_req_handle[1][0]),
    .req0_queue_credit   (slice_queue_credit[1][0]),
    .req0_tag_credit     (slice_tag_credit[1][0]),
    .req0_flush_credit   (slice_flush_credit[1][0]),
    .req1_valid          (slice_req_valid[1][1]),
    .req1_flush          (slice_req_flush[1][1]),
    .req1_error          (slice_req_error[1][1]),
    .req1_stream         (slice_req_stream[1][1]),
    .req1_handle         (slice_req_handle[1][1]),
    .req1_queue_credit   (slice_queue_credit[1][1]),
    .req1_tag_credit     (slice_tag_credit[1][1]),
    .req1_flush_credit   (slice_flush_credit[1][1]),
    .req2_valid          (slice_req_valid[1][2]),
    .req2_flush          (slice_req_flush[1][2]),
    .req2_error          (slice_req_error[1][2]),
    .req2_stream         (slice_req_stream[1][2]),
    .req2_handle         (slice_req_handle[1][2]),
    .req2_queue_credit   (slice_queue_credit[1][2]),
    .req2_tag_credit     (slice_tag_credit[1][2]),
    .req2_flush_credit   (slice_flush_credit[1][2]),
    .req3_valid          (slice_req_valid[1][3]),
    .req3_flush          (slice_req_flush[1][3]),
    .req3_error          (slice_req_error[1][3]),
    .req3_stream         (slice_req_stream[1][3]),
    .req3_handle         (slice_req_handle[1][3]),
    .req3_queue_credit   (slice_queue_credit[1][3]),
    .req3_tag_credit     (slice_tag_credit[1][3]),
    .req3_flush_credit   (slice_flush_credit[1][3]),
    .ack0_valid          (slice_ack_valid[1][0]),
    .ack1_valid          (slice_ack_valid[1][1]),
    .ack0_tag            (slice_ack_tag[1][0]),
    .ack1_tag            (slice_ack_tag[1][1]),
    .grant_valid         (slice_grant_valid[1]),
    .grant_port          (slice_grant_port[1]),
    .grant_tag           (slice_grant_tag[1]),
    .grant_handle        (slice_grant_handle[1]),
    .grant_credit        (slice_grant_credit[1]),
    .cpl_valid           (slice_cpl_valid[1]),
    .cpl_port            (slice_cpl_port[1]),
    .cpl_handle          (slice_cpl_handle[1]),
    .cpl_status          (slice_cpl_status[1]),
    .cpl_credit          (slice_cpl_credit[1]),
    .mbist_enable        (slice_mbist_enable[1]),
    .mbist_clear         (slice_mbist_clear[1]),
    .mbist_write         (slice_mbist_write[1]),
    .mbist_read          (slice_mbist_read[1]),
    .mbist_address       (slice_mbist_address[1]),
    .mbist_data          (slice_mbist_data[1]),
    .mbist_expect        (slice_mbist_expect[1]),
    .mbist_fail          (slice_mbist_fail[1]),
    .mbist_fail_address  (slice_mbist_fail_address[1]),
    .status_init_done    (slice_init_done[1]),
    .status_idle         (slice_idle[1]),
    .status_ack_drop     (slice_ack_drop[1]),
    .status_ack_drop_tag (slice_ack_drop_tag[1]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  pfp_slice u_slice_2 (
    .req0_valid          (slice_req_valid[2][0]),
    .req0_flush          (slice_req_flush[2][0]),
    .req0_error          (slice_req_error[2][0]),
    .req0_stream         (slice_req_stream[2][0]),
    .req0_handle         (slice_req_handle[2][0]),
    .req0_queue_credit   (slice_queue_credit[2][0]),
    .req0_tag_credit     (slice_tag_credit[2][0]),
    .req0_flush_credit   (slice_flush_credit[2][0]),
    .req1_valid          (slice_req_valid[2][1]),
    .req1_flush          (slice_req_flush[2][1]),
    .req1_error          (slice_req_error[2][1]),
    .req1_stream         (slice_req_stream[2][1]),
    .req1_handle         (slice_req_handle[2][1]),
    .req1_queue_credit   (slice_queue_credit[2][1]),
    .req1_tag_credit     (slice_tag_credit[2][1]),
    .req1_flush_credit   (slice_flush_credit[2][1]),
    .req2_valid          (slice_req_valid[2][2]),
    .req2_flush          (slice_req_flush[2][2]),
    .req2_error          (slice_req_error[2][2]),
    .req2_stream         (slice_req_stream[2][2]),
    .req2_handle         (slice_req_handle[2][2]),
    .req2_queue_credit   (slice_queue_credit[2][2]),
    .req2_tag_credit     (slice_tag_credit[2][2]),
    .req2_flush_credit   (slice_flush_credit[2][2]),
    .req3_valid          (slice_req_valid[2][3]),
    .req3_flush          (slice_req_flush[2][3]),
    .req3_error          (slice_req_error[2][3]),
    .req3_stream         (slice_req_stream[2][3]),
    .req3_handle         (slice_req_handle[2][3]),
    .req3_queue_credit   (slice_queue_credit[2][3]),
    .req3_tag_credit     (slice_tag_credit[2][3]),
    .req3_flush_credit   (slice_flush_credit[2][3]),
    .ack0_valid          (slice_ack_valid[2][0]),
    .ack1_valid          (slice_ack_valid[2][1]),
    .ack0_tag            (slice_ack_tag[2][0]),
    .ack1_tag            (slice_ack_tag[2][1]),
    .grant_valid         (slice_grant_valid[2]),
    .grant_port          (slice_grant_port[2]),
    .grant_tag           (slice_grant_tag[2]),
    .grant_handle        (slice_grant_handle[2]),
    .grant_credit        (slice_grant_credit[2]),
    .cpl_valid           (slice_cpl_valid[2]),
    .cpl_port            (slice_cpl_port[2]),
    .cpl_handle          (slice_cpl_handle[2]),
    .cpl_status          (slice_cpl_status[2]),
    .cpl_credit          (slice_cpl_credit[2]),
    .mbist_enable        (slice_mbist_enable[2]),
    .mbist_clear         (slice_mbist_clear[2]),
    .mbist_write         (slice_mbist_write[2]),
    .mbist_read          (slice_mbist_read[2]),
    .mbist_address       (slice_mbist_address[2]),
    .mbist_data          (slice_mbist_data[2]),
    .mbist_expect        (slice_mbist_expect[2]),
    .mbist_fail          (slice_mbist_fail[2]),
    .mbist_fail_address  (slice_mbist_fail_address[2]),
    .status_init_done    (slice_init_done[2]),
    .status_idle         (slice_idle[2]),
    .status_ack_drop     (slice_ack_drop[2]),
    .status_ack_drop_tag (slice_ack_drop_tag[2]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  pfp_slice u_slice_3 (
    .req0_valid          (slice_req_valid[3][0]),
    .req0_flush          (slice_req_flush[3][0]),
    .req0_error          (slice_req_error[3][0]),
    .req0_stream         (slice_req_stream[3][0]),
    .req0_handle         (slice_req_handle[3][0]),
    .req0_queue_credit   (slice_queue_credit[3][0]),
    .req0_tag_credit     (slice_tag_credit[3][0]),
    .req0_flush_credit   (slice_flush_credit[3][0]),
    .req1_valid          (slice_req_valid[3][1]),
    .req1_flush          (slice_req_flush[3][1]),
    .req1_error          (slice_req_error[3][1]),
    .req1_stream         (slice_req_stream[3][1]),
    .req1_handle         (slice_req_handle[3][1]),
    .req1_queue_credit   (slice_queue_credit[3][1]),
    .req1_tag_credit     (slice_tag_credit[3][1]),
    .req1_flush_credit   (slice_flush_credit[3][1]),
    .req2_valid          (slice_req_valid[3][2]),
    .req2_flush          (slice_req_flush[3][2]),
    .req2_error          (slice_req_error[3][2]),
    .req2_stream         (slice_req_stream[3][2]),
    .req2_handle         (slice_req_handle[3][2]),
    .req2_queue_credit   (slice_queue_credit[3][2]),
    .req2_tag_credit     (slice_tag_credit[3][2]),
    .req2_flush_credit   (slice_flush_credit[3][2]),
    .req3_valid          (slice_req_valid[3][3]),
    .req3_flush          (slice_req_flush[3][3]),
    .req3_error          (slice_req_error[3][3]),
    .req3_stream         (slice_req_stream[3][3]),
    .req3_handle         (slice_req_handle[3][3]),
    .req3_queue_credit   (slice_queue_credit[3][3]),
    .req3_tag_credit     (slice_tag_credit[3][3]),
    .req3_flush_credit   (slice_flush_credit[3][3]),
    .ack0_valid          (slice_ack_valid[3][0]),
    .ack1_valid          (slice_ack_valid[3][1]),
    .ack0_tag            (slice_ack_tag[3][0]),
    .ack1_tag            (slice_ack_tag[3][1]),
    .grant_valid         (slice_grant_valid[3]),
    .grant_port          (slice_grant_port[3]),
    .grant_tag           (slice_grant_tag[3]),
    .grant_handle        (slice_grant_handle[3]),
    .grant_credit        (slice_grant_credit[3]),
    .cpl_valid           (slice_cpl_valid[3]),
    .cpl_port            (slice_cpl_port[3]),
    .cpl_handle          (slice_cpl_handle[3]),
    .cpl_status          (slice_cpl_status[3]),
    .cpl_credit          (slice_cpl_credit[3]),
    .mbist_enable        (slice_mbist_enable[3]),
    .mbist_clear         (slice_mbist_clear[3]),
    .mbist_write         (slice_mbist_write[3]),
    .mbist_read          (slice_mbist_read[3]),
    .mbist_address       (slice_mbist_address[3]),
    .mbist_data          (slice_mbist_data[3]),
    .mbist_expect        (slice_mbist_expect[3]),
    .mbist_fail          (slice_mbist_fail[3]),
    .mbist_fail_address  (slice_mbist_fail_address[3]),
    .status_init_done    (slice_init_done[3]),
    .status_idle         (slice_idle[3]),
    .status_ack_drop     (slice_ack_drop[3]),
    .status_ack_drop_tag (slice_ack_drop_tag[3]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  pfp_slice u_slice_4 (
    .req0_valid          (slice_req_valid[4][0]),
    .req0_flush          (slice_req_flush[4][0]),
    .req0_error          (slice_req_error[4][0]),
    .req0_stream         (slice_req_stream[4][0]),
    .req0_handle         (slice_req_handle[4][0]),
    .req0_queue_credit   (slice_queue_credit[4][0]),
    .req0_tag_credit     (slice_tag_credit[4][0]),
    .req0_flush_credit   (slice_flush_credit[4][0]),
    .req1_valid          (slice_req_valid[4][1]),
    .req1_flush          (slice_req_flush[4][1]),
    .req1_error          (slice_req_error[4][1]),
    .req1_stream         (slice_req_stream[4][1]),
    .req1_handle         (slice_req_handle[4][1]),
    .req1_queue_credit   (slice_queue_credit[4][1]),
    .req1_tag_credit     (slice_tag_credit[4][1]),
    .req1_flush_credit   (slice_flush_credit[4][1]),
    .req2_valid          (slice_req_valid[4][2]),
    .req2_flush          (slice_req_flush[4][2]),
    .req2_error          (slice_req_error[4][2]),
    .req2_stream         (slice_req_stream[4][2]),
    .req2_handle         (slice_req_handle[4][2]),
    .req2_queue_credit   (slice_queue_credit[4][2]),
    .req2_tag_credit     (slice_tag_credit[4][2]),
    .req2_flush_credit   (slice_flush_credit[4][2]),
    .req3_valid          (slice_req_valid[4][3]),
    .req3_flush          (slice_req_flush[4][3]),
    .req3_error          (slice_req_error[4][3]),
    .req3_stream         (slice_req_stream[4][3]),
    .req3_handle         (slice_req_handle[4][3]),
    .req3_queue_credit   (slice_queue_credit[4][3]),
    .req3_tag_credit     (slice_tag_credit[4][3]),
    .req3_flush_credit   (slice_flush_credit[4][3]),
    .ack0_valid          (slice_ack_valid[4][0]),
    .ack1_valid          (slice_ack_valid[4][1]),
    .ack0_tag            (slice_ack_tag[4][0]),
    .ack1_tag            (slice_ack_tag[4][1]),
    .grant_valid         (slice_grant_valid[4]),
    .grant_port          (slice_grant_port[4]),
    .grant_tag           (slice_grant_tag[4]),
    .grant_handle        (slice_grant_handle[4]),
    .grant_credit        (slice_grant_credit[4]),
    .cpl_valid           (slice_cpl_valid[4]),
    .cpl_port            (slice_cpl_port[4]),
    .cpl_handle          (slice_cpl_handle[4]),
    .cpl_status          (slice_cpl_status[4]),
    .cpl_credit          (slice_cpl_credit[4]),
    .mbist_enable        (slice_mbist_enable[4]),
    .mbist_clear         (slice_mbist_clear[4]),
    .mbist_write         (slice_mbist_write[4]),
    .mbist_read          (slice_mbist_read[4]),
    .mbist_address       (slice_mbist_address[4]),
    .mbist_data          (slice_mbist_data[4]),
    .mbist_expect        (slice_mbist_expect[4]),
    .mbist_fail          (slice_mbist_fail[4]),
    .mbist_fail_address  (slice_mbist_fail_address[4]),
    .status_init_done    (slice_init_done[4]),
    .status_idle         (slice_idle[4]),
    .status_ack_drop     (slice_ack_drop[4]),
    .status_ack_drop_tag (slice_ack_drop_tag[4]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  pfp_slice u_slice_5 (
    .req0_valid          (slice_req_valid[5][0]),
    .req0_flush          (slice_req_flush[5][0]),
    .req0_error          (slice_req_error[5][0]),
    .req0_stream         (slice_req_stream[5][0]),
    .req0_handle         (slice_req_handle[5][0]),
    .req0_queue_credit   (slice_queue_credit[5][0]),
    .req0_tag_credit     (slice_tag_credit[5][0]),
    .req0_flush_credit   (slice_flush_credit[5][0]),
    .req1_valid          (slice_req_valid[5][1]),
    .req1_flush          (slice_req_flush[5][1]),
    .req1_error          (slice_req_error[5][1]),
    .req1_stream         (slice_req_stream[5][1]),
    .req1_handle         (slice_req_handle[5][1]),
    .req1_queue_credit   (slice_queue_credit[5][1]),
    .req1_tag_credit     (slice_tag_credit[5][1]),
    .req1_flush_credit   (slice_flush_credit[5][1]),
    .req2_valid          (slice_req_valid[5][2]),
    .req2_flush          (slice_req_flush[5][2]),
    .req2_error          (slice_req_error[5][2]),
    .req2_stream         (slice_req_stream[5][2]),
    .req2_handle         (slice_req_handle[5][2]),
    .req2_queue_credit   (slice_queue_credit[5][2]),
    .req2_tag_credit     (slice_tag_credit[5][2]),
    .req2_flush_credit   (slice_flush_credit[5][2]),
    .req3_valid          (slice_req_valid[5][3]),
    .req3_flush          (slice_req_flush[5][3]),
    .req3_error          (slice_req_error[5][3]),
    .req3_stream         (slice_req_stream[5][3]),
    .req3_handle         (slice_req_handle[5][3]),
    .req3_queue_credit   (slice_queue_credit[5][3]),
    .req3_tag_credit     (slice_tag_credit[5][3]),
    .req3_flush_credit   (slice_flush_credit[5][3]),
    .ack0_valid          (slice_ack_valid[5][0]),
    .ack1_valid          (slice_ack_valid[5][1]),
    .ack0_tag            (slice_ack_tag[5][0]),
    .ack1_tag            (slice_ack_tag[5][1]),
    .grant_valid         (slice_grant_valid[5]),
    .grant_port          (slice_grant_port[5]),
    .grant_tag           (slice_grant_tag[5]),
    .grant_handle        (slice_grant_handle[5]),
    .grant_credit        (slice_grant_credit[5]),
    .cpl_valid           (slice_cpl_valid[5]),
    .cpl_port            (slice_cpl_port[5]),
    .cpl_handle          (slice_cpl_handle[5]),
    .cpl_status          (slice_cpl_status[5]),
    .cpl_credit          (slice_cpl_credit[5]),
    .mbist_enable        (slice_mbist_enable[5]),
    .mbist_clear         (slice_mbist_clear[5]),
    .mbist_write         (slice_mbist_write[5]),
    .mbist_read          (slice_mbist_read[5]),
    .mbist_address       (slice_mbist_address[5]),
    .mbist_data          (slice_mbist_data[5]),
    .mbist_expect        (slice_mbist_expect[5]),
    .mbist_fail          (slice_mbist_fail[5]),
    .mbist_fail_address  (slice_mbist_fail_address[5]),
    .status_init_done    (slice_init_done[5]),
    .status_idle         (slice_idle[5]),
    .status_ack_drop     (slice_ack_drop[5]),
    .status_ack_drop_tag (slice_ack_drop_tag[5]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  pfp_slice u_slice_6 (
    .req0_valid          (slice_req_valid[6][0]),
    .req0_flush          (slice_req_flush[6][0]),
    .req0_error          (slice_req_error[6][0]),
    .req0_stream         (slice_req_stream[6][0]),
    .req0_handle         (slice_req_handle[6][0]),
    .req0_queue_credit   (slice_queue_credit[6][0]),
    .req0_tag_credit     (slice_tag_credit[6][0]),
    .req0_flush_credit   (slice_flush_credit[6][0]),
    .req1_valid          (slice_req_valid[6][1]),
    .req1_flush          (slice_req_flush[6][1]),
    .req1_error          (slice_req_error[6][1]),
    .req1_stream         (slice_req_stream[6][1]),
    .req1_handle         (slice_req_handle[6][1]),
    .req1_queue_credit   (slice_queue_credit[6][1]),
    .req1_tag_credit     (slice_tag_credit[6][1]),
    .req1_flush_credit   (slice_flush_credit[6][1]),
    .req2_valid          (slice_req_valid[6][2]),
    .req2_flush          (slice_req_flush[6][2]),
    .req2_error          (slice_req_error[6][2]),
    .req2_stream         (slice_req_stream[6][2]),
    .req2_handle         (slice_req_handle[6][2]),
    .req2_queue_credit   (slice_queue_credit[6][2]),
    .req2_tag_credit     (slice_tag_credit[6][2]),
    .req2_flush_credit   (slice_flush_credit[6][2]),
    .req3_valid          (slice_req_valid[6][3]),
    .req3_flush          (slice_req_flush[6][3]),
    .req3_error          (slice_req_error[6][3]),
    .req3_stream         (slice_req_stream[6][3]),
    .req3_handle         (slice_req_handle[6][3]),
    .req3_queue_credit   (slice_queue_credit[6][3]),
    .req3_tag_credit     (slice_tag_credit[6][3]),
    .req3_flush_credit   (slice_flush_credit[6][3]),
    .ack0_valid          (slice_ack_valid[6][0]),
    .ack1_valid          (slice_ack_valid[6][1]),
    .ack0_tag            (slice_ack_tag[6][0]),
    .ack1_tag            (slice_ack_tag[6][1]),
    .grant_valid         (slice_grant_valid[6]),
    .grant_port          (slice_grant_port[6]),
    .grant_tag           (slice_grant_tag[6]),
    .grant_handle        (slice_grant_handle[6]),
    .grant_credit        (slice_grant_credit[6]),
    .cpl_valid           (slice_cpl_valid[6]),
    .cpl_port            (slice_cpl_port[6]),
    .cpl_handle          (slice_cpl_handle[6]),
    .cpl_status          (slice_cpl_status[6]),
    .cpl_credit          (slice_cpl_credit[6]),
    .mbist_enable        (slice_mbist_enable[6]),
    .mbist_clear         (slice_mbist_clear[6]),
    .mbist_write         (slice_mbist_write[6]),
    .mbist_read          (slice_mbist_read[6]),
    .mbist_address       (slice_mbist_address[6]),
    .mbist_data          (slice_mbist_data[6]),
    .mbist_expect        (slice_mbist_expect[6]),
    .mbist_fail          (slice_mbist_fail[6]),
    .mbist_fail_address  (slice_mbist_fail_address[6]),
    .status_init_done    (slice_init_done[6]),
    .status_idle         (slice_idle[6]),
    .status_ack_drop     (slice_ack_drop[6]),
    .status_ack_drop_tag (slice_ack_drop_tag[6]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  pfp_slice u_slice_7 (
    .req0_valid          (slice_req_valid[7][0]),
    .req0_flush          (slice_req_flush[7][0]),
    .req0_error          (slice_req_error[7][0]),
    .req0_stream         (slice_req_stream[7][0]),
    .req0_handle         (slice_req_handle[7][0]),
    .req0_queue_credit   (slice_queue_credit[7][0]),
    .req0_tag_credit     (slice_tag_credit[7][0]),
    .req0_flush_credit   (slice_flush_credit[7][0]),
    .req1_valid          (slice_req_valid[7][1]),
    .req1_flush          (slice_req_flush[7][1]),
    .req1_error          (slice_req_error[7][1]),
    .req1_stream         (slice_req_stream[7][1]),
    .req1_handle         (slice_req_handle[7][1]),
    .req1_queue_credit   (slice_queue_credit[7][1]),
    .req1_tag_credit     (slice_tag_credit[7][1]),
    .req1_flush_credit   (slice_flush_credit[7][1]),
    .req2_valid          (slice_req_valid[7][2]),
    .req2_flush          (slice_req_flush[7][2]),
    .req2_error          (slice_req_error[7][2]),
    .req2_stream         (slice_req_stream[7][2]),
    .req2_handle         (slice_req_handle[7][2]),
    .req2_queue_credit   (slice_queue_credit[7][2]),
    .req2_tag_credit     (slice_tag_credit[7][2]),
    .req2_flush_credit   (slice_flush_credit[7][2]),
    .req3_valid          (slice_req_valid[7][3]),
    .req3_flush          (slice_req_flush[7][3]),
    .req3_error          (slice_req_error[7][3]),
    .req3_stream         (slice_req_stream[7][3]),
    .req3_handle         (slice_req_handle[7][3]),
    .req3_queue_credit   (slice_queue_credit[7][3]),
    .req3_tag_credit     (slice_tag_credit[7][3]),
    .req3_flush_credit   (slice_flush_credit[7][3]),
    .ack0_valid          (slice_ack_valid[7][0]),
    .ack1_valid          (slice_ack_valid[7][1]),
    .ack0_tag            (slice_ack_tag[7][0]),
    .ack1_tag            (slice_ack_tag[7][1]),
    .grant_valid         (slice_grant_valid[7]),
    .grant_port          (slice_grant_port[7]),
    .grant_tag           (slice_grant_tag[7]),
    .grant_handle        (slice_grant_handle[7]),
    .grant_credit        (slice_grant_credit[7]),
    .cpl_valid           (slice_cpl_valid[7]),
    .cpl_port            (slice_cpl_port[7]),
    .cpl_handle          (slice_cpl_handle[7]),
    .cpl_status          (slice_cpl_status[7]),
    .cpl_credit          (slice_cpl_credit[7]),
    .mbist_enable        (slice_mbist_enable[7]),
    .mbist_clear         (slice_mbist_clear[7]),
    .mbist_write         (slice_mbist_write[7]),
    .mbist_read          (slice_mbist_read[7]),
    .mbist_address       (slice_mbist_address[7]),
    .mbist_data          (slice_mbist_data[7]),
    .mbist_expect        (slice_mbist_expect[7]),
    .mbist_fail          (slice_mbist_fail[7]),
    .mbist_fail_address  (slice_mbist_fail_address[7]),
    .status_init_done    (slice_init_done[7]),
    .status_idle         (slice_idle[7]),
    .status_ack_drop     (slice_ack_drop[7]),
    .status_ack_drop_tag (slice_ack_drop_tag[7]),
    .clk                 (core_clk),
    .rst_n               (slice_rst_n[7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

  // the top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  // west column
  pfp_apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pword        (apb_paddr[11:2]),
    .pwdata       (apb_pwdata[15:0]),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .core_apb_rst_n (core_apb_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  pfp_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .access             (access),
    .access_write       (access_write),
    .access_word        (access_word),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .mbist_start        (mbist_start),
    .mbist_timeout      (mbist_timeout),
    .tables_ready       (tables_ready),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_abandoned    (mbist_abandoned),
    .mbist_cycles       (mbist_cycles),
    .mbist_fail         (slice_mbist_fail),
    .mbist_fail_address (slice_mbist_fail_address),
    .ack_drop           (slice_ack_drop),
    .ack_drop_tag       (slice_ack_drop_tag),
    .desc_error         (desc_error),
    .desc_error_handle  (desc_error_handle)
  );

  assign block_idle = (&ingress_idle) & ~(|request_busy) & ~(|return_busy) & (&slice_idle);
  assign any_fail = |slice_mbist_fail;

  pfp_mbist_controller u_mbist_controller (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .timeout       (mbist_timeout),
    .block_idle    (block_idle),
    .init_done     (slice_init_done),
    .any_fail      (any_fail),
    .tables_ready  (tables_ready),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .abandoned     (mbist_abandoned),
    .cycles        (mbist_cycles),
    .mbist_enable  (mbist_enable),
    .mbist_clear   (mbist_clear),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_address (mbist_address),
    .mbist_data    (mbist_data),
    .mbist_expect  (mbist_expect)
  );

endmodule
