import re
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "grebe_pkg.sv"

TILES = 8
TILE_CHANNELS = 8
CHANNELS = TILES * TILE_CHANNELS
BLOCK_SAMPLES = 16
BLOCK_INDICES = 16
SLOTS = 8

SAMPLE_BITS = 14
INTERP_BITS = 17
SUM_BITS = 20
PARTIAL_BITS = 30
TREE_BITS = 33
OUTPUT_BITS = 16
ROUND_SHIFT = 14

BASE_BITS = 11
STEP_BITS = 12
WEIGHT_BITS = 10
DELAY_MAX = 1919
WEIGHT_ADDRESS_FIRST = 8

OUTPUT_MAX = (1 << (OUTPUT_BITS - 1)) - 1
OUTPUT_MIN = -(1 << (OUTPUT_BITS - 1))


def read_lanes(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LANES parameter in {path}")
    return int(match.group(1))


def scanline_count(lanes):
    if lanes * 5 % 2:
        raise ValueError(f"LANES {lanes} gives no whole scanline count")
    return lanes * 5 // 2


def table_words_per_tile(scanlines):
    return WEIGHT_ADDRESS_FIRST + scanlines // 2


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ArithmeticError(f"{name} = {value} does not fit {bits} bits")
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_sample(word, lane):
    return signed(word >> (16 * lane), SAMPLE_BITS)


def lane_samples(word):
    return tuple(lane_sample(word, lane) for lane in range(BLOCK_SAMPLES))


def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


# scanline arithmetic

def delay(base, step, scanline):
    return min(max(base + scanline * step, 0), DELAY_MAX)


def interpolate(x_near, x_far, fraction):
    return check_width((8 - fraction) * x_near + fraction * x_far, INTERP_BITS, "y")


def round_saturate(q):
    check_width(q, TREE_BITS, "q")
    return min(max((q + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT, OUTPUT_MIN), OUTPUT_MAX)


class Table:
    """Delay and weight table in the units of the ring words."""

    def __init__(self, scanlines, base=None, step=None, weight=None):
        self.scanlines = scanlines
        self.base = list(base) if base is not None else [0] * CHANNELS
        self.step = list(step) if step is not None else [0] * CHANNELS
        self.weight = ([list(row) for row in weight] if weight is not None
                       else [[0] * scanlines for _ in range(TILES)])
        assert len(self.base) == CHANNELS and len(self.step) == CHANNELS
        assert len(self.weight) == TILES and all(len(row) == scanlines for row in self.weight)

    def registers(self, tile):
        values = []
        for local in range(TILE_CHANNELS):
            channel = tile * TILE_CHANNELS + local
            values.append(self.base[channel] & 0x7FF | (self.step[channel] & 0xFFF) << BASE_BITS)
        for pair in range(self.scanlines // 2):
            row = self.weight[tile]
            values.append(row[2 * pair] & 0x3FF | (row[2 * pair + 1] & 0x3FF) << WEIGHT_BITS)
        return values

    def words(self, tiles=range(TILES)):
        return [ring_word(tile, address, data)
                for tile in tiles
                for address, data in enumerate(self.registers(tile))]

    @classmethod
    def from_banks(cls, banks, scanlines):
        table = cls(scanlines)
        for tile, bank in enumerate(banks):
            for local in range(TILE_CHANNELS):
                channel = tile * TILE_CHANNELS + local
                table.base[channel] = bank[local] & 0x7FF
                table.step[channel] = signed(bank[local] >> BASE_BITS, STEP_BITS)
            for pair in range(scanlines // 2):
                data = bank[WEIGHT_ADDRESS_FIRST + pair]
                table.weight[tile][2 * pair] = data & 0x3FF
                table.weight[tile][2 * pair + 1] = (data >> WEIGHT_BITS) & 0x3FF
        return table

    def key(self):
        return (tuple(self.base), tuple(self.step), tuple(tuple(row) for row in self.weight))

    def __eq__(self, other):
        return isinstance(other, Table) and self.key() == other.key()


def ring_word(tile, address, data):
    return (tile & 7) << 29 | (address & 0x1F) << 24 | (data & 0xFFFFFF)


# input beats

def burst_tag(block_index, channel):
    return (block_index & 0xF) << 6 | (channel & 0x3F)


def sample_burst(block_index, channel, samples, upper=None):
    """Sample burst beat; upper gives bits 15:14 of each lane, which the slice ignores."""
    assert len(samples) == BLOCK_SAMPLES
    lanes = []
    for lane, value in enumerate(samples):
        assert -(1 << 13) <= value < (1 << 13), value
        field = value & 0x3FFF
        if upper is not None:
            field |= (upper[lane] & 3) << 14
        lanes.append(field)
    return burst_tag(block_index, channel), pack_lanes(lanes)


def config_beat(words, mask=None, commit=False, spare=0, filler=None):
    """Configuration beat; words fill the set slots of mask in slot order."""
    if mask is None:
        mask = (1 << len(words)) - 1
    slots = [slot for slot in range(SLOTS) if mask >> slot & 1]
    assert len(slots) == len(words)
    data = 0
    for slot in range(SLOTS):
        if slot in slots:
            word = words[slots.index(slot)]
        else:
            word = filler[slot] if filler is not None else 0
        data |= (word & 0xFFFFFFFF) << (32 * slot)
    tag = 1 << 10 | int(bool(commit)) << 9 | (spare & 1) << 8 | (mask & 0xFF)
    return tag, data


def config_beats(words, commit=False):
    """Ring words packed eight to a beat; commit sets the commit bit of the last beat."""
    beats = [config_beat(words[first:first + SLOTS]) for first in range(0, len(words), SLOTS)]
    if commit:
        tag, data = beats[-1]
        beats[-1] = (tag | 1 << 9, data)
    return beats


def table_beats(table, commit=False):
    return config_beats(table.words(), commit)


def commit_beat():
    return config_beat([], mask=0, commit=True)


def is_config(tag):
    return bool(tag >> 10 & 1)


# slice

class Slice:
    """Port-order model of the slice: accepted beats and resets in, output blocks and in_error out."""

    def __init__(self, lanes=None):
        self.lanes = lanes if lanes is not None else read_lanes()
        self.scanlines = scanline_count(self.lanes)
        self.registers = table_words_per_tile(self.scanlines)
        self.stats = Counter()
        self.runs = []
        self.clear()

    def clear(self):
        zero = (0,) * BLOCK_SAMPLES
        self.memory = [[zero] * CHANNELS for _ in range(BLOCK_INDICES)]
        self.pending = [[0] * self.registers for _ in range(TILES)]
        self.active = [[0] * self.registers for _ in range(TILES)]
        self.error = False
        self.dropping = True
        self.drop_index = None
        self.frame = None
        self.open = False
        self.written = set()

    def reset(self):
        self.stats["resets"] += 1
        self.clear()

    def active_table(self):
        return Table.from_banks(self.active, self.scanlines)

    def pending_table(self):
        return Table.from_banks(self.pending, self.scanlines)

    def accept(self, tag, data):
        """Act on one accepted beat; returns the output blocks as (line, samples)."""
        if is_config(tag):
            self.configure(tag, data)
            return []
        return self.burst(tag >> 6 & 0xF, tag & 0x3F, data)

    # configuration

    def configure(self, tag, data):
        mask = tag & 0xFF
        for slot in range(SLOTS):
            if mask >> slot & 1:
                self.ring(data >> (32 * slot) & 0xFFFFFFFF)
        if tag >> 9 & 1:
            self.active = [list(bank) for bank in self.pending]
            self.stats["commits"] += 1

    def ring(self, word):
        tile = word >> 29
        address = word >> 24 & 0x1F
        self.stats["ring words"] += 1
        if address < self.registers:
            self.pending[tile][address] = word & 0xFFFFFF

    # frame sequencer

    def flag(self, kind):
        self.error = True
        self.stats["errors"] += 1
        self.stats["error " + kind] += 1

    def open_frame(self, block_index):
        self.frame = block_index
        self.open = True
        self.written = set()

    def burst(self, block_index, channel, data):
        if self.dropping:
            if self.drop_index is None:
                self.drop_index = block_index
            if block_index == self.drop_index:
                self.stats["dropped after reset"] += 1
                return []
            self.dropping = False
            self.open_frame(block_index)
        elif self.open and block_index == self.frame:
            if channel in self.written:
                self.flag("second burst")
                return []
        elif self.open:
            self.flag("lost burst")
            self.stats["frames closed unrun"] += 1
            self.open_frame(block_index)
        elif block_index == self.frame:
            self.flag("repeated block")
            return []
        elif block_index == (self.frame + 1) % BLOCK_INDICES:
            self.open_frame(block_index)
        else:
            self.flag("skipped block")
            self.open_frame(block_index)

        self.memory[block_index][channel] = lane_samples(data)
        self.written.add(channel)
        if len(self.written) < CHANNELS:
            return []
        self.open = False
        return self.run(block_index)

    def run(self, block_index):
        table = self.active_table()
        blocks = run_frame(self.memory, table, block_index, self.stats)
        self.stats["frames completed"] += 1
        self.stats["blocks"] += len(blocks)
        self.runs.append({"block": block_index, "table": table, "blocks": blocks,
                          "memory": [list(row) for row in self.memory]})
        return [(line, samples) for line, samples in enumerate(blocks)]


def channel_history(memory, block_index, channel):
    """Samples 16b-240 to 16b+15 of one channel, oldest first."""
    history = []
    for offset in range(-15, 1):
        history.extend(memory[(block_index + offset) % BLOCK_INDICES][channel])
    return history


def run_frame(memory, table, block_index, stats=None):
    scanlines = table.scanlines
    histories = [channel_history(memory, block_index, channel) for channel in range(CHANNELS)]
    blocks = []
    for scanline in range(scanlines):
        tree = [0] * BLOCK_SAMPLES
        for tile in range(TILES):
            total = [0] * BLOCK_SAMPLES
            for local in range(TILE_CHANNELS):
                channel = tile * TILE_CHANNELS + local
                raw = table.base[channel] + scanline * table.step[channel]
                value = delay(table.base[channel], table.step[channel], scanline)
                if stats is not None:
                    stats["fraction %d" % (value % 8)] += 1
                    if raw != value:
                        stats["clamped delays"] += 1
                        stats["clamped high" if raw > value else "clamped low"] += 1
                whole, fraction = divmod(value, 8)
                history = histories[channel]
                # x(16b+i-Di) sits at index 240+i-Di of the history
                start = 240 - whole
                for lane in range(BLOCK_SAMPLES):
                    y = interpolate(history[start + lane], history[start + lane - 1], fraction)
                    total[lane] = check_width(total[lane] + y, SUM_BITS, "a")
            weight = table.weight[tile][scanline]
            assert 0 <= weight < (1 << WEIGHT_BITS)
            for lane in range(BLOCK_SAMPLES):
                partial = check_width(weight * total[lane], PARTIAL_BITS, "p")
                tree[lane] = check_width(tree[lane] + partial, TREE_BITS, "q")
        samples = []
        for q in tree:
            value = round_saturate(q)
            if stats is not None:
                if q % (1 << ROUND_SHIFT) == 1 << (ROUND_SHIFT - 1):
                    stats["exact halves"] += 1
                if value == OUTPUT_MAX and (q + 8192) >> 14 > OUTPUT_MAX:
                    stats["saturated high"] += 1
                elif value == OUTPUT_MIN and (q + 8192) >> 14 < OUTPUT_MIN:
                    stats["saturated low"] += 1
            samples.append(value)
        blocks.append(samples)
    return blocks
