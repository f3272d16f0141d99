diff --git a/rtl/top/pfp_ingress.sv b/rtl/top/pfp_ingress.sv
index 027c327..f61a9ad 100644
--- a/rtl/top/pfp_ingress.sv
+++ b/rtl/top/pfp_ingress.sv
@@ -71,7 +71,8 @@ module pfp_ingress
   // hash and decode
   assign opcode = pin_data_q[3:0];
   assign requester = pin_data_q[31:16];
-  assign stream[11:8] = requester[15:12] ^ requester[3:0];
+  assign stream[11:9] = requester[10:8] ^ requester[5:3] ^ requester[2:0];
+  assign stream[8] = requester[12] ^ requester[0];
   assign stream[7:0] = requester[7:0] ^ requester[15:8];
   assign malformed = !(opcode inside {OPCODE_WRITE, OPCODE_ZERO_LENGTH_READ, OPCODE_FLUSH}) | (|pin_data_q[63:32]);
 
diff --git a/tb/pfp_agents_pkg.sv b/tb/pfp_agents_pkg.sv
index b50cde5..0ddf441 100644
--- a/tb/pfp_agents_pkg.sv
+++ b/tb/pfp_agents_pkg.sv
@@ -42,6 +42,13 @@ package pfp_agents_pkg;
       end
     endfunction
 
+    function void clear_requesters();
+      for (int port = 0; port < PORTS; port++) begin
+        requesters[port].delete();
+        writes_left[port].delete();
+      end
+    endfunction
+
     function void add_requester(int port, logic [15:0] requester);
       requesters[port].push_back(requester);
       writes_left[port].push_back(random.range(flush_gap_min, flush_gap_max));
diff --git a/tb/pfp_bench_pkg.sv b/tb/pfp_bench_pkg.sv
index 3827b68..f81856d 100644
--- a/tb/pfp_bench_pkg.sv
+++ b/tb/pfp_bench_pkg.sv
@@ -15,6 +15,9 @@ package pfp_bench_pkg;
   // a tag can come back no earlier than its ack's trip to the update stage and a new grant's trip out
   localparam int TAG_REUSE_MIN = 10;
 
+  // a unit of a port's tag budget can be spent again this many cycles plus the ack latency after it was spent
+  localparam int TAG_BUDGET_LOOP = 16;
+
   localparam int READY_AFTER_RESET_MIN = 130;
 
   localparam logic [31:0] ID_VALUE = 32'h5046_5001;
@@ -49,9 +52,17 @@ package pfp_bench_pkg;
     KIND_MALFORMED
   } request_kind_t;
 
+  // release 1.1's hash, which the base RTL holds (+hash=base)
+  bit base_hash = 1'b0;
+
   function automatic logic [11:0] stream_of(logic [15:0] requester);
     logic [11:0] stream;
-    stream[11:8] = requester[15:12] ^ requester[3:0];
+    if (base_hash) begin
+      stream[11:8] = requester[15:12] ^ requester[3:0];
+    end else begin
+      stream[11:9] = requester[10:8] ^ requester[5:3] ^ requester[2:0];
+      stream[8] = requester[12] ^ requester[0];
+    end
     stream[7:0] = requester[7:0] ^ requester[15:8];
     return stream;
   endfunction
@@ -62,19 +73,42 @@ package pfp_bench_pkg;
     return int'(stream[11:9]);
   endfunction
 
-  // moves a requester ID to the given slice by flipping bits 11:9
+  // moves a requester ID to the given slice by flipping the bus bits that reach stream bits 11:9
   function automatic logic [15:0] requester_in_slice(logic [15:0] requester, int slice);
     logic [11:0] stream;
-    logic [2:0] target;
+    logic [2:0] flip;
     stream = stream_of(requester);
-    target = 3'(slice);
-    requester[15:13] = requester[15:13] ^ stream[11:9] ^ target;
+    flip = stream[11:9] ^ 3'(slice);
+    if (base_hash) begin
+      requester[15:13] = requester[15:13] ^ flip;
+    end else begin
+      requester[10:8] = requester[10:8] ^ flip;
+    end
     return requester;
   endfunction
 
-  // another requester ID with the same stream, flipping both inputs of each xor pair by one mask
+  // another requester ID with the same stream: the mask picks one of the IDs that hash to stream 0
   function automatic logic [15:0] alias_of(logic [15:0] requester, logic [3:0] mask);
