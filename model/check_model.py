"""Decodes the model's segments, headers and streams and compares them with the data they came from."""

import argparse
import os
import sys

import lanarkite_model as lm
import gen_cases


class LsbReader:
    def __init__(self, data):
        self.data = list(data)
        self.position = 0
        self.current = 0
        self.left = 0
        self.previous = 0

    def bit(self):
        if self.left == 0:
            byte = self.data[self.position] if self.position < len(self.data) else 0
            self.position += 1
            self.left = 7 if self.previous == 0xFF else 8
            if self.left == 7 and byte & 0x80:
                raise ValueError("stuffed byte with bit 7 set")
            self.previous = byte
            self.current = byte
        value = self.current & 1
        self.current >>= 1
        self.left -= 1
        return value

    def bits_lsb_first(self, width):
        value = 0
        for i in range(width):
            value |= self.bit() << i
        return value

    def bits_msb_first(self, width):
        value = 0
        for _ in range(width):
            value = value << 1 | self.bit()
        return value


class MsbReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.left = 0
        self.current = 0
        self.previous = 0

    def bit(self):
        if self.left == 0:
            if self.position >= len(self.data):
                raise ValueError("header ends early")
            byte = self.data[self.position]
            self.position += 1
            self.left = 7 if self.previous == 0xFF else 8
            if self.left == 7 and byte & 0x80:
                raise ValueError("stuffed header byte with bit 7 set")
            self.previous = byte
            self.current = byte
        self.left -= 1
        return self.current >> self.left & 1

    def bits(self, width):
        value = 0
        for _ in range(width):
            value = value << 1 | self.bit()
        return value


class MelDecoder:
    def __init__(self, reader):
        self.reader = reader
        self.state = 0
        self.zeros = 0
        self.one_pending = False

    def event(self):
        while True:
            if self.zeros:
                self.zeros -= 1
                return 0
            if self.one_pending:
                self.one_pending = False
                return 1
            exponent = lm.MEL_EXPONENTS[self.state]
            if self.reader.bit():
                self.zeros = 1 << exponent
                self.state = min(self.state + 1, 12)
            else:
                self.zeros = self.reader.bits_msb_first(exponent)
                self.one_pending = True
                self.state = max(self.state - 1, 0)


def decode_segment(segment, desc, vlc):
    """Returns (plane, [[(v, sign) per lane] per quad]) from a segment."""
    size = len(segment)
    plane = segment[-2] >> 4
    scup = (segment[-2] & 15) << 8 | segment[-1]
    magsgn_bytes = size - 2 - scup
    if magsgn_bytes < 0:
        raise ValueError("trailer length exceeds segment")
    magsgn = LsbReader(segment[:magsgn_bytes])
    mel = MelDecoder(LsbReader(segment[magsgn_bytes:size - 2]))
    vlc_reader = LsbReader(reversed(segment[magsgn_bytes:size - 2]))
    qw = desc.quad_width
    significant = []
    quads = []
    for k in range(desc.quads):
        qr, qc = divmod(k, qw)
        above = qr > 0 and significant[k - qw]
        left = qc > 0 and significant[k - 1]
        context = 2 * int(above) + int(left)
        if context == 0 and mel.event() == 0:
            significant.append(False)
            quads.append([(0, 0)] * 4)
            continue
        code = 0
        length = 0
        symbol = None
        while symbol is None:
            code = code << 1 | vlc_reader.bit()
            length += 1
            symbol = vlc.decode_maps[context].get((length, code))
            if length > 7:
                raise ValueError(f"quad {k}: no VLC codeword")
        rho, u_off = symbol
        if context == 0 and rho == 0:
            raise ValueError(f"quad {k}: MEL says significant, VLC says not")
        if u_off:
            exponent = 2
            while vlc_reader.bit():
                exponent += 1
        else:
            exponent = 1 if rho else 0
        lanes = []
        for i in range(4):
            if rho >> i & 1:
                value = magsgn.bits_lsb_first(exponent)
                sign = magsgn.bit()
                lanes.append((value, sign))
            else:
                lanes.append((0, 0))
        significant.append(rho != 0)
        quads.append(lanes)
    return plane, quads


def quantized(block, plane):
    quads = []
    for k in range(block.desc.quads):
        lanes = []
        for raw in block.quad_lanes(k):
            value = (raw & 0x7FFF) >> plane
            lanes.append((value, raw >> 15 & 1 if value else 0))
        quads.append(lanes)
    return quads


