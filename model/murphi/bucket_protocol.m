-- Analcime-TSB bucket protocol between links, writers, compactors, tracker and lanes

const
  GROUPS : 2;
  LINKS_PER_GROUP : 1;
  LINKS : GROUPS * LINKS_PER_GROUP;
  HIT_LINKS : 1;

  -- Group 0 is modelled in full. The tracker sees a summary group's progress at once,
  -- and the summary group takes each close as it is sent.
  DETAILED_GROUPS : 1;

  -- scaled epoch rules: 4 buckets, window L-1 to L+1, close once progress is past e+1,
  -- and at most 4 closed epochs waiting to drain
  BUCKETS : 4;
  WINDOW_LOW : 1;
  WINDOW_HIGH : 1;
  CLOSE_MARGIN : 1;
  CAPACITY : 1;
  HOLD_DEPTH : 2;
  LANE_CREDITS : 1;

  -- epochs wrap at 32 and compare within half of that; states are folded by STEP,
  -- a multiple of BUCKETS and of the two lanes, which must divide EPOCHS
  EPOCHS : 32;
  HALF : 16;
  STEP : 4;

  -- a front end stays within LAG below and LEAD above the tracker's last close
  LEAD : 4;
  LAG : 2;

  -- hits, and configuration writes or marker jumps, in one run
  HITS : 2;
  DISTURBANCES : 1;

  -- run.sh sets these for the progress runs
  CHECK_PROGRESS : false;
  FREE_FLOWING_LANES : false;

  -- protocol rules; run.sh clears each in turn to show that the model needs it
  RULE_LATE_DROP : true;
  RULE_START_MESSAGE : true;
  RULE_DRAIN_BEFORE_CLOSE : true;
  RULE_HELD_IN_PROGRESS : true;
  RULE_NO_HITS_BEFORE_START : true;
  RULE_WRITER_LATE_CHECK : true;
  RULE_BUCKET_EPOCH_CHECK : true;
  RULE_DROP_UNDER_LATER_EPOCH : true;

  -- A link that joins takes hits at once, as the RTL does. Set true, it waits until the
  -- tracker has seen its progress and every close sent before has reached its group.
  RULE_JOIN_WAIT : false;

type
  epoch_t : 0..EPOCHS-1;
  distance_t : -EPOCHS..EPOCHS;
  group_t : 0..GROUPS-1;
  link_t : 0..LINKS-1;
  bucket_t : 0..BUCKETS-1;
  count_t : 0..CAPACITY;
  total_t : 0..CAPACITY * LINKS;
  lane_t : 0..1;
  settle_t : enum { WAIT_SAMPLE, WAIT_CLOSES, SETTLED };

  bucket_state : record
    busy : boolean;
    epoch : epoch_t;
    count : count_t;
    reported : boolean;
  end;

  link_state : record
    marker : epoch_t;
    locked : boolean;
    paired : boolean;
    joined : boolean;
    settle : settle_t;
    pipe : epoch_t;
    held : array [0..HOLD_DEPTH-1] of epoch_t;
    held_count : 0..HOLD_DEPTH;
    bucket : array [bucket_t] of bucket_state;
  end;

  group_state : record
    started : boolean;
    closed : epoch_t;
    drained : epoch_t;
  end;

  view_state : record
    valid : boolean;
    epoch : epoch_t;
  end;

  tracker_state : record
    started : boolean;
    last : epoch_t;
    first : epoch_t;
    view : array [group_t] of view_state;
  end;

  lane_state : record
    next : epoch_t;
    part : 0..GROUPS;
    count : total_t;
    credits : 0..LANE_CREDITS;
  end;

var
  links : array [link_t] of link_state;
  groups : array [group_t] of group_state;
  tracker : tracker_state;
  lanes : array [lane_t] of lane_state;
  written : array [epoch_t] of total_t;
  disturbances : 0..DISTURBANCES;
  hits_left : 0..HITS;

-- epoch arithmetic

function shift(e : epoch_t; k : distance_t) : epoch_t;
begin
  return (e + k + EPOCHS) % EPOCHS;
end;

function distance(a : epoch_t; b : epoch_t) : distance_t;
var d : distance_t;
begin
  d := (a - b + EPOCHS) % EPOCHS;
  if d >= HALF then
    d := d - EPOCHS;
  end;
  return d;
end;

