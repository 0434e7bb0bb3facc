import math
import random
from fractions import Fraction

import pytest

import vdsp_model as vm


# INDEPENDENT ARITHMETIC

def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj(x):
    return (x[0], -x[1])


def swap(x):
    return (x[1], x[0])


def reference_product(own, data, conj_own=False, conj_data=False, swap_data=False, neg=False):
    left = conj(own) if conj_own else own
    right = swap(data) if swap_data else data
    right = conj(right) if conj_data else right
    real, imag = cmul(left, right)
    return (-real, -imag) if neg else (real, imag)


def reference_round(value, shift):
    rounded = math.floor(Fraction(value, 2 ** shift) + Fraction(1, 2)) if shift else value
    return min(32767, max(-32768, rounded))


def reference_word(value, shift, low=-32767):
    # From release 1.3 an output part lies in -32767..32767: -32768 leaves as
    # -32767. A block's words ahead of the output keep -32768 (low=-32768).
    real = max(low, reference_round(value[0], shift)) % 65536
    imag = max(low, reference_round(value[1], shift)) % 65536
    return real + 65536 * imag


def reference_gram(matrix, **bits):
    gram = [[(0, 0)] * 16 for _ in range(16)]
    for row in range(16):
        for column in range(16):
            total = (0, 0)
            for k in range(len(matrix)):
                part = reference_product(matrix[k][row], matrix[k][column], **bits)
                total = (total[0] + part[0], total[1] + part[1])
            gram[row][column] = total
    return gram


def reference_matched(matrix, vectors, **bits):
    return [[_sum_over_antennas(matrix, vectors, user, vector, bits) for user in range(16)]
            for vector in range(len(vectors))]


def _sum_over_antennas(matrix, vectors, user, vector, bits):
    real = imag = 0
    for k in range(len(matrix)):
        part = reference_product(matrix[k][user], vectors[vector][k], **bits)
        real += part[0]
        imag += part[1]
    return (real, imag)


# INDEPENDENT READOUT ORDER

def spine_steps(queues, order):
    """Lists the values one spine reads in successive steps, walking tiles with queued values."""
    steps = []
    for tile in order:
        queue = list(queues[tile])
        while queue:
            steps.append(queue[:2])
            del queue[:2]
    return steps


def reference_stream(queues):
    west = spine_steps(queues, (0, 3, 5, 6, 8, 11, 13, 14))
    east = spine_steps(queues, (1, 2, 4, 7, 9, 10, 12, 15))
    stream = []
    while west or east:
        if west:
            stream += west.pop(0)
        if east:
            stream += east.pop(0)
    return stream


def upper(a, b):
    return (min(a % 16, b % 16), max(a % 16, b % 16))


def gram_queue(tile):
    queue = [upper(tile, tile)]
    if tile < 8:
        queue.append((tile, tile + 8))
    queue.append(upper(tile, tile + 4))
    for c in range(1, 4):
        queue += [upper(tile, tile + c), upper(tile, tile + 4 + c)]
    return queue


def gram_groups():
    return [{tile: gram_queue(tile) for tile in range(16)}]


def matched_queue(tile, n):
    own_a, own_b = (tile, tile + 8) if tile < 8 else (tile, tile - 8)
    first = 12 * n + (0 if tile < 8 else 8)
    queue = []
    for c in range(4):
        queue += [(own_a, first + c), (own_b, first + c), (own_a, 12 * n + 4 + c)]
    return queue


def matched_groups(passes):
    return [{tile: matched_queue(tile, n) for tile in range(16)} for n in range(passes)]


def kept(block, row, column):
    values = [value for (_, _, first, second), value in zip(block.places, block.raw)
              if (first, second) == (row, column)]
    assert len(values) == 1
    return values[0]


def words_of(beats):
    return [(beat.data >> (32 * j)) & 0xFFFFFFFF for beat in beats for j in range(4)]


def random_matrix(rng, ants, low=-32768, high=32767):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(16)] for _ in range(ants)]


