#!/usr/bin/env python3
import argparse
import os

import numpy as np

ROWS = 64
KEPT = 48


# Sprat-DDE specification, Tree sum: six passes over 64 rows of 111 samples give 64 rows of 48 sums.
def tree(x0, last_pass_shift=5):
    rows = [np.asarray(r, dtype=np.int64) for r in x0]
    for p in range(1, 7):
        n = 1 << p
        half = n // 2
        length = 111 - (n - 1)
        out = [None] * ROWS
        for group in range(ROWS // n):
            for d in range(n):
                e = d >> 1
                a = rows[group * n + e][0:length]
                b = rows[group * n + half + e][d - e:d - e + length]
                if p < 6:
                    out[group * n + d] = (a + b + 1) >> 1
                else:
                    out[group * n + d] = (a + b) << last_pass_shift
        rows = out
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    blocks = args.blocks

    # STIMULUS
    # power[B-1][parity][partition][dm][fine channel][kept index]
    power = rng.integers(0, 256, size=(blocks, 2, 4, 4, 8, KEPT), dtype=np.int64)
    # a few rows at full scale and at zero to reach both ends of the adders
    power[0, 0, 0, 0, 0, :] = 255
    power[1, 1, 3, 2, 7, :] = 0
    offsets = rng.integers(0, 18, size=(blocks, 4, 8), dtype=np.int64)
    offsets[0, 0, :] = 0
    offsets[1, 1, :] = 17
    filled = np.zeros((blocks, 2), dtype=np.int64)
    if blocks > 3:
        filled[3, 1] = 1

    # ROWS OF THE SUB-BAND
    # x[dm][row][s] for s = 0 .. 48 * blocks - 1
    x = np.zeros((4, ROWS, KEPT * blocks), dtype=np.int64)
    for b in range(blocks):
        for q in range(2):
            for p in range(4):
                c = p + 4 * q
                for g in range(8):
                    r = 8 * c + 7 - g
                    x[:, r, KEPT * b:KEPT * (b + 1)] = power[b, q, p, :, g, :]

    # EXPECTED STREAM
    beats = []
    for b in range(blocks):
        block = b + 1
        newest = KEPT * block - 1
        user = int(block <= 2)
        for back in range(3):
            if b - back >= 0 and filled[b - back].any():
                user = 1
        for k in range(4):
            x0 = np.zeros((ROWS, 111), dtype=np.int64)
            for r in range(ROWS):
                o = offsets[b, k, r >> 3]
                for t in range(111):
                    s = newest - 127 + o + t
                    x0[r, t] = x[k, r, s] if s >= 0 else 0
            sums = tree(x0)
            for d in range(ROWS):
                for i in range(12):
                    word = 0
                    for q4 in range(4):
                        word |= int(sums[d][4 * i + q4]) << (16 * q4)
                    last = int(d == ROWS - 1 and i == 11)
                    beats.append((user << 65) | (last << 64) | word)

    # FILES
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power.hex"), "w") as f:
        for v in power.reshape(-1):
            f.write(f"{v:02x}\n")
    with open(os.path.join(args.out, "offsets.hex"), "w") as f:
        for b in range(blocks):
            for k in range(4):
                word = 0
                for c in range(8):
                    word |= int(offsets[b, k, c]) << (5 * c)
                f.write(f"{word:010x}\n")
    with open(os.path.join(args.out, "filled.hex"), "w") as f:
        for b in range(blocks):
            for q in range(2):
                f.write(f"{filled[b, q]:x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for v in beats:
            f.write(f"{v:017x}\n")
    print(f"{len(beats)} beats for {blocks} sub-band blocks")


if __name__ == "__main__":
    main()
