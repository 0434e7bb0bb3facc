from dataclasses import dataclass, field
from typing import Iterable, NamedTuple


# SIZES
TILES = 16
LANES = 4
MACS_PER_TILE = 3
ACCUMULATORS = 4
VECTORS_PER_PASS = LANES * MACS_PER_TILE
HALF = TILES // 2
SRAM_DEPTH = 256
PAIRS = 4
DESCRIPTORS = 8
ACC_WIDTH = 40
RESULT_MIN = -32768
RESULT_MAX = 32767

# REGISTERS
WR_CTRL = 0x00
SEQ_CTRL = 0x10
CH_ADDR = 0x11
SMP_ADDR = 0x12
DESC0 = 0x20
NO_REGISTER = 0xFF
READ_SIDE = frozenset([SEQ_CTRL, CH_ADDR, SMP_ADDR] + [DESC0 + d for d in range(DESCRIPTORS)])
RESET_VALUES = {WR_CTRL: 0x010000, SEQ_CTRL: 0, CH_ADDR: 0x000400, SMP_ADDR: 0x010400}
RESET_VALUES.update({DESC0 + d: 0 for d in range(DESCRIPTORS)})
START_BIT = 1 << 23

# FIELD CODES
TARGET_CHANNEL = 0
TARGET_SAMPLES = 1
TARGET_DIRECT = 2
TARGET_DISCARD = 3
CH0, CH1, SMP0, SMP1 = range(PAIRS)
OP_GRAM = 0
OP_MATCHED = 1

# RESULT ORDER
WEST_ORDER = (0, 3, 5, 6, 8, 11, 13, 14)
EAST_ORDER = (1, 2, 4, 7, 9, 10, 12, 15)


class StreamError(Exception):
    pass


class UndefinedRead(StreamError):
    pass


class OrderHazard(StreamError):
    pass


class InBeat(NamedTuple):
    data: int
    last: bool = False
    user: bool = False
    mark: bool = False


class OutBeat(NamedTuple):
    data: int
    last: bool


# LANE PACKING

def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_lane(i: int, q: int) -> int:
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_lane(word: int) -> tuple[int, int]:
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_beat(values: Iterable[tuple[int, int]]) -> int:
    data = 0
    for j, (i, q) in enumerate(values):
        data |= pack_lane(i, q) << (32 * j)
    return data


def beat_values(data: int) -> list[tuple[int, int]]:
    return [unpack_lane(data >> (32 * j)) for j in range(LANES)]


# ARITHMETIC

def product(own, data, conj_own=False, conj_data=False, swap_data=False, neg=False):
    own_i, own_q = own
    if conj_own:
        own_q = -own_q
    data_i, data_q = data
    if swap_data:
        data_i, data_q = data_q, data_i
    if conj_data:
        data_q = -data_q
    real = own_i * data_i - own_q * data_q
    imag = own_i * data_q + own_q * data_i
    if neg:
        return -real, -imag
    return real, imag


def round_saturate(value: int, shift: int) -> int:
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(RESULT_MIN, min(RESULT_MAX, value))


def symmetric(data: int) -> int:
    """Output beat from release 1.3: each 16-bit part that would leave as 0x8000 leaves as 0x8001."""
    for part in range(2 * LANES):
        if (data >> (16 * part)) & 0xFFFF == 0x8000:
            data |= 1 << (16 * part)
    return data


# DESCRIPTORS

@dataclass(frozen=True)
class Descriptor:
    op: int = OP_GRAM
    ants: int = 64
    shift: int = 0
    release_h: bool = True
    release_y: bool = False
    passes: int = 1
    conj_own: bool = True
    conj_data: bool = False
    swap_data: bool = False
    neg: bool = False

    def encode(self) -> int:
        if not 1 <= self.ants <= 64 or not 1 <= self.passes <= 16 or not 0 <= self.shift <= 31:
            raise ValueError(f"descriptor out of range: {self}")
        return (self.op
                | (self.ants - 1) << 1
                | self.shift << 7
                | int(self.release_h) << 12
                | int(self.release_y) << 13
                | (self.passes - 1) << 14
                | int(self.conj_own) << 18
                | int(self.conj_data) << 19
                | int(self.swap_data) << 20
                | int(self.neg) << 21)

    @classmethod
    def decode(cls, value: int) -> "Descriptor":
        return cls(op=value & 1,
                   ants=((value >> 1) & 0x3F) + 1,
                   shift=(value >> 7) & 0x1F,
                   release_h=bool(value >> 12 & 1),
                   release_y=bool(value >> 13 & 1),
                   passes=((value >> 14) & 0xF) + 1,
                   conj_own=bool(value >> 18 & 1),
                   conj_data=bool(value >> 19 & 1),
                   swap_data=bool(value >> 20 & 1),
                   neg=bool(value >> 21 & 1))

    def operand_bits(self) -> dict:
        return dict(conj_own=self.conj_own, conj_data=self.conj_data,
                    swap_data=self.swap_data, neg=self.neg)


