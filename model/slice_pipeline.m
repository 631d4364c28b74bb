-- ============================================================================
-- slice_pipeline.m
-- Destination slice pipeline model, one rule per core cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLICES       : 2;
  DEPTH        : 2;
  PAGES        : 2;
  WAYS         : 2;
  TAGS         : 2;
  CREDITS      : DEPTH + 3;
  OUTPUT       : 1;
  -- copies in the block at once, cut down to bound the states
  COPIES       : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t      : scalarset(SLICES);
  page_t       : scalarset(PAGES);
  tag_t        : scalarset(TAGS);
  way_t        : 0 .. WAYS - 1;
  position_t   : 0 .. DEPTH - 1;
  count_t      : 0 .. DEPTH;
  order_t      : 0 .. CREDITS + OUTPUT;
  out_count_t  : 0 .. OUTPUT;

  copy_state_t : enum { MISS, REQUESTED, HIT, FAULT };
  outcome_t    : enum { LOOKUP, FORCED_MISS, TAKEN_HIT, TAKEN_FAULT };
  read_t       : enum { READ_MISS, READ_WRITABLE, READ_ONLY };
  kind_t       : enum { COMPLETION, INV_PAGE, INV_ALL };
  result_t     : enum { WRITABLE, NOT_WRITABLE, FAULTED };
  engine_t     : enum { IDLE, FILL_READ, FILL_WRITE, CLEAR_READ, CLEAR_WRITE };

  -- stale marks a translation that the invalidation in progress removes,
  -- and is kept for checking only

  lookup_t : record
    valid      : boolean;
    page       : page_t;
    outcome    : outcome_t;
    read       : read_t;
    stale      : boolean;
    order      : order_t;
  end;

  copy_t : record
    state      : copy_state_t;
    page       : page_t;
    stale      : boolean;
    order      : order_t;
  end;

  way_entry_t : record
    valid      : boolean;
    page       : page_t;
    write_ok   : boolean;
    stale      : boolean;
  end;

  slice_state_t : record
    stage1     : lookup_t;
    stage2     : lookup_t;
    stage3     : lookup_t;
    count      : count_t;
    entry      : array [position_t] of copy_t;
    way        : array [way_t] of way_entry_t;
    engine     : engine_t;
    fill_page  : page_t;
    fill_write : boolean;
    fill_stale : boolean;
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
    stale      : boolean;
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

procedure idle_engine(var s: slice_state_t);
begin
  s.engine := IDLE;
  undefine s.fill_page;
  undefine s.fill_write;
  undefine s.fill_stale;
end;

function inv_covers(kind: kind_t; inv_at: page_t; page: page_t): boolean;
begin
  return kind = INV_ALL | inv_at = page;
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
  if x.stage1.valid then n := n + 1; end;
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
  return l.valid & (l.outcome = TAKEN_HIT | (l.outcome = LOOKUP & l.read = READ_WRITABLE));
end;

function engines_idle(): boolean;
begin
  return forall s: slice_t do slice[s].engine = IDLE end;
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
  return DEPTH;
end;

function head_ready(s: slice_t): boolean;
begin
  return slice[s].count > 0 &
         (slice[s].entry[0].state = HIT | slice[s].entry[0].state = FAULT);
end;

-- ----------------------------------------------------------------------------
-- Broadcast compare
-- ----------------------------------------------------------------------------

procedure compare_lookup(var l: lookup_t; r: response_t; var matched: boolean);
begin
  if l.valid & r.valid then
    if r.kind = COMPLETION then
      if l.page = r.page & (l.outcome = LOOKUP | l.outcome = FORCED_MISS) then
        matched := true;
        if r.result = WRITABLE then
          l.outcome := TAKEN_HIT;
          l.stale := r.stale;
        else
          l.outcome := TAKEN_FAULT;
        end;
      end;
    elsif inv_covers(r.kind, r.page, l.page) & (l.outcome = LOOKUP | l.outcome = TAKEN_HIT) then
      l.outcome := FORCED_MISS;
    end;
  end;
