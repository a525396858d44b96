-- One "clock" rule moves the whole routing pipeline by a cycle, and its
-- ruleset parameters are what the slices and the spill unit do in that
-- cycle. Each slice owns one physical bin (bin p lives in slice p).
--
-- Cut to finish within five minutes: every input skid holds one ray instead
-- of two, the slice takes its output register in every cycle (receive-lane
-- stalls are left to the message model), a slot may be read in any cycle,
-- the spill port writes the buffer in the grant cycle, and the re-entry
-- buffer and key pipeline are one register.

const
  SLICES: 2;
  SLOTS: 2;                    -- slots a bin, also the credit maximum
  HASHES: 2;
  RAYS: 3;
  SKID_DEPTH: 1;
  SPILL_SIZE: 2;
  INPUTS: 3;
  REENTRY: 2;                  -- input index of the re-entry port
  OUTPUTS: 3;
  SPILL: 2;                    -- output index of the spill port
  SLICE_MASK: 3;               -- one bit a slice
  OFFER_MASK: 8;               -- one digit a slice: none, hash 0, hash 1

  -- Old rule: the exchange also waits until no map-read register holds
  -- hash A or B. With the spill buffer full this never happens (review case S1).
  WAIT_FOR_EMPTY_PIPELINE: false;

type
  Slice: 0..SLICES-1;
  Hash: 0..HASHES-1;
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Ray: scalarset(RAYS);
  Credit: 0..SLOTS;
  Slot: 0..SLOTS-1;
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  SpillIndex: 0..SPILL_SIZE-1;
  SpillCount: 0..SPILL_SIZE;

  Kind: enum { RAY, FLUSH };

  Skid: record
    entry: array [SkidIndex] of Ray;
    count: SkidCount;
  end;

  MapRead: record
    ray: Ray;                  -- undefined when empty
    tag: Slice;
  end;

  OutputRegister: record
    kind: Kind;                -- undefined when empty
    ray: Ray;
  end;

  SpillEntry: record
    ray: Ray;
    acked: boolean;
  end;

  SwapState: enum { IDLE, REQUESTED, WAIT };

var
  live: array [Ray] of boolean;
  rayHash: array [Ray] of Hash;

  skid: array [Input] of Skid;
  ready: array [Input] of boolean;        -- skid ready flop
  mreg: array [Input] of MapRead;         -- map-read register M[i]

  map: array [Hash] of Slice;
  credit: array [Slice] of Credit;
  open: array [Slice] of boolean;
  last: array [Output] of Input;          -- round-robin, last input granted

  outreg: array [Slice] of OutputRegister;
  slot: array [Slice] of array [Slot] of Ray;
  creditOut: array [Slice] of boolean;    -- slice flop
  creditIn: array [Slice] of boolean;     -- spine entry register

  swap: SwapState;
  marker: array [Slice] of boolean;

  spill: array [SpillIndex] of SpillEntry;
  spillCount: SpillCount;
  spillFill: SpillCount;                  -- occupancy C
  reading: Ray;                           -- read back, not yet in the skid

-- HELPERS

procedure SkidPush(i: Input; r: Ray);
begin
  if skid[i].count = SKID_DEPTH then
    error "skid overflow";
  end;
  skid[i].entry[skid[i].count] := r;
  skid[i].count := skid[i].count + 1;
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

function Places(r: Ray): 0..30;
var n: 0..30;
begin
  n := 0;
  for i: Input do
    for k: SkidIndex do
      if k < skid[i].count then if skid[i].entry[k] = r then n := n + 1; end; end;
    end;
    if !isundefined(mreg[i].ray) then if mreg[i].ray = r then n := n + 1; end; end;
  end;
  for s: Slice do
    if !isundefined(outreg[s].kind) then
      if outreg[s].kind = RAY then if outreg[s].ray = r then n := n + 1; end; end;
    end;
    for k: Slot do
      if !isundefined(slot[s][k]) then if slot[s][k] = r then n := n + 1; end; end;
    end;
  end;
  for k: SpillIndex do
    if k < spillCount then if spill[k].ray = r then n := n + 1; end; end;
  end;
  if !isundefined(reading) then if reading = r then n := n + 1; end; end;
  return n;