def wr_ctrl_value(target=TARGET_CHANNEL, pair=0, base=0, stride=1) -> int:
    return (target & 3) | (pair & 3) << 2 | (base & 0xFF) << 8 | (stride & 0xFF) << 16


def seq_ctrl_value(descriptors=1, repeats=1, start=True) -> int:
    if not 1 <= descriptors <= DESCRIPTORS or not 1 <= repeats <= 256:
        raise ValueError("sequence length out of range")
    return (descriptors - 1) | (repeats - 1) << 3 | (START_BIT if start else 0)


def ch_addr_value(base=0, stride=4) -> int:
    return (base & 0xFF) | (stride & 0xFF) << 8


def smp_addr_value(base=0, kstride=4, gstride=1) -> int:
    return (base & 0xFF) | (kstride & 0xFF) << 8 | (gstride & 0xFF) << 16


# STREAM BUILDERS

def config_packet(writes: Iterable[tuple[int, int]]) -> list[InBeat]:
    lanes = [((register & 0xFF) << 24) | (value & 0xFFFFFF) for register, value in writes]
    if not lanes:
        raise ValueError("a configuration packet needs at least one write")
    while len(lanes) % LANES:
        lanes.append(NO_REGISTER << 24)
    beats = []
    for first in range(0, len(lanes), LANES):
        data = 0
        for j in range(LANES):
            data |= lanes[first + j] << (32 * j)
        beats.append(InBeat(data, last=first + LANES == len(lanes), user=first == 0))
    return beats


def sequence_writes(descriptors: list[Descriptor], repeats=1, ch_base=0, ch_stride=4,
                    smp_base=0, smp_kstride=4, smp_gstride=1) -> list[tuple[int, int]]:
    writes = [(CH_ADDR, ch_addr_value(ch_base, ch_stride)),
              (SMP_ADDR, smp_addr_value(smp_base, smp_kstride, smp_gstride))]
    writes += [(DESC0 + d, descriptor.encode()) for d, descriptor in enumerate(descriptors)]
    writes.append((SEQ_CTRL, seq_ctrl_value(len(descriptors), repeats)))
    return writes


def channel_image(matrix, base=0, stride=4) -> dict[int, int]:
    image = {}
    for k, row in enumerate(matrix):
        if len(row) != TILES:
            raise ValueError("a channel row holds 16 users")
        for group in range(LANES):
            address = (base + k * stride + group) % SRAM_DEPTH
            if address in image:
                raise ValueError(f"channel layout overlaps at address {address}")
            image[address] = pack_beat(row[4 * group:4 * group + 4])
    return image


