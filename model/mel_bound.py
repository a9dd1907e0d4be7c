"""Bound of the MEL stream against the coder's MEL buffer (ra_mel_buffer).

mel_bound.c searches every significance pattern of every block shape for the longest MEL stream. This
script first checks that search against the model's own MEL coder and byte packer: every transition of
the search's tables (MEL state, packer state and event) against the model's coder, and the search's
result for a few small shapes against every pattern of them. It then runs the search over all shapes,
and fails when the longest stream in bytes is above the buffer size given with --limit.
"""

import argparse
import itertools
import os
import subprocess
import sys

import lanarkite_model as lm

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
SMALL_SHAPES = [(4, 4), (2, 8), (8, 2), (3, 5), (5, 3), (16, 1), (1, 16)]


class CountingPacker(lm.LsbFirstPacker):
    def __init__(self):
        super().__init__()
        self.bits = 0

    def put(self, value, width):
        self.bits += width
        super().put(value, width)


def exhaustive(width, height):
    """Longest stream in bits and bytes over every pattern, with the model's coder."""
    most_bits = 0
    most_bytes = 0
    for pattern in itertools.product((0, 1), repeat=width * height):
        packer = CountingPacker()
        mel = lm.MelEncoder(packer)
        for k, significant in enumerate(pattern):
            row, column = divmod(k, width)
            above = row > 0 and pattern[k - width]
            left = column > 0 and pattern[k - 1]
            if not above and not left:
                mel.event(significant)
        mel.finish()
        most_bits = max(most_bits, packer.bits)
        most_bytes = max(most_bytes, len(packer.finish()))
    return most_bits, most_bytes


def packer_at(filled, ones, short):
    packer = lm.LsbFirstPacker()
    packer.capacity = 7 if short else 8
    packer.filled = filled
    packer.current = (1 << filled) - 1 if ones else ((1 << filled) - 1) & ~1
    return packer


def packer_state(packer):
    ones = packer.current == (1 << packer.filled) - 1
    return packer.filled << 2 | int(ones) << 1 | int(packer.capacity == 7)


def check_tables(binary):
    """Every reachable transition of the search against the model's MEL coder and packer."""
    offsets = [0]
    for exponent in lm.MEL_EXPONENTS:
        offsets.append(offsets[-1] + (1 << exponent))
    lines = subprocess.run([binary, "--tables"], check=True, capture_output=True, text=True).stdout.split("\n")
    checked = 0
    for line in filter(None, lines):
        k, run, state, *expected = map(int, line.split())
        filled, ones, short = state >> 2, state >> 1 & 1, state & 1
        if filled >= (7 if short else 8) or (filled == 0 and not ones):
            continue
        seen = []
        for event in (0, 1):
            packer = packer_at(filled, ones, short)
            mel = lm.MelEncoder(packer)
            mel.state, mel.run = k, run
            mel.event(event)
            seen += [(offsets[mel.state] + mel.run) * 32 + packer_state(packer), len(packer.data)]
        packer = packer_at(filled, ones, short)
        mel = lm.MelEncoder(packer)
        mel.state, mel.run = k, run
        mel.finish()
        seen.append(len(packer.finish()))
        if seen != expected:
            print(f"k {k} run {run} packer {state}: search {expected}, model {seen}")
            return False
        checked += 1
    print(f"{checked} transitions of the search agree with the model")
    return True


def search(binary, *arguments):
    output = subprocess.run([binary, *arguments], check=True, capture_output=True, text=True).stdout
    last = output.strip().splitlines()[-1].split()
    return output, int(last[1]), int(last[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, required=True, help="MEL buffer size in bytes")
    parser.add_argument("--build", default="/tmp", help="folder for the compiled search")
    arguments = parser.parse_args()

    binary = os.path.join(arguments.build, "mel_bound")
    subprocess.run(["cc", "-O2", "-fopenmp", "-o", binary, os.path.join(MODEL_DIR, "mel_bound.c")], check=True)

    if not check_tables(binary):
        print("MEL bound: the search disagrees with the model")
        return 1

    for width, height in SMALL_SHAPES:
        expected = exhaustive(width, height)
        _, bits, size = search(binary, "--shape", str(width), str(height))
        print(f"shape {width} x {height}: search {bits} bits {size} bytes, every pattern {expected[0]} bits "
              f"{expected[1]} bytes")
        if (bits, size) != expected:
            print("MEL bound: the search disagrees with the model")
            return 1

    output, bits, size = search(binary)
    print(output, end="")
    if size > arguments.limit:
        print(f"MEL bound: {size} bytes do not fit the {arguments.limit}-byte buffer")
        return 1
    print(f"MEL bound: {size} bytes fit the {arguments.limit}-byte buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
