-- ============================================================================
-- slice_pipeline.m
-- Destination slice pipeline model, one rule per core cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLICES       : 2;
  -- queue entries with the head, QUEUE_DEPTH + 1
  ENTRIES      : 2;
  SETS         : 2;
  -- pages of one set, which differ in their cache tag only
  SET_PAGES    : 1;
  PAGES        : SETS * SET_PAGES;
  WAYS         : 2;
  TAGS         : 2;
  -- Ingress credits (QUEUE_DEPTH + 3) bound only the order numbers here,
  -- since two copies never use them up.
  CREDITS      : ENTRIES + 2;
  OUTPUT       : 1;
  -- copies in the block at once, cut down to bound the states
  COPIES       : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t      : scalarset(SLICES);
  tag_t        : scalarset(TAGS);
  -- pages are ordered, because the context walk and full clear step through
  -- the sets in order
  page_t       : 0 .. PAGES - 1;
  set_t        : 0 .. SETS - 1;
  cache_tag_t  : 0 .. SET_PAGES - 1;
  way_t        : 0 .. WAYS - 1;
  slot_t       : 0 .. 1;
  slots_t      : 0 .. 2;
  position_t   : 0 .. ENTRIES - 1;
  count_t      : 0 .. ENTRIES;
  order_t      : 0 .. CREDITS + OUTPUT;
  out_count_t  : 0 .. OUTPUT;
  phase_t      : 0 .. 3;

  copy_state_t : enum { LOOKUP, MISS, REQUESTED, HIT, FAULT };
  read_t       : enum { READ_MISS, READ_WRITABLE, READ_ONLY };
  kind_t       : enum { COMPLETION, INV_PAGE, INV_PASID, INV_ALL };
  result_t     : enum { WRITABLE, NOT_WRITABLE, FAULTED };
  operation_t  : enum { IDLE, FILL, PAGE_CLEAR, WALK, FULL_CLEAR };

  -- stale marks a translation that the invalidation in progress removes, and
  -- foreign one read from another set than the copy's own, both kept for
  -- checking only. In lookup stage 3 a LOOKUP copy holds its registered
  -- compare result in read, stale and foreign.

  lookup_t : record
    valid      : boolean;
    page       : page_t;
    state      : copy_state_t;
    read       : read_t;
    stale      : boolean;
    foreign    : boolean;
    order      : order_t;
  end;

  copy_t : record
    state      : copy_state_t;
    page       : page_t;
    stale      : boolean;
    foreign    : boolean;
    order      : order_t;
  end;

  way_entry_t : record
    valid      : boolean;
    cache_tag  : cache_tag_t;
    write_ok   : boolean;
    stale      : boolean;
  end;

  -- Macro outputs. They hold the set of a read for the cycle after it and
  -- are undefined after a cycle without a read. A write also leaves them
  -- undefined here, because no stage uses its outputs.
  port_t : record
    defined    : boolean;
    set        : set_t;
    way        : array [way_t] of way_entry_t;
  end;

  slice_state_t : record
    stage1      : array [slot_t] of lookup_t;
    stage2      : lookup_t;
    stage3      : lookup_t;
    count       : count_t;
    entry       : array [position_t] of copy_t;
    reserved    : count_t;
    available   : boolean;
    slots       : slots_t;
    cache       : array [set_t] of array [way_t] of way_entry_t;
    port        : port_t;
    operation   : operation_t;
    phase       : phase_t;
    walk_set    : set_t;
    engine_page : page_t;
    fill_write  : boolean;
    fill_stale  : boolean;
    fill_match  : boolean;
    matched_q   : array [way_t] of boolean;
    vacant_q    : array [way_t] of boolean;
  end;

  beat_t : record
    slice      : slice_t;
    copy       : copy_t;
    before_inv : boolean;
  end;

  response_t : record
    valid      : boolean;
    kind       : kind_t;
    tag        : tag_t;
    page       : page_t;
    result     : result_t;
  end;

  table_entry_t : record
    busy       : boolean;
    page       : page_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slice        : array [slice_t] of slice_state_t;
  output       : array [out_count_t] of beat_t;
  output_count : out_count_t;
  broadcast    : response_t;
  table        : array [tag_t] of table_entry_t;
  inv_busy     : boolean;
  inv_kind     : kind_t;
  inv_page     : page_t;
  done_valid   : boolean;

  -- environment stops sending copies and invalidations
  draining     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(page: page_t): set_t;
