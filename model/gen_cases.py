"""Writes the testbench vectors in tests/cases/, one folder per bench run."""

import argparse
import os
import random
import sys

import lanarkite_model as lm
from case_builder import GENERATED_LINE, RECORD_WORDS, Case, random_samples

CLASS_NORMAL = 0
CLASS_GENEROUS = 1
CLASS_FREE = 2
CLASS_TOP = 3
CLASS_MB2 = 4
CLASS_MB1 = 5
CLASS_MB0 = 6
CLASS_LOW = 7


def length_at(samples, width, height, plane, vlc, klass=0):
    candidate = lm.code_block(lm.Block(lm.Descriptor(width, height, klass), samples), plane, vlc)
    return candidate.lm + candidate.le + candidate.lv


def tuned_samples(rng, vlc, width, height, plane, target, zero_fraction=0.0, tolerance=0.03):
    """Laplacian samples whose candidate at plane is within tolerance of target bytes."""
    low, high = 0.5, 30000.0
    best = None
    for _ in range(40):
        scale = (low * high) ** 0.5
        state = rng.getstate()
        samples = random_samples(rng, width, height, scale, zero_fraction)
        size = length_at(samples, width, height, plane, vlc)
        if best is None or abs(size - target) < abs(best[1] - target):
            best = (samples, size)
        if abs(size - target) <= tolerance * target:
            return samples
        rng.setstate(state)
        rng.random()
        if size < target:
            low = scale
        else:
            high = scale
    return best[0]


def dense_samples(rng, width, height, dense_quads, exponent=15):
    """The first dense_quads quads carry four large samples each, the rest is zero."""
    samples = [[0] * width for _ in range(height)]
    qw = (width + 1) // 2
    for k in range(dense_quads):
        qr, qc = divmod(k, qw)
        for r, c in ((2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)):
            if r < height and c < width:
                magnitude = rng.randrange(1 << (exponent - 1), 1 << exponent)
                samples[r][c] = rng.getrandbits(1) << 15 | magnitude
    return samples


def exact_total_samples(rng, vlc, target, plane=0):
    """A 32x32 block whose candidate at plane has exactly target MagSgn, MEL and VLC bytes together,
    with a dense upper part and a lower part of isolated significant quads, which all go through MEL."""
    width = height = 32
    quad_rows = 16
    dense_rows = 9

    def put(samples, qr, qc, magnitudes):
        for i, (dr, dc) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            samples[2 * qr + dr][2 * qc + dc] = rng.getrandbits(1) << 15 | magnitudes[i]

    best = None
    for _ in range(60):
        samples = [[0] * width for _ in range(height)]
        significant = set()
        for qr in range(dense_rows, quad_rows):
            for qc in range(16):
                isolated = (qr - 1, qc) not in significant and (qr, qc - 1) not in significant
                if qr > dense_rows and isolated and rng.random() < 0.4:
                    significant.add((qr, qc))
                    put(samples, qr, qc, [rng.randrange(1 << 14, 1 << 15) for _ in range(4)])
        mel_bytes = lm.code_block(lm.Block(lm.Descriptor(width, height, 0), samples), plane, vlc).le
        if best is None or mel_bytes > best[0]:
            best = (mel_bytes, samples)
    samples = best[1]
    for qr in range(dense_rows):
        for qc in range(16):
            put(samples, qr, qc, [rng.randrange(1 << 13, 1 << 15) for _ in range(4)])

    # fill the quad row above the isolated ones until the block is near the target
    for qc in range(16):
        if length_at(samples, width, height, plane, vlc) >= target - 20:
            break
        put(samples, dense_rows, qc, [rng.randrange(1 << 13, 1 << 15) for _ in range(4)])

    def total():
        return length_at(samples, width, height, plane, vlc)

    size = total()
    for _ in range(20000):
        if size == target:
            return samples
        r = rng.randrange(0, 2 * dense_rows + 2)
        c = rng.randrange(width)
        old = samples[r][c]
        magnitude = old & 0x7FFF
        if size > target:
            magnitude = magnitude >> 1 if rng.random() < 0.5 else max(1, magnitude - rng.randrange(1, 64))
        else:
            magnitude = min(32767, magnitude << 1 | 1) if rng.random() < 0.3 else min(32767, magnitude + 1)
        samples[r][c] = (old & 0x8000) | magnitude
        new_size = total()
        if abs(new_size - target) <= abs(size - target) or rng.random() < 0.05:
            size = new_size
        else:
            samples[r][c] = old
    raise RuntimeError(f"no block with exactly {target} bytes")


def magsgn_bits(block, plane):
    bits = []
    for k in range(block.desc.quads):
        lanes = block.quad_lanes(k)
        values = [(raw & 0x7FFF) >> plane for raw in lanes]
        if not any(values):
            continue
        exponent = max(values).bit_length()
        for raw, value in zip(lanes, values):
            if value:
                bits += [value >> i & 1 for i in range(exponent)] + [raw >> 15 & 1]
    return bits


