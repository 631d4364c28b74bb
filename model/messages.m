-- ============================================================================
-- messages.m
-- Translation interface message protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLICES       : 2;
  DEPTH        : 2;
  CONTEXTS     : 1;
  PAGES        : 2;
  WAYS         : 2;
  TAGS         : 2;
  INV_TAGS     : 1;
  CHANNEL      : 2;
  -- copies in the block at once, cut down to bound the states
  COPIES       : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t      : scalarset(SLICES);
  context_t    : scalarset(CONTEXTS);
  page_t       : scalarset(PAGES);
  tag_t        : scalarset(TAGS);
  inv_tag_t    : scalarset(INV_TAGS);
  way_t        : 0 .. WAYS - 1;
  position_t   : 0 .. DEPTH - 1;
  count_t      : 0 .. DEPTH;
  order_t      : 0 .. DEPTH;
  channel_t    : 0 .. CHANNEL;

  copy_state_t : enum { MISS, REQUESTED, HIT, FAULT, ABORTED };
  kind_t       : enum { COMPLETION, INV_PAGE, INV_PASID, INV_ALL };
  result_t     : enum { WRITABLE, READ_ONLY, FAULTED };

  -- stale[i] marks a translation that invalidation i removes (checking only)
  stale_t      : array [inv_tag_t] of boolean;

  copy_t : record
    state      : copy_state_t;
    context    : context_t;
    page       : page_t;
    stale      : stale_t;
    order      : order_t;
  end;

  queue_t : record
    count      : count_t;
    entry      : array [position_t] of copy_t;
  end;

  cache_entry_t : record
    valid      : boolean;
    context    : context_t;
    page       : page_t;
    write_ok   : boolean;
    stale      : stale_t;
  end;

  table_entry_t : record
    busy       : boolean;
    orphan     : boolean;
    context    : context_t;
    page       : page_t;
  end;

  response_t : record
    kind       : kind_t;
    tag        : tag_t;
    inv_tag    : inv_tag_t;
    context    : context_t;
    page       : page_t;
    result     : result_t;
    stale      : stale_t;
  end;

  agent_request_t : record
    busy       : boolean;
    context    : context_t;
    page       : page_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- core domain
  queue          : array [slice_t] of queue_t;
  cache          : array [slice_t] of array [way_t] of cache_entry_t;
  replace_way    : array [slice_t] of way_t;
  clearing       : array [slice_t] of boolean;
  wiping         : array [slice_t] of boolean;
  out_valid      : boolean;
  out_copy       : copy_t;
  out_slice      : slice_t;
  out_before_inv : boolean;

  -- translation interface
  table          : array [tag_t] of table_entry_t;
  req_valid      : boolean;
  req_tag        : tag_t;
  inv_busy       : boolean;
  inv_no_ack     : boolean;
  inv            : response_t;
  done_valid     : boolean;

  -- agent and response channel
  agent_request  : array [tag_t] of agent_request_t;
  agent_inv      : array [inv_tag_t] of boolean;
  channel        : array [0 .. CHANNEL - 1] of response_t;
  channel_count  : channel_t;

  -- no more descriptors, invalidations or resets
  draining       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stale(var stale: stale_t);
begin
  for i: inv_tag_t do
    stale[i] := false;
  end;
end;

function any_stale(stale: stale_t): boolean;
begin
  return exists i: inv_tag_t do stale[i] end;
end;

function covers(r: response_t; context: context_t; page: page_t): boolean;
begin
  switch r.kind
  case INV_PAGE:
    return r.context = context & r.page = page;
  case INV_PASID:
    return r.context = context;
  case INV_ALL:
    return true;
  else
    return false;
  end;
end;

procedure empty_copy(var c: copy_t);
begin
  undefine c;
end;

procedure drop_translation(var c: copy_t);
begin
  c.state := MISS;
  clear_stale(c.stale);
end;