function before(a : epoch_t; b : epoch_t) : boolean;
begin
  return (b - a + EPOCHS) % EPOCHS >= 1 & (b - a + EPOCHS) % EPOCHS < HALF;
end;

function after(a : epoch_t; b : epoch_t) : boolean;
begin
  return before(b, a);
end;

function group_of(k : link_t) : group_t;
begin
  return k / LINKS_PER_GROUP;
end;

-- progress

function link_progress(k : link_t) : epoch_t;
var p : epoch_t;
begin
  p := links[k].marker;
  if !isundefined(links[k].pipe) & before(links[k].pipe, p) then
    p := links[k].pipe;
  end;
  if RULE_HELD_IN_PROGRESS then
    for i : 0..HOLD_DEPTH-1 do
      if i < links[k].held_count & before(links[k].held[i], p) then
        p := links[k].held[i];
      end;
    end;
  end;
  return p;
end;

function group_progress(g : group_t) : view_state;
var v : view_state;
begin
  v.valid := false;
  undefine v.epoch;
  for k : link_t do
    if group_of(k) = g & links[k].joined then
      if !v.valid | before(link_progress(k), v.epoch) then
        v.epoch := link_progress(k);
      end;
      v.valid := true;
    end;
  end;
  return v;
end;

-- link actions

procedure drop_held(k : link_t);
begin
  links[k].held_count := 0;
  undefine links[k].held;
  undefine links[k].pipe;
end;

procedure unlock(k : link_t);
begin
  links[k].locked := false;
  links[k].paired := false;
  links[k].joined := false;
  undefine links[k].settle;
  drop_held(k);
end;

-- The link's local epoch is always the last marker that it took, so one field serves the
-- front end and the resynchronizer; paired says that this marker may open a lock pair.
procedure take_marker(k : link_t; m : epoch_t);
var d : distance_t;
begin
  d := distance(m, links[k].marker);
  if links[k].locked then
    if d < 0 | d > 2 then
      unlock(k);
      links[k].paired := true;
    end;
  elsif links[k].paired & d = 1 then
    links[k].locked := true;
    links[k].paired := false;
  else
    links[k].paired := true;
  end;
  links[k].marker := m;
end;

-- An epoch lasts 128 cycles, while a hit reaches the writer, progress reaches the tracker
-- and a close or start reaches a group within a few. So a marker comes only once the link
-- has no hit in flight, the tracker has seen its group's progress (if the link is in it)
-- and group 0 has taken every message.
function marker_due(k : link_t) : boolean;
var v : view_state;
begin
  if !isundefined(links[k].pipe) then
    return false;
  end;
  if tracker.started & (RULE_START_MESSAGE & !groups[0].started
                        | groups[0].started & groups[0].closed != tracker.last) then
    return false;
  end;
  if !links[k].joined then
    return true;
  end;
  v := group_progress(group_of(k));
  return v.valid = tracker.view[group_of(k)].valid
         & (!v.valid | v.epoch = tracker.view[group_of(k)].epoch);
end;

function front_allowed(k : link_t; x : epoch_t) : boolean;
begin
  if !marker_due(k) then
    return false;
  end;
  -- one step more for the marker that locks a link, so that it can always lock again
  if tracker.started then
    return distance(x, tracker.last) >= -LAG
           & (distance(x, tracker.last) <= LEAD
              | !links[k].locked & links[k].paired & x = shift(links[k].marker, 1)
                & distance(x, tracker.last) = LEAD + 1);
  end;
  for j : link_t do
    if j != k & (distance(x, links[j].marker) > 2 | distance(x, links[j].marker) < -2) then
      return false;
    end;
  end;
  return true;
end;

-- A link counts as settled once the tracker has seen its progress after it joined and
-- every close sent before has reached its group. Until then a close may overtake its
-- hits, and the writer's late check drops them.
function settled(k : link_t) : boolean;
begin
  return links[k].joined & links[k].settle = SETTLED;
end;

function accepting(k : link_t) : boolean;
begin
  return links[k].locked & (settled(k) | !RULE_JOIN_WAIT);
end;

-- late test of the holding FIFO's entry and of the writer
function late(g : group_t; e : epoch_t) : boolean;
begin
  if !groups[g].started then
    return RULE_NO_HITS_BEFORE_START;
  end;
  return !after(e, groups[g].closed);
end;