def magsgn_flush(block, plane):
    """True when the last MagSgn byte starts in the last seven bits of its 64-bit word, other than a 7-bit
    byte on the first of them, so that the stuffer needs a cycle after the final word."""
    bits = magsgn_bits(block, plane)
    if not bits:
        return False
    position, capacity = 0, 8
    while position + capacity < len(bits):
        value = sum(b << i for i, b in enumerate(bits[position:position + capacity]))
        position += capacity
        capacity = 7 if value == 0xFF else 8
    offset = position - 64 * ((len(bits) - 1) // 64)
    return offset >= 58 or (offset == 57 and capacity == 8)


class StateRecorder(lm.MelEncoder):
    def __init__(self):
        super().__init__(lm.LsbFirstPacker())
        self.significant_states = []

    def event(self, bit):
        if bit:
            self.significant_states.append(self.state)
        super().event(bit)


def mel_significant_states(block, plane):
    """MEL states at which the significant quads in context 0 are coded."""
    qw = block.desc.quad_width
    recorder = StateRecorder()
    significant = []
    for k in range(block.desc.quads):
        qr, qc = divmod(k, qw)
        rho = any((raw & 0x7FFF) >> plane for raw in block.quad_lanes(k))
        above = qr > 0 and significant[k - qw]
        left = qc > 0 and significant[k - 1]
        significant.append(rho)
        if not above and not left:
            recorder.event(int(rho))
    return recorder.significant_states


def long_vlc_quads(block, plane, vlc, bits=17):
    """Quads whose VLC codeword and exponent suffix take at least the given number of bits."""
    qw = block.desc.quad_width
    significant = []
    count = 0
    for k in range(block.desc.quads):
        qr, qc = divmod(k, qw)
        values = [(raw & 0x7FFF) >> plane for raw in block.quad_lanes(k)]
        rho = sum(1 << i for i, value in enumerate(values) if value)
        above = qr > 0 and significant[k - qw]
        left = qc > 0 and significant[k - 1]
        significant.append(rho != 0)
        context = 2 * int(above) + int(left)
        if rho == 0 and context == 0:
            continue
        exponent = max(values).bit_length()
        u_off = int(exponent >= 2)
        length = vlc.lookup(context, rho, u_off)[1] + (exponent - 1 if u_off else 0)
        count += length >= bits
    return count


def sparse_samples(rng, width, height, density, low=1, high=15):
    """Isolated significant quads with the given density, lane exponents from low to high."""
    samples = [[0] * width for _ in range(height)]
    for qr in range((height + 1) // 2):
        for qc in range((width + 1) // 2):
            if rng.random() >= density:
                continue
            for r, c in ((2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)):
                if r < height and c < width and rng.random() < 0.7:
                    exponent = rng.randint(low, high)
                    samples[r][c] = rng.getrandbits(1) << 15 | rng.randrange(1 << (exponent - 1), 1 << exponent)
    return samples


def long_mel_samples(rng, vlc):
    """A 32x32 block whose MEL stream is 32 bytes at planes 0 to 2, with bit 7 of byte 30 set. Quads on
    every third diagonal are significant, as are quad 5 and not quad 0. Their samples are large enough
    for a weight to pick any of the three planes."""
    samples = [[0] * 32 for _ in range(32)]
    for qr in range(16):
        for qc in range(16):
            k = 16 * qr + qc
            if ((qr + qc) % 3 == 0 and k != 0) or k == 5:
                for r, c in ((2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)):
                    samples[r][c] = rng.getrandbits(1) << 15 | rng.randrange(1 << 11, 1 << 13)
    block = lm.Block(lm.Descriptor(32, 32, 0), samples)
    for plane in range(3):
        mel = lm.code_block(block, plane, vlc).mel
        assert len(mel) == 32 and mel[30] & 0x80, (plane, mel.hex())
    return samples


def full_half_samples(rng, vlc, plane, target=2048):
    """A 32x32 block whose candidate at plane has exactly target MagSgn, MEL and VLC bytes, with a VLC
    length that is not a multiple of 8, so that the last MagSgn/MEL word and the last VLC word share an
    address, and with nonzero bytes on both sides of that word. Quads are filled from the end of the
    block, so the last VLC bytes come from significant quads, and the first filled quad is tuned."""
    for _ in range(20):
        content = []
        for _ in range(256):
            quad = []
            for _ in range(4):
                exponent = rng.randint(min(15, plane + 9), 15) if rng.random() < 0.9 else 0
                magnitude = rng.randrange(1 << (exponent - 1), 1 << exponent) if exponent else 0
                quad.append(rng.getrandbits(1) << 15 | magnitude)
            content.append(quad)

        def build(filled, extra=None):
            samples = [[0] * 32 for _ in range(32)]
            quads = {255 - k: content[k] for k in range(filled)}
            if extra:
                quads[255 - filled] = extra
            for k, quad in quads.items():
                qr, qc = divmod(k, 16)
                for i, (dr, dc) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                    samples[2 * qr + dr][2 * qc + dc] = quad[i]
            return samples

        def total(samples):
            return length_at(samples, 32, 32, plane, vlc)

        low, high = 0, 255
        if total(build(high)) <= target:
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if total(build(middle)) <= target:
                low = middle
            else:
                high = middle
        for _ in range(300):
            extra = []
            for _ in range(4):
                exponent = rng.randint(0, 15)
                magnitude = rng.randrange(1 << (exponent - 1), 1 << exponent) if exponent else 0
                extra.append(rng.getrandbits(1) << 15 | magnitude)
            samples = build(low, extra)
            candidate = lm.code_block(lm.Block(lm.Descriptor(32, 32, 0), samples), plane, vlc)
            shared_vlc = candidate.vlc[len(candidate.vlc) - candidate.lv % 8:]
            front = candidate.magsgn + candidate.mel
            shared_front = front[len(front) - len(front) % 8:]
            if (candidate.lm + candidate.le + candidate.lv == target and candidate.lv % 8 and any(shared_vlc)
                    and any(shared_front)):
                return samples
    raise RuntimeError(f"no block of exactly {target} bytes at plane {plane}")


def calibrate(config, klass, blocks, vlc):
    """Sets the length model row of klass from the mean cost of a significant sample per plane."""
    totals = [0.0] * 16
    counts = [0] * 16
    for candidate_block in blocks:
        bins = lm.histogram(candidate_block)
        for p in range(15):
            significant = sum(bins[e] for e in range(p + 1, 16))
            if significant == 0:
                continue
            candidate = lm.code_block(candidate_block, p, vlc)
            totals[p] += candidate.length / significant
            counts[p] += 1
    for p in range(16):
        cost = int(round(256 * totals[p] / counts[p])) if counts[p] else 0
        config.md[klass * 16 + p] = min(0xFFFF, cost) | (0xA5A5 << 16)


def new_config(tile_blocks, ntb):
    config = lm.Config(tile_blocks=tile_blocks, ntb=ntb)
    config.weights = [16] * 16
    config.mb = [15] * 16
    config.md = [0] * 256
    return config


def normal_blocks(rng, vlc, count, targets=(300, 1100), width=32, height=32, plane=4):
    out = []
    for _ in range(count):
        target = rng.randrange(*targets)
        out.append(tuned_samples(rng, vlc, width, height, plane, target, tolerance=0.08))
    return out


def precinct_layout(band_grids):
    """(band, row, column) of every block of a precinct, bands in order, raster order in each band."""
    layout = []
    for band, (rows, columns) in enumerate(band_grids):
        for r in range(rows):
            for c in range(columns):
                layout.append((band, r, c))
    return layout


def add_precinct(case, layout, payloads, first_of_tile_at=()):
    items = []
    for position, ((band, row, column), (width, height, klass, samples)) in enumerate(zip(layout, payloads)):
        desc = lm.Descriptor(width, height, klass, band, row, column, position in first_of_tile_at,
                             position == len(layout) - 1)
        items.append(case.add(lm.Block(desc, samples)))
    return items


def by_item(results):
    return {result.item: result for result in results}


# cases

def case_workload(vlc):
    config = new_config(16, 17000)
    config.weights[CLASS_NORMAL] = 20
    config.weights[CLASS_GENEROUS] = 2
    case = Case("workload", config, seed=101)
    rng = case.rng
    layout = precinct_layout([(2, 2), (2, 2), (2, 4)])
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 12)]
    calibrate(config, CLASS_NORMAL, training, vlc)
    calibrate(config, CLASS_GENEROUS, training, vlc)

    case.phase()
    case.dummy()
    for tile in range(7):
        payloads = []
        if tile == 2:
            for k in range(16):
                target = 1530 if k % 2 == 0 else 500
                payloads.append((32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, target, tolerance=0.02)))
        elif tile == 5:
            for k in range(16):
                if k % 2 == 0:
                    payloads.append((32, 32, CLASS_GENEROUS, dense_samples(rng, 32, 32, 120 + 2 * k)))
                else:
                    payloads.append((32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 280, tolerance=0.05)))
        else:
            for samples in normal_blocks(rng, vlc, 16):
                payloads.append((32, 32, CLASS_NORMAL, samples))
            if tile in (1, 3):
                for k in (5, 11):
                    run = dense_samples(rng, 32, 32, 64, 12)
                    rest = payloads[k][3]
                    merged = [run[r] if r < 8 else rest[r] for r in range(32)]
                    payloads[k] = (32, 32, CLASS_NORMAL, merged)
        if tile == 6:
            case.phase()
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    steady = [r for r in results if 4 <= r.index < 80]
    mean = sum(r.charged for r in steady) / len(steady)
    alternating = [r for r in results if 32 <= r.index <= 47]
    assert all(r.selected == r.window[0] for r in alternating), "alternating tile not won by the finest plane"
    sizes = [r.charged for r in alternating]
    assert all(1450 < s < 1600 for s in sizes[0::2]) and all(450 < s < 560 for s in sizes[1::2]), sizes
    dense = [r for r in results if 80 <= r.index <= 95 and r.index % 2 == 0]
    assert all(r.selected == 0 and r.charged > 1250 for r in dense), [(r.selected, r.charged) for r in dense]
    assert mean < 1024, mean
    case.parameters[11] = 4          # first block of the measured part
    case.parameters[12] = 80         # block after it
    return case


def case_burst(vlc):
    """Groups of four blocks of about 2 KB and six of about 0.3 KB, each won by its finest plane when no
    coder sits out, so that the mean stays under 1 KB while the output falls behind during the large ones."""
    config = new_config(10, 60000)
    config.weights[CLASS_GENEROUS] = 2
    case = Case("burst", config, seed=1111)
    rng = case.rng
    layout = precinct_layout([(2, 5)])
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 12)]
    calibrate(config, CLASS_GENEROUS, training, vlc)

    case.phase()
    case.dummy()
    for _ in range(8):
        payloads = []
        for _ in range(4):
            payloads.append((32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 2000, tolerance=0.01)))
        for _ in range(6):
            payloads.append((32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 300, tolerance=0.05)))
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)

    # finest plane wins, sizes as planned
    assert all(r.selected == r.window[0] == 0 for r in results), [(r.selected, r.window) for r in results]
    sizes = [r.charged for r in results]
    large = [s for k, s in enumerate(sizes) if k % 10 < 4]
    small = [s for k, s in enumerate(sizes) if k % 10 >= 4]
    assert all(1950 <= s <= 2050 for s in large) and all(270 <= s <= 330 for s in small), sizes
    assert sum(sizes) / len(sizes) < 1024, sum(sizes) / len(sizes)

    case.parameters[11] = 10         # first block of the measured part
    case.parameters[12] = 70         # block after it
    case.parameters[13] = 10         # blocks in a group
    return case


