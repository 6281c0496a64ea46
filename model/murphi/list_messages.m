-- ============================================================================
-- list_messages.m  --  cell, grant, memory-full and stop messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and placement
-- ----------------------------------------------------------------------------

const
  CLASSES     : 2;
  SLOTS       : 2;
  THRESHOLD   : 2;

  -- Both model outputs decide in phase 0, where the round ends and the next
  -- stop sample is taken, and read before the odd lane's word is written.
  LANE_A      : 0;
  LANE_B      : 1;
  PORT_A      : 3;
  PORT_B      : 7;

-- ----------------------------------------------------------------------------
-- Seeded faults (as specified: true, 2, 0)
-- ----------------------------------------------------------------------------

  VISIBILITY  : true;
  FULL_LIMIT  : 2;
  STOP_PHASE  : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

  INPUTS      : 2;
  OUTPUTS     : 2;
  LOCATIONS   : INPUTS * SLOTS;
  LISTS       : OUTPUTS * CLASSES;

type
  Phase     : 0..7;
  Input     : 0..INPUTS-1;
  Output    : 0..OUTPUTS-1;
  Class     : 0..CLASSES-1;
  Slot      : 0..SLOTS-1;
  Location  : 0..LOCATIONS-1;
  ListId    : 0..LISTS-1;
  Choice    : 0..LISTS;
  Depth     : 0..LOCATIONS;
  Free      : 0..SLOTS;
  Position  : 0..LOCATIONS-1;
  Gen       : 0..1;

  Owner : enum { FREE, ALLOCATED, LINKED, WRITTEN, TAKEN };

  Message : enum { ALLOC, LINK, WRITE, TAKE, RELEASE };

  Header : record
    valid : boolean;
    list  : ListId;
  end;

  Pending : record
    valid : boolean;
    loc   : Location;
    list  : ListId;
  end;

  Address : record
    valid : boolean;
    loc   : Location;
  end;

  Read : record
    valid : boolean;
    loc   : Location;
    gen   : Gen;
  end;

  Queue : record
    cells     : Depth;
    committed : Depth;
    entry     : array [Position] of Location;
  end;

  State : record
    phase      : Phase;

    -- adapters
    grant_now  : array [Output] of boolean;
    grant_last : array [Output] of boolean;
    full_now   : array [Input] of boolean;
    full_last  : array [Input] of boolean;
    stop_port  : array [Output] of boolean;
    stop_round : array [Output] of boolean;
    stop_prev  : array [Output] of boolean;

    -- ingress lanes
    header     : array [Input] of Header;
    to_link    : array [Input] of Pending;
    to_write   : array [Input] of Address;

    -- location ownership and cell SRAM contents
    owner      : array [Location] of Owner;
    gen        : array [Location] of Gen;
    word       : array [Location] of Gen;
    free_count : array [Input] of Free;

    -- lists and output counts
    queue      : array [ListId] of Queue;
    count      : array [Output] of Depth;

    -- arbiters and egress
    stop_q     : array [Output] of boolean;
    take       : array [Output] of Pending;
    reading    : array [Output] of Read;
    sending    : array [Output] of 0..2;
  end;

var
  st : State;

-- ----------------------------------------------------------------------------
-- Schedule
-- ----------------------------------------------------------------------------

function LaneOf(i : Input) : 0..7;
begin
  if i = 0 then return LANE_A; else return LANE_B; endif;
end;

function PortOf(o : Output) : 0..7;
begin
  if o = 0 then return PORT_A; else return PORT_B; endif;
end;

function AllocPhase(i : Input) : Phase;
begin
  if LaneOf(i) % 2 = 0 then return 1; else return 3; endif;
end;

function LinkPhase(i : Input) : Phase;
begin
  if LaneOf(i) % 2 = 0 then
    return 2 + LaneOf(i) / 2;
  else
    return (6 + LaneOf(i) / 2) % 8;
  endif;