-- write one hit, or report that its bucket holds an earlier epoch
function try_write(k : link_t; e : epoch_t) : boolean;
var b : bucket_t;
    g : group_t;
begin
  b := e % BUCKETS;
  g := group_of(k);
  if links[k].bucket[b].busy & links[k].bucket[b].epoch != e then
    if before(links[k].bucket[b].epoch, e) | !RULE_DROP_UNDER_LATER_EPOCH then
      return false;
    end;
    -- Only a link that jumped back finds a later epoch in the bucket. The hit is dropped,
    -- since holding it would hold the link's progress below that later epoch for good.
    cover "hit finds its bucket busy with a later epoch" true;
    return true;
  end;
  if RULE_WRITER_LATE_CHECK & late(g, e) then
    cover "late hit dropped by the writer" true;
    return true;
  end;
  assert "hit written after its epoch was closed in its group"
    !groups[g].started | after(e, groups[g].closed);
  assert "bucket written with two epochs"
    !links[k].bucket[b].busy | links[k].bucket[b].epoch = e;
  assert "hit written into a bucket whose size was reported"
    !links[k].bucket[b].reported;
  if links[k].bucket[b].count = CAPACITY then
    cover "bucket overflow" true;
    return true;
  end;
  links[k].bucket[b].busy := true;
  links[k].bucket[b].epoch := e;
  links[k].bucket[b].count := links[k].bucket[b].count + 1;
  written[e] := written[e] + 1;
  return true;
end;

procedure hold(k : link_t; e : epoch_t);
begin
  if links[k].held_count < HOLD_DEPTH then
    links[k].held[links[k].held_count] := e;
    links[k].held_count := links[k].held_count + 1;
  end;
end;

procedure pop_held(k : link_t);
begin
  for i : 0..HOLD_DEPTH-1 do
    if i + 1 < links[k].held_count then
      links[k].held[i] := links[k].held[i + 1];
    end;
  end;
  undefine links[k].held[links[k].held_count - 1];
  links[k].held_count := links[k].held_count - 1;
end;

-- tracker, compactor and lanes

function close_allowed(e : epoch_t) : boolean;
var any : boolean;
begin
  any := false;
  for g : group_t do
    if tracker.view[g].valid then
      any := true;
      if !after(tracker.view[g].epoch, shift(e, CLOSE_MARGIN)) then
        return false;
      end;
    end;
    -- a group's drained-up-to is read only once it holds the start epoch; the first
    -- close needs a new marker, which comes long after the start message
    if isundefined(groups[g].drained) then
      return false;
    end;
    if RULE_DRAIN_BEFORE_CLOSE & before(groups[g].drained, shift(e, -BUCKETS)) then
      return false;
    end;
  end;
  return any;
end;

procedure start_tracker();
var p : epoch_t;
    any : boolean;
begin
  any := false;
  for g : group_t do
    if tracker.view[g].valid & (!any | before(tracker.view[g].epoch, p)) then
      p := tracker.view[g].epoch;
      any := true;
    end;
  end;
  tracker.started := true;
  tracker.first := shift(p, -CLOSE_MARGIN);
  tracker.last := shift(tracker.first, -1);
  lanes[tracker.first % 2].next := tracker.first;
  lanes[(tracker.first + 1) % 2].next := shift(tracker.first, 1);
end;

procedure take_start(g : group_t);
begin
  groups[g].started := true;
  groups[g].closed := shift(tracker.first, -1);
  groups[g].drained := shift(tracker.first, -1);
end;

procedure take_first_close(g : group_t);
begin
  assert "close arrives at a group that expects another epoch"
    tracker.first = shift(groups[g].closed, 1);
  groups[g].started := true;
  groups[g].closed := tracker.first;
end;

procedure take_close(g : group_t);
var e : epoch_t;
begin
  e := shift(groups[g].closed, 1);
  assert "close arrives while its group still has four closed epochs to drain"
    distance(e, groups[g].drained) <= BUCKETS;
  for k : link_t do
    if group_of(k) = g then
      assert "close overtakes a hit in flight"
        !settled(k) | isundefined(links[k].pipe) | after(links[k].pipe, e);
      for i : 0..HOLD_DEPTH-1 do
        assert "close overtakes a held hit"
          !settled(k) | i >= links[k].held_count | after(links[k].held[i], e);
      end;
      if links[k].bucket[e % BUCKETS].busy & links[k].bucket[e % BUCKETS].epoch = e then
        links[k].bucket[e % BUCKETS].reported := true;
      end;
    end;
  end;
  cover "close with four epochs waiting to drain" distance(e, groups[g].drained) = BUCKETS;
  groups[g].closed := e;
