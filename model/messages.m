-- sizes
const
  PORTS: 2;
  SLICES: 2;
  TAGS: 2;
  SLOTS: 4;
  WINDOW: 3;
  INGRESS_DEPTH: 2;
  QUEUE_ENTRIES: 1;
  FLUSH_ENTRIES: 1;
  HANDLES: 2;

-- a stricter check and two rejected alternatives, all false for the design
  ACCEPT_ORDER: false;
  SHARED_TAGS: false;
  STRAY_ON_GRANTED: false;

type
  port_t: scalarset(PORTS);
  slice_t: scalarset(SLICES);
  index_t: 0..TAGS-1;
  age_t: 0..SLOTS-1;
  closed_t: 0..SLOTS;
  count_t: 0..PORTS*TAGS;
  handle_t: 0..HANDLES-1;
  window_t: 0..WINDOW;
  kind_t: enum { WRITE, FLUSH };
  waiters_t: array [port_t] of array [handle_t] of boolean;

  tag_t: record
    port: port_t;
    index: index_t;
  end;

  descriptor_t: record
    kind: kind_t;
    slice: slice_t;
    handle: handle_t;
    waiters: waiters_t;
  end;

  pending_t: record
    slice: slice_t;
    granted: boolean;
    tag: tag_t;
  end;

  root_port_t: record
    outstanding: window_t;
    ingress: array [0..INGRESS_DEPTH-1] of descriptor_t;
    ingress_count: 0..INGRESS_DEPTH;
    queue_budget: array [slice_t] of 0..QUEUE_ENTRIES;
    tag_budget: array [slice_t] of 0..TAGS;
    flush_budget: array [slice_t] of 0..FLUSH_ENTRIES;
    pending: array [0..WINDOW-1] of pending_t;
    pending_count: window_t;
    open: array [handle_t] of boolean;
  end;

  tag_state_t: enum { FREE, GRANTED, ACKED };

  tag_record_t: record
    state: tag_state_t;
    port: port_t;
    age: age_t;
  end;

  flush_entry_t: record
    age: age_t;
    handle: handle_t;
  end;

  slice_state_t: record
    queue: array [port_t] of array [0..QUEUE_ENTRIES-1] of descriptor_t;
    queue_count: array [port_t] of 0..QUEUE_ENTRIES;
    count: array [age_t] of count_t;
    closed: closed_t;
    tags: array [port_t] of array [index_t] of tag_record_t;
    flushes: array [port_t] of array [0..FLUSH_ENTRIES-1] of flush_entry_t;
    flush_count: array [port_t] of 0..FLUSH_ENTRIES;
  end;

var
  pcie_order: boolean;
  stopped: boolean;
  ports: array [port_t] of root_port_t;
  slices: array [slice_t] of slice_state_t;
  in_flight: array [slice_t] of array [port_t] of array [index_t] of boolean;

-- ghost record of the writes that the fabric has not yet acked
  live: array [slice_t] of array [port_t] of array [index_t] of boolean;
  writer: array [slice_t] of array [port_t] of array [index_t] of port_t;
  waiters: array [slice_t] of array [port_t] of array [index_t] of waiters_t;

-- ghost marks for a new flush (p, h) of slice s on every earlier write
procedure mark_waiters(p: port_t; h: handle_t; s: slice_t);
begin
  for q: port_t do
    if ACCEPT_ORDER | q = p then
      for i := 0 to INGRESS_DEPTH - 1 do
        if i < ports[q].ingress_count then
          if ports[q].ingress[i].kind = WRITE & ports[q].ingress[i].slice = s then
            ports[q].ingress[i].waiters[p][h] := true;
          end;
        end;
      end;

      for i := 0 to QUEUE_ENTRIES - 1 do
        if i < slices[s].queue_count[q] then
          if slices[s].queue[q][i].kind = WRITE then
            slices[s].queue[q][i].waiters[p][h] := true;
          end;
        end;
      end;
    end;
  end;

  for q: port_t do
    for i: index_t do
      if live[s][q][i] then
        if ACCEPT_ORDER | writer[s][q][i] = p then
          waiters[s][q][i][p][h] := true;
        end;
      end;
    end;
  end;
end;

-- ghost marks for every write that the slice took before the flush
procedure mark_taken(p: port_t; h: handle_t; s: slice_t);
begin
  for q: port_t do
    for i: index_t do
      if live[s][q][i] then
        waiters[s][q][i][p][h] := true;
      end;
    end;
  end;