end;

function WritePhase(i : Input) : Phase;
begin
  if LaneOf(i) % 2 = 0 then return 0; else return 2; endif;
end;

function DecidePhase(o : Output) : Phase;
begin
  return (2 + 2 * (PortOf(o) % 4)) % 8;
end;

function PointerPhase(o : Output) : Phase;
begin
  if PortOf(o) < 4 then
    return DecidePhase(o);
  else
    return (3 + 2 * (PortOf(o) % 4)) % 8;
  endif;
end;

function ReadPhase(o : Output) : Phase;
begin
  return (3 + 2 * (PortOf(o) % 4)) % 8;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function OutputOf(x : ListId) : Output;
begin
  return x / CLASSES;
end;

function ListOf(o : Output; c : Class) : ListId;
begin
  return o * CLASSES + c;
end;

function InputOf(l : Location) : Input;
begin
  return l / SLOTS;
end;

-- A message that the location's state does not expect is an error.
procedure Send(l : Location; m : Message);
begin
  switch m
    case ALLOC:
      if st.owner[l] != FREE then error "ALLOC to a location that is not FREE"; endif;
      st.owner[l] := ALLOCATED;
    case LINK:
      if st.owner[l] != ALLOCATED then error "LINK of a location that is not ALLOCATED"; endif;
      st.owner[l] := LINKED;
    case WRITE:
      if st.owner[l] != LINKED then error "WRITE to a location that is not LINKED"; endif;
      st.owner[l] := WRITTEN;
    case TAKE:
      if st.owner[l] != WRITTEN then error "TAKE of a location that is not WRITTEN"; endif;
      st.owner[l] := TAKEN;
    case RELEASE:
      if st.owner[l] != TAKEN then error "RELEASE of a location that is not TAKEN"; endif;
      st.owner[l] := FREE;
  endswitch;
end;

function Queued(s : State; l : Location) : 0..LOCATIONS;
var n : 0..LOCATIONS;
begin
  n := 0;
  for x : ListId do
    for k : Position do
      if k < s.queue[x].cells & s.queue[x].entry[k] = l then n := n + 1; endif;
    end;
  end;
  return n;
end;

function OutputCells(s : State; o : Output) : Depth;
var n : 0..LISTS*LOCATIONS;
begin
  n := 0;
  for c : Class do n := n + s.queue[ListOf(o, c)].cells; end;
  return n;
end;

function FreeCells(s : State; i : Input) : Free;
var n : Free;
begin
  n := 0;
  for l : Location do
    if InputOf(l) = i & s.owner[l] = FREE then n := n + 1; endif;
  end;
  return n;
end;

function ReadPending(s : State; l : Location) : boolean;
begin
  return exists o : Output do s.reading[o].valid & s.reading[o].loc = l end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(start0, start1 : Choice; stop0, stop1 : boolean);
var
  s       : State;
  p       : Phase;
  x       : ListId;
  l       : Location;
  cls     : Class;
  found   : boolean;
  backlog : boolean;
  depth   : 0..LOCATIONS;
