-- Lookup pipeline L0 to L4 cycle by cycle with its tables, walk register, staged free and quarantine; leaves out aborts, counts and masks, the sequencer's row reads, the straggler stream and event-number wrap, takes the released events for the frontier and the order walk for its port reads and the links that wait for it

const
  SOURCES: 3;
  EVENTS: 4;
  BUCKETS: 2;
  DESCS: 3;
  GRANTS: 4;
  SHARED_BUCKET_EVENTS: 3;
  STARVE_LIMIT: 7;
  WRITEBACK_DEPTH: 3;
  DRAIN_CYCLES: 5;

  -- Set one of these false to replay the matching counterexample
  UNLINK_SEARCHES_VALID_ONLY: true;
  HEAD_BROADCAST_REACHES_L4: true;
  SAME_BUCKET_RETRY: true;
  PREPARE_DROPS_ON_LINKING_INSERT: true;
  PREPARE_DROPS_ON_FREE: true;

type
  source_t: 0..SOURCES-1;
  event_t: 0..EVENTS-1;
  bucket_t: 0..BUCKETS-1;
  desc_t: 0..DESCS-1;
  stage_t: 1..4;
  step_t: 0..DESCS;

  header_t: record
    valid: boolean;
    source: source_t;
    event: event_t;
    bucket_valid: boolean;
    head: desc_t;
    forced: boolean;
    forced_desc: desc_t;
    read: boolean;
    address: desc_t;
    row: event_t;
    address_valid: boolean;
    link_valid: boolean;
    link: desc_t;
    walk_seen: boolean;
  end;

  walk_phase_t: enum { WALK_READ, WALK_WAIT, WALK_CHECK, WALK_DONE };

  walk_t: record
    valid: boolean;
    source: source_t;
    event: event_t;
    bucket_valid: boolean;
    head: desc_t;
    phase: walk_phase_t;
    address: desc_t;
    row: event_t;
    address_valid: boolean;
    link_valid: boolean;
    link: desc_t;
    found: boolean;
    steps: step_t;
  end;

  order_phase_t: enum { ORDER_IDLE, ORDER_START, ORDER_READ, ORDER_WAIT, ORDER_CHECK };

  outcome_t: enum { NONE, HIT, INSERT, STRAGGLER, RETRY };

var
  stage: array [stage_t] of header_t;
  walk: walk_t;

  bucket_table: array [bucket_t] of desc_t;
  bucket_valid: array [bucket_t] of boolean;
  bucket_write_valid: boolean;
  bucket_write_bucket: bucket_t;
  bucket_write_head: desc_t;

  desc_table: array [desc_t] of event_t;
  writeback_count: 0..WRITEBACK_DEPTH;
  writeback_desc: array [0..WRITEBACK_DEPTH-1] of desc_t;
  writeback_event: array [0..WRITEBACK_DEPTH-1] of event_t;
  starve_count: 0..STARVE_LIMIT;

  desc_valid: array [desc_t] of boolean;
  link_valid: array [desc_t] of boolean;
  link: array [desc_t] of desc_t;

  held: array [desc_t] of boolean;
  generation: array [desc_t] of boolean;
  current_generation: boolean;
  generation_used: boolean;
  draining: boolean;
  drain_count: 0..DRAIN_CYCLES;
  drain_walk: boolean;

  order_phase: order_phase_t;
  order_steps: step_t;
  pending_count: 0..DESCS;
  pending_desc: array [0..DESCS-1] of desc_t;

  -- free prepared in the cycle before it fires
  free_ready: boolean;
  free_desc: desc_t;
  free_link_valid: boolean;
  free_link: desc_t;
  free_at_head: boolean;
  free_predecessor: array [desc_t] of boolean;

  -- Checker state, not in the design
  owner: array [desc_t] of event_t;
  released: array [event_t] of boolean;
  busy: array [source_t] of boolean;
  grants_left: 0..GRANTS;

function hash(e: event_t): bucket_t;
begin
  if e < SHARED_BUCKET_EVENTS then
    return 0;
  else
    return 1;
  end;
end;

function live(e: event_t): boolean;
begin
  return exists d: desc_t do desc_valid[d] & owner[d] = e end;
end;

function reusable(d: desc_t): boolean;
begin
  return !desc_valid[d] & !held[d];
