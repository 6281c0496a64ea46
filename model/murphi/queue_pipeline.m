-- ============================================================================
-- queue_pipeline.m  --  queue manager pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and placement
-- ----------------------------------------------------------------------------

const
  CLASSES      : 2;
  SLOTS        : 2;
  THRESHOLD    : 3;

  -- Model inputs 0 and 1 sit on these ingress lanes, model outputs 0 and 1
  -- on these ports. Lane 0 links in the pointer read cycle of port 0, and
  -- port 7 decides in phase 0, before the odd lane's word is written.
  LANE_A       : 0;
  LANE_B       : 1;
  PORT_A       : 0;
  PORT_B       : 7;

-- ----------------------------------------------------------------------------
-- Seeded faults (all true for the design as specified)
-- ----------------------------------------------------------------------------

  VISIBILITY   : true;
  FORWARDING   : true;
  MERGED_COUNT : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

  INPUTS       : 2;
  OUTPUTS      : 2;
  LOCATIONS    : INPUTS * SLOTS;
  LISTS        : OUTPUTS * CLASSES;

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

  Header : record
    valid : boolean;
    list  : ListId;
  end;

  Pending : record
    valid : boolean;
    loc   : Location;
    list  : ListId;
  end;

  Take : record
    valid : boolean;
    list  : ListId;
  end;

  Address : record
    valid : boolean;
    loc   : Location;
  end;

  PointerRead : record
    valid : boolean;
    list  : ListId;
    ptr   : Location;
  end;

  Ghost : record
    cells     : Depth;
    committed : Depth;
    entry     : array [Position] of Location;
  end;

  State : record
    phase      : Phase;

    -- port registers
    grant_now  : array [Output] of boolean;
    grant_last : array [Output] of boolean;
    full_now   : array [Input] of boolean;
    full_last  : array [Input] of boolean;
    stop_q     : array [Output] of boolean;

    -- ingress lanes
    header     : array [Input] of Header;
    to_link    : array [Input] of Pending;
    to_write   : array [Input] of Address;

    -- free bitmaps and counts
    free       : array [Location] of boolean;
    free_count : array [Input] of Free;

    -- list tables
    head       : array [ListId] of Location;
    tail       : array [ListId] of Location;
    length     : array [ListId] of Depth;
    uncommit   : array [ListId] of Depth;
    count      : array [Output] of Depth;

    -- pointer SRAM and its read register
    next_ptr   : array [Location] of Location;
    ptr_read   : PointerRead;

    -- arbiter to pointer read and cell read
    take       : array [Output] of Take;
    read_addr  : array [Output] of Address;

    -- cell SRAM: defined once the current cell's word is written
    written    : array [Location] of boolean;

    -- reference lists in link order
    ghost      : array [ListId] of Ghost;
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

function Visible(s : State; x : ListId) : boolean;
begin
  if VISIBILITY then
    return s.length[x] > s.uncommit[x];
  else
    return s.length[x] > 0;
  endif;
end;

-- Location is held by exactly one of: free bitmap, a lane awaiting its
-- link, one list entry.
function Holders(s : State; l : Location) : 0..LOCATIONS+INPUTS+1;
var n : 0..LOCATIONS+INPUTS+1;
begin
  n := 0;
  if s.free[l] then n := n + 1; endif;
  for i : Input do
    if s.to_link[i].valid & s.to_link[i].loc = l then n := n + 1; endif;
  end;
  for x : ListId do
    for k : Position do
      if k < s.ghost[x].cells & s.ghost[x].entry[k] = l then n := n + 1; endif;
    end;
  end;
  return n;
end;

-- Walk the pointer chain from the head, or from the pointer just read when
-- the head update is due this cycle, and compare with the link order.
function ChainMatches(s : State; x : ListId) : boolean;
var cur : Location;
begin
  if s.ghost[x].cells = 0 then return true; endif;
  if s.ptr_read.valid & s.ptr_read.list = x then
    if isundefined(s.ptr_read.ptr) then return false; endif;
    cur := s.ptr_read.ptr;
  else
    if isundefined(s.head[x]) then return false; endif;
    cur := s.head[x];
  endif;
  for k : Position do
    if k < s.ghost[x].cells then
      if cur != s.ghost[x].entry[k] then return false; endif;
      if k + 1 < s.ghost[x].cells then
        if isundefined(s.next_ptr[cur]) then return false; endif;
        cur := s.next_ptr[cur];
      endif;
    endif;
  end;
  return true;
end;

function OutputCells(s : State; o : Output) : Depth;
var n : 0..LISTS*LOCATIONS;
begin
  n := 0;
  for c : Class do n := n + s.length[ListOf(o, c)]; end;
  return n;
end;

function FreeCells(s : State; i : Input) : Free;
var n : Free;
begin
  n := 0;
  for l : Location do
    if InputOf(l) = i & s.free[l] then n := n + 1; endif;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(start0, start1 : Choice; stop0, stop1 : boolean);