end;

-- ghost check that flush (p, h) still waits for a write
function waits(p: port_t; h: handle_t): boolean;
begin
  for q: port_t do
    for i := 0 to INGRESS_DEPTH - 1 do
      if i < ports[q].ingress_count then
        if ports[q].ingress[i].kind = WRITE then
          if ports[q].ingress[i].waiters[p][h] then
            return true;
          end;
        end;
      end;
    end;
  end;

  for s: slice_t do
    for q: port_t do
      for i := 0 to QUEUE_ENTRIES - 1 do
        if i < slices[s].queue_count[q] then
          if slices[s].queue[q][i].kind = WRITE then
            if slices[s].queue[q][i].waiters[p][h] then
              return true;
            end;
          end;
        end;
      end;

      for i: index_t do
        if live[s][q][i] then
          if waiters[s][q][i][p][h] then
            return true;
          end;
        end;
      end;
    end;
  end;

  return false;
end;

-- completion, taken by the root port at once
procedure complete(s: slice_t; p: port_t; h: handle_t);
begin
  assert ports[p].flush_budget[s] < FLUSH_ENTRIES "flush credit overflows";
  ports[p].flush_budget[s] := ports[p].flush_budget[s] + 1;

  assert ports[p].open[h] "completion for no waiting flush";
  assert !waits(p, h) "completion before an earlier write is durable";
  ports[p].open[h] := false;
  ports[p].outstanding := ports[p].outstanding - 1;
end;

-- drain cascade, with ages counted from the head slot
procedure drain(s: slice_t);
var
  n: 0..FLUSH_ENTRIES;
begin
  alias slice: slices[s] do
    while slice.closed > 0 & slice.count[0] = 0 do
      for k: age_t do
        if k + 1 < SLOTS then
          slice.count[k] := slice.count[k + 1];
        else
          slice.count[k] := 0;
        end;
      end;
      slice.closed := slice.closed - 1;

      for q: port_t do
        for i: index_t do
          if slice.tags[q][i].state != FREE then
            slice.tags[q][i].age := slice.tags[q][i].age - 1;
          end;
        end;
      end;

      for p: port_t do
        n := 0;
        for e := 0 to FLUSH_ENTRIES - 1 do
          if e < slice.flush_count[p] then
            if slice.flushes[p][e].age = 0 then
              complete(s, p, slice.flushes[p][e].handle);
            else
              slice.flushes[p][n].age := slice.flushes[p][e].age - 1;
              slice.flushes[p][n].handle := slice.flushes[p][e].handle;
              n := n + 1;
            end;
          end;
        end;
        for e := 0 to FLUSH_ENTRIES - 1 do
          if e >= n then
            undefine slice.flushes[p][e];
          end;
        end;
        slice.flush_count[p] := n;
      end;
    end;
  end;
end;

-- counts equal the writes that hold a tag of each slot
procedure check_counts(s: slice_t);
var
  n: count_t;
begin
  for k: age_t do
    n := 0;
    for q: port_t do
      for i: index_t do
        if slices[s].tags[q][i].state != FREE then
          if slices[s].tags[q][i].age = k then
            n := n + 1;
          end;
        end;
      end;
    end;
    assert slices[s].count[k] = n "count differs from its writes";
    assert k <= slices[s].closed | slices[s].count[k] = 0 "count above the open slot";
  end;
end;

-- budgets held at the ingress equal what the slice has not returned
procedure check_budgets(s: slice_t; p: port_t);
var
  writes: 0..QUEUE_ENTRIES + PORTS * TAGS;
  flushes: 0..QUEUE_ENTRIES + FLUSH_ENTRIES;
begin
  writes := 0;
  flushes := slices[s].flush_count[p];
  for i := 0 to QUEUE_ENTRIES - 1 do
    if i < slices[s].queue_count[p] then
      if slices[s].queue[p][i].kind = WRITE then
        writes := writes + 1;
      else
        flushes := flushes + 1;
      end;
    end;
  end;
  if !SHARED_TAGS then
    for i: index_t do
      if slices[s].tags[p][i].state != FREE then
        writes := writes + 1;
      end;
    end;
    assert ports[p].tag_budget[s] + writes = TAGS "tag budget leaks";
  end;
  assert ports[p].queue_budget[s] + slices[s].queue_count[p] = QUEUE_ENTRIES "port queue budget leaks";
  assert ports[p].flush_budget[s] + flushes = FLUSH_ENTRIES "flush-queue budget leaks";
