"""Transaction-level reference model of the vector tile (``vtc_tile``).

It follows the Interface document and predicts, from the registers, the
control levels and the blocks sent on each west channel, every block that
leaves on each east channel and the register values that a read returns.

Lane arithmetic::

    product(a, b)              exact signed 16 x 16 product
    sat40(x), sat16(x)         clamp to 40 and 16 bits
    round_shift(x, shift)      arithmetic right shift, rounded half up
    accumulate(acc, a, b, kind) -> new 40-bit accumulator
    write_back(acc, shift)     sat16(round_shift(acc, shift))

Encoding::

    Op(kind, srca, srcb, dst, shift, wb).encode() and Op.decode(word)
    Descriptor(count, base, stride, flag).encode(), .decode(word), .addresses()
    pack_vector(elements), unpack_vector(beat, lanes)

A tile::

    tile = Tile(lanes=4)
    tile.cfg_write(PLEN, 16)          # dropped with ERROR bit 0 while running
    tile.start()                      # ctl_run rising
    out = tile.process({0: beats})    # passes that the landed beats allow
    out += tile.stop()                # ctl_stop: passes until nothing is held
    out[channel]                      # EastBlock(source, beats) in order

Beats are ``Beat(data, last)`` with 64-bit data. Every pass is kept in
``tile.passes``, with the vectors whose landing had to wait for the drain
(``held``) and the undrained results that the landing overwrote
(``overwritten``). A pass begins (program and drain) when the one before it
swaps and finishes (landing and swap) when its beats have landed, so a
drained block is predicted as soon as it can leave. Blocks of one source leave in order; blocks of a
pass-through and of the drain on one east channel may interleave at block
boundaries in either order.

The model raises ``AmbiguousCase`` where the Interface document leaves the
outcome to timing (a landing into a vector that the drain names twice, or
two channels writing one vector that the drain protects) and
``UnknownData`` where a read would return store contents that no landing or
write-back has defined (the store is not cleared by reset). Landings from
both channels are taken in lockstep, beat ``i`` of both channels in the
same cycle, which is how a testbench must send them when they share a
vector.
"""

from dataclasses import dataclass

# Kinds
MUL, MAC, HOLD, CLR = range(4)
KIND_NAMES = ("MUL", "MAC", "HOLD", "CLR")

# Register map
PROG = 0x00
PLEN = 0x10
LAND0 = 0x11
LAND1 = 0x12
DRAIN = 0x13
STATUS = 0x14
ERROR = 0x15

# STATUS.state
IDLE, RUNNING, STOPPING, STOPPED = range(4)

VECTORS = 8
PROGRAM_SLOTS = 16
MASK64 = (1 << 64) - 1


class AmbiguousCase(Exception):
    pass


class UnknownData(Exception):
    pass


# Lane arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat40(value):
    return saturate(value, 40)


def sat16(value):
    return saturate(value, 16)


def product(a, b):
    assert -32768 <= a <= 32767 and -32768 <= b <= 32767
    return a * b


def round_shift(value, shift):
    assert 0 <= shift <= 31
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def accumulate(acc, a, b, kind):
    if kind == MUL:
        return product(a, b)
    if kind == MAC:
        return sat40(acc + product(a, b))
    if kind == HOLD:
        return acc
    return 0


def write_back(acc, shift):
    return sat16(round_shift(acc, shift))


# Encoding

@dataclass(frozen=True)
class Op:
    kind: int
    srca: int = 0
    srcb: int = 0
    dst: int = 0
    shift: int = 0
    wb: bool = False

    def encode(self):
        return (self.srca
                | self.srcb << 3
                | self.dst << 6
                | self.shift << 9
                | int(self.wb) << 14
                | self.kind << 15)

    @staticmethod
    def decode(word):
        return Op(kind=word >> 15 & 3,
                  srca=word & 7,
                  srcb=word >> 3 & 7,
                  dst=word >> 6 & 7,
                  shift=word >> 9 & 31,
                  wb=bool(word >> 14 & 1))

    def reads_sources(self):
        return self.kind in (MUL, MAC)

    def __str__(self):
        text = f"{KIND_NAMES[self.kind]} v{self.srca}*v{self.srcb}"
        if self.wb:
            text += f" -> v{self.dst} >>{self.shift}"
        return text


