-- Neighbor link protocol on a 2 x 2 tile array

const
  CREDITS : 2;
  FRAGMENTS : 1;
  TX_DEPTH : 2;

type
  tile_t : 0..3;
  direction_t : enum { VERTICAL, CROSS };
  class_t : enum { EDGE_VERTICAL, EDGE_CROSS, DIAGONAL };
  route_t : enum { DELIVER, RELAY_NORTH, RELAY_SOUTH, END_MARKER };
  index_t : 1..FRAGMENTS;

  -- The source, class and index are ghost fields that name the fragment.
  message_t : record
    route : route_t;
    source : tile_t;
    class : class_t;
    index : index_t;
  end;

  -- The cross receive queue also stands for the wire and the input
  -- register, because in an interleaving model a message on the wire
  -- behaves like one that is queued and not yet taken.
  link_t : record
    tx_queue : array [0..TX_DEPTH - 1] of message_t;
    tx_count : 0..TX_DEPTH;
    credits : 0..CREDITS;
    rx_queue : array [0..CREDITS - 1] of message_t;
    rx_count : 0..CREDITS;
    returning : 0..CREDITS;
    marker_sent : boolean;
    marker_received : boolean;
  end;

var
  link : array [tile_t] of array [direction_t] of link_t;
  remaining : array [tile_t] of array [class_t] of 0..FRAGMENTS;
  delivered : array [tile_t] of array [class_t] of array [index_t] of boolean;

-- Array geometry

function row(t : tile_t) : 0..1;
begin
  return t / 2;
end;

function vertical_neighbor(t : tile_t) : tile_t;
begin
  return (t + 2) % 4;
end;

function cross_neighbor(t : tile_t) : tile_t;
begin
  if t % 2 = 0 then
    return t + 1;
  else
    return t - 1;
  end;
end;

function neighbor(t : tile_t; d : direction_t) : tile_t;
begin
  if d = VERTICAL then
    return vertical_neighbor(t);
  else
    return cross_neighbor(t);
  end;
end;

function target(source : tile_t; class : class_t) : tile_t;
begin
  switch class
    case EDGE_VERTICAL : return vertical_neighbor(source);
    case EDGE_CROSS : return cross_neighbor(source);
    case DIAGONAL : return vertical_neighbor(cross_neighbor(source));
  end;
end;

function relay_route(relay : tile_t) : route_t;
begin
  if row(relay) = 0 then
    return RELAY_NORTH;
  else
    return RELAY_SOUTH;
  end;
end;

-- Only the south row issues fragments. The north row sends its end markers
-- and would only repeat the same rules mirrored.
function issues_fragments(t : tile_t) : boolean;
begin
  return row(t) = 0;
end;

function cells_issued(t : tile_t) : boolean;
begin
  return forall c : class_t do remaining[t][c] = 0 end;
end;

function queue_has_marker(t : tile_t; d : direction_t) : boolean;
begin
  return exists i : 0..CREDITS - 1 do
    i < link[t][d].rx_count & link[t][d].rx_queue[i].route = END_MARKER
  end;
end;

-- Done is a function of the state rather than a register of its own, which
-- is the same within one frame because none of its terms ever falls.
function done(t : tile_t) : boolean;
begin
  return cells_issued(t)
       & link[vertical_neighbor(t)][VERTICAL].marker_received
       & link[cross_neighbor(t)][CROSS].marker_received;
end;

function link_idle(t : tile_t; d : direction_t) : boolean;
begin
  return link[t][d].tx_count = 0
       & link[t][d].rx_count = 0
       & link[t][d].returning = 0
       & link[t][d].credits = CREDITS;
end;

function finished() : boolean;
begin
  return forall t : tile_t do
    done(t)
    & link_idle(t, VERTICAL)
    & link_idle(t, CROSS)
  end;
end;

-- Queue operations

procedure push_tx(t : tile_t; d : direction_t; m : message_t);
begin
  assert link[t][d].tx_count < TX_DEPTH "transmit queue overflow";
  link[t][d].tx_queue[link[t][d].tx_count] := m;
  link[t][d].tx_count := link[t][d].tx_count + 1;
end;