def case_edges(vlc):
    config = new_config(4, 9000)
    config.weights[CLASS_FREE] = 0
    config.weights[CLASS_LOW] = 3
    config.mb[CLASS_TOP] = 9
    config.mb[CLASS_MB2] = 2
    config.mb[CLASS_MB1] = 1
    config.mb[CLASS_MB0] = 0
    case = Case("edges", config, seed=202, exact=True)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 700))]
    for klass in (CLASS_NORMAL, CLASS_MB2, CLASS_MB1, CLASS_MB0, CLASS_LOW):
        calibrate(config, klass, training, vlc)
    for p in range(16):
        config.md[CLASS_TOP * 16 + p] = 0xFFFF
    case.phase()
    case.dummy()

    def small(width, height, scale, cap=32767):
        return random_samples(rng, width, height, scale, 0.2, cap)

    # edge widths 7 rows high, one precinct in three bands
    payloads = [(16, 7, CLASS_NORMAL, small(16, 7, 60)), (24, 7, CLASS_NORMAL, small(24, 7, 40)),
                (28, 7, CLASS_NORMAL, small(28, 7, 90)), (28, 7, CLASS_NORMAL, small(28, 7, 20)),
                (16, 7, CLASS_NORMAL, small(16, 7, 5)), (24, 7, CLASS_NORMAL, small(24, 7, 200))]
    add_precinct(case, precinct_layout([(1, 2), (1, 2), (1, 2)]), payloads, first_of_tile_at=(0, 4))

    # window clamping: p* = 0, p* = mb - 1, mb below the coder count, mb read as 15
    payloads = [(32, 32, CLASS_FREE, small(32, 32, 3)), (32, 32, CLASS_TOP, small(32, 32, 40, 511)),
                (8, 8, CLASS_MB2, small(8, 8, 2, 3)), (8, 8, CLASS_MB1, small(8, 8, 1, 1)),
                (12, 6, CLASS_MB0, small(12, 6, 300)), (31, 31, CLASS_LOW, small(31, 31, 30)),
                (1, 1, CLASS_NORMAL, [[0x8005]]), (3, 5, CLASS_NORMAL, small(3, 5, 500))]
    add_precinct(case, precinct_layout([(2, 4)]), payloads, first_of_tile_at=(0, 4))

    # the 2048-byte candidate is kept, the 2049-byte one is dropped
    kept = exact_total_samples(rng, vlc, 2048)
    dropped = exact_total_samples(rng, vlc, 2049)
    payloads = [(32, 32, CLASS_FREE, kept), (32, 32, CLASS_FREE, dropped),
                (27, 20, CLASS_NORMAL, small(27, 20, 80)), (2, 32, CLASS_NORMAL, small(2, 32, 70))]
    exact_items = add_precinct(case, precinct_layout([(1, 1), (1, 1), (1, 2)]), payloads, first_of_tile_at=(0,))

    # a tile longer than TILE_BLOCKS, then blocks of one row and one column
    payloads = [(32, 1, CLASS_NORMAL, small(32, 1, 900)), (1, 32, CLASS_NORMAL, small(1, 32, 900)),
                (20, 20, CLASS_NORMAL, small(20, 20, 50)), (20, 20, CLASS_NORMAL, small(20, 20, 50)),
                (20, 20, CLASS_NORMAL, small(20, 20, 50)), (20, 20, CLASS_NORMAL, small(20, 20, 50))]
    add_precinct(case, precinct_layout([(2, 3)]), payloads, first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    by_class = {r.block.desc.klass: r for r in results}
    assert by_class[CLASS_FREE].p_star == 0
    top = by_class[CLASS_TOP]
    assert top.p_star == 8 and top.window == [6, 7, 8], (top.p_star, top.window)
    assert by_class[CLASS_MB2].window == [0, 1] and by_class[CLASS_MB1].window == [0]
    table = by_item(results)
    kept_result, dropped_result = table[exact_items[0]], table[exact_items[1]]
    kept_candidate = kept_result.candidates[0]
    assert kept_candidate.lm + kept_candidate.le + kept_candidate.lv == 2048
    assert kept_result.selected == 0 and not kept_candidate.dropped
    dropped_candidate = dropped_result.candidates[0]
    assert dropped_candidate.lm + dropped_candidate.le + dropped_candidate.lv == 2049
    assert dropped_candidate.dropped and dropped_result.selected == 1
    return case


def case_order(vlc):
    config = new_config(64, 400000)
    config.weights[CLASS_NORMAL] = 16
    config.weights[CLASS_GENEROUS] = 1
    case = Case("order", config, seed=303)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    calibrate(config, CLASS_GENEROUS, training, vlc)

    def unfit():
        # every candidate of the window overflows its half
        return (32, 32, CLASS_GENEROUS, dense_samples(rng, 32, 32, 256, 15))

    def small(width=16, height=16, target=150):
        return (width, height, CLASS_NORMAL, tuned_samples(rng, vlc, width, height, 2, target, tolerance=0.1))

    case.phase()
    case.dummy()
    # three bands with some blocks not included
    layout = precinct_layout([(3, 2), (2, 3), (2, 2)])
    payloads = [small() for _ in layout]
    for position in (0, 3, 8, 11, 15):
        payloads[position] = unfit()
    add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    # a precinct with no block included, then a 1.6 KB last block before a new precinct
    add_precinct(case, [(0, 0, 0)], [unfit()])
    large = (32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 1640, tolerance=0.02))
    add_precinct(case, precinct_layout([(1, 2)]), [small(), large])
    add_precinct(case, precinct_layout([(1, 3)]), [small(8, 8, 40), small(8, 8, 40), small(8, 8, 40)])

    # sit-outs with the output held: blocks where every window plane fits show a finest plane left out,
    # blocks where only the coarsest fits show that the coarsest is never left out
    case.phase()
    coarsest_only = None
    for dense in range(200, 232):
        samples = dense_samples(rng, 32, 32, dense)
        totals = [length_at(samples, 32, 32, p, vlc) for p in range(3)]
        if totals[0] > 2048 and totals[1] > 2048 and totals[2] <= 2040:
            coarsest_only = samples
            break
    assert coarsest_only is not None

    def all_fit():
        return (32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 500, tolerance=0.1))

    payloads = [all_fit(), all_fit(), all_fit(), (32, 32, CLASS_GENEROUS, coarsest_only), all_fit(),
                (32, 32, CLASS_GENEROUS, coarsest_only), all_fit(), all_fit()]
    sitout_items = add_precinct(case, precinct_layout([(2, 4)]), payloads)

    # precinct state reuse: a large precinct, then two one-block precincts with the output held
    case.phase()
    payloads = [small(32, 32, 300) for _ in range(12)]
    add_precinct(case, precinct_layout([(2, 2), (2, 2), (2, 2)]), payloads)
    case.phase()
    add_precinct(case, [(0, 0, 0)], [small(16, 16, 120)])
    add_precinct(case, [(0, 0, 0)], [small(16, 16, 120)])
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    table = by_item(results)
    for position, item in enumerate(sitout_items):
        r = table[item]
        fitting = [q for q in r.window
                   if not r.candidates[q].dropped and r.candidates[q].length <= min(r.share, r.budget)]
        expected = r.window[2:] if position in (3, 5) else r.window
        assert len(r.window) == 3 and fitting == expected, (position, r.window, fitting)
    return case