begin
  s := st;
  p := s.phase;

  -- cell SRAM writes, a cycle ahead of any read
  for i : Input do
    if WritePhase(i) = p & s.to_write[i].valid then
      l := s.to_write[i].loc;
      assert !ReadPending(s, l) "cell overwritten before its read";
      Send(l, WRITE);
      st.word[l] := s.gen[l];
      st.to_write[i].valid := false;
      undefine st.to_write[i].loc;
    endif;
  end;

  -- cell SRAM reads
  for o : Output do
    if ReadPhase(o) = p & s.reading[o].valid then
      l := s.reading[o].loc;
      assert !isundefined(s.word[l]) & s.word[l] = s.reading[o].gen
        "stale read: cell read before its word was written";
      st.reading[o].valid := false;
      undefine st.reading[o].loc;
      undefine st.reading[o].gen;
      -- frames to the first beat in phase 5 of the frame after the round
      if p >= 2 & p <= 4 then st.sending[o] := 2; else st.sending[o] := 1; endif;
    endif;
  end;

  -- first beat at the output port in phase 5
  if p = 5 then
    for o : Output do
      if s.sending[o] = 1 then
        assert !s.stop_prev[o] "cell sent although stop was high for its round";
      endif;
      if s.sending[o] > 0 then st.sending[o] := s.sending[o] - 1; endif;
    end;
  endif;

  -- decisions
  for o : Output do
    if DecidePhase(o) = p then
      found := false;
      undefine cls;
      for c : Class do
        x := ListOf(o, c);
        if VISIBILITY then
          if !found & s.queue[x].committed > 0 & !s.stop_q[o] then found := true; cls := c; endif;
        else
          if !found & s.queue[x].cells > 0 & !s.stop_q[o] then found := true; cls := c; endif;
        endif;
      end;
      backlog := exists c : Class do s.queue[ListOf(o, c)].committed > 0 end;
      assert (!s.stop_q[o] & backlog) -> found "backlogged output with stop low sent nothing";
      if found then
        x := ListOf(o, cls);
        l := s.queue[x].entry[0];
        Send(l, TAKE);
        st.take[o].valid := true;
        st.take[o].loc := l;
        st.take[o].list := x;
        st.reading[o].valid := true;
        st.reading[o].loc := l;
        st.reading[o].gen := s.gen[l];
      endif;
    endif;
  end;

  -- dequeue in the pointer read cycle
  for o : Output do
    if PointerPhase(o) = p & st.take[o].valid then
      x := st.take[o].list;
      l := st.take[o].loc;
      assert st.queue[x].entry[0] = l "dequeue out of link order";
      Send(l, RELEASE);
      depth := st.queue[x].cells;
      for k : Position do
        if k + 1 < depth then st.queue[x].entry[k] := st.queue[x].entry[k + 1]; endif;
      end;
      undefine st.queue[x].entry[depth - 1];
      st.queue[x].cells := depth - 1;
      if st.queue[x].committed > 0 then
        st.queue[x].committed := st.queue[x].committed - 1;
      endif;
      st.count[o] := st.count[o] - 1;
      st.free_count[InputOf(l)] := st.free_count[InputOf(l)] + 1;
      st.take[o].valid := false;
      undefine st.take[o].loc;
      undefine st.take[o].list;
    endif;
  end;

  -- links
  for i : Input do
    if LinkPhase(i) = p & s.to_link[i].valid then
      l := s.to_link[i].loc;
      x := s.to_link[i].list;
      Send(l, LINK);
      depth := st.queue[x].cells;
      st.queue[x].entry[depth] := l;
      st.queue[x].cells := depth + 1;
      st.count[OutputOf(x)] := st.count[OutputOf(x)] + 1;
      st.to_link[i].valid := false;
      undefine st.to_link[i].loc;
      undefine st.to_link[i].list;
    endif;
  end;

  -- allocation, from locations free at the start of the cycle
  for i : Input do
    if AllocPhase(i) = p & s.header[i].valid then
      found := false;
      for k : Slot do
        if !found & s.owner[i * SLOTS + k] = FREE then
          found := true;
          l := i * SLOTS + k;
        endif;
      end;
      assert found "allocation failed although memory-full was obeyed";
      Send(l, ALLOC);
      if isundefined(s.word[l]) then
        st.gen[l] := 0;
      else
        st.gen[l] := 1 - s.word[l];
      endif;
      st.free_count[i] := st.free_count[i] - 1;
      st.to_link[i].valid := true;
      st.to_link[i].loc := l;
      st.to_link[i].list := s.header[i].list;
      st.to_write[i].valid := true;
      st.to_write[i].loc := l;
      st.header[i].valid := false;
      undefine st.header[i].list;
    endif;
  end;

  -- contents of free locations that no read still needs
  for m : Location do
    if st.owner[m] = FREE & !ReadPending(st, m) then
      undefine st.word[m];
      undefine st.gen[m];
    endif;
  end;

  -- commit at the end of phase 1
  if p = 1 then
    for y : ListId do st.queue[y].committed := st.queue[y].cells; end;
  endif;

  -- grants and memory-full at the end of phase 7
  if p = 7 then
    for o : Output do
      st.grant_last[o] := s.grant_now[o];
      st.grant_now[o] := s.count[o] < THRESHOLD;
    end;
    for i : Input do
      st.full_last[i] := s.full_now[i];
      st.full_now[i] := s.free_count[i] < FULL_LIMIT;
    end;
  endif;

  -- stop: the adapter's value at the end of phase 0 rules the round
  if p = 0 | p = STOP_PHASE then
    st.stop_port[0] := stop0;
    st.stop_port[1] := stop1;
  endif;
  if p = 0 then
    st.stop_prev := s.stop_round;
    st.stop_round := st.stop_port;
  endif;
  if p = STOP_PHASE then
    st.stop_q := st.stop_port;
  endif;

  -- headers in phase 0
  if p = 0 then
    if start0 < LISTS then st.header[0].valid := true; st.header[0].list := start0; endif;
    if start1 < LISTS then st.header[1].valid := true; st.header[1].list := start1; endif;
  endif;

  st.phase := (p + 1) % 8;
