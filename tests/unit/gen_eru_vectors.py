#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_eru_vectors.py: elimination unit test vectors from the model
# ---------------------------------------------------------------------------
"""Writes the elimination unit's test vectors, expected results from eliminate().

The file holds 32-bit hex words, one a line. Word 0 is the number of cases, and
each case is CASE_WORDS words:

  0       users in bits 4:0, size groups in 10:8, padding values sent in 12
  1-16    a_i = Z(i, i) I, in bits 15:0
  17-32   c_i = Z(i, i-1), Q in 31:16 and I in 15:0 (c_0 is unused)
  33-63   expected band entries 0 to 30 (2N-1 of them are written)
  64      expected pivot flag
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import zfp_model as zm  # noqa: E402

CASE_WORDS = 65
ENTRIES = 31


# Case encoding

def band_entries(band, size):
    entries = [0] * ENTRIES
    for i in range(size):
        entries[2 * i] = zm.pack_entry((band["x"][i], 0))
        if i < size - 1:
            entries[2 * i + 1] = zm.pack_entry(band["s"][i + 1])
    return entries


def encode_case(a, c, users, groups, send_padding):
    size = 4 * groups
    z = [[(0, 0)] * size for _ in range(size)]
    for i in range(size):
        z[i][i] = (a[i], 0)
        if i >= 1:
            z[i][i - 1] = c[i]
    band = zm.eliminate(z, users, size)
    words = [users | (groups << 8) | (int(send_padding) << 12)]
    words += [a[i] & 0xFFFF if i < size else 0 for i in range(16)]
    words += [zm.pack_entry(c[i]) if 0 < i < size else 0 for i in range(16)]
    words += band_entries(band, size)
    words.append(int(band["flag"]))
    return words


# Input generators

def random_part(rng, low=-32768, high=32767):
    return rng.randint(low, high)


def full_scale(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32767])


def gram_case(rng, users, sigma):
    groups = zm.groups(users)
    size = 4 * groups
    channel = [[(max(-32768, min(32767, int(round(rng.gauss(0.0, sigma) * 32768)))),
                 max(-32768, min(32767, int(round(rng.gauss(0.0, sigma) * 32768)))))
                for _ in range(zm.ANTENNAS)] for _ in range(users)]
    channel += [[(0, 0)] * zm.ANTENNAS for _ in range(size - users)]
    z = zm.gram(channel, size)
    a = [z[i][i][0] for i in range(size)]
    c = [(0, 0)] + [z[i][i - 1] for i in range(1, size)]
    return a, c, users, groups


def random_case(rng, users):
    groups = zm.groups(users)
    size = 4 * groups
    a = [random_part(rng) for _ in range(size)]
    c = [(random_part(rng), random_part(rng)) for _ in range(size)]
    return a, c, users, groups


def positive_case(rng, users, c_scale):
    groups = zm.groups(users)
    size = 4 * groups
    a = [random_part(rng, 1, 32767) for _ in range(size)]
    c = [(random_part(rng, -c_scale, c_scale), random_part(rng, -c_scale, c_scale))
         for _ in range(size)]
    return a, c, users, groups


def edge_case(rng, users):
    groups = zm.groups(users)
    size = 4 * groups
    a = [rng.choice([full_scale(rng), rng.randint(1, 8), rng.randint(1, 32767)])
         for _ in range(size)]
    c = [(full_scale(rng), full_scale(rng)) for _ in range(size)]
    return a, c, users, groups


def shift_case(shift):
    low = 1 << (14 - shift)
    high = (1 << (15 - shift)) - 1
    picks = [low, high, (low + high) // 2, low + 1]
    a = [picks[i % 4] for i in range(16)]
    c = [(0, 0)] * 16
    return a, c, 16, 4


def sweep_cases():
    values = list(range(-32768, 32768))
    for first in range(0, len(values), 16):
        yield values[first:first + 16], [(0, 0)] * 16, 16, 4


# Case list

def build_cases(seed, sweep):
    rng = random.Random(seed)
    cases = []

    for shift in range(15):
        cases.append(shift_case(shift) + (False,))

    for users in (5, 13, 4, 8, 9, 16, 6, 15, 7):
        for send_padding in (False, True):
            cases.append(gram_case(rng, users, 0.3) + (send_padding,))
            cases.append(edge_case(rng, users) + (send_padding,))

    for _ in range(120):
        users = rng.randint(4, 16)
        sigma = rng.choice([0.03, 0.1, 0.3, 0.6, 1.0])
        cases.append(gram_case(rng, users, sigma) + (rng.random() < 0.5,))

    for _ in range(120):
        users = rng.randint(4, 16)
        kind = rng.randrange(4)
        if kind == 0:
            case = random_case(rng, users)
        elif kind == 1:
            case = edge_case(rng, users)
        else:
            case = positive_case(rng, users, rng.choice([256, 4096, 32768]))
        cases.append(case + (rng.random() < 0.5,))

    # pivot tiny enough for r to saturate, then a -32768 sub-diagonal behind it
    a = [3, 2, 1, 32767, 16384, 1, 5, 4] + [rng.randint(1, 32767) for _ in range(8)]
    c = [(0, 0), (-32768, -32768), (-32768, 0), (0, -32768)] + \
        [(full_scale(rng), full_scale(rng)) for _ in range(12)]
    cases.append((a, c, 16, 4, True))

    if sweep:
        for case in sweep_cases():
            cases.append(case + (False,))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "eru" / "eru_vectors.hex"))
    parser.add_argument("--seed", type=int, default=2025)
    parser.add_argument("--no-sweep", action="store_true",
                        help="leave out the 4,096 cases that cover every pivot value")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, so that the bench must fail")
    args = parser.parse_args()

    cases = build_cases(args.seed, not args.no_sweep)
    words = [len(cases)]
    for a, c, users, groups, send_padding in cases:
        words += encode_case(a, c, users, groups, send_padding)
    if args.corrupt:
        words[1 + CASE_WORDS * 20 + 33 + 3] ^= 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{w:08x}\n" for w in words))
    flags = sum(1 for i in range(len(cases)) if words[1 + CASE_WORDS * i + 64])
    print(f"{out}: {len(cases)} cases, {flags} with the pivot flag")


if __name__ == "__main__":
    main()