end;

function Occupied(s: Slice): Credit;
var n: Credit;
begin
  n := 0;
  for k: Slot do
    if !isundefined(slot[s][k]) then n := n + 1; end;
  end;
  return n;
end;

function Bit(mask: 0..SLICE_MASK; s: Slice): boolean;
var m: 0..SLICE_MASK;
begin
  m := mask;
  for j: Slice do
    if j < s then m := m / 2; end;
  end;
  return m % 2 = 1;
end;

function Offer(mask: 0..OFFER_MASK; s: Slice): 0..HASHES;
var m: 0..OFFER_MASK;
begin
  m := mask;
  for j: Slice do
    if j < s then m := m / (HASHES + 1); end;
  end;
  return m % (HASHES + 1);
end;

function Offers(mask: 0..OFFER_MASK): 0..SLICES;
var n: 0..SLICES;
begin
  n := 0;
  for s: Slice do
    if Offer(mask, s) > 0 then n := n + 1; end;
  end;
  return n;
end;

function FreeRays(): 0..RAYS;
var n: 0..RAYS;
begin
  n := 0;
  for q: Ray do
    if !live[q] then n := n + 1; end;
  end;
  return n;
end;

function HoldsSwapHash(i: Input): boolean;
begin
  -- the model has two hashes, so every ray belongs to the swap
  return !isundefined(mreg[i].ray);
end;

-- RESET

startstate "reset"
begin
  for r: Ray do
    live[r] := false;
    undefine rayHash[r];
  end;
  for i: Input do
    skid[i].count := 0;
    undefine skid[i].entry;
    ready[i] := true;
    undefine mreg[i];
  end;
  for h: Hash do
    map[h] := h;
  end;
  for s: Slice do
    credit[s] := SLOTS;
    open[s] := true;
    undefine outreg[s];
    undefine slot[s];
    creditOut[s] := false;
    creditIn[s] := false;
    marker[s] := false;
  end;
  for o: Output do
    last[o] := INPUTS - 1;
  end;
  swap := IDLE;
  undefine spill;
  spillCount := 0;
  spillFill := 0;
  undefine reading;
end;

-- SWAP REQUEST

rule "swap requested"
  swap = IDLE
==>
begin
  swap := REQUESTED;
end;

-- CLOCK