def random_vectors(rng, count, ants, low=-32768, high=32767):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(ants)] for _ in range(count)]


def gram_stream(matrix, descriptor, ch_base=0, ch_stride=4):
    stream = vm.config_packet(vm.sequence_writes([descriptor], ch_base=ch_base, ch_stride=ch_stride))
    stream += vm.channel_packet(matrix, ch_base, ch_stride)
    return stream


def matched_stream(matrix, vectors, descriptor, kstride=4, gstride=1, smp_base=0):
    stream = vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_CHANNEL))]
                              + vm.sequence_writes([descriptor], smp_base=smp_base,
                                                   smp_kstride=kstride, smp_gstride=gstride))
    stream += vm.channel_packet(matrix)
    stream += vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_SAMPLES))])
    stream += vm.sample_packet(vectors, smp_base, kstride, gstride)
    return stream


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (1, 1, 1),
    (6, 2, 2), (-6, 2, -1), (-2, 2, 0), (2, 2, 1), (-10, 2, -2), (10, 2, 3),
    (40000, 0, 32767), (-40000, 0, -32768), (32767, 0, 32767), (-32768, 0, -32768),
    (32768, 0, 32767), (-32769, 0, -32768), (65535, 1, 32767), (-65536, 1, -32768),
    (-65537, 1, -32768), (65533, 1, 32767), (-65535, 1, -32767),
    (1 << 30, 31, 1), (-(1 << 30), 31, 0), ((1 << 30) - 1, 31, 0), (-(1 << 30) - 1, 31, -1),
    ((1 << 39) - 1, 31, 256), (-(1 << 39), 31, -256),
])
def test_round_saturate_table(value, shift, expected):
    assert vm.round_saturate(value, shift) == expected
    assert reference_round(value, shift) == expected


def test_round_saturate_random():
    rng = random.Random(11)
    for _ in range(20000):
        shift = rng.randint(0, 31)
        value = rng.randint(-(1 << 39), (1 << 39) - 1)
        if rng.random() < 0.3 and shift:
            value = (value >> shift << shift) + (1 << (shift - 1))
        assert vm.round_saturate(value, shift) == reference_round(value, shift)


def test_lane_packing():
    assert vm.pack_lane(-1, 0) == 0x0000FFFF
    assert vm.pack_lane(0, -32768) == 0x80000000
    assert vm.pack_lane(32767, 1) == 0x00017FFF
    assert vm.unpack_lane(0x80007FFF) == (32767, -32768)
    assert vm.pack_beat([(1, 2), (3, 4), (5, 6), (-7, -8)]) == 0xFFF8FFF9_00060005_00040003_00020001


# OPERAND BITS

def test_products_all_operand_bits():
    rng = random.Random(3)
    corners = [-32768, -32767, -1, 0, 1, 32767]
    for _ in range(3000):
        own = (rng.choice(corners + [rng.randint(-32768, 32767)]), rng.randint(-32768, 32767))
        data = (rng.randint(-32768, 32767), rng.choice(corners))
        for flags in range(16):
            bits = dict(conj_own=bool(flags & 1), conj_data=bool(flags & 2),
                        swap_data=bool(flags & 4), neg=bool(flags & 8))
            assert vm.product(own, data, **bits) == reference_product(own, data, **bits)


def test_product_examples():
    assert vm.product((1, 2), (3, 4)) == (-5, 10)
    assert vm.product((1, 2), (3, 4), conj_own=True) == (11, -2)
    assert vm.product((1, 2), (3, 4), swap_data=True) == (-2, 11)
    assert vm.product((1, 2), (3, 4), swap_data=True, conj_data=True) == (10, 5)
    assert vm.product((1, 2), (3, 4), neg=True) == (5, -10)
    assert vm.product((-32768, -32768), (-32768, 32767), conj_own=True) == (32768, -(1 << 31) + 32768)


