import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grebe_model import (  # noqa: E402
    CHANNELS, Slice, Table, check_width, commit_beat, config_beats, delay, interpolate,
    read_lanes, ring_word, round_saturate, run_frame, sample_burst, scanline_count,
    table_beats,
)

LANES = 16
LINES = scanline_count(LANES)


def empty_memory():
    return [[(0,) * 16 for _ in range(CHANNELS)] for _ in range(16)]


def table_with(base=0, step=0, weights=None, channel=0):
    table = Table(LINES)
    table.base[channel] = base
    table.step[channel] = step
    for tile, weight in (weights or {}).items():
        table.weight[tile] = [weight] * LINES
    return table


def frame(block, value_of):
    return [sample_burst(block, channel, value_of(channel)) for channel in range(CHANNELS)]


def send(model, beats):
    blocks = []
    for tag, data in beats:
        blocks.extend(model.accept(tag, data))
    return blocks


def test_sizing_follows_package():
    assert read_lanes() == LANES
    assert scanline_count(16) == 40
    assert scanline_count(8) == 20


def test_ring_word_layout():
    assert ring_word(3, 8, 0x12345) == 0x68012345
    table = table_with(base=1919, step=-1, weights={2: 1023})
    assert table.registers(0)[0] == 1919 | 0xFFF << 11
    assert table.registers(2)[8] == 1023 | 1023 << 10
    assert len(table.words()) == 8 * 28


def test_one_channel_base_zero_weight_one():
    samples = [8191, -8192, 2048, -2048, 1024, -1024, 3072, 0,
               1, -1, 4096, -4096, 6144, -6144, 100, -100]
    memory = empty_memory()
    memory[5][0] = tuple(samples)
    blocks = run_frame(memory, table_with(weights={0: 1}), 5)
    # q = 8x, so the output is (8x + 8192) >> 14
    expected = [4, -4, 1, -1, 1, 0, 2, 0, 0, 0, 2, -2, 3, -3, 0, 0]
    assert all(block == expected for block in blocks)


def test_weight_1023():
    memory = empty_memory()
    memory[0][0] = (1000,) * 16
    blocks = run_frame(memory, table_with(weights={0: 1023}), 0)
    assert blocks[0] == [500] * 16


def test_longest_delay():
    memory = empty_memory()
    memory[0][0] = tuple(64 * i for i in range(16))
    memory[1][0] = (2048,) + (0,) * 15
    blocks = run_frame(memory, table_with(base=1919, weights={0: 512}), 15)
    # y = x(16b+i-239) + 7 x(16b+i-240) = 512i + 64, and 8768 in lane 15
    expected = [16 * i + 2 for i in range(15)] + [274]
    assert all(block == expected for block in blocks)


def test_fraction_four():
    memory = empty_memory()
    memory[2][0] = tuple(500 * i for i in range(16))
    memory[1][0] = (0,) * 15 + (-4000,)
    blocks = run_frame(memory, table_with(base=4, weights={0: 512}), 2)
    # y = 4 x(n) + 4 x(n-1); the output y / 32 meets an exact half in lanes 1 to 15
    expected = [-500] + [125 * i - 62 for i in range(1, 16)]
    assert blocks[0] == expected


def test_clamp():
    assert delay(2047, 0, 0) == 1919
    assert delay(1900, 1, 18) == 1918
    assert delay(1900, 1, 19) == 1919
    assert delay(1900, 1, 39) == 1919
    assert delay(0, -1, 1) == 0
    assert delay(3, -2048, 1) == 0
    assert delay(3, -2048, 0) == 3

    memory = empty_memory()
    for index in range(16):
        memory[index][0] = tuple((37 * index + 11 * lane) % 8000 - 4000 for lane in range(16))
    far = run_frame(memory, table_with(base=2047, weights={0: 1023}), 9)
    limit = run_frame(memory, table_with(base=1919, weights={0: 1023}), 9)
    assert far == limit
    below = run_frame(memory, table_with(base=5, step=-2048, weights={0: 1023}), 9)
    zero = run_frame(memory, table_with(base=0, weights={0: 1023}), 9)
    assert below[1:] == zero[1:]
    assert below[0] != zero[0]