end;

procedure compare_copy(var c: copy_t; r: response_t; var matched: boolean);
begin
  if r.valid then
    if r.kind = COMPLETION then
      if c.page = r.page & (c.state = MISS | c.state = REQUESTED) then
        matched := true;
        if r.result = WRITABLE then
          c.state := HIT;
          c.stale := r.stale;
        else
          c.state := FAULT;
        end;
      end;
    elsif inv_covers(r.kind, r.page, c.page) & c.state = HIT then
      c.state := MISS;
      c.stale := false;
    end;
  end;
end;

-- Lookup stage 3 result, with any broadcast result taking its place
procedure resolve(l: lookup_t; var c: copy_t);
begin
  c.page := l.page;
  c.order := l.order;
  c.stale := false;
  switch l.outcome
  case TAKEN_HIT:
    c.state := HIT;
    c.stale := l.stale;
  case TAKEN_FAULT:
    c.state := FAULT;
  case FORCED_MISS:
    c.state := MISS;
  case LOOKUP:
    switch l.read
    case READ_WRITABLE:
      c.state := HIT;
      c.stale := l.stale;
    case READ_ONLY:
      c.state := FAULT;
    else
      c.state := MISS;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s: slice_t do
    empty_lookup(slice[s].stage1);
    empty_lookup(slice[s].stage2);
    empty_lookup(slice[s].stage3);
    slice[s].count := 0;
    for p: position_t do
      empty_copy(slice[s].entry[p]);
    end;
    for w: way_t do
      empty_way(slice[s].way[w]);
    end;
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
--   response   0 none, 1 to 3 completion of tag (writable, not writable,
--              faulted), 4 page invalidation of response_page, 5 global
--              invalidation
--   grant      the arbiter's choice among ready heads
--   select     the request selector's choice among slices with a MISS copy
--   leave      copy_ready for the port register
ruleset enter: 0 .. 2; target: slice_t; enter_page: page_t;
        response: 0 .. 5; tag: tag_t; response_page: page_t;
        grant: slice_t; select: slice_t; leave: boolean do
rule "core clock edge"
  (!draining | (enter = 0 & response <= 3)) &
  (output_count > 0 | !leave) &
  (enter = 1 | target = select) &
  (response = 4 | response_page = enter_page) &
  (response = 0 | (!broadcast.valid & !inv_busy & engines_idle())) &
  (response < 1 | response > 3 | table[tag].busy) &
  (head_ready(grant) | (grant = select & forall s: slice_t do !head_ready(s) end)) &
  (oldest_miss(select) < DEPTH | forall s: slice_t do oldest_miss(s) = DEPTH end)
