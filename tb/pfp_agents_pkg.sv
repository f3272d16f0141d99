package pfp_agents_pkg;

  import pfp_bench_pkg::*;
  import pfp_reference_pkg::*;

  // rising edges of clk and pclk, for waits inside classes
  event core_edge;
  event apb_edge;

  // generated traffic of one run
  class pfp_traffic;
    bit enabled;
    logic [15:0] requesters[PORTS][$];
    int writes_left[PORTS][$];

    // writes offered per port and cycle, in thousandths
    int write_rate;
    int token_cap;
    int tokens[PORTS];

    // writes of a requester between two of its flushes
    int flush_gap_min;
    int flush_gap_max;

    // in ten-thousandths of the descriptors
    int read_share;
    int malformed_chance;

    pfp_random random;

    function new(pfp_random random);
      this.random = random;
      enabled = 1'b0;
      write_rate = 500;
      token_cap = 4000;
      flush_gap_min = 4;
      flush_gap_max = 24;
      read_share = 5000;
      malformed_chance = 0;
      for (int port = 0; port < PORTS; port++) begin
        tokens[port] = 0;
      end
    endfunction

    function void clear_requesters();
      for (int port = 0; port < PORTS; port++) begin
        requesters[port].delete();
        writes_left[port].delete();
      end
    endfunction

    function void add_requester(int port, logic [15:0] requester);
      requesters[port].push_back(requester);
      writes_left[port].push_back(random.range(flush_gap_min, flush_gap_max));
    endfunction

    function void tick();
      for (int port = 0; port < PORTS; port++) begin
        tokens[port] += write_rate;
        if (tokens[port] > token_cap) begin
          tokens[port] = token_cap;
        end
      end
    endfunction

    function pfp_request next(int port);
      pfp_request request;
      int pick;
      logic [3:0] opcode;
      logic [31:0] reserved;
      if (!enabled || requesters[port].size() == 0) begin
        return null;
      end
      pick = random.range(0, requesters[port].size() - 1);
      if (malformed_chance > 0 && random.chance(malformed_chance, 10000)) begin
        opcode = 4'(random.range(0, 15));
        reserved = (opcode > OPCODE_FLUSH) ? 32'd0 : (32'd1 << random.range(0, 31));
        request = new(port, opcode, requesters[port][pick], reserved);
        return request;
      end
      if (writes_left[port][pick] <= 0) begin
        writes_left[port][pick] = random.range(flush_gap_min, flush_gap_max);
        opcode = random.chance(read_share, 10000) ? OPCODE_READ : OPCODE_FLUSH;
        request = new(port, opcode, requesters[port][pick], 32'd0);
        return request;
      end
      if (tokens[port] < 1000) begin
        return null;
      end
      tokens[port] -= 1000;
      writes_left[port][pick]--;
      request = new(port, OPCODE_WRITE, requesters[port][pick], 32'd0);
      return request;
    endfunction
  endclass

  // root-port model
  class pfp_root_port;
    int port;

    // send granted writes in the order of their descriptors, as PCIe posted ordering asks
    bit keep_order;

    pfp_request source[$];
    pfp_request offered;
    pfp_request ordered[$];
    logic [11:0] next_handle;
    longint offers;

    function new(int port);
      this.port = port;
      keep_order = 1'b0;
      offered = null;
      next_handle = 12'(port * 1024);
      offers = 0;
    endfunction

    function void reset();
      source.delete();
      ordered.delete();
      offered = null;
    endfunction

    function bit busy();
      return offered != null || source.size() > 0;
    endfunction

    function void push(pfp_request request);
      source.push_back(request);
    endfunction

    // the descriptor on the pins for the next edge
    function pfp_request offer(longint next_edge, pfp_reference scoreboard, pfp_traffic traffic);
      pfp_request request;
      if (offered != null) begin
        return offered;
      end
      request = null;
      if (source.size() > 0) begin
        if (source[0].earliest_edge <= next_edge) begin
          request = source.pop_front();
        end
      end else if (traffic != null) begin
        request = traffic.next(port);
      end
      if (request == null) begin
        return null;
      end
      // handle bits 11:10 carry the port, so that a misrouted grant or completion cannot match
      while (!scoreboard.handle_free(port, {2'(port), next_handle[9:0]})) begin
        next_handle++;
      end
      request.handle = {2'(port), next_handle[9:0]};
      next_handle++;
      request.offer_edge = next_edge;
      offered = request;
      offers++;
      return request;
    endfunction

    function void accepted(pfp_request request);
      offered = null;
      if (request.kind == KIND_WRITE) begin
        ordered.push_back(request);
      end
    endfunction

    // writes that may leave for the fabric at this edge
    function void release_writes(longint at_edge, ref pfp_request leaving[$]);
      if (keep_order) begin
        while (ordered.size() > 0 && ordered[0].grant_edge >= 0) begin
          leaving.push_back(ordered.pop_front());
        end
      end else begin
        foreach (ordered[position]) begin
          if (ordered[position].grant_edge >= 0) begin
            leaving.push_back(ordered[position]);
          end
        end
        for (int position = ordered.size() - 1; position >= 0; position--) begin
          if (ordered[position].grant_edge >= 0) begin
            ordered.delete(position);
          end
        end
      end
    endfunction
  endclass

  // fabric model, acknowledging sent writes after a random latency in any order on both ack ports
  class pfp_fabric;
    localparam int WHEEL = 4096;

    int latency_min;
    int latency_max;
    bit hold;
    logic [1:0] ports_in_use;

    pfp_request wheel[WHEEL][$];
    pfp_request due[$];
    int in_flight;

    // acks placed by a run at a chosen edge
    logic [10:0] placed_tag[2][$];
    longint placed_edge[2][$];

    pfp_random random;

    function new(pfp_random random);
      this.random = random;
      latency_min = 16;
      latency_max = 256;
      hold = 1'b0;
      ports_in_use = 2'b11;
      in_flight = 0;
    endfunction

    function void reset();
      for (int position = 0; position < WHEEL; position++) begin
        wheel[position].delete();
      end
      due.delete();
      in_flight = 0;
    endfunction

    function bit idle();
      return in_flight == 0 && placed_tag[0].size() == 0 && placed_tag[1].size() == 0;
    endfunction

    function void send(pfp_request write, longint at_edge);
      longint due_edge;
      due_edge = at_edge + longint'(random.range(latency_min, latency_max));
      write.send_edge = at_edge;
      write.due_edge = due_edge;
      wheel[int'(due_edge % WHEEL)].push_back(write);
      in_flight++;
    endfunction

    // an ack of any tag at the given edge or as soon after it as the port is free
    function void place(int ack_port, logic [10:0] tag, longint at_edge);
      placed_tag[ack_port].push_back(tag);
      placed_edge[ack_port].push_back(at_edge);
    endfunction

    // takes a sent write out of the random acks
    function bit take(pfp_request write);
      int bucket;
      foreach (due[position]) begin
        if (due[position] == write) begin
          due.delete(position);
          in_flight--;
          return 1'b1;
        end
      end
      bucket = int'(write.due_edge % WHEEL);
      for (int position = 0; position < wheel[bucket].size(); position++) begin
        if (wheel[bucket][position] == write) begin
          wheel[bucket].delete(position);
          in_flight--;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void ack_write(pfp_request write, int ack_port, longint at_edge);
      if (take(write)) begin
        place(ack_port, 11'(write.tag), at_edge);
      end
    endfunction

    // acks driven for the next edge
    function void choose(longint next_edge, output logic [1:0] valid, output logic [10:0] tags[2]);
      int bucket;
      int pick;
      pfp_request write;
      bucket = int'(next_edge % WHEEL);
      while (wheel[bucket].size() > 0) begin
        due.push_back(wheel[bucket].pop_front());
      end
      for (int ack_port = 0; ack_port < 2; ack_port++) begin
        valid[ack_port] = 1'b0;
        tags[ack_port] = 11'(random.next());
        if (placed_tag[ack_port].size() > 0 && placed_edge[ack_port][0] <= next_edge) begin
          valid[ack_port] = 1'b1;
          tags[ack_port] = placed_tag[ack_port].pop_front();
          void'(placed_edge[ack_port].pop_front());
        end else if (!hold && ports_in_use[ack_port] && due.size() > 0) begin
          pick = random.range(0, due.size() - 1);
          write = due[pick];
          due[pick] = due[due.size() - 1];
          void'(due.pop_back());
          in_flight--;
          valid[ack_port] = 1'b1;
          tags[ack_port] = 11'(write.tag);
        end
      end
    endfunction
  endclass

  // what the runs wait for, published by the bench at every core edge
  class pfp_bench_state;
    longint edge_index;
    bit open;
    bit quiet;

    function new();
      edge_index = 0;
      open = 1'b0;
      quiet = 1'b0;
    endfunction
  endclass

  // the waits and register accesses of the runs
  class pfp_steps;
    pfp_reference scoreboard;
    pfp_bench_state state;
    pfp_random random;
    pfp_apb_access queue[$];

    // the last access
    bit abandoned;
    longint setup_edge;
    longint end_edge;

    function new(pfp_reference scoreboard, pfp_bench_state state, pfp_random random);
      this.scoreboard = scoreboard;
      this.state = state;
      this.random = random;
      abandoned = 1'b0;
      setup_edge = -1;
      end_edge = -1;
    endfunction

    task automatic edges(int count);
      repeat (count) @(core_edge);
    endtask

    task automatic until_open(int limit);
      int waited;
      waited = 0;
      while (!state.open) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          scoreboard.fail($sformatf("ports not ready after %0d cycles", limit));
          return;
        end
      end
    endtask

    task automatic until_quiet(int limit);
      int waited;
      waited = 0;
      while (!state.quiet) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          scoreboard.fail($sformatf("requests still open %0d cycles after the traffic stopped", limit));
          scoreboard.report_open();
          return;
        end
      end
      edges(32);
      scoreboard.settle_tags();
    endtask

    task automatic granted(pfp_request request, int limit);
      int waited;
      waited = 0;
      while (request.grant_edge < 0) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          scoreboard.fail($sformatf("%s: no grant within %0d cycles", request.describe(), limit));
          return;
        end
      end
    endtask

    task automatic completed(pfp_request request, int limit);
      int waited;
      waited = 0;
      while (request.complete_edge < 0) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          scoreboard.fail($sformatf("%s: no completion within %0d cycles", request.describe(), limit));
          return;
        end
      end
    endtask

    task automatic accepted(pfp_request request, int limit);
      int waited;
      waited = 0;
      while (request.accept_edge < 0) begin
        @(core_edge);
        waited++;
        if (waited > limit) begin
          scoreboard.fail($sformatf("descriptor on port %0d not taken within %0d cycles", request.port, limit));
          return;
        end
      end
    endtask

    task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
      pfp_apb_access access;
      access = new(write, address, data);
      queue.push_back(access);
      while (!access.done) begin
        @(apb_edge);
      end
      read_data = access.read_data;
      error = access.error;
      abandoned = access.abandoned;
      setup_edge = access.setup_edge;
      end_edge = access.end_edge;
    endtask

    task automatic write(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      transfer(1'b1, address, data, ignored, error);
      if (!abandoned && error) begin
        scoreboard.fail($sformatf("APB write to 0x%03h ended with an error", address));
      end
    endtask

    task automatic read(logic [11:0] address, output logic [31:0] data);
      bit error;
      transfer(1'b0, address, 32'd0, data, error);
      if (!abandoned && error) begin
        scoreboard.fail($sformatf("APB read of 0x%03h ended with an error", address));
      end
    endtask

    task automatic check(string name, logic [11:0] address, logic [31:0] expected);
      logic [31:0] value;
      read(address, value);
      if (!abandoned && value !== expected) begin
        scoreboard.fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
      end
    endtask

    task automatic check_unlisted(logic [11:0] address);
      logic [31:0] value;
      bit error;
      transfer(1'b0, address, 32'd0, value, error);
      if (!error || value !== 32'd0) begin
        scoreboard.fail($sformatf("read of unlisted address 0x%03h gave error %b and data 0x%08h", address, error, value));
      end
      transfer(1'b1, address, random.next(), value, error);
      if (!error) begin
        scoreboard.fail($sformatf("write to unlisted address 0x%03h ended without an error", address));
      end
    endtask

    // the error registers some cycles after the last ack or descriptor that they log
    task automatic check_errors();
      edges(24);
      check("ACK_ERROR", 12'h014, scoreboard.ack_error_value());
      check("DESC_ERROR", 12'h018, scoreboard.desc_error_value());
    endtask

    task automatic clear_errors();
      edges(24);
      write(12'h004, 32'h2);
      scoreboard.clear_errors();
      check_errors();
    endtask
  endclass

endpackage