end;

-- slice side of an ack
procedure receive_ack(s: slice_t; q: port_t; i: index_t);
begin
  if slices[s].tags[q][i].state = GRANTED then
    slices[s].tags[q][i].state := ACKED;
  end;
end;

-- root ports in PCIe order, or in requester order only
ruleset order: boolean do
  startstate "reset"
  begin
    pcie_order := order;
    stopped := false;
    undefine ports;
    undefine slices;
    undefine writer;
    undefine waiters;

    for p: port_t do
      ports[p].outstanding := 0;
      ports[p].ingress_count := 0;
      ports[p].pending_count := 0;
      for s: slice_t do
        ports[p].queue_budget[s] := QUEUE_ENTRIES;
        ports[p].tag_budget[s] := TAGS;
        ports[p].flush_budget[s] := FLUSH_ENTRIES;
      end;
      for h: handle_t do
        ports[p].open[h] := false;
      end;
    end;

    for s: slice_t do
      for k: age_t do
        slices[s].count[k] := 0;
      end;
      slices[s].closed := 0;
      for p: port_t do
        slices[s].queue_count[p] := 0;
        slices[s].flush_count[p] := 0;
        for i: index_t do
          slices[s].tags[p][i].state := FREE;
          in_flight[s][p][i] := false;
          live[s][p][i] := false;
        end;
      end;
    end;
  end;
end;

-- descriptors, within the window of each root port
ruleset p: port_t; s: slice_t do
  rule "write accepted"
    !stopped & ports[p].outstanding < WINDOW &
    ports[p].ingress_count < INGRESS_DEPTH
  ==>
  begin
    alias port: ports[p] do
      port.outstanding := port.outstanding + 1;

      undefine port.ingress[port.ingress_count];
      port.ingress[port.ingress_count].kind := WRITE;
      port.ingress[port.ingress_count].slice := s;
      for q: port_t do
        for h: handle_t do
          port.ingress[port.ingress_count].waiters[q][h] := false;
        end;
      end;
      port.ingress_count := port.ingress_count + 1;

      undefine port.pending[port.pending_count];
      port.pending[port.pending_count].slice := s;
      port.pending[port.pending_count].granted := false;
      port.pending_count := port.pending_count + 1;
    end;
  end;

  rule "flush accepted"
    !stopped & ports[p].outstanding < WINDOW &
    ports[p].ingress_count < INGRESS_DEPTH &
    exists h: handle_t do !ports[p].open[h] end
  ==>
  var
    handle: handle_t;
  begin
    for h: handle_t do
      if !ports[p].open[h] then
        handle := h;
      end;
    end;
    mark_waiters(p, handle, s);

    alias port: ports[p] do
      port.outstanding := port.outstanding + 1;
      port.open[handle] := true;

      undefine port.ingress[port.ingress_count];
      port.ingress[port.ingress_count].kind := FLUSH;
      port.ingress[port.ingress_count].slice := s;
      port.ingress[port.ingress_count].handle := handle;
      port.ingress_count := port.ingress_count + 1;
    end;
  end;
end;

-- ingress head reserves its budgets in arrival order
ruleset p: port_t do
  rule "ingress forwards"
    ports[p].ingress_count > 0 &
    ports[p].queue_budget[ports[p].ingress[0].slice] > 0 &
    (ports[p].ingress[0].kind = FLUSH | SHARED_TAGS |
      ports[p].tag_budget[ports[p].ingress[0].slice] > 0) &
    (ports[p].ingress[0].kind = WRITE |
      ports[p].flush_budget[ports[p].ingress[0].slice] > 0)
  ==>
  var
    d: descriptor_t;
    s: slice_t;
  begin
    alias port: ports[p] do
      d := port.ingress[0];
      s := d.slice;

      port.queue_budget[s] := port.queue_budget[s] - 1;
      if d.kind = WRITE & !SHARED_TAGS then
        port.tag_budget[s] := port.tag_budget[s] - 1;
      end;
      if d.kind = FLUSH then
        port.flush_budget[s] := port.flush_budget[s] - 1;
      end;

      for i := 0 to INGRESS_DEPTH - 1 do
        if i + 1 < INGRESS_DEPTH then
          port.ingress[i] := port.ingress[i + 1];
        end;
      end;
      undefine port.ingress[INGRESS_DEPTH - 1];
      port.ingress_count := port.ingress_count - 1;
    end;

    alias slice: slices[s] do
      assert slice.queue_count[p] < QUEUE_ENTRIES "descriptor for a full port queue";
      slice.queue[p][slice.queue_count[p]] := d;
      slice.queue_count[p] := slice.queue_count[p] + 1;
    end;
    check_budgets(s, p);
  end;
