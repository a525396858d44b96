-- Each slice owns one physical bin here (bin p lives in slice p), so a swap of
-- the two hashes always moves both bins between slices.

const
  SLICES: 2;
  SLOTS: 2;                    -- slots a bin, also the credit maximum
  HASHES: 2;
  RAYS: 3;
  LANE_DEPTH: 2;               -- output register and receive skid
  SPILL_SIZE: 2;
  INPUTS: 3;
  REENTRY: 2;                  -- input index of the re-entry port
  AGE_TIMER: true;             -- age limit may flush a partial bin

type
  Slice: 0..SLICES-1;
  Hash: 0..HASHES-1;
  Input: 0..INPUTS-1;
  Ray: scalarset(RAYS);
  Credit: 0..SLOTS;
  Slot: 0..SLOTS-1;
  LaneIndex: 0..LANE_DEPTH-1;
  LaneCount: 0..LANE_DEPTH;
  SpillIndex: 0..SPILL_SIZE-1;
  SpillCount: 0..SPILL_SIZE;

  Kind: enum { RAY, FLUSH };

  LaneEntry: record
    kind: Kind;
    ray: Ray;                  -- undefined for a marker
    closing: boolean;          -- ray granted before, or marker sent after, the open swap's close
  end;

  Lane: record
    entry: array [LaneIndex] of LaneEntry;
    count: LaneCount;
  end;

  Store: record
    slot: array [Slot] of Ray;            -- undefined when free
    pending: array [Slot] of boolean;
    packet: array [Slot] of boolean;      -- unread slots of the packet in dispatch
    queued: boolean;
    dispatching: boolean;
    flush: boolean;
  end;

  SpillEntry: record
    ray: Ray;
    acked: boolean;
  end;

  SwapState: enum { IDLE, WAIT };

var
  live: array [Ray] of boolean;           -- issued and not yet delivered
  rayHash: array [Ray] of Hash;           -- undefined while not live

  held: array [Input] of Ray;             -- ray waiting for its grant
  map: array [Hash] of Slice;
  credit: array [Slice] of Credit;
  open: array [Slice] of boolean;
  returns: array [Slice] of Credit;       -- slot credits on their way back

  lane: array [Slice] of Lane;
  store: array [Slice] of Store;
  beat: array [Slice] of Ray;             -- packet link to the cluster

  swap: SwapState;
  marker: array [Slice] of boolean;       -- flush marker not yet in the lane

  spill: array [SpillIndex] of SpillEntry;
  spillCount: SpillCount;
  spillFill: SpillCount;                  -- occupancy C
  reading: Ray;                           -- re-entry read in flight

-- FIFO HELPERS

procedure LanePushRay(s: Slice; r: Ray);
begin
  if lane[s].count = LANE_DEPTH then
    error "push into a full lane";
  end;
  lane[s].entry[lane[s].count].kind := RAY;
  lane[s].entry[lane[s].count].ray := r;
  lane[s].entry[lane[s].count].closing := false;
  lane[s].count := lane[s].count + 1;
end;

procedure LanePushMarker(s: Slice);
begin
  if lane[s].count = LANE_DEPTH then
    error "push into a full lane";
  end;
  lane[s].entry[lane[s].count].kind := FLUSH;
  undefine lane[s].entry[lane[s].count].ray;
  lane[s].entry[lane[s].count].closing := true;
  lane[s].count := lane[s].count + 1;
end;

procedure LanePop(s: Slice);
begin
  for k: LaneIndex do
    if k < LANE_DEPTH - 1 then
      lane[s].entry[k] := lane[s].entry[k + 1];
    end;
  end;
  undefine lane[s].entry[LANE_DEPTH - 1];
  lane[s].count := lane[s].count - 1;
end;

procedure SpillPush(r: Ray);
begin
  if spillCount = SPILL_SIZE then
    error "spill write with no free entry";
  end;
  spill[spillCount].ray := r;
  spill[spillCount].acked := false;
  spillCount := spillCount + 1;
end;

procedure SpillPop();
begin
  for k: SpillIndex do
    if k < SPILL_SIZE - 1 then
      spill[k] := spill[k + 1];
    end;
  end;
  undefine spill[SPILL_SIZE - 1];
  spillCount := spillCount - 1;
end;

-- COUNTS

function LaneRays(s: Slice): Credit;
var n: Credit;
begin
  n := 0;
  for k: LaneIndex do
    if k < lane[s].count & lane[s].entry[k].kind = RAY then
      n := n + 1;
    end;
  end;
  return n;
end;

