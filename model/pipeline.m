-- sizes
const
  PORTS: 1;
  STREAMS: 2;
  TAGS: 2;
  SLOTS: 4;
  FLUSH_ENTRIES: 2;
  GRANT_ENTRIES: 2;
  ACK_PORTS: 2;
  TAG_COUNT: PORTS * TAGS;

-- rejected alternatives, all false for the design
  NO_FORWARD: false;
  PICK_WRITTEN_ROW: false;
  ALLOCATE_UNGRANTED: false;
  REPICK_ACKED: false;
  MATCH_NEW_ENTRY: false;

type
  port_t: 0..PORTS-1;
  stream_t: 0..STREAMS-1;
  tag_t: 0..TAG_COUNT-1;
  slot_t: 0..SLOTS-1;
  closed_t: 0..SLOTS;
  count_t: 0..TAG_COUNT;
  entry_t: 0..FLUSH_ENTRIES-1;
  tag_mask_t: array [tag_t] of boolean;
  slot_mask_t: array [slot_t] of boolean;

  -- stored record with a one-hot head, bit 0 inverted, and a thermometer of closed epochs
  record_t: record
    count: array [slot_t] of count_t;
    head_stored: slot_mask_t;
    closed: slot_mask_t;
  end;

  reference_t: record
    count: array [slot_t] of count_t;
    head: slot_t;
    closed: closed_t;
  end;

  op_kind_t: enum { NONE, WRITE, FLUSH, ACK };

  op_t: record
    kind: op_kind_t;
    port: port_t;
    stream: stream_t;
    tag: tag_t;
    slot: slot_t;
  end;

  update_t: record
    rec: record_t;
    slot: slot_t;
    drained: slot_mask_t;
  end;

  tag_state_t: enum { FREE, RESERVED, GRANTED, ACKED, PICKED };

  tag_record_t: record
    stream: stream_t;
    slot: slot_t;
  end;

  descriptor_t: record
    flush: boolean;
    stream: stream_t;
  end;

  flush_entry_t: record
    port: port_t;
    stream: stream_t;
    slot: slot_t;
    ready: boolean;
    waits: tag_mask_t;
  end;

  drain_event_t: record
    stream: stream_t;
    drained: slot_mask_t;
  end;

  forward_t: record
    stream: stream_t;
    rec: record_t;
  end;

var
-- top side
  stopped: boolean;
  tag_budget: array [port_t] of 0..TAGS;
  flush_budget: array [port_t] of 0..FLUSH_ENTRIES / PORTS;
  held: tag_mask_t;

-- slice edge
  queue_valid: array [port_t] of boolean;
  queue: array [port_t] of descriptor_t;
  ack_valid: array [0..1] of boolean;
  ack_tag: array [0..1] of tag_t;

-- arbiter and update
  last_port: port_t;
  last_was_ack: boolean;
  picker: tag_t;
  tags: array [tag_t] of tag_state_t;
  tag_table: array [tag_t] of tag_record_t;
  arbiter: op_t;
  read: op_t;
  read_data: record_t;
  stream_table: array [stream_t] of record_t;
  forward_valid: boolean;
  forward: forward_t;
  drain_valid: boolean;
  drain: drain_event_t;
  grants: 0..GRANT_ENTRIES;

-- flush queue
  entry_count: 0..FLUSH_ENTRIES;
  entries: array [entry_t] of flush_entry_t;

-- ghost reference, updated atomically in update order
  reference: array [stream_t] of reference_t;
  reference_tag: array [tag_t] of tag_record_t;

-- record encoding
function decode_head(r: record_t): slot_t;
begin
  if !r.head_stored[0] then
    return 0;
  end;
  for k: slot_t do
    if k > 0 & r.head_stored[k] then
      return k;
    end;
  end;
  error "head is not one-hot";
end;

function decode_closed(r: record_t): closed_t;
var
  n: closed_t;
begin
  n := 0;
  for k: slot_t do
    if r.closed[k] then
      assert n = k "closed epochs are not a thermometer";
      n := n + 1;
    end;
  end;
  return n;
end;

function zero_record(): record_t;
var
  r: record_t;
begin
  for k: slot_t do
    r.count[k] := 0;
    r.head_stored[k] := false;
    r.closed[k] := false;
  end;
  return r;
