`timescale 1ns / 1ps

module pfp_tb;

  import pfp_bench_pkg::*;
  import pfp_reference_pkg::*;
  import pfp_agents_pkg::*;

  // a core reset reaches the logic, and leaves it, up to 8 cycles after the pin
  localparam int RESET_GRACE = 8;
  localparam int RESET_EXIT = 8;

  // the APB reset passes a two-stage synchronizer and the bridge's own register
  localparam int PRESET_GRACE = 6;
  localparam int READY_AFTER_RESET_MAX = 600;
  localparam int APB_WAIT_LIMIT = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = 36'd0;
  wire [35:0] scan_out;

  logic desc_valid[PORTS];
  logic [63:0] desc_data[PORTS];
  wire desc_ready[PORTS];
  wire tag_valid[PORTS];
  wire [10:0] tag_value[PORTS];
  wire [11:0] tag_handle[PORTS];
  wire cpl_valid[PORTS];
  wire [11:0] cpl_handle[PORTS];
  wire [1:0] cpl_status[PORTS];

  logic ack_valid[2];
  logic [10:0] ack_tag[2];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  pfp_top dut (
    .clk(clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .preset_n(preset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rp0_desc_valid(desc_valid[0]),
    .rp0_desc_ready(desc_ready[0]),
    .rp0_desc_data(desc_data[0]),
    .rp0_tag_valid(tag_valid[0]),
    .rp0_tag(tag_value[0]),
    .rp0_tag_handle(tag_handle[0]),
    .rp0_cpl_valid(cpl_valid[0]),
    .rp0_cpl_handle(cpl_handle[0]),
    .rp0_cpl_status(cpl_status[0]),
    .rp1_desc_valid(desc_valid[1]),
    .rp1_desc_ready(desc_ready[1]),
    .rp1_desc_data(desc_data[1]),
    .rp1_tag_valid(tag_valid[1]),
    .rp1_tag(tag_value[1]),
    .rp1_tag_handle(tag_handle[1]),
    .rp1_cpl_valid(cpl_valid[1]),
    .rp1_cpl_handle(cpl_handle[1]),
    .rp1_cpl_status(cpl_status[1]),
    .rp2_desc_valid(desc_valid[2]),
    .rp2_desc_ready(desc_ready[2]),
    .rp2_desc_data(desc_data[2]),
    .rp2_tag_valid(tag_valid[2]),
    .rp2_tag(tag_value[2]),
    .rp2_tag_handle(tag_handle[2]),
    .rp2_cpl_valid(cpl_valid[2]),
    .rp2_cpl_handle(cpl_handle[2]),
    .rp2_cpl_status(cpl_status[2]),
    .rp3_desc_valid(desc_valid[3]),
    .rp3_desc_ready(desc_ready[3]),
    .rp3_desc_data(desc_data[3]),
    .rp3_tag_valid(tag_valid[3]),
    .rp3_tag(tag_value[3]),
    .rp3_tag_handle(tag_handle[3]),
    .rp3_cpl_valid(cpl_valid[3]),
    .rp3_cpl_handle(cpl_handle[3]),
    .rp3_cpl_status(cpl_status[3]),
    .ack0_valid(ack_valid[0]),
    .ack0_tag(ack_tag[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_tag(ack_tag[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  pfp_random random;
  pfp_reference scoreboard;
  pfp_root_port root_port[PORTS];
  pfp_fabric fabric;
  pfp_traffic traffic;
  pfp_bench_state state;
  pfp_steps steps;

  string test_name;
  longint seed;
  longint watchdog_edges;
  bit started = 1'b0;
  bit finishing = 1'b0;

  // core edges, numbered from the first rising edge of clk
  longint edge_index = 1;

  // reset state seen at the edges
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  longint release_edge = -1;
  bit waiting_ready = 1'b0;
  bit ready_late_reported = 1'b0;

  // descriptor ready history
  bit all_ready = 1'b0;
  bit any_ready = 1'b0;
  longint ready_rise_edge = -1;
  longint ready_fall_edge = -1;
  longint last_accept_edge = -1;
  bit expect_open = 1'b0;
  bit expect_closed = 1'b0;
  longint closed_rise_edge = -1;
  longint port_accepts[PORTS];
  longint port_fall_edge[PORTS];
  longint port_rise_edge[PORTS];
  bit port_ready_last[PORTS];

  // an ack driven at the first edge at which every port is ready again
  bit ack_on_ready_armed = 1'b0;
  logic [10:0] ack_on_ready_tag = 11'd0;
  longint ack_on_ready_edge = -1;

  // measurement window
  bit window_on = 1'b0;
  longint window_edges = 0;
  longint window_grants = 0;
  longint slice_window_grants[SLICES];

  // descriptor data stays still between descriptors in the workload, for a true activity figure
  bit idle_noise = 1'b1;

  // descriptors offered while rst_n is low, with ready and valid checked at every rising edge of the reset
  bit offer_in_reset = 1'b0;

  // clocks

  realtime clk_period = 1.111;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    low = clk_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(5.0) pclk = ~pclk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(5.0) scan_clk = ~scan_clk;
    end
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      desc_valid[port] = 1'b0;
      desc_data[port] = 64'd0;
      port_accepts[port] = 0;
      port_fall_edge[port] = -1;
      port_rise_edge[port] = -1;
      port_ready_last[port] = 1'b0;
    end
    ack_valid[0] = 1'b0;
    ack_valid[1] = 1'b0;
    ack_tag[0] = 11'd0;
    ack_tag[1] = 11'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_window_grants[slice] = 0;
    end
  end

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  // inputs for the next edge

  function automatic void drive_next_edge();
    pfp_request request;
    logic [1:0] valid;
    logic [10:0] tags[2];
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        desc_valid[port] = offer_in_reset;
        if (offer_in_reset) begin
          desc_data[port] = reset_descriptor();
        end else if (idle_noise) begin
          desc_data[port] = {random.next(), random.next()};
        end
      end
    end else begin
      traffic.tick();
      for (int port = 0; port < PORTS; port++) begin
        request = root_port[port].offer(edge_index, scoreboard, traffic);
        desc_valid[port] = request != null;
        if (request != null) begin
          desc_data[port] = request.descriptor();
        end else if (idle_noise) begin
          desc_data[port] = {random.next(), random.next()};
        end
      end
    end
    if (ack_on_ready_armed && rst_n && desc_ready[0] && desc_ready[1] && desc_ready[2] && desc_ready[3]) begin
      fabric.place(0, ack_on_ready_tag, edge_index);
      ack_on_ready_armed = 1'b0;
      ack_on_ready_edge = edge_index;
    end
    fabric.choose(edge_index, valid, tags);
    for (int ack_port = 0; ack_port < 2; ack_port++) begin
      ack_valid[ack_port] = valid[ack_port];
      ack_tag[ack_port] = tags[ack_port];
    end
  endfunction

  // the bench works at falling edges, judging the next rising edge from outputs that change only at rising edges

  function automatic void observe_edge();
    pfp_request request;
    pfp_request leaving[$];
    bit ready_all;
    bit ready_any;
    scoreboard.now = edge_index;
    if (edge_index > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_edges));
      finish_now();
    end
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        scoreboard.reset_tracking();
        for (int port = 0; port < PORTS; port++) begin
          root_port[port].reset();
        end
        fabric.reset();
      end
      reset_seen = 1'b1;
      waiting_ready = 1'b1;
      ready_late_reported = 1'b0;
      for (int ack_port = 0; ack_port < 2; ack_port++) begin
        if (ack_valid[ack_port]) begin
          void'(scoreboard.ack(ack_port, ack_tag[ack_port], edge_index, 1'b1, 1'b0));
        end
      end
      if (reset_edges > RESET_GRACE) begin
        for (int port = 0; port < PORTS; port++) begin
          if (desc_ready[port] !== 1'b0 || tag_valid[port] !== 1'b0 || cpl_valid[port] !== 1'b0) begin
            fail($sformatf("port %0d: ready %b, tag valid %b, completion valid %b during core reset",
                           port, desc_ready[port], tag_valid[port], cpl_valid[port]));
          end
        end
      end
      all_ready = 1'b0;
      any_ready = 1'b0;
      return;
    end
    if (reset_edges > 0) begin
      release_edge = edge_index;
      reset_edges = 0;
    end
    if (!reset_seen) begin
      return;
    end
    check_known();

    // descriptors, writes before flushes of the same edge
    for (int pass = 0; pass < 2; pass++) begin
      for (int port = 0; port < PORTS; port++) begin
        request = root_port[port].offered;
        if (desc_valid[port] && desc_ready[port] && request != null) begin
          if ((request.kind == KIND_WRITE) == (pass == 0)) begin
            scoreboard.accept(request, edge_index);
            root_port[port].accepted(request);
            port_accepts[port]++;
            last_accept_edge = edge_index;
          end
        end
      end
    end

    // acks
    for (int ack_port = 0; ack_port < 2; ack_port++) begin
      if (ack_valid[ack_port]) begin
        void'(scoreboard.ack(ack_port, ack_tag[ack_port], edge_index, 1'b0, edge_index >= release_edge + RESET_EXIT));
      end
    end

    // grants and the writes that they release
    for (int port = 0; port < PORTS; port++) begin
      if (tag_valid[port]) begin
        request = scoreboard.grant(port, tag_value[port], tag_handle[port], edge_index);
        if (window_on) begin
          window_grants++;
          slice_window_grants[tag_value[port][10:8]]++;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      leaving.delete();
      root_port[port].release_writes(edge_index, leaving);
      foreach (leaving[position]) begin
        fabric.send(leaving[position], edge_index);
      end
    end

    // completions
    for (int port = 0; port < PORTS; port++) begin
      if (cpl_valid[port]) begin
        scoreboard.complete(port, cpl_handle[port], cpl_status[port], edge_index);
      end
    end

    // descriptor ready
    ready_all = 1'b1;
    ready_any = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      ready_all = ready_all && desc_ready[port];
      ready_any = ready_any || desc_ready[port];
      if (port_ready_last[port] && !desc_ready[port]) begin
        port_fall_edge[port] = edge_index;
      end
      if (!port_ready_last[port] && desc_ready[port]) begin
        port_rise_edge[port] = edge_index;
      end
      port_ready_last[port] = desc_ready[port];
    end
    if (waiting_ready) begin
      if (ready_any) begin
        if (edge_index < release_edge + READY_AFTER_RESET_MIN - 1) begin
          fail($sformatf("descriptor ready %0d cycles after the core reset ended, the earliest is %0d",
                         edge_index - release_edge + 1, READY_AFTER_RESET_MIN));
        end
        if (!ready_all) begin
          fail("after the core reset the ports became ready at different edges");
        end
        waiting_ready = 1'b0;
      end else if (edge_index > release_edge + READY_AFTER_RESET_MAX && !ready_late_reported) begin
        fail($sformatf("descriptor ready still low %0d cycles after the core reset", READY_AFTER_RESET_MAX));
        ready_late_reported = 1'b1;
      end
    end
    if (ready_all && !all_ready) begin
      ready_rise_edge = edge_index;
    end
    if (!ready_all && all_ready) begin
      ready_fall_edge = edge_index;
    end
    all_ready = ready_all;
    any_ready = ready_any;
    if (expect_open && !ready_all) begin
      fail("descriptor ready low without a reason");
      expect_open = 1'b0;
    end
    if (expect_closed && ready_any) begin
      if (!ready_all) begin
        fail("the ports reopened at different edges after a memory test");
      end
      expect_closed = 1'b0;
      closed_rise_edge = edge_index;
    end
    if (window_on) begin
      window_edges++;
    end
    scoreboard.check_liveness(edge_index);
  endfunction

  function automatic void check_known();
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(desc_ready[port]) || $isunknown(tag_valid[port]) || $isunknown(cpl_valid[port])) begin
        fail($sformatf("port %0d: unknown ready or valid", port));
      end
      if (tag_valid[port] === 1'b1 && ($isunknown(tag_value[port]) || $isunknown(tag_handle[port]))) begin
        fail($sformatf("port %0d: unknown tag or handle with a grant", port));
      end
      if (cpl_valid[port] === 1'b1 && ($isunknown(cpl_handle[port]) || $isunknown(cpl_status[port]))) begin
        fail($sformatf("port %0d: unknown handle or status with a completion", port));
      end
    end
  endfunction

  always @(posedge clk) begin
    -> core_edge;
  end

  // rising edges inside a core reset, the first of which may follow the pin by a fraction of a cycle
  always @(posedge clk) begin
    if (started && !finishing && offer_in_reset && rst_n === 1'b0) begin
      for (int port = 0; port < PORTS; port++) begin
        if (desc_ready[port] !== 1'b0 || tag_valid[port] !== 1'b0 || cpl_valid[port] !== 1'b0) begin
          fail($sformatf("rising edge %0d with rst_n low, port %0d: ready %b, tag valid %b, completion valid %b",
                         edge_index, port, desc_ready[port], tag_valid[port], cpl_valid[port]));
        end
      end
    end
  end

  always @(posedge pclk) begin
    -> apb_edge;
  end

  always @(negedge clk) begin
    if (started && !finishing) begin
      edge_index++;
      drive_next_edge();
      observe_edge();
      state.edge_index = edge_index;
      state.open = all_ready && rst_n && !waiting_ready;
      state.quiet = block_quiet();
      if (scoreboard.errors >= scoreboard.error_limit) begin
        finish_now();
      end
    end
  end

  // APB side

  int preset_edges = 0;
  int core_reset_pclk_edges = 0;
  longint apb_setup_edge = -1;
  longint apb_end_edge = -1;
  bit apb_abandoned = 1'b0;
  int apb_accesses = 0;

  always @(negedge pclk) begin
    if (!preset_n) begin
      preset_edges++;
    end else begin
      preset_edges = 0;
    end
    if (!rst_n) begin
      core_reset_pclk_edges++;
    end else begin
      core_reset_pclk_edges = 0;
    end
    if (started && reset_seen && !finishing) begin
      if (preset_edges > PRESET_GRACE && apb_pready !== 1'b0) begin
        fail("apb_pready not 0 during the APB reset");
      end
      if (core_reset_pclk_edges > 3 && apb_pready !== 1'b0) begin
        fail("apb_pready not 0 during the core reset");
      end
      if (preset_edges == 0 && core_reset_pclk_edges == 0 && $isunknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
    end
  end

  // one process drives the APB pins, so that each access in the runs is only a request and a wait
  initial begin
    pfp_apb_access access;
    int waits;
    forever begin
      @(negedge pclk);
      if (started && steps.queue.size() > 0 && preset_n) begin
        access = steps.queue.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = access.write;
        apb_paddr = access.address;
        apb_pwdata = access.write ? access.data : random.next();
        access.setup_edge = edge_index;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        #(1.0);
        while (apb_pready !== 1'b1 && preset_n) begin
          if (rst_n && core_reset_pclk_edges == 0) begin
            waits++;
          end
          if (waits == APB_WAIT_LIMIT) begin
            fail($sformatf("APB access to 0x%03h not ended after %0d wait states", access.address, APB_WAIT_LIMIT));
          end
          @(negedge pclk);
          #(1.0);
        end
        if (!preset_n) begin
          access.abandoned = 1'b1;
        end else begin
          access.read_data = apb_prdata;
          access.error = apb_pslverr;
          @(posedge pclk);
          access.end_edge = edge_index;
          apb_accesses++;
          #(1.0);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        access.done = 1'b1;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    steps.transfer(write, address, data, read_data, error);
    apb_abandoned = steps.abandoned;
    apb_setup_edge = steps.setup_edge;
    apb_end_edge = steps.end_edge;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    steps.write(address, data);
    apb_abandoned = steps.abandoned;
    apb_setup_edge = steps.setup_edge;
    apb_end_edge = steps.end_edge;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    steps.read(address, data);
    apb_abandoned = steps.abandoned;
    apb_setup_edge = steps.setup_edge;
    apb_end_edge = steps.end_edge;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    steps.check(name, address, expected);
  endtask

  task automatic check_unlisted(input logic [11:0] address);
    steps.check_unlisted(address);
  endtask

  function automatic logic [31:0] status_value(bit ready, bit busy, bit done, bit pass, bit abandoned);
    logic [31:0] value;
    value = 32'd0;
    value[STATUS_READY] = ready;
    value[STATUS_BUSY] = busy;
    value[STATUS_DONE] = done;
    value[STATUS_PASS] = pass;
    value[STATUS_ABANDONED] = abandoned;
    return value;
  endfunction

  task automatic check_error_registers();
    steps.check_errors();
  endtask

  task automatic clear_errors();
    steps.clear_errors();
  endtask

  // run control

  function automatic void finish_now();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("runs %s: %0d writes, %0d flushes, %0d malformed, %0d grants, %0d completions, %0d acks applied, %0d acks dropped, %0d APB accesses, %0d cycles",
             test_name, scoreboard.writes_accepted, scoreboard.flushes_accepted, scoreboard.malformed_accepted,
             scoreboard.grants, scoreboard.completions, scoreboard.acks_applied, scoreboard.acks_dropped,
             apb_accesses, edge_index);
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", scoreboard.errors, test_name);
    end
    $finish;
  endfunction

  task automatic wait_edges(input int count);
    steps.edges(count);
  endtask

  task automatic wait_until_ready(input int limit);
    steps.until_open(limit);
  endtask

  function automatic bit block_quiet();
    bit quiet;
    quiet = scoreboard.idle() && fabric.idle();
    for (int port = 0; port < PORTS; port++) begin
      quiet = quiet && !root_port[port].busy() && root_port[port].ordered.size() == 0;
    end
    return quiet;
  endfunction

  task automatic wait_quiet(input int limit);
    steps.until_quiet(limit);
  endtask

  function automatic pfp_request send(input int port, input logic [3:0] opcode, input logic [15:0] requester,
                                      input logic [31:0] reserved = 32'd0, input longint earliest = 0);
    pfp_request request;
    request = new(port, opcode, requester, reserved);
    request.earliest_edge = earliest;
    root_port[port].push(request);
    return request;
  endfunction

  task automatic wait_granted(input pfp_request request, input int limit);
    steps.granted(request, limit);
  endtask

  task automatic wait_completed(input pfp_request request, input int limit);
    steps.completed(request, limit);
  endtask

  task automatic wait_accepted(input pfp_request request, input int limit);
    steps.accepted(request, limit);
  endtask

  // resets

  task automatic assert_core_reset();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
  endtask

  // a reset falling the given time after a rising edge of clk; the descriptors go on the pins with it, because
  // the first rising edge of the reset can come before the next falling edge drives them
  task automatic assert_core_reset_after(input realtime delay);
    @(posedge clk);
    #(delay);
    rst_n = 1'b0;
    if (offer_in_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        desc_valid[port] = 1'b1;
        desc_data[port] = reset_descriptor();
      end
    end
  endtask

  function automatic logic [63:0] reset_descriptor();
    return make_descriptor(OPCODE_WRITE, 12'(random.next()), 16'(random.next()), 32'd0);
  endfunction

  task automatic release_core_reset();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
  endtask

  task automatic power_on(input bit check_registers);
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_edges(40);
    @(negedge pclk);
    preset_n = 1'b1;
    release_core_reset();
    wait_until_ready(READY_AFTER_RESET_MAX + 50);
    check_register("ID", REG_ID, ID_VALUE);
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
    if (check_registers) begin
      check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);
      check_register("MBIST_CYCLES", REG_MBIST_CYCLES, 32'd0);
      check_register("CONTROL", REG_CONTROL, 32'd0);
      check_error_registers();
    end
  endtask

  // requesters

  logic [15:0] used_requesters[$];

  // a requester of a stream not used before in the run, where one is left; the hash reaches 32 streams a slice
  function automatic logic [15:0] new_requester(input int slice);
    logic [15:0] requester;
    bit taken;
    int attempts;
    attempts = 0;
    do begin
      requester = requester_in_slice(16'(random.next()), slice);
      taken = 1'b0;
      foreach (used_requesters[position]) begin
        if (stream_of(used_requesters[position]) == stream_of(requester)) begin
          taken = 1'b1;
        end
      end
      attempts++;
    end while (taken && attempts < 200);
    used_requesters.push_back(requester);
    return requester;
  endfunction

  // each requester sits behind one root port
  function automatic void spread_requesters(input int per_port);
    logic [15:0] requester;
    bit taken;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < per_port; index++) begin
        do begin
          requester = requester_in_slice(16'(random.next()), (index + port) % SLICES);
          taken = 1'b0;
          foreach (used_requesters[position]) begin
            taken = taken || used_requesters[position] == requester;
          end
        end while (taken);
        used_requesters.push_back(requester);
        traffic.add_requester(port, requester);
      end
    end
  endfunction

  `include "pfp_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_edges)) begin
      watchdog_edges = 60000;
    end
    pfp_bench_pkg::base_hash = $test$plusargs("hash=base");
    random = new(seed);
    scoreboard = new();
    fabric = new(random);
    traffic = new(random);
    for (int port = 0; port < PORTS; port++) begin
      root_port[port] = new(port);
    end
    state = new();
    steps = new(scoreboard, state, random);
    started = 1'b1;
    run_selected();
    finish_now();
  end

endmodule