-- spill unit: 0 idle, 1 write response, 2 re-entry read
ruleset offerMask: 0..OFFER_MASK; readMask: 0..SLICE_MASK;
        spillAction: 0..2 do
  rule "clock"
    forall s: Slice do
      (Bit(readMask, s) -> Occupied(s) > 0) &
      (Offer(offerMask, s) > 0 -> ready[s])
    end &
    Offers(offerMask) <= FreeRays() &
    (spillAction = 1 ->
       exists k: SpillIndex do k < spillCount & !spill[k].acked end) &
    (spillAction = 2 ->
       spillCount > 0 & isundefined(reading) & spill[0].acked)
  ==>
  var
    closing: boolean;
    exchange: boolean;
    newMap: array [Hash] of Slice;
    request: array [Input] of Output;
    waiting: array [Input] of boolean;
    granted: array [Input] of boolean;
    loads: array [Output] of boolean;
    taken: array [Slice] of boolean;
    winner: Input;
    found: boolean;
    i: Input;
    nextCredit: array [Slice] of 0..SLOTS+1;
    r: Ray;
    free: 0..SLOTS;
    hit: 0..SLOTS;
  begin
    closing := swap = REQUESTED;
    exchange := swap = WAIT &
                (forall s: Slice do !marker[s] & credit[s] = SLOTS end) &
                (!WAIT_FOR_EMPTY_PIPELINE |
                 forall j: Input do !HoldsSwapHash(j) end);
    for h: Hash do
      newMap[h] := map[h];
    end;
    if exchange then
      newMap[0] := map[1];
      newMap[1] := map[0];
    end;

    -- slices take the output registers
    for s: Slice do
      taken[s] := !isundefined(outreg[s].kind);
    end;

    -- requests
    for j: Input do
      waiting[j] := false;
      granted[j] := false;
      undefine request[j];
      if !isundefined(mreg[j].ray) then
        if open[mreg[j].tag] & !closing & credit[mreg[j].tag] > 0 then
          request[j] := mreg[j].tag;
        elsif j = REENTRY | spillFill < SPILL_SIZE then
          request[j] := SPILL;
        else
          waiting[j] := true;
        end;
      end;
    end;

    -- arbitration, flush markers first
    for o: Output do
      loads[o] := false;
      if o = SPILL then
        loads[o] := true;
      else
        loads[o] := isundefined(outreg[o].kind) | taken[o];
      end;
      found := false;
      undefine winner;
      if o != SPILL & marker[o] then
        found := true;
      else
        i := last[o];
        for n: Input do
          i := (i = INPUTS - 1) ? 0 : i + 1;
          if !found & !isundefined(request[i]) then
            if request[i] = o then
              found := true;
              winner := i;
            end;
          end;
        end;
      end;
      if !loads[o] | !found then
        undefine winner;
      end;
      if !isundefined(winner) then
        granted[winner] := true;
        last[o] := winner;
      end;
    end;

    -- credits
    for s: Slice do
      nextCredit[s] := credit[s] + (creditIn[s] ? 1 : 0);
    end;

    -- slot writes and dispatch reads
    for s: Slice do
      undefine free;
      if taken[s] & outreg[s].kind = RAY then
        r := outreg[s].ray;
        if map[rayHash[r]] != s then
          error "ray written into a slice that does not own its bin";
        end;
        free := SLOTS;
        for k: Slot do
          if isundefined(slot[s][k]) then free := k; end;
        end;
        if free = SLOTS then
          error "ray received with no free slot";
        end;
      end;

      creditIn[s] := creditOut[s];
      creditOut[s] := false;
      if Bit(readMask, s) then
        hit := SLOTS;
        for k: Slot do
          if !isundefined(slot[s][k]) then hit := k; end;
        end;
        if hit != SLOTS then
          live[slot[s][hit]] := false;
          undefine rayHash[slot[s][hit]];
          undefine slot[s][hit];
          creditOut[s] := true;
        end;
      end;

      if taken[s] then
        if !isundefined(free) then
          slot[s][free] := outreg[s].ray;
        end;
        undefine outreg[s];
      end;
    end;

    -- output registers load
    for o: Output do
      if o != SPILL & marker[o] & loads[o] then
        outreg[o].kind := FLUSH;
        undefine outreg[o].ray;
        marker[o] := false;
      end;
    end;
    for j: Input do
      if granted[j] then
        r := mreg[j].ray;
        if request[j] = SPILL then
          SpillPush(r);
          if j != REENTRY then
            spillFill := spillFill + 1;
          end;
        else
          if !open[request[j]] | closing then
            error "ray granted to a closed bin";
          end;
          if credit[request[j]] = 0 then
            error "ray granted to a bin with no credit";
          end;
          nextCredit[request[j]] := nextCredit[request[j]] - 1;
          outreg[request[j]].kind := RAY;
          outreg[request[j]].ray := r;
          if j = REENTRY then
            spillFill := spillFill - 1;
          end;
        end;
        undefine mreg[j];
      end;
    end;

    for s: Slice do
      if nextCredit[s] > SLOTS then
        error "credit above the number of slots";
      end;
      credit[s] := nextCredit[s];
    end;

    -- retag held map reads at the exchange
    if exchange then
      for j: Input do
        if !isundefined(mreg[j].ray) then
          mreg[j].tag := newMap[rayHash[mreg[j].ray]];
        end;
      end;
    end;

    -- skid heads read the map, with the exchange bypassed
    for j: Input do
      if isundefined(mreg[j].ray) & skid[j].count > 0 then
        mreg[j].ray := skid[j].entry[0];
        mreg[j].tag := newMap[rayHash[skid[j].entry[0]]];
        for k: SkidIndex do
          if k + 1 < skid[j].count then
            skid[j].entry[k] := skid[j].entry[k + 1];
          else
            undefine skid[j].entry[k];
          end;
        end;
        skid[j].count := skid[j].count - 1;
      end;
    end;

    -- sources push behind the skid heads
    if !isundefined(reading) & ready[REENTRY] then
      SkidPush(REENTRY, reading);
      undefine reading;
    end;
    for s: Slice do
      if Offer(offerMask, s) > 0 & ready[s] then
        undefine r;
        for q: Ray do
          if isundefined(r) & !live[q] then r := q; end;
        end;
        if !isundefined(r) then
          live[r] := true;
          rayHash[r] := Offer(offerMask, s) - 1;
          SkidPush(s, r);
        end;
      end;
    end;
    for j: Input do
      ready[j] := skid[j].count < SKID_DEPTH;
    end;

    -- spill unit
    if spillAction = 1 then
      found := false;
      for k: SpillIndex do
        if !found & k < spillCount then
          if !spill[k].acked then
            spill[k].acked := true;
            found := true;
          end;
        end;
      end;
    elsif spillAction = 2 & spillCount > 0 & isundefined(reading) then
      if spill[0].acked then
        reading := spill[0].ray;
        for k: SpillIndex do
          if k + 1 < spillCount then
            spill[k] := spill[k + 1];
          else
            undefine spill[k];
          end;
        end;
        spillCount := spillCount - 1;
      end;
    end;

    -- swap steps
    if closing then
      for s: Slice do
        open[s] := false;
        marker[s] := true;
      end;
      swap := WAIT;
    elsif exchange then
      map[0] := newMap[0];
      map[1] := newMap[1];
      for s: Slice do
        open[s] := true;
      end;
      swap := IDLE;
    end;
  end;