def decode_header(data, grids):
    """grids: [(rows, columns)] per band; returns leaves[band][row][column] and the bytes used."""
    reader = MsbReader(data)
    leaves = [[[lm.Leaf(False, 0, 0) for _ in range(columns)] for _ in range(rows)] for rows, columns in grids]
    if reader.bit():
        for band, (rows, columns) in enumerate(grids):
            if rows == 0 or columns == 0:
                continue
            inclusion = lm.TagTreeDecoder(rows, columns)
            zero_planes = lm.TagTreeDecoder(rows, columns)
            for r in range(rows):
                for c in range(columns):
                    if inclusion.decode(r, c, 1, reader.bit) is None:
                        continue
                    threshold = 1
                    while True:
                        zbp = zero_planes.decode(r, c, threshold, reader.bit)
                        if zbp is not None:
                            break
                        threshold += 1
                    if reader.bit():
                        raise ValueError("pass count is not one")
                    increment = 0
                    while reader.bit():
                        increment += 1
                    length = reader.bits(3 + increment)
                    leaves[band][r][c] = lm.Leaf(True, zbp, length)
    while reader.left:
        if reader.bit():
            raise ValueError("header padding is not zero")
    used = reader.position
    if data[used - 1] == 0xFF:
        if used >= len(data) or data[used] != 0:
            raise ValueError("header ends on 0xFF without a 0x00")
        used += 1
    return leaves, used


def frames_of(words):
    """Splits pkt_* words into (header, restart, payload) frames and checks the word flags."""
    frames = []
    payload = bytearray()
    header = None
    restart = False
    for index, word in enumerate(words):
        if header is None:
            header = word.header
            restart = word.restart
        elif word.header != header:
            raise ValueError(f"word {index}: pkt_header changes inside a frame")
        elif word.restart:
            raise ValueError(f"word {index}: pkt_restart inside a frame")
        data = word.data.to_bytes(4, "big")
        if word.last:
            count = word.count or 4
            if any(data[count:]):
                raise ValueError(f"word {index}: unused bytes not zero")
            payload += data[:count]
            frames.append((header, restart, bytes(payload)))
            payload = bytearray()
            header = None
        else:
            if word.count:
                raise ValueError(f"word {index}: pkt_bytes set before the last word")
            payload += data
    if header is not None:
        raise ValueError("stream ends inside a frame")
    return frames


def check_stream(case, words, num_coders, vlc, revision="A"):
    lm.select(case.results, case.config, num_coders, revision=revision)
    frames = frames_of(words)
    position = 0
    precinct = []
    restarts = 0
    for result in case.results:
        if result.resume:
            precinct = []
        precinct.append(result)
        if result.selected is not None:
            header, restart, payload = frames[position]
            position += 1
            restarts += restart
            if header:
                raise ValueError(f"block {result.index}: header where its segment belongs")
            plane, quads = decode_segment(payload, result.block.desc, vlc)
            if plane != result.selected or quads != quantized(result.block, plane):
                raise ValueError(f"block {result.index}: segment does not decode to the block at its plane")
        if result.block.desc.last_of_precinct:
            header, restart, payload = frames[position]
            position += 1
            restarts += restart
            if not header:
                raise ValueError(f"block {result.index}: segment where the header belongs")
            bands = lm.precinct_bands(precinct, case.config)
            leaves, used = decode_header(payload, [(rows, columns) for rows, columns, _ in bands])
            if used != len(payload):
                raise ValueError(f"block {result.index}: header has {len(payload) - used} trailing bytes")
            for band, (rows, columns, grid) in enumerate(bands):
                for r in range(rows):
                    for c in range(columns):
                        if leaves[band][r][c] != grid[r][c]:
                            raise ValueError(f"precinct ending at block {result.index}: leaf {band},{r},{c} "
                                             f"decodes to {leaves[band][r][c]}, expected {grid[r][c]}")
            precinct = []
    if position != len(frames):
        raise ValueError(f"{len(frames) - position} frames after the last block")
    if restarts != sum(1 for result in case.results if result.resume):
        raise ValueError("pkt_restart count differs from the resume count")
    return len(frames)


def check_candidates(case, vlc):
    count = 0
    for result in case.results:
        for plane, candidate in enumerate(result.candidates):
            if candidate is None:
                continue
            decoded_plane, quads = decode_segment(candidate.segment, result.block.desc, vlc)
            if decoded_plane != plane or quads != quantized(result.block, plane):
                raise ValueError(f"{case.name} block {result.index} plane {plane}: decode mismatch")
            count += 1
    return count