procedure pop_tx(t : tile_t; d : direction_t);
begin
  for i : 0..TX_DEPTH - 1 do
    if i + 1 < link[t][d].tx_count then
      link[t][d].tx_queue[i] := link[t][d].tx_queue[i + 1];
    end;
  end;
  undefine link[t][d].tx_queue[link[t][d].tx_count - 1];
  link[t][d].tx_count := link[t][d].tx_count - 1;
end;

procedure pop_rx(t : tile_t; d : direction_t);
begin
  for i : 0..CREDITS - 1 do
    if i + 1 < link[t][d].rx_count then
      link[t][d].rx_queue[i] := link[t][d].rx_queue[i + 1];
    end;
  end;
  undefine link[t][d].rx_queue[link[t][d].rx_count - 1];
  link[t][d].rx_count := link[t][d].rx_count - 1;
end;

procedure issue_fragment(t : tile_t; c : class_t);
var m : message_t;
begin
  m.source := t;
  m.class := c;
  m.index := FRAGMENTS - remaining[t][c] + 1;
  remaining[t][c] := remaining[t][c] - 1;
  switch c
    case EDGE_VERTICAL :
      m.route := DELIVER;
      push_tx(t, VERTICAL, m);
    case EDGE_CROSS :
      m.route := DELIVER;
      push_tx(t, CROSS, m);
    case DIAGONAL :
      m.route := relay_route(cross_neighbor(t));
      push_tx(t, CROSS, m);
  end;
end;

procedure push_marker(t : tile_t; d : direction_t);
var m : message_t;
begin
  undefine m;
  m.route := END_MARKER;
  push_tx(t, d, m);
  link[t][d].marker_sent := true;
end;

-- Start of prediction

startstate "frame start"
begin
  for t : tile_t do
    for d : direction_t do
      undefine link[t][d].tx_queue;
      undefine link[t][d].rx_queue;
      link[t][d].tx_count := 0;
      link[t][d].credits := CREDITS;
      link[t][d].rx_count := 0;
      link[t][d].returning := 0;
      link[t][d].marker_sent := false;
      link[t][d].marker_received := false;
    end;
    for c : class_t do
      if issues_fragments(t) then
        remaining[t][c] := FRAGMENTS;
      else
        remaining[t][c] := 0;
      end;
      for i : index_t do
        delivered[t][c][i] := false;
      end;
    end;
  end;
end;

-- Issue one cell

-- A cell sends a fragment of each chosen class at once, so it waits until
-- every transmit queue it needs has room for all of them.
ruleset t : tile_t; vertical : boolean; cross : boolean; diagonal : boolean do
  rule "issue cell"
    (vertical | cross | diagonal)
    & (!vertical | remaining[t][EDGE_VERTICAL] > 0)
    & (!cross | remaining[t][EDGE_CROSS] > 0)
    & (!diagonal | remaining[t][DIAGONAL] > 0)
    & (!vertical | link[t][VERTICAL].tx_count < TX_DEPTH)
    & link[t][CROSS].tx_count + (cross ? 1 : 0) + (diagonal ? 1 : 0) <= TX_DEPTH
  ==>
  begin
    if vertical then
      issue_fragment(t, EDGE_VERTICAL);
    end;
    if cross then
      issue_fragment(t, EDGE_CROSS);
    end;
    if diagonal then
      issue_fragment(t, DIAGONAL);
    end;
  end;
end;

-- End markers

ruleset t : tile_t do
  rule "send cross end marker"
    cells_issued(t)
    & !link[t][CROSS].marker_sent
    & link[t][CROSS].tx_count < TX_DEPTH
  ==>
  begin
    push_marker(t, CROSS);
  end;

  -- Wait for the cross marker to leave the cross receive queue, so every
  -- relayed fragment is already in the vertical transmit queue.
  rule "send vertical end marker"
    cells_issued(t)
    & link[cross_neighbor(t)][CROSS].marker_received
    & !link[t][VERTICAL].marker_sent
    & link[t][VERTICAL].tx_count < TX_DEPTH
  ==>
  begin
    push_marker(t, VERTICAL);
  end;
end;

-- Receive

-- Return the credit of an end marker at once. Nothing more is sent on
-- the link in this frame, and its delay would only multiply the states.
procedure take_marker(t : tile_t; d : direction_t);
begin
  assert !link[t][d].marker_received "second end marker";
  assert link[t][d].credits < CREDITS "credit with a full credit counter";
  link[t][d].marker_received := true;
  link[t][d].credits := link[t][d].credits + 1;