end;

-- ----------------------------------------------------------------------------
-- Adapter admission
-- ----------------------------------------------------------------------------

-- A cell starts in frame f+1 only on values seen during frame f.
function MayStart(i : Input; c : Choice) : boolean;
begin
  if c = LISTS then return true; endif;
  if st.phase != 0 then return false; endif;
  return !st.full_last[i] & st.grant_last[OutputOf(c)];
end;

function MayStop(stop0, stop1 : boolean) : boolean;
begin
  if st.phase = 0 | st.phase = STOP_PHASE then return true; endif;
  return stop0 = st.stop_port[0] & stop1 = st.stop_port[1];
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine st;
  st.phase := 0;
  for o : Output do
    st.grant_now[o] := true;
    st.grant_last[o] := true;
    st.stop_port[o] := false;
    st.stop_round[o] := false;
    st.stop_prev[o] := false;
    st.stop_q[o] := false;
    st.take[o].valid := false;
    st.reading[o].valid := false;
    st.sending[o] := 0;
    st.count[o] := 0;
  end;
  for i : Input do
    st.full_now[i] := false;
    st.full_last[i] := false;
    st.header[i].valid := false;
    st.to_link[i].valid := false;
    st.to_write[i].valid := false;
    st.free_count[i] := SLOTS;
  end;
  for l : Location do
    st.owner[l] := FREE;
  end;
  for x : ListId do
    st.queue[x].cells := 0;
    st.queue[x].committed := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset start0 : Choice; start1 : Choice; stop0 : boolean; stop1 : boolean do
  rule "cycle"
    MayStart(0, start0) & MayStart(1, start1) & MayStop(stop0, stop1)
  ==>
  begin
    Cycle(start0, start1, stop0, stop1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "linked locations are queued exactly once"
  forall l : Location do
    (st.owner[l] = LINKED | st.owner[l] = WRITTEN | st.owner[l] = TAKEN) = (Queued(st, l) = 1) &
    Queued(st, l) <= 1
  end;

invariant "allocated locations wait in their lane"
  forall l : Location do
    (st.owner[l] = ALLOCATED) =
    (exists i : Input do st.to_link[i].valid & st.to_link[i].loc = l end)
  end;

invariant "output count equals its lists' lengths"
  forall o : Output do st.count[o] = OutputCells(st, o) end;

invariant "free count matches owner states"
  forall i : Input do st.free_count[i] = FreeCells(st, i) end;