def sample_image(vectors, base=0, kstride=4, gstride=1) -> dict[int, int]:
    """vectors[v][k]: sample of vector v at antenna k; the count of vectors is a multiple of 4."""
    if len(vectors) % LANES:
        raise ValueError("sample vectors come in groups of four")
    ants = len(vectors[0])
    image = {}
    for group in range(len(vectors) // LANES):
        for k in range(ants):
            address = (base + k * kstride + group * gstride) % SRAM_DEPTH
            if address in image:
                raise ValueError(f"sample layout overlaps at address {address}")
            image[address] = pack_beat(vectors[4 * group + j][k] for j in range(LANES))
    return image


def data_packet(image: dict[int, int], wr_base=0, wr_stride=1) -> list[InBeat]:
    """Beats that leave the image in a pair under WR_CTRL base and stride; gaps carry zero."""
    first_beat = {}
    for b in range(SRAM_DEPTH):
        first_beat.setdefault((wr_base + b * wr_stride) % SRAM_DEPTH, b)
    missing = [address for address in image if address not in first_beat]
    if missing:
        raise ValueError(f"stride {wr_stride} never reaches address {missing[0]}")
    length = max(first_beat[address] for address in image) + 1
    return [InBeat(image.get((wr_base + b * wr_stride) % SRAM_DEPTH, 0), last=b == length - 1)
            for b in range(length)]


def channel_packet(matrix, ch_base=0, ch_stride=4, wr_base=0, wr_stride=1) -> list[InBeat]:
    return data_packet(channel_image(matrix, ch_base, ch_stride), wr_base, wr_stride)


def sample_packet(vectors, smp_base=0, smp_kstride=4, smp_gstride=1, wr_base=0, wr_stride=1) -> list[InBeat]:
    return data_packet(sample_image(vectors, smp_base, smp_kstride, smp_gstride), wr_base, wr_stride)


def raw_packet(words: list[int]) -> list[InBeat]:
    return [InBeat(word, last=b == len(words) - 1) for b, word in enumerate(words)]


# MODEL

@dataclass
class Block:
    descriptor: Descriptor
    channel_pair: int
    sample_pair: int | None
    words: list[int] = field(default_factory=list)
    raw: list[tuple[int, int]] = field(default_factory=list)
    places: list[tuple[int, int, int, int]] = field(default_factory=list)


@dataclass
class _Sequence:
    serial: int
    descriptors: list[Descriptor]
    repeats: int
    ch_base: int
    ch_stride: int
    smp_base: int
    smp_kstride: int
    smp_gstride: int
    position: int = 0
    repeat: int = 0


@dataclass
class _Run:
    serial: int
    reads: set


class VdspModel:
    def __init__(self, macs_per_tile: int = MACS_PER_TILE, strict: bool = True):
        if macs_per_tile != MACS_PER_TILE:
            raise ValueError(f"MACS_PER_TILE is {MACS_PER_TILE}")
        self.strict = strict
        self.sram: list[list[int | None]] = [[None] * SRAM_DEPTH for _ in range(PAIRS)]
        self.output: list[OutBeat] = []
        self.blocks: list[Block] = []
        self.read_addresses: list[set[int]] = [set() for _ in range(PAIRS)]
        self.reset()

    # RESET
    def reset(self) -> None:
        self.wr_ctrl = RESET_VALUES[WR_CTRL]
        self.shadow = {register: RESET_VALUES[register] for register in READ_SIDE}
        self.armed = False
        self.serial = 0
        self.active: _Sequence | None = None
        self.loaded = [False] * PAIRS
        self.write_pointer = [0, 0]
        self.read_pointer = [0, 0]
        self.in_packet = False
        self.packet_config = False
        self.packet_target = TARGET_CHANNEL
        self.packet_pair = 0
        self.packet_base = 0
        self.packet_stride = 1
        self.packet_beat = 0
        self.stalled = False
        self.accepted = 0
        self.runs: list[_Run] = []
        self.fence = -1
        self.released_by: list[int | None] = [None] * PAIRS

    def idle(self) -> bool:
        return not (self.stalled or self.in_packet or self.armed or self.active)

    # INPUT STREAM
    def run(self, beats: Iterable[InBeat]) -> list[OutBeat]:
        for beat in beats:
            if not self.push(beat):
                break
        return self.output

    def push(self, beat: InBeat) -> bool:
        if self.stalled:
            return False
        if not self.in_packet:
            self._open_packet(bool(beat.user))
        accepted = self._config_beat(beat.data) if self.packet_config else self._data_beat(beat)
        if not accepted:
            self.stalled = True
            return False
        self.accepted += 1
        self.packet_beat += 1
        self.in_packet = not beat.last
        self._advance()
        return True

    def _open_packet(self, config: bool) -> None:
        self.packet_config = config
        self.packet_beat = 0
        self.packet_target = self.wr_ctrl & 3
        self.packet_pair = (self.wr_ctrl >> 2) & 3
        self.packet_base = (self.wr_ctrl >> 8) & 0xFF
        self.packet_stride = (self.wr_ctrl >> 16) & 0xFF

    def _config_beat(self, data: int) -> bool:
        writes = [((data >> (32 * j + 24)) & 0xFF, (data >> (32 * j)) & 0xFFFFFF) for j in range(LANES)]
        if any(register in READ_SIDE for register, _ in writes):
            if self.armed:
                self._advance()
                if self.armed:
                    return False
            self._fence_earlier_sequences()

        start = False
        for register, value in writes:
            if register == WR_CTRL:
                self.wr_ctrl = value
            elif register == SEQ_CTRL:
                self.shadow[SEQ_CTRL] = value & ~START_BIT
                start = start or bool(value & START_BIT)
            elif register in READ_SIDE:
                self.shadow[register] = value

        # The armed shadow holds every lane of the beat that set the start bit.
        if start:
            self.armed = True
            self.serial += 1
        return True

    def _data_beat(self, beat: InBeat) -> bool:
        target = self.packet_target
        if target == TARGET_DISCARD:
            return True

        if target in (TARGET_CHANNEL, TARGET_SAMPLES):
            if self.packet_beat == 0:
                pair = 2 * target + self.write_pointer[target]
                if self.loaded[pair]:
                    self._advance()
                    if self.loaded[pair]:
                        return False
                if self.released_by[pair] is not None:
                    self.fence = max(self.fence, self.released_by[pair])
                self.packet_pair = pair
        address = (self.packet_base + self.packet_beat * self.packet_stride) % SRAM_DEPTH
        self._write(self.packet_pair, address, beat.data)

        if target in (TARGET_CHANNEL, TARGET_SAMPLES) and beat.last:
            self.loaded[self.packet_pair] = True
            self.write_pointer[target] ^= 1
        return True

    def _write(self, pair: int, address: int, data: int) -> None:
        # Descriptors run here as soon as their buffers allow, earlier than in the design. Reject
        # a write to a word that such a run reads unless a waiting beat orders the two.
        if self.strict:
            for index in range(self.fence + 1, len(self.runs)):
                if (pair, address) in self.runs[index].reads:
                    raise OrderHazard(
                        f"beat {self.accepted} writes pair {pair} address {address}, which a "
                        f"descriptor run not yet ordered before it reads")
        self.sram[pair][address] = data & ((1 << 128) - 1)

    def _fence_earlier_sequences(self) -> None:
        # Once a read-side beat goes ahead, every sequence armed before the latest has ended.
        for index in range(self.fence + 1, len(self.runs)):
            if self.runs[index].serial >= self.serial:
                break
            self.fence = index

    # SEQUENCER
    def _advance(self) -> None:
        while True:
            if self.active is None:
                if not self.armed:
                    return
                self.active = self._copy_shadow()
                self.armed = False
            sequence = self.active
            descriptor = sequence.descriptors[sequence.position]
            channel_pair = CH0 + self.read_pointer[0]
            sample_pair = SMP0 + self.read_pointer[1]
            if not self.loaded[channel_pair]:
                return
            if descriptor.op == OP_MATCHED and not self.loaded[sample_pair]:
                return

            self._execute(sequence, descriptor, channel_pair, sample_pair)

            if descriptor.release_h:
                self.loaded[channel_pair] = False
                self.released_by[channel_pair] = len(self.runs) - 1
                self.read_pointer[0] ^= 1
            if descriptor.op == OP_MATCHED and descriptor.release_y:
                self.loaded[sample_pair] = False
                self.released_by[sample_pair] = len(self.runs) - 1
                self.read_pointer[1] ^= 1

            sequence.position += 1
            if sequence.position == len(sequence.descriptors):
                sequence.position = 0
                sequence.repeat += 1
                if sequence.repeat == sequence.repeats:
                    self.active = None

    def _copy_shadow(self) -> _Sequence:
        control = self.shadow[SEQ_CTRL]
        count = (control & 7) + 1
        ch_addr = self.shadow[CH_ADDR]
        smp_addr = self.shadow[SMP_ADDR]
        return _Sequence(serial=self.serial,
                         descriptors=[Descriptor.decode(self.shadow[DESC0 + d]) for d in range(count)],
                         repeats=((control >> 3) & 0xFF) + 1,
                         ch_base=ch_addr & 0xFF, ch_stride=(ch_addr >> 8) & 0xFF,
                         smp_base=smp_addr & 0xFF, smp_kstride=(smp_addr >> 8) & 0xFF,
                         smp_gstride=(smp_addr >> 16) & 0xFF)

    # DESCRIPTOR RUN
    def _execute(self, sequence: _Sequence, descriptor: Descriptor, channel_pair: int, sample_pair: int) -> None:
        run = _Run(serial=sequence.serial, reads=set())
        self.runs.append(run)

        def read(pair: int, address: int) -> list[tuple[int, int]]:
            address %= SRAM_DEPTH
            run.reads.add((pair, address))
            self.read_addresses[pair].add(address)
            word = self.sram[pair][address]
            if word is None:
                raise UndefinedRead(f"descriptor reads pair {pair} address {address}, never written")
            return beat_values(word)

        ants = descriptor.ants
        channel = []
        for k in range(ants):
            row = []
            for group in range(LANES):
                row += read(channel_pair, sequence.ch_base + k * sequence.ch_stride + group)
            channel.append(row)

        bits = descriptor.operand_bits()
        if descriptor.op == OP_GRAM:
            groups = [[gram_tile(tile, channel, bits) for tile in range(TILES)]]
        else:
            samples = []
            for group in range(3 * descriptor.passes):
                samples.append([read(sample_pair, sequence.smp_base + k * sequence.smp_kstride
                                     + group * sequence.smp_gstride) for k in range(ants)])
            groups = [[matched_tile(tile, n, channel, samples, bits) for tile in range(TILES)]
                      for n in range(descriptor.passes)]

        block = Block(descriptor, channel_pair, sample_pair if descriptor.op == OP_MATCHED else None)
        for group_index, group in enumerate(groups):
            for tile, first, second, (real, imag) in readout_order(group):
                block.raw.append((real, imag))
                block.places.append((group_index, tile, first, second))
                block.words.append(pack_lane(round_saturate(real, descriptor.shift),
                                             round_saturate(imag, descriptor.shift)))
        self.blocks.append(block)

        beats = len(block.words) // LANES
        for b in range(beats):
            data = 0
            for j in range(LANES):
                data |= block.words[LANES * b + j] << (32 * j)
            self.output.append(OutBeat(symmetric(data), last=b == beats - 1))


# TILE SCHEDULE

def _accumulate(total, part):
    return to_signed(total[0] + part[0], ACC_WIDTH), to_signed(total[1] + part[1], ACC_WIDTH)


def gram_tile(tile: int, channel, bits: dict) -> list:
    """Kept values of one tile in buffer order, each as (tile, row, column, value)."""
    users = [(tile + d) % TILES for d in range(2 * ACCUMULATORS)]
    accumulators = [[(0, 0)] * ACCUMULATORS for _ in range(MACS_PER_TILE)]
    for row in channel:
        bank = [None] * (2 * LANES)
        for user in range(TILES):
            distance = (user - tile) % TILES
            if distance < 2 * LANES:
                bank[LANES * (distance // LANES) + user % LANES] = row[user]
        own_a = row[tile]
        own_b = row[(tile + HALF) % TILES]

        for c in range(ACCUMULATORS):
            j = (tile + c) % LANES
            # A wrapped pair's row is the bank value, so the roles exchange to keep G[row][column].
            operands = ((own_a, bank[j], tile + c >= TILES),
                        (own_b, bank[j], True),
                        (own_a, bank[LANES + j], tile + LANES + c >= TILES))
            for mac, (own, data, exchange) in enumerate(operands):
                part = product(data, own, **bits) if exchange else product(own, data, **bits)
                accumulators[mac][c] = _accumulate(accumulators[mac][c], part)

    def pair(mac, c, other):
        row, column = sorted((tile, other))
        return tile, row, column, accumulators[mac][c]

    kept = []
    for c in range(ACCUMULATORS):
        kept.append(pair(0, c, users[c]))
        if c == 0 and tile < HALF:
            kept.append(pair(1, 0, tile + HALF))
        kept.append(pair(2, c, users[LANES + c]))
    return kept


def matched_tile(tile: int, n: int, channel, samples, bits: dict) -> list:
    """Kept values of one tile for pass n, in buffer order; samples[g][k] holds group g at antenna k."""
    own_users = (tile, (tile + HALF) % TILES)
    low_group = 0 if tile < HALF else 2
    port_groups = (3 * n + low_group, 3 * n + 1)
    accumulators = [[(0, 0)] * ACCUMULATORS for _ in range(MACS_PER_TILE)]
    for k, row in enumerate(channel):
        own_a, own_b = row[own_users[0]], row[own_users[1]]
        port0, port1 = samples[port_groups[0]][k], samples[port_groups[1]][k]
        for c in range(ACCUMULATORS):
            operands = ((own_a, port0[c]), (own_b, port0[c]), (own_a, port1[c]))
            for mac, (own, data) in enumerate(operands):
                accumulators[mac][c] = _accumulate(accumulators[mac][c], product(own, data, **bits))

    kept = []
    for c in range(ACCUMULATORS):
        kept.append((tile, own_users[0], 4 * port_groups[0] + c, accumulators[0][c]))
        kept.append((tile, own_users[1], 4 * port_groups[0] + c, accumulators[1][c]))
        kept.append((tile, own_users[0], 4 * port_groups[1] + c, accumulators[2][c]))
    return kept


def readout_order(group: list[list]) -> list:
    """Interleaves the two spine walks of one group; group[t] lists tile t's values in buffer order."""
    def walk(tiles):
        chunks = []
        for tile in tiles:
            values = group[tile]
            chunks += [values[i:i + 2] for i in range(0, len(values), 2)]
        return chunks

    west = walk(WEST_ORDER)
    east = walk(EAST_ORDER)
    order = []
    for step in range(max(len(west), len(east))):
        if step < len(west):
            order += west[step]
        if step < len(east):
            order += east[step]
    return order


def expected_output(beats: Iterable[InBeat], macs_per_tile: int = MACS_PER_TILE,
                    strict: bool = True) -> list[OutBeat]:
    return VdspModel(macs_per_tile, strict).run(beats)