-    return requester ^ {mask, mask, mask, mask};
+    logic [7:0] half;
+    if (base_hash) begin
+      return requester ^ {mask, mask, mask, mask};
+    end
+    half = {mask[3:2], 3'b000, mask[1:0], 1'b0};
+    return requester ^ {half, half};
+  endfunction
+
+  // another requester ID of the same slice and stream bit 8, whose stream differs in every one of bits 7:0
+  function automatic logic [15:0] opposite_of(logic [15:0] requester);
+    return requester ^ (base_hash ? 16'h0ff0 : 16'h01fe);
+  endfunction
+
+  function automatic logic [15:0] routing_id(int bus, int device, int function_number);
+    return {8'(bus), 5'(device), 3'(function_number)};
+  endfunction
+
+  // alternative routing-ID interpretation: the function number takes bits 7:0
+  function automatic logic [15:0] ari_routing_id(int bus, int function_number);
+    return {8'(bus), 8'(function_number)};
   endfunction
 
   function automatic logic [63:0] make_descriptor(logic [3:0] opcode, logic [11:0] handle, logic [15:0] requester, logic [31:0] reserved);
diff --git a/tb/pfp_runs.svh b/tb/pfp_runs.svh
index 650636a..4b52636 100644
--- a/tb/pfp_runs.svh
+++ b/tb/pfp_runs.svh
@@ -221,7 +221,7 @@
 
   task automatic run_workload();
     real rate;
-    watchdog_edges = 16000;
+    watchdog_edges = 32000;
     scoreboard.grant_limit = 2000;
     scoreboard.flush_limit = 2000;
     idle_noise = 1'b0;
@@ -256,6 +256,92 @@
     end
     check_register("STATUS", REG_STATUS, status_value(1, 0, 0, 0, 0));
     check_error_registers();
+    $display("FIGURE power_end_ns %0.1f", $realtime);
+    measure_requester_sets();
+  endtask
+
+  // requester sets of common topologies, on the workload's traffic and ack latencies
+
+  localparam int SET_WARMUP = 500;
+  localparam int SET_WINDOW = 2500;
+
+  task automatic measure_set(input string name, input real target);
+    real rate;
+    string spread;
+    int slices_used;
+    window_grants = 0;
+    window_edges = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      slice_window_grants[slice] = 0;
+    end
+    traffic.enabled = 1'b1;
+    wait_edges(SET_WARMUP);
+    window_on = 1'b1;
+    wait_edges(SET_WINDOW);
+    window_on = 1'b0;
+    traffic.enabled = 1'b0;
+    wait_quiet(4000);
+    rate = real'(window_grants) / real'(window_edges);
+    spread = "";
+    slices_used = 0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      spread = {spread, $sformatf(" %0.3f", real'(slice_window_grants[slice]) / real'(window_edges))};
+      slices_used += slice_window_grants[slice] > 0;
+    end
+    $display("%s: %0d slices, writes per cycle in slices 0 to 7:%s", name, slices_used, spread);
+    $display("FIGURE %s %0.4f", name, rate);
+    if (base_hash) begin
+      $display("%s: target %0.4f not applied to release 1.1's hash", name, target);
+    end else if (rate < target) begin
+      fail($sformatf("%s: %0.4f writes granted per cycle, the target is %0.4f", name, rate, target));
+    end
+  endtask
+
+  task automatic measure_requester_sets();
+    real latency;
+    real flush_gap;
+    real bound;
+    latency = real'(fabric.latency_min + fabric.latency_max) / 2.0;
+    flush_gap = real'(traffic.flush_gap_min + traffic.flush_gap_max) / 2.0;
+
+    // one single-function endpoint per root port, each in a slice of its own, bounded by the tag budgets
+    bound = real'(PORTS * TAGS_PER_PORT) / (real'(TAG_BUDGET_LOOP) + latency);
+    if (real'(PORTS) / (2.0 + 1.0 / flush_gap) < bound) begin
+      bound = real'(PORTS) / (2.0 + 1.0 / flush_gap);
+    end
+    $display("FIGURE root_port_endpoints_bound %0.4f", bound);
+    traffic.clear_requesters();
+    for (int port = 0; port < PORTS; port++) begin
+      traffic.add_requester(port, routing_id(1 + port, 0, 0));
+    end
+    measure_set("root_port_endpoints_rate", 0.95 * bound);
+
+    // eight functions of one endpoint per root port
+    traffic.clear_requesters();
+    for (int port = 0; port < PORTS; port++) begin
+      for (int function_number = 0; function_number < 8; function_number++) begin
+        traffic.add_requester(port, routing_id(1 + port, 0, function_number));
+      end
+    end
+    measure_set("endpoint_functions_rate", 1.99);
+
+    // a switch below each root port, which owns buses 16p + 2 to 16p + 17, with endpoints on the first eight
+    traffic.clear_requesters();
+    for (int port = 0; port < PORTS; port++) begin
+      for (int bus = 16 * port + 2; bus < 16 * port + 10; bus++) begin
+        traffic.add_requester(port, routing_id(bus, 0, 0));
+      end
+    end
+    measure_set("switch_endpoints_rate", 1.99);
+
+    // 64 functions of one endpoint per root port, with alternative routing-ID interpretation
+    traffic.clear_requesters();
+    for (int port = 0; port < PORTS; port++) begin
+      for (int function_number = 0; function_number < 64; function_number++) begin
+        traffic.add_requester(port, ari_routing_id(1 + port, function_number));
+      end
+    end
+    measure_set("ari_functions_rate", 1.99);
   endtask
 
   // exact uncontended latencies
@@ -642,7 +728,7 @@
       for (int slice = 0; slice < SLICES; slice++) begin
         port = (slice + lane) % PORTS;
         first[slice] = new_requester(slice);
-        second[slice] = first[slice] ^ 16'h0ff0;
+        second[slice] = opposite_of(first[slice]);
         for (int index = 0; index < 4; index++) begin
           held.push_back(send(port, OPCODE_WRITE, index == lane ? first[slice] : new_requester(slice)));
         end
@@ -1266,6 +1352,9 @@
     apb_write(REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);
     check_register("MBIST_TIMEOUT", REG_MBIST_TIMEOUT, MBIST_TIMEOUT_RESET);
     check_error_registers();
+
+    // the power window of the memory-test activity ends with the run
+    $display("FIGURE power_end_ns %0.1f", $realtime);
   endtask
 
   // stuck cells in single macros
diff --git a/tb/pfp_tb.sv b/tb/pfp_tb.sv
index 59f3f83..054d859 100644
--- a/tb/pfp_tb.sv
+++ b/tb/pfp_tb.sv
@@ -713,6 +713,7 @@ module pfp_tb;
     if (!$value$plusargs("watchdog=%d", watchdog_edges)) begin
       watchdog_edges = 60000;
     end
+    pfp_bench_pkg::base_hash = $test$plusargs("hash=base");
     random = new(seed);
     scoreboard = new();
     fabric = new(random);