def test_descriptor_fields():
    descriptor = vm.Descriptor(op=1, ants=64, shift=31, release_h=True, release_y=True, passes=16,
                               conj_own=True, conj_data=True, swap_data=True, neg=True)
    assert descriptor.encode() == 0x3FFFFF
    assert vm.Descriptor.decode(0x3FFFFF) == descriptor
    assert vm.Descriptor.decode(0xC00000 | 0x3FFFFF) == descriptor
    assert vm.Descriptor(op=0, ants=1, shift=0, release_h=False, conj_own=False).encode() == 0
    assert vm.Descriptor(op=0, ants=5, shift=3, release_h=True, conj_own=True).encode() == \
        (4 << 1) | (3 << 7) | (1 << 12) | (1 << 18)


# GRAM MATRIX

def test_gram_block_against_direct_sum():
    rng = random.Random(5)
    matrix = random_matrix(rng, 64)
    descriptor = vm.Descriptor(ants=64, shift=22)
    out = vm.expected_output(gram_stream(matrix, descriptor))

    gram = reference_gram(matrix, conj_own=True)
    expected = [reference_word(gram[row][column], 22)
                for group in gram_groups() for row, column in reference_stream(group)]
    assert len(expected) == 136
    assert len(out) == 34
    assert [beat.last for beat in out] == [False] * 33 + [True]
    assert words_of(out) == expected


def test_gram_first_beats_by_hand():
    rng = random.Random(6)
    matrix = random_matrix(rng, 9, -300, 300)
    out = words_of(vm.expected_output(gram_stream(matrix, vm.Descriptor(ants=9, shift=0))))
    gram = reference_gram(matrix, conj_own=True)
    word = lambda row, column: reference_word(gram[row][column], 0)

    # Steps 0 to 4 walk west tile 0 and east tile 1, nine values each, the last step one value a spine.
    assert out[0:4] == [word(0, 0), word(0, 8), word(1, 1), word(1, 9)]
    assert out[4:8] == [word(0, 4), word(0, 1), word(1, 5), word(1, 2)]
    assert out[16:20] == [word(0, 7), word(1, 8), word(3, 3), word(3, 11)]
    assert out[20:22] == [word(2, 2), word(2, 10)]
    # Tiles 14 and 15 end with wrapped pairs, whose row is the lower user.
    assert out[-8:] == [word(0, 14), word(4, 14), word(1, 15), word(5, 15),
                        word(1, 14), word(5, 14), word(2, 15), word(6, 15)]


def test_gram_keeps_each_value_once():
    rng = random.Random(8)
    matrix = random_matrix(rng, 3)
    model = vm.VdspModel()
    model.run(gram_stream(matrix, vm.Descriptor(ants=3, shift=16)))
    places = model.blocks[0].places
    assert len(places) == 136
    assert {group for group, _, _, _ in places} == {0}
    assert {(row, column) for _, _, row, column in places} == {(i, c) for i in range(16) for c in range(i, 16)}
    counts = [sum(1 for _, tile, _, _ in places if tile == t) for t in range(16)]
    assert counts == [9] * 8 + [8] * 8
    for _, tile, row, column in places:
        assert tile in (row, column)
        other = column if tile == row else row
        assert (other - tile) % 16 <= 8


def test_gram_tile_buffer_order_with_wrap():
    rng = random.Random(12)
    matrix = random_matrix(rng, 5)
    model = vm.VdspModel()
    model.run(gram_stream(matrix, vm.Descriptor(ants=5, shift=0)))
    buffers = {tile: [] for tile in range(16)}
    for _, tile, row, column in model.blocks[0].places:
        buffers[tile].append((row, column))
    assert buffers[0] == [(0, 0), (0, 8), (0, 4), (0, 1), (0, 5), (0, 2), (0, 6), (0, 3), (0, 7)]
    assert buffers[7] == [(7, 7), (7, 15), (7, 11), (7, 8), (7, 12), (7, 9), (7, 13), (7, 10), (7, 14)]
    assert buffers[13] == [(13, 13), (1, 13), (13, 14), (2, 13), (13, 15), (3, 13), (0, 13), (4, 13)]
    assert buffers[8] == [(8, 8), (8, 12), (8, 9), (8, 13), (8, 10), (8, 14), (8, 11), (8, 15)]


