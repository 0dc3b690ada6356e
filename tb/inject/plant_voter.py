#!/usr/bin/env python3
"""Remove the voter of one triplicated register from a yosys JSON netlist.

Every cell input that reads copy_b or copy_c of the register is rewired to
the same bit of copy_a, so the vote and the mismatch both follow copy_a
alone. An upset of copy_a then reaches the outputs, which the injection
harness must report as a miss.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("register", help="net name of the register without the copy suffix")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"]["rqm_top"]
    copies = {}
    for suffix in "abc":
        net = module["netnames"].get("%s.copy_%s" % (args.register, suffix))
        if net is None:
            sys.exit("plant_voter: no net %s.copy_%s" % (args.register, suffix))
        copies[suffix] = net["bits"]
    if not len(copies["a"]) == len(copies["b"]) == len(copies["c"]):
        sys.exit("plant_voter: the copies of %s differ in width" % args.register)

    replace = {}
    for suffix in "bc":
        for bit_a, bit in zip(copies["a"], copies[suffix]):
            replace[bit] = bit_a
    rewired = 0
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                continue
            for index, bit in enumerate(bits):
                if bit in replace:
                    bits[index] = replace[bit]
                    rewired += 1
    if rewired == 0:
        sys.exit("plant_voter: nothing reads copy_b or copy_c of %s" % args.register)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("plant_voter: %d inputs of %s moved to copy_a" % (rewired, args.register))
    return 0


if __name__ == "__main__":
    sys.exit(main())
