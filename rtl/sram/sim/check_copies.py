#!/usr/bin/env python3
"""Checks in a Yosys JSON netlist that every triplicated register kept three equal copies."""
import collections
import json
import re
import sys


def main():
    netlist, top, minimum = sys.argv[1], sys.argv[2], int(sys.argv[3])
    module = json.load(open(netlist))["modules"][top]
    copies = collections.defaultdict(collections.Counter)
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        match = re.match(r"(.*)\.copy_([abc])", name)
        if match:
            copies[match.group(1)][match.group(2)] += 1
    failures = 0
    for register, counts in sorted(copies.items()):
        if not (counts["a"] == counts["b"] == counts["c"] > 0):
            print(f"FAIL: {register} copies a, b, c have {counts['a']}, {counts['b']}, {counts['c']} flops")
            failures += 1
    if len(copies) < minimum:
        print(f"FAIL: {len(copies)} triplicated registers found, expected at least {minimum}")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"pass: {len(copies)} triplicated registers, three equal copies each")


if __name__ == "__main__":
    main()