def check_units():
    # MEL: three completed runs at E = 0, then a 1 event at state 3 with a run of 0
    packer = lm.LsbFirstPacker()
    mel = lm.MelEncoder(packer)
    for event in (0, 0, 0, 1):
        mel.event(event)
    mel.finish()
    assert packer.finish() == bytes([0x07]), "MEL"

    # bit stuffing after 0xFF in both packing orders
    packer = lm.LsbFirstPacker()
    packer.put(0xFF, 8)
    packer.put(0x7F, 7)
    packer.put(1, 1)
    assert packer.finish() == bytes([0xFF, 0x7F, 0x01]), "LSB-first stuffing"
    packer = lm.MsbFirstPacker()
    packer.put(0xFF, 8)
    assert packer.finish() == bytes([0xFF, 0x00]), "header ending on 0xFF"
    packer = lm.MsbFirstPacker()
    packer.put(0xFF, 8)
    packer.put(0x7F, 7)
    packer.put_bit(1)
    assert packer.finish() == bytes([0xFF, 0x7F, 0x80]), "MSB-first stuffing"

    # tag tree of two leaves (1 and 3) coded to the end
    bits = []
    tree = lm.TagTree(2, 1, [[1], [3]])
    tree.encode(0, 0, 1 << 30, bits.append)
    tree.encode(1, 0, 1 << 30, bits.append)
    assert bits == [0, 1, 1, 0, 0, 1], bits

    # header of a precinct with nothing included
    assert lm.encode_header([(1, 1, [[lm.Leaf(False, 0, 0)]])]) == bytes([0]), "empty header"

    # one included leaf: 1, inclusion 1, zbp 2 as 001, pass 0, Lblock 0, length 5 in 3 bits
    header = lm.encode_header([(1, 1, [[lm.Leaf(True, 2, 5)]])])
    assert header == bytes([0b11001001, 0b01000000]), header.hex()


def check_early_drop_units(vlc):
    # 50 quads with all four lanes at 0x7FFF: 566, 535 and 501 bytes at planes 0 to 2, all behind early
    samples = gen_cases.all_lanes_samples(range(50))
    block = lm.Block(lm.Descriptor(32, 32, 0), samples)
    for plane, total in enumerate((566, 535, 501)):
        candidate = lm.code_block(block, plane, vlc)
        assert candidate.lm + candidate.le + candidate.lv == total, (plane, candidate.lm + candidate.le + candidate.lv)
        assert candidate.behind_at is not None and candidate.behind_at < 8, (plane, candidate.behind_at)

    # MagSgn bytes count only within whole 64-bit words: 0xFF 0x7F pairs end at bits 8, 15, 23, 30, ...
    stuffed = bytes([0xFF, 0x7F] * 6)
    assert lm.magsgn_words_bytes(stuffed, [63, 64, 127, 128]) == [0, 8, 8, 12], "MagSgn word boundary"

    # the backlog: credit of 8 bytes a quad, never below 0, and the bytes after the last quad without one
    candidate = lm.Candidate(0, bytes(30), b"", bytes(2), b"", False, [0, 30, 30])
    assert candidate.backlog == [0, 22, 14, 16] and candidate.behind_at == 1, candidate.backlog
    candidate = lm.Candidate(0, bytes(24), b"", bytes(10), b"", False, [8, 16, 24])
    assert candidate.backlog == [0, 0, 0, 10] and not candidate.behind, candidate.backlog
    candidate = lm.Candidate(0, bytes(24), b"", bytes(17), b"", False, [8, 16, 24])
    assert candidate.backlog[-1] == 17 and candidate.behind_at == 3, candidate.backlog


def check_early_drop(case):
    """Revision C drops early only below the window's top plane, never sends a finer plane than A, and sends
    a block empty only when its top plane does not fit."""
    blocks = 0
    for n in (2, 3, 4):
        lm.select(case.results, case.config, n)
        nominal = [r.selected for r in case.results]
        budgets = [r.budget for r in case.results]
        lm.select(case.results, case.config, n, revision="C")
        for r, plane, budget in zip(case.results, nominal, budgets):
            top = r.candidates[r.window[-1]]
            for q in r.window:
                candidate = r.candidates[q]
                if lm.dropped_in(candidate, r.window, "C") and not candidate.dropped:
                    if q == r.window[-1] or max(candidate.backlog) <= lm.BACKLOG_LIMIT:
                        raise ValueError(f"{case.name} block {r.index} plane {q}: dropped early without cause")
            if r.selected is None and not (top.dropped or top.length > min(r.share, r.budget)):
                raise ValueError(f"{case.name} block {r.index}: sent empty while its top plane fits")
            if r.budget == budget and r.selected is not None and plane is not None and r.selected < plane:
                raise ValueError(f"{case.name} block {r.index}: revision C sends plane {r.selected}, finer than {plane}")
            blocks += r.selected != plane
    lm.select(case.results, case.config, case.config.num_coders)
    return blocks