function Occupied(s: Slice): Credit;
var n: Credit;
begin
  n := 0;
  for k: Slot do
    if !isundefined(store[s].slot[k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function AnyPending(s: Slice): boolean;
begin
  return exists k: Slot do store[s].pending[k] end;
end;

function AllPending(s: Slice): boolean;
begin
  return forall k: Slot do store[s].pending[k] end;
end;

function Places(r: Ray): 0..20;
var n: 0..20;
begin
  n := 0;
  for i: Input do
    if !isundefined(held[i]) then if held[i] = r then n := n + 1; end; end;
  end;
  for s: Slice do
    for k: LaneIndex do
      if k < lane[s].count & lane[s].entry[k].kind = RAY then
        if lane[s].entry[k].ray = r then n := n + 1; end;
      end;
    end;
    for k: Slot do
      if !isundefined(store[s].slot[k]) then
        if store[s].slot[k] = r then n := n + 1; end;
      end;
    end;
    if !isundefined(beat[s]) then if beat[s] = r then n := n + 1; end; end;
  end;
  for k: SpillIndex do
    if k < spillCount then if spill[k].ray = r then n := n + 1; end; end;
  end;
  if !isundefined(reading) then if reading = r then n := n + 1; end; end;
  return n;
end;

function Routable(s: Slice): boolean;
begin
  return open[s] & credit[s] > 0;
end;

-- RESET

startstate "reset"
begin
  for r: Ray do
    live[r] := false;
    undefine rayHash[r];
  end;
  for i: Input do
    undefine held[i];
  end;
  for h: Hash do
    map[h] := h;
  end;
  for s: Slice do
    credit[s] := SLOTS;
    open[s] := true;
    returns[s] := 0;
    lane[s].count := 0;
    undefine lane[s].entry;
    undefine store[s].slot;
    for k: Slot do
      store[s].pending[k] := false;
      store[s].packet[k] := false;
    end;
    store[s].queued := false;
    store[s].dispatching := false;
    store[s].flush := false;
    undefine beat[s];
    marker[s] := false;
  end;
  swap := IDLE;
  undefine spill;
  spillCount := 0;
  spillFill := 0;
  undefine reading;
end;

-- SLICE INPUTS

ruleset s: Slice; r: Ray; h: Hash do
  rule "slice issues a ray"
    isundefined(held[s]) & !live[r]
  ==>
  begin
    live[r] := true;
    rayHash[r] := h;
    held[s] := r;
  end;
end;

-- SPINE GRANT

ruleset i: Input do
  rule "grant to owner"
    !isundefined(held[i]) &
    Routable(map[rayHash[held[i]]]) &
    !marker[map[rayHash[held[i]]]] &
    lane[map[rayHash[held[i]]]].count < LANE_DEPTH
  ==>
  var p: Slice;
  begin
    p := map[rayHash[held[i]]];
    credit[p] := credit[p] - 1;
    LanePushRay(p, held[i]);
    undefine held[i];
    if i = REENTRY then
      spillFill := spillFill - 1;
    end;
  end;

  rule "grant to spill"
    !isundefined(held[i]) &
    !Routable(map[rayHash[held[i]]]) &
    (i = REENTRY | spillFill < SPILL_SIZE)
  ==>
  begin
    SpillPush(held[i]);
    undefine held[i];
    if i != REENTRY then
      spillFill := spillFill + 1;
    end;
  end;
end;

-- CREDIT RETURN

ruleset s: Slice do
  rule "slot credit reaches the spine"
    returns[s] > 0
  ==>
  begin
    if credit[s] = SLOTS then
      error "slot credit returned to a bin with every slot free";
    end;
    credit[s] := credit[s] + 1;
    returns[s] := returns[s] - 1;
  end;
end;

-- BIN STORE

ruleset s: Slice do
  rule "writer takes the lane head"
    lane[s].count > 0
  ==>
  var r: Ray;
      free: 0..SLOTS;
  begin
    switch lane[s].entry[0].kind
    case FLUSH:
      for k: LaneIndex do
        if lane[s].entry[0].closing &
           k < lane[s].count & lane[s].entry[k].kind = RAY & lane[s].entry[k].closing then
          error "flush marker ahead of a ray granted before the close";
        end;
      end;
      store[s].flush := true;

    case RAY:
      r := lane[s].entry[0].ray;
      if map[rayHash[r]] != s then
        error "ray written into a slice that does not own its bin";
      end;
      free := SLOTS;
      for k: Slot do
        if isundefined(store[s].slot[k]) then
          free := k;
        end;
      end;
      if free = SLOTS then
        error "ray received with no free slot";
      end;
      store[s].slot[free] := r;
      store[s].pending[free] := true;
    end;
    LanePop(s);
  end;

  rule "queue a full or flushed bin"
    !store[s].queued & !store[s].dispatching & AnyPending(s) &
    (AllPending(s) | store[s].flush)
  ==>
  begin
    store[s].queued := true;
    store[s].flush := false;
  end;

  rule "age limit queues a partial bin"
    AGE_TIMER &
    !store[s].queued & !store[s].dispatching & AnyPending(s) &
    !AllPending(s) & !store[s].flush
  ==>
  begin
    store[s].queued := true;
  end;

  rule "flush of an empty bin clears"
    store[s].flush & !AnyPending(s) & !store[s].dispatching
  ==>
  begin
    store[s].flush := false;
  end;

  rule "dispatcher pops the queue"
    store[s].queued & !store[s].dispatching
  ==>
  begin
    store[s].dispatching := true;
    store[s].queued := false;
    for k: Slot do
      store[s].packet[k] := store[s].pending[k];
      store[s].pending[k] := false;
    end;
  end;
end;

ruleset s: Slice; k: Slot do
  rule "dispatcher reads a slot"
    store[s].dispatching & store[s].packet[k] & isundefined(beat[s])
  ==>
  begin
    beat[s] := store[s].slot[k];
    undefine store[s].slot[k];
    store[s].packet[k] := false;
    returns[s] := returns[s] + 1;
    if forall j: Slot do !store[s].packet[j] end then
      store[s].dispatching := false;
    end;
  end;
end;

-- CLUSTER

ruleset s: Slice do
  rule "cluster takes a beat"
    !isundefined(beat[s])
  ==>
  var r: Ray;
  begin
    r := beat[s];
    if !live[r] then
      error "beat carries a ray that was already delivered";
    end;
    live[r] := false;
    undefine rayHash[r];
    undefine beat[s];
  end;
end;

-- SWAP

rule "swap closes both bins"
  swap = IDLE
==>
begin
  for s: Slice do
    open[s] := false;
    marker[s] := true;
    for k: LaneIndex do
      if k < lane[s].count & lane[s].entry[k].kind = RAY then
        lane[s].entry[k].closing := true;
      end;
    end;
  end;
  swap := WAIT;
end;

ruleset s: Slice do
  rule "flush marker enters the lane"
    marker[s] & lane[s].count < LANE_DEPTH
  ==>
  begin
    LanePushMarker(s);
    marker[s] := false;
  end;
end;

rule "swap exchanges the map entries"
  swap = WAIT &
  (forall s: Slice do !marker[s] & credit[s] = SLOTS end)
==>
var a: Slice;
begin
  a := map[0];
  map[0] := map[1];
  map[1] := a;
  for s: Slice do
    open[s] := true;
    for k: LaneIndex do
      if k < lane[s].count then
        lane[s].entry[k].closing := false;
      end;
    end;
  end;
  swap := IDLE;
end;

-- SPILL AND RE-ENTRY

rule "write response"
  exists k: SpillIndex do k < spillCount & !spill[k].acked end
==>
var done: boolean;
begin
  done := false;
  for k: SpillIndex do
    if !done & k < spillCount & !spill[k].acked then
      spill[k].acked := true;
      done := true;
    end;
  end;
end;

rule "re-entry read issued"
  spillCount > 0 & spill[0].acked & isundefined(reading)
==>
begin
  reading := spill[0].ray;
  SpillPop();
end;

rule "re-entry ray reaches the crossbar"
  !isundefined(reading) & isundefined(held[REENTRY])
==>
begin
  held[REENTRY] := reading;
  undefine reading;
end;

-- INVARIANTS

invariant "credit plus rays in flight equals the slots of a bin"
  forall s: Slice do
    credit[s] + LaneRays(s) + Occupied(s) + returns[s] = SLOTS
  end;

invariant "every live ray is in exactly one place"
  forall r: Ray do
    Places(r) = (live[r] ? 1 : 0)
  end;

invariant "stored and granted rays belong to the owner of their hash"
  forall s: Slice do
    (forall k: Slot do
       !isundefined(store[s].slot[k]) -> map[rayHash[store[s].slot[k]]] = s
     end) &
    (forall k: LaneIndex do
       (k < lane[s].count & lane[s].entry[k].kind = RAY) ->
         map[rayHash[lane[s].entry[k].ray]] = s
     end)
  end;

invariant "spill occupancy counts buffer entries and re-entry rays"
  spillFill = spillCount +
              (isundefined(reading) ? 0 : 1) +
              (isundefined(held[REENTRY]) ? 0 : 1);

invariant "bins are closed only during a swap"
  swap = IDLE -> forall s: Slice do open[s] & !marker[s] end;

invariant "flush marker trails every ray granted before the close"
  forall s: Slice do
    forall j: LaneIndex do
      forall k: LaneIndex do
        (j < k & k < lane[s].count &
         lane[s].entry[j].kind = FLUSH & lane[s].entry[j].closing &
         lane[s].entry[k].kind = RAY) ->
          !lane[s].entry[k].closing
      end
    end
  end;

liveness "swap completes"
  swap = IDLE;

liveness "every ray can be delivered"
  forall r: Ray do !live[r] end;