def test_saturation_both_ways():
    for value, limit in ((8191, 32767), (-8192, -32768)):
        memory = empty_memory()
        memory[3] = [(value,) * 16] * CHANNELS
        table = Table(LINES, weight=[[1023] * LINES] * 8)
        assert run_frame(memory, table, 3) == [[limit] * 16] * LINES

    assert round_saturate(32767 * 16384 + 8191) == 32767
    assert round_saturate(32767 * 16384 + 8192) == 32767
    assert round_saturate(-32768 * 16384 - 8192) == -32768
    assert round_saturate(-32768 * 16384 - 8193) == -32768
    assert round_saturate(8 * 1023 * 524224) == 32767
    assert round_saturate(-8 * 1023 * 524288) == -32768


def test_rounding_exact_half():
    assert round_saturate(8192) == 1
    assert round_saturate(-8192) == 0
    assert round_saturate(3 * 8192) == 2
    assert round_saturate(-3 * 8192) == -1
    assert round_saturate(8191) == 0
    assert round_saturate(-8193) == -1


def test_widths_are_checked():
    assert check_width(65535, 17, "y") == 65535
    with pytest.raises(ArithmeticError):
        check_width(65536, 17, "y")
    with pytest.raises(ArithmeticError):
        interpolate(8192, 8192, 0)
    with pytest.raises(ArithmeticError):
        round_saturate(1 << 32)


def test_commit_order():
    model = Slice(LANES)
    flat = [[1] * LINES for _ in range(8)]
    first = Table(LINES, weight=flat)
    second = Table(LINES, weight=[[2] * LINES for _ in range(8)])
    third = Table(LINES, weight=[[3] * LINES for _ in range(8)])
    every = lambda channel: [2048] * 16  # noqa: E731

    send(model, table_beats(first, commit=True))
    send(model, [sample_burst(0, 0, [0] * 16)])

    # commit just after the 64th burst, then a table that waits behind it
    bursts = frame(1, every)
    blocks = send(model, bursts + table_beats(second) + [commit_beat()] + table_beats(third)[:5])
    # eight tiles of 8 channels, y = 8 * 2048, so q = 64 * 16384 per unit of weight
    assert blocks == [(line, [64] * 16) for line in range(LINES)]

    blocks = send(model, frame(2, every))
    assert model.runs[-1]["table"] == second
    assert blocks[0] == (0, [128] * 16)

    # commit just before the 64th burst
    bursts = frame(3, every)
    blocks = send(model, bursts[:-1] + table_beats(third)[5:] + [commit_beat()] + bursts[-1:])
    assert blocks[-1] == (LINES - 1, [192] * 16)


def test_frame_rules():
    model = Slice(LANES)
    zero = [0] * 16
    assert send(model, [sample_burst(7, 1, zero), sample_burst(7, 2, zero)]) == []
    assert model.dropping and not model.error

    bursts = frame(8, lambda channel: zero)
    send(model, bursts[:10] + bursts[3:4])
    assert model.error and model.stats["error second burst"] == 1
    assert len(send(model, bursts[10:])) == LINES

    send(model, [sample_burst(8, 0, zero)])
    assert model.stats["error repeated block"] == 1
    send(model, frame(9, lambda channel: zero)[:20] + [sample_burst(10, 5, zero)])
    assert model.stats["error lost burst"] == 1
    assert model.stats["frames closed unrun"] == 1

    model.reset()
    assert not model.error and model.dropping
    assert send(model, frame(12, lambda channel: zero)) == []


def test_lane_upper_bits_ignored():
    model = Slice(LANES)
    values = [8191, -8192, -1, 0, 1, -4096, 4095, -2] * 2
    upper = [0, 1, 2, 3] * 4
    send(model, [sample_burst(3, 9, values), sample_burst(4, 9, values, upper)])
    assert list(model.memory[4][9]) == values


def test_reset_clears_pending_bank():
    model = Slice(LANES)
    full = Table(LINES, base=[100] * CHANNELS, step=[3] * CHANNELS,
                 weight=[[700] * LINES for _ in range(8)])
    send(model, table_beats(full))
    model.reset()

    # only the channel registers are sent again, so every weight must read zero
    words = [word for word in full.words() if word >> 24 & 0x1F < 8]
    send(model, config_beats(words, commit=True))
    table = model.active_table()
    assert table.base == full.base and table.step == full.step
    assert all(weight == 0 for row in table.weight for weight in row)

    send(model, [sample_burst(0, 0, [0] * 16)])
    blocks = send(model, frame(1, lambda channel: [4096] * 16))
    assert blocks == [(line, [0] * 16) for line in range(LINES)]