def test_only_three_macs_per_tile():
    for macs in (1, 2, 4):
        with pytest.raises(ValueError):
            vm.VdspModel(macs_per_tile=macs)
    assert vm.VdspModel(macs_per_tile=3).idle()


@pytest.mark.parametrize("flags", range(16))
def test_gram_operand_bits(flags):
    rng = random.Random(100 + flags)
    bits = dict(conj_own=bool(flags & 1), conj_data=bool(flags & 2),
                swap_data=bool(flags & 4), neg=bool(flags & 8))
    matrix = random_matrix(rng, 7)
    model = vm.VdspModel()
    out = model.run(gram_stream(matrix, vm.Descriptor(ants=7, shift=17, **bits), ch_base=200, ch_stride=9))
    gram = reference_gram(matrix, **bits)
    expected = [reference_word(gram[row][column], 17)
                for group in gram_groups() for row, column in reference_stream(group)]
    assert words_of(out) == expected

    # Unrounded wrapped pairs of tile 13 (users 13 to 20) and the distance-8 pairs.
    block = model.blocks[0]
    wrapped = [(1, 13), (2, 13), (3, 13), (0, 13), (4, 13), (5, 13), (6, 13)]
    for row, column in wrapped + [(t, t + 8) for t in range(8)]:
        assert kept(block, row, column) == gram[row][column]


def test_gram_saturates_both_ways():
    matrix = [[(-32768, -32768)] * 8 + [(32767, 32767)] * 8 for _ in range(64)]
    positive = words_of(vm.expected_output(gram_stream(matrix, vm.Descriptor(ants=64, shift=0))))
    negative = words_of(vm.expected_output(gram_stream(matrix, vm.Descriptor(ants=64, shift=0, neg=True))))
    gram = reference_gram(matrix, conj_own=True)
    assert gram[0][15][0] == -64 * 2 * 32768 * 32767
    assert positive[0] == 0x00007FFF
    assert negative[0] == 0x00008001
    assert positive[1] == 0x00008001
    assert negative[1] == 0x00007FFF
    assert {word & 0xFFFF for word in positive} == {0x7FFF, 0x8001}


# MATCHED FILTER