def case_budget(vlc):
    config = new_config(8, 2600)
    case = Case("budget", config, seed=404)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 8, (200, 900))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    # an optimistic model, so that tiles run short at their ends
    for p in range(16):
        cost = config.md[p] & 0xFFFF
        config.md[p] = (cost * 5) // 8
    case.phase()
    case.dummy()
    layout8 = precinct_layout([(2, 4)])
    for tile in range(6):
        size = 10 if tile == 4 else 8
        layout = layout8 if size == 8 else precinct_layout([(2, 5)])
        payloads = [(32, 32, CLASS_NORMAL, s) for s in normal_blocks(rng, vlc, size, (250, 1000), plane=3)]
        if tile == 2:
            payloads[0] = (32, 32, CLASS_NORMAL, [[0] * 32 for _ in range(32)])
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    empty = [r.index for r in results if r.selected is None]
    tile_ends = [r.index for r in results if r.block.desc.last_of_precinct]
    assert any(i in tile_ends for i in empty), ("no empty block at a tile end", empty)
    return case


def case_ntb(vlc):
    config = new_config(1, 0)
    case = Case("ntb", config, seed=505)
    rng = case.rng
    samples = [[0x0123, 0x8456], [0x8009, 0x0300]]
    for p in range(16):
        config.md[p] = [20, 10, 5, 3, 2, 1][p] * 256 // 4 if p < 6 else 0
    probe = lm.Block(lm.Descriptor(2, 2, 0, first_of_tile=True, last_of_precinct=True), samples)
    candidates = lm.code_candidates(probe, config, vlc)
    def plane_at(value):
        config.ntb = value
        result = lm.BlockResult(0, probe, 0, lm.predict(probe, config, 0), candidates)
        lm.select([result], config, 3)
        return result.selected

    high = 1000
    low = next(v for v in range(1, high) if plane_at(v) not in (None, plane_at(high)))
    values = (high, low)
    planes = [plane_at(v) for v in values]
    assert planes[0] != planes[1] and None not in planes, planes
    config.ntb = values[0]
    case.parameters[11] = values[0]
    case.parameters[12] = values[1]
    case.parameters[13] = 200
    case.phase()
    case.dummy()
    case.phase()
    for _ in range(200):
        case.add(lm.Block(lm.Descriptor(2, 2, 0, first_of_tile=True, last_of_precinct=True), samples))
    case.phase()
    case.build(vlc)
    return case


def case_reset_clk(vlc):
    config = new_config(6, 5000)
    case = Case("reset_clk", config, seed=606)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    layout = precinct_layout([(2, 3)])
    case.phase()
    case.dummy()
    for tile in range(2):
        payloads = [(32, 32, CLASS_NORMAL, s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    # rst_n in the middle of a block, with four headers in HB that the held output has kept back: a
    # one-block precinct of 32x32 that is selected after the bench holds pkt_ready low at cycle 400 of
    # the phase, three one-quad precincts right behind it, then a block cut by the reset. The timing
    # rests on these blocks' sizes, so they draw from a generator that earlier blocks do not move.
    case.phase()
    single = precinct_layout([(1, 1)])
    held = random.Random(607)
    add_precinct(case, single, [(32, 32, CLASS_NORMAL, normal_blocks(held, vlc, 1, (200, 900))[0])],
                 first_of_tile_at=(0,))
    for _ in range(3):
        add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))])
    cut = case.add(lm.Block(lm.Descriptor(32, 32, CLASS_NORMAL, 0, 0, 1), random_samples(held, 32, 32, 40)))
    case.items[cut].reset_at = 70
    # a block that is not the first of a tile is discarded after the reset
    case.add(lm.Block(lm.Descriptor(16, 16, CLASS_NORMAL, 0, 1, 1), random_samples(rng, 16, 16, 40)))
    for k in range(4):
        add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))],
                     first_of_tile_at=(0,) if k == 0 else ())
    for tile in range(2):
        payloads = [(32, 32, CLASS_NORMAL, s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    case.phase()
    case.build(vlc)
    return case


def case_reset_ring(vlc):
    config = new_config(4, 4000)
    case = Case("reset_ring", config, seed=707, exact=True)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 600))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    config.weights[3] = 0x21
    config.mb[9] = 7
    case.phase()
    case.dummy()
    layout = precinct_layout([(2, 2)])
    for tile in range(4):
        payloads = [(32, 32, CLASS_NORMAL, s) for s in normal_blocks(rng, vlc, 4, (150, 500))]
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
    case.phase()
    case.build(vlc)
    case.ring_classes.add(9)
    return case


def case_framing(vlc):
    config = new_config(3, 3000)
    case = Case("framing", config, seed=808)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 4, (200, 600))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    layout = precinct_layout([(1, 3)])

    def tile(count=3, faulty=None, framing="ok", offset=0):
        payloads = [(16, 16, CLASS_NORMAL, random_samples(rng, 16, 16, 30, 0.3)) for _ in range(count)]
        start = len(case.items)
        add_precinct(case, layout, payloads, first_of_tile_at=(0,))
        if faulty is not None:
            case.items[start + faulty].framing = framing
            case.items[start + faulty].framing_offset = offset

    def discarded():
        case.add(lm.Block(lm.Descriptor(32, 32, CLASS_NORMAL, 0, 0, 1), random_samples(rng, 32, 32, 30)))

    case.phase()
    case.dummy()
    tile()
    case.phase()
    tile(faulty=1, framing="early", offset=20)
    case.phase()
    discarded()
    tile()
    case.phase()
    tile(faulty=2, framing="late", offset=6)
    case.phase()
    discarded()
    tile()
    case.phase()
    tile(faulty=0, framing="missing")
    case.phase()
    discarded()
    tile()
    tile()

    # A restart with headers in HB. The third one-block precinct has the tile's whole budget, and its
    # segment keeps the output busy for some 500 cycles after its selection. The 32x32 block without
    # coef_last enters the input half that the third block frees, so the restart comes about 260 cycles
    # after that selection, while its header and the one-quad precinct's wait behind the segment. The
    # timing rests on these blocks' sizes, so they draw from a generator that earlier blocks do not move.
    case.phase()
    held = random.Random(809)
    single = precinct_layout([(1, 1)])
    add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))], first_of_tile_at=(0,))
    add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))])
    add_precinct(case, single, [(32, 32, CLASS_NORMAL, tuned_samples(held, vlc, 32, 32, 0, 2000))])
    add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))])
    case.add(lm.Block(lm.Descriptor(32, 32, CLASS_NORMAL, 0, 0, 1), random_samples(held, 32, 32, 30)),
             framing="missing")
    case.phase()
    case.add(lm.Block(lm.Descriptor(1, 1, CLASS_NORMAL, 0, 0, 1), [[held.getrandbits(16)]]))
    for k in range(4):
        add_precinct(case, single, [(2, 2, CLASS_NORMAL, random_samples(held, 2, 2, 40))],
                     first_of_tile_at=(0,) if k == 0 else ())
    tile()

    # one-beat blocks that start a tile but lack coef_last, each after a one-beat block that is discarded
    case.phase()
    sweep = 96
    for _ in range(sweep + 1):
        case.add(lm.Block(lm.Descriptor(1, 1, CLASS_NORMAL, first_of_tile=True, last_of_precinct=True),
                          [[rng.getrandbits(16)]]), framing="missing")
        case.add(lm.Block(lm.Descriptor(1, 1, CLASS_NORMAL, 0, 0, 1), [[rng.getrandbits(16)]]))
    case.phase()
    tile()

    # restarts swept across the selection of a one-quad tile start: the tile start, a block whose only
    # beat lacks coef_last, then a one-beat block that the discard swallows
    case.phase()
    loop_first = len(case.items)
    loop_trials = 72
    for _ in range(loop_trials):
        case.add(lm.Block(lm.Descriptor(2, 2, CLASS_NORMAL, first_of_tile=True),
                          random_samples(rng, 2, 2, 40)))
        case.add(lm.Block(lm.Descriptor(1, 1, CLASS_NORMAL, 0, 0, 1), [[rng.getrandbits(16)]]), framing="missing")
        case.add(lm.Block(lm.Descriptor(1, 1, CLASS_NORMAL, 0, 0, 2), [[rng.getrandbits(16)]]))
    case.phase()
    tile()
    case.phase()
    case.parameters[11] = 4
    case.parameters[12] = sweep
    case.parameters[14] = loop_trials
    results = case.build(vlc)
    lm.select(results, config, 3)
    starts = [r for r in results if r.block.desc.quads == 1 and r.item >= loop_first]
    assert len(starts) == loop_trials and all(r.selected is not None for r in starts)
    return case