end;

-- slice takes a flush
ruleset s: slice_t; p: port_t do
  rule "slice takes a flush"
    slices[s].queue_count[p] > 0 & slices[s].queue[p][0].kind = FLUSH
  ==>
  var
    d: descriptor_t;
  begin
    alias slice: slices[s] do
      d := slice.queue[p][0];
      for i := 0 to QUEUE_ENTRIES - 1 do
        if i + 1 < QUEUE_ENTRIES then
          slice.queue[p][i] := slice.queue[p][i + 1];
        end;
      end;
      undefine slice.queue[p][QUEUE_ENTRIES - 1];
      slice.queue_count[p] := slice.queue_count[p] - 1;
      ports[p].queue_budget[s] := ports[p].queue_budget[s] + 1;

      assert slice.flush_count[p] < FLUSH_ENTRIES "flush queue overflows";
      if slice.closed < SLOTS then
        slice.flushes[p][slice.flush_count[p]].age := slice.closed;
        slice.closed := slice.closed + 1;
      else
        slice.flushes[p][slice.flush_count[p]].age := SLOTS - 1;
      end;
      slice.flushes[p][slice.flush_count[p]].handle := d.handle;
      slice.flush_count[p] := slice.flush_count[p] + 1;
    end;
    mark_taken(p, d.handle, s);

    drain(s);
    check_counts(s);
    check_budgets(s, p);
  end;
end;

-- slice takes a write with the lowest free tag of the port, or any free tag if shared
ruleset s: slice_t; p: port_t; q: port_t; i: index_t do
  rule "slice takes a write"
    slices[s].queue_count[p] > 0 & slices[s].queue[p][0].kind = WRITE &
    slices[s].tags[q][i].state = FREE &
    (SHARED_TAGS |
      (q = p & forall j: index_t do j >= i | slices[s].tags[p][j].state != FREE end))
  ==>
  var
    d: descriptor_t;
    age: age_t;
    found: boolean;
  begin
    alias slice: slices[s] do
      d := slice.queue[p][0];
      for k := 0 to QUEUE_ENTRIES - 1 do
        if k + 1 < QUEUE_ENTRIES then
          slice.queue[p][k] := slice.queue[p][k + 1];
        end;
      end;
      undefine slice.queue[p][QUEUE_ENTRIES - 1];
      slice.queue_count[p] := slice.queue_count[p] - 1;
      ports[p].queue_budget[s] := ports[p].queue_budget[s] + 1;

      if slice.closed < SLOTS then
        age := slice.closed;
      else
        age := SLOTS - 1;
      end;
      slice.count[age] := slice.count[age] + 1;
      slice.tags[q][i].state := GRANTED;
      slice.tags[q][i].port := p;
      slice.tags[q][i].age := age;

      assert !live[s][q][i] "tag granted to a second write";
      assert !in_flight[s][q][i] "tag granted while in flight";
      live[s][q][i] := true;
      writer[s][q][i] := p;
      waiters[s][q][i] := d.waiters;
    end;

    -- grant, taken by the root port at once
    found := false;
    alias port: ports[p] do
      for k := 0 to WINDOW - 1 do
        if !found & k < port.pending_count then
          if port.pending[k].slice = s & !port.pending[k].granted then
            port.pending[k].granted := true;
            port.pending[k].tag.port := q;
            port.pending[k].tag.index := i;
            found := true;
          end;
        end;
      end;
    end;
    assert found "grant for no waiting write";

    check_counts(s);
    check_budgets(s, p);
  end;
end;