begin
  return page % SETS;
end;

function tag_of(page: page_t): cache_tag_t;
begin
  return page / SETS;
end;

procedure empty_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure empty_copy(var c: copy_t);
begin
  undefine c;
end;

procedure empty_way(var w: way_entry_t);
begin
  undefine w;
  w.valid := false;
end;

procedure empty_beat(var b: beat_t);
begin
  undefine b;
end;

procedure empty_port(var p: port_t);
begin
  undefine p;
  p.defined := false;
end;

procedure idle_engine(var s: slice_state_t);
begin
  s.operation := IDLE;
  undefine s.phase;
  undefine s.walk_set;
  undefine s.engine_page;
  undefine s.fill_write;
  undefine s.fill_stale;
  undefine s.fill_match;
  undefine s.matched_q;
  undefine s.vacant_q;
end;

function inv_covers(kind: kind_t; inv_at: page_t; page: page_t): boolean;
begin
  return kind != INV_PAGE | inv_at = page;
end;

function is_requested(page: page_t): boolean;
begin
  return exists t: tag_t do table[t].busy & table[t].page = page end;
end;

-- copies of one slice still in the lookup stages and the queue
function in_slice(x: slice_state_t): order_t;
var n: order_t;
begin
  n := x.count;
  if x.stage1[0].valid then n := n + 1; end;
  if x.stage1[1].valid then n := n + 1; end;
  if x.stage2.valid then n := n + 1; end;
  if x.stage3.valid then n := n + 1; end;
  return n;
end;

function in_block(x: array [slice_t] of slice_state_t; beats: out_count_t): 0 .. SLICES * (CREDITS + OUTPUT);
var n: 0 .. SLICES * (CREDITS + OUTPUT);
begin
  n := beats;
  for s: slice_t do
    n := n + in_slice(x[s]);
  end;
  return n;
end;

function uses_translation(l: lookup_t): boolean;
begin
  return l.valid & (l.state = HIT | (l.state = LOOKUP & !isundefined(l.read) & l.read = READ_WRITABLE));
end;

function engines_idle(): boolean;
begin
  return forall s: slice_t do slice[s].operation = IDLE end;
end;

-- xlat_rsp_ready is low during a full clear or context walk
function clearing(): boolean;
begin
  return exists s: slice_t do slice[s].operation = WALK | slice[s].operation = FULL_CLEAR end;
end;

function oldest_miss(s: slice_t): count_t;
begin
  for p: position_t do
    if p < slice[s].count then
      if slice[s].entry[p].state = MISS then
        return p;
      end;
    end;
  end;
  return ENTRIES;
end;

function head_ready(s: slice_t): boolean;
begin
  return slice[s].count > 0 &
         (slice[s].entry[0].state = HIT | slice[s].entry[0].state = FAULT);
end;

-- ----------------------------------------------------------------------------
-- Broadcast compare
-- ----------------------------------------------------------------------------

function changes(state: copy_state_t; page: page_t; r: response_t): boolean;
begin
  if !r.valid then
    return false;
  end;
  if r.kind = COMPLETION then
    return page = r.page & (state = LOOKUP | state = MISS | state = REQUESTED);
  end;
  return inv_covers(r.kind, r.page, page) & (state = HIT | state = LOOKUP);
end;

procedure apply_lookup(var l: lookup_t; r: response_t);
begin
  if l.valid then
    if changes(l.state, l.page, r) then
      if r.kind = COMPLETION & r.result = WRITABLE then
        l.state := HIT;
      elsif r.kind = COMPLETION then
        l.state := FAULT;
      else
        l.state := MISS;
      end;
      undefine l.read;
      l.stale := false;
      l.foreign := false;
    end;
  end;
end;

procedure apply_copy(var c: copy_t; r: response_t);
begin
  if changes(c.state, c.page, r) then
    if r.kind = COMPLETION & r.result = WRITABLE then
      c.state := HIT;
    elsif r.kind = COMPLETION then
      c.state := FAULT;
    else
      c.state := MISS;
    end;
    c.stale := false;
    c.foreign := false;
  end;
end;