==>
var old: array [slice_t] of slice_state_t;
    new: array [slice_t] of slice_state_t;
    r: response_t;
    matched: array [slice_t] of boolean;
    moved: boolean;
    hold: boolean;
    entering: 0 .. SLICES;
    room: boolean;
    read_page: page_t;
    hit_way: boolean;
    present: boolean;
    keep_stale: boolean;
    n: order_t;
    w: way_t;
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
  new := slice;
  r := broadcast;

  -- copy port
  new_output := output;
  new_output_count := output_count;
  if leave & output_count > 0 then
    assert output[0].copy.order = 0 "copy left ahead of an older copy to its destination";
    for s: slice_t do
      if output[0].slice = s then
        for q: position_t do
          if q < new[s].count then
            new[s].entry[q].order := new[s].entry[q].order - 1;
          end;
        end;
        if new[s].stage1.valid then new[s].stage1.order := new[s].stage1.order - 1; end;
        if new[s].stage2.valid then new[s].stage2.order := new[s].stage2.order - 1; end;
        if new[s].stage3.valid then new[s].stage3.order := new[s].stage3.order - 1; end;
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

  -- grant, seen by the arbiter before this cycle's broadcast
  granted := false;
  undefine granted_slice;
  credits_ok := new_output_count < OUTPUT;
  if credits_ok & head_ready(grant) then
    granted := true;
    granted_slice := grant;
    popped := new[grant].entry[0];
  end;

  for s: slice_t do
    matched[s] := false;

    -- broadcast compare in every stage, the queue and the head register
    compare_lookup(new[s].stage1, r, matched[s]);
    compare_lookup(new[s].stage2, r, matched[s]);
    compare_lookup(new[s].stage3, r, matched[s]);
    for q: position_t do
      if q < new[s].count then
        compare_copy(new[s].entry[q], r, matched[s]);
      end;
    end;

    -- pop and reload the head register from the updated next entry
    if granted & granted_slice = s then
      for q: position_t do
        if q + 1 < new[s].count then
          new[s].entry[q] := new[s].entry[q + 1];
        end;
      end;
      new[s].count := new[s].count - 1;
      empty_copy(new[s].entry[new[s].count]);
      new_output[new_output_count].slice := s;
      new_output[new_output_count].copy := popped;
      new_output[new_output_count].before_inv := false;
      new_output_count := new_output_count + 1;
    end;

    -- Stage 3 holds while the queue is full, and the stages behind it hold
    -- too, because the credits admit three copies more than the queue takes.
    hold := new[s].stage3.valid & new[s].count = DEPTH;

    -- lookup stage 3 writes the queue tail or the empty head register
    if new[s].stage3.valid & !hold then
      assert new[s].count < DEPTH "queue overflow";
      resolve(new[s].stage3, c);
      new[s].entry[new[s].count] := c;
      new[s].count := new[s].count + 1;
    end;
    if !hold then
      new[s].stage3 := new[s].stage2;
    end;

    -- cache port: fill and clear come before lookups
    moved := false;
    switch old[s].engine
    case FILL_READ:
      new[s].engine := FILL_WRITE;
    case FILL_WRITE:
      present := false;
      for v: way_t do
        if old[s].way[v].valid then
          if old[s].way[v].page = old[s].fill_page then
            present := true;
          end;
        end;
      end;
      if !present then
        if !old[s].way[0].valid then
          w := 0;
        else
          w := 1;
        end;
        new[s].way[w].valid := true;
        new[s].way[w].page := old[s].fill_page;
        new[s].way[w].write_ok := old[s].fill_write;
        new[s].way[w].stale := old[s].fill_stale;
      end;
      idle_engine(new[s]);
    case CLEAR_READ:
      new[s].engine := CLEAR_WRITE;
    case CLEAR_WRITE:
      for v: way_t do
        if old[s].way[v].valid then
          if inv_covers(inv_kind, inv_page, old[s].way[v].page) then
            empty_way(new[s].way[v]);
          end;
        end;
      end;
      idle_engine(new[s]);
    case IDLE:
      if old[s].stage1.valid & !hold then
        moved := true;
        read_page := old[s].stage1.page;
        keep_stale := new[s].stage1.stale;
        new[s].stage1.read := READ_MISS;
        new[s].stage1.stale := false;
        hit_way := false;
        for v: way_t do
          if !hit_way & old[s].way[v].valid then
            if old[s].way[v].page = read_page then
              hit_way := true;
              if old[s].way[v].write_ok then
                new[s].stage1.read := READ_WRITABLE;
                new[s].stage1.stale := old[s].way[v].stale;
              else
                new[s].stage1.read := READ_ONLY;
              end;
            end;
          end;
        end;
        -- a result taken from a broadcast keeps its own page mark
        if new[s].stage1.outcome = TAKEN_HIT then
          new[s].stage1.stale := keep_stale;
        end;
      end;
    end;

    if moved then
      new[s].stage2 := new[s].stage1;
      empty_lookup(new[s].stage1);
    elsif !hold then
      empty_lookup(new[s].stage2);
    end;

    -- a broadcast starts this slice's fill or clear
    if r.valid then
      if r.kind = COMPLETION then
        if matched[s] & r.result != FAULTED then
          new[s].engine := FILL_READ;
          new[s].fill_page := r.page;
          new[s].fill_write := r.result = WRITABLE;
          new[s].fill_stale := r.stale;
        end;
      else
        new[s].engine := CLEAR_READ;
        undefine new[s].fill_page;
        undefine new[s].fill_write;
        undefine new[s].fill_stale;
      end;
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
  if oldest_miss(select) < DEPTH then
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

  -- ingress into lookup stage 1, within the slice's credits, and every copy
  -- of a descriptor enters in the same cycle
  entering := 0;
  room := true;
  for s: slice_t do
    if enter = 2 | (enter = 1 & s = target) then
      entering := entering + 1;
      room := room & !new[s].stage1.valid & in_slice(new[s]) < CREDITS;
    end;
  end;
  if entering > 0 & room & in_block(new, new_output_count) + entering <= COPIES then
    for s: slice_t do
      if enter = 2 | s = target then
        n := in_slice(new[s]);
        for b: out_count_t do
          if b < new_output_count then
            if new_output[b].slice = s then
              n := n + 1;
            end;
          end;
        end;
        new[s].stage1.valid := true;
        new[s].stage1.order := n;
        new[s].stage1.page := enter_page;
        new[s].stage1.outcome := LOOKUP;
        new[s].stage1.read := READ_MISS;
        new[s].stage1.stale := false;
      end;
    end;
  end;

  -- acknowledgement
  if done_valid then
    for s: slice_t do
      for v: way_t do
        if new[s].way[v].valid then
          assert !new[s].way[v].stale "acknowledged invalidation left a cache entry";
        end;
      end;
      assert !(new[s].engine = FILL_READ | new[s].engine = FILL_WRITE) | !new[s].fill_stale
        "acknowledged invalidation left a pending fill";
      for q: position_t do
        if q < new[s].count then
          assert !(new[s].entry[q].state = HIT & new[s].entry[q].stale)
            "acknowledged invalidation left a queued translation";
        end;
      end;
      assert !(uses_translation(new[s].stage1) & new[s].stage1.stale)
        "acknowledged invalidation left a lookup in stage 1";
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

  -- next response: one at a time, and none while a slice fills or clears
  undefine broadcast;
  broadcast.valid := false;
  if response > 0 then
    broadcast.valid := true;
    broadcast.stale := false;
    if response <= 3 then
      broadcast.kind := COMPLETION;
      broadcast.tag := tag;
      broadcast.page := table[tag].page;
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
      if response = 4 then
        broadcast.kind := INV_PAGE;
        broadcast.page := response_page;
        inv_page := response_page;
      else
        broadcast.kind := INV_ALL;
      end;
      inv_kind := broadcast.kind;

      -- mark what this invalidation removes
      for s: slice_t do
        for v: way_t do
          if slice[s].way[v].valid then
            if inv_covers(inv_kind, response_page, slice[s].way[v].page) then
              slice[s].way[v].stale := true;
            end;
          end;
        end;
        if slice[s].engine = FILL_READ | slice[s].engine = FILL_WRITE then
          if inv_covers(inv_kind, response_page, slice[s].fill_page) then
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
        if uses_translation(slice[s].stage1) & inv_covers(inv_kind, response_page, slice[s].stage1.page) then
          slice[s].stage1.stale := true;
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
      slice[s].count = 0 & !slice[s].stage1.valid & !slice[s].stage2.valid &
      !slice[s].stage3.valid & slice[s].engine = IDLE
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
  forall s: slice_t do
    (slice[s].way[0].valid & slice[s].way[1].valid) -> slice[s].way[0].page != slice[s].way[1].page
  end;

invariant "every REQUESTED copy has an outstanding tag"
  forall s: slice_t do forall q: position_t do
    (q < slice[s].count) ->
      (slice[s].entry[q].state = REQUESTED -> is_requested(slice[s].entry[q].page))
  end end;

invariant "one outstanding tag for each page"
  forall t: tag_t do forall u: tag_t do
    (t != u & table[t].busy & table[u].busy) -> table[t].page != table[u].page
  end end;
