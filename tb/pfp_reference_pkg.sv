package pfp_reference_pkg;

  import pfp_bench_pkg::*;

  class pfp_reference;

    // run settings
    bit exact_grant;
    bit exact_flush;
    bit exact_tags;
    int exact_slack;
    int grant_limit;
    int flush_limit;

    int errors;
    int error_limit;
    longint now;
    int requests;

    pfp_request by_handle[PORTS][HANDLES];
    pfp_request tag_owner[TAGS];
    longint tag_acked[TAGS];
    logic [63:0] granted_since_free[SLICES * PORTS];

    // writes and flushes of each stream on each port, for the completion rule
    int write_count[STREAMS * PORTS];
    int acked_prefix[STREAMS * PORTS];
    pfp_request stream_writes[STREAMS * PORTS][$];
    pfp_request stream_flushes[STREAMS * PORTS][$];

    // grant order of each requester on each port
    pfp_request ungranted[int][$];

    // liveness
    pfp_request grant_watch[$];
    pfp_request flush_watch[$];

    // epoch rings, used where the update order is known
    int ring_head[STREAMS];
    int ring_closed[STREAMS];
    int ring_count[STREAMS][4];
    pfp_request ring_waiting[STREAMS][$];

    int pending_grants;
    int outstanding_tags;
    int open_flushes;

    longint writes_accepted;
    longint flushes_accepted;
    longint malformed_accepted;
    longint grants;
    longint completions;
    longint acks_applied;
    longint acks_dropped;

    int grant_latency_min;
    int grant_latency_max;
    int flush_latency_min;
    int flush_latency_max;
    int empty_flush_latency_min;
    int empty_flush_latency_max;

    // expected error registers
    bit ack_error_seen;
    int ack_error_count;
    logic [10:0] ack_error_tag;
    bit desc_error_seen;
    int desc_error_count;
    logic [1:0] desc_error_port;
    logic [11:0] desc_error_handle;

    function new();
      exact_grant = 1'b0;
      exact_flush = 1'b0;
      exact_tags = 1'b0;
      exact_slack = 0;
      grant_limit = 0;
      flush_limit = 0;
      errors = 0;
      error_limit = 20;
      now = 0;
      requests = 0;
      grant_latency_min = 1 << 30;
      grant_latency_max = 0;
      flush_latency_min = 1 << 30;
      flush_latency_max = 0;
      empty_flush_latency_min = 1 << 30;
      empty_flush_latency_max = 0;
      writes_accepted = 0;
      flushes_accepted = 0;
      malformed_accepted = 0;
      grants = 0;
      completions = 0;
      acks_applied = 0;
      acks_dropped = 0;
      reset_tracking();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR edge %0d: %s", now, message);
      end
    endfunction

    // a core reset discards all tracking and clears every register
    function void reset_tracking();
      for (int port = 0; port < PORTS; port++) begin
        for (int handle = 0; handle < HANDLES; handle++) begin
          by_handle[port][handle] = null;
        end
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_owner[tag] = null;
        tag_acked[tag] = -1;
      end
      for (int index = 0; index < SLICES * PORTS; index++) begin
        granted_since_free[index] = 64'd0;
      end
      for (int key = 0; key < STREAMS * PORTS; key++) begin
        write_count[key] = 0;
        acked_prefix[key] = 0;
        stream_writes[key].delete();
        stream_flushes[key].delete();
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        ring_head[stream] = 0;
        ring_closed[stream] = 0;
        for (int slot = 0; slot < 4; slot++) begin
          ring_count[stream][slot] = 0;
        end
        ring_waiting[stream].delete();
      end
      ungranted.delete();
      grant_watch.delete();
      flush_watch.delete();
      pending_grants = 0;
      outstanding_tags = 0;
      open_flushes = 0;
      clear_errors();
    endfunction

    function void clear_errors();
      ack_error_seen = 1'b0;
      ack_error_count = 0;
      ack_error_tag = 11'd0;
      desc_error_seen = 1'b0;
      desc_error_count = 0;
      desc_error_port = 2'd0;
      desc_error_handle = 12'd0;
    endfunction

    // every tag not outstanding is free once the block has been quiet
    function void settle_tags();
      for (int index = 0; index < SLICES * PORTS; index++) begin
        granted_since_free[index] = 64'd0;
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_owner[tag] != null) begin
          granted_since_free[tag >> 6][tag % 64] = 1'b1;
        end
      end
    endfunction

    function bit idle();
      return pending_grants == 0 && outstanding_tags == 0 && open_flushes == 0;
    endfunction

    function bit handle_free(int port, logic [11:0] handle);
      return by_handle[port][handle] == null;
    endfunction

    function logic [31:0] ack_error_value();
      logic [31:0] value;
      value = 32'd0;
      value[31] = ack_error_seen;
      value[27:16] = 12'(ack_error_count);
      value[10:0] = ack_error_tag;
      return value;
    endfunction

    function logic [31:0] desc_error_value();
      logic [31:0] value;
      value = 32'd0;
      value[31] = desc_error_seen;
      value[27:20] = 8'(desc_error_count);
      value[17:16] = desc_error_port;
      value[15:4] = desc_error_handle;
      return value;
    endfunction

    function void log_ack_error(logic [10:0] tag);
      if (!ack_error_seen) begin
        ack_error_seen = 1'b1;
        ack_error_tag = tag;
      end
      if (ack_error_count < 4095) begin
        ack_error_count++;
      end
    endfunction

    function void log_desc_error(int port, logic [11:0] handle);
      if (!desc_error_seen) begin
        desc_error_seen = 1'b1;
        desc_error_port = 2'(port);
        desc_error_handle = handle;
      end
      if (desc_error_count < 255) begin
        desc_error_count++;
      end
    endfunction

    // descriptor taken at this edge, with the writes of an edge passed before its flushes
    function void accept(pfp_request request, longint at_edge);
      int rule;
      int key;
      now = at_edge;
      requests++;
      request.number = requests;
      request.accept_edge = at_edge;
      rule = rule_key(request);
      if (by_handle[request.port][request.handle] != null) begin
        fail($sformatf("bench reused handle 0x%03h on port %0d", request.handle, request.port));
      end
      by_handle[request.port][request.handle] = request;
      if (request.kind == KIND_WRITE) begin
        request.position_in_stream = write_count[rule];
        write_count[rule]++;
        stream_writes[rule].push_back(request);
        key = request.port * 65536 + int'(request.requester);
        ungranted[key].push_back(request);
        grant_watch.push_back(request);
        pending_grants++;
        writes_accepted++;
        if (exact_flush) begin
          ring_write(request);
        end
      end else begin
        request.bound = write_count[rule];
        open_flushes++;
        if (request.kind == KIND_MALFORMED) begin
          malformed_accepted++;
          log_desc_error(request.port, request.handle);
        end else begin
          flushes_accepted++;
        end
        if (acked_prefix[rule] >= request.bound) begin
          request.ready_edge = at_edge;
          request.waited = 1'b0;
          flush_watch.push_back(request);
        end else begin
          stream_flushes[rule].push_back(request);
        end
        if (exact_flush) begin
          ring_flush(request, at_edge);
        end
      end
    endfunction

    // ack sampled at this edge, giving the write that it completes or null where the block must drop it
    function pfp_request ack(int ack_port, logic [10:0] tag, longint at_edge, bit in_reset, bit logged);
      pfp_request write;
      now = at_edge;
      if (in_reset) begin
        return null;
      end
      write = tag_owner[tag];
      if (write == null) begin
        acks_dropped++;
        if (logged) begin
          log_ack_error(tag);
        end
        return null;
      end
      tag_owner[tag] = null;
      tag_acked[tag] = at_edge;
      write.ack_edge = at_edge;
      write.ack_port = ack_port;
      outstanding_tags--;
      acks_applied++;
      advance(rule_key(write), at_edge);
      if (exact_flush) begin
        ring_ack(write, at_edge);
      end
      return write;
    endfunction

    // a flush waits for the earlier writes of its stream on its own port, where each requester sits
    function int rule_key(pfp_request request);
      return int'(request.stream) * PORTS + request.port;
    endfunction

    // moves the acknowledged prefix of a stream and port and releases the flushes that it covers
    function void advance(int rule, longint at_edge);
      pfp_request flush;
      while (stream_writes[rule].size() > 0 && stream_writes[rule][0].ack_edge >= 0) begin
        void'(stream_writes[rule].pop_front());
        acked_prefix[rule]++;
      end
      while (stream_flushes[rule].size() > 0 && stream_flushes[rule][0].bound <= acked_prefix[rule]) begin
        flush = stream_flushes[rule].pop_front();
        flush.ready_edge = at_edge;
        flush.waited = 1'b1;
        if (flush.complete_edge < 0) begin
          flush_watch.push_back(flush);
        end
      end
    endfunction

    function pfp_request grant(int port, logic [10:0] tag, logic [11:0] handle, longint at_edge);
      pfp_request write;
      pfp_request waiting[$];
      int key;
      int latency;
      int budget;
      int index;
      int lowest;
      now = at_edge;
      write = by_handle[port][handle];
      if (write == null || write.kind != KIND_WRITE) begin
        fail($sformatf("port %0d: grant of tag 0x%03h for handle 0x%03h, which has no write waiting for a grant", port, tag, handle));
        return null;
      end
      by_handle[port][handle] = null;
      pending_grants--;
      grants++;
      write.tag = int'(tag);
      write.grant_edge = at_edge;
      if (int'(tag[7:6]) != port) begin
        fail($sformatf("port %0d: %s granted tag 0x%03h of port %0d", port, write.describe(), tag, tag[7:6]));
      end
      if (int'(tag[10:8]) != write.slice) begin
        fail($sformatf("port %0d: %s granted tag 0x%03h of slice %0d, its stream is in slice %0d", port, write.describe(), tag, tag[10:8], write.slice));
      end
      key = port * 65536 + int'(write.requester);
      if (ungranted[key].size() == 0 || ungranted[key][0] != write) begin
        fail($sformatf("port %0d: %s granted before an earlier write of its requester", port, write.describe()));
        waiting = ungranted[key];
        foreach (waiting[position]) begin
          if (waiting[position] == write) begin
            waiting.delete(position);
            break;
          end
        end
        ungranted[key] = waiting;
      end else begin
        void'(ungranted[key].pop_front());
      end
      latency = int'(at_edge - write.accept_edge);
      if (latency < grant_latency_min) begin
        grant_latency_min = latency;
      end
      if (latency > grant_latency_max) begin
        grant_latency_max = latency;
      end
      if (latency < GRANT_LATENCY) begin
        fail($sformatf("%s granted after %0d cycles, faster than the descriptor pipeline", write.describe(), latency));
      end else if (exact_grant && latency != GRANT_LATENCY) begin
        fail($sformatf("%s granted after %0d cycles without contention, expected %0d", write.describe(), latency, GRANT_LATENCY));
      end
      if (tag_owner[tag] != null) begin
        fail($sformatf("tag 0x%03h granted to %s while %s still holds it", tag, write.describe(), tag_owner[tag].describe()));
      end else if (tag_acked[tag] >= 0 && at_edge < tag_acked[tag] + TAG_REUSE_MIN) begin
        fail($sformatf("tag 0x%03h granted again %0d cycles after its ack", tag, at_edge - tag_acked[tag]));
      end
      budget = int'(tag[10:6]);
      index = int'(tag[5:0]);
      lowest = 64;
      for (int candidate = 0; candidate < 64; candidate++) begin
        if (!granted_since_free[budget][candidate]) begin
          lowest = candidate;
          break;
        end
      end
      if (index > lowest) begin
        fail($sformatf("%s granted tag index %0d while index %0d of its port and slice was free", write.describe(), index, lowest));
      end
      if (exact_tags) begin
        lowest = 64;
        for (int candidate = 0; candidate < 64; candidate++) begin
          if (tag_owner[(budget << 6) + candidate] == null) begin
            lowest = candidate;
            break;
          end
        end
        if (index != lowest) begin
          fail($sformatf("%s granted tag index %0d, the lowest free index is %0d", write.describe(), index, lowest));
        end
      end
      granted_since_free[budget][index] = 1'b1;
      if (tag_owner[tag] == null) begin
        outstanding_tags++;
      end
      tag_owner[tag] = write;
      return write;
    endfunction

    function void complete(int port, logic [11:0] handle, logic [1:0] status, longint at_edge);
      pfp_request flush;
      logic [1:0] expected;
      int latency;
      int lateness;
      now = at_edge;
      flush = by_handle[port][handle];
      if (flush == null || flush.kind == KIND_WRITE) begin
        fail($sformatf("port %0d: completion of handle 0x%03h, which has no flush waiting", port, handle));
        return;
      end
      by_handle[port][handle] = null;
      open_flushes--;
      completions++;
      flush.complete_edge = at_edge;
      flush.status = status;
      expected = (flush.kind == KIND_MALFORMED) ? 2'd1 : 2'd0;
      if (status != expected) begin
        fail($sformatf("%s completed with status %0d, expected %0d", flush.describe(), status, expected));
      end
      if (flush.ready_edge < 0) begin
        fail($sformatf("%s completed before %0d earlier writes of its stream and port were acknowledged, the oldest %s",
                       flush.describe(), flush.bound - acked_prefix[rule_key(flush)], oldest_open_write(flush)));
        return;
      end
      latency = int'(at_edge - flush.ready_edge);
      if (latency < FLUSH_LATENCY) begin
        fail($sformatf("%s completed %0d cycles after its last needed ack or its acceptance, faster than the pipeline",
                       flush.describe(), latency));
      end
      if (flush.waited) begin
        if (latency < flush_latency_min) begin
          flush_latency_min = latency;
        end
        if (latency > flush_latency_max) begin
          flush_latency_max = latency;
        end
      end else begin
        if (latency < empty_flush_latency_min) begin
          empty_flush_latency_min = latency;
        end
        if (latency > empty_flush_latency_max) begin
          empty_flush_latency_max = latency;
        end
      end
      if (exact_flush) begin
        if (flush.predicted_edge < 0) begin
          fail($sformatf("%s completed while the epoch model still holds its epoch open", flush.describe()));
        end else begin
          lateness = int'(at_edge - flush.predicted_edge);
          if (lateness < 0 || lateness > 3 * (flush.burst - 1) + exact_slack) begin
            fail($sformatf("%s completed at edge %0d, the epoch model drains it for edge %0d (%0d completions together)",
                           flush.describe(), at_edge, flush.predicted_edge, flush.burst));
          end
        end
      end
    endfunction

    function string oldest_open_write(pfp_request flush);
      pfp_request writes[$];
      writes = stream_writes[rule_key(flush)];
      foreach (writes[position]) begin
        if (writes[position].ack_edge < 0) begin
          return $sformatf("%s, tag 0x%03h granted at edge %0d", writes[position].describe(), writes[position].tag,
                           writes[position].grant_edge);
        end
      end
      return "not found";
    endfunction

    function void check_liveness(longint at_edge);
      now = at_edge;
      while (grant_watch.size() > 0 && grant_watch[0].grant_edge >= 0) begin
        void'(grant_watch.pop_front());
      end
      if (grant_limit > 0 && grant_watch.size() > 0 && at_edge - grant_watch[0].accept_edge > grant_limit) begin
        fail($sformatf("%s has had no grant for %0d cycles", grant_watch[0].describe(), grant_limit));
        void'(grant_watch.pop_front());
      end
      while (flush_watch.size() > 0 && flush_watch[0].complete_edge >= 0) begin
        void'(flush_watch.pop_front());
      end
      if (flush_limit > 0 && flush_watch.size() > 0 && at_edge - flush_watch[0].ready_edge > flush_limit) begin
        fail($sformatf("%s not completed %0d cycles after its stream's writes were acknowledged", flush_watch[0].describe(), flush_limit));
        void'(flush_watch.pop_front());
      end
    endfunction

    // lists whatever is still open at the end of a run
    function void report_open();
      int shown;
      shown = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int handle = 0; handle < HANDLES; handle++) begin
          if (by_handle[port][handle] != null) begin
            if (shown < 8) begin
              fail($sformatf("%s never got its %s", by_handle[port][handle].describe(),
                             by_handle[port][handle].kind == KIND_WRITE ? "grant" : "completion"));
            end
            shown++;
          end
        end
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_owner[tag] != null) begin
          if (shown < 8) begin
            fail($sformatf("tag 0x%03h of %s never acknowledged", tag, tag_owner[tag].describe()));
          end
          shown++;
        end
      end
      if (shown > 8) begin
        fail($sformatf("%0d requests and tags open in all", shown));
      end
    endfunction

    // epoch rings, applied in the order of the updates
    function void ring_write(pfp_request write);
      int stream;
      int slot;
      stream = int'(write.stream);
      if (ring_closed[stream] < 4) begin
        slot = (ring_head[stream] + ring_closed[stream]) % 4;
      end else begin
        slot = (ring_head[stream] + 3) % 4;
      end
      ring_count[stream][slot]++;
      write.slot = slot;
    endfunction

    function void ring_flush(pfp_request flush, longint at_edge);
      int stream;
      int slot;
      stream = int'(flush.stream);
      if (ring_closed[stream] < 4) begin
        slot = (ring_head[stream] + ring_closed[stream]) % 4;
        ring_closed[stream]++;
      end else begin
        slot = (ring_head[stream] + 3) % 4;
      end
      flush.slot = slot;
      ring_waiting[stream].push_back(flush);
      ring_drain(stream, at_edge);
    endfunction

    function void ring_ack(pfp_request write, longint at_edge);
      int stream;
      stream = int'(write.stream);
      if (ring_count[stream][write.slot] > 0) begin
        ring_count[stream][write.slot]--;
      end
      ring_drain(stream, at_edge);
    endfunction

    function void ring_drain(int stream, longint at_edge);
      logic [3:0] drained;
      pfp_request released[$];
      pfp_request kept[$];
      drained = 4'd0;
      while (ring_closed[stream] > 0 && ring_count[stream][ring_head[stream]] == 0) begin
        drained[ring_head[stream]] = 1'b1;
        ring_head[stream] = (ring_head[stream] + 1) % 4;
        ring_closed[stream]--;
      end
      if (drained == 4'd0) begin
        return;
      end
      for (int position = 0; position < ring_waiting[stream].size(); position++) begin
        if (drained[ring_waiting[stream][position].slot]) begin
          released.push_back(ring_waiting[stream][position]);
        end else begin
          kept.push_back(ring_waiting[stream][position]);
        end
      end
      ring_waiting[stream] = kept;
      foreach (released[position]) begin
        released[position].predicted_edge = at_edge + FLUSH_LATENCY;
        released[position].burst = released.size();
      end
    endfunction

  endclass

endpackage
