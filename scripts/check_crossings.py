#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Limits in ns on clock-to-output plus routing, derived in doc/pins_clocks_resets.rst.
LIMITS = {
    ("posedge sram_rd_clk", "posedge sys_clk"): (0.3, 7.0),
    ("negedge sys_clk", "posedge sram_rd_clk"): (0.0, 3.6),
}
CLOCK_TO_OUTPUT_MAX = 0.6

# GRAY-CODED BUSES
# Every bit of a gray bus must arrive within the shorter period of its two clocks,
# less the skew between the two global networks and the register setup.
PERIODS = {"sys_clk": 8.0, "sram_rd_clk": 8.0, "qm_clk": 1000 / 90, "bx_clk": 1000 / 40.079}
PERIODS.update({f"rgmii_rxc[{port}]": 1000 / 125.0125 for port in range(4)})
NETWORK_SKEW = 0.3
SETUP = 0.3

# Crossings the design must have, from the crossing tables of the specification and
# doc/pins_clocks_resets.rst: what, bus name pattern, source clock, destination clock.
# {p} stands for each of the four ports.
EXPECTED = [
    ("receive FIFO write pointer", r"core\.lane\[{p}\]\.mac\.receive_fifo\..*write_gray", "rgmii_rxc[{p}]", "sys_clk"),
    ("receive FIFO read pointer", r"core\.lane\[{p}\]\.mac\.receive_fifo\..*read_gray", "sys_clk", "rgmii_rxc[{p}]"),
    ("enqueue FIFO write pointer", r"core\.lane\[{p}\]\.enqueue_fifo\..*write_gray", "sys_clk", "qm_clk"),
    ("enqueue FIFO read pointer", r"core\.lane\[{p}\]\.enqueue_fifo\..*read_gray", "qm_clk", "sys_clk"),
    ("free FIFO write pointer", r"core\.lane\[{p}\]\.free_fifo\..*write_gray", "sys_clk", "qm_clk"),
    ("free FIFO read pointer", r"core\.lane\[{p}\]\.free_fifo\..*read_gray", "qm_clk", "sys_clk"),
    ("prefetch FIFO write pointer", r"core\.lane\[{p}\]\.prefetch_fifo\..*write_gray", "qm_clk", "sys_clk"),
    ("prefetch FIFO read pointer", r"core\.lane\[{p}\]\.prefetch_fifo\..*read_gray", "sys_clk", "qm_clk"),
    ("cell-list FIFO write pointer", r"core\.lane\[{p}\]\.list_fifo\..*write_gray", "qm_clk", "sys_clk"),
    ("cell-list FIFO read pointer", r"core\.lane\[{p}\]\.list_fifo\..*read_gray", "sys_clk", "qm_clk"),
    ("done count", r"core\.lane\[{p}\]\.done_crossing\.", "sys_clk", "qm_clk"),
    ("receive event counts", r"core\..*(counter|delta)", "rgmii_rxc[{p}]", "qm_clk"),
    ("sys_clk event counts", r"core\..*(counter|delta)", "sys_clk", "qm_clk"),
    ("bx_clk event counts", r"core\..*(counter|delta)", "bx_clk", "qm_clk"),
    ("time T", r"core\.time_crossing\.", "qm_clk", "sys_clk"),
    ("bunch time", r"core\.time_base\.", "bx_clk", "qm_clk"),
    ("upset FIFO write pointer", r"core\.upset_fifo\..*write_gray", "sys_clk", "qm_clk"),
    ("upset FIFO read pointer", r"core\.upset_fifo\..*read_gray", "qm_clk", "sys_clk"),
    ("trigger report FIFO write pointer", r"core\.trigger_history\.report_fifo\..*write_gray", "bx_clk", "qm_clk"),
    ("trigger report FIFO read pointer", r"core\.trigger_history\.report_fifo\..*read_gray", "qm_clk", "bx_clk"),
    ("trigger message FIFO write pointer", r"core\.trigger_history\.message_fifo\..*write_gray", "bx_clk",
     "sys_clk"),
    ("trigger message FIFO read pointer", r"core\.trigger_history\.message_fifo\..*read_gray", "sys_clk", "bx_clk"),
]
GRAY_BUS = re.compile(r"^(?P<bus>.*gray)(\[\d+\])?$")
# Yosys names the nets of a delta counter's copies after the logic they feed, so
# those buses are found by their first synchronizer flop instead.
DELTA_SYNC = re.compile(r"^(?P<bus>.*counter\.crossing\.copy\[\d\])\.meta")


def event_name(event):
    return event.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def clock_of(event):
    return event_name(event).split(" ")[-1]


def expected_crossings():
    for what, pattern, source, sink in EXPECTED:
        ports = range(4) if "{p}" in pattern + source + sink else [None]
        for port in ports:
            label = what if port is None else f"{what}, port {port}"
            fill = (lambda text: text) if port is None else (lambda text: text.replace("{p}", str(port)))
            yield label, re.compile(fill(pattern)), fill(source), fill(sink)