@pytest.mark.parametrize("ants, passes", [(17, 2), (1, 16), (3, 4), (64, 1), (5, 3)])
def test_matched_filter_against_direct_sum(ants, passes):
    rng = random.Random(ants * 100 + passes)
    matrix = random_matrix(rng, ants)
    count = 12 * passes
    vectors = random_vectors(rng, count, ants)
    kstride, gstride = (count // 4, 1) if passes % 2 == 0 else (1, ants)
    descriptor = vm.Descriptor(op=vm.OP_MATCHED, ants=ants, passes=passes, shift=18,
                               release_h=True, release_y=True)
    out = vm.expected_output(matched_stream(matrix, vectors, descriptor, kstride, gstride, smp_base=77))

    z = reference_matched(matrix, vectors, conj_own=True)
    expected = [reference_word(z[vector][user], 18)
                for group in matched_groups(passes) for user, vector in reference_stream(group)]
    assert len(expected) == 192 * passes
    assert len(out) == 48 * passes
    assert words_of(out) == expected
    assert sum(beat.last for beat in out) == 1 and out[-1].last


@pytest.mark.parametrize("flags", range(16))
def test_matched_filter_operand_bits(flags):
    rng = random.Random(200 + flags)
    bits = dict(conj_own=bool(flags & 1), conj_data=bool(flags & 2),
                swap_data=bool(flags & 4), neg=bool(flags & 8))
    matrix = random_matrix(rng, 6)
    vectors = random_vectors(rng, 24, 6)
    descriptor = vm.Descriptor(op=vm.OP_MATCHED, ants=6, passes=2, shift=16, release_y=True, **bits)
    out = vm.expected_output(matched_stream(matrix, vectors, descriptor, kstride=6))
    z = reference_matched(matrix, vectors, **bits)
    expected = [reference_word(z[vector][user], 16)
                for group in matched_groups(2) for user, vector in reference_stream(group)]
    assert words_of(out) == expected


def test_matched_filter_keeps_each_value_once():
    rng = random.Random(22)
    matrix = random_matrix(rng, 2)
    vectors = random_vectors(rng, 36, 2)
    descriptor = vm.Descriptor(op=vm.OP_MATCHED, ants=2, passes=3, shift=10, release_y=True)
    model = vm.VdspModel()
    model.run(matched_stream(matrix, vectors, descriptor, kstride=9))
    places = model.blocks[0].places
    assert len(places) == 576
    for n in range(3):
        group = [(tile, user, vector) for index, tile, user, vector in places if index == n]
        assert len(group) == 192
        assert {(user, vector) for _, user, vector in group} == \
            {(user, vector) for user in range(16) for vector in range(12 * n, 12 * n + 12)}
        for tile in range(16):
            values = [(user, vector) for owner, user, vector in group if owner == tile]
            assert len(values) == 12 and len(set(values)) == 12
            assert {user for user, _ in values} == {tile, (tile + 8) % 16}


def test_matched_filter_first_beats_by_hand():
    rng = random.Random(21)
    matrix = random_matrix(rng, 4, -100, 100)
    vectors = random_vectors(rng, 24, 4, -100, 100)
    descriptor = vm.Descriptor(op=vm.OP_MATCHED, ants=4, passes=2, shift=0, release_y=True,
                               conj_own=False, swap_data=True)
    out = words_of(vm.expected_output(matched_stream(matrix, vectors, descriptor, kstride=6)))
    z = reference_matched(matrix, vectors, swap_data=True)
    word = lambda user, vector: reference_word(z[vector][user], 0)

    # West tile 0 holds users 0 and 8 with groups 0 and 1, east tile 1 users 1 and 9.
    assert out[0:4] == [word(0, 0), word(8, 0), word(1, 0), word(9, 0)]
    assert out[4:8] == [word(0, 4), word(0, 1), word(1, 4), word(1, 1)]
    assert out[8:12] == [word(8, 1), word(0, 5), word(9, 1), word(1, 5)]
    # Tiles 8 and up take group 2 on port 0: west tile 8 starts at step 24, east tile 9 with it.
    assert out[96:100] == [word(8, 8), word(0, 8), word(9, 8), word(1, 8)]
    assert out[188:192] == [word(6, 11), word(14, 7), word(7, 11), word(15, 7)]
    assert out[192:196] == [word(0, 12), word(8, 12), word(1, 12), word(9, 12)]
    assert out[-4:] == [word(6, 23), word(14, 19), word(7, 23), word(15, 19)]


# BUFFERS AND ORDERING

def gram_descriptor(**fields):
    return vm.Descriptor(**{"ants": 2, "shift": 10, **fields})


def test_channel_double_buffer_and_release():
    rng = random.Random(30)
    matrices = [random_matrix(rng, 2) for _ in range(3)]
    stream = vm.config_packet(vm.sequence_writes([gram_descriptor()], repeats=3))
    for matrix in matrices:
        stream += vm.data_packet(vm.channel_image(matrix))
    model = vm.VdspModel()
    model.run(stream)
    assert model.idle()
    assert [block.channel_pair for block in model.blocks] == [0, 1, 0]
    for block, matrix in zip(model.blocks, matrices):
        gram = reference_gram(matrix, conj_own=True)
        assert kept(block, 0, 8) == gram[0][8]


def test_channel_packet_waits_for_free_pair():
    rng = random.Random(31)
    stream = vm.config_packet(vm.sequence_writes([gram_descriptor(release_h=False)]))
    for _ in range(3):
        stream += vm.data_packet(vm.channel_image(random_matrix(rng, 2)))
    model = vm.VdspModel()
    model.run(stream)
    assert model.stalled
    assert model.accepted == 1 + 8 + 8
    assert len(model.output) == 34


def test_matched_filter_waits_for_samples_and_stalls_on_third_sample_packet():
    rng = random.Random(32)
    matrix = random_matrix(rng, 2)
    descriptor = vm.Descriptor(op=vm.OP_MATCHED, ants=2, passes=1, shift=12, release_h=False, release_y=False)
    stream = vm.config_packet(vm.sequence_writes([descriptor]))
    stream += vm.data_packet(vm.channel_image(matrix))
    model = vm.VdspModel()
    model.run(stream)
    assert model.output == [] and not model.stalled and model.active is not None

    stream = vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_SAMPLES))])
    for _ in range(3):
        stream += vm.data_packet(vm.sample_image(random_vectors(rng, 12, 2)))
    model.run(stream)
    assert len(model.output) == 48
    assert model.stalled
    assert model.loaded == [True, False, True, True]