end;

procedure close_next();
begin
  tracker.last := shift(tracker.last, 1);
  for g : group_t do
    if g >= DETAILED_GROUPS then
      if groups[g].started then
        take_close(g);
      else
        take_first_close(g);
      end;
    end;
  end;
end;

-- The top's input buffer holds only part of a segment, so the compactor streams a
-- segment exactly while its lane's framer takes that group's part of the microslice.
function drain_ready(g : group_t) : boolean;
begin
  return groups[g].started & before(groups[g].drained, groups[g].closed)
         & lanes[(groups[g].drained + 1) % 2].part = g;
end;

procedure drain(g : group_t);
var e : epoch_t;
    l : lane_t;
    b : bucket_t;
begin
  e := shift(groups[g].drained, 1);
  l := e % 2;
  b := e % BUCKETS;
  assert "segment of an unexpected epoch" lanes[l].next = e;
  for k : link_t do
    if group_of(k) = g & links[k].bucket[b].busy then
      if links[k].bucket[b].epoch = e | !RULE_BUCKET_EPOCH_CHECK then
        assert "drained bucket was not in its size report" links[k].bucket[b].reported;
        lanes[l].count := lanes[l].count + links[k].bucket[b].count;
        links[k].bucket[b].busy := false;
        undefine links[k].bucket[b].epoch;
        links[k].bucket[b].count := 0;
        links[k].bucket[b].reported := false;
      else
        cover "drain passes over a bucket of a later epoch" true;
      end;
    end;
  end;
  groups[g].drained := e;
  lanes[l].part := lanes[l].part + 1;
end;

procedure send(l : lane_t);
var e : epoch_t;
begin
  e := lanes[l].next;
  assert "microslice does not carry every written hit of its epoch exactly once"
    lanes[l].count = written[e];
  cover "microslice with hits" lanes[l].count > 0;
  written[e] := 0;
  lanes[l].next := shift(e, 2);
  lanes[l].part := 0;
  lanes[l].count := 0;
  if lanes[l].credits > 0 then
    lanes[l].credits := lanes[l].credits - 1;
  end;
end;

-- Steps that the logic takes in the cycle in which they are enabled run here, after
-- every rule, until none is left. Three steps stay separate rules because their latency
-- opens the races: a hit in flight to the writer, a close on its way to group 0, and
-- the tracker's view of group 0's progress.

function head_blocked(k : link_t) : boolean;
var b : bucket_t;
begin
  b := links[k].held[0] % BUCKETS;
  return links[k].bucket[b].busy & links[k].bucket[b].epoch != links[k].held[0]
         & (before(links[k].bucket[b].epoch, links[k].held[0]) | !RULE_DROP_UNDER_LATER_EPOCH);
end;

procedure advance();
var changed : boolean;
    g : group_t;
begin
  changed := true;
  while changed do
    changed := false;

    -- summary groups
    for h : group_t do
      if h >= DETAILED_GROUPS then
        tracker.view[h] := group_progress(h);
        for k : link_t do
          if group_of(k) = h & links[k].joined & links[k].settle = WAIT_SAMPLE then
            links[k].settle := WAIT_CLOSES;
            changed := true;
          end;
        end;
      end;
    end;

    -- links
    for k : link_t do
      g := group_of(k);
      if links[k].locked & !links[k].joined
         & (!groups[g].started | after(links[k].marker, groups[g].closed)) then
        links[k].joined := true;
        links[k].settle := WAIT_SAMPLE;
        changed := true;
      end;
      if links[k].joined & links[k].settle = WAIT_CLOSES & tracker.started
         & groups[g].started & groups[g].closed = tracker.last then
        links[k].settle := SETTLED;
        changed := true;
      end;
      if links[k].held_count > 0 then
        if !head_blocked(k) then
          if try_write(k, links[k].held[0]) then
            pop_held(k);
          end;
          changed := true;
        end;
      end;
    end;

    -- tracker
    if !tracker.started & exists h : group_t do tracker.view[h].valid end then
      start_tracker();
      for h : group_t do
        if h >= DETAILED_GROUPS & RULE_START_MESSAGE then
          take_start(h);
        end;
      end;
      changed := true;
    end;
    if tracker.started then
      if close_allowed(shift(tracker.last, 1)) then
        close_next();
        changed := true;
      end;
    end;

    -- compactors and lanes
    for h : group_t do
      if drain_ready(h) then
        drain(h);
        changed := true;
      end;
    end;
    for l : lane_t do
      if lanes[l].part = GROUPS & (lanes[l].credits > 0 | FREE_FLOWING_LANES) then
        send(l);
        changed := true;
      end;
    end;
  end;
