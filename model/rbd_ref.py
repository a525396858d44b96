import struct
from collections import Counter, deque
from dataclasses import dataclass, field

SLICES = 4
SLOTS = 8
KEY_BITS = 15
HASH_ROWS = 8
REENTRY_PORT = SLICES
VALUE_MAX = (1 << 17) - 1
VALUE_MIN = -(1 << 17)
ARRIVAL_MAX = (1 << 16) - 1


class CheckError(AssertionError):
    pass


# SIZES

def check_bins_per_slice(bins_per_slice):
    if bins_per_slice not in range(16, 49, 8):
        raise ValueError(f"BINS_PER_SLICE must be 16 to 48 in steps of 8, not {bins_per_slice}")


def hash_width(bins_per_slice):
    check_bins_per_slice(bins_per_slice)
    return (SLICES * bins_per_slice - 1).bit_length()


# RAY RECORD

def float_bits(value):
    # struct refuses values beyond the FP32 range, so they are packed as infinities
    try:
        return struct.unpack(">I", struct.pack(">f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def make_ray(origin, direction, tmax=0, ray_id=0):
    words = list(origin) + list(direction) + [tmax, ray_id]
    ray = 0
    for index, word in enumerate(words):
        ray |= (word & 0xFFFFFFFF) << (32 * index)
    return ray


def ray_word(ray, index):
    return (ray >> (32 * index)) & 0xFFFFFFFF


def origin_bits(ray, axis):
    return ray_word(ray, axis)


def direction_bits(ray, axis):
    return ray_word(ray, 3 + axis)


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    box_exp: int = 0
    base: tuple = (0, 0, 0)
    rows: tuple = tuple(1 << i for i in range(HASH_ROWS))

    def __post_init__(self):
        if not -128 <= self.box_exp <= 127:
            raise ValueError(f"box exponent {self.box_exp} is not a signed 8-bit value")
        if len(self.base) != 3 or any(not -32768 <= base <= 32767 for base in self.base):
            raise ValueError(f"bases {self.base} are not three signed 16-bit values")
        if len(self.rows) != HASH_ROWS or any(not 0 <= row < 1 << KEY_BITS for row in self.rows):
            raise ValueError(f"hash rows {self.rows} are not eight 15-bit values")


# QUANTIZE

def quantize_value(bits, box_exp):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF

    if exponent == 0:
        return 0
    if exponent == 255:
        return VALUE_MIN if sign else VALUE_MAX

    k = exponent - 127 - box_exp
    if k >= 17:
        return VALUE_MIN if sign else VALUE_MAX
    if k < 0:
        return -1 if sign else 0

    significand = mantissa | 1 << 23
    shift = 23 - k
    whole = significand >> shift
    fraction = significand & ((1 << shift) - 1)
    if not sign:
        return whole
    return -whole - (1 if fraction else 0)


def quantize_axis(bits, box_exp, base):
    is_nan = (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF
    if is_nan:
        return 0
    return min(max(quantize_value(bits, box_exp) - base, 0), 15)


def octant(ray):
    return sum((direction_bits(ray, axis) >> 31) << axis for axis in range(3))


def ray_key(ray, config):
    cells = [quantize_axis(origin_bits(ray, axis), config.box_exp, config.base[axis]) for axis in range(3)]
    return octant(ray) << 12 | cells[2] << 8 | cells[1] << 4 | cells[0]


# HASH

def parity(value):
    return bin(value).count("1") & 1


def key_hash(key, rows, width=HASH_ROWS):
    return sum(parity(rows[i] & key) << i for i in range(width))


def ray_hash(ray, config, width=HASH_ROWS):
    return key_hash(ray_key(ray, config), config.rows, width)


# BIN MAP

def reset_map(bins_per_slice):
    bins = SLICES * bins_per_slice
    return [divmod(h % bins, bins_per_slice) for h in range(1 << hash_width(bins_per_slice))]


# SCOREBOARD

class Scoreboard:
    def __init__(self, distributor):
        self.distributor = distributor
        self.expected = {}  # ray -> (physical bin, swap generation) of its last grant to an owner
        self.delivered = set()
        self.packets = 0
        self.partial_packets = 0

    def offer(self, ray):
        if ray in self.expected or ray in self.delivered:
            raise CheckError(f"ray {ray:064x} offered twice")
        self.expected[ray] = None

    def grant(self, ray, owner):
        if ray not in self.expected:
            raise CheckError(f"ray {ray:064x} granted but never offered")
        distributor = self.distributor
        routed = distributor.map[ray_hash(ray, distributor.config, distributor.width)]
        if owner != routed:
            raise CheckError(f"ray {ray:064x} granted to bin {owner}, its hash maps to {routed}")
        if not distributor.open[owner]:
            raise CheckError(f"ray {ray:064x} granted to closed bin {owner}")
        self.expected[ray] = (owner, distributor.generation[owner])

    def packet(self, owner, rays):
        if not 1 <= len(rays) <= SLOTS:
            raise CheckError(f"packet of bin {owner} has {len(rays)} rays")
        generations = set()
        for ray in rays:
            if ray in self.delivered:
                raise CheckError(f"ray {ray:064x} delivered twice")
            if ray not in self.expected:
                raise CheckError(f"ray {ray:064x} delivered but never offered")
            granted = self.expected[ray]
            if granted is None or granted[0] != owner:
                raise CheckError(f"ray {ray:064x} delivered in bin {owner}, granted to {granted[0] if granted else None}")
            generations.add(granted[1])
        if len(generations) > 1:
            raise CheckError(f"packet of bin {owner} mixes rays granted before and after a swap")
        for ray in rays:
            del self.expected[ray]
            self.delivered.add(ray)
        self.packets += 1
        self.partial_packets += len(rays) < SLOTS

    def finish(self):
        if self.expected:
            ray = next(iter(self.expected))
            raise CheckError(f"{len(self.expected)} rays never delivered, first {ray:064x}")


# DISTRIBUTOR

@dataclass
class Bin:
    slots: list = field(default_factory=lambda: [None] * SLOTS)
    pending: list = field(default_factory=list)
    flush: bool = False
    aged: bool = False
    queued: bool = False
    dispatching: bool = False


class Distributor:
    def __init__(self, bins_per_slice=32, config=Config(), spill_size_log2=0):
        self.bins_per_slice = bins_per_slice
        self.width = hash_width(bins_per_slice)
        self.config = config
        self.map = reset_map(bins_per_slice)
        self.physical = [(owner, local) for owner in range(SLICES) for local in range(bins_per_slice)]
        self.credit = {target: SLOTS for target in self.physical}
        self.open = {target: True for target in self.physical}
        self.store = {target: Bin() for target in self.physical}
        self.generation = {target: 0 for target in self.physical}

        # queues between events
        self.inputs = [deque() for _ in range(SLICES + 1)]  # (ray, hash), re-entry last
        self.lanes = [deque() for _ in range(SLICES)]  # (local, ray), ray None for a flush marker
        self.ready = [deque() for _ in range(SLICES)]
        self.packet = [None] * SLICES  # (local, unread slots, rays read)
        self.returns = [deque() for _ in range(SLICES)]

        # spill buffer
        if not 0 <= spill_size_log2 <= 20:
            raise ValueError(f"SPILL_SIZE_LOG2 {spill_size_log2} is outside 0 to 20")
        self.spill_size = 1 << spill_size_log2 if spill_size_log2 else 0
        self.spill = deque()
        self.spill_fill = 0
        self.spill_count = 0
        self.reentry_count = 0

        # swap and balancer
        self.swap_active = None
        self.swap_held = None
        self.swaps_done = 0
        self.arrivals = [0] * (1 << self.width)

        self.scoreboard = Scoreboard(self)

    # INTAKE AND RE-ENTRY

    def accept(self, slice_index, ray):
        if not 0 <= slice_index < SLICES or not 0 <= ray < 1 << 256:
            raise ValueError("bad slice or ray")
        self.scoreboard.offer(ray)
        self.enter(slice_index, ray)

    def reenter(self):
        if not self.spill:
            return False
        self.reentry_count += 1
        self.enter(REENTRY_PORT, self.spill.popleft())
        self.check()
        return True

    def enter(self, port, ray):
        hash_value = ray_hash(ray, self.config, self.width)
        self.arrivals[hash_value] = min(self.arrivals[hash_value] + 1, ARRIVAL_MAX)
        self.inputs[port].append((ray, hash_value))

    def apply(self, config):
        self.config = config

    # ROUTING

    def grant(self, port):
        if not self.inputs[port]:
            return False
        ray, hash_value = self.inputs[port][0]
        owner = self.map[hash_value]

        if self.open[owner] and self.credit[owner] > 0:
            self.credit[owner] -= 1
            self.scoreboard.grant(ray, owner)
            self.lanes[owner[0]].append((owner[1], ray))
            if port == REENTRY_PORT:
                self.spill_fill -= 1
        elif self.spill_size and (port == REENTRY_PORT or self.spill_fill < self.spill_size):
            if port != REENTRY_PORT:
                self.spill_fill += 1
            self.spill.append(ray)
            self.spill_count += 1
        else:
            return False

        self.inputs[port].popleft()
        self.check()
        return True

    # SLICE WRITER

    def receive(self, slice_index):
        if not self.lanes[slice_index]:
            return False
        local, ray = self.lanes[slice_index].popleft()
        state = self.store[(slice_index, local)]

        if ray is None:
            state.flush = True
        else:
            if None not in state.slots:
                raise CheckError(f"bin {(slice_index, local)} received a ray with no free slot")
            slot = state.slots.index(None)
            state.slots[slot] = ray
            state.pending.append(slot)

        self.update(slice_index, local)
        self.check()
        return True

    def expire(self, slice_index, local):
        state = self.store[(slice_index, local)]
        if not state.pending or state.aged:
            return False
        state.aged = True
        self.update(slice_index, local)
        return True

    def update(self, slice_index, local):
        state = self.store[(slice_index, local)]
        due = len(state.pending) == SLOTS or state.flush or state.aged
        if state.pending and due and not (state.queued or state.dispatching):
            state.queued = True
            self.ready[slice_index].append(local)

        # A queued bin takes every pending ray at its pop, so its flush request is served.
        if state.queued or not (state.pending or state.dispatching):
            state.flush = False

    # DISPATCH

    def pop(self, slice_index):
        if self.packet[slice_index] is not None or not self.ready[slice_index]:
            return False
        local = self.ready[slice_index].popleft()
        state = self.store[(slice_index, local)]
        self.packet[slice_index] = (local, state.pending, [])
        state.pending = []
        state.aged = False
        state.queued = False
        state.dispatching = True
        return True

    def beat(self, slice_index):
        if self.packet[slice_index] is None:
            return False
        local, unread, rays = self.packet[slice_index]
        state = self.store[(slice_index, local)]
        slot = unread.pop(0)
        rays.append(state.slots[slot])
        state.slots[slot] = None
        self.returns[slice_index].append(local)

        if not unread:
            self.packet[slice_index] = None
            state.dispatching = False
            self.scoreboard.packet((slice_index, local), rays)
            self.update(slice_index, local)
        self.check()
        return True

    def return_credit(self, slice_index):
        if not self.returns[slice_index]:
            return False
        local = self.returns[slice_index].popleft()
        self.credit[(slice_index, local)] += 1
        self.check()
        return True

    # SWAP

    def swap(self, hash_a, hash_b):
        if not (0 <= hash_a < len(self.map) and 0 <= hash_b < len(self.map)):
            raise ValueError(f"swap of hashes {hash_a} and {hash_b} outside the map")
        if self.swap_active is None:
            self.start_swap(hash_a, hash_b)
        elif self.swap_held is None:
            self.swap_held = (hash_a, hash_b)
        else:
            return False
        return True

    def start_swap(self, hash_a, hash_b):
        bin_a = self.map[hash_a]
        bin_b = self.map[hash_b]
        if bin_a == bin_b:
            self.swaps_done += 1
            return
        self.swap_active = (hash_a, hash_b)
        for owner, local in (bin_a, bin_b):
            self.open[(owner, local)] = False
            self.lanes[owner].append((local, None))
        self.check()

    def exchange(self):
        if self.swap_active is None:
            return False
        hash_a, hash_b = self.swap_active
        bin_a = self.map[hash_a]
        bin_b = self.map[hash_b]
        if self.credit[bin_a] != SLOTS or self.credit[bin_b] != SLOTS:
            return False

        self.map[hash_a] = bin_b
        self.map[hash_b] = bin_a
        for target in (bin_a, bin_b):
            self.open[target] = True
            self.generation[target] += 1
        self.swap_active = None
        self.swaps_done += 1

        if self.swap_held is not None:
            held = self.swap_held
            self.swap_held = None
            self.start_swap(*held)
        self.check()
        return True

    # BALANCER

    def end_epoch(self, enable=True, threshold=256):
        load = [0] * SLICES
        for hash_value, count in enumerate(self.arrivals):
            load[self.map[hash_value][0]] += count
        busiest = min(range(SLICES), key=lambda index: (-load[index], index))
        idlest = min(range(SLICES), key=lambda index: (load[index], index))

        proposal = None
        if enable and load[busiest] - load[idlest] > threshold:
            hottest = min(self.hashes_of(busiest), key=lambda h: (-self.arrivals[h], h))
            coldest = min(self.hashes_of(idlest), key=lambda h: (self.arrivals[h], h))
            proposal = (hottest, coldest)
            if self.swap_active is None:
                self.start_swap(hottest, coldest)

        self.arrivals = [0] * len(self.arrivals)
        return proposal

    def hashes_of(self, slice_index):
        return [h for h, (owner, _) in enumerate(self.map) if owner == slice_index]

    # INVARIANTS

    def check(self):
        outstanding = Counter()
        for owner in range(SLICES):
            outstanding.update((owner, local) for local, ray in self.lanes[owner] if ray is not None)
            outstanding.update((owner, local) for local in self.returns[owner])
        for target in self.physical:
            credit = self.credit[target]
            if not 0 <= credit <= SLOTS:
                raise CheckError(f"credit of bin {target} is {credit}")
            held = outstanding[target] + SLOTS - self.store[target].slots.count(None)
            if credit + held != SLOTS:
                raise CheckError(f"bin {target} has credit {credit} and {held} rays or credits in flight")

        in_flight = len(self.spill) + len(self.inputs[REENTRY_PORT])
        if self.spill_fill != in_flight or self.spill_fill > self.spill_size:
            raise CheckError(f"spill occupancy {self.spill_fill}, {in_flight} rays held, size {self.spill_size}")

        closed = {target for target in self.physical if not self.open[target]}
        swapping = {self.map[h] for h in self.swap_active} if self.swap_active else set()
        if closed != swapping:
            raise CheckError(f"closed bins {sorted(closed)} but swap bins {sorted(swapping)}")

        if self.bins_per_slice in (16, 32) and len(set(self.map)) != len(self.map):
            raise CheckError("bin map is no longer a permutation")

    # DRAIN AND FINISH

    def drain(self, limit=1000000):
        for _ in range(limit):
            moved = False
            for port in range(SLICES + 1):
                moved |= self.grant(port)
            for slice_index in range(SLICES):
                moved |= self.receive(slice_index)
                moved |= self.pop(slice_index)
                moved |= self.beat(slice_index)
                moved |= self.return_credit(slice_index)
            moved |= self.exchange()
            moved |= self.reenter()
            if not moved:
                for owner, local in self.physical:
                    moved |= self.expire(owner, local)
            if not moved:
                return
        raise CheckError(f"distributor still busy after {limit} drain steps")

    def finish(self):
        self.drain()
        self.scoreboard.finish()
        if self.swap_active or self.swap_held:
            raise CheckError(f"swap {self.swap_active} did not complete")
        if any(self.inputs) or self.spill or any(self.credit[target] != SLOTS for target in self.physical):
            raise CheckError("distributor not empty after drain")