def test_read_side_write_waits_while_armed_but_wr_ctrl_does_not():
    rng = random.Random(33)
    first = vm.config_packet(vm.sequence_writes([gram_descriptor()]))
    second = vm.config_packet(vm.sequence_writes([gram_descriptor(shift=3)]))
    third = vm.config_packet([(vm.DESC0, 0)])
    model = vm.VdspModel()
    model.run(first + second)
    assert not model.stalled and model.armed
    model.run(vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_DISCARD))]))
    assert not model.stalled
    model.run(third)
    assert model.stalled and model.output == []

    model = vm.VdspModel()
    matrix = random_matrix(rng, 2)
    model.run(first + second + vm.data_packet(vm.channel_image(matrix)) + third)
    assert not model.stalled and not model.armed and model.active is not None
    assert len(model.output) == 34 and model.shadow[vm.DESC0] == 0


def test_sequence_uses_shadow_at_start():
    rng = random.Random(34)
    matrices = [random_matrix(rng, 2) for _ in range(3)]
    stream = vm.config_packet(vm.sequence_writes([gram_descriptor(shift=0)], repeats=2))
    stream += vm.data_packet(vm.channel_image(matrices[0]))
    stream += vm.config_packet(vm.sequence_writes([gram_descriptor(shift=5, neg=True)]))
    stream += vm.data_packet(vm.channel_image(matrices[1]))
    stream += vm.data_packet(vm.channel_image(matrices[2]))
    model = vm.VdspModel()
    model.run(stream)
    assert [block.descriptor.shift for block in model.blocks] == [0, 0, 5]
    gram = reference_gram(matrices[2], conj_own=True, neg=True)
    assert model.blocks[2].words[1] == reference_word(gram[0][8], 5, low=-32768)


def test_wr_ctrl_discard_stride_and_wrap():
    rng = random.Random(35)
    matrix = random_matrix(rng, 2)
    image = vm.channel_image(matrix)
    stream = vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_DISCARD))]
                              + vm.sequence_writes([gram_descriptor()]))
    stream += vm.raw_packet([rng.getrandbits(128) for _ in range(5)])
    stream += vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_CHANNEL, base=7, stride=255))])
    words = [rng.getrandbits(128) for _ in range(256)]
    for b in range(256, 264):
        words.append(image[(7 - b) % 256])
    stream += vm.raw_packet(words)
    model = vm.VdspModel()
    model.run(stream)
    gram = reference_gram(matrix, conj_own=True)
    assert model.blocks[0].raw == [gram[row][column] for _, _, row, column in model.blocks[0].places]
    assert model.loaded == [False, False, False, False]


