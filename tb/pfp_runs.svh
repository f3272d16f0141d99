  // steps common to the runs

  function automatic void shuffle(ref pfp_request requests[$]);
    pfp_request swap;
    int other;
    for (int position = requests.size() - 1; position > 0; position--) begin
      other = random.range(0, position);
      swap = requests[position];
      requests[position] = requests[other];
      requests[other] = swap;
    end
  endfunction

  // descriptors of one stream spaced out, then acks one at a time in random order
  task automatic ring_round(input logic [15:0] requesters[$], input int ports[$], input int count,
                            input int flush_share, input int spacing, input int ack_gap);
    pfp_request all[$];
    pfp_request writes[$];
    pfp_request request;
    longint at;
    int which;
    logic [3:0] opcode;
    at = edge_index + 2;
    for (int index = 0; index < count; index++) begin
      which = random.range(0, requesters.size() - 1);
      if (random.chance(flush_share, 100)) begin
        opcode = random.chance(1, 2) ? OPCODE_FLUSH : OPCODE_READ;
      end else begin
        opcode = OPCODE_WRITE;
      end
      request = send(ports[which], opcode, requesters[which], 32'd0, at);
      at += spacing;
      all.push_back(request);
      if (opcode == OPCODE_WRITE) begin
        writes.push_back(request);
      end
    end
    foreach (writes[position]) begin
      wait_granted(writes[position], 200);
    end
    foreach (all[position]) begin
      wait_accepted(all[position], 200);
    end
    wait_edges(4);
    shuffle(writes);
    foreach (writes[position]) begin
      fabric.ack_write(writes[position], random.range(0, 1), edge_index + 1);
      wait_edges(ack_gap);
    end
    foreach (all[position]) begin
      if (all[position].kind != KIND_WRITE) begin
        wait_completed(all[position], 300);
      end
    end
  endtask

  task automatic ack_in_order(input pfp_request writes[$], input int order[$], input int gap);
    foreach (order[position]) begin
      fabric.ack_write(writes[order[position]], position % 2, edge_index + 1);
      wait_edges(gap);
    end
  endtask

  task automatic wait_all_completed(input pfp_request requests[$], input int limit);
    foreach (requests[position]) begin
      if (requests[position].kind != KIND_WRITE) begin
        wait_completed(requests[position], limit);
      end
    end
  endtask

  task automatic wait_all_granted(input pfp_request requests[$], input int limit);
    foreach (requests[position]) begin
      if (requests[position].kind == KIND_WRITE) begin
        wait_granted(requests[position], limit);
      end
    end
  endtask

  task automatic release_held(input pfp_request writes[$]);
    foreach (writes[position]) begin
      fabric.ack_write(writes[position], position % 2, edge_index + 1 + position / 2);
    end
  endtask

  // memory test, with the bench's own count from the start write to ready rising again
  longint mbist_start_edge;
  longint mbist_bench_cycles;
  logic [31:0] mbist_status;
  logic [31:0] mbist_cycles;
  longint mbist_last_accept;

  task automatic memory_test(input bit expect_abandon, input int timeout);
    logic [31:0] value;
    longint start_end;
    longint previous_setup;
    longint done_setup;
    longint done_end;
    longint rise;
    int polls;
    bit ended;
    apb_write(REG_CONTROL, 32'h1);
    mbist_start_edge = apb_setup_edge;
    start_end = apb_end_edge;
    mbist_last_accept = last_accept_edge;
    if (any_ready) begin
      fail("descriptor ready still high after the memory-test start was written");
    end
    closed_rise_edge = -1;
    expect_closed = 1'b1;
    polls = 0;
    ended = 1'b0;
    previous_setup = mbist_start_edge;
    done_setup = -1;
    done_end = -1;
    while (!ended) begin
      apb_read(REG_STATUS, value);
      if (value[STATUS_DONE] || value[STATUS_ABANDONED]) begin
        ended = 1'b1;
        done_setup = apb_setup_edge;
        done_end = apb_end_edge;
      end else begin
        previous_setup = apb_setup_edge;
        if (value !== status_value(0, 1, 0, 0, 0)) begin
          fail($sformatf("STATUS reads 0x%08h while a memory test runs", value));
        end
      end
      polls++;
      if (polls > 150) begin
        fail("memory test neither done nor abandoned");
        return;
      end
    end
    mbist_status = value;
    wait_until_ready(400);
    rise = closed_rise_edge;
    if (expect_abandon) begin
      if (!value[STATUS_ABANDONED] || value[STATUS_BUSY]) begin
        fail($sformatf("STATUS reads 0x%08h, expected the test abandoned", value));
      end
      if (rise < mbist_start_edge + timeout || rise > start_end + timeout + 40) begin
        fail($sformatf("ports reopened %0d cycles after the start write with MBIST_TIMEOUT %0d",
                       rise - mbist_start_edge, timeout));
      end
      check_register("STATUS", REG_STATUS, {value[31:1], 1'b1});
      return;
    end
    if (value[STATUS_ABANDONED] || !value[STATUS_DONE] || value[STATUS_BUSY]) begin
      fail($sformatf("STATUS reads 0x%08h at the end of a memory test", value));
    end
    if (rise < mbist_start_edge + 1296) begin
      fail($sformatf("ports reopened %0d cycles after the memory-test start, a March C- over 128 rows takes 1,280",
                     rise - mbist_start_edge));
    end
    mbist_bench_cycles = rise - mbist_start_edge;
    apb_read(REG_MBIST_CYCLES, mbist_cycles);
    $display("memory test: MBIST_CYCLES %0d, %0d cycles from the start write to ready, DONE seen between edges %0d and %0d",
             mbist_cycles, mbist_bench_cycles, previous_setup - mbist_start_edge, done_end - mbist_start_edge);
    if (mbist_cycles[31:16] != 16'd0 || mbist_cycles < 32'd1296 || mbist_cycles > 32'd4000) begin
      fail($sformatf("MBIST_CYCLES reads %0d, a March C- over 128 rows after 16 idle cycles needs 1,296 to 4,000", mbist_cycles));
    end
    if (longint'(mbist_cycles) > rise - mbist_start_edge || longint'(mbist_cycles) + 200 < rise - start_end) begin
      fail($sformatf("MBIST_CYCLES %0d does not fit %0d cycles from the start write to ready", mbist_cycles, mbist_bench_cycles));
    end
    if (longint'(mbist_cycles) + 8 < previous_setup - start_end || longint'(mbist_cycles) > done_end - mbist_start_edge + 8) begin
      fail($sformatf("MBIST_CYCLES %0d does not fit the polls of STATUS, which saw DONE between %0d and %0d cycles",
                     mbist_cycles, previous_setup - start_end, done_end - mbist_start_edge));
    end
  endtask

  // failure registers after a test with at most one stuck cell
  task automatic check_mbist_results(input int slice, input int macro, input int row, input bit all_addresses = 1'b1);
    logic [31:0] fail_value;
    logic [31:0] low_value;
    logic [31:0] high_value;
    for (int index = 0; index < SLICES; index++) begin
      fail_value = 32'd0;
      low_value = 32'd0;
      high_value = 32'd0;
      if (index == slice) begin
        fail_value[macro] = 1'b1;
        if (macro < 4) begin
          low_value[8 * macro +: 7] = 7'(row);
        end else begin
          high_value[6:0] = 7'(row);
        end
      end
      check_register($sformatf("MBIST_FAIL[%0d]", index), REG_MBIST_FAIL + 12'(4 * index), fail_value);
      if (all_addresses || index == slice) begin
        check_register($sformatf("MBIST_ADDR_LO[%0d]", index), REG_MBIST_ADDR_LO + 12'(8 * index), low_value);
        check_register($sformatf("MBIST_ADDR_HI[%0d]", index), REG_MBIST_ADDR_HI + 12'(8 * index), high_value);
      end
    end
  endtask

  task automatic traffic_burst(input int cycles, input int rate);
    traffic.write_rate = rate;
    traffic.enabled = 1'b1;
    wait_edges(cycles);
    traffic.enabled = 1'b0;
    wait_quiet(4000);
  endtask

  // sustained traffic over all slices and ports

  localparam int WORKLOAD_WARMUP = 1000;
  localparam int WORKLOAD_WINDOW = 8000;

  bit poller_busy = 1'b0;

  task automatic poll_registers();
    poller_busy = 1'b1;
    while (window_on) begin
      check_register("ID", REG_ID, ID_VALUE);
      check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
      check_register("ACK_ERROR", REG_ACK_ERROR, 32'd0);
      check_register("DESC_ERROR", REG_DESC_ERROR, 32'd0);
    end
    poller_busy = 1'b0;
  endtask

  task automatic run_workload();
    real rate;
    watchdog_edges = 32000;
    scoreboard.grant_limit = 2000;
    scoreboard.flush_limit = 2000;
    idle_noise = 1'b0;
    power_on(1'b1);
    spread_requesters(32);
    traffic.write_rate = 500;
    traffic.flush_gap_min = 4;
    traffic.flush_gap_max = 28;
    traffic.read_share = 3000;
    root_port[0].keep_order = 1'b1;
    root_port[1].keep_order = 1'b1;
    fabric.latency_min = 16;
    fabric.latency_max = 256;
    traffic.enabled = 1'b1;
    wait_edges(WORKLOAD_WARMUP);
    window_on = 1'b1;
    fork
      poll_registers();
    join_none
    wait_edges(WORKLOAD_WINDOW);
    window_on = 1'b0;
    traffic.enabled = 1'b0;
    wait (!poller_busy);
    wait_quiet(4000);
    rate = real'(window_grants) / real'(window_edges);
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("slice %0d: %0.3f writes per cycle", slice, real'(slice_window_grants[slice]) / real'(window_edges));
    end
    $display("FIGURE write_rate %0.4f", rate);
    if (rate < 1.99) begin
      fail($sformatf("%0.4f writes granted per cycle, the block sustains 2 under this traffic", rate));
    end
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
    check_error_registers();
    $display("FIGURE power_end_ns %0.1f", $realtime);
    measure_requester_sets();
  endtask

  // requester sets of common topologies, on the workload's traffic and ack latencies

  localparam int SET_WARMUP = 500;
  localparam int SET_WINDOW = 2500;

  task automatic measure_set(input string name, input real target);
    real rate;
    string spread;
    int slices_used;
    window_grants = 0;
    window_edges = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_window_grants[slice] = 0;
    end
    traffic.enabled = 1'b1;
    wait_edges(SET_WARMUP);
    window_on = 1'b1;
    wait_edges(SET_WINDOW);
    window_on = 1'b0;
    traffic.enabled = 1'b0;
    wait_quiet(4000);
    rate = real'(window_grants) / real'(window_edges);
    spread = "";
    slices_used = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      spread = {spread, $sformatf(" %0.3f", real'(slice_window_grants[slice]) / real'(window_edges))};
      slices_used += slice_window_grants[slice] > 0;
    end
    $display("%s: %0d slices, writes per cycle in slices 0 to 7:%s", name, slices_used, spread);
    $display("FIGURE %s %0.4f", name, rate);
    if (base_hash) begin
      $display("%s: target %0.4f not applied to release 1.1's hash", name, target);
    end else if (rate < target) begin
      fail($sformatf("%s: %0.4f writes granted per cycle, the target is %0.4f", name, rate, target));
    end
  endtask

  task automatic measure_requester_sets();
    real latency;
    real flush_gap;
    real bound;
    latency = real'(fabric.latency_min + fabric.latency_max) / 2.0;
    flush_gap = real'(traffic.flush_gap_min + traffic.flush_gap_max) / 2.0;

    // one single-function endpoint per root port, each in a slice of its own, bounded by the tag budgets
    bound = real'(PORTS * TAGS_PER_PORT) / (real'(TAG_BUDGET_LOOP) + latency);
    if (real'(PORTS) / (2.0 + 1.0 / flush_gap) < bound) begin
      bound = real'(PORTS) / (2.0 + 1.0 / flush_gap);
    end
    $display("FIGURE root_port_endpoints_bound %0.4f", bound);
    traffic.clear_requesters();
    for (int port = 0; port < PORTS; port++) begin
      traffic.add_requester(port, routing_id(1 + port, 0, 0));
    end
    measure_set("root_port_endpoints_rate", 0.95 * bound);

    // eight functions of one endpoint per root port
    traffic.clear_requesters();
    for (int port = 0; port < PORTS; port++) begin
      for (int function_number = 0; function_number < 8; function_number++) begin
        traffic.add_requester(port, routing_id(1 + port, 0, function_number));
      end
    end
    measure_set("endpoint_functions_rate", 1.99);

    // a switch below each root port, which owns buses 16p + 2 to 16p + 17, with endpoints on the first eight
    traffic.clear_requesters();
    for (int port = 0; port < PORTS; port++) begin
      for (int bus = 16 * port + 2; bus < 16 * port + 10; bus++) begin
        traffic.add_requester(port, routing_id(bus, 0, 0));
      end
    end
    measure_set("switch_endpoints_rate", 1.99);

    // 64 functions of one endpoint per root port, with alternative routing-ID interpretation
    traffic.clear_requesters();
    for (int port = 0; port < PORTS; port++) begin
      for (int function_number = 0; function_number < 64; function_number++) begin
        traffic.add_requester(port, ari_routing_id(1 + port, function_number));
      end
    end
    measure_set("ari_functions_rate", 1.99);
  endtask

  // exact uncontended latencies

  task automatic latency_case(input int port, input int slice);
    logic [15:0] requester;
    pfp_request write;
    pfp_request first;
    pfp_request second;
    pfp_request flush;
    requester = new_requester(slice);

    // write, and a flush that waits for its ack
    write = send(port, OPCODE_WRITE, requester);
    wait_granted(write, 40);
    flush = send(port, (port + slice) % 2 == 1 ? OPCODE_READ : OPCODE_FLUSH, requester);
    wait_accepted(flush, 20);
    wait_edges(random.range(1, 6));
    fabric.ack_write(write, random.range(0, 1), edge_index + 1);
    wait_completed(flush, 40);

    // flush with no outstanding write
    flush = send(port, OPCODE_FLUSH, requester);
    wait_completed(flush, 40);

    // two writes acked in reverse order on both ack ports
    first = send(port, OPCODE_WRITE, requester);
    second = send(port, OPCODE_WRITE, requester, 32'd0, edge_index + 4);
    wait_granted(second, 40);
    flush = send(port, OPCODE_READ, requester);
    wait_accepted(flush, 20);
    wait_edges(3);
    fabric.ack_write(second, 0, edge_index + 1);
    wait_edges(random.range(2, 9));
    fabric.ack_write(first, 1, edge_index + 1);
    wait_completed(flush, 40);
    wait_edges(4);
  endtask

  task automatic run_latency();
    watchdog_edges = 12000;
    power_on(1'b0);
    scoreboard.exact_grant = 1'b1;
    scoreboard.exact_flush = 1'b1;
    scoreboard.exact_tags = 1'b1;
    fabric.hold = 1'b1;
    expect_open = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        latency_case(port, slice);
      end
    end
    expect_open = 1'b0;
    wait_quiet(200);
    $display("FIGURE grant_latency_max %0d", scoreboard.grant_latency_max);
    $display("FIGURE flush_latency_max %0d", scoreboard.flush_latency_max);
    $display("flush without outstanding writes: %0d to %0d cycles", scoreboard.empty_flush_latency_min, scoreboard.empty_flush_latency_max);
    if (scoreboard.grant_latency_min != GRANT_LATENCY || scoreboard.grant_latency_max != GRANT_LATENCY) begin
      fail($sformatf("grant latency %0d to %0d cycles, expected %0d", scoreboard.grant_latency_min, scoreboard.grant_latency_max, GRANT_LATENCY));
    end
    if (scoreboard.flush_latency_min != FLUSH_LATENCY || scoreboard.flush_latency_max != FLUSH_LATENCY) begin
      fail($sformatf("flush latency %0d to %0d cycles, expected %0d", scoreboard.flush_latency_min, scoreboard.flush_latency_max, FLUSH_LATENCY));
    end
    check_error_registers();
  endtask

  // one requester streaming, then two requesters of one stream

  task automatic run_single_stream();
    logic [15:0] requester;
    logic [15:0] partner;
    logic [15:0] pair[$];
    int ports[$];
    pfp_request write;
    pfp_request flush;
    real rate;
    watchdog_edges = 14000;
    scoreboard.grant_limit = 400;
    scoreboard.flush_limit = 400;
    power_on(1'b0);
    requester = new_requester(3);
    traffic.add_requester(0, requester);
    traffic.flush_gap_min = 1 << 30;
    traffic.flush_gap_max = 1 << 30;
    traffic.write_rate = 1000;
    fabric.latency_min = 8;
    fabric.latency_max = 40;
    traffic.enabled = 1'b1;
    wait_edges(300);
    window_on = 1'b1;
    wait_edges(2000);
    window_on = 1'b0;
    traffic.enabled = 1'b0;
    flush = send(0, OPCODE_FLUSH, requester);
    wait_quiet(2000);
    rate = real'(window_grants) / real'(window_edges);
    $display("FIGURE single_stream_rate %0.4f", rate);
    if (rate < 0.45 || rate > 0.505) begin
      fail($sformatf("one stream retired %0.4f writes per cycle, expected 0.45 to 0.5", rate));
    end

    // a write of the partner must hold back the requester's flush
    partner = alias_of(requester, 4'h5);
    if (stream_of(partner) != stream_of(requester) || partner == requester) begin
      fail("bench: alias requester does not share the stream");
    end
    fabric.hold = 1'b1;
    scoreboard.exact_grant = 1'b1;
    scoreboard.exact_flush = 1'b1;
    write = send(1, OPCODE_WRITE, partner);
    wait_granted(write, 40);
    flush = send(0, OPCODE_FLUSH, requester);
    wait_accepted(flush, 20);
    wait_edges(60);
    if (flush.complete_edge >= 0) begin
      fail("flush completed while a write of its stream from another requester was outstanding");
    end
    fabric.ack_write(write, 1, edge_index + 1);
    wait_completed(flush, 40);

    pair.push_back(requester);
    pair.push_back(partner);
    ports.push_back(0);
    ports.push_back(1);
    repeat (12) begin
      ring_round(pair, ports, random.range(4, 10), 35, 3, 16);
    end
    wait_quiet(400);
    check_error_registers();
  endtask

  // full ring of four closed epochs

  task automatic full_ring_sequence(input int port, input logic [15:0] requester, input int order[$]);
    pfp_request all[$];
    pfp_request writes[$];
    pfp_request request;
    longint at;
    at = edge_index + 2;
    for (int index = 0; index < 6; index++) begin
      request = send(port, OPCODE_WRITE, requester, 32'd0, at);
      all.push_back(request);
      writes.push_back(request);
      request = send(port, index % 2 == 0 ? OPCODE_FLUSH : OPCODE_READ, requester, 32'd0, at + 1);
      all.push_back(request);
      at += 2;
    end
    wait_all_granted(all, 100);
    wait_edges(4);
    foreach (all[position]) begin
      if (all[position].complete_edge >= 0) begin
        fail($sformatf("%s completed before any ack", all[position].describe()));
      end
    end
    ack_in_order(writes, order, 20);
    wait_all_completed(all, 200);
  endtask

  task automatic run_full_ring();
    logic [15:0] requester;
    logic [15:0] partner;
    logic [15:0] requesters[$];
    int ports[$];
    int order[$];
    pfp_request all[$];
    pfp_request writes[$];
    pfp_request request;
    longint at;
    watchdog_edges = 16000;
    power_on(1'b0);
    fabric.hold = 1'b1;
    scoreboard.exact_flush = 1'b1;
    scoreboard.flush_limit = 300;
    requester = new_requester(5);

    // six flushes with interleaved writes, acks from the young end first, then in order
    order = '{4, 5, 0, 2, 1, 3};
    full_ring_sequence(0, requester, order);
    order = '{0, 1, 2, 3, 4, 5};
    full_ring_sequence(0, requester, order);
    partner = alias_of(requester, 4'h3);
    order = '{5, 3, 1, 4, 2, 0};
    full_ring_sequence(2, partner, order);

    // the same over two requesters of one stream on two ports
    all.delete();
    writes.delete();
    at = edge_index + 2;
    for (int index = 0; index < 14; index++) begin
      if (index % 2 == 0) begin
        request = send(index % 4 == 0 ? 0 : 2, OPCODE_WRITE, index % 4 == 0 ? requester : partner, 32'd0, at);
        writes.push_back(request);
      end else begin
        request = send(index % 4 == 1 ? 2 : 0, OPCODE_FLUSH, index % 4 == 1 ? partner : requester, 32'd0, at);
      end
      all.push_back(request);
      at += 3;
    end
    wait_all_granted(all, 100);
    wait_edges(4);
    order = '{6, 2, 5, 0, 3, 1, 4};
    ack_in_order(writes, order, 20);
    wait_all_completed(all, 200);

    // a flush with no outstanding write
    request = send(1, OPCODE_FLUSH, new_requester(1));
    wait_completed(request, 40);
    request = send(0, OPCODE_READ, requester);
    wait_completed(request, 40);

    // one write and eight flushes, released by one ack
    all.delete();
    writes.delete();
    request = send(0, OPCODE_WRITE, requester);
    writes.push_back(request);
    all.push_back(request);
    for (int index = 0; index < 8; index++) begin
      all.push_back(send(0, index % 2 == 0 ? OPCODE_FLUSH : OPCODE_READ, requester));
    end
    wait_all_granted(all, 100);
    foreach (all[position]) begin
      wait_accepted(all[position], 100);
    end
    wait_edges(10);
    order = '{0};
    ack_in_order(writes, order, 1);
    wait_all_completed(all, 100);

    // a write and a flush of one stream taken in one cycle on two ports, in every slice
    scoreboard.exact_slack = 2;
    for (int slice = 0; slice < SLICES; slice++) begin
      pfp_request write;
      pfp_request flush;
      pfp_request bystander;
      logic [15:0] writer;
      int write_port;
      int flush_port;
      writer = new_requester(slice);
      write_port = slice % PORTS;
      flush_port = slice < 4 ? (slice + 1) % PORTS : (slice + 3) % PORTS;
      at = edge_index + 3;
      write = send(write_port, OPCODE_WRITE, writer, 32'd0, at);
      flush = send(flush_port, slice % 2 == 0 ? OPCODE_FLUSH : OPCODE_READ, alias_of(writer, 4'(slice + 1)), 32'd0, at);
      bystander = send((slice + 2) % PORTS, OPCODE_FLUSH, new_requester(slice), 32'd0, at);
      wait_granted(write, 60);
      wait_accepted(flush, 60);
      wait_edges(20);
      fabric.ack_write(write, slice % 2, edge_index + 1);
      wait_completed(flush, 60);
      wait_completed(bystander, 60);
    end

    // a flush meeting the ack of its stream's last write, in either order within a few cycles
    scoreboard.exact_slack = 1;
    for (int offset = -3; offset <= 6; offset++) begin
      pfp_request write;
      pfp_request flush;
      logic [15:0] writer;
      int slice;
      slice = (offset + 3) % SLICES;
      writer = new_requester(slice);
      write = send((offset + 3) % PORTS, OPCODE_WRITE, writer);
      wait_granted(write, 60);
      at = edge_index + 6;
      flush = send((offset + 3) % PORTS, OPCODE_FLUSH, writer, 32'd0, at);
      fabric.ack_write(write, (offset + 3) % 2, at + offset);
      wait_completed(flush, 60);
      wait_edges(6);
    end
    scoreboard.exact_slack = 0;

    // random rounds on one stream, also across its two requesters
    requesters.push_back(requester);
    requesters.push_back(partner);
    ports.push_back(0);
    ports.push_back(2);
    repeat (10) begin
      ring_round(requesters, ports, random.range(8, 16), 50, 3, 20);
    end
    wait_quiet(400);
    check_error_registers();
  endtask

  // acks meeting grants that write the same tag-table row

  task automatic run_tag_row();
    logic [15:0] filler[SLICES];
    logic [15:0] first[SLICES];
    logic [15:0] second[SLICES];
    logic [15:0] third[SLICES];
    pfp_request held[$];
    pfp_request trial[$];
    pfp_request writes_a[SLICES];
    pfp_request writes_b[SLICES];
    pfp_request writes_c[SLICES];
    pfp_request request;
    int rows[$];
    int row;
    int port;
    int base;
    longint start;
    watchdog_edges = 20000;
    power_on(1'b0);
    fabric.hold = 1'b1;
    scoreboard.flush_limit = 200;
    rows = '{0, 1, 6, 15};
    foreach (rows[phase]) begin
      row = rows[phase];
      for (int slice = 0; slice < SLICES; slice++) begin
        filler[slice] = new_requester(slice);
        first[slice] = new_requester(slice);
        second[slice] = new_requester(slice);
        third[slice] = new_requester(slice);
      end

      // fillers keep the lower rows of each port and slice taken
      held.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        port = (slice + phase) % PORTS;
        for (int index = 0; index < 4 * row; index++) begin
          held.push_back(send(port, OPCODE_WRITE, filler[slice]));
        end
      end
      wait_all_granted(held, 2000);

      for (int offset = -2; offset <= 8; offset++) begin
        trial.delete();
        for (int slice = 0; slice < SLICES; slice++) begin
          port = (slice + phase) % PORTS;
          writes_a[slice] = send(port, OPCODE_WRITE, first[slice]);
          writes_b[slice] = send(port, OPCODE_WRITE, second[slice]);
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          wait_granted(writes_b[slice], 100);
        end
        wait_edges(4);

        // the third write of each slice writes the row of the first two while their acks arrive
        start = edge_index + 4;
        for (int slice = 0; slice < SLICES; slice++) begin
          port = (slice + phase) % PORTS;
          base = int'(start) + 2 * slice;
          writes_c[slice] = send(port, OPCODE_WRITE, third[slice], 32'd0, base);
          fabric.ack_write(writes_a[slice], 0, base + offset);
          if (offset % 2 == 0) begin
            fabric.ack_write(writes_b[slice], 1, base + offset);
          end
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          wait_granted(writes_c[slice], 100);
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          port = (slice + phase) % PORTS;
          trial.push_back(send(port, OPCODE_FLUSH, first[slice]));
          trial.push_back(send(port, OPCODE_FLUSH, second[slice]));
          trial.push_back(send(port, OPCODE_READ, third[slice]));
        end
        foreach (trial[position]) begin
          wait_accepted(trial[position], 100);
        end
        wait_edges(30);
        for (int slice = 0; slice < SLICES; slice++) begin
          if (trial[3 * slice + 2].complete_edge >= 0) begin
            fail($sformatf("%s completed before its write was acknowledged", trial[3 * slice + 2].describe()));
          end
          if (offset % 2 != 0) begin
            fabric.ack_write(writes_b[slice], 1, edge_index + 1 + slice);
          end
          fabric.ack_write(writes_c[slice], 0, edge_index + 1 + slice);
        end
        wait_all_completed(trial, 200);

        // every ack of the trial has been applied once its flushes are out
        scoreboard.settle_tags();
      end
      release_held(held);
      wait_quiet(1000);
    end

    // one lane of a row stays granted while its other three lanes are written for a stream that differs in bits 7:0
    for (int lane = 0; lane < 4; lane++) begin
      held.delete();
      trial.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        port = (slice + lane) % PORTS;
        first[slice] = new_requester(slice);
        second[slice] = opposite_of(first[slice]);
        for (int index = 0; index < 4; index++) begin
          held.push_back(send(port, OPCODE_WRITE, index == lane ? first[slice] : new_requester(slice)));
        end
      end
      wait_all_granted(held, 400);
      foreach (held[position]) begin
        if (position % 4 != lane) begin
          fabric.ack_write(held[position], position % 2, edge_index + 1 + position / 4);
        end
      end
      wait_edges(60);
      for (int slice = 0; slice < SLICES; slice++) begin
        port = (slice + lane) % PORTS;
        for (int index = 0; index < 3; index++) begin
          trial.push_back(send(port, OPCODE_WRITE, second[slice]));
        end
      end
      wait_all_granted(trial, 400);
      for (int slice = 0; slice < SLICES; slice++) begin
        trial.push_back(held[4 * slice + lane]);
      end
      release_held(trial);
      trial.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        port = (slice + lane) % PORTS;
        trial.push_back(send(port, OPCODE_FLUSH, first[slice]));
        trial.push_back(send(port, OPCODE_FLUSH, second[slice]));
      end
      wait_all_completed(trial, 400);
      wait_quiet(1000);
    end
    check_error_registers();
  endtask

  // acks that the block must drop and log

  task automatic run_ack_errors();
    logic [10:0] silent_tag;
    logic [10:0] tag;
    logic [15:0] requester;
    pfp_request write;
    pfp_request other;
    pfp_request again;
    pfp_request flush;
    pfp_request held[$];
    logic [15:0] owners[SLICES][PORTS];
    longint at;
    watchdog_edges = 20000;
    fabric.hold = 1'b1;
    scoreboard.flush_limit = 200;

    // acks during the reset and in the first cycle after it are dropped silently, those later before initialisation are logged
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_edges(30);
    fabric.place(0, 11'h123, edge_index + 2);
    fabric.place(1, 11'h456, edge_index + 3);
    wait_edges(8);
    @(negedge pclk);
    preset_n = 1'b1;
    silent_tag = 11'h5A7;
    @(posedge clk);
    fabric.place(0, silent_tag, edge_index + 1);
    #(0.2);
    rst_n = 1'b1;
    fabric.place(1, 11'h0C1, edge_index + 20);
    fabric.place(0, 11'h7FE, edge_index + 90);
    wait_until_ready(READY_AFTER_RESET_MAX + 50);
    check_register("ID", REG_ID, ID_VALUE);
    if (scoreboard.ack_error_count != 2 || scoreboard.ack_error_tag != 11'h0C1) begin
      fail("bench: acks after the reset not counted as expected");
    end
    check_error_registers();
    clear_errors();

    // never granted
    tag = {3'd3, 2'd2, 6'd17};
    fabric.place(1, tag, edge_index + 1);
    check_error_registers();
    clear_errors();

    // duplicate, long after the first ack
    requester = new_requester(2);
    write = send(1, OPCODE_WRITE, requester);
    wait_granted(write, 40);
    fabric.ack_write(write, 0, edge_index + 1);
    wait_edges(30);
    fabric.place(1, 11'(write.tag), edge_index + 1);
    flush = send(1, OPCODE_FLUSH, requester);
    wait_completed(flush, 60);
    check_error_registers();

    // one tag on both ports in one cycle, the ack0 one applied
    requester = new_requester(4);
    write = send(2, OPCODE_WRITE, requester);
    other = send(2, OPCODE_WRITE, requester);
    wait_granted(other, 40);
    flush = send(2, OPCODE_FLUSH, requester);
    wait_accepted(flush, 20);
    at = edge_index + 2;
    void'(fabric.take(write));
    fabric.place(0, 11'(write.tag), at);
    fabric.place(1, 11'(write.tag), at);
    wait_edges(40);
    if (flush.complete_edge >= 0) begin
      fail("flush completed although only one of its two writes was acknowledged");
    end
    fabric.ack_write(other, 1, edge_index + 1);
    wait_completed(flush, 40);
    check_error_registers();

    // a duplicate whose tag record still names the stream must not release a later write's flush
    requester = new_requester(6);
    write = send(3, OPCODE_WRITE, requester);
    other = send(3, OPCODE_WRITE, requester);
    wait_granted(other, 40);
    fabric.ack_write(write, 0, edge_index + 1);
    fabric.ack_write(other, 1, edge_index + 4);
    wait_edges(30);
    again = send(3, OPCODE_WRITE, requester);
    wait_granted(again, 40);
    if (again.tag != write.tag) begin
      fail($sformatf("tag 0x%03h granted where the lowest free one is 0x%03h", again.tag, write.tag));
    end
    flush = send(3, OPCODE_FLUSH, requester);
    wait_accepted(flush, 20);
    fabric.place(0, 11'(other.tag), edge_index + 1);
    fabric.place(1, 11'(other.tag) + 11'd1, edge_index + 1);
    wait_edges(40);
    if (flush.complete_edge >= 0) begin
      fail("flush released by a duplicate ack");
    end
    fabric.ack_write(again, 1, edge_index + 1);
    wait_completed(flush, 40);
    check_error_registers();

    // a duplicate and a never-granted ack in every slice, on each ack port, while the neighbouring tag is outstanding
    for (int round = 0; round < 2 * SLICES; round++) begin
      int slice;
      int ack_port;
      slice = round % SLICES;
      ack_port = round / SLICES;
      requester = new_requester(slice);
      write = send(slice % PORTS, OPCODE_WRITE, requester);
      other = send(slice % PORTS, OPCODE_WRITE, requester);
      wait_granted(other, 60);
      flush = send(slice % PORTS, OPCODE_FLUSH, requester);
      wait_accepted(flush, 20);
      fabric.ack_write(write, ack_port, edge_index + 1);
      wait_edges(12);
      fabric.place(ack_port, 11'(write.tag), edge_index + 1);
      fabric.place(1 - ack_port, {3'(slice), 2'(slice % PORTS), 6'd40}, edge_index + 2);
      wait_edges(30);
      fabric.ack_write(other, 1 - ack_port, edge_index + 1);
      wait_completed(flush, 40);
    end
    check_error_registers();

    // two dropped in one cycle, the ack0 one logged first
    clear_errors();
    fabric.place(1, {3'd5, 2'd1, 6'd40}, edge_index + 2);
    fabric.place(0, {3'd5, 2'd3, 6'd41}, edge_index + 2);
    check_error_registers();
    clear_errors();
    fabric.place(1, {3'd0, 2'd0, 6'd63}, edge_index + 2);
    fabric.place(0, {3'd7, 2'd2, 6'd1}, edge_index + 3);
    check_error_registers();

    // every tag acknowledged on ack0 in one round and on ack1 in the other, then repeated on the other port
    for (int round = 0; round < 2; round++) begin
      clear_errors();
      held.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int port = 0; port < PORTS; port++) begin
          owners[slice][port] = new_requester(slice);
        end
      end
      for (int index = 0; index < TAGS_PER_PORT; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int port = 0; port < PORTS; port++) begin
            held.push_back(send(port, OPCODE_WRITE, owners[slice][port]));
          end
        end
      end
      wait_all_granted(held, 3000);
      foreach (held[position]) begin
        fabric.ack_write(held[position], (position + round) % 2, edge_index + 1 + position / 2);
      end
      wait_quiet(3000);
      at = edge_index + 2;
      foreach (held[position]) begin
        fabric.place((position + round + 1) % 2, 11'(held[position].tag), at + position / 2);
      end
      wait_edges(held.size() / 2 + 4);
      if (scoreboard.ack_error_count != TAGS) begin
        fail($sformatf("bench: %0d repeated acks counted, expected %0d", scoreboard.ack_error_count, TAGS));
      end
      check_error_registers();
    end

    // the count saturates
    clear_errors();
    at = edge_index + 2;
    for (int index = 0; index < 2050; index++) begin
      fabric.place(0, {3'(index % 8), 2'd1, 6'(index / 8 % 64)}, at + index);
      fabric.place(1, {3'(index % 8), 2'd3, 6'(63 - index / 8 % 64)}, at + index);
    end
    wait_edges(2060);
    check_error_registers();
    clear_errors();
    wait_quiet(200);
  endtask

  // malformed descriptors

  task automatic run_malformed();
    logic [15:0] port_requester[PORTS];
    logic [15:0] requester;
    logic [15:0] partner;
    pfp_request request;
    pfp_request first;
    pfp_request second;
    pfp_request batch[$];
    watchdog_edges = 14000;
    power_on(1'b0);
    fabric.hold = 1'b1;
    scoreboard.exact_grant = 1'b1;
    scoreboard.exact_flush = 1'b1;
    scoreboard.flush_limit = 200;
    check_register("CONTROL", REG_CONTROL, 32'd0);

    // unknown opcodes
    for (int port = 0; port < PORTS; port++) begin
      port_requester[port] = new_requester(6);
    end
    for (int opcode = 3; opcode < 16; opcode++) begin
      request = send(opcode % PORTS, 4'(opcode), port_requester[opcode % PORTS]);
      wait_completed(request, 40);
    end
    check_error_registers();

    // reserved bits with each valid opcode
    for (int opcode = 0; opcode < 3; opcode++) begin
      request = send(1, 4'(opcode), new_requester(opcode), 32'd1 << random.range(0, 31));
      wait_completed(request, 40);
    end
    request = send(0, OPCODE_WRITE, port_requester[0], 32'h8000_0000);
    wait_completed(request, 40);
    check_error_registers();

    // a malformed descriptor waits for the earlier writes of its stream and port
    requester = port_requester[1];
    partner = alias_of(requester, 4'h9);
    first = send(1, OPCODE_WRITE, requester);
    second = send(3, OPCODE_WRITE, partner, 32'd0, edge_index + 4);
    wait_granted(first, 40);
    wait_granted(second, 40);
    request = send(1, 4'd9, requester);
    batch.delete();
    batch.push_back(request);
    batch.push_back(send(3, OPCODE_WRITE, partner, 32'h0000_0100, edge_index + 6));
    wait_accepted(batch[1], 40);
    wait_edges(20);
    fabric.ack_write(second, 1, edge_index + 1);
    wait_edges(40);
    if (request.complete_edge >= 0 || batch[1].complete_edge >= 0) begin
      fail("malformed descriptor completed before an earlier write of its stream was acknowledged");
    end
    fabric.ack_write(first, 0, edge_index + 1);
    wait_all_completed(batch, 40);
    check_error_registers();

    // cleared, then logged afresh
    clear_errors();
    request = send(3, 4'd7, port_requester[3]);
    wait_completed(request, 40);
    check_error_registers();

    // the count saturates
    scoreboard.exact_flush = 1'b0;
    scoreboard.exact_grant = 1'b0;
    batch.delete();
    for (int index = 0; index < 260; index++) begin
      batch.push_back(send(index % PORTS, 4'(3 + index % 13), new_requester(index % SLICES)));
    end
    wait_all_completed(batch, 2000);
    check_error_registers();
    clear_errors();
    check_register("CONTROL", REG_CONTROL, 32'd0);
    wait_quiet(200);
  endtask

  // core reset alone in mid-traffic

  // resets falling anywhere inside a cycle with grants and completions in flight, descriptors offered through them
  task automatic resets_in_traffic(input int count);
    int picoseconds;
    picoseconds = int'(clk_period * 1000.0);
    offer_in_reset = 1'b1;
    for (int round = 0; round < count; round++) begin
      traffic.enabled = 1'b1;
      wait_edges(random.range(100, 200));
      if (scoreboard.pending_grants == 0 || scoreboard.open_flushes == 0) begin
        fail("bench: no grant or completion in flight before the core reset");
      end
      assert_core_reset_after(real'(random.range(10, picoseconds - 10)) / 1000.0);
      traffic.enabled = 1'b0;
      wait_edges(random.range(7, 19));
      release_core_reset();
      wait_until_ready(READY_AFTER_RESET_MAX + 50);
    end
    offer_in_reset = 1'b0;
  endtask

  // an access with rst_n falling some core cycles after its setup phase began and held low for 60, and a read
  // of MBIST_TIMEOUT right behind it
  task automatic access_across_core_reset(input bit write, input int offset);
    pfp_apb_access access;
    pfp_apb_access next_access;
    realtime hold_start;
    realtime hold_end;
    bit fallen;
    bit released;
    bit ready_at_hold;
    bit checked_edge;
    int ends;
    string kind;
    kind = write ? "write" : "read";
    access = new(write, write ? REG_MBIST_TIMEOUT : REG_ID, 32'h0000_0567);
    next_access = new(1'b0, REG_MBIST_TIMEOUT, 32'd0);
    fallen = 1'b0;
    released = 1'b0;
    ready_at_hold = 1'b0;
    checked_edge = 1'b0;
    ends = 0;

    // pready held low from 8 cycles after the fall to 8 after the rise, but an access whose pready rose before
    // the reset took effect may end at the next edge
    steps.queue.push_back(access);
    steps.queue.push_back(next_access);
    fork
      while (!next_access.done) begin
        @(posedge pclk);
        if (apb_psel && apb_penable && apb_pready === 1'b1 && !access.done) begin
          ends++;
        end
        if (fallen && $realtime >= hold_start && (!released || $realtime <= hold_end)) begin
          if (apb_pready !== 1'b0 && !(ready_at_hold && !checked_edge)) begin
            fail($sformatf("apb_pready %b at %0.3f ns, %0.1f core cycles into a core reset of 60 with the %s falling %0d cycles after its setup",
                           apb_pready, $realtime, ($realtime - hold_start) / clk_period + RESET_GRACE, kind, offset));
          end
          checked_edge = 1'b1;
        end
      end
    join_none

    wait (apb_psel === 1'b1);
    wait_edges(offset - 1);
    assert_core_reset();
    hold_start = $realtime + RESET_GRACE * clk_period;
    fallen = 1'b1;
    fork
      begin
        #(RESET_GRACE * clk_period);
        ready_at_hold = apb_pready === 1'b1;
      end
    join_none
    wait_edges(59);
    release_core_reset();
    hold_end = $realtime + RESET_EXIT * clk_period;
    released = 1'b1;
    wait (next_access.done);
    @(posedge pclk);

    if (access.abandoned || ends != 1) begin
      fail($sformatf("%s across a core reset, %0d cycles after its setup: abandoned %b, ended at %0d edges",
                     kind, offset, access.abandoned, ends));
    end
    if (!write && (access.read_data !== ID_VALUE || access.error)) begin
      fail($sformatf("ID read across a core reset, %0d cycles after its setup: 0x%08h, error %b",
                     offset, access.read_data, access.error));
    end
    if (write && access.end_edge < release_edge) begin
      fail($sformatf("write across a core reset, %0d cycles after its setup, ended at edge %0d, the reset at %0d",
                     offset, access.end_edge, release_edge));
    end
    if (next_access.read_data !== MBIST_TIMEOUT_RESET || next_access.error) begin
      fail($sformatf("MBIST_TIMEOUT reads 0x%08h, error %b, right after a %s across a core reset",
                     next_access.read_data, next_access.error, kind));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [10:0] late[$];
    logic [15:0] requester;
    pfp_request write;
    pfp_request flush;
    bit read_done;
    bit write_done;
    longint write_setup;
    longint write_end;
    int reset_offsets[$] = '{2, 6, 10, 14, 18, 22, 26, 29, 30, 31, 32, 33, 34, 35, 38, 42};
    watchdog_edges = 16000;
    scoreboard.grant_limit = 1000;
    scoreboard.flush_limit = 1000;
    power_on(1'b0);
    spread_requesters(16);
    traffic.write_rate = 400;
    root_port[1].keep_order = 1'b1;
    fabric.latency_min = 20;
    fabric.latency_max = 200;
    traffic.enabled = 1'b1;
    wait_edges(1200);

    // an APB read in progress across a short reset completes with the right data
    read_done = 1'b0;
    fork
      begin
        apb_read(REG_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read across a core reset gave 0x%08h", value));
        end
        read_done = 1'b1;
      end
    join_none
    wait (apb_psel === 1'b1);
    wait_edges(3);
    assert_core_reset();
    traffic.enabled = 1'b0;
    wait_edges(30);
    release_core_reset();
    wait (read_done);
    wait_until_ready(READY_AFTER_RESET_MAX + 50);
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));

    // traffic again, then a long reset with a register write sent inside it and late acks
    traffic.enabled = 1'b1;
    wait_edges(800);
    late.delete();
    for (int tag = 0; tag < TAGS && late.size() < 5; tag++) begin
      if (scoreboard.tag_owner[tag] != null) begin
        late.push_back(11'(tag));
      end
    end
    if (late.size() < 5) begin
      fail("bench: fewer than five tags outstanding before the reset");
      return;
    end
    assert_core_reset();
    traffic.enabled = 1'b0;
    wait_edges(10);
    fabric.place(0, late[0], edge_index + 1);
    write_done = 1'b0;
    fork
      begin
        apb_write(REG_MBIST_TIMEOUT, 32'h0000_0345);
        write_setup = apb_setup_edge;
        write_end = apb_end_edge;
        write_done = 1'b1;
      end
    join_none
    wait_edges(80);
    if (write_done) begin
      fail("register write sent during the core reset ended before the reset did");
    end
    @(posedge clk);
    fabric.place(1, late[1], edge_index + 1);
    #(0.2);
    rst_n = 1'b1;
    fabric.place(0, late[2], edge_index + 40);
    fabric.place(1, late[3], edge_index + 100);

    // a descriptor and an ack in the first cycle after ready rises
    requester = new_requester(4);
    write = send(2, OPCODE_WRITE, requester);
    flush = send(2, OPCODE_FLUSH, requester);
    ack_on_ready_tag = late[4];
    ack_on_ready_armed = 1'b1;
    wait_until_ready(READY_AFTER_RESET_MAX + 50);
    wait_edges(2);
    if (write.accept_edge != ready_rise_edge) begin
      fail($sformatf("write offered before ready rose taken at edge %0d, ready rose at %0d", write.accept_edge, ready_rise_edge));
    end
    if (ack_on_ready_edge != ready_rise_edge) begin
      fail("bench: ack not placed at the edge where ready rose");
    end
    wait (write_done);
    if (write_end <= release_edge) begin
      fail("register write sent during the core reset ended before the reset did");
    end
    wait_completed(flush, 400);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'h0000_0345);
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
    check_register("MBIST_CYCLES", REG_MBIST_CYCLES, 32'd0);
    check_error_registers();

    // APB reads cut by a core reset, before and after the core served them; the offsets close up around 32
    // cycles, where the pready of an access that nothing delays rises
    foreach (reset_offsets[position]) begin
      access_across_core_reset(1'b0, reset_offsets[position]);
    end

    // 20 cycles in, the core has served the write and pready has not risen: the reset clears the value written
    access_across_core_reset(1'b1, 20);
    wait_until_ready(READY_AFTER_RESET_MAX + 50);

    // ready and valid low at every edge of short resets
    resets_in_traffic(8);
    check_error_registers();

    // tracking starts clean
    traffic_burst(800, 400);
    check_error_registers();

    // acks taken but not yet applied when the reset falls
    acks_cut_by_core_reset(5);
  endtask

  // a burst of acks into one slice, two a cycle where the slice applies one a cycle at most, cut by a core reset:
  // what the slice took before the reset goes with it, so the block is idle again with every budget whole, and a
  // memory test started then runs to its end rather than waiting for idle until it is abandoned
  task automatic acks_cut_by_core_reset(input int slice);
    pfp_request held[$];
    logic [15:0] owners[PORTS];
    longint at;
    fabric.hold = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      owners[port] = new_requester(slice);
    end
    for (int index = 0; index < TAGS_PER_PORT / 2; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        held.push_back(send(port, OPCODE_WRITE, owners[port]));
      end
    end
    wait_all_granted(held, 2000);
    wait_edges(20);
    at = edge_index + 2;
    foreach (held[position]) begin
      fabric.ack_write(held[position], position % 2, at + position / 2);
    end
    wait_edges(held.size() / 2 + 2);
    assert_core_reset();
    fabric.hold = 1'b0;
    wait_edges(20);
    release_core_reset();
    wait_until_ready(READY_AFTER_RESET_MAX + 50);
    check_error_registers();
    memory_test(1'b0, 0);
    if (mbist_status !== status_value(0, 0, 1, 1, 0) && mbist_status !== status_value(1, 0, 1, 1, 0)) begin
      fail($sformatf("STATUS reads 0x%08h after a memory test started after a core reset that cut a burst of acks",
                     mbist_status));
    end
    check_error_registers();
  endtask

  // APB reset alone in mid-access

  task automatic preset_pulse(input int cycles);
    preset_n = 1'b0;
    repeat (cycles) @(negedge pclk);
  endtask

  // a write cut by preset_n before the core can have served it is never served
  task automatic write_cut_by_preset(input realtime delay, input logic [31:0] old_value);
    apb_write(REG_MBIST_TIMEOUT, old_value);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_MBIST_TIMEOUT;
    apb_pwdata = old_value ^ 32'h0000_0ff0;
    @(posedge pclk);
    #(delay);
    preset_n = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_pwrite = 1'b0;
    preset_pulse(9);
    preset_n = 1'b1;
    wait_edges(40);
    check_register($sformatf("MBIST_TIMEOUT, after a write cut by preset_n %0.3f ns after its setup edge,", delay),
                   REG_MBIST_TIMEOUT, old_value);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] read_value;
    bit error;
    logic [10:0] tag;
    watchdog_edges = 16000;
    scoreboard.grant_limit = 1000;
    scoreboard.flush_limit = 1000;
    power_on(1'b1);

    // register map
    check_register("ID", 12'h003, ID_VALUE);
    check_register("ID", 12'h002, ID_VALUE);
    check_unlisted(12'h01C);
    check_unlisted(12'h01F);
    check_unlisted(12'h080);
    check_unlisted(12'hFFC);
    apb_write(REG_MBIST_TIMEOUT, 32'hFFFF_1234);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'h0000_1234);
    apb_write(REG_MBIST_TIMEOUT + 12'd1, 32'h0000_0042);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'h0000_0042);
    apb_transfer(1'b1, REG_ID, 32'h0, value, error);
    apb_transfer(1'b1, REG_STATUS, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_MBIST_CYCLES, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_ACK_ERROR, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_DESC_ERROR, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_MBIST_FAIL + 12'd12, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_MBIST_ADDR_LO + 12'd24, 32'hFFFF_FFFF, value, error);
    apb_transfer(1'b1, REG_MBIST_ADDR_HI + 12'd56, 32'hFFFF_FFFF, value, error);
    check_register("ID", REG_ID, ID_VALUE);
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
    check_register("MBIST_CYCLES", REG_MBIST_CYCLES, 32'd0);
    check_register("MBIST_FAIL[3]", REG_MBIST_FAIL + 12'd12, 32'd0);
    check_register("MBIST_ADDR_LO[3]", REG_MBIST_ADDR_LO + 12'd24, 32'd0);
    check_register("MBIST_ADDR_HI[7]", REG_MBIST_ADDR_HI + 12'd56, 32'd0);
    check_register("CONTROL", REG_CONTROL, 32'd0);
    check_error_registers();

    // traffic and a logged ack stay through the APB resets
    spread_requesters(8);
    traffic.write_rate = 300;
    fabric.latency_min = 20;
    fabric.latency_max = 120;
    traffic.enabled = 1'b1;
    apb_write(REG_MBIST_TIMEOUT, 32'h0000_0123);
    tag = {3'd6, 2'd1, 6'd50};
    fabric.place(0, tag, edge_index + 1);
    wait_edges(200);

    // a read abandoned in its access phase, then a read in the first cycle after the reset
    fork
      apb_read(REG_ID, read_value);
    join_none
    wait (apb_penable === 1'b1);
    @(negedge pclk);
    preset_pulse(10);
    if (!apb_abandoned) begin
      fail("bench: APB read not abandoned");
    end
    preset_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(1.0);
    for (int waits = 0; waits < APB_WAIT_LIMIT && apb_pready !== 1'b1; waits++) begin
      @(negedge pclk);
      #(1.0);
    end
    read_value = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || read_value !== status_value(1, 0, 0, 0, 0)) begin
      fail($sformatf("read in the first cycle after the APB reset: ready %b, error %b, data 0x%08h",
                     apb_pready, apb_pslverr, read_value));
    end
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // a write abandoned in its access phase is applied at most once
    fork
      apb_write(REG_MBIST_TIMEOUT, 32'h0000_0456);
    join_none
    wait (apb_penable === 1'b1);
    @(negedge pclk);
    preset_pulse(10);
    preset_n = 1'b1;
    wait_edges(40);
    apb_read(REG_MBIST_TIMEOUT, value);
    if (value !== 32'h0000_0123 && value !== 32'h0000_0456) begin
      fail($sformatf("MBIST_TIMEOUT reads 0x%08h after a write abandoned by the APB reset", value));
    end

    // a reset in the setup phase, then a write in the first cycle after it
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(negedge pclk);
    apb_psel = 1'b0;
    preset_pulse(10);
    preset_n = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_MBIST_TIMEOUT;
    apb_pwdata = 32'h0000_0789;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(1.0);
    for (int waits = 0; waits < APB_WAIT_LIMIT && apb_pready !== 1'b1; waits++) begin
      @(negedge pclk);
      #(1.0);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail("write in the first cycle after the APB reset not served");
    end
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'h0000_0789);

    // writes cut from half a core cycle to one and a half after the first edge that sees psel
    write_cut_by_preset(1.0, 32'h0000_0789);
    write_cut_by_preset(0.5 * clk_period, 32'h0000_0789);
    write_cut_by_preset(1.5 * clk_period, 32'h0000_0789);

    // an idle reset
    @(negedge pclk);
    preset_pulse(12);
    preset_n = 1'b1;
    check_register("ID", REG_ID, ID_VALUE);
    traffic.enabled = 1'b0;
    wait_quiet(2000);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'h0000_0789);
    check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
    check_error_registers();
    apb_write(REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);

    // capture mode, where scan_clk runs both domains and each reset pin reaches its domains past the synchronizers
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_edges(20);
    test_mode = 1'b1;
    wait_edges(100);
    @(negedge pclk);
    preset_n = 1'b1;
    rst_n = 1'b1;
    check_register("ID in capture mode", REG_ID, ID_VALUE);
    check_register("STATUS in capture mode", REG_STATUS, status_value(0, 0, 0, 0, 0));
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_edges(20);
    test_mode = 1'b0;
    wait_edges(100);
    power_on(1'b1);
  endtask

  // memory test, clean, under traffic and abandoned

  task automatic run_memory_test();
    logic [31:0] value;
    logic [15:0] requester;
    pfp_request held[$];
    pfp_request flush;
    watchdog_edges = 24000;
    scoreboard.grant_limit = 3000;
    scoreboard.flush_limit = 3000;
    power_on(1'b0);

    // clean run, with an ack and a second start during it
    fork
      begin
        wait (expect_closed);
        wait_edges(400);
        fabric.place(1, {3'd2, 2'd0, 6'd9}, edge_index + 1);
        apb_write(REG_CONTROL, 32'h1);
      end
    join_none
    memory_test(1'b0, 0);
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (mbist_status !== status_value(0, 0, 1, 1, 0) && mbist_status !== status_value(1, 0, 1, 1, 0)) begin
      fail($sformatf("STATUS reads 0x%08h after a clean memory test", mbist_status));
    end
    check_register("STATUS", REG_STATUS, status_value(1, 0, 1, 1, 0));
    check_mbist_results(-1, 0, 0);
    check_error_registers();
    wait_edges(200);
    if (!all_ready) begin
      fail("a start written during the memory test started another one");
    end

    // traffic after the test
    spread_requesters(12);
    fabric.latency_min = 10;
    fabric.latency_max = 60;
    traffic_burst(800, 450);

    // start under traffic, with descriptors taken as ready falls
    traffic.write_rate = 450;
    traffic.enabled = 1'b1;
    wait_edges(300);
    memory_test(1'b0, 0);
    if (mbist_last_accept <= mbist_start_edge) begin
      fail("bench: no descriptor taken while the memory-test start crossed to the core");
    end
    check_register("STATUS", REG_STATUS, status_value(1, 0, 1, 1, 0));
    wait_edges(300);
    traffic.enabled = 1'b0;
    wait_quiet(3000);
    check_mbist_results(-1, 0, 0);

    // a start abandoned after MBIST_TIMEOUT cycles behind unacknowledged writes
    apb_write(REG_MBIST_TIMEOUT, 32'd200);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, 32'd200);
    fabric.hold = 1'b1;
    requester = new_requester(7);
    for (int index = 0; index < 6; index++) begin
      held.push_back(send(1, OPCODE_WRITE, requester));
    end
    flush = send(1, OPCODE_FLUSH, requester);
    wait_all_granted(held, 60);
    wait_accepted(flush, 60);
    memory_test(1'b1, 200);
    release_held(held);
    fabric.hold = 1'b0;
    wait_completed(flush, 200);
    wait_quiet(400);
    traffic_burst(400, 400);
    apb_write(REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);
    check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);
    check_error_registers();

    // the power window of the memory-test activity ends with the run
    $display("FIGURE power_end_ns %0.1f", $realtime);
  endtask

  // stuck cells in single macros

  task automatic faulty_test(input int slice, input int macro, input int row, input int bit_index, input bit value, input bit detected,
                             input bit all_addresses, input int second_row = -1);
    pfp_fault_pkg::fault_slice = slice;
    pfp_fault_pkg::fault_macro = macro;
    pfp_fault_pkg::fault_row = row;
    pfp_fault_pkg::fault_bit = bit_index;
    pfp_fault_pkg::fault_value = value;
    pfp_fault_pkg::fault_second_row = second_row;
    memory_test(1'b0, 0);
    pfp_fault_pkg::fault_slice = -1;
    pfp_fault_pkg::fault_macro = -1;
    pfp_fault_pkg::fault_second_row = -1;
    if (detected) begin
      check_register("STATUS", REG_STATUS, status_value(1, 0, 1, 0, 0));
      check_mbist_results(slice, macro, row, all_addresses);
    end else begin
      check_register("STATUS", REG_STATUS, status_value(1, 0, 1, 1, 0));
      check_mbist_results(-1, 0, 0, all_addresses);
    end
    traffic_burst(200, 400);
  endtask

  task automatic run_memory_faults();
    watchdog_edges = 40000;
    scoreboard.grant_limit = 2000;
    scoreboard.flush_limit = 2000;
    power_on(1'b0);
    spread_requesters(12);
    fabric.latency_min = 10;
    fabric.latency_max = 60;
    faulty_test(2, 1, 100, 37, 1'b1, 1'b1, 1'b1);
    faulty_test(5, 4, 10, 3, 1'b0, 1'b1, 1'b0);
    faulty_test(7, 3, 64, 63, 1'b0, 1'b1, 1'b0);
    faulty_test(0, 4, 100, 5, 1'b1, 1'b0, 1'b1);
    faulty_test(1, 0, 5, 0, 1'b1, 1'b1, 1'b0);
    faulty_test(3, 2, 127, 20, 1'b0, 1'b1, 1'b0);
    faulty_test(4, 4, 63, 15, 1'b1, 1'b1, 1'b0);
    faulty_test(6, 0, 77, 50, 1'b0, 1'b1, 1'b0);
    faulty_test(0, 4, 33, 9, 1'b0, 1'b1, 1'b0);

    // two rows stuck at 1 in one macro: the first read of March C- that fails is that of the lower row, in the
    // first ascending element
    faulty_test(5, 1, 5, 7, 1'b1, 1'b1, 1'b0, 13);
    faulty_test(3, 4, 34, 60, 1'b1, 1'b1, 1'b0, 42);
    check_error_registers();
  endtask

  // every budget at its limit

  task automatic run_limits();
    logic [15:0] requester;
    logic [15:0] blocked_requester;
    logic [15:0] streams[PORTS];
    pfp_request held[$];
    pfp_request behind[$];
    pfp_request flushes[$];
    pfp_request request;
    pfp_request blocked;
    pfp_request extra_flush;
    pfp_request other_port;
    logic [15:0] entry_streams[$];
    longint accepts_before;
    longint first_ack;
    longint first_completion;
    int accepted_behind;
    watchdog_edges = 24000;
    power_on(1'b0);
    fabric.hold = 1'b1;
    scoreboard.exact_tags = 1'b1;

    // every tag of every slice, granted in index order
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        requester = new_requester(slice);
        for (int index = 0; index < TAGS_PER_PORT; index++) begin
          held.push_back(send(port, OPCODE_WRITE, requester));
        end
      end
    end
    wait_all_granted(held, 4000);
    release_held(held);
    wait_quiet(3000);

    // every flush-queue entry of every slice
    held.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        requester = new_requester(slice);
        entry_streams.push_back(requester);
        held.push_back(send(port, OPCODE_WRITE, requester));
        for (int index = 0; index < FLUSH_ENTRIES_PER_PORT; index++) begin
          flushes.push_back(send(port, index % 2 == 0 ? OPCODE_FLUSH : OPCODE_READ, requester));
        end
      end
    end
    foreach (flushes[position]) begin
      wait_accepted(flushes[position], 2000);
    end
    wait_edges(40);
    release_held(held);
    wait_all_completed(flushes, 2000);
    wait_quiet(2000);
    held.delete();
    flushes.delete();

    // every flush-queue entry again, each holding a malformed descriptor
    foreach (entry_streams[position]) begin
      held.push_back(send(position % PORTS, OPCODE_WRITE, entry_streams[position]));
      for (int index = 0; index < FLUSH_ENTRIES_PER_PORT; index++) begin
        flushes.push_back(send(position % PORTS, 4'(3 + index % 13), entry_streams[position]));
      end
    end
    foreach (flushes[position]) begin
      wait_accepted(flushes[position], 2000);
    end
    wait_edges(40);
    release_held(held);
    wait_all_completed(flushes, 2000);
    wait_quiet(2000);
    held.delete();
    flushes.delete();
    check_error_registers();
    clear_errors();

    // each slot of those streams drains once more while most of their old entries stay free
    for (int slot = 0; slot < 4; slot++) begin
      foreach (entry_streams[position]) begin
        flushes.push_back(send(position % PORTS, OPCODE_FLUSH, entry_streams[position]));
      end
      wait_all_completed(flushes, 2000);
      flushes.delete();
    end
    wait_quiet(2000);

    // all 256 tags of slice 4
    for (int port = 0; port < PORTS; port++) begin
      requester = new_requester(4);
      for (int index = 0; index < TAGS_PER_PORT; index++) begin
        held.push_back(send(port, OPCODE_WRITE, requester));
      end
    end
    wait_all_granted(held, 2000);

    // the 65th write of port 0 waits for a tag, and holds the port's later descriptors
    blocked_requester = new_requester(4);
    blocked = send(0, OPCODE_WRITE, blocked_requester);
    wait_accepted(blocked, 100);
    requester = new_requester(5);
    accepts_before = port_accepts[0];
    for (int index = 0; index < 8; index++) begin
      behind.push_back(send(0, OPCODE_WRITE, requester));
    end
    other_port = send(1, OPCODE_WRITE, new_requester(6));
    wait_granted(other_port, 60);
    wait_edges(150);
    accepted_behind = int'(port_accepts[0] - accepts_before);
    if (desc_ready[0] || accepted_behind > 4 || accepted_behind < 1) begin
      fail($sformatf("port 0 behind a write without a tag: ready %b, %0d more descriptors taken", desc_ready[0], accepted_behind));
    end
    if (blocked.grant_edge >= 0) begin
      fail("write granted while all 64 tags of its port and slice were outstanding");
    end
    foreach (behind[position]) begin
      if (behind[position].grant_edge >= 0) begin
        fail("write granted ahead of an earlier write of its port that waits for a tag");
      end
    end
    first_ack = edge_index + 1;
    fabric.ack_write(held[17], 0, first_ack);
    wait_granted(blocked, 100);
    wait_all_granted(behind, 200);
    foreach (behind[position]) begin
      if (behind[position].grant_edge < first_ack + TAG_REUSE_MIN) begin
        fail("write granted before the tag that its port waited for came back");
      end
    end
    if (port_rise_edge[0] < first_ack) begin
      fail("port 0 ready did not fall and rise around the tag wait");
    end
    held.push_back(blocked);
    held.push_back(other_port);
    foreach (behind[position]) begin
      held.push_back(behind[position]);
    end
    release_held(held);

    // while slice 4 applies those acks, all four ports fill its port queues with flushes
    flushes.delete();
    for (int port = 0; port < PORTS; port++) begin
      streams[port] = new_requester(4);
    end
    for (int index = 0; index < FLUSH_ENTRIES_PER_PORT; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        flushes.push_back(send(port, OPCODE_FLUSH, streams[port], 32'd0, edge_index + 1 + port));
      end
    end
    wait_all_completed(flushes, 2000);
    wait_quiet(2000);

    // every flush-queue entry of slice 6 waiting, then one more flush of port 0
    held.delete();
    flushes.delete();
    for (int port = 0; port < PORTS; port++) begin
      streams[port] = new_requester(6);
      held.push_back(send(port, OPCODE_WRITE, streams[port]));
    end
    wait_all_granted(held, 100);
    for (int index = 0; index < FLUSH_ENTRIES_PER_PORT; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        flushes.push_back(send(port, index % 2 == 0 ? OPCODE_FLUSH : OPCODE_READ, streams[port]));
      end
    end
    foreach (flushes[position]) begin
      wait_accepted(flushes[position], 200);
    end
    accepts_before = port_accepts[0];
    extra_flush = send(0, OPCODE_FLUSH, new_requester(6));
    request = send(0, OPCODE_WRITE, new_requester(7));
    behind.delete();
    for (int index = 0; index < 6; index++) begin
      behind.push_back(send(0, OPCODE_FLUSH, streams[0]));
    end
    wait_edges(150);
    accepted_behind = int'(port_accepts[0] - accepts_before);
    if (desc_ready[0] || accepted_behind > 5) begin
      fail($sformatf("port 0 took %0d descriptors behind a flush with no flush-queue entry left, ready %b, its ingress holds 5",
                     accepted_behind, desc_ready[0]));
    end
    foreach (flushes[position]) begin
      if (flushes[position].complete_edge >= 0) begin
        fail($sformatf("%s completed before its write was acknowledged", flushes[position].describe()));
      end
    end
    if (extra_flush.complete_edge >= 0) begin
      fail($sformatf("%s completed while its port had %0d flushes waiting in the slice", extra_flush.describe(), FLUSH_ENTRIES_PER_PORT));
    end
    if (request.grant_edge >= 0) begin
      fail($sformatf("%s granted while an earlier flush of its port waited for a flush-queue entry", request.describe()));
    end
    fabric.ack_write(held[0], 1, edge_index + 1);
    wait_completed(extra_flush, 300);
    wait_granted(request, 300);
    first_completion = -1;
    for (int position = 0; position < flushes.size(); position += PORTS) begin
      if (flushes[position].complete_edge >= 0 && (first_completion < 0 || flushes[position].complete_edge < first_completion)) begin
        first_completion = flushes[position].complete_edge;
      end
    end
    if (request.grant_edge <= first_completion) begin
      fail("write behind a flush without a flush-queue entry granted before any flush of its port left the slice");
    end
    void'(held.pop_front());
    release_held(held);
    held.delete();
    held.push_back(request);
    release_held(held);
    wait_all_completed(flushes, 300);
    wait_all_completed(behind, 300);
    wait_quiet(1000);

    // posted order on a port whose first requester has every tag of its slice outstanding
    root_port[0].keep_order = 1'b1;
    fabric.hold = 1'b0;
    fabric.latency_min = 200;
    fabric.latency_max = 400;
    scoreboard.exact_tags = 1'b0;
    scoreboard.grant_limit = 3000;
    requester = new_requester(2);
    blocked_requester = new_requester(3);
    held.delete();
    for (int index = 0; index < 300; index++) begin
      if (index < 80 || (index >= 120 && index < 200)) begin
        held.push_back(send(0, OPCODE_WRITE, requester));
      end else begin
        held.push_back(send(0, OPCODE_WRITE, blocked_requester));
      end
      if (index % 50 == 49) begin
        held.push_back(send(0, OPCODE_FLUSH, index % 100 == 49 ? requester : blocked_requester));
      end
    end
    wait_all_granted(held, 6000);
    wait_all_completed(held, 3000);
    wait_quiet(2000);
    check_error_registers();
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single_stream": run_single_stream();
      "full_ring": run_full_ring();
      "tag_row": run_tag_row();
      "ack_errors": run_ack_errors();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "memory_test": run_memory_test();
      "memory_faults": run_memory_faults();
      "limits": run_limits();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask
