"""Bit-exact reference model of Lanarkite-RA at the pkt_* stream and the register ring."""

import json
import os
import zlib
from dataclasses import dataclass, field
from functools import cached_property

MEL_EXPONENTS = [0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5]
NUM_PLANES = 15
SEGMENT_HALF_BYTES = 2048
PORT_BYTES_PER_QUAD = 8
BACKLOG_LIMIT = 16
LENGTH_MAX = 4095
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))

# registers that the configuration writes
REG_NTB = 0x03
REG_TILE_BLOCKS = 0x05
REG_MD_ADDR = 0x0A
REG_MD_DATA = 0x0B
REG_WEIGHT0 = 0x10
REG_MB0 = 0x14


def ceil_half(x):
    return (x + 1) // 2


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@dataclass
class Descriptor:
    width: int
    height: int
    klass: int
    band: int = 0
    row: int = 0
    column: int = 0
    first_of_tile: bool = False
    last_of_precinct: bool = False

    def pack(self):
        return ((self.width - 1) | (self.height - 1) << 5 | self.klass << 10 | self.band << 14
                | self.row << 16 | self.column << 19 | int(self.first_of_tile) << 22
                | int(self.last_of_precinct) << 23)

    @property
    def quad_width(self):
        return ceil_half(self.width)

    @property
    def quads(self):
        return ceil_half(self.width) * ceil_half(self.height)


# block samples are raw 16-bit sign-magnitude words, indexed [row][column]
@dataclass
class Block:
    desc: Descriptor
    samples: list

    def quad_lanes(self, k):
        qw = self.desc.quad_width
        qr, qc = divmod(k, qw)
        positions = [(2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)]
        lanes = []
        for r, c in positions:
            if r < self.desc.height and c < self.desc.width:
                lanes.append(self.samples[r][c] & 0xFFFF)
            else:
                lanes.append(0)
        return lanes

    def beat_words(self, outside=None):
        """coef_data words; lanes outside the block carry outside(k, lane) when given."""
        words = []
        qw = self.desc.quad_width
        for k in range(self.desc.quads):
            qr, qc = divmod(k, qw)
            positions = [(2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)]
            word = 0
            for i, (r, c) in enumerate(positions):
                if r < self.desc.height and c < self.desc.width:
                    raw = self.samples[r][c] & 0xFFFF
                elif outside is not None:
                    raw = outside(k, i) & 0xFFFF
                else:
                    raw = 0
                word |= raw << (16 * i)
            words.append(word)
        return words

    def magnitudes(self):
        return [self.samples[r][c] & 0x7FFF for r in range(self.desc.height) for c in range(self.desc.width)]


# VLC tables

class VlcTable:
    def __init__(self, codes):
        # codes[c][(rho, u_off)] = (codeword, length)
        self.codes = codes
        self.decode_maps = []
        for c in range(4):
            self.decode_maps.append({(length, word): key for key, (word, length) in codes[c].items()})

    def lookup(self, context, rho, u_off):
        return self.codes[context][(rho, u_off)]


def load_vlc_table(path=None):
    if path is None:
        path = os.environ.get("LANARKITE_VLC_JSON", os.path.join(MODEL_DIR, "vlc_tables.json"))
    with open(path) as handle:
        data = json.load(handle)
    codes = [dict() for _ in range(4)]
    for entry in data["entries"]:
        if entry["length"] > data.get("max_length", 7):
            raise ValueError(f"codeword longer than the table's limit: {entry}")
        codes[entry["context"]][(entry["rho"], entry["u_off"])] = (entry["codeword"], entry["length"])
    for c in range(4):
        expected = {(rho, u) for rho in range(16) for u in (0, 1) if rho or (c and not u)}
        if set(codes[c]) != expected:
            raise ValueError(f"context {c}: table does not cover the symbols")
        words = sorted((length, word) for word, length in codes[c].values())
        for i, (length, word) in enumerate(words):
            for other_length, other_word in words[i + 1:]:
                if other_word >> (other_length - length) == word:
                    raise ValueError(f"context {c}: codeword {word:0{length}b} is a prefix")
    return VlcTable(codes)


# byte packing with the 0xFF rule