end;

function quiet() : boolean;
begin
  for k : link_t do
    if !isundefined(links[k].pipe) | links[k].held_count != 0 then
      return false;
    end;
    for b : bucket_t do
      if links[k].bucket[b].busy then
        return false;
      end;
    end;
  end;
  for l : lane_t do
    if lanes[l].part != 0 then
      return false;
    end;
  end;
  return tracker.started;
end;

-- Once no reset value can be compared any more, every epoch is moved by a multiple of
-- four (which keeps buckets and lanes) so that the tracker's last close, or link 0's
-- marker before the start, lies in 16 to 19. This folds the 32 rotations of a state onto 4.

procedure move(var e : epoch_t; d : distance_t);
begin
  if !isundefined(e) then
    e := shift(e, d);
  end;
end;

function reset_values_read() : boolean;
begin
  return !RULE_START_MESSAGE | !RULE_NO_HITS_BEFORE_START;
end;

procedure normalize();
var d : distance_t;
    anchor : epoch_t;
    moved : array [epoch_t] of total_t;
begin
  advance();
  for g : group_t do
    if reset_values_read() & !groups[g].started then
      return;
    end;
  end;
  if forall g : group_t do groups[g].started end then
    undefine tracker.first;
  end;
  if tracker.started then
    anchor := tracker.last;
  else
    anchor := links[0].marker;
  end;
  d := HALF - (anchor - anchor % STEP);
  if d = 0 then
    return;
  end;
  for k : link_t do
    move(links[k].marker, d);
    move(links[k].pipe, d);
    for i : 0..HOLD_DEPTH-1 do
      move(links[k].held[i], d);
    end;
    for b : bucket_t do
      move(links[k].bucket[b].epoch, d);
    end;
  end;
  for g : group_t do
    move(groups[g].closed, d);
    move(groups[g].drained, d);
    move(tracker.view[g].epoch, d);
  end;
  move(tracker.last, d);
  move(tracker.first, d);
  for l : lane_t do
    move(lanes[l].next, d);
  end;
  for e : epoch_t do
    moved[shift(e, d)] := written[e];
  end;
  written := moved;
end;

-- reset, with the front ends anywhere on the epoch circle

ruleset start_epoch : epoch_t; spread : -2..2 do
  startstate "reset"
    for k : link_t do
      undefine links[k];
      links[k].marker := shift(start_epoch, k * spread);
      links[k].locked := false;
      links[k].paired := false;
      links[k].joined := false;
      links[k].held_count := 0;
      for b : bucket_t do
        links[k].bucket[b].busy := false;
        links[k].bucket[b].count := 0;
        links[k].bucket[b].reported := false;
      end;
    end;
    for g : group_t do
      undefine groups[g];
      groups[g].started := false;
      if reset_values_read() then
        groups[g].closed := 0;
        groups[g].drained := 0;
      end;
    end;
    undefine tracker;
    tracker.started := false;
    for g : group_t do
      tracker.view[g].valid := false;
    end;
    for l : lane_t do
      undefine lanes[l];
      lanes[l].part := 0;
      lanes[l].count := 0;
      lanes[l].credits := 0;
    end;
    for e : epoch_t do
      written[e] := 0;
    end;
    disturbances := DISTURBANCES;
    hits_left := HITS;
    normalize();
  end;
end;

-- front ends and the serializer