-- Lookup stage 3 result, registered compare first and then the broadcast,
-- as the queue tail takes it
procedure resolve(l: lookup_t; r: response_t; var c: copy_t);
var looked: lookup_t;
begin
  looked := l;
  if l.state = LOOKUP then
    switch l.read
    case READ_WRITABLE:
      looked.state := HIT;
    case READ_ONLY:
      looked.state := FAULT;
    else
      looked.state := MISS;
      looked.stale := false;
      looked.foreign := false;
    end;
  end;
  apply_lookup(looked, r);
  c.state := looked.state;
  c.page := looked.page;
  c.stale := looked.state = HIT & looked.stale;
  c.foreign := looked.foreign;
  c.order := looked.order;
end;

-- Stage 2 compare on the macro outputs: valid and cache tag only, since the
-- set is the one that the read addressed
procedure compare(var l: lookup_t; p: port_t);
var hit_way: boolean;
begin
  assert p.defined "lookup compared undefined macro outputs";
  l.read := READ_MISS;
  l.stale := false;
  l.foreign := false;
  hit_way := false;
  for v: way_t do
    if !hit_way & p.way[v].valid then
      if p.way[v].cache_tag = tag_of(l.page) then
        hit_way := true;
        l.foreign := p.set != set_of(l.page);
        if p.way[v].write_ok then
          l.read := READ_WRITABLE;
          l.stale := p.way[v].stale;
        else
          l.read := READ_ONLY;
        end;
      end;
    end;
  end;
end;

procedure read_set(var s: slice_state_t; x: slice_state_t; set: set_t);
begin
  s.port.defined := true;
  s.port.set := set;
  s.port.way := x.cache[set];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s: slice_t do
    empty_lookup(slice[s].stage1[0]);
    empty_lookup(slice[s].stage1[1]);
    empty_lookup(slice[s].stage2);
    empty_lookup(slice[s].stage3);
    slice[s].count := 0;
    for p: position_t do
      empty_copy(slice[s].entry[p]);
    end;
    slice[s].reserved := 0;
    slice[s].available := true;
    slice[s].slots := 2;
    for x: set_t do
      for w: way_t do
        empty_way(slice[s].cache[x][w]);
      end;
    end;
    empty_port(slice[s].port);
    idle_engine(slice[s]);
  end;
  for b: out_count_t do
    empty_beat(output[b]);
  end;
  output_count := 0;
  undefine broadcast;
  broadcast.valid := false;
  for t: tag_t do
    undefine table[t];
    table[t].busy := false;
  end;
  inv_busy := false;
  undefine inv_kind;
  undefine inv_page;
  done_valid := false;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

-- Inputs of one cycle:
--   enter      0 none, 1 one slice (target), 2 every slice, with page enter_page
--   response   0 none, 1 to 3 completion of the tag outstanding for
--              response_page (writable, not writable, faulted), 4 page
--              invalidation of response_page, 5 PASID invalidation, 6 global
--              invalidation
--   grant      the arbiter's choice among ready heads
--   select     the request selector's choice among slices with a MISS copy
--   leave      copy_ready for the port register
ruleset enter: 0 .. 2; target: slice_t; enter_page: page_t;
        response: 0 .. 6; response_page: page_t;
        grant: slice_t; select: slice_t; leave: boolean do
rule "core clock edge"
  (!draining | (enter = 0 & response <= 3)) &
  (output_count > 0 | !leave) &
  (enter = 1 | target = select) &
  (enter > 0 | enter_page = 0) &
  (response = 0 | (!broadcast.valid & !inv_busy & !clearing())) &
  ((response >= 1 & response <= 4) | response_page = enter_page) &
  (response < 1 | response > 3 | is_requested(response_page)) &
  (head_ready(grant) | (grant = select & forall s: slice_t do !head_ready(s) end)) &
  (oldest_miss(select) < ENTRIES | forall s: slice_t do oldest_miss(s) = ENTRIES end)
==>
var old: array [slice_t] of slice_state_t;
    new: array [slice_t] of slice_state_t;
    r: response_t;
    matched: array [slice_t] of boolean;
    issue: boolean;
    popping: boolean;
    start: boolean;
    step: boolean;
    entering: 0 .. SLICES;
    room: boolean;
    n: order_t;
    w: way_t;
    k: slot_t;
    set: set_t;
    popped: copy_t;
    granted: boolean;
    granted_slice: slice_t;
    c: copy_t;
    p: count_t;
    free_found: boolean;
    new_output: array [out_count_t] of beat_t;
    new_output_count: out_count_t;
    credits_ok: boolean;
