#!/usr/bin/env python3
import argparse
import json
import re
import sys

TARGETS = {"sys_clk": 125.0, "sram_rd_clk": 125.0, "qm_clk": 90.0, "bx_clk": 40.079,
           "rgmii_rxc[0]": 125.0125, "rgmii_rxc[1]": 125.0125, "rgmii_rxc[2]": 125.0125,
           "rgmii_rxc[3]": 125.0125}
UTILIZATION = [("LUT4 and carry cells", "TRELLIS_COMB"), ("flip-flops", "TRELLIS_FF"),
               ("block RAMs", "DP16KD"), ("I/O pins", "TRELLIS_IO"), ("PLLs", "EHXPLLL"),
               ("I/O logic, left and right", "IOLOGIC"), ("I/O logic, top and bottom", "SIOLOGIC")]


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("$tr_io", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()
    problems = []

    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            print(f"pnr_summary: the report has no {section} section")
            return 1
    if "Program finished normally" not in log:
        problems.append("the log does not end normally")

    # UTILIZATION
    print("Utilization")
    for label, cell in UTILIZATION:
        entry = report["utilization"].get(cell)
        if entry is None:
            print(f"pnr_summary: the report has no utilization of {cell}")
            return 1
        share = 100.0 * entry["used"] / entry["available"]
        print(f"  {label:28s} {entry['used']:7d} of {entry['available']:6d}  {share:5.1f} %")

    # FMAX
    print("Fmax")
    achieved = {clock_name(net): values for net, values in report["fmax"].items()}
    for clock, target in TARGETS.items():
        values = achieved.get(clock)
        if values is None:
            quiet = re.search(r"Clock '[^']*%s[^']*' has no interior paths" % re.escape(clock), log)
            if quiet:
                print(f"  {clock:14s} no paths inside the clock, target {target:.3f} MHz")
            else:
                problems.append(f"{clock} is missing from the report")
                print(f"  {clock:14s} MISSING from the report")
            continue
        verdict = "met" if values["achieved"] >= target else "MISSED"
        print(f"  {clock:14s} {values['achieved']:8.2f} MHz against {target:8.3f} MHz  {verdict}")
        if verdict != "met":
            problems.append(f"{clock} reaches {values['achieved']:.2f} MHz of {target:.3f} MHz")
    for clock in sorted(set(achieved) - set(TARGETS)):
        print(f"  {clock:14s} {achieved[clock]['achieved']:8.2f} MHz, not a planned clock")
        problems.append(f"unplanned clock {clock}")

    # HOLD
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    if hold:
        print(f"Hold: {hold[-1]} violations")
        problems.append(f"{hold[-1]} hold violations")
    else:
        print("Hold: nextpnr reported no hold or minimum-delay violation")

    # CROSSINGS
    print("Crossings, worst routed path")
    for path in report["critical_paths"]:
        source, sink = clock_name(path["from"]), clock_name(path["to"])
        if source != sink:
            delay = sum(step["delay"] for step in path["path"])
            print(f"  {source:24s} -> {sink:24s} {delay:6.2f} ns")

    for problem in problems:
        print(f"pnr_summary: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