@dataclass(frozen=True)
class Descriptor:
    """LANDk (flag = land) or DRAIN (flag = east channel)."""
    count: int = 0
    base: int = 0
    stride: int = 0
    flag: int = 0

    def encode(self):
        return self.count | self.base << 4 | self.stride << 7 | self.flag << 12

    @staticmethod
    def decode(word):
        return Descriptor(count=word & 15,
                          base=word >> 4 & 7,
                          stride=word >> 7 & 7,
                          flag=word >> 12 & 1)

    @property
    def beats(self):
        return min(self.count, VECTORS)

    def addresses(self):
        return [(self.base + i * self.stride) % VECTORS for i in range(self.beats)]


def unpack_vector(beat, lanes=4):
    return [to_signed(beat >> (16 * i), 16) for i in range(lanes)]


def pack_vector(elements):
    beat = 0
    for i, element in enumerate(elements):
        beat |= (element & 0xFFFF) << (16 * i)
    return beat


@dataclass(frozen=True)
class Beat:
    data: int
    last: bool


@dataclass
class EastBlock:
    source: str          # "pass" or "drain"
    beats: list


@dataclass
class PassRecord:
    compute: int
    program_ran: bool
    landed: tuple        # beats landed on channels 0 and 1
    drained: int
    stopping: bool
    held: frozenset = frozenset()
    overwritten: frozenset = frozenset()


def split_blocks(beats):
    blocks = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            blocks.append(current)
            current = []
    return blocks, current


# Tile