end;

-- update as planned, with a prefix AND cascade and a rotate
function update(r: record_t; op: op_t): update_t;
var
  u: update_t;
  head: slot_mask_t;
  open: slot_mask_t;
  youngest: slot_mask_t;
  full: boolean;
  slot: slot_t;
  run: boolean;
  drained: 0..SLOTS;
  position: slot_mask_t;
begin
  u.rec := r;
  for k: slot_t do
    if k = 0 then
      head[k] := !r.head_stored[k];
    else
      head[k] := r.head_stored[k];
    end;
  end;
  full := r.closed[SLOTS - 1];

  -- open slot is the head rotated by the closed count
  for k: slot_t do
    open[k] := false;
    youngest[k] := head[(k + 1) % SLOTS];
    for j: slot_t do
      if head[j] then
        open[k] := open[k] | (k = (j + decode_closed(r)) % SLOTS & !full);
      end;
    end;
  end;

  for k: slot_t do
    if (full & youngest[k]) | open[k] then
      slot := k;
    end;
  end;
  u.slot := slot;

  switch op.kind
  case WRITE:
    assert u.rec.count[slot] < TAG_COUNT "count overflows";
    u.rec.count[slot] := u.rec.count[slot] + 1;
  case FLUSH:
    if !full then
      for k := SLOTS - 1 to 1 by -1 do
        u.rec.closed[k] := u.rec.closed[k - 1];
      end;
      u.rec.closed[0] := true;
    end;
  case ACK:
    u.slot := op.slot;
    assert u.rec.count[op.slot] > 0 "count falls below zero";
    u.rec.count[op.slot] := u.rec.count[op.slot] - 1;
  else
    error "update without an operation";
  end;

  -- drain cascade over positions counted from the head
  run := true;
  drained := 0;
  for i: slot_t do
    for j: slot_t do
      if head[j] then
        position[i] := run & u.rec.closed[i] & u.rec.count[(j + i) % SLOTS] = 0;
      end;
    end;
    run := position[i];
    if run then
      drained := drained + 1;
    end;
  end;

  for k: slot_t do
    u.drained[k] := false;
  end;
  for j: slot_t do
    if head[j] then
      for i: slot_t do
        if position[i] then
          u.drained[(j + i) % SLOTS] := true;
        end;
      end;
      for k: slot_t do
        if k = 0 then
          u.rec.head_stored[k] := k != (j + drained) % SLOTS;
        else
          u.rec.head_stored[k] := k = (j + drained) % SLOTS;
        end;
      end;
    end;
  end;
  for i: slot_t do
    u.rec.closed[i] := i + drained < SLOTS & u.rec.closed[(i + drained) % SLOTS];
  end;

  return u;
end;

-- reference epoch rules
procedure apply_reference(op: op_t; u: update_t);
var
  slot: slot_t;
  drained: slot_mask_t;
begin
  for k: slot_t do
    drained[k] := false;
  end;

  alias r: reference[op.stream] do
    if r.closed < SLOTS then
      slot := (r.head + r.closed) % SLOTS;
    else
      slot := (r.head + SLOTS - 1) % SLOTS;
    end;

    switch op.kind
    case WRITE:
      r.count[slot] := r.count[slot] + 1;
    case FLUSH:
      if r.closed < SLOTS then
        r.closed := r.closed + 1;
      end;
    case ACK:
      assert reference_tag[op.tag].stream = op.stream "ack updates another stream";
      slot := reference_tag[op.tag].slot;
      r.count[slot] := r.count[slot] - 1;
    end;
    assert u.slot = slot "update chose another slot";
    if op.kind = WRITE then
      reference_tag[op.tag].stream := op.stream;
      reference_tag[op.tag].slot := slot;
    end;

    while r.closed > 0 & r.count[r.head] = 0 do
      drained[r.head] := true;
      r.head := (r.head + 1) % SLOTS;
      r.closed := r.closed - 1;
    end;

    assert u.drained = drained "drained slots differ from the reference";
    assert u.rec.count = r.count "counts differ from the reference";
    assert decode_head(u.rec) = r.head "head differs from the reference";
    assert decode_closed(u.rec) = r.closed "closed epochs differ from the reference";
  end;
