#!/usr/bin/env python3
"""Writes reference Hsiao vectors for tb_secded.v, one hex word {check, data} a line."""
import random
import sys


def columns(k, r):
    table = []
    for weight in range(3, r + 1, 2):
        for value in range(1 << r):
            if bin(value).count("1") == weight:
                table.append(value)
    if len(table) < k:
        sys.exit(f"no Hsiao code with k={k}, r={r}")
    return table[:k]


def check_bits(data, k, r):
    check = 0
    for i, column in enumerate(columns(k, r)):
        if (data >> i) & 1:
            check ^= column
    return check


def main():
    k, r, count, path = int(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    generator = random.Random(k * 256 + r)
    words = [0, (1 << k) - 1] + [generator.getrandbits(k) for _ in range(count - 2)]
    with open(path, "w") as out:
        for data in words:
            out.write(f"{(check_bits(data, k, r) << k) | data:x}\n")


if __name__ == "__main__":
    main()