ruleset k : link_t do
  rule "next marker"
    front_allowed(k, shift(links[k].marker, 1))
  ==>
  begin
    take_marker(k, shift(links[k].marker, 1));
    normalize();
  end;

  rule "lost marker"
    front_allowed(k, shift(links[k].marker, 2))
  ==>
  begin
    take_marker(k, shift(links[k].marker, 2));
    normalize();
  end;

  rule "repeated marker"
    marker_due(k)
  ==>
  begin
    take_marker(k, links[k].marker);
    normalize();
  end;

  ruleset x : epoch_t do
    rule "front end jumps"
      k < HIT_LINKS & disturbances > 0
      & (distance(x, links[k].marker) < 0 | distance(x, links[k].marker) > 2)
      & front_allowed(k, x)
    ==>
    begin
      disturbances := disturbances - 1;
      take_marker(k, x);
      normalize();
    end;
  end;

  rule "configuration write"
    k < HIT_LINKS & disturbances > 0
  ==>
  begin
    disturbances := disturbances - 1;
    unlock(k);
    normalize();
  end;

  ruleset tag : bucket_t do
    rule "hit"
      k < HIT_LINKS & hits_left > 0 & isundefined(links[k].pipe)
    ==>
    var h : epoch_t;
        found : boolean;
        g : group_t;
    begin
      g := group_of(k);
      hits_left := hits_left - 1;
      if accepting(k) then
        found := false;
        for i : -WINDOW_LOW..WINDOW_HIGH do
          if shift(links[k].marker, i) % BUCKETS = tag then
            h := shift(links[k].marker, i);
            found := true;
          end;
        end;
        if !found then
          cover "hit out of window" true;
        elsif RULE_NO_HITS_BEFORE_START & !groups[g].started then
          cover "hit before the start message dropped" true;
        elsif RULE_LATE_DROP & groups[g].started & !after(h, groups[g].closed) then
          cover "late hit dropped" true;
        else
          links[k].pipe := h;
        end;
      end;
      normalize();
    end;
  end;

  -- holding FIFO passes through when empty
  rule "writer takes hit in flight"
    !isundefined(links[k].pipe)
  ==>
  var e : epoch_t;
  begin
    e := links[k].pipe;
    undefine links[k].pipe;
    if links[k].held_count > 0 then
      hold(k, e);
    elsif !try_write(k, e) then
      cover "hit held behind a busy bucket" true;
      hold(k, e);
    end;
    normalize();
  end;
end;

ruleset l : lane_t do
  rule "serializer grants credit"
    lanes[l].credits < LANE_CREDITS & !FREE_FLOWING_LANES
  ==>
  begin
    lanes[l].credits := lanes[l].credits + 1;
    normalize();
  end;
end;

-- group 0 and the tracker's view of it

ruleset g : group_t do
  rule "tracker samples group progress"
    g < DETAILED_GROUPS
  ==>
  begin
    tracker.view[g] := group_progress(g);
    for k : link_t do
      if group_of(k) = g & links[k].joined & links[k].settle = WAIT_SAMPLE then
        links[k].settle := WAIT_CLOSES;
      end;
    end;
    normalize();
  end;

  rule "group takes start"
    g < DETAILED_GROUPS & tracker.started & !groups[g].started & RULE_START_MESSAGE
  ==>
  begin
    take_start(g);
    normalize();
  end;

  rule "group takes first close without start"
    g < DETAILED_GROUPS & tracker.started & !groups[g].started & !RULE_START_MESSAGE
    & !before(tracker.last, tracker.first)
  ==>
  begin
    take_first_close(g);
    normalize();
  end;

  rule "group takes close"
    g < DETAILED_GROUPS & tracker.started & groups[g].started
    & before(groups[g].closed, tracker.last)
  ==>
  begin
    take_close(g);
    normalize();
  end;
end;

-- properties

invariant "every busy bucket waits to be drained"
  forall k : link_t do forall b : bucket_t do
    !links[k].bucket[b].busy | !groups[group_of(k)].started
    | after(links[k].bucket[b].epoch, groups[group_of(k)].drained)
  end end;

invariant "closed-up-to stays at most four ahead of drained-up-to"
  forall g : group_t do
    !groups[g].started | (distance(groups[g].closed, groups[g].drained) >= 0
                          & distance(groups[g].closed, groups[g].drained) <= BUCKETS)
  end;

-- Links must stay within half the epoch range of the tracker. Here that means that no
-- front end falls more than LAG behind the last close.
assume "front ends keep up with the tracker"
  !tracker.started | forall k : link_t do distance(links[k].marker, tracker.last) >= -LAG end;

liveness "everything written can still be delivered" !CHECK_PROGRESS | quiet();

cover "relock while closes go on" tracker.started & !links[0].locked & disturbances = 0;
cover "both lanes framing at once" lanes[0].part != 0 & lanes[1].part != 0;