end;

startstate "tables initialised"
begin
  undefine queue;
  undefine ack_tag;
  undefine tag_table;
  undefine arbiter;
  undefine read;
  undefine read_data;
  undefine forward;
  undefine drain;
  undefine entries;
  undefine reference_tag;

  for p: port_t do
    tag_budget[p] := TAGS;
    flush_budget[p] := FLUSH_ENTRIES / PORTS;
    queue_valid[p] := false;
  end;
  for t: tag_t do
    held[t] := false;
    tags[t] := FREE;
  end;
  for k := 0 to 1 do
    ack_valid[k] := false;
  end;
  stopped := false;
  last_port := 0;
  last_was_ack := false;
  picker := 0;
  arbiter.kind := NONE;
  read.kind := NONE;
  for s: stream_t do
    stream_table[s] := zero_record();
    for k: slot_t do
      reference[s].count[k] := 0;
    end;
    reference[s].head := 0;
    reference[s].closed := 0;
  end;
  forward_valid := false;
  drain_valid := false;
  grants := 0;
  entry_count := 0;
end;

-- allocator and picker candidates
function allocatable(state: tag_state_t): boolean;
begin
  return state = FREE | (ALLOCATE_UNGRANTED & (state = RESERVED | state = PICKED));
end;

function free_tag(p: port_t; before: array [tag_t] of tag_state_t): tag_t;
begin
  for t: tag_t do
    if t / TAGS = p & allocatable(before[t]) then
      return t;
    end;
  end;
  return TAG_COUNT - 1;
end;

function has_free_tag(p: port_t; before: array [tag_t] of tag_state_t): boolean;
begin
  return exists t: tag_t do t / TAGS = p & allocatable(before[t]) end;
end;

-- environment of one cycle
function arrival_port(a: 0..PORTS*2*STREAMS): port_t;
begin
  return (a - 1) / (2 * STREAMS);
end;

function arrival_flush(a: 0..PORTS*2*STREAMS): boolean;
begin
  return ((a - 1) / STREAMS) % 2 = 1;
end;

function arrival_stream(a: 0..PORTS*2*STREAMS): stream_t;
begin
  return (a - 1) % STREAMS;
end;

