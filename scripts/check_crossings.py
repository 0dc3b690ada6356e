#!/usr/bin/env python3
import argparse
import json
import sys

# Limits in ns on clock-to-output plus routing, derived in doc/pins_clocks_resets.rst.
LIMITS = {
    ("posedge sram_rd_clk", "posedge sys_clk"): (0.3, 7.0),
    ("negedge sys_clk", "posedge sram_rd_clk"): (0.0, 3.6),
}
CLOCK_TO_OUTPUT_MAX = 0.6


def event_name(event):
    return event.replace("$glbnet$", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        print("check_crossings: the report has no detailed_net_timings section (run nextpnr with "
              "--detailed-timing-report)")
        return 1

    found = {pair: [] for pair in LIMITS}
    unlisted = set()
    for net in report["detailed_net_timings"]:
        source = event_name(net["event"])
        for endpoint in net["endpoints"]:
            pair = (source, event_name(endpoint["event"]))
            if pair[0] != pair[1] and any("sram_rd_clk" in event for event in pair) and pair not in LIMITS:
                unlisted.add(pair)
            if pair in found:
                low, high = endpoint["delay"]
                found[pair].append((low, high, net["net"], endpoint["cell"], endpoint["port"]))

    failures = len(unlisted)
    for pair in sorted(unlisted):
        print(f"check_crossings: {pair[0]} -> {pair[1]} is not a planned crossing")
    for pair, (minimum, maximum) in LIMITS.items():
        paths = found[pair]
        if not paths:
            print(f"check_crossings: no routed {pair[0]} -> {pair[1]} path in the report")
            failures += 1
            continue
        shortest = min(paths)
        longest = max(paths, key=lambda path: path[1])
        worst_max = longest[1] + CLOCK_TO_OUTPUT_MAX
        print(f"{pair[0]} -> {pair[1]}: {len(paths)} routed endpoints, "
              f"routing {shortest[0]:.3f} to {longest[1]:.3f} ns, limits {minimum} to {maximum} ns")
        if shortest[0] < minimum:
            print(f"check_crossings: hold limit broken by {shortest[2]} -> {shortest[3]}.{shortest[4]}, "
                  f"{shortest[0]:.3f} ns < {minimum} ns")
            failures += 1
        if worst_max > maximum:
            print(f"check_crossings: setup limit broken by {longest[2]} -> {longest[3]}.{longest[4]}, "
                  f"{worst_max:.3f} ns > {maximum} ns")
            failures += 1

    # Logic between the registers would hide from the per-net view, so the critical paths must
    # be single routed nets as well.
    for path in report.get("critical_paths", []):
        pair = (event_name(path["from"]), event_name(path["to"]))
        if pair in LIMITS:
            logic = [step for step in path["path"] if step["type"] == "logic"]
            if logic:
                print(f"check_crossings: {pair[0]} -> {pair[1]} passes through logic in "
                      f"{logic[0]['from']['cell']}")
                failures += 1
    print(f"check_crossings: {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
