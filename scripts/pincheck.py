#!/usr/bin/env python3
import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5",
         "LVCMOS12": "1.2", "LVDS": "2.5"}
LVDS_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8
COMPLEMENT = {"A": "B", "C": "D"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))


def read_ports(path, module):
    with open(path) as handle:
        source = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(r"\bmodule\s+%s\b[^(]*\((.*?)\);" % module, source, re.S)
    if not match:
        raise SystemExit(f"pincheck: module {module} not found in {path}")
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    for direction, high, low, name in declaration.findall(match.group(1)):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"pincheck: no ports parsed from {module}")
    return ports


def read_lpf(path, failures):
    locate, iobuf, frequency_port, frequency_net, bank_vccio = {}, {}, {}, {}, {}
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            if match.group(1) in locate:
                failures.add("duplicate", f"{match.group(1)} located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if match:
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz', statement)
        if match:
            table = frequency_port if match.group(1) == "PORT" else frequency_net
            table[match.group(2)] = float(match.group(3))
            continue
        match = re.fullmatch(r"BANK (\d+) VCCIO ([0-9.]+) V", statement)
        if match:
            bank_vccio[int(match.group(1))] = match.group(2)
            continue
        failures.add("syntax", f"statement not understood: {statement}")
    return locate, iobuf, frequency_port, frequency_net, bank_vccio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--top", required=True, help="Verilog source of the top module")
    parser.add_argument("--module", default="rqm_top")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--pll-input", action="append", default=[], help="port that must sit on a PLL input")
    parser.add_argument("--clock-port", action="append", default=[], metavar="PORT=MHZ",
                        help="port that needs this FREQUENCY line")
    parser.add_argument("--clock-net", action="append", default=[], metavar="NET=MHZ",
                        help="net that needs this FREQUENCY line")
    parser.add_argument("--expect-fail", metavar="RULE",
                        help="pass only if the LPF is rejected, and by this rule")
    args = parser.parse_args()

    with open(args.database) as handle:
        database = json.load(handle)
    package = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, loc in package.items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        sites[pin] = (loc["row"], loc["col"], loc["pio"], info["bank"], info.get("function", ""))
    by_position = {(row, col, pio): pin for pin, (row, col, pio, _, _) in sites.items()}

    failures = Failures()
    ports = read_ports(args.top, args.module)
    locate, iobuf, frequency_port, frequency_net, bank_vccio = read_lpf(args.lpf, failures)

    # PRESENCE
    for port in ports:
        if port not in locate:
            failures.add("locate", f"{port} has no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            failures.add("iotype", f"{port} has no IO_TYPE")
    for port in list(locate) + list(iobuf):
        if port not in ports:
            failures.add("unknown", f"{port} is not a port of {args.module}")

    # PINS AND BANKS
    owner = {}
    derived = {}
    for port, pin in sorted(locate.items()):
        if pin not in sites:
            failures.add("site", f"{port} on {pin}, which {PACKAGE} does not have")
            continue
        row, col, pio, bank, function = sites[pin]
        if bank == CONFIG_BANK:
            failures.add("bank8", f"{port} on {pin} in bank 8, which the configuration flash keeps")
        used = [pin]
        iotype = iobuf.get(port, {}).get("IO_TYPE")
        if iotype == "LVDS":
            direction = ports.get(port, "input")
            if bank not in LVDS_BANKS:
                failures.add("lvds", f"{port} on {pin} in bank {bank}, which has no LVDS buffers")
            if direction != "input" and pio != "A":
                failures.add("lvds", f"{port} drives LVDS from {pin}, PIO {pio}, not the A side of a true pair")
            if pio not in COMPLEMENT:
                failures.add("lvds", f"{port} on {pin}, PIO {pio}, is not the true pin of a pair")
            else:
                partner = by_position.get((row, col, COMPLEMENT[pio]))
                if partner is None:
                    failures.add("lvds", f"{port} on {pin} has no bonded complement")
                else:
                    used.append(partner)
        for site in used:
            if site in owner:
                failures.add("twice", f"{site} used by {owner[site]} and {port}")
            owner[site] = port
        if iotype is not None:
            if iotype not in VCCIO:
                failures.add("iotype", f"{port} has unknown IO_TYPE {iotype}")
            elif not (iotype == "LVDS" and ports.get(port) == "input"):
                derived.setdefault(bank, {}).setdefault(VCCIO[iotype], []).append(port)

    for bank, levels in sorted(derived.items()):
        if len(levels) > 1:
            summary = ", ".join(f"{level} V ({ports_[0]} and {len(ports_) - 1} more)"
                                for level, ports_ in sorted(levels.items()))
            failures.add("vccio", f"bank {bank} needs {summary}")
        declared = bank_vccio.get(bank)
        if declared is not None and declared not in levels:
            failures.add("vccio", f"bank {bank} is declared {declared} V but its ports need "
                         + " or ".join(sorted(levels)) + " V")

    # CLOCK PINS
    for port in frequency_port:
        if port not in ports:
            failures.add("unknown", f"FREQUENCY PORT {port} is not a port")
            continue
        pin = locate.get(port)
        if pin not in sites:
            continue
        function = sites[pin][4]
        pll_input = "GPLL" in function and function.endswith("T_IN")
        if port in args.pll_input:
            if not pll_input:
                failures.add("clock", f"{port} on {pin} ({function or 'general'}) is not a PLL input")
        elif not function.startswith("PCLKT"):
            failures.add("clock", f"{port} on {pin} ({function or 'general'}) is not a PCLK true pin")
    for kind, table, wanted in (("port", frequency_port, args.clock_port),
                                ("net", frequency_net, args.clock_net)):
        for item in wanted:
            name, _, value = item.rpartition("=")
            if name not in table:
                failures.add("frequency", f"clock {kind} {name} has no FREQUENCY line")
            elif abs(table[name] - float(value)) > 1e-6 * float(value):
                failures.add("frequency", f"clock {kind} {name} is constrained to {table[name]} MHz, "
                             f"not {value} MHz")

    for rule, text in failures.items:
        print(f"pincheck: {rule}: {text}")
    rules = {rule for rule, _ in failures.items}
    if args.expect_fail:
        if args.expect_fail in rules:
            print(f"pincheck: {args.lpf} rejected by rule {args.expect_fail}, as planted")
            return 0
        print(f"pincheck: {args.lpf} was not rejected by rule {args.expect_fail}")
        return 1
    if failures.items:
        print(f"pincheck: {len(failures.items)} problems in {args.lpf}")
        return 1
    banks = sorted({sites[pin][3] for pin in owner})
    print(f"pincheck: {len(ports)} ports, {len(owner)} pins in banks {banks}, no problem found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