def check_early_drop_rejects(case):
    """check_early_drop must notice a rule that drops the window's top plane as well, in every case where
    a top plane that fits falls behind."""
    lm.select(case.results, case.config, 3, revision="C")
    if not any(r.candidates[r.window[-1]].behind and r.selected == r.window[-1] for r in case.results):
        return False
    rule = lm.dropped_in
    lm.dropped_in = lambda candidate, window, revision="A": (rule(candidate, window, revision)
                                                             or (revision == "C" and candidate.behind))
    try:
        check_early_drop(case)
        noticed = False
    except ValueError:
        noticed = True
    finally:
        lm.dropped_in = rule
    assert noticed, f"{case.name}: a rule that drops the top plane passed"
    return True


def check_rejects_bad_input(case, vlc):
    """Every check above must notice a corrupted segment and a corrupted header."""
    result = next(r for r in case.results if r.selected is not None)
    candidate = result.candidates[result.selected]
    segment = bytearray(candidate.segment)
    segment[len(segment) // 3] ^= 0x10
    try:
        plane, quads = decode_segment(bytes(segment), result.block.desc, vlc)
        noticed = plane != result.selected or quads != quantized(result.block, plane)
    except (ValueError, IndexError):
        noticed = True
    assert noticed, "a corrupted segment decoded as the block"
    bands = [(2, 2, [[lm.Leaf(True, 3, 100), lm.Leaf(False, 0, 0)], [lm.Leaf(True, 1, 7), lm.Leaf(True, 0, 2000)]])]
    header = bytearray(lm.encode_header(bands))
    header[1] ^= 0x04
    try:
        leaves, _ = decode_header(bytes(header), [(2, 2)])
        noticed = leaves != [grid for _, _, grid in bands]
    except ValueError:
        noticed = True
    assert noticed, "a corrupted header decoded as the leaves"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check_committed(case, directory):
    """The committed vectors match what the generator writes now, revision C's files included."""
    scratch = os.path.join(lm.MODEL_DIR, "..", "build", "model", "cases", case.name)
    if os.path.isdir(scratch):
        for name in os.listdir(scratch):
            os.remove(os.path.join(scratch, name))
    case.write(scratch)
    case.write_revision_c(scratch)
    for name in sorted(os.listdir(scratch)):
        committed = os.path.join(directory, name)
        if not os.path.exists(committed):
            raise ValueError(f"{committed} is missing")
        if read_hex(committed) != read_hex(os.path.join(scratch, name)):
            raise ValueError(f"{committed} differs from the generator's output")
    for name in sorted(os.listdir(directory)):
        if name.endswith("_c.hex") and not os.path.exists(os.path.join(scratch, name)):
            raise ValueError(f"{os.path.join(directory, name)} is not written by the generator")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(lm.MODEL_DIR, "..", "tests", "cases"))
    parser.add_argument("--skip-committed", action="store_true")
    parser.add_argument("names", nargs="*", default=list(gen_cases.CASES))
    args = parser.parse_args()
    vlc = lm.load_vlc_table()
    check_units()
    check_early_drop_units(vlc)
    print("units: MEL, stuffing, tag tree, header and early drop vectors pass")
    for name in args.names:
        case = gen_cases.CASES[name](vlc)
        candidates = check_candidates(case, vlc)
        frames = 0
        for n in (2, 3, 4):
            lm.select(case.results, case.config, n)
            frames += check_stream(case, lm.expected_stream(case.results, case.config), n, vlc)
            lm.select(case.results, case.config, n, revision="C")
            frames += check_stream(case, lm.expected_stream(case.results, case.config), n, vlc, "C")
        changed = check_early_drop(case)
        check_early_drop_rejects(case)
        check_rejects_bad_input(case, vlc)
        if not args.skip_committed:
            check_committed(case, os.path.join(args.cases, name))
        print(f"{name}: {candidates} candidates decoded, {frames} frames checked, "
              f"{changed} selections at 2 to 4 coders changed by revision C's early drop")
    print("MODEL CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