def test_config_lanes_in_order_and_unlisted_ignored():
    rng = random.Random(36)
    matrix = random_matrix(rng, 2)
    writes = [(vm.DESC0, gram_descriptor(shift=1).encode()), (0x13, 0xFFFFFF), (0x7F, 0),
              (vm.DESC0, gram_descriptor(shift=9).encode()), (vm.WR_CTRL, 0xFFFFFF),
              (vm.WR_CTRL, vm.wr_ctrl_value()), (vm.SEQ_CTRL, vm.seq_ctrl_value())]
    model = vm.VdspModel()
    model.run(vm.config_packet(writes) + vm.data_packet(vm.channel_image(matrix)))
    assert model.blocks[0].descriptor.shift == 9


def test_tuser_only_on_first_beat_counts():
    rng = random.Random(37)
    matrix = random_matrix(rng, 2)
    config = vm.config_packet(vm.sequence_writes([gram_descriptor()]))
    config = [config[0]] + [beat._replace(user=False) for beat in config[1:]]
    data = [beat._replace(user=b > 0) for b, beat in enumerate(vm.data_packet(vm.channel_image(matrix)))]
    model = vm.VdspModel()
    model.run(config + data)
    assert len(model.output) == 34 and model.idle()


def test_direct_write_visible_after_config_and_hazard_detected():
    rng = random.Random(38)
    first, second = random_matrix(rng, 2), random_matrix(rng, 2)
    stream = vm.config_packet(vm.sequence_writes([gram_descriptor(release_h=False)]))
    stream += vm.data_packet(vm.channel_image(first))
    stream += vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_DIRECT, pair=0, base=128))])
    stream += vm.data_packet(vm.channel_image(second))
    stream += vm.config_packet(vm.sequence_writes([gram_descriptor()], ch_base=128))
    model = vm.VdspModel()
    model.run(stream)
    assert model.idle() and model.loaded == [False] * 4
    assert kept(model.blocks[1], 0, 8) == reference_gram(second, conj_own=True)[0][8]

    hazard = vm.config_packet(vm.sequence_writes([gram_descriptor(release_h=False)]))
    hazard += vm.data_packet(vm.channel_image(first))
    hazard += vm.config_packet([(vm.WR_CTRL, vm.wr_ctrl_value(vm.TARGET_DIRECT, pair=0, base=6))])
    hazard += vm.raw_packet([0])
    with pytest.raises(vm.OrderHazard):
        vm.VdspModel().run(hazard)


def test_undefined_read_raises():
    stream = vm.config_packet(vm.sequence_writes([gram_descriptor(ants=3)]))
    stream += vm.data_packet(vm.channel_image(random_matrix(random.Random(39), 2)))
    with pytest.raises(vm.UndefinedRead):
        vm.VdspModel().run(stream)


def test_reset_keeps_sram_and_clears_state():
    rng = random.Random(40)
    matrix = random_matrix(rng, 2)
    model = vm.VdspModel()
    model.run(vm.config_packet(vm.sequence_writes([gram_descriptor(ants=2)], repeats=2))
              + vm.data_packet(vm.channel_image(matrix)))
    assert model.active is not None
    model.reset()
    assert model.idle() and model.loaded == [False] * 4 and model.write_pointer == [0, 0]
    assert model.wr_ctrl == 0x010000
    fresh = [(5, 6), (1, 1), (1, 1), (1, 1)]
    model.run(vm.config_packet([(vm.SEQ_CTRL, vm.seq_ctrl_value())]) + vm.data_packet({0: vm.pack_beat(fresh)}))
    assert model.blocks[-1].descriptor == vm.Descriptor.decode(0)
    assert model.blocks[-1].raw[1] == reference_product((5, 6), matrix[0][8])


def test_data_packet_layouts():
    image = {5: 1, 6: 2, 9: 3}
    assert [beat.data for beat in vm.data_packet(image, wr_base=5)] == [1, 2, 0, 0, 3]
    assert [beat.data for beat in vm.data_packet(image, wr_base=9, wr_stride=255)] == [3, 0, 0, 2, 1]
    assert [beat.last for beat in vm.data_packet(image, wr_base=5)] == [False] * 4 + [True]
    with pytest.raises(ValueError):
        vm.data_packet({1: 1}, wr_base=0, wr_stride=2)