ruleset arrival: 0..PORTS*2*STREAMS; first: 0..TAG_COUNT; second: 0..TAG_COUNT; stall: boolean do
  rule "clock"
    (arrival = 0 |
      (!stopped & !queue_valid[arrival_port(arrival)] &
        (arrival_flush(arrival) -> flush_budget[arrival_port(arrival)] > 0) &
        (!arrival_flush(arrival) -> tag_budget[arrival_port(arrival)] > 0))) &
    (first = TAG_COUNT | ACK_PORTS = 1 -> second = TAG_COUNT) &
    (first != TAG_COUNT -> held[first]) &
    (stopped -> !stall & (second != TAG_COUNT -> held[second] & second != first)) &
    (stopped & exists t: tag_t do held[t] end -> first != TAG_COUNT)
  ==>
  var
    before: array [tag_t] of tag_state_t;
    grants_before: 0..GRANT_ENTRIES;
    rec: record_t;
    u: update_t;
    row_written: boolean;
    row: stream_t;
    old_drain_valid: boolean;
    old_drain: drain_event_t;
    tag_row_written: boolean;
    tag_row: port_t;
    done: boolean;
    e: entry_t;
    in_flight: 0..2;
    descriptor_ready: boolean;
    ack_ready: boolean;
    port: port_t;
    candidate: tag_t;
    p: port_t;
    t: tag_t;
  begin
    before := tags;
    grants_before := grants;
    old_drain_valid := drain_valid;
    old_drain := drain;

    in_flight := 0;
    if arbiter.kind = WRITE then
      in_flight := in_flight + 1;
    end;
    if read.kind = WRITE then
      in_flight := in_flight + 1;
    end;

    -- oldest ready entry completes
    if !stall then
      done := false;
      for i: entry_t do
        if done then
          if i < entry_count then
            entries[i - 1] := entries[i];
          end;
        elsif i < entry_count & entries[i].ready then
          assert !(exists w: tag_t do entries[i].waits[w] end) "completion before its writes are acked";
          flush_budget[entries[i].port] := flush_budget[entries[i].port] + 1;
          done := true;
        end;
      end;
      if done then
        entry_count := entry_count - 1;
        undefine entries[entry_count];
      end;
    end;

    -- drain event of the previous update against every entry
    if drain_valid then
      for i: entry_t do
        if i < entry_count then
          if entries[i].stream = drain.stream & drain.drained[entries[i].slot] then
            entries[i].ready := true;
          end;
        end;
      end;
    end;

    -- acked-tag set, ack0 before ack1
    for k := 0 to 1 do
      if ack_valid[k] then
        if tags[ack_tag[k]] = GRANTED then
          tags[ack_tag[k]] := ACKED;
          for i: entry_t do
            if i < entry_count then
              entries[i].waits[ack_tag[k]] := false;
            end;
          end;
        end;
      end;
    end;

    -- update with the forward register
    row_written := false;
    tag_row_written := false;
    if read.kind = NONE then
      forward_valid := false;
      drain_valid := false;
      undefine forward;
      undefine drain;
    else
      if forward_valid & forward.stream = read.stream & !NO_FORWARD then
        rec := forward.rec;
      else
        rec := read_data;
        for k: slot_t do
          assert !isundefined(rec.count[k]) "update uses an undefined stream-table read";
        end;
      end;
      u := update(rec, read);
      apply_reference(read, u);

      stream_table[read.stream] := u.rec;
      row_written := true;
      row := read.stream;
      forward_valid := true;
      forward.stream := read.stream;
      forward.rec := u.rec;
      drain_valid := true;
      drain.stream := read.stream;
      drain.drained := u.drained;

      switch read.kind
      case WRITE:
        assert before[read.tag] = RESERVED "write updates a tag that it does not own";
        tags[read.tag] := GRANTED;
        tag_table[read.tag].stream := read.stream;
        tag_table[read.tag].slot := u.slot;
        tag_row_written := true;
        tag_row := read.tag / TAGS;
        held[read.tag] := true;
        grants := grants + 1;
      case FLUSH:
        assert entry_count < FLUSH_ENTRIES "flush queue overflows";
        e := entry_count;
        entry_count := entry_count + 1;
        alias entry: entries[e] do
          entry.port := read.port;
          entry.stream := read.stream;
          entry.slot := u.slot;
          entry.ready := false;
          if MATCH_NEW_ENTRY & old_drain_valid then
            entry.ready := old_drain.stream = read.stream & old_drain.drained[u.slot];
          end;
          for w: tag_t do
            entry.waits[w] := tags[w] = GRANTED & reference_tag[w].stream = read.stream;
          end;
        end;
      case ACK:
        assert before[read.tag] = PICKED | (REPICK_ACKED & before[read.tag] = ACKED) "ack updates a tag that it does not own";
        tags[read.tag] := FREE;
        undefine tag_table[read.tag];
        undefine reference_tag[read.tag];
        assert tag_budget[read.tag / TAGS] < TAGS "tag credit overflows";
        tag_budget[read.tag / TAGS] := tag_budget[read.tag / TAGS] + 1;
      end;
    end;

    -- stream-table read, undefined for the row written at this edge
    read := arbiter;
    if arbiter.kind = NONE then
      undefine read_data;
    elsif row_written & arbiter.stream = row then
      undefine read_data;
    else
      read_data := stream_table[arbiter.stream];
    end;

    -- arbiter takes a descriptor or an ack, alternating when both wait
    descriptor_ready := false;
    for i := 1 to PORTS do
      p := (last_port + i) % PORTS;
      if !descriptor_ready & queue_valid[p] then
        if queue[p].flush then
          descriptor_ready := true;
          port := p;
        else
          assert has_free_tag(p, before) "write waits in the slice for a tag";
          if grants_before + in_flight < GRANT_ENTRIES then
            descriptor_ready := true;
            port := p;
          end;
        end;
      end;
    end;

    ack_ready := false;
    for i := 0 to TAG_COUNT - 1 do
      t := (picker + i) % TAG_COUNT;
      if !ack_ready & before[t] = ACKED then
        if PICK_WRITTEN_ROW | !tag_row_written | t / TAGS != tag_row then
          ack_ready := true;
          candidate := t;
        end;
      end;
    end;

    undefine arbiter;
    if ack_ready & (!descriptor_ready | !last_was_ack) then
      arbiter.kind := ACK;
      arbiter.tag := candidate;
      if tag_row_written & candidate / TAGS = tag_row then
        undefine arbiter.stream;
        undefine arbiter.slot;
      else
        arbiter.stream := tag_table[candidate].stream;
        arbiter.slot := tag_table[candidate].slot;
      end;
      if !REPICK_ACKED then
        tags[candidate] := PICKED;
      end;
      picker := (candidate + 1) % TAG_COUNT;
      last_was_ack := true;
    elsif descriptor_ready then
      arbiter.port := port;
      arbiter.stream := queue[port].stream;
      if queue[port].flush then
        arbiter.kind := FLUSH;
      else
        arbiter.kind := WRITE;
        t := free_tag(port, before);
        assert tags[t] = FREE "tag owned by two writes";
        tags[t] := RESERVED;
        arbiter.tag := t;
      end;
      queue_valid[port] := false;
      undefine queue[port];
      last_port := port;
      last_was_ack := false;
    else
      arbiter.kind := NONE;
    end;

    -- grant leaves for the top unless its buffer is full
    if grants_before > 0 & !stall then
      grants := grants - 1;
    end;

    -- acks from the fabric
    for k := 0 to 1 do
      ack_valid[k] := false;
      undefine ack_tag[k];
    end;
    if first != TAG_COUNT then
      ack_valid[0] := true;
      ack_tag[0] := first;
      held[first] := false;
    end;
    if second != TAG_COUNT then
      ack_valid[1] := true;
      ack_tag[1] := second;
      held[second] := false;
    end;

    -- descriptor from the top, within its budgets
    if arrival != 0 then
      p := arrival_port(arrival);
      queue_valid[p] := true;
      queue[p].flush := arrival_flush(arrival);
      queue[p].stream := arrival_stream(arrival);
      if arrival_flush(arrival) then
        flush_budget[p] := flush_budget[p] - 1;
      else
        tag_budget[p] := tag_budget[p] - 1;
      end;
    end;
  end;