end;

-- Taking an entry frees it, so its credit starts back to the sender.
procedure deliver(t : tile_t; d : direction_t; m : message_t);
var receiver : tile_t;
begin
  receiver := neighbor(t, d);
  assert target(m.source, m.class) = receiver "fragment delivered to the wrong tile";
  assert !delivered[m.source][m.class][m.index] "fragment counted twice";
  assert !done(receiver) "fragment delivered after done";
  delivered[m.source][m.class][m.index] := true;
  link[t][d].returning := link[t][d].returning + 1;
end;

-- Transmit with a credit

-- The north and south receive queues drain into the bank units, which
-- never wait for a transmitter, so a vertical message is taken as it
-- arrives. The time it would spend queued shows as delay of its credit.
ruleset t : tile_t; d : direction_t do
  rule "transmit"
    link[t][d].tx_count > 0 & link[t][d].credits > 0
  ==>
  var m : message_t;
  begin
    m := link[t][d].tx_queue[0];
    pop_tx(t, d);
    link[t][d].credits := link[t][d].credits - 1;
    if m.route != END_MARKER then
      assert !link[t][d].marker_received & !queue_has_marker(t, d)
        "fragment after end marker";
    end;

    if d = VERTICAL then
      switch m.route
        case DELIVER : deliver(t, d, m);
        case END_MARKER : take_marker(t, d);
      else
        error "relay request on a vertical link";
      end;
    else
      assert link[t][d].rx_count < CREDITS "receive queue overflow";
      link[t][d].rx_queue[link[t][d].rx_count] := m;
      link[t][d].rx_count := link[t][d].rx_count + 1;
    end;
  end;

  rule "return credit"
    link[t][d].returning > 0
  ==>
  begin
    assert link[t][d].credits < CREDITS "credit with a full credit counter";
    link[t][d].credits := link[t][d].credits + 1;
    link[t][d].returning := link[t][d].returning - 1;
  end;
end;

-- Cross receive queue

ruleset t : tile_t do
  rule "take cross end marker"
    link[t][CROSS].rx_count > 0 & link[t][CROSS].rx_queue[0].route = END_MARKER
  ==>
  begin
    take_marker(t, CROSS);
    pop_rx(t, CROSS);
  end;

  rule "deliver cross fragment"
    link[t][CROSS].rx_count > 0 & link[t][CROSS].rx_queue[0].route = DELIVER
  ==>
  begin
    deliver(t, CROSS, link[t][CROSS].rx_queue[0]);
    pop_rx(t, CROSS);
  end;

  -- A relayed fragment waits at the head of the queue until the vertical
  -- transmit queue has room, and holds up every entry behind it.
  rule "relay fragment"
    link[t][CROSS].rx_count > 0
    & (link[t][CROSS].rx_queue[0].route = RELAY_NORTH
       | link[t][CROSS].rx_queue[0].route = RELAY_SOUTH)
    & link[cross_neighbor(t)][VERTICAL].tx_count < TX_DEPTH
  ==>
  var m : message_t;
  var relay : tile_t;
  begin
    m := link[t][CROSS].rx_queue[0];
    relay := cross_neighbor(t);
    assert m.route = relay_route(relay) "relay toward a missing neighbor";
    m.route := DELIVER;
    push_tx(relay, VERTICAL, m);
    pop_rx(t, CROSS);
    link[t][CROSS].returning := link[t][CROSS].returning + 1;
  end;
end;

-- The finished frame is the only state without a move, so the verifier
-- runs with stuck-state detection and this rule keeps that state live.
rule "frame finished"
  finished()
==>
begin
end;

-- Properties

invariant "credits are conserved"
  forall t : tile_t do forall d : direction_t do
    link[t][d].credits + link[t][d].rx_count + link[t][d].returning = CREDITS
  end end;

invariant "done only after every fragment to the tile"
  forall t : tile_t do
    done(t) ->
      forall s : tile_t do forall c : class_t do forall i : index_t do
        issues_fragments(s) & target(s, c) = t -> delivered[s][c][i]
      end end end
  end;

invariant "finished frame delivered every fragment"
  finished() ->
    forall s : tile_t do forall c : class_t do forall i : index_t do
      issues_fragments(s) -> delivered[s][c][i]
    end end end;