class LsbFirstPacker:
    def __init__(self):
        self.data = bytearray()
        self.current = 0
        self.filled = 0
        self.capacity = 8

    def put(self, value, width):
        while width:
            take = min(self.capacity - self.filled, width)
            self.current |= (value & ((1 << take) - 1)) << self.filled
            value >>= take
            width -= take
            self.filled += take
            if self.filled == self.capacity:
                self.data.append(self.current)
                self.capacity = 7 if self.current == 0xFF else 8
                self.current = 0
                self.filled = 0

    def put_msb_first(self, value, width):
        self.put(reverse_bits(value, width), width)

    def finish(self):
        if self.filled:
            self.data.append(self.current)
            self.current = 0
            self.filled = 0
        return bytes(self.data)


class MsbFirstPacker:
    def __init__(self):
        self.data = bytearray()
        self.current = 0
        self.filled = 0
        self.capacity = 8

    def put_bit(self, bit):
        self.current = (self.current << 1) | bit
        self.filled += 1
        if self.filled == self.capacity:
            self.data.append(self.current)
            self.capacity = 7 if self.current == 0xFF else 8
            self.current = 0
            self.filled = 0

    def put(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.put_bit(value >> shift & 1)

    def finish(self):
        if self.filled:
            self.data.append(self.current << (self.capacity - self.filled))
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0)
        return bytes(self.data)


class MelEncoder:
    def __init__(self, packer):
        self.packer = packer
        self.state = 0
        self.run = 0

    def event(self, bit):
        exponent = MEL_EXPONENTS[self.state]
        if not bit:
            self.run += 1
            if self.run == 1 << exponent:
                self.packer.put(1, 1)
                self.run = 0
                self.state = min(self.state + 1, 12)
        else:
            self.packer.put(0, 1)
            self.packer.put_msb_first(self.run, exponent)
            self.run = 0
            self.state = max(self.state - 1, 0)

    def finish(self):
        if self.run:
            self.packer.put(1, 1)


@dataclass
class Candidate:
    plane: int
    magsgn: bytes
    mel: bytes
    vlc: bytes
    segment: bytes
    dropped: bool
    # stuffed bytes counted after each quad, MagSgn in whole words, for revision C's backlog
    completed: list = field(default_factory=list)

    @property
    def lm(self):
        return len(self.magsgn)

    @property
    def le(self):
        return len(self.mel)

    @property
    def lv(self):
        return len(self.vlc)

    @property
    def length(self):
        return len(self.segment)

    @property
    def crc(self):
        return zlib.crc32(self.segment) & 0xFFFFFFFF

    @cached_property
    def backlog(self):
        """Revision C's backlog in bytes, b_k for every quad k and then b_end."""
        levels = []
        level = previous = 0
        for count in self.completed:
            level = max(0, level + count - previous - PORT_BYTES_PER_QUAD)
            previous = count
            levels.append(level)
        levels.append(level + self.lm + self.le + self.lv - previous)
        return levels

    @property
    def behind_at(self):
        """The quad at which the candidate falls behind, nq for the bytes after the last quad, or None."""
        return next((k for k, level in enumerate(self.backlog) if level > BACKLOG_LIMIT), None)

    @property
    def behind(self):
        return self.behind_at is not None