procedure empty_way(var e: cache_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure free_tag(t: tag_t);
begin
  undefine table[t];
  table[t].busy := false;
end;

procedure empty_channel_slot(n: channel_t);
begin
  undefine channel[n];
end;

procedure pop_channel();
begin
  for n := 1 to CHANNEL - 1 do
    channel[n - 1] := channel[n];
  end;
  empty_channel_slot(CHANNEL - 1);
  channel_count := channel_count - 1;
end;

-- copies to one destination that are still in the block
function in_flight(s: slice_t): order_t;
var n: order_t;
begin
  n := queue[s].count;
  if out_valid then
    if out_slice = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function requested(context: context_t; page: page_t): boolean;
begin
  return exists t: tag_t do
    table[t].busy & !table[t].orphan & table[t].context = context & table[t].page = page
  end;
end;

-- oldest MISS copy of a slice, or DEPTH when it has none
function oldest_miss(s: slice_t): count_t;
begin
  for p: position_t do
    if p < queue[s].count then
      if queue[s].entry[p].state = MISS then
        return p;
      end;
    end;
  end;
  return DEPTH;
end;

function copies_in_block(): 0 .. SLICES * DEPTH + 1;
var n: 0 .. SLICES * DEPTH + 1;
begin
  n := 0;
  for s: slice_t do
    n := n + queue[s].count;
  end;
  if out_valid then
    n := n + 1;
  end;
  return n;
end;

function ingress_open(copies: 1 .. SLICES): boolean;
begin
  return !draining & copies_in_block() + copies <= COPIES & forall s: slice_t do !wiping[s] end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s: slice_t do
    queue[s].count := 0;
    for p: position_t do
      empty_copy(queue[s].entry[p]);
    end;
    for w: way_t do
      empty_way(cache[s][w]);
    end;
    replace_way[s] := 0;
    clearing[s] := false;
    wiping[s] := false;
  end;
  out_valid := false;
  empty_copy(out_copy);
  undefine out_slice;
  out_before_inv := false;

  for t: tag_t do
    free_tag(t);
    undefine agent_request[t];
    agent_request[t].busy := false;
  end;
  req_valid := false;
  undefine req_tag;
  inv_busy := false;
  inv_no_ack := false;
  undefine inv;
  done_valid := false;

  for i: inv_tag_t do
    agent_inv[i] := false;
  end;
  for n: channel_t do
    if n < CHANNEL then
      empty_channel_slot(n);
    end;
  end;
  channel_count := 0;
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- Ingress and lookup
-- ----------------------------------------------------------------------------

-- A descriptor goes to one destination or to both, with one lookup for each.
procedure enter(s: slice_t; context: context_t; page: page_t);
var c: copy_t;
    hit: boolean;
begin
  c.context := context;
  c.page := page;
  clear_stale(c.stale);
  c.order := in_flight(s);
  c.state := MISS;
  hit := false;
  for w: way_t do
    if !hit & cache[s][w].valid then
      if cache[s][w].context = context & cache[s][w].page = page then
        hit := true;
        if cache[s][w].write_ok then
          c.state := HIT;
          c.stale := cache[s][w].stale;
        else
          c.state := FAULT;
        end;
      end;
    end;
  end;
  queue[s].entry[queue[s].count] := c;
  queue[s].count := queue[s].count + 1;
end;

function can_enter(s: slice_t): boolean;
begin
  return queue[s].count < DEPTH & !clearing[s];
end;

ruleset context: context_t; page: page_t; s: slice_t do
  rule "accept descriptor for one destination"
    ingress_open(1) & can_enter(s)
  ==>
  begin
    enter(s, context, page);
  end;
end;

ruleset context: context_t; page: page_t do
  rule "accept descriptor for every destination"
    ingress_open(SLICES) & forall s: slice_t do can_enter(s) end
  ==>
  begin
    for s: slice_t do
      enter(s, context, page);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Translation requests
-- ----------------------------------------------------------------------------

ruleset s: slice_t do
  rule "miss joins an outstanding request"
    oldest_miss(s) < DEPTH &
    requested(queue[s].entry[oldest_miss(s)].context, queue[s].entry[oldest_miss(s)].page)
  ==>
  begin
    queue[s].entry[oldest_miss(s)].state := REQUESTED;
  end;
end;

ruleset s: slice_t; t: tag_t do
  rule "miss issues a request"
    !req_valid & !table[t].busy & oldest_miss(s) < DEPTH &
    !requested(queue[s].entry[oldest_miss(s)].context, queue[s].entry[oldest_miss(s)].page)
  ==>
  var p: position_t;
  begin
    p := oldest_miss(s);
    table[t].busy := true;
    table[t].orphan := false;
    table[t].context := queue[s].entry[p].context;
    table[t].page := queue[s].entry[p].page;
    req_valid := true;
    req_tag := t;
    queue[s].entry[p].state := REQUESTED;
  end;
end;

rule "agent accepts request"
  req_valid
==>
begin
  assert !agent_request[req_tag].busy "request tag reused while outstanding";
  agent_request[req_tag].busy := true;
  agent_request[req_tag].context := table[req_tag].context;
  agent_request[req_tag].page := table[req_tag].page;
  req_valid := false;
  undefine req_tag;
end;

-- ----------------------------------------------------------------------------
-- Agent responses
-- ----------------------------------------------------------------------------

-- Read-only completions are left to the pipeline model to bound the states.
ruleset t: tag_t; result: result_t do
  rule "agent sends completion"
    result != READ_ONLY & agent_request[t].busy & channel_count < CHANNEL
  ==>
  var r: response_t;
  begin
    undefine r;
    r.kind := COMPLETION;
    r.tag := t;
    r.context := agent_request[t].context;
    r.page := agent_request[t].page;
    r.result := result;
    clear_stale(r.stale);
    channel[channel_count] := r;
    channel_count := channel_count + 1;
    undefine agent_request[t];
    agent_request[t].busy := false;
  end;
end;

-- Sending an invalidation marks every translation that it removes, wherever it is.
ruleset i: inv_tag_t; kind: kind_t; context: context_t; page: page_t do
  rule "agent sends invalidation"
    !draining & kind != COMPLETION & (kind != INV_PASID | CONTEXTS > 1) & !agent_inv[i] & channel_count < CHANNEL
  ==>
  var r: response_t;
  begin
    undefine r;
    r.kind := kind;
    r.inv_tag := i;
    if kind != INV_ALL then
      r.context := context;
    end;
    if kind = INV_PAGE then
      r.page := page;
    end;
    agent_inv[i] := true;

    for s: slice_t do
      for w: way_t do
        if cache[s][w].valid then
          if covers(r, cache[s][w].context, cache[s][w].page) then
            cache[s][w].stale[i] := true;
          end;
        end;
      end;
      for p: position_t do
        if p < queue[s].count then
          if queue[s].entry[p].state = HIT & covers(r, queue[s].entry[p].context, queue[s].entry[p].page) then
            queue[s].entry[p].stale[i] := true;
          end;
        end;
      end;
    end;
    if out_valid then
      if out_copy.state = HIT & covers(r, out_copy.context, out_copy.page) then
        out_copy.stale[i] := true;
      end;
    end;
    for n: channel_t do
      if n < channel_count then
        if channel[n].kind = COMPLETION & covers(r, channel[n].context, channel[n].page) then
          channel[n].stale[i] := true;
        end;
      end;
    end;

    clear_stale(r.stale);
    channel[channel_count] := r;
    channel_count := channel_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Response processing
-- ----------------------------------------------------------------------------

rule "block accepts completion"
  !inv_busy & channel_count > 0 & channel[0].kind = COMPLETION
==>
var r: response_t;
    matched: boolean;
    present: boolean;
    w: way_t;
begin
  r := channel[0];
  pop_channel();
  assert table[r.tag].busy "completion for a tag that is not outstanding";
  assert table[r.tag].context = r.context & table[r.tag].page = r.page "completion for another page";

  if !table[r.tag].orphan then
    for s: slice_t do
      matched := false;
      for p: position_t do
        if p < queue[s].count then
          if (queue[s].entry[p].state = MISS | queue[s].entry[p].state = REQUESTED) &
             queue[s].entry[p].context = r.context & queue[s].entry[p].page = r.page then
            matched := true;
            if r.result = WRITABLE then
              queue[s].entry[p].state := HIT;
              queue[s].entry[p].stale := r.stale;
            else
              queue[s].entry[p].state := FAULT;
            end;
          end;
        end;
      end;

      -- fill reads the set first and writes only an absent page
      if matched & r.result != FAULTED then
        present := false;
        for v: way_t do
          if cache[s][v].valid then
            if cache[s][v].context = r.context & cache[s][v].page = r.page then
              present := true;
            end;
          end;
        end;
        if !present then
          if !cache[s][0].valid then
            w := 0;
          elsif !cache[s][1].valid then
            w := 1;
          else
            w := replace_way[s];
            replace_way[s] := 1 - replace_way[s];
          end;
          cache[s][w].valid := true;
          cache[s][w].context := r.context;
          cache[s][w].page := r.page;
          cache[s][w].write_ok := r.result = WRITABLE;
          cache[s][w].stale := r.stale;
        end;
      end;
    end;
  end;

  free_tag(r.tag);
end;

-- The broadcast returns HIT copies at once; each slice then clears its cache.
rule "block accepts invalidation"
  !inv_busy & channel_count > 0 & channel[0].kind != COMPLETION
==>
begin
  inv := channel[0];
  pop_channel();
  inv_busy := true;
  inv_no_ack := false;
  for s: slice_t do
    for p: position_t do
      if p < queue[s].count then
        if queue[s].entry[p].state = HIT & covers(inv, queue[s].entry[p].context, queue[s].entry[p].page) then
          drop_translation(queue[s].entry[p]);
        end;
      end;
    end;
    clearing[s] := true;
  end;
  out_before_inv := out_valid;
end;

ruleset s: slice_t do
  rule "slice clears its cache"
    clearing[s]
  ==>
  begin
    for w: way_t do
      if cache[s][w].valid then
        if covers(inv, cache[s][w].context, cache[s][w].page) then
          empty_way(cache[s][w]);
        end;
      end;
    end;
    clearing[s] := false;
  end;
end;

rule "invalidation finishes"
  inv_busy & !done_valid & !out_before_inv &
  forall s: slice_t do !clearing[s] & !wiping[s] end
==>
begin
  if inv_no_ack then
    inv_busy := false;
    undefine inv;
  else
    done_valid := true;
  end;
end;

rule "agent accepts acknowledgement"
  done_valid
==>
var i: inv_tag_t;
begin
  i := inv.inv_tag;
  assert agent_inv[i] "acknowledgement for no invalidation";

  -- data: nothing that the invalidation removed is left in the block
  for s: slice_t do
    for w: way_t do
      if cache[s][w].valid then
        assert !cache[s][w].stale[i] "acknowledged invalidation left a cache entry";
      end;
    end;
    for p: position_t do
      if p < queue[s].count then
        if queue[s].entry[p].state = HIT then
          assert !queue[s].entry[p].stale[i] "acknowledged invalidation left a queued translation";
        end;
      end;
    end;
  end;
  if out_valid then
    if out_copy.state = HIT then
      assert !out_copy.stale[i] "acknowledged invalidation left a granted copy";
    end;
  end;

  agent_inv[i] := false;
  done_valid := false;
  inv_busy := false;
  undefine inv;
end;

-- ----------------------------------------------------------------------------
-- Grant and copy port
-- ----------------------------------------------------------------------------

ruleset s: slice_t do
  rule "grant head"
    !out_valid & queue[s].count > 0 &
    (queue[s].entry[0].state = HIT | queue[s].entry[0].state = FAULT | queue[s].entry[0].state = ABORTED)
  ==>
  begin
    out_valid := true;
    out_copy := queue[s].entry[0];
    out_slice := s;
    out_before_inv := false;
    for p: position_t do
      if p + 1 < queue[s].count then
        queue[s].entry[p] := queue[s].entry[p + 1];
      end;
    end;
    queue[s].count := queue[s].count - 1;
    empty_copy(queue[s].entry[queue[s].count]);
  end;
end;

rule "copy leaves"
  out_valid
==>
begin
  assert out_copy.order = 0 "copy left ahead of an older copy to its destination";
  for p: position_t do
    if p < queue[out_slice].count then
      queue[out_slice].entry[p].order := queue[out_slice].entry[p].order - 1;
    end;
  end;
  out_valid := false;
  empty_copy(out_copy);
  undefine out_slice;
  out_before_inv := false;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- A request still waiting for xlat_req_ready is withdrawn and its tag freed,
-- because no completion will ever free it.
rule "core_rst_n pulse"
  !draining
==>
begin
  for s: slice_t do
    queue[s].count := 0;
    for p: position_t do
      empty_copy(queue[s].entry[p]);
    end;
    clearing[s] := false;
    wiping[s] := true;
  end;
  out_valid := false;
  empty_copy(out_copy);
  undefine out_slice;
  out_before_inv := false;
  if req_valid then
    free_tag(req_tag);
    req_valid := false;
    undefine req_tag;
  end;
end;

ruleset s: slice_t do
  rule "slice wipes its cache"
    wiping[s]
  ==>
  begin
    for w: way_t do
      empty_way(cache[s][w]);
    end;
    replace_way[s] := 0;
    wiping[s] := false;
  end;
end;

rule "cfg_rst_n pulse"
  !draining
==>
begin
  for s: slice_t do
    for p: position_t do
      if p < queue[s].count then
        if queue[s].entry[p].state = MISS | queue[s].entry[p].state = REQUESTED then
          queue[s].entry[p].state := ABORTED;
        end;
      end;
    end;
    wiping[s] := true;
  end;
  for t: tag_t do
    if table[t].busy then
      table[t].orphan := true;
    end;
  end;
end;

-- The agent's side of the link resets with xlat_rst_n and forgets its
-- requests and invalidations. No invalidation is then acknowledged, so the
-- marks of every removed translation are dropped.
rule "xlat_rst_n pulse"
  !draining
==>
begin
  for t: tag_t do
    free_tag(t);
    undefine agent_request[t];
    agent_request[t].busy := false;
  end;
  req_valid := false;
  undefine req_tag;
  for s: slice_t do
    for p: position_t do
      if p < queue[s].count then
        if queue[s].entry[p].state = REQUESTED then
          queue[s].entry[p].state := MISS;
        end;
        if queue[s].entry[p].state = HIT then
          clear_stale(queue[s].entry[p].stale);
        end;
      end;
    end;
    for w: way_t do
      if cache[s][w].valid then
        clear_stale(cache[s][w].stale);
      end;
    end;
  end;
  if out_valid then
    clear_stale(out_copy.stale);
  end;
  for n: channel_t do
    if n < CHANNEL then
      empty_channel_slot(n);
    end;
  end;
  channel_count := 0;
  for i: inv_tag_t do
    agent_inv[i] := false;
  end;

  if done_valid then
    done_valid := false;
    inv_busy := false;
    undefine inv;
  end;
  if inv_busy then
    inv_no_ack := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one outstanding tag for each page"
  forall t: tag_t do forall u: tag_t do
    (t != u & table[t].busy & table[u].busy & !table[t].orphan & !table[u].orphan) ->
      !(table[t].context = table[u].context & table[t].page = table[u].page)
  end end;

invariant "every REQUESTED copy has an outstanding tag"
  forall s: slice_t do forall p: position_t do
    (p < queue[s].count) ->
      (queue[s].entry[p].state = REQUESTED ->
        requested(queue[s].entry[p].context, queue[s].entry[p].page))
  end end;

invariant "agent holds only tags that the table holds"
  forall t: tag_t do agent_request[t].busy -> table[t].busy end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- While draining, a state from which no rule makes progress is reported by
-- the checker's deadlock detection, and only an empty block may stop draining.
rule "environment starts draining"
  !draining
==>
begin
  draining := true;
end;

rule "block drained"
  draining & !out_valid & !req_valid & !inv_busy & channel_count = 0 &
  forall s: slice_t do queue[s].count = 0 & !wiping[s] end &
  forall t: tag_t do !table[t].busy & !agent_request[t].busy end &
  forall i: inv_tag_t do !agent_inv[i] end
==>
begin
  draining := false;
end;
