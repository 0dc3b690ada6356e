#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Rows of the resource table in doc/specification.rst and the instance paths that belong to
# each. Cells are named after the nets they drive, so a path prefix gives the unit.
ROWS = [
    ("Gigabit MAC, FIFOs, counters", [r"core\.lane\[\d\]\.mac\.", r"core\.(port_counter|summed|qm_summed)\b",
                                      r"core\.bx_corrected_counter\.", r"core\.bx_count_reset_sync\.",
                                      r"core\.wheel_expired_counter\.", r"core\.qm_events_reg\."]),
    ("Header parser, deadline, sync check", [r"core\.lane\[\d\]\.parser\.", r"core\.lane\[\d\]\.cell_writer\.",
                                             r"core\.trigger_history\."]),
    ("SRAM controller, ECC, cell arbiter", [r"core\.sram_controller\."]),
    ("Queue manager and timing wheel", [r"core\.queue_manager\."]),
    ("Egress scheduler and framer", [r"core\.lane\[\d\]\.egress\."]),
    ("Scrubbers, register bus, upset log", [r"core\.registers\.", r"core\.counter_bank\.", r"core\.upset_"]),
    ("Timing receiver and throttle", [r"core\.timing_receiver\.", r"core\.time_base\.", r"core\.throttle\."]),
    ("Crossings in rqm_core", [r"core\."]),
    ("I/O cells, clocks and resets", [r""]),
]

LUT_COST = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def is_kept(module):
    return bool(module and module.get("cells") and not module.get("attributes", {}).get("blackbox"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rqm_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get(args.top)
    if module is None:
        print(f"unit_utilization: no module {args.top} in {args.netlist}")
        return 1

    patterns = [(name, [re.compile(p) for p in prefixes]) for name, prefixes in ROWS]
    luts = collections.Counter()
    flops = collections.Counter()
    rams = collections.Counter()
    # Instances kept as hierarchy count under their own name
    cells = []
    for cell_name, cell in module["cells"].items():
        submodule = netlist["modules"].get(cell["type"])
        if is_kept(submodule) and cell["type"] != args.top:
            cells += [(cell_name + "." + inner_name, inner["type"])
                      for inner_name, inner in submodule["cells"].items()]
        else:
            cells.append((cell_name, cell["type"]))

    for cell_name, kind in cells:
        if kind not in LUT_COST and kind not in ("TRELLIS_FF", "DP16KD"):
            continue
        row = next(name for name, prefixes in patterns if any(p.match(cell_name) for p in prefixes))
        if kind == "TRELLIS_FF":
            flops[row] += 1
        elif kind == "DP16KD":
            rams[row] += 1
        else:
            luts[row] += LUT_COST[kind]

    if not luts and not flops:
        print(f"unit_utilization: no LUT or flop cells in {args.netlist}")
        return 1
    print(f"{'Unit':40s} {'LUTs':>8s} {'FFs':>8s} {'EBRs':>6s}")
    for name, _ in ROWS:
        print(f"{name:40s} {luts[name]:8d} {flops[name]:8d} {rams[name]:6d}")
    print(f"{'Total':40s} {sum(luts.values()):8d} {sum(flops.values()):8d} {sum(rams.values()):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
