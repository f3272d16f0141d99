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
 
diff --git a/tb/pfp_bench_pkg.sv b/tb/pfp_bench_pkg.sv
index 3827b68..9d74cef 100644
--- a/tb/pfp_bench_pkg.sv
+++ b/tb/pfp_bench_pkg.sv
@@ -49,9 +49,17 @@ package pfp_bench_pkg;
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
@@ -62,19 +70,33 @@ package pfp_bench_pkg;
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
   endfunction
 
   function automatic logic [63:0] make_descriptor(logic [3:0] opcode, logic [11:0] handle, logic [15:0] requester, logic [31:0] reserved);
diff --git a/tb/pfp_runs.svh b/tb/pfp_runs.svh
index 650636a..742cb6c 100644
--- a/tb/pfp_runs.svh
+++ b/tb/pfp_runs.svh
@@ -642,7 +642,7 @@
       for (int slice = 0; slice < SLICES; slice++) begin
         port = (slice + lane) % PORTS;
         first[slice] = new_requester(slice);
-        second[slice] = first[slice] ^ 16'h0ff0;
+        second[slice] = opposite_of(first[slice]);
         for (int index = 0; index < 4; index++) begin
           held.push_back(send(port, OPCODE_WRITE, index == lane ? first[slice] : new_requester(slice)));
         end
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