ruleset s: slice_t; q: port_t; i: index_t do
  rule "slice applies an ack"
    slices[s].tags[q][i].state = ACKED
  ==>
  var
    p: port_t;
  begin
    alias tag: slices[s].tags[q][i] do
      assert slices[s].count[tag.age] > 0 "count falls below zero";
      slices[s].count[tag.age] := slices[s].count[tag.age] - 1;
      p := tag.port;
      tag.state := FREE;
      ports[p].outstanding := ports[p].outstanding - 1;
      undefine tag.port;
      undefine tag.age;
    end;
    if !SHARED_TAGS then
      assert ports[p].tag_budget[s] < TAGS "tag credit overflows";
      ports[p].tag_budget[s] := ports[p].tag_budget[s] + 1;
    end;

    drain(s);
    check_counts(s);
    check_budgets(s, p);
  end;
end;

-- root port sends a granted write to the fabric
ruleset p: port_t; k: 0..WINDOW-1 do
  rule "root port sends a write"
    k < ports[p].pending_count &
    ports[p].pending[k].granted &
    (k = 0 |
      (!pcie_order &
        forall j: 0..WINDOW-1 do
          j >= k | ports[p].pending[j].slice != ports[p].pending[k].slice
        end))
  ==>
  var
    s: slice_t;
    t: tag_t;
  begin
    alias port: ports[p] do
      s := port.pending[k].slice;
      t := port.pending[k].tag;
      for j := k to WINDOW - 1 do
        if j + 1 < WINDOW then
          port.pending[j] := port.pending[j + 1];
        end;
      end;
      undefine port.pending[WINDOW - 1];
      port.pending_count := port.pending_count - 1;
    end;

    assert !in_flight[s][t.port][t.index] "two writes in flight with one tag";
    assert live[s][t.port][t.index] "write sent with a tag that is not its own";
    in_flight[s][t.port][t.index] := true;
  end;
end;

-- fabric acks in any order
ruleset s: slice_t; q: port_t; i: index_t do
  rule "fabric acks a write"
    in_flight[s][q][i]
  ==>
  begin
    in_flight[s][q][i] := false;
    assert live[s][q][i] "ack for a write that was never granted";
    assert STRAY_ON_GRANTED | slices[s].tags[q][i].state = GRANTED "slice lost a granted write";
    live[s][q][i] := false;
    undefine writer[s][q][i];
    undefine waiters[s][q][i];
    receive_ack(s, q, i);
  end;

  rule "fabric sends a stray ack"
    !stopped &
    !in_flight[s][q][i] &
    (STRAY_ON_GRANTED | slices[s].tags[q][i].state != GRANTED)
  ==>
  begin
    receive_ack(s, q, i);
  end;
end;

-- the run ends only when every request has finished
function idle(): boolean;
begin
  return
    forall p: port_t do
      ports[p].outstanding = 0
    end &
    forall s: slice_t do
      forall q: port_t do
        forall i: index_t do
          slices[s].tags[q][i].state = FREE
        end
      end
    end;
end;

rule "root ports stop offering descriptors"
  !stopped
==>
begin
  stopped := true;
end;

rule "the block is idle"
  stopped & idle()
==>
begin
end;

-- cases that must be reached
function crosses(p: port_t; first: slice_t; second: slice_t): boolean;
begin
  return exists j: 0..WINDOW-1 do
    exists k: 0..WINDOW-1 do
      j < k & k < ports[p].pending_count &
      ports[p].pending[j].slice = first & !ports[p].pending[j].granted &
      ports[p].pending[k].slice = second & ports[p].pending[k].granted
    end
  end;
end;

cover "design review R4: granted writes cross between two PCIe-ordered ports"
  pcie_order &
  exists p: port_t do
    exists q: port_t do
      exists a: slice_t do
        exists b: slice_t do
          p != q & a != b & crosses(p, a, b) & crosses(q, b, a)
        end
      end
    end
  end;

cover "a flush at the ingress head waits for its budget"
  exists p: port_t do
    ports[p].ingress_count > 0 &
    ports[p].ingress[0].kind = FLUSH &
    ports[p].flush_budget[ports[p].ingress[0].slice] = 0
  end;

cover "a write at the ingress head waits for a tag"
  exists p: port_t do
    ports[p].ingress_count > 0 &
    ports[p].ingress[0].kind = WRITE &
    ports[p].tag_budget[ports[p].ingress[0].slice] = 0
  end;

cover "an accepted ack waits for its update"
  exists s: slice_t do
    exists q: port_t do
      exists i: index_t do
        slices[s].tags[q][i].state = ACKED
      end
    end
  end;