def check_sram(report, excerpt):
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
                found[pair].append((low, high, net["net"], endpoint["cell"], endpoint["port"], net, endpoint))

    failures = len(unlisted)
    for pair in sorted(unlisted):
        print(f"check_crossings: {pair[0]} -> {pair[1]} is not a planned crossing")
    for pair, (minimum, maximum) in LIMITS.items():
        paths = found[pair]
        if not paths:
            print(f"check_crossings: no routed {pair[0]} -> {pair[1]} path in the report")
            failures += 1
            continue
        shortest = min(paths, key=lambda path: path[0])
        longest = max(paths, key=lambda path: path[1])
        excerpt.extend([shortest[5:], longest[5:]])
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
    return failures


def check_gray(report, excerpt):
    # GATHER
    # A gray bus is named after its launch register, so a net of that name that
    # reaches another clock leaves the flop with no logic in between.
    buses = {}
    failures = 0
    for net in report["detailed_net_timings"]:
        match = GRAY_BUS.match(net["net"])
        source = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            sink = clock_of(endpoint["event"])
            if sink == source:
                continue
            delta = None if match else DELTA_SYNC.match(endpoint["cell"])
            if not match and not delta:
                continue
            name = match.group("bus") if match else delta.group("bus") + ".delta"
            if source not in PERIODS or sink not in PERIODS:
                print(f"check_crossings: {net['net']} crosses {source} -> {sink}, a clock without a period")
                failures += 1
                continue
            if net.get("port") != "Q":
                print(f"check_crossings: {net['net']} is driven by port {net.get('port')}, not by a flop")
                failures += 1
            bus = buses.setdefault((name, source, sink), [])
            bus.append((endpoint["delay"][1], endpoint["delay"][0], net, endpoint))

    # BOUND EVERY BUS
    worst_share = None
    for (name, source, sink), bits in sorted(buses.items()):
        limit = min(PERIODS[source], PERIODS[sink]) - NETWORK_SKEW - SETUP
        longest = max(bits, key=lambda bit: bit[0])
        arrival = longest[0] + CLOCK_TO_OUTPUT_MAX
        share = arrival / limit
        if worst_share is None or share > worst_share[0]:
            worst_share = (share, name, source, sink, arrival, limit)
        if arrival > limit:
            print(f"check_crossings: {name} ({source} -> {sink}) reaches {longest[3]['cell']} in "
                  f"{arrival:.3f} ns > {limit:.3f} ns")
            failures += 1

    # EXPECTED CROSSINGS
    for label, pattern, source, sink in expected_crossings():
        matched = [(name, bits) for (name, bus_source, bus_sink), bits in buses.items()
                   if bus_source == source and bus_sink == sink and pattern.match(name)]
        if not matched:
            print(f"check_crossings: no routed gray bus for {label} ({source} -> {sink}) in the report")
            failures += 1
            continue
        every_bit = [bit for _, bits in matched for bit in bits]
        longest = max(every_bit, key=lambda bit: bit[0])
        excerpt.append(longest[2:])
        skew = max(max(bit[0] for bit in bits) - min(bit[1] for bit in bits) for _, bits in matched)
        limit = min(PERIODS[source], PERIODS[sink]) - NETWORK_SKEW - SETUP
        print(f"{label}: {len(matched)} buses, {len(every_bit)} bits, routing to {longest[0]:.3f} ns, "
              f"skew {skew:.3f} ns, limit {limit:.3f} ns with {CLOCK_TO_OUTPUT_MAX} ns clock to output")

    if worst_share:
        share, name, source, sink, arrival, limit = worst_share
        print(f"gray buses: {len(buses)} routed, closest to its limit {name} ({source} -> {sink}) "
              f"at {arrival:.3f} of {limit:.3f} ns")
    else:
        print("check_crossings: no gray bus crosses a clock in the report")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--excerpt", help="write the nets that set each figure to this file, for test cases")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        print("check_crossings: the report has no detailed_net_timings section (run nextpnr with "
              "--detailed-timing-report)")
        return 1

    excerpt = []
    failures = check_sram(report, excerpt) + check_gray(report, excerpt)
    print(f"check_crossings: {failures} problems")

    if args.excerpt:
        nets = {}
        for net, endpoint in excerpt:
            kept = nets.setdefault(net["net"], dict(net, endpoints=[]))
            if endpoint not in kept["endpoints"]:
                kept["endpoints"].append(endpoint)
        with open(args.excerpt, "w") as handle:
            handle.write('{"note": "excerpt of %s written by scripts/check_crossings.py --excerpt",\n'
                         ' "detailed_net_timings": [\n' % args.report)
            handle.write(",\n".join(json.dumps(net, sort_keys=True) for net in nets.values()))
            handle.write("\n]}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