def magsgn_words_bytes(stuffed, bit_counts):
    """For each count of unstuffed MagSgn bits, the stuffed bytes that lie wholly within its whole 64-bit
    words."""
    ends = []
    end = 0
    previous = 0
    for byte in stuffed:
        end += 7 if previous == 0xFF else 8
        ends.append(end)
        previous = byte
    counts = []
    done = 0
    for bits in bit_counts:
        boundary = 64 * (bits // 64)
        while done < len(ends) and ends[done] <= boundary:
            done += 1
        counts.append(done)
    return counts


def code_block(block, plane, vlc):
    desc = block.desc
    qw = desc.quad_width
    magsgn = LsbFirstPacker()
    mel_packer = LsbFirstPacker()
    vlc_packer = LsbFirstPacker()
    mel = MelEncoder(mel_packer)
    significant = []
    magsgn_bits = 0
    progress = []
    all_lanes = [block.quad_lanes(k) for k in range(desc.quads)]
    for k in range(desc.quads):
        if k:
            progress.append((magsgn_bits, len(mel_packer.data) + len(vlc_packer.data)))
        qr, qc = divmod(k, qw)
        lanes = all_lanes[k]
        values = [(raw & 0x7FFF) >> plane for raw in lanes]
        rho = (values[0] != 0) | (values[1] != 0) << 1 | (values[2] != 0) << 2 | (values[3] != 0) << 3
        significant.append(rho != 0)
        if rho == 0 and (qr == 0 or not significant[k - qw]) and (qc == 0 or not significant[k - 1]):
            mel.event(0)
            continue
        exponent = max(values).bit_length()
        above = qr > 0 and significant[k - qw]
        left = qc > 0 and significant[k - 1]
        context = 2 * int(above) + int(left)
        if context == 0:
            mel.event(int(rho != 0))
            if rho == 0:
                continue
        u_off = int(exponent >= 2)
        word, length = vlc.lookup(context, rho, u_off)
        vlc_packer.put_msb_first(word, length)
        if u_off:
            vlc_packer.put((1 << (exponent - 2)) - 1, exponent - 2)
            vlc_packer.put(0, 1)
        for i in range(4):
            if values[i]:
                magsgn.put(values[i], exponent)
                magsgn.put(lanes[i] >> 15 & 1, 1)
                magsgn_bits += exponent + 1

    # the MEL bit of an unfinished run counts with the last quad
    mel.finish()
    if desc.quads:
        progress.append((magsgn_bits, len(mel_packer.data) + len(vlc_packer.data)))
    ms_bytes = magsgn.finish()
    mel_bytes = mel_packer.finish()
    vlc_bytes = vlc_packer.finish()
    scup = len(mel_bytes) + len(vlc_bytes)
    trailer = bytes([(plane & 15) << 4 | (scup >> 8 & 15), scup & 0xFF])
    segment = ms_bytes + mel_bytes + vlc_bytes[::-1] + trailer
    dropped = len(ms_bytes) + len(mel_bytes) + len(vlc_bytes) > SEGMENT_HALF_BYTES
    front = magsgn_words_bytes(ms_bytes, [bits for bits, _ in progress])
    completed = [words + others for words, (_, others) in zip(front, progress)]
    return Candidate(plane, ms_bytes, mel_bytes, vlc_bytes, segment, dropped, completed)


# configuration

@dataclass
class Config:
    num_coders: int = 3
    tile_blocks: int = 0
    ntb: int = 0
    weights: list = field(default_factory=lambda: [16] * 16)
    mb: list = field(default_factory=lambda: [15] * 16)
    md: list = field(default_factory=lambda: [0] * 256)

    def mb_of(self, klass):
        return self.mb[klass] or 15

    def ring_writes(self, classes=None):
        """Register writes that program this configuration, MD rows of the given classes only."""
        writes = []
        for j in range(4):
            writes.append((REG_WEIGHT0 + j, sum((self.weights[4 * j + b] & 0xFF) << (8 * b) for b in range(4))))
        for j in range(2):
            writes.append((REG_MB0 + j, sum((self.mb[8 * j + b] & 15) << (4 * b) for b in range(8))))
        writes.append((REG_TILE_BLOCKS, self.tile_blocks & 0xFFFF))
        writes.append((REG_NTB, self.ntb & 0xFFFFFFFF))
        for klass in sorted(set(range(16) if classes is None else classes)):
            writes.append((REG_MD_ADDR, klass * 16))
            for p in range(16):
                writes.append((REG_MD_DATA, self.md[klass * 16 + p] & 0xFFFFFFFF))
        return writes


# rate prediction

@dataclass
class Prediction:
    histogram: list
    significant: list
    lengths: list
    blocks_remaining: int
    weight_product: int
    thresholds: list


def histogram(block):
    bins = [0] * 16
    for m in block.magnitudes():
        bins[min(m.bit_length(), 15)] += 1
    return bins


def predict(block, config, index_in_tile):
    bins = histogram(block)
    significant = [sum(bins[e] for e in range(p + 1, 16)) for p in range(16)]
    klass = block.desc.klass
    lengths = []
    for p in range(16):
        cost = config.md[klass * 16 + p] & 0xFFFF
        lengths.append(min(LENGTH_MAX, (significant[p] * cost) >> 8))
    remaining = config.tile_blocks - index_in_tile
    if remaining < 1:
        remaining = 1
    product = (remaining * (config.weights[klass] & 0xFF)) & 0xFFFFFF
    thresholds = [((length * product) >> 4) & 0xFFFFFFFF for length in lengths]
    return Prediction(bins, significant, lengths, remaining, product, thresholds)


def share(budget, product):
    if product == 0:
        return LENGTH_MAX
    return min(LENGTH_MAX, (16 * budget) // product)


def start_plane(budget, thresholds, mb):
    for p in range(mb):
        if budget >= thresholds[p]:
            return p
    return mb - 1


def window(p_star, mb, num_coders):
    base = max(0, min(p_star - (num_coders - 1) // 2, mb - num_coders))
    return [q for q in range(base, base + num_coders) if q < mb]


# tag trees and headers

class TagTree:
    def __init__(self, rows, columns, values):
        self.levels = []
        dims = (rows, columns)
        grid = [row[:] for row in values]
        while True:
            self.levels.append({"dims": dims, "value": grid, "low": [[0] * dims[1] for _ in range(dims[0])],
                                "known": [[False] * dims[1] for _ in range(dims[0])]})
            if dims == (1, 1):
                break
            next_dims = (ceil_half(dims[0]), ceil_half(dims[1]))
            parent = [[min(grid[r][c] for r in range(2 * pr, min(2 * pr + 2, dims[0]))
                           for c in range(2 * pc, min(2 * pc + 2, dims[1])))
                       for pc in range(next_dims[1])] for pr in range(next_dims[0])]
            grid = parent
            dims = next_dims

    def encode(self, row, column, threshold, put_bit):
        path = []
        r, c = row, column
        for level in self.levels:
            path.append((level, r, c))
            r //= 2
            c //= 2
        low = 0
        for level, r, c in reversed(path):
            if level["low"][r][c] < low:
                level["low"][r][c] = low
            else:
                low = level["low"][r][c]
            while low < threshold:
                if low >= level["value"][r][c]:
                    if not level["known"][r][c]:
                        put_bit(1)
                        level["known"][r][c] = True
                    break
                put_bit(0)
                low += 1
            level["low"][r][c] = low


class TagTreeDecoder:
    def __init__(self, rows, columns):
        self.levels = []
        dims = (rows, columns)
        while True:
            self.levels.append({"dims": dims, "value": [[None] * dims[1] for _ in range(dims[0])],
                                "low": [[0] * dims[1] for _ in range(dims[0])]})
            if dims == (1, 1):
                break
            dims = (ceil_half(dims[0]), ceil_half(dims[1]))

    def decode(self, row, column, threshold, get_bit):
        """Returns the leaf value if it is below threshold, else None."""
        path = []
        r, c = row, column
        for level in self.levels:
            path.append((level, r, c))
            r //= 2
            c //= 2
        low = 0
        for level, r, c in reversed(path):
            if level["low"][r][c] < low:
                level["low"][r][c] = low
            else:
                low = level["low"][r][c]
            while low < threshold and level["value"][r][c] is None:
                if get_bit():
                    level["value"][r][c] = low
                else:
                    low += 1
            level["low"][r][c] = low
        value = path[0][0]["value"][row][column]
        return value if value is not None and value < threshold else None


@dataclass
class Leaf:
    included: bool
    zbp: int
    length: int


def encode_header(bands):
    """bands: list of (rows, columns, leaves[row][column]) in packet order."""
    packer = MsbFirstPacker()
    any_included = any(leaf.included for rows, columns, grid in bands for line in grid for leaf in line)
    if not any_included:
        packer.put_bit(0)
        return packer.finish()
    packer.put_bit(1)
    for rows, columns, grid in bands:
        if rows == 0 or columns == 0:
            continue
        inclusion = TagTree(rows, columns, [[0 if grid[r][c].included else 1 for c in range(columns)]
                                             for r in range(rows)])
        zero_planes = TagTree(rows, columns, [[grid[r][c].zbp if grid[r][c].included else 0
                                               for c in range(columns)] for r in range(rows)])
        for r in range(rows):
            for c in range(columns):
                leaf = grid[r][c]
                inclusion.encode(r, c, 1, packer.put_bit)
                if not leaf.included:
                    continue
                zero_planes.encode(r, c, 1 << 30, packer.put_bit)
                packer.put_bit(0)
                bits = leaf.length.bit_length()
                for _ in range(max(0, bits - 3)):
                    packer.put_bit(1)
                packer.put_bit(0)
                packer.put(leaf.length, max(3, bits))
    return packer.finish()


# output framing

@dataclass
class Word:
    data: int
    last: bool
    header: bool
    count: int
    restart: bool = False

    def pack(self):
        return (self.data | int(self.last) << 32 | int(self.header) << 33 | (self.count & 3) << 34
                | int(self.restart) << 36)


def frame_words(payload, header):
    words = []
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        data = int.from_bytes(chunk + bytes(4 - len(chunk)), "big")
        last = start + 4 >= len(payload)
        words.append(Word(data, last, header, len(payload) % 4 if last else 0))
    return words


# whole-stream model

@dataclass
class BlockResult:
    index: int
    block: Block
    index_in_tile: int
    prediction: Prediction
    candidates: list
    resume: bool = False
    budget: int = 0
    share: int = 0
    p_star: int = 0
    window: list = field(default_factory=list)
    selected: int = None
    charged: int = 0


def code_candidates(block, config, vlc):
    mb = config.mb_of(block.desc.klass)
    candidates = []
    for plane in range(NUM_PLANES):
        candidates.append(code_block(block, plane, vlc) if plane < mb else None)
    return candidates


def dropped_in(candidate, window, revision="A"):
    """Revision C also drops a candidate that falls behind, unless it is at the window's top plane."""
    if candidate.dropped:
        return True
    return revision == "C" and candidate.plane != window[-1] and candidate.behind


def select(results, config, num_coders, ntb_of=None, revision="A"):
    """Selection and budget evolution with no sit-outs; ntb_of(result) gives the NTB in force at a tile start."""
    budget = 0
    for result in results:
        desc = result.block.desc
        if desc.first_of_tile:
            budget = config.ntb if ntb_of is None else ntb_of(result)
        mb = config.mb_of(desc.klass)
        result.budget = budget
        result.share = share(budget, result.prediction.weight_product)
        result.p_star = start_plane(budget, result.prediction.thresholds, mb)
        result.window = window(result.p_star, mb, num_coders)
        result.selected = None
        result.charged = 0
        for plane in result.window:
            candidate = result.candidates[plane]
            if (not dropped_in(candidate, result.window, revision) and candidate.length <= result.share
                    and candidate.length <= budget):
                result.selected = plane
                result.charged = candidate.length
                budget -= candidate.length
                break
    return budget


def leaf_of(result, config):
    if result.selected is None:
        return Leaf(False, 0, 0)
    mb = config.mb_of(result.block.desc.klass)
    return Leaf(True, mb - 1 - result.selected, result.candidates[result.selected].length)


def precinct_bands(precinct, config):
    band_count = max(result.block.desc.band for result in precinct) + 1
    bands = []
    for band in range(band_count):
        members = [result for result in precinct if result.block.desc.band == band]
        rows = max((result.block.desc.row for result in members), default=-1) + 1
        columns = max((result.block.desc.column for result in members), default=-1) + 1
        grid = [[Leaf(False, 0, 0) for _ in range(columns)] for _ in range(rows)]
        for result in members:
            grid[result.block.desc.row][result.block.desc.column] = leaf_of(result, config)
        bands.append((rows, columns, grid))
    return bands


def expected_stream(results, config):
    """Frames of the accepted blocks, restarts at each resume mark, as pkt_* words."""
    words = []
    restart_pending = True
    precinct = []
    for result in results:
        if result.resume:
            precinct = []
            restart_pending = True
        precinct.append(result)
        if result.selected is not None:
            frame = frame_words(result.candidates[result.selected].segment, False)
            if restart_pending:
                frame[0].restart = True
                restart_pending = False
            words.extend(frame)
        if result.block.desc.last_of_precinct:
            frame = frame_words(encode_header(precinct_bands(precinct, config)), True)
            if restart_pending:
                frame[0].restart = True
                restart_pending = False
            words.extend(frame)
            precinct = []
    return words