CODER_BUDGET = 4000


def case_coders(vlc):
    """One-block tiles coded after the output has gone quiet, so coder k codes plane k into its half 0.
    Each block's class has a weight whose share keeps the candidate of one chosen coder and rejects the
    finer ones, and the blocks reach the streams' corners in every coder."""
    config = new_config(1, CODER_BUDGET)
    case = Case("coders", config, seed=909, exact=True)
    rng = case.rng
    classes = {}

    def class_of(weight):
        if weight not in classes:
            classes[weight] = len(classes)
            config.weights[classes[weight]] = weight
        return classes[weight]

    def weight_for(block, plane):
        candidates = [lm.code_block(block, p, vlc) for p in range(plane + 1)]
        if candidates[plane].dropped:
            return None
        if plane == 0:
            return 16
        weight = 16 * CODER_BUDGET // candidates[plane].length
        if not 1 <= weight <= 255:
            return None
        share = min(lm.LENGTH_MAX, 16 * CODER_BUDGET // weight)
        if all(c.dropped or c.length > share for c in candidates[:plane]):
            return weight
        return None

    targets = []

    def keep(plane, width, height, samples):
        block = lm.Block(lm.Descriptor(width, height, 0), samples)
        weight = weight_for(block, plane)
        if weight is None:
            return False
        targets.append((plane, width, height, class_of(weight), samples))
        return True

    def search(plane, make, accept, what):
        for _ in range(400):
            width, height, samples = make()
            block = lm.Block(lm.Descriptor(width, height, 0), samples)
            if accept(block) and keep(plane, width, height, samples):
                return
        raise RuntimeError(f"coders: no {what} block for plane {plane}")

    def sparse_then_dense(density):
        samples = sparse_samples(rng, 32, 32, density)
        dense = dense_samples(rng, 32, 32, 256, 14)
        return 32, 32, [dense[r] if r >= 24 else samples[r] for r in range(32)]

    def long_vlc():
        width = rng.choice((32, 30, 24))
        samples = [[0] * width for _ in range(32)]
        for r in range(32):
            for c in range(width):
                if rng.random() < 0.45:
                    exponent = rng.randint(12, 15)
                    samples[r][c] = rng.getrandbits(1) << 15 | rng.randrange(1 << (exponent - 1), 1 << exponent)
        return width, 32, samples

    def laplacian():
        width = rng.choice((32, 32, 28, 20))
        height = rng.choice((32, 32, 24, 18))
        return width, height, random_samples(rng, width, height, rng.choice((30, 80, 200, 500)), 0.3)

    for plane in range(3):
        # a candidate of exactly 2048 bytes, whose MagSgn/MEL and VLC regions share their last word
        keep(plane, 32, 32, full_half_samples(rng, vlc, plane))

        # long MEL runs ending in significant quads at MEL states 9 to 12
        search(plane, lambda: sparse_then_dense(0.04),
               lambda b: sum(s >= 9 for s in mel_significant_states(b, plane)) >= 4, "MEL")
        if plane == 0:
            search(plane, lambda: (32, 32, sparse_samples(rng, 32, 32, 0.02)),
                   lambda b: max(mel_significant_states(b, plane), default=0) >= 11, "sparse MEL")

        # VLC words of 17 bits and more, so that the packer completes three bytes in a cycle, and 0xFF bytes
        for _ in range(2):
            search(plane, long_vlc, lambda b: long_vlc_quads(b, plane, vlc) >= 40
                   and lm.code_block(b, plane, vlc).vlc.count(0xFF) >= 4, "VLC")

        # a MagSgn stream whose last byte needs the stuffer's extra cycle
        for _ in range(2):
            search(plane, laplacian, lambda b: magsgn_flush(b, plane), "MagSgn flush")

    # the longest MEL streams, won by every coder in turn
    mel_rng = random.Random(911)
    for plane in range(3):
        if not keep(plane, 32, 32, long_mel_samples(mel_rng, vlc)):
            raise RuntimeError(f"coders: no weight for the long MEL block at plane {plane}")

    # a 1.5 KB win at each plane, then a block sent at once whose finest plane wins, so that the second
    # block starts while the first one's half is still sending
    pair_rng = random.Random(913)
    following = set()
    for held in (2, 1, 0, 2):
        search(held, lambda: (32, 32, tuned_samples(pair_rng, vlc, 32, 32, held, 1500)),
               lambda b: lm.code_block(b, held, vlc).length > 1200, "held")
        search(0, lambda: (32, 32, tuned_samples(pair_rng, vlc, 32, 32, 0, 600)), lambda b: True, "following")
        following.add(len(targets) - 1)

    case.phase()
    case.dummy()
    for index, (plane, width, height, klass, samples) in enumerate(targets):
        item = add_precinct(case, [(0, 0, 0)], [(width, height, klass, samples)], first_of_tile_at=(0,))[0]
        case.items[item].follows = index in following
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    assert [r.selected for r in results] == [t[0] for t in targets], [r.selected for r in results]
    assert len(classes) <= 16, classes
    return case


def case_predictor(vlc):
    """One-block tiles whose budget sits right at the threshold of a plane with a large cost, so that any
    error in n[p] * cost[p] or in L * D moves the start plane. Costs have their top bits set."""
    config = new_config(1, CODER_BUDGET)
    case = Case("predictor", config, seed=1010, exact=True)
    rng = case.rng
    budget = CODER_BUDGET

    # (n at the plane, cost, threshold just above the budget rather than at or below it)
    knives = [(3, 0xC000 | rng.getrandbits(13), True), (3, 0xC5A3, True),
              (11, 0xD000 | rng.getrandbits(12), True), (19, 0xC000 | rng.getrandbits(13), True),
              (7, 0xC000 | rng.getrandbits(13), True), (15, 0xC000 | rng.getrandbits(12), True),
              (3, 0xFFFF, True), (5, 0x8001, False)]
    while len(knives) < 15:
        count = rng.randint(1, 40)
        cost = rng.randrange(0x4000, 0x10000)
        if 300 <= count * cost >> 8 <= 3500:
            knives.append((count, cost, rng.random() < 0.5))

    case.phase()
    case.dummy()

    # an ordinary block first, coded at plane 0 with the last class, whose MD row is left at zero
    lead = 15
    add_precinct(case, [(0, 0, 0)], [(32, 32, lead, random_samples(rng, 32, 32, 60, 0.2))], first_of_tile_at=(0,))
    expected = [0]
    for klass, (count, cost, above) in enumerate(knives):
        plane = rng.randint(3, 10)
        length = count * cost >> 8
        if above:
            weight = (16 * (budget + 1) + length - 1) // length
        else:
            weight = (16 * (budget + 1) - 1) // length
        assert 1 <= weight <= 255 and ((length * weight >> 4) > budget) == above, (count, cost, weight)
        config.weights[klass] = weight
        for p in range(16):
            config.md[klass * 16 + p] = 0xFFFF if p < plane else (cost if p == plane else 0)
        samples = [[0] * 8 for _ in range(8)]
        cells = rng.sample([(r, c) for r in range(8) for c in range(8)], count + 8)
        for i, (r, c) in enumerate(cells):
            exponent = rng.randint(plane + 1, plane + 3) if i < count else plane
            samples[r][c] = rng.getrandbits(1) << 15 | rng.randrange(1 << (exponent - 1), 1 << exponent)
        add_precinct(case, [(0, 0, 0)], [(8, 8, klass, samples)], first_of_tile_at=(0,))
        expected.append(plane + 1 if above else plane)
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    assert [r.p_star for r in results] == expected, ([r.p_star for r in results], expected)
    assert all(r.selected == r.window[0] for r in results)
    return case


PREPARE_NTB = 0x3FF005


def case_prepare(vlc):
    """Budgets against thresholds that the selector compares in parts. A block whose threshold at plane 2
    lies 38 below NTB across a 4096 boundary follows a block that charges more than that, so plane 2 must
    not qualify. Then a tile start whose thresholds at planes 0 and 1 reach bit 22 while NTB does not."""
    config = new_config(100, PREPARE_NTB)
    case = Case("prepare", config, seed=1313, exact=True)
    rng = case.rng

    def planes_significant(width, height, low, high):
        samples = [[0] * width for _ in range(height)]
        for r in range(height):
            for c in range(width):
                exponent = rng.randint(low, high)
                samples[r][c] = rng.getrandbits(1) << 15 | rng.randrange(1 << (exponent - 1), 1 << exponent)
        return samples

    # the leading block, coded at plane 0 with a length of several hundred bytes
    lead_class, border_class, upper_class = 0, 1, 2
    lead = tuned_samples(rng, vlc, 32, 32, 0, 700, tolerance=0.1)

    # the following block: T[2] = (L[2] * 99 * 200) >> 4 just below NTB, L[0] and L[1] at the maximum
    config.weights[border_class] = 200
    border = planes_significant(8, 8, 4, 6)
    product = 99 * 200
    length = max(value for value in range(1, 4096) if (value * product) >> 4 < PREPARE_NTB // 4096 * 4096)
    count = 64
    cost = next(value for value in range(1, 0x10000) if (count * value) >> 8 == length)
    for p in range(16):
        config.md[border_class * 16 + p] = 0xFFFF if p < 2 else (cost if p == 2 else 0)

    # the tile start: T[0] and T[1] = (4095 * 100 * 200) >> 4, above 0x400000
    config.weights[upper_class] = 200
    upper = planes_significant(8, 8, 3, 5)
    for p in range(16):
        config.md[upper_class * 16 + p] = 0xFFFF if p < 2 else 0

    case.phase()
    case.dummy()
    items = add_precinct(case, precinct_layout([(1, 2)]), [(32, 32, lead_class, lead), (8, 8, border_class, border)],
                         first_of_tile_at=(0,))
    case.items[items[1]].follows = True
    add_precinct(case, [(0, 0, 0)], [(8, 8, upper_class, upper)], first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    lead_result, border_result, upper_result = results

    # the margin and the charge that decide plane 2 of the following block
    threshold = border_result.prediction.thresholds[2]
    assert threshold // 4096 + 1 == PREPARE_NTB // 4096 and threshold % 4096 > PREPARE_NTB % 4096, hex(threshold)
    assert PREPARE_NTB - threshold < lead_result.charged, (PREPARE_NTB - threshold, lead_result.charged)
    assert [r.selected for r in results] == [0, 2, 1], [r.selected for r in results]
    assert all(t >> 22 > PREPARE_NTB >> 22 for t in upper_result.prediction.thresholds[:2])

    # a wrong window one plane lower must send a different plane
    for result, plane in ((border_result, 1), (upper_result, 0)):
        candidate = result.candidates[plane]
        assert not candidate.dropped and candidate.length <= result.share, (result.index, plane)
    return case


def case_gap(vlc):
    """Blocks followed by long input gaps: the first block after reset alone, a precinct's close, blocks in
    the middle of a precinct, a one-quad block, a precinct with no block included, and a precinct sent
    while the output is held, so that its last blocks wait for a free half with no block behind them."""
    config = new_config(64, 400000)
    config.weights[CLASS_GENEROUS] = 1
    case = Case("gap", config, seed=1212)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
    calibrate(config, CLASS_NORMAL, training, vlc)
    calibrate(config, CLASS_GENEROUS, training, vlc)

    def full(target):
        return (32, 32, CLASS_NORMAL, tuned_samples(rng, vlc, 32, 32, 0, target, tolerance=0.1))

    def small():
        return (16, 16, CLASS_NORMAL, tuned_samples(rng, vlc, 16, 16, 0, 150, tolerance=0.1))

    def unfit():
        return (32, 32, CLASS_GENEROUS, dense_samples(rng, 32, 32, 256, 15))

    def block(payload, column, first=False, last=False):
        width, height, klass, samples = payload
        return case.add(lm.Block(lm.Descriptor(width, height, klass, 0, 0, column, first, last), samples))

    case.phase()
    case.dummy()
    case.phase()
    block(full(600), 0, first=True)
    case.phase()
    block(full(800), 1)
    block(full(700), 2, last=True)
    case.phase()
    for column in range(3):
        block(small(), column)
    case.phase()
    block((2, 2, CLASS_NORMAL, random_samples(rng, 2, 2, 60)), 3, last=True)
    case.phase()
    block(unfit(), 0, last=True)
    held_phase = len(case.phase_starts)
    case.phase()
    large = [(32, 32, CLASS_GENEROUS, tuned_samples(rng, vlc, 32, 32, 0, 1500, tolerance=0.03)) for _ in range(8)]
    add_precinct(case, precinct_layout([(2, 4)]), large)
    case.phase()
    results = case.build(vlc)

    # the last block of a phase that ends inside a precinct is included whatever planes sit out
    phase_ends = {case.phase_starts[k + 1] - 1 for k in range(len(case.phase_starts) - 1)}
    for count in (2, 3, 4):
        lm.select(results, config, count)
        for r in results:
            if r.item in phase_ends and not r.block.desc.last_of_precinct:
                assert all(not r.candidates[q].dropped and r.candidates[q].length <= min(r.share, r.budget)
                           for q in r.window), (r.index, r.window)
    lm.select(results, config, 3)
    assert results[-9].selected is None and all(r.selected is not None for r in results[-8:])
    case.parameters[11] = 8000       # cycles of each gap
    case.parameters[12] = held_phase
    case.parameters[13] = 4000       # cycles that the output is held from the start of that phase
    return case


def adversarial_samples(rng, large=(14, 15)):
    """Each quad holds one large sample and three of magnitude 1. At plane 0 all four lanes are significant
    and take U + 1 = 15 or 16 MagSgn bits each, so the candidate passes 2 KB within the block, while at
    plane 1 only the large sample is left, about a quarter of the bits."""
    samples = [[0] * 32 for _ in range(32)]
    for qr in range(16):
        for qc in range(16):
            lanes = [rng.getrandbits(1) << 15 | 1 for _ in range(4)]
            exponent = rng.randint(*large)
            lanes[rng.randrange(4)] = rng.getrandbits(1) << 15 | rng.randrange(1 << (exponent - 1), 1 << exponent)
            for i, (dr, dc) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                samples[2 * qr + dr][2 * qc + dc] = lanes[i]
    return samples


def case_stall(vlc):
    """Groups of three blocks whose finest candidate passes 2 KB and is dropped, and one block of about
    0.3 KB. Weights of 0 give p* = 0 and a share of 4095, so plane 1 wins the large blocks and the mean
    stays under 1 KB while the finest coder's write queue asks for stalls until its candidate is dropped."""
    config = new_config(1, 4000000)
    config.weights[CLASS_NORMAL] = 0
    case = Case("stall", config, seed=1313)
    rng = case.rng
    layout = precinct_layout([(2, 4)])
    case.phase()
    case.dummy()
    for tile in range(10):
        payloads = []
        for k in range(8):
            if k % 4 == 3:
                payloads.append((32, 32, CLASS_NORMAL, tuned_samples(rng, vlc, 32, 32, 0, 300, tolerance=0.05)))
            else:
                payloads.append((32, 32, CLASS_NORMAL, adversarial_samples(rng)))
        add_precinct(case, layout, payloads, first_of_tile_at=(0,) if tile == 0 else ())
    case.phase()
    results = case.build(vlc)
    lm.select(results, config, 3)
    large = [r for r in results if r.index % 4 != 3]
    assert all(r.window == [0, 1, 2] and r.candidates[0].dropped and r.selected == 1 for r in large), \
        [(r.window, r.candidates[0].length, r.selected) for r in large]
    mean = sum(r.charged for r in results) / len(results)
    assert mean < 1024, mean
    case.parameters[11] = 8          # first block of the measured part
    case.parameters[12] = 72         # block after it
    case.parameters[13] = 8          # blocks in a group
    return case


def with_quads(samples, source, quads):
    """samples with the given quads taken from source."""
    merged = [line[:] for line in samples]
    for k in quads:
        qr, qc = divmod(k, 16)
        for r, c in ((2 * qr, 2 * qc), (2 * qr + 1, 2 * qc), (2 * qr, 2 * qc + 1), (2 * qr + 1, 2 * qc + 1)):
            merged[r][c] = source[r][c]
    return merged


def all_lanes_samples(quads, value=0x7FFF):
    samples = [[0] * 32 for _ in range(32)]
    return with_quads(samples, [[value] * 32 for _ in range(32)], quads)


def dense_groups_case(name, seed, vlc, dense_block):
    """Ten precincts of eight full blocks, weights of 0 as in the stall case, so that the window is planes
    0 to 2 and plane 0 wins whenever it fits. dense_block(rng, k) gives block k of a precinct, or None for
    a block of about 0.3 KB."""
    config = new_config(1, 4000000)
    config.weights[CLASS_NORMAL] = 0
    case = Case(name, config, seed=seed)
    rng = case.rng
    layout = precinct_layout([(2, 4)])
    case.phase()
    case.dummy()
    for tile in range(10):
        payloads = []
        for k in range(8):
            samples = dense_block(rng, k)
            if samples is None:
                samples = tuned_samples(rng, vlc, 32, 32, 0, 300, tolerance=0.05)
            payloads.append((32, 32, CLASS_NORMAL, samples))
        add_precinct(case, layout, payloads, first_of_tile_at=(0,) if tile == 0 else ())
    case.phase()
    case.parameters[11] = 8          # first block of the measured part
    case.parameters[12] = 72         # block after it
    case.parameters[13] = 8          # blocks in a group
    return case


def case_dense(vlc):
    """Dense stretches at the finest candidate alone. Three blocks in four hold a stretch of 70 to 100
    quads with one large sample and three of magnitude 1, as in the stall case, over a background of
    about 1 byte a quad. Plane 0 gives about 10 bytes a quad in the stretch and stays under 2 KB, so A
    sends it and stalls, while planes 1 and 2 stay under 8 bytes a quad throughout."""
    starts = (0, 48, 96, 144, 24, 120)

    def dense_block(rng, k):
        if k % 4 == 3:
            return None
        length = rng.randint(70, 100)
        start = starts[rng.randrange(len(starts))]
        background = tuned_samples(rng, vlc, 32, 32, 0, 250, tolerance=0.1)
        return with_quads(background, adversarial_samples(rng), range(start, start + length))

    case = dense_groups_case("dense", 1515, vlc, dense_block)
    results = case.build(vlc)
    lm.select(results, case.config, 3)
    dense = [r for r in results if r.index % 4 != 3]
    assert all(r.window == [0, 1, 2] and r.selected == 0 for r in dense), \
        [(r.window, r.candidates[0].length, r.selected) for r in dense]
    mean = sum(r.charged for r in results) / len(results)
    assert mean < 1024, mean
    return case


def case_lanes(vlc):
    """Every fourth block starts with 50 quads whose four lanes are all 0x7FFF, which give about 10 bytes a
    quad even at plane 2, and the other blocks are about 0.3 KB."""
    case = dense_groups_case("lanes", 1616, vlc, lambda rng, k: all_lanes_samples(range(50)) if k % 4 == 0 else None)
    results = case.build(vlc)
    lm.select(results, case.config, 3)
    assert all(r.selected == 0 for r in results if r.index % 4 == 0), [r.selected for r in results]
    return case


def tail_samples(rng, vlc, wanted):
    """A block whose last 2 to 12 quads are dense, with up to 20 quads of about 8 bytes before them, and
    whose candidates fall behind (or come within the limit) where wanted(candidates) says. None when a
    few hundred draws find no such block."""
    for _ in range(400):
        tail = rng.randint(2, 12)
        lead = rng.choice((0, 0, 10, 20))
        kind = rng.randrange(3)
        samples = tuned_samples(rng, vlc, 32, 32, 0, rng.choice((150, 250, 400)), tolerance=0.1)
        if kind == 0:
            source = adversarial_samples(rng)
        elif kind == 1:
            source = [[0x7FFF] * 32 for _ in range(32)]
        else:
            source = dense_samples(rng, 32, 32, 256, 15)
        samples = with_quads(samples, source, range(256 - tail, 256))
        if lead:
            samples = with_quads(samples, dense_samples(rng, 32, 32, 256, 12), range(256 - tail - lead, 256 - tail))
        block = lm.Block(lm.Descriptor(32, 32, 0), samples)
        if wanted([lm.code_block(block, p, vlc) for p in range(3)]):
            return samples
    return None


def case_tail(vlc):
    """Blocks whose last quads are dense, so that a candidate falls behind on one of its last 12 quads or on
    the bytes after the last quad, where the drop comes close to the lengths, or stays just within the
    limit. The fourth block of every four is about 0.3 KB."""
    def late(plane, first, last):
        return lambda candidates: (candidates[plane].behind_at is not None
                                   and first <= candidates[plane].behind_at <= last
                                   and all(c.behind_at is None or c.behind_at >= 244 for c in candidates))

    def within(candidates):
        levels = candidates[0].backlog
        return max(levels) in (15, 16) and candidates[0].behind_at is None

    kinds = [late(0, 256, 256), late(0, 255, 255), late(0, 244, 254), late(1, 256, 256), late(1, 244, 255),
             within]
    order = []

    def dense_block(rng, k):
        if k % 4 == 3:
            return None
        kind = len(order) % len(kinds)
        order.append(kind)
        samples = tail_samples(rng, vlc, kinds[kind])
        if samples is None:
            raise RuntimeError(f"tail: no block of kind {kind}")
        return samples

    case = dense_groups_case("tail", 1717, vlc, dense_block)
    results = case.build(vlc)
    lm.select(results, case.config, 3)
    assert all(r.selected == 0 for r in results if r.index % 4 != 3), [r.selected for r in results]
    return case


def case_top(vlc):
    """Revision C drops early only below the window's top plane, so the coders run's 2048-byte and long MEL
    blocks that win at planes 0 and 1 move to a coarser plane there. Here classes with mb = 1 and mb = 2
    put plane 0 and plane 1 at the top of the window, coded by coders 0 and 1, with candidates of exactly
    2048 bytes whose front and VLC regions share a word, ones of 2049 bytes, the longest MEL streams, and
    120 quads whose lanes are all at 0x7FFF. Both revisions send the same planes."""
    config = new_config(1, CODER_BUDGET)
    case = Case("top", config, seed=1818, exact=True)
    rng = case.rng
    mel_rng = random.Random(919)
    targets = []
    for plane in (0, 1):
        targets.append((plane, full_half_samples(rng, vlc, plane)))
        targets.append((None, full_half_samples(rng, vlc, plane, 2049)))
        targets.append((plane, long_mel_samples(mel_rng, vlc)))

        # about 11 bytes a quad, which fills a front bank to four words
        signed = [[rng.getrandbits(1) << 15 | 0x7FFF for _ in range(32)] for _ in range(32)]
        targets.append((plane, with_quads([[0] * 32 for _ in range(32)], signed, range(120))))

    # a class per block: mb puts the plane at the top, and the weight's share rejects plane 0 below it
    case.phase()
    case.dummy()
    for klass, (plane, samples) in enumerate(targets):
        top = 0 if plane is None and klass < 4 else 1 if plane is None else plane
        config.mb[klass] = top + 1
        config.weights[klass] = 16
        if top == 1:
            block = lm.Block(lm.Descriptor(32, 32, klass), samples)
            finer, kept = (lm.code_block(block, p, vlc) for p in (0, 1))
            if not finer.dropped:
                config.weights[klass] = 16 * CODER_BUDGET // kept.length
                assert 16 * CODER_BUDGET // config.weights[klass] < finer.length, klass
        add_precinct(case, [(0, 0, 0)], [(32, 32, klass, samples)], first_of_tile_at=(0,))
    case.phase()
    results = case.build(vlc)
    for revision in ("A", "C"):
        for n in (2, 3, 4):
            lm.select(results, config, n, revision=revision)
            assert [r.selected for r in results] == [t[0] for t in targets], [r.selected for r in results]
    return case

def select_each(results, num_coders):
    """lm.select for blocks that each carry their own configuration, NTB included; gives (plane, length,
    zbp) or None for each block."""
    seen = []
    budget = 0
    for r in results:
        if r.block.desc.first_of_tile:
            budget = r.config.ntb
        mb = r.config.mb_of(r.block.desc.klass)
        share = lm.share(budget, r.prediction.weight_product)
        window = lm.window(lm.start_plane(budget, r.prediction.thresholds, mb), mb, num_coders)
        chosen = next((q for q in window if not r.candidates[q].dropped
                       and r.candidates[q].length <= min(share, budget)), None)
        if chosen is None:
            seen.append(None)
        else:
            seen.append((chosen, r.candidates[chosen].length, mb - 1 - chosen))
            budget -= r.candidates[chosen].length
    return seen


def with_config(result, config):
    """The block's configuration and prediction replaced; its candidates cover every plane already."""
    return config, lm.predict(result.block, config, result.index_in_tile), result.candidates


def put_config(result, state):
    result.config, result.prediction, result.candidates = state


CONFIG_CLASS = 9


def case_config(vlc):
    """Ring writes to MBj, WEIGHTj and TILE_BLOCKS while a block is coded, or while it is still arriving
    after it has claimed its input half. Each tile holds that block A and two blocks B1 and B2 whose first
    beats come after the write's reply, so A keeps the old value and B1 and B2 take the new one. Each
    tile has its own NTB, written while the block is idle, chosen so that A under the new value and B1
    under the old one would each give another segment or zbp."""
    base = new_config(12, 20000)
    case = Case("config", base, seed=1414)
    rng = case.rng
    training = [lm.Block(lm.Descriptor(32, 32, 0), s) for s in normal_blocks(rng, vlc, 6, (200, 900))]
    calibrate(base, CONFIG_CLASS, training, vlc)
    mb_register = lm.REG_MB0 + CONFIG_CLASS // 8
    weight_register = lm.REG_WEIGHT0 + CONFIG_CLASS // 4

    def copy(config):
        return lm.Config(tile_blocks=config.tile_blocks, ntb=config.ntb, weights=list(config.weights),
                         mb=list(config.mb), md=config.md)

    def changed(config, field, value):
        new = copy(config)
        if field == "mb":
            new.mb[CONFIG_CLASS] = value
            return new, mb_register, sum((new.mb[8 * (CONFIG_CLASS // 8) + b] & 15) << (4 * b) for b in range(8))
        if field == "weight":
            new.weights[CONFIG_CLASS] = value
            return new, weight_register, sum((new.weights[4 * (CONFIG_CLASS // 4) + b] & 0xFF) << (8 * b)
                                             for b in range(4))
        new.tile_blocks = value
        return new, lm.REG_TILE_BLOCKS, value

    # (register, new value, written while A arrives rather than while it is coded)
    events = [("mb", 4, False), ("weight", 48, True), ("tile_blocks", 3, False),
              ("mb", 15, True), ("weight", 16, False), ("tile_blocks", 12, True)]
    case.phase()
    case.dummy()
    config = base
    writes = []
    tiles = []
    for field, value, arriving in events:
        old = copy(config)
        new, address, data = changed(config, field, value)
        writes.append((arriving, address, data))
        payloads = normal_blocks(rng, vlc, 3, (400, 900), plane=3)
        case.phase()
        first = case.add(lm.Block(lm.Descriptor(32, 32, CONFIG_CLASS, 0, 0, 0, True, False), payloads[0]),
                         config=old)
        case.phase()
        for k in (1, 2):
            case.add(lm.Block(lm.Descriptor(32, 32, CONFIG_CLASS, 0, 0, k, False, k == 2), payloads[k]),
                     config=new)
        tiles.append((first, old, new))
        config = new
    case.phase()
    results = case.build(vlc)

    # each tile's NTB, from the smallest that makes both wrong values visible
    changes = []
    for e, (first, old, new) in enumerate(tiles):
        a = next(k for k, r in enumerate(results) if r.item == first)
        nominal = [(r.config, r.prediction, r.candidates) for r in results[a:a + 3]]
        early = with_config(results[a], new)
        stale = with_config(results[a + 1], old)
        found = None
        for ntb in range(1500, 60000, 250):
            old.ntb = new.ntb = ntb
            seen = select_each(results[a:a + 3], 3)
            put_config(results[a], early)
            a_early = select_each(results[a:a + 3], 3)[0]
            put_config(results[a], nominal[0])
            put_config(results[a + 1], stale)
            b_stale = select_each(results[a:a + 3], 3)[1]
            put_config(results[a + 1], nominal[1])
            if None not in seen[:2] and a_early != seen[0] and b_stale != seen[1]:
                found = ntb
                break
        assert found is not None, events[e]
        arriving, address, data = writes[e]
        changes.append(found << 40 | int(arriving) << 39 | address << 32 | data)
    case.extra_files.append(("changes.hex", 18, changes,
                             "ntb[71:40] while_arriving[39] address[38:32] data[31:0]"))
    case.parameters[11] = len(changes)
    case.tiles = tiles
    return case


def write_config_records(case, directory):
    """Records with the wrong value for one block of every tile: blocks_stale.hex gives B1 the value from
    before the write, blocks_early.hex gives A the value from after it. The bench must fail on both."""
    for name, offset, pick in (("blocks_stale.hex", 1, lambda old, new: old),
                               ("blocks_early.hex", 0, lambda old, new: new)):
        wrong = {}
        for first, old, new in case.tiles:
            a = next(k for k, r in enumerate(case.results) if r.item == first)
            wrong[a + offset] = pick(old, new)
        records = []
        for index, result in enumerate(case.results):
            if index in wrong:
                saved = (result.config, result.prediction, result.candidates)
                put_config(result, with_config(result, wrong[index]))
                records.extend(case.record_words(result))
                put_config(result, saved)
            else:
                records.extend(case.record_words(result))
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(GENERATED_LINE + "\n")
            handle.write(f"// {RECORD_WORDS} words per accepted block, one block a tile with the wrong value\n")
            for value in records:
                handle.write(f"{value:08x}\n")


def write_wrong_crc(case, directory, name, block):
    """The case's records with every candidate CRC of one block inverted. The bench must reject that
    block's segment when it reads this file in place of blocks.hex."""
    records = []
    for result in case.results:
        words = case.record_words(result)
        if result.index == block:
            for p in range(16):
                if words[48 + 4 * p] & 1 << 30:
                    words[49 + 4 * p] ^= 0xFFFFFFFF
        records.extend(words)
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(GENERATED_LINE + "\n")
        handle.write(f"// {RECORD_WORDS} words per accepted block, block {block} with wrong CRCs\n")
        for value in records:
            handle.write(f"{value:08x}\n")


CASES = {"workload": case_workload, "burst": case_burst, "edges": case_edges, "order": case_order,
         "budget": case_budget, "ntb": case_ntb, "reset_clk": case_reset_clk, "reset_ring": case_reset_ring,
         "framing": case_framing, "coders": case_coders, "predictor": case_predictor, "gap": case_gap,
         "stall": case_stall, "config": case_config, "prepare": case_prepare, "dense": case_dense,
         "lanes": case_lanes, "tail": case_tail, "top": case_top}

# records files that the bench must fail on, with the block whose CRCs are wrong
WRONG_RECORDS = {"burst": ("blocks_wrong_crc.hex", 24)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(lm.MODEL_DIR, "..", "tests", "cases"))
    parser.add_argument("--vlc", default=None)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    vlc = lm.load_vlc_table(args.vlc)
    for name in args.cases:
        case = CASES[name](vlc)
        case.write(os.path.join(args.out, name))
        if name in WRONG_RECORDS:
            write_wrong_crc(case, os.path.join(args.out, name), *WRONG_RECORDS[name])
        if name == "config":
            write_config_records(case, os.path.join(args.out, name))
        revision_c = case.write_revision_c(os.path.join(args.out, name))
        print(f"{name}: {len(case.beats)} beats, {len(case.results)} blocks"
              + (f", revision C: {' '.join(revision_c)}" if revision_c else ""))


if __name__ == "__main__":
    sys.exit(main())