var
  s        : State;
  p        : Phase;
  x        : ListId;
  l        : Location;
  h        : Location;
  cls      : Class;
  found    : boolean;
  link_on  : boolean;
  link_x   : ListId;
  link_l   : Location;
  link_in  : Input;
  deq_on   : boolean;
  deq_x    : ListId;
  deq_o    : Output;
  alloc_on : array [Input] of boolean;
  freed_in : Input;
  backlog  : boolean;
  depth    : 0..LOCATIONS;
begin
  s := st;
  p := s.phase;
  link_on := false;
  deq_on := false;
  for i : Input do alloc_on[i] := false; end;
  undefine link_x;
  undefine link_l;
  undefine link_in;
  undefine deq_x;
  undefine deq_o;
  undefine freed_in;

  -- link stage
  for i : Input do
    if LinkPhase(i) = p & s.to_link[i].valid then
      link_on := true;
      link_in := i;
      link_x := s.to_link[i].list;
      link_l := s.to_link[i].loc;
    endif;
  end;

  -- arbiter decisions
  for o : Output do
    if DecidePhase(o) = p then
      found := false;
      undefine cls;
      for c : Class do
        if !found & Visible(s, ListOf(o, c)) & !s.stop_q[o] then
          found := true;
          cls := c;
        endif;
      end;
      backlog := false;
      for c : Class do
        if s.ghost[ListOf(o, c)].committed > 0 then backlog := true; endif;
      end;
      assert (!s.stop_q[o] & backlog) -> found "backlogged output with stop low sent nothing";
      if found then
        x := ListOf(o, cls);
        assert !isundefined(s.head[x]) "decision on a list without a head";
        st.read_addr[o].valid := true;
        st.read_addr[o].loc := s.head[x];
        if PortOf(o) < 4 then
          deq_on := true;
          deq_x := x;
          deq_o := o;
        else
          st.take[o].valid := true;
          st.take[o].list := x;
        endif;
      endif;
    endif;
  end;

  -- pointer read cycle of the upper column's outputs
  for o : Output do
    if PortOf(o) >= 4 & PointerPhase(o) = p & s.take[o].valid then
      deq_on := true;
      deq_x := s.take[o].list;
      deq_o := o;
      st.take[o].valid := false;
      undefine st.take[o].list;
      assert s.read_addr[o].valid & !isundefined(s.head[deq_x]) "pointer read without a head";
      assert s.head[deq_x] = s.read_addr[o].loc "head moved between decision and pointer read";
    endif;
  end;

  -- head update from last cycle's pointer read
  if s.ptr_read.valid then
    x := s.ptr_read.list;
    if s.length[x] > 0 then
      assert !isundefined(s.ptr_read.ptr) "head taken from an unwritten pointer";
      st.head[x] := s.ptr_read.ptr;
    endif;
  endif;
  st.ptr_read.valid := false;
  undefine st.ptr_read.list;
  undefine st.ptr_read.ptr;

  -- dequeue
  if deq_on then
    h := s.head[deq_x];
    assert s.ghost[deq_x].committed > 0 | !VISIBILITY "dequeue of an uncommitted cell";
    assert s.ghost[deq_x].cells > 0 & s.ghost[deq_x].entry[0] = h "dequeue out of link order";

    st.ptr_read.valid := true;
    st.ptr_read.list := deq_x;
    if FORWARDING & link_on & link_x = deq_x & s.length[deq_x] > 0 & s.tail[deq_x] = h then
      st.ptr_read.ptr := link_l;
    elsif !isundefined(s.next_ptr[h]) then
      st.ptr_read.ptr := s.next_ptr[h];
    endif;

    depth := s.ghost[deq_x].cells;
    for k : Position do
      if k + 1 < depth then
        st.ghost[deq_x].entry[k] := s.ghost[deq_x].entry[k + 1];
      endif;
    end;
    undefine st.ghost[deq_x].entry[depth - 1];
    st.ghost[deq_x].cells := depth - 1;
    if s.ghost[deq_x].committed > 0 then
      st.ghost[deq_x].committed := s.ghost[deq_x].committed - 1;
    endif;

    st.free[h] := true;
    freed_in := InputOf(h);
  endif;

  -- link
  if link_on then
    if s.length[link_x] = 0 then
      st.head[link_x] := link_l;
    else
      st.next_ptr[s.tail[link_x]] := link_l;
    endif;
    st.tail[link_x] := link_l;
    st.uncommit[link_x] := s.uncommit[link_x] + 1;
    depth := st.ghost[link_x].cells;
    st.ghost[link_x].entry[depth] := link_l;
    st.ghost[link_x].cells := depth + 1;
    st.to_link[link_in].valid := false;
    undefine st.to_link[link_in].loc;
    undefine st.to_link[link_in].list;
  endif;

  -- lengths and output counts, one write each
  for y : ListId do
    depth := s.length[y];
    if link_on & link_x = y then depth := depth + 1; endif;
    if deq_on & deq_x = y then depth := depth - 1; endif;
    st.length[y] := depth;
  end;
  for o : Output do
    depth := s.count[o];
    if MERGED_COUNT then
      if link_on & OutputOf(link_x) = o then depth := depth + 1; endif;
      if deq_on & deq_o = o then depth := depth - 1; endif;
    else
      -- the dequeue and link stages each write the count, link last
      if deq_on & deq_o = o then depth := s.count[o] - 1; endif;
      if link_on & OutputOf(link_x) = o then depth := s.count[o] + 1; endif;
    endif;
    st.count[o] := depth;
  end;

  -- allocation, lowest free slot as of the start of the cycle
  for i : Input do
    if AllocPhase(i) = p & s.header[i].valid then
      alloc_on[i] := true;
      found := false;
      for k : Slot do
        if !found & s.free[i * SLOTS + k] then
          found := true;
          l := i * SLOTS + k;
        endif;
      end;
      assert found "allocation failed although memory-full was obeyed";
      st.free[l] := false;
      undefine st.written[l];
      st.to_link[i].valid := true;
      st.to_link[i].loc := l;
      st.to_link[i].list := s.header[i].list;
      st.to_write[i].valid := true;
      st.to_write[i].loc := l;
      st.header[i].valid := false;
      undefine st.header[i].list;
    endif;
  end;

  -- free counts, one write each
  for i : Input do
    depth := s.free_count[i];
    if deq_on & freed_in = i then depth := depth + 1; endif;
    if alloc_on[i] then depth := depth - 1; endif;
    st.free_count[i] := depth;
  end;

  -- cell SRAM write
  for i : Input do
    if WritePhase(i) = p & s.to_write[i].valid then
      l := s.to_write[i].loc;
      for o : Output do
        assert !(s.read_addr[o].valid & s.read_addr[o].loc = l) "cell overwritten before its read";
      end;
      assert !s.free[l] "word written to a free location";
      st.written[l] := true;
      st.to_write[i].valid := false;
      undefine st.to_write[i].loc;
    endif;
  end;

  -- cell SRAM read
  for o : Output do
    if ReadPhase(o) = p & s.read_addr[o].valid then
      l := s.read_addr[o].loc;
      assert !isundefined(s.written[l]) "stale read: cell read before its word was written";
      st.read_addr[o].valid := false;
      undefine st.read_addr[o].loc;
    endif;
  end;

  -- drop data of locations that are free and no longer read
  for m : Location do
    if st.free[m] & !(exists o : Output do st.read_addr[o].valid & st.read_addr[o].loc = m end) then
      undefine st.written[m];
      undefine st.next_ptr[m];
    endif;
  end;

  -- idle list fields
  for y : ListId do
    if st.length[y] = 0 then
      undefine st.tail[y];
      undefine st.head[y];
    endif;
  end;

  -- commit at the end of phase 1
  if p = 1 then
    for y : ListId do
      st.uncommit[y] := 0;
      st.ghost[y].committed := st.ghost[y].cells;
    end;
  endif;

  -- grants and memory-full, registered at the end of phase 7
  if p = 7 then
    for o : Output do
      st.grant_last[o] := s.grant_now[o];
      st.grant_now[o] := s.count[o] < THRESHOLD;
    end;
    for i : Input do
      st.full_last[i] := s.full_now[i];
      st.full_now[i] := s.free_count[i] < 2;
    end;
  endif;

  -- port inputs sampled at the end of phase 0
  if p = 0 then
    st.stop_q[0] := stop0;
    st.stop_q[1] := stop1;
    if start0 < LISTS then
      st.header[0].valid := true;
      st.header[0].list := start0;
    endif;
    if start1 < LISTS then
      st.header[1].valid := true;
      st.header[1].list := start1;
    endif;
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
    st.stop_q[o] := false;
    st.take[o].valid := false;
    st.read_addr[o].valid := false;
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
    st.free[l] := true;
  end;
  for x : ListId do
    st.length[x] := 0;
    st.uncommit[x] := 0;
    st.ghost[x].cells := 0;
    st.ghost[x].committed := 0;
  end;
  st.ptr_read.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset start0 : Choice; start1 : Choice; stop0 : boolean; stop1 : boolean do
  rule "cycle"
    MayStart(0, start0) & MayStart(1, start1) & (st.phase = 0 | (!stop0 & !stop1))
  ==>
  begin
    Cycle(start0, start1, stop0, stop1);
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "every location held exactly once"
  forall l : Location do Holders(st, l) = 1 end;

invariant "list chain matches link order"
  forall x : ListId do ChainMatches(st, x) end;

invariant "list length matches its cells"
  forall x : ListId do
    st.length[x] = st.ghost[x].cells &
    st.length[x] - st.uncommit[x] = st.ghost[x].committed
  end;

invariant "output count equals its lists' lengths"
  forall o : Output do st.count[o] = OutputCells(st, o) end;

invariant "free count matches free bitmap"
  forall i : Input do st.free_count[i] = FreeCells(st, i) end;