begin
  old := slice;
  r := broadcast;

  -- copy port
  new_output := output;
  new_output_count := output_count;
  if leave & output_count > 0 then
    assert output[0].copy.order = 0 "copy left ahead of an older copy to its destination";
    for s: slice_t do
      if output[0].slice = s then
        for q: position_t do
          if q < old[s].count then
            old[s].entry[q].order := old[s].entry[q].order - 1;
          end;
        end;
        for k: slot_t do
          if old[s].stage1[k].valid then old[s].stage1[k].order := old[s].stage1[k].order - 1; end;
        end;
        if old[s].stage2.valid then old[s].stage2.order := old[s].stage2.order - 1; end;
        if old[s].stage3.valid then old[s].stage3.order := old[s].stage3.order - 1; end;
        for b: out_count_t do
          if b > 0 & b < output_count then
            if output[b].slice = s then
              new_output[b].copy.order := new_output[b].copy.order - 1;
            end;
          end;
        end;
      end;
    end;
    for b: out_count_t do
      if b + 1 < output_count then
        new_output[b] := new_output[b + 1];
      end;
    end;
    new_output_count := output_count - 1;
    empty_beat(new_output[new_output_count]);
  end;

  new := old;

  -- grant, seen by the arbiter before this cycle's broadcast
  granted := false;
  undefine granted_slice;
  credits_ok := new_output_count < OUTPUT;
  if credits_ok & head_ready(grant) then
    granted := true;
    granted_slice := grant;
    popped := old[grant].entry[0];
    assert popped.foreign = false "copy granted with the translation of another set";
  end;

  for s: slice_t do
    popping := granted & granted_slice = s;

    -- broadcast compare in every lookup stage and queue entry, and the fill
    -- match from the copies as they stood
    matched[s] := false;
    for k: slot_t do
      if old[s].stage1[k].valid then
        matched[s] := matched[s] | changes(old[s].stage1[k].state, old[s].stage1[k].page, r);
      end;
      apply_lookup(new[s].stage1[k], r);
    end;
    if old[s].stage2.valid then
      matched[s] := matched[s] | changes(old[s].stage2.state, old[s].stage2.page, r);
    end;
    apply_lookup(new[s].stage2, r);
    if old[s].stage3.valid then
      matched[s] := matched[s] | changes(old[s].stage3.state, old[s].stage3.page, r);
    end;
    for q: position_t do
      if q < old[s].count then
        matched[s] := matched[s] | changes(old[s].entry[q].state, old[s].entry[q].page, r);
        apply_copy(new[s].entry[q], r);
      end;
    end;

    -- The queue is kept in order from the read pointer. A pop only moves
    -- that pointer, so the next entry is the head with whatever the broadcast
    -- wrote to it.
    if popping then
      for q: position_t do
        if q + 1 < old[s].count then
          new[s].entry[q] := new[s].entry[q + 1];
        end;
      end;
      new[s].count := old[s].count - 1;
      empty_copy(new[s].entry[new[s].count]);
      new_output[new_output_count].slice := s;
      new_output[new_output_count].copy := popped;
      new_output[new_output_count].before_inv := false;
      new_output_count := new_output_count + 1;
    end;

    -- Stage 3 writes the queue tail, the head entry when empty. The count
    -- before the pop is checked, since a full queue would write the popped
    -- entry, which the egress still reads in the next cycle.
    if old[s].stage3.valid then
      assert old[s].count < ENTRIES "queue overflow";
      resolve(old[s].stage3, r, c);
      new[s].entry[new[s].count] := c;
      new[s].count := new[s].count + 1;
    end;

    -- stage 2 registers its compare with stage 3
    if old[s].stage2.valid then
      new[s].stage3 := new[s].stage2;
      if new[s].stage3.state = LOOKUP then
        compare(new[s].stage3, old[s].port);
      end;
    else
      empty_lookup(new[s].stage3);
    end;

    -- stage 1 reads only with the port free and a queue place reserved
    issue := old[s].stage1[0].valid & old[s].operation = IDLE & old[s].available;
    if issue then
      new[s].stage2 := new[s].stage1[0];
      new[s].stage1[0] := new[s].stage1[1];
      empty_lookup(new[s].stage1[1]);
    else
      empty_lookup(new[s].stage2);
    end;

    -- cache port
    empty_port(new[s].port);
    if issue then
      read_set(new[s], old[s], set_of(old[s].stage1[0].page));
    end;

    -- registered way compare of the engine, on the outputs of its own read
    if ((old[s].operation = FILL | old[s].operation = PAGE_CLEAR) & old[s].phase = 1 & old[s].port.defined) |
       (old[s].operation = WALK & (old[s].phase = 1 | old[s].phase = 2)) then
      for v: way_t do
        new[s].matched_q[v] := old[s].port.way[v].valid;
        new[s].vacant_q[v] := !old[s].port.way[v].valid;
        if (old[s].operation = FILL | old[s].operation = PAGE_CLEAR) & new[s].matched_q[v] then
          new[s].matched_q[v] := old[s].port.way[v].cache_tag = tag_of(old[s].engine_page);
        end;
      end;
    end;

    -- engine access and step
    step := true;
    switch old[s].operation
    case FILL:
      set := set_of(old[s].engine_page);
      switch old[s].phase
      case 0:
        if old[s].fill_match then
          read_set(new[s], old[s], set);
        else
          step := false;
        end;
      case 2:
        if old[s].matched_q[0] then
          w := 0;
        elsif old[s].matched_q[1] then
          w := 1;
        elsif old[s].vacant_q[0] then
          w := 0;
        else
          w := 1;
        end;
        new[s].cache[set][w].valid := true;
        new[s].cache[set][w].cache_tag := tag_of(old[s].engine_page);
        new[s].cache[set][w].write_ok := old[s].fill_write;
        new[s].cache[set][w].stale := old[s].fill_stale;
        step := false;
      else
      end;
    case PAGE_CLEAR:
      set := set_of(old[s].engine_page);
      switch old[s].phase
      case 0:
        read_set(new[s], old[s], set);
      case 2:
        for v: way_t do
          if old[s].matched_q[v] then
            empty_way(new[s].cache[set][v]);
          end;
        end;
        step := false;
      else
      end;
    case WALK:
      -- read two sets, then write both back
      set := old[s].walk_set + old[s].phase % 2;
      if old[s].phase < 2 then
        read_set(new[s], old[s], set);
      else
        for v: way_t do
          if old[s].matched_q[v] then
            empty_way(new[s].cache[set][v]);
          end;
        end;
        if old[s].phase = 3 & old[s].walk_set = SETS - 2 then
          step := false;
        end;
      end;
    case FULL_CLEAR:
      for v: way_t do
        empty_way(new[s].cache[old[s].walk_set][v]);
      end;
      if old[s].walk_set = SETS - 1 then
        step := false;
      end;
    else
    end;
    if old[s].operation != IDLE then
      if !step then
        idle_engine(new[s]);
      elsif old[s].operation = FULL_CLEAR then
        new[s].walk_set := old[s].walk_set + 1;
      elsif old[s].operation = WALK & old[s].phase = 3 then
        new[s].phase := 0;
        new[s].walk_set := old[s].walk_set + 2;
      else
        new[s].phase := old[s].phase + 1;
      end;
    end;

    -- A broadcast starts an operation at the next edge. A full clear takes
    -- over from any operation, any clear from a fill, and a fill needs an
    -- idle engine.
    if r.valid then
      start := false;
      switch r.kind
      case COMPLETION:
        start := r.result != FAULTED & old[s].operation = IDLE;
      case INV_ALL:
        start := old[s].operation != FULL_CLEAR;
      else
        assert old[s].operation != PAGE_CLEAR & old[s].operation != WALK "cache clear over a running clear";
        start := old[s].operation = IDLE | old[s].operation = FILL;
      end;
      if start then
        idle_engine(new[s]);
        new[s].phase := 0;
        switch r.kind
        case COMPLETION:
          new[s].operation := FILL;
          new[s].engine_page := r.page;
          new[s].fill_write := r.result = WRITABLE;
          new[s].fill_stale := false;
          new[s].fill_match := matched[s];
        case INV_PAGE:
          new[s].operation := PAGE_CLEAR;
          new[s].engine_page := r.page;
        case INV_PASID:
          new[s].operation := WALK;
          new[s].walk_set := 0;
        else
          new[s].operation := FULL_CLEAR;
          new[s].walk_set := 0;
          undefine new[s].phase;
        end;
      end;
    end;

    -- reservation count, registered from its next value
    if issue then
      new[s].reserved := old[s].reserved + 1;
    end;
    new[s].available := popping | new[s].reserved <= ENTRIES - 1;
    if popping then
      new[s].reserved := new[s].reserved - 1;
    end;
    n := new[s].count;
    if new[s].stage2.valid then n := n + 1; end;
    if new[s].stage3.valid then n := n + 1; end;
    assert new[s].reserved = n "reserved count differs from the copies held";

    -- ingress count of free stage 1 entries
    if issue then
      new[s].slots := old[s].slots + 1;
    end;
  end;

  -- broadcast retires: a completion frees its tag, an invalidation is held
  if r.valid then
    if r.kind = COMPLETION then
      assert table[r.tag].busy "completion for a tag that is not outstanding";
      undefine table[r.tag];
      table[r.tag].busy := false;
    else
      for b: out_count_t do
        if b < new_output_count then
          new_output[b].before_inv := true;
        end;
      end;
    end;
  end;

  -- request selector
  if oldest_miss(select) < ENTRIES then
    p := oldest_miss(select);
    c := old[select].entry[p];
    if granted & granted_slice = select then
      p := p - 1;
    end;
    -- a completion in the same cycle wins over the REQUESTED write
    if new[select].entry[p].state = MISS then
      if is_requested(c.page) then
        if !(r.valid & r.kind = COMPLETION & r.page = c.page) then
          new[select].entry[p].state := REQUESTED;
        end;
      else
        free_found := false;
        for t: tag_t do
          if !free_found & !table[t].busy then
            free_found := true;
            table[t].busy := true;
            table[t].page := c.page;
          end;
        end;
        if free_found then
          new[select].entry[p].state := REQUESTED;
        end;
      end;
    end;
  end;

  -- ingress into lookup stage 1, within the registered counts of free
  -- entries and credits, and every copy of a descriptor enters in the same
  -- cycle
  entering := 0;
  room := true;
  for s: slice_t do
    if enter = 2 | (enter = 1 & s = target) then
      entering := entering + 1;
      room := room & old[s].slots > 0;
    end;
  end;
  if entering > 0 & room & in_block(new, new_output_count) + entering <= COPIES then
    for s: slice_t do
      if enter = 2 | s = target then
        assert !new[s].stage1[1].valid "lookup stage 1 overflow";
        n := in_slice(new[s]);
        for b: out_count_t do
          if b < new_output_count then
            if new_output[b].slice = s then
              n := n + 1;
            end;
          end;
        end;
        if new[s].stage1[0].valid then
          k := 1;
        else
          k := 0;
        end;
        new[s].stage1[k].valid := true;
        new[s].stage1[k].order := n;
        new[s].stage1[k].page := enter_page;
        new[s].stage1[k].state := LOOKUP;
        new[s].stage1[k].stale := false;
        new[s].stage1[k].foreign := false;
        new[s].slots := new[s].slots - 1;
      end;
    end;
  end;

  -- acknowledgement
  if done_valid then
    for s: slice_t do
      for x: set_t do
        for v: way_t do
          if new[s].cache[x][v].valid then
            assert !new[s].cache[x][v].stale "acknowledged invalidation left a cache entry";
          end;
        end;
      end;
      assert new[s].operation != FILL | !new[s].fill_stale
        "acknowledged invalidation left a pending fill";
      for q: position_t do
        if q < new[s].count then
          assert !(new[s].entry[q].state = HIT & new[s].entry[q].stale)
            "acknowledged invalidation left a queued translation";
        end;
      end;
      for k: slot_t do
        assert !(uses_translation(new[s].stage1[k]) & new[s].stage1[k].stale)
          "acknowledged invalidation left a lookup in stage 1";
      end;
      assert !(uses_translation(new[s].stage2) & new[s].stage2.stale)
        "acknowledged invalidation left a lookup in stage 2";
      assert !(uses_translation(new[s].stage3) & new[s].stage3.stale)
        "acknowledged invalidation left a lookup in stage 3";
    end;
    for b: out_count_t do
      if b < new_output_count then
        assert !(new_output[b].copy.state = HIT & new_output[b].copy.stale)
          "acknowledged invalidation left a granted copy";
      end;
    end;
    done_valid := false;
    inv_busy := false;
    undefine inv_kind;
    undefine inv_page;
  elsif inv_busy & !done_valid & !r.valid & engines_idle() &
        forall b: out_count_t do b < output_count -> !output[b].before_inv end then
    done_valid := true;
  end;

  slice := new;
  output := new_output;
  output_count := new_output_count;

  -- next response: one at a time, and none during a clear
  undefine broadcast;
  broadcast.valid := false;
  if response > 0 then
    broadcast.valid := true;
    if response <= 3 then
      broadcast.kind := COMPLETION;
      for t: tag_t do
        if table[t].busy & table[t].page = response_page then
          broadcast.tag := t;
        end;
      end;
      broadcast.page := response_page;
      switch response
      case 1:
        broadcast.result := WRITABLE;
      case 2:
        broadcast.result := NOT_WRITABLE;
      else
        broadcast.result := FAULTED;
      end;
    else
      inv_busy := true;
      switch response
      case 4:
        broadcast.kind := INV_PAGE;
        broadcast.page := response_page;
        inv_page := response_page;
      case 5:
        broadcast.kind := INV_PASID;
      else
        broadcast.kind := INV_ALL;
      end;
      inv_kind := broadcast.kind;

      -- mark what this invalidation removes
      for s: slice_t do
        for x: set_t do
          for v: way_t do
            if slice[s].cache[x][v].valid then
              if inv_covers(inv_kind, response_page, x + SETS * slice[s].cache[x][v].cache_tag) then
                slice[s].cache[x][v].stale := true;
              end;
            end;
          end;
        end;
        if slice[s].port.defined then
          for v: way_t do
            if slice[s].port.way[v].valid then
              if inv_covers(inv_kind, response_page, slice[s].port.set + SETS * slice[s].port.way[v].cache_tag) then
                slice[s].port.way[v].stale := true;
              end;
            end;
          end;
        end;
        if slice[s].operation = FILL then
          if inv_covers(inv_kind, response_page, slice[s].engine_page) then
            slice[s].fill_stale := true;
          end;
        end;
        for q: position_t do
          if q < slice[s].count then
            if slice[s].entry[q].state = HIT & inv_covers(inv_kind, response_page, slice[s].entry[q].page) then
              slice[s].entry[q].stale := true;
            end;
          end;
        end;
        for k: slot_t do
          if uses_translation(slice[s].stage1[k]) & inv_covers(inv_kind, response_page, slice[s].stage1[k].page) then
            slice[s].stage1[k].stale := true;
          end;
        end;
        if uses_translation(slice[s].stage2) & inv_covers(inv_kind, response_page, slice[s].stage2.page) then
          slice[s].stage2.stale := true;
        end;
        if uses_translation(slice[s].stage3) & inv_covers(inv_kind, response_page, slice[s].stage3.page) then
          slice[s].stage3.stale := true;
        end;
      end;
      for b: out_count_t do
        if b < output_count then
          if output[b].copy.state = HIT & inv_covers(inv_kind, response_page, output[b].copy.page) then
            output[b].copy.stale := true;
          end;
        end;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- While draining, a state from which no input makes progress is reported by