end;

-- INVARIANTS

invariant "credit plus rays in flight equals the slots of a bin"
  forall s: Slice do
    credit[s] +
    ((!isundefined(outreg[s].kind) & outreg[s].kind = RAY) ? 1 : 0) +
    Occupied(s) + (creditOut[s] ? 1 : 0) + (creditIn[s] ? 1 : 0) = SLOTS
  end;

invariant "every live ray is in exactly one place"
  forall r: Ray do
    Places(r) = (live[r] ? 1 : 0)
  end;

invariant "map-read tags follow the map"
  forall j: Input do
    !isundefined(mreg[j].ray) -> mreg[j].tag = map[rayHash[mreg[j].ray]]
  end;

invariant "granted and stored rays belong to the owner of their hash"
  forall s: Slice do
    ((!isundefined(outreg[s].kind) & outreg[s].kind = RAY) ->
       map[rayHash[outreg[s].ray]] = s) &
    (forall k: Slot do
       !isundefined(slot[s][k]) -> map[rayHash[slot[s][k]]] = s
     end)
  end;

invariant "spill occupancy counts buffer entries and re-entry rays"
  spillFill = spillCount +
              (isundefined(reading) ? 0 : 1) +
              skid[REENTRY].count +
              (isundefined(mreg[REENTRY].ray) ? 0 : 1);

invariant "bins are closed only during a swap"
  swap != WAIT -> forall s: Slice do open[s] & !marker[s] end;

-- Under the old rule this state is a trap. The slice ray needs spill room,
-- room comes back only when a re-entry ray reaches an owner, and both bins
-- stay closed until the slice ray leaves. The liveness check below finds
-- the same fault but only after a long proof.
invariant "old swap rule never waits on a full spill buffer"
  WAIT_FOR_EMPTY_PIPELINE ->
    !(swap = WAIT & spillFill = SPILL_SIZE &
      exists j: Input do j != REENTRY & HoldsSwapHash(j) end)

liveness "swap completes"
  swap = IDLE;