end;

function writeback_waits(d: desc_t): boolean;
begin
  return exists i: 0..WRITEBACK_DEPTH-1 do i < writeback_count & writeback_desc[i] = d end;
end;

function pending(d: desc_t): boolean;
begin
  return exists i: 0..DESCS-1 do i < pending_count & pending_desc[i] = d end;
end;

-- in the order list: valid, and no longer waiting for its link
function listed(d: desc_t): boolean;
begin
  return desc_valid[d] & !pending(d);
end;

-- Order walk steps to place event e, or 0 if it goes after the tail
function order_walk_steps(e: event_t): step_t;
var steps: step_t;
begin
  if !(exists d: desc_t do listed(d) & owner[d] > e end) then
    return 0;
  end;
  steps := 1;
  for d: desc_t do
    if listed(d) & owner[d] < e then
      steps := steps + 1;
    end;
  end;
  return steps;
end;

function first_reusable(): desc_t;
begin
  for d: desc_t do
    if reusable(d) then
      return d;
    end;
  end;
  error "no reusable descriptor";
end;

procedure clear_header(var h: header_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_walk();
begin
  undefine walk;
  walk.valid := false;
end;

-- A header or the walk register that will still read d
function referenced(d: desc_t): boolean;
begin
  return (exists k: stage_t do
            stage[k].valid
            & ((stage[k].bucket_valid & stage[k].head = d)
               | (stage[k].forced & stage[k].forced_desc = d)
               | (stage[k].read & stage[k].address = d)
               | (stage[k].read & stage[k].link_valid & stage[k].link = d))
          end)
         | (walk.valid
            & ((walk.bucket_valid & walk.head = d)
               | walk.address = d
               | (walk.phase != WALK_READ & walk.link_valid & walk.link = d)));
end;

-- Bucket-head change seen by a header
procedure take_head(var h: header_t; b: bucket_t; v: boolean; d: desc_t);
begin
  if h.valid & hash(h.event) = b then
    h.bucket_valid := v;
    if v then
      h.head := d;
    else
      undefine h.head;
    end;
  end;
end;

procedure take_walk_head(b: bucket_t; v: boolean; d: desc_t);
begin
  if walk.valid & hash(walk.event) = b then
    walk.bucket_valid := v;
    if v then
      walk.head := d;
    else
      undefine walk.head;
    end;
  end;
end;

function order_read_request(): boolean;
begin
  return order_phase = ORDER_READ | (order_phase = ORDER_CHECK & order_steps > 1);
end;

function can_grant(): boolean;
begin
  return !bucket_write_valid & starve_count < STARVE_LIMIT & order_phase = ORDER_IDLE
         & !(walk.valid & walk.phase = WALK_DONE & stage[4].valid);
end;

-- One core cycle: g picks a grant (0 none), f picks a descriptor whose free is prepared (DESCS none)
ruleset g: 0..SOURCES*EVENTS; f: 0..DESCS do
  rule "cycle"
    (g = 0 | (can_grant() & !busy[(g-1) / EVENTS] & grants_left > 0))
    -- the sequencer reads a row after its write-back, so nothing is picked before that, and it
    -- releases nothing that still waits for its order-list link
    & (f = DESCS | (desc_valid[f] & !writeback_waits(f) & !pending(f)))
  ==>
  var h: header_t; w: walk_t; outcome: outcome_t; n: desc_t; e: event_t; s: source_t; b: bucket_t;
      decide: boolean; walk_decide: boolean; to_walk: boolean; blocked: boolean;
      hit: boolean; hit_desc: desc_t; a: desc_t; need_walk: boolean;
      dec_bucket_valid: boolean; dec_head: desc_t;
      l2_read: boolean; writeback_go: boolean; walk_go: boolean; order_go: boolean;
      spare_request: boolean; insert_ok: boolean; freeing: boolean;
      change: boolean; change_bucket: bucket_t; change_valid: boolean; change_head: desc_t;
      preds: boolean; release_held: boolean; steps: step_t; order_busy: boolean; link_waits: boolean;
      l0: header_t; freed: desc_t;
      pick_link_valid: boolean; pick_link: desc_t; pick_at_head: boolean;
      pick_predecessor: array [desc_t] of boolean; prepare: boolean;
  begin
    freeing := free_ready;
    if free_ready then
      freed := free_desc;
    end;

    -- link and predecessor of the pick, from the tables as they start the cycle
    if f != DESCS then
      pick_link_valid := link_valid[f];
      if link_valid[f] then
        pick_link := link[f];
      end;
      pick_at_head := true;
      for k: desc_t do
        pick_predecessor[k] := k != f & link_valid[k] & (desc_valid[k] | !UNLINK_SEARCHES_VALID_ONLY);
        if pick_predecessor[k] then
          pick_predecessor[k] := link[k] = f;
        end;
        if pick_predecessor[k] then
          pick_at_head := false;
        end;
      end;
    end;

    outcome := NONE;
    change := false;

    -- bucket write from the last cycle; L0 grants nothing meanwhile
    if bucket_write_valid then
      bucket_table[bucket_write_bucket] := bucket_write_head;
      bucket_write_valid := false;
      undefine bucket_write_bucket;
      undefine bucket_write_head;
    end;

    -- descriptor table port: L2 read, write-back, bucket walk, order walk
    l2_read := stage[2].valid & stage[2].bucket_valid & !stage[2].forced
               & !(walk.valid & hash(walk.event) = hash(stage[2].event));
    writeback_go := writeback_count > 0 & !l2_read;
    walk_go := walk.valid & walk.phase = WALK_READ & !l2_read & writeback_count = 0;
    order_go := order_read_request() & !l2_read & writeback_count = 0
                & !(walk.valid & walk.phase = WALK_READ);
    spare_request := writeback_count > 0 | (walk.valid & walk.phase = WALK_READ) | order_read_request();

    -- L4 compare, or the walk register in a cycle without a header in L4
    h := stage[4];
    walk_decide := walk.valid & walk.phase = WALK_DONE & !h.valid;
    to_walk := false;
    blocked := false;
    decide := false;
    hit := false;
    if h.valid then
      need_walk := !h.forced & h.read & h.row != h.event & h.link_valid;
      blocked := h.walk_seen
                 | (walk.valid & ((SAME_BUCKET_RETRY & hash(walk.event) = hash(h.event)) | need_walk));
      to_walk := !walk.valid & !h.walk_seen & need_walk;
      decide := !to_walk;
      if h.read then
        assert h.row = owner[h.address] "row read returns another event";
      end;
      if h.forced & desc_valid[h.forced_desc] then
        hit := true;
        hit_desc := h.forced_desc;
      elsif h.read & h.row = h.event & h.address_valid then
        hit := true;
        hit_desc := h.address;
      end;
      e := h.event;
      s := h.source;
      dec_bucket_valid := h.bucket_valid;
      if h.bucket_valid then
        dec_head := h.head;
      end;
    elsif walk_decide then
      decide := true;
      hit := walk.found;
      if hit then
        hit_desc := walk.address;
      end;
      e := walk.event;
      s := walk.source;
      dec_bucket_valid := walk.bucket_valid;
      if walk.bucket_valid then
        dec_head := walk.head;
      end;
    end;

    -- the write-back queue always has room, so only a free descriptor is needed
    insert_ok := exists d: desc_t do reusable(d) end;

    if decide then
      if blocked then
        outcome := RETRY;
      elsif hit then
        outcome := HIT;
        assert owner[hit_desc] = e "header hits a descriptor of another event";
      else
        assert !live(e) "header of an open event misses it";
        if released[e] then
          outcome := STRAGGLER;
        elsif insert_ok then
          outcome := INSERT;
          n := first_reusable();
          assert !referenced(n) "descriptor reused while a header in flight reads it";
        else
          outcome := RETRY;
        end;
      end;
    end;

    -- an insert takes the link write path, and the prepared free waits
    if outcome = INSERT then
      freeing := false;
    end;

    -- new header in L0, bucket read as the table stands now
    clear_header(l0);
    if g != 0 then
      l0.valid := true;
      l0.source := (g - 1) / EVENTS;
      l0.event := (g - 1) % EVENTS;
      l0.bucket_valid := bucket_valid[hash(l0.event)];
      if l0.bucket_valid then
        l0.head := bucket_table[hash(l0.event)];
      end;
      l0.forced := false;
      l0.read := false;
      l0.walk_seen := false;
    end;

    -- L2 row read, with a waiting write-back row forwarded
    if stage[2].valid then
      stage[2].walk_seen := walk.valid & hash(walk.event) = hash(stage[2].event);
    end;
    if l2_read then
      a := stage[2].head;
      stage[2].read := true;
      stage[2].address := a;
      if writeback_waits(a) then
        for i: 0..WRITEBACK_DEPTH-1 do
          if i < writeback_count then
            if writeback_desc[i] = a then
              stage[2].row := writeback_event[i];
            end;
          end;
        end;
      else
        stage[2].row := desc_table[a];
      end;
      stage[2].address_valid := desc_valid[a] & !(freeing & freed = a);
      stage[2].link_valid := link_valid[a];
      if link_valid[a] then
        stage[2].link := link[a];
      end;
    end;
    if stage[3].valid & stage[3].read & freeing & freed = stage[3].address then
      stage[3].address_valid := false;
    end;

    -- walk register steps, the row on a spare cycle of the port
    w := walk;
    if walk.valid & !walk_decide then
      switch walk.phase
      case WALK_READ:
        if walk_go then
          w.phase := WALK_WAIT;
          w.row := desc_table[walk.address];
          w.address_valid := desc_valid[walk.address] & !(freeing & freed = walk.address);
          w.link_valid := link_valid[walk.address];
          if link_valid[walk.address] then
            w.link := link[walk.address];
          else
            undefine w.link;
          end;
        end;
      case WALK_WAIT:
        w.phase := WALK_CHECK;
        w.address_valid := walk.address_valid & !(freeing & freed = walk.address);
      case WALK_CHECK:
        assert walk.row = owner[walk.address] "walk reads another event's row";
        if walk.row != walk.event & walk.link_valid then
          assert walk.steps < DESCS - 1 "walk does not end within the number of descriptors";
          w.phase := WALK_READ;
          w.address := walk.link;
          w.steps := walk.steps + 1;
          undefine w.row;
          undefine w.link;
          undefine w.link_valid;
          undefine w.address_valid;
        else
          w.phase := WALK_DONE;
          w.found := walk.row = walk.event & walk.address_valid & !(freeing & freed = walk.address);
        end;
      case WALK_DONE:
        if freeing & freed = walk.address then
          w.found := false;
        end;
      end;
    end;
    walk := w;
    if walk_decide then
      clear_walk();
    end;

    -- order walk, two cycles a step on the lowest port priority
    order_busy := order_phase != ORDER_IDLE;
    link_waits := pending_count > 0;
    switch order_phase
    case ORDER_START:
      order_phase := ORDER_READ;
    case ORDER_READ:
      if order_go then
        order_phase := ORDER_WAIT;
      end;
    case ORDER_WAIT:
      order_phase := ORDER_CHECK;
    case ORDER_CHECK:
      order_steps := order_steps - 1;
      if order_steps = 0 then
        order_phase := ORDER_IDLE;
        undefine order_steps;
      elsif order_go then
        order_phase := ORDER_WAIT;
      else
        order_phase := ORDER_READ;
      end;
    else
    end;

    -- the oldest waiting link once no walk is open, which may open its own walk
    if !order_busy & link_waits then
      steps := order_walk_steps(owner[pending_desc[0]]);
      if steps > 0 then
        order_phase := ORDER_START;
        order_steps := steps;
      end;
      for i: 0..DESCS-2 do
        if i + 1 < pending_count then
          pending_desc[i] := pending_desc[i + 1];
        end;
      end;
      pending_count := pending_count - 1;
      undefine pending_desc[pending_count];
    end;

    -- insert at the bucket head, linked to the head as the decision sees it. The order-list link
    -- waits in the queue for a later cycle.
    if outcome = INSERT then
      b := hash(e);
      assert pending_count < DESCS "link queue overflows";
      pending_desc[pending_count] := n;
      pending_count := pending_count + 1;
      desc_valid[n] := true;
      owner[n] := e;
      link_valid[n] := dec_bucket_valid;
      if dec_bucket_valid then
        link[n] := dec_head;
      else
        undefine link[n];
      end;
      bucket_valid[b] := true;
      bucket_write_valid := true;
      bucket_write_bucket := b;
      bucket_write_head := n;
      change := true;
      change_bucket := b;
      change_valid := true;
      change_head := n;
      for k: stage_t do
        if k < 4 & stage[k].valid & stage[k].event = e then
          stage[k].forced := true;
          stage[k].forced_desc := n;
        end;
      end;
      if l0.valid & l0.event = e then
        l0.forced := true;
        l0.forced_desc := n;
      end;
    end;

    -- write-back queue, the oldest row written when no L2 read needs the port
    if writeback_go then
      desc_table[writeback_desc[0]] := writeback_event[0];
      for i: 0..WRITEBACK_DEPTH-2 do
        if i + 1 < writeback_count then
          writeback_desc[i] := writeback_desc[i + 1];
          writeback_event[i] := writeback_event[i + 1];
        end;
      end;
      writeback_count := writeback_count - 1;
      undefine writeback_desc[writeback_count];
      undefine writeback_event[writeback_count];
    end;
    if outcome = INSERT then
      assert writeback_count < WRITEBACK_DEPTH "write-back queue overflows";
      writeback_desc[writeback_count] := n;
      writeback_event[writeback_count] := e;
      writeback_count := writeback_count + 1;
    end;

    -- free and unlink from the prepared values, which must still match the tables
    if freeing then
      assert link_valid[freed] = free_link_valid "prepared link valid is stale";
      if free_link_valid then
        assert link[freed] = free_link "prepared link is stale";
      end;
      for k: desc_t do
        preds := k != freed & link_valid[k] & (desc_valid[k] | !UNLINK_SEARCHES_VALID_ONLY);
        if preds then
          preds := link[k] = freed;
        end;
        assert preds = free_predecessor[k] "prepared predecessor is stale";
      end;
      desc_valid[freed] := false;
      released[owner[freed]] := true;
      held[freed] := true;
      generation[freed] := current_generation;
      b := hash(owner[freed]);
      for k: desc_t do
        if free_predecessor[k] then
          link_valid[k] := free_link_valid;
          if free_link_valid then
            link[k] := free_link;
          else
            undefine link[k];
          end;
        end;
      end;
      if free_at_head then
        bucket_valid[b] := free_link_valid;
        if free_link_valid then
          bucket_write_valid := true;
          bucket_write_bucket := b;
          bucket_write_head := free_link;
        end;
        change := true;
        change_bucket := b;
        change_valid := free_link_valid;
        if free_link_valid then
          change_head := free_link;
        end;
      end;
    end;

    -- a free in this cycle can change the pick's links, and an insert linked to the pick gives it
    -- a predecessor, so either one drops the preparation
    prepare := f != DESCS;
    if PREPARE_DROPS_ON_FREE & freeing then
      prepare := false;
    end;
    if PREPARE_DROPS_ON_LINKING_INSERT & prepare & outcome = INSERT & dec_bucket_valid then
      if dec_head = f then
        prepare := false;
      end;
    end;
    free_ready := prepare;
    if prepare then
      free_desc := f;
      free_link_valid := pick_link_valid;
      if pick_link_valid then
        free_link := pick_link;
      else
        undefine free_link;
      end;
      free_at_head := pick_at_head;
      for k: desc_t do
        free_predecessor[k] := pick_predecessor[k];
      end;
    else
      undefine free_desc;
      undefine free_link_valid;
      undefine free_link;
      undefine free_at_head;
      undefine free_predecessor;
    end;

    -- head change to every header of the bucket
    if change then
      take_head(l0, change_bucket, change_valid, change_head);
      for k: stage_t do
        if k < 4 | (HEAD_BROADCAST_REACHES_L4 & outcome != INSERT) then
          take_head(stage[k], change_bucket, change_valid, change_head);
        end;
      end;
      if HEAD_BROADCAST_REACHES_L4 then
        take_walk_head(change_bucket, change_valid, change_head);
      end;
    end;

    -- header leaves L4: decided, or into the walk register
    if to_walk then
      walk.valid := true;
      walk.source := stage[4].source;
      walk.event := stage[4].event;
      walk.bucket_valid := stage[4].bucket_valid;
      if stage[4].bucket_valid then
        walk.head := stage[4].head;
      end;
      walk.phase := WALK_READ;
      walk.address := stage[4].link;
      walk.found := false;
      walk.steps := 0;
    end;
    if decide then
      busy[s] := false;
      if outcome = RETRY then
        grants_left := grants_left + 1;
      end;
    end;

    -- two generations of freed descriptors
    release_held := draining & drain_count = 0 & !drain_walk;
    if release_held then
      for d: desc_t do
        if held[d] & generation[d] != current_generation & !(freeing & d = freed) then
          held[d] := false;
          undefine generation[d];
        end;
      end;
    end;
    if !draining & generation_used then
      current_generation := !current_generation;
      generation_used := false;
      draining := true;
      drain_count := DRAIN_CYCLES;
      drain_walk := (w.valid & !walk_decide) | to_walk;
    else
      if freeing then
        generation_used := true;
      end;
      drain_walk := (drain_walk & !walk_decide) | (to_walk & drain_count != 0);
      if drain_count != 0 then
        drain_count := drain_count - 1;
      end;
      if release_held then
        draining := false;
      end;
    end;

    -- every eighth cycle that a spare-cycle client waits, L0 grants nothing
    if spare_request & l2_read & starve_count < STARVE_LIMIT then
      starve_count := starve_count + 1;
    else
      starve_count := 0;
    end;

    -- stages advance every cycle
    for k := 4 to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    stage[1] := l0;
    if l0.valid then
      busy[l0.source] := true;
      grants_left := grants_left - 1;
    end;
  end;
end;

startstate "core reset"
begin
  for k: stage_t do
    clear_header(stage[k]);
  end;
  clear_walk();
  undefine bucket_table;
  for b: bucket_t do
    bucket_valid[b] := false;
  end;
  bucket_write_valid := false;
  undefine bucket_write_bucket;
  undefine bucket_write_head;
  undefine desc_table;
  writeback_count := 0;
  undefine writeback_desc;
  undefine writeback_event;
  starve_count := 0;
  for d: desc_t do
    desc_valid[d] := false;
    link_valid[d] := false;
    held[d] := false;
  end;
  undefine link;
  undefine generation;
  current_generation := false;
  generation_used := false;
  draining := false;
  drain_count := 0;
  drain_walk := false;
  order_phase := ORDER_IDLE;
  undefine order_steps;
  pending_count := 0;
  undefine pending_desc;
  free_ready := false;
  undefine free_desc;
  undefine free_link_valid;
  undefine free_link;
  undefine free_at_head;
  undefine free_predecessor;
  undefine owner;
  for e: event_t do
    released[e] := false;
  end;
  grants_left := GRANTS;
  for s: source_t do
    busy[s] := false;
  end;
end;

-- Bucket chains hold every valid descriptor once, in its own bucket
function chains_ok(): boolean;
var seen: array [desc_t] of boolean; d: desc_t; n: -1..0;
begin
  for k: desc_t do
    seen[k] := false;
  end;
  for b: bucket_t do
    if bucket_valid[b] then
      if bucket_write_valid & bucket_write_bucket = b then
        d := bucket_write_head;
      else
        d := bucket_table[b];
      end;
      n := 0;
      for i: 1..DESCS+1 do
        if n >= 0 then
          if i > DESCS | seen[d] | !desc_valid[d] | hash(owner[d]) != b then
            return false;
          end;
          seen[d] := true;
          if link_valid[d] then
            d := link[d];
          else
            n := -1;
          end;
        end;
      end;
    end;
  end;
  return forall k: desc_t do desc_valid[k] -> seen[k] end;
end;

invariant "never two descriptors for one live event"
  forall d1: desc_t do forall d2: desc_t do
    d1 != d2 & desc_valid[d1] & desc_valid[d2] -> owner[d1] != owner[d2]
  end end;

invariant "bucket chains hold every valid descriptor once"
  chains_ok();

invariant "a link that waits for the order walk is a valid descriptor's"
  forall i: 0..DESCS-1 do i < pending_count -> desc_valid[pending_desc[i]] end;

invariant "a waiting write-back row is the newest row of a valid descriptor"
  forall i: 0..WRITEBACK_DEPTH-1 do
    i < writeback_count -> desc_valid[writeback_desc[i]] & owner[writeback_desc[i]] = writeback_event[i]
  end;

liveness "every granted header is decided"
  forall s: source_t do !busy[s] end;