-- the checker's deadlock detection, and only an empty block may stop draining.
function drained(): boolean;
begin
  return output_count = 0 & !broadcast.valid & !inv_busy &
    forall s: slice_t do
      slice[s].count = 0 & !slice[s].stage1[0].valid & !slice[s].stage1[1].valid &
      !slice[s].stage2.valid & !slice[s].stage3.valid & slice[s].operation = IDLE
    end &
    forall t: tag_t do !table[t].busy end;
end;

rule "environment starts draining"
  !draining
==>
begin
  draining := true;
end;

rule "block drained"
  draining & drained()
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a page is held in one way at most"
  forall s: slice_t do forall x: set_t do
    (slice[s].cache[x][0].valid & slice[s].cache[x][1].valid) ->
      slice[s].cache[x][0].cache_tag != slice[s].cache[x][1].cache_tag
  end end;

invariant "every REQUESTED copy has an outstanding tag"
  forall s: slice_t do forall q: position_t do
    (q < slice[s].count) ->
      (slice[s].entry[q].state = REQUESTED -> is_requested(slice[s].entry[q].page))
  end end;

invariant "one outstanding tag for each page"
  forall t: tag_t do forall u: tag_t do
    (t != u & table[t].busy & table[u].busy) -> table[t].page != table[u].page
  end end;