end;

-- once the top stops and the fabric acks, the slice must drain
function idle(): boolean;
begin
  return
    forall p: port_t do !queue_valid[p] end &
    arbiter.kind = NONE & read.kind = NONE &
    !ack_valid[0] & !ack_valid[1] &
    forall t: tag_t do tags[t] = FREE end &
    entry_count = 0 &
    grants = 0;
end;

rule "top stops sending"
  !stopped
==>
begin
  stopped := true;
end;

rule "top starts again once the slice is idle"
  stopped & idle()
==>
begin
  stopped := false;
end;

-- collisions that must be reached where the sizes allow them
cover "an update takes the forward register"
  read.kind != NONE & forward_valid & forward.stream = read.stream;

cover "a stream-table read meets the write of its row"
  read.kind != NONE & isundefined(read_data.count[0]);

cover "an update leaves the forward register for another stream"
  STREAMS = 1 |
  (read.kind != NONE & forward_valid & forward.stream != read.stream);

cover "an acked tag shares the row that the update writes"
  TAGS = 1 |
  (read.kind = WRITE &
    exists t: tag_t do tags[t] = ACKED & t / TAGS = read.tag / TAGS end);

cover "both ack ports carry one tag"
  ACK_PORTS = 1 |
  (ack_valid[0] & ack_valid[1] & ack_tag[0] = ack_tag[1]);

cover "a descriptor and an ack wait for the update slot together"
  (exists p: port_t do queue_valid[p] end) &
  exists t: tag_t do tags[t] = ACKED end;

cover "the flush queue is full and waiting"
  entry_count = FLUSH_ENTRIES &
  forall e: entry_t do !entries[e].ready end;

cover "a write joins a full ring"
  FLUSH_ENTRIES < SLOTS | TAGS = 1 |
  (read.kind = WRITE & reference[read.stream].closed = SLOTS);

cover "a flush waits on a full ring"
  FLUSH_ENTRIES <= SLOTS |
  (read.kind = FLUSH & reference[read.stream].closed = SLOTS);