class Tile:
    def __init__(self, lanes=4):
        assert 2 <= lanes <= 4
        self.lanes = lanes
        self.program = [None] * PROGRAM_SLOTS
        self.store = [[[None] * lanes for _ in range(VECTORS)] for _ in range(2)]
        self.pending = {0: [], 1: []}
        self.partial = {0: [], 1: []}
        self.passes = []
        self.reset()

    # Reset and registers

    def reset(self):
        self.plen = 0
        self.land = [Descriptor(), Descriptor()]
        self.drain = Descriptor()
        self.error = 0
        self.acc = [0] * self.lanes
        self.state = IDLE
        self.compute = 0
        self.input_valid = [False, False]
        self.result_valid = [False, False]
        self.swaps = 0
        self.pending = {0: [], 1: []}
        self.partial = {0: [], 1: []}
        self.in_progress = False
        self.program_ran = False
        self.drained = 0
        self.drain_addresses = []
        self.last_written = [set(), set()]

    def forget_store(self):
        """Mark the store unknown, as after a reset that cut a transfer."""
        self.store = [[[None] * self.lanes for _ in range(VECTORS)] for _ in range(2)]

    def configurable(self):
        return self.state in (IDLE, STOPPED)

    def cfg_write(self, address, value):
        if address == ERROR:
            self.error &= ~value & 7
            return
        if address > ERROR or address == STATUS:
            return
        if not self.configurable():
            self.error |= 1
            return
        if address < PLEN:
            self.program[address] = value & 0x1FFFF
        elif address == PLEN:
            self.plen = value & 31
        elif address in (LAND0, LAND1):
            self.land[address - LAND0] = Descriptor.decode(value & 0x1FFF)
        elif address == DRAIN:
            self.drain = Descriptor.decode(value & 0x1FFF)

    def cfg_read(self, address):
        if address < PLEN:
            if self.program[address] is None:
                raise UnknownData(f"PROG{address} was never written")
            return self.program[address]
        if address == PLEN:
            return self.plen
        if address in (LAND0, LAND1):
            return self.land[address - LAND0].encode()
        if address == DRAIN:
            return self.drain.encode()
        if address == STATUS:
            return self.status()
        if address == ERROR:
            return self.error
        return 0

    def status(self):
        stopped = self.state in (IDLE, STOPPED)
        return (self.state
                | self.compute << 2
                | int(self.input_valid[0]) << 3
                | int(self.input_valid[1]) << 4
                | int(self.result_valid[0]) << 5
                | int(self.result_valid[1]) << 6
                | int(stopped) << 7
                | (self.swaps % 256) << 8)

    def configure(self, program, land0=Descriptor(), land1=Descriptor(),
                  drain=Descriptor(), plen=None):
        for slot, op in enumerate(program):
            self.cfg_write(PROG + slot, op.encode() if isinstance(op, Op) else op)
        self.cfg_write(PLEN, len(program) if plen is None else plen)
        self.cfg_write(LAND0, land0.encode())
        self.cfg_write(LAND1, land1.encode())
        self.cfg_write(DRAIN, drain.encode())

    # Control

    def start(self):
        self.state = RUNNING
        self.compute = 0
        self.input_valid = [False, False]
        self.result_valid = [False, False]
        self.swaps = 0
        self.in_progress = False

    def run_level_low(self):
        """ctl_run falling: back to idle, dropping a pass still in progress.

        STATUS keeps the compute buffer, the input-valid and result-valid
        flags and the swap count until the next start, as the tile does.
        """
        assert self.state != IDLE, "ctl_run falls only after a start"
        if self.in_progress and self.program_ran and self.plen:
            raise AmbiguousCase("a dropped program leaves the accumulators to timing")
        self.state = IDLE
        self.in_progress = False

    def landing_channels(self):
        return [k for k in (0, 1) if self.land[k].flag and self.land[k].beats > 0]

    # Streams

    def process(self, west, passes=None):
        """Take beats on the west channels and run the passes they allow.

        A pass begins (program and drain) as soon as the one before it has
        swapped, so its drained block is returned here even though its
        landing still waits for beats. With no landing channel the program
        runs every pass, so the number of passes must be given.
        """
        east = {0: [], 1: []}
        landing = self.landing_channels()
        for channel in (0, 1):
            beats = list(west.get(channel, []))
            if self.land[channel].flag:
                self.pending[channel] += beats
            else:
                blocks, self.partial[channel] = split_blocks(self.partial[channel] + beats)
                east[channel] += [EastBlock("pass", block) for block in blocks]
        if self.state != RUNNING:
            return east
        if not landing:
            for _ in range(passes or 0):
                if not self.in_progress:
                    self._begin_pass(east)
                self._finish_pass(stopping=False)
            return east
        assert passes is None, "passes follow the landed beats"
        while True:
            if not self.in_progress:
                self._begin_pass(east)
            if not all(len(self.pending[k]) >= self.land[k].beats for k in landing):
                break
            self._finish_pass(stopping=False)
        return east

    def stop(self, passes=None):
        """ctl_stop rising: the pass in progress ends, then passes go on
        until neither buffer holds input or results.

        The stop meets a pass that began while the tile was running, so
        with no landing channel that pass still runs the program, and the
        next one only drains it. With ``passes`` given, the stop is cut
        after that many swaps with the next pass begun, for a pass that a
        restart or ``run_level_low`` then drops.
        """
        assert self.state == RUNNING
        east = {0: [], 1: []}
        if not self.in_progress:
            self._begin_pass(east)
        self.state = STOPPING
        swapped = 0
        while True:
            if not self.in_progress:
                self._begin_pass(east)
            if passes is not None and swapped == passes:
                return east
            self._finish_pass(stopping=True)
            swapped += 1
            if not any(self.input_valid) and not any(self.result_valid):
                break
        self.state = STOPPED
        return east

    # One pass

    def _begin_pass(self, east):
        compute = self.compute
        transfer = 1 - compute
        landing = self.landing_channels()

        self.program_ran = self.input_valid[compute] or (not landing and self.state != STOPPING)
        if self.program_ran:
            self._run_program(compute)

        drain_active = self.result_valid[transfer] and self.drain.beats > 0
        drain_addresses = self.drain.addresses() if drain_active else []
        self._check_ordering(landing, drain_addresses, self.last_written[transfer])

        drained = []
        for i, vector in enumerate(drain_addresses):
            elements = self.store[transfer][vector]
            if any(element is None for element in elements):
                raise UnknownData(f"drain of undefined vector {vector} of buffer {transfer}")
            drained.append(Beat(pack_vector(elements), i == len(drain_addresses) - 1))
        if drained:
            east[self.drain.flag].append(EastBlock("drain", drained))
        self.drained = len(drained)
        self.drain_addresses = drain_addresses
        self.in_progress = True

    def _finish_pass(self, stopping):
        compute = self.compute
        transfer = 1 - compute
        take = {}
        for k in self.landing_channels():
            count = self.land[k].beats
            if stopping and not self.pending[k]:
                take[k] = []
                continue
            if len(self.pending[k]) < count:
                raise AmbiguousCase(f"channel {k} stops inside a block")
            take[k] = self.pending[k][:count]
            self.pending[k] = self.pending[k][count:]

        # Beat i of both channels lands in one cycle, channel 1 last
        depth = max([len(beats) for beats in take.values()] + [0])
        for i in range(depth):
            for k in (0, 1):
                if k in take and i < len(take[k]):
                    vector = self.land[k].addresses()[i]
                    self.store[transfer][vector] = unpack_vector(take[k][i].data, self.lanes)
        for k, beats in take.items():
            count = self.land[k].beats
            if beats and any(beat.last != (i == count - 1) for i, beat in enumerate(beats)):
                self.error |= 1 << (k + 1)

        # Only a drain that runs in this pass holds a landing back
        landed = set()
        for k, beats in take.items():
            landed |= set(self.land[k].addresses()[:len(beats)])
        held = landed & set(self.drain_addresses)
        overwritten = (landed & self.last_written[transfer]) - set(self.drain_addresses)

        self.result_valid[compute] = self.program_ran
        self.input_valid[compute] = False
        self.input_valid[transfer] = any(take.values())
        self.result_valid[transfer] = False
        self.last_written[compute] = self.program_writes() if self.program_ran else set()
        self.compute = transfer
        self.swaps += 1
        self.in_progress = False
        self.passes.append(PassRecord(compute, self.program_ran,
                                      tuple(len(take.get(k, [])) for k in (0, 1)),
                                      self.drained, stopping,
                                      frozenset(held), frozenset(overwritten)))

    def _check_ordering(self, landing, drain_addresses, in_flight):
        named_twice = {v for v in drain_addresses if drain_addresses.count(v) > 1}
        landed = {k: set(self.land[k].addresses()) for k in landing}
        for k, vectors in landed.items():
            if vectors & named_twice:
                raise AmbiguousCase(f"channel {k} lands into a vector drained twice")
        if len(landed) == 2 and landed[0] & landed[1]:
            # Lockstep holds only while neither channel waits
            if (set(drain_addresses) | in_flight) & (landed[0] | landed[1]):
                raise AmbiguousCase("both channels write one vector and one of them may wait")

    def program_writes(self):
        count = min(self.plen, PROGRAM_SLOTS)
        return {Op.decode(word).dst for word in self.program[:count] if word is not None and word >> 14 & 1}

    def _run_program(self, buffer):
        count = min(self.plen, PROGRAM_SLOTS)
        for slot in range(count):
            word = self.program[slot]
            if word is None:
                raise UnknownData(f"PROG{slot} was never written")
            self.execute(Op.decode(word), buffer)

    def execute(self, op, buffer):
        for lane in range(self.lanes):
            a = b = 0
            if op.reads_sources():
                a = self.store[buffer][op.srca][lane]
                b = self.store[buffer][op.srcb][lane]
                if a is None or b is None:
                    raise UnknownData(f"{op} reads an undefined element of buffer {buffer}")
            self.acc[lane] = accumulate(self.acc[lane], a, b, op.kind)
            if op.wb:
                self.store[buffer][op.dst][lane] = write_back(self.acc[lane], op.shift)
