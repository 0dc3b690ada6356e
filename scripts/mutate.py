#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

FIELDS = ["id", "file", "anchor", "operator", "fault", "checks", "status"]
DELETED = "(line deleted)"
CHECKS = ["lint", "pincheck", "pack", "sim", "qm-selftest"]
SELF_TEST = "rtl/qm/sim/run.sh"
STAGE_TIMEOUT = 3600


# OPERATORS
# Each takes a stripped line and returns the faulty line, or None where it does not apply.
def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match or "else" in line:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def flip_equality(line):
    for old, new in (("==", "!="), ("!=", "==")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def swap_logic(line):
    for old, new in ((" && ", " || "), (" || ", " && "), (" & ", " | "), (" | ", " & ")):
        if old in line and not line.startswith("//"):
            return line.replace(old, new, 1)
    return None


def constant_by_one(line):
    match = re.search(r"(\d+'d)(\d+)", line) or re.search(r"(?<![\w'.\[])()(\d+)(?![\w'.\]:])", line)
    if not match or line.startswith("//"):
        return None
    value = int(match.group(2))
    return line[:match.start()] + f"{match.group(1)}{value + 1}" + line[match.end():]


def flip_bit(line):
    for old, new in (("1'b0", "1'b1"), ("1'b1", "1'b0")):
        if old in line and not line.startswith("//"):
            return line.replace(old, new, 1)
    return None


# A forwarding hit or a hazard flag tied low removes its path, as a designer who left
# the path out would have it.
def tie_low(line):
    match = re.match(r"(?:wire\s+(?:\[[^\]]+\]\s+)?)?\w+(?:\[\d+\])?\s*(?:<=|=)\s*", line)
    if not match or line.startswith(("if", "assign", "for")) or not line.endswith(";"):
        return None
    if re.fullmatch(r"\d*'[bdh]0+;", line[match.end():]):
        return None
    return line[:match.end()] + "1'b0;"


def drop_locate(line):
    return DELETED if line.startswith("LOCATE COMP") else None


def change_iotype(line):
    for old, new in (("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def change_frequency(line):
    match = re.match(r'(FREQUENCY (?:PORT|NET) "[^"]+" )([0-9.]+)( MHz;)', line)
    if not match:
        return None
    return f"{match.group(1)}{float(match.group(2)) + 1:g}{match.group(3)}"


def change_device(line):
    for old, new in (("--package CABGA554", "--package CABGA381"), ("--85k", "--45k")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "invert_condition": invert_condition,
    "flip_equality": flip_equality,
    "swap_logic": swap_logic,
    "constant_by_one": constant_by_one,
    "flip_bit": flip_bit,
    "tie_low": tie_low,
    "drop_locate": drop_locate,
    "change_iotype": change_iotype,
    "change_frequency": change_frequency,
    "change_device": change_device,
}


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f"mutate: {path} has columns {sorted(row)}, expected {FIELDS}")
    return rows


def design_files(root):
    if os.path.exists(os.path.join(root, ".git")):
        listing = subprocess.run(["git", "ls-files", "--cached"], cwd=root,
                                 capture_output=True, text=True, check=True).stdout.split()
    else:
        listing = []
        for folder, _, names in os.walk(root, followlinks=False):
            listing += [os.path.relpath(os.path.join(folder, name), root) for name in names]
    return [name for name in listing if not name.startswith("build") and os.path.isfile(os.path.join(root, name))]


def source_files(root):
    names = []
    for name in design_files(root):
        if name.startswith("rtl/") and name.endswith(".v") and "/sim/" not in name:
            names.append(name)
        elif name in ("constraints/rqm.lpf", "Makefile"):
            names.append(name)
    return sorted(names)


def stripped_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


# DRAW
def draw(args):
    rows = read_table(args.table)
    known = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(args.seed)
    files = args.files or source_files(".")
    operators = args.operators.split(",") if args.operators else list(OPERATORS)
    anchors = args.anchors or []
    candidates = []
    for name in files:
        lines = [line.strip() for line in stripped_lines(name)]
        for text in lines:
            if not text or text.startswith(("//", "#")) or lines.count(text) != 1 or (name, text) in known:
                continue
            if anchors and text not in anchors:
                continue
            for operator in operators:
                fault = OPERATORS[operator](text)
                if fault is not None and fault != text:
                    candidates.append((name, text, operator, fault))
    for anchor in anchors:
        if not any(text == anchor for _, text, _, _ in candidates):
            raise SystemExit(f"mutate: no operator applies to the anchor '{anchor}' in {files}, or it is not unique")
    checks = parse_checks(args.checks)
    if len(candidates) < args.count:
        raise SystemExit(f"mutate: only {len(candidates)} candidate lines for {args.count} rows")
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    for name, text, operator, fault in generator.sample(candidates, args.count):
        rows.append({"id": str(next_id), "file": name, "anchor": text, "operator": operator,
                     "fault": fault, "checks": " ".join(checks), "status": ""})
        print(f"mutate: row {next_id}: {name}: {operator}: {text}")
        next_id += 1
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


# CHECKS
# A check is a make target of the flow, sim:CASE,CASE for named short cases, or
# qm-selftest for the queue manager's own testbench in Icarus.
def parse_checks(text):
    checks = (text or "").split()
    if not checks:
        raise SystemExit("mutate: every row needs at least one check")
    for check in checks:
        stage, _, cases = check.partition(":")
        if stage not in CHECKS or (stage == "sim") != bool(cases):
            raise SystemExit(f"mutate: unknown check '{check}'")
    return checks


def row_kind(row):
    if "qm-selftest" in row["checks"].split():
        return "qm"
    return "rtl" if row["file"].startswith("rtl/") else "flow"


def tree_key(root):
    digest = hashlib.sha256()
    for name in sorted(design_files(root)):
        digest.update(name.encode() + b"\0")
        with open(os.path.join(root, name), "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:16]


# A stage that passed in the main run on the same sources stands for the baseline.
def reused(stage, status, key):
    if not status:
        return False
    path = os.path.join(status, stage)
    if not os.path.exists(path):
        return False
    with open(path) as handle:
        return handle.read().split() == ["pass", key]


# RUN
def make_copy(root, target, flow_cache):
    if os.path.exists(target):
        shutil.rmtree(target)
    for name in design_files(root):
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)
    os.makedirs(os.path.join(target, "build"))
    os.makedirs(flow_cache, exist_ok=True)
    os.symlink(flow_cache, os.path.join(target, "build", "flow"))


def plant(copy, row):
    candidates = [row["file"]] + [name for name in source_files(copy) if name != row["file"]]
    for name in candidates:
        path = os.path.join(copy, name)
        if not os.path.exists(path):
            continue
        lines = stripped_lines(path)
        hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
        if len(hits) > 1:
            raise RuntimeError(f"anchor of row {row['id']} is not unique in {name}")
        if hits:
            index = hits[0]
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            if row["fault"] == DELETED:
                del lines[index]
            else:
                lines[index] = indent + row["fault"]
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            return name
    raise RuntimeError(f"anchor of row {row['id']} not found in any source: {row['anchor']}")


def run_check(copy, check, log, cached_netlist=False):
    stage, _, cases = check.partition(":")
    command = ["make", "--no-print-directory", "-C", copy, stage]
    environment = None
    if cases:
        command.append("SHORT_CASES=" + cases.replace(",", " "))
    if cached_netlist:
        command.append("CACHED_NETLIST=1")
    if stage == "qm-selftest":
        missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
        if missing:
            log.write(f"=== qm-selftest cannot run: {' '.join(missing)} not found\n")
            return "missing"
        command = ["sh", os.path.join(copy, SELF_TEST)]
        environment = dict(os.environ, OUT=os.path.join(copy, "build", "qm", "sim"))
    log.write(f"=== {' '.join(command)}\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=STAGE_TIMEOUT,
                                env=environment)
    except subprocess.TimeoutExpired:
        return "timeout"
    return "pass" if result.returncode == 0 else "fail"


def run_row(root, row, args, flow_cache):
    label = f"row {row['id']} ({row['operator']} in {row['file']})"
    copy = os.path.join(args.work, f"row_{row['id']}")
    make_copy(root, copy, flow_cache)
    try:
        planted = plant(copy, row)
    except RuntimeError as error:
        return "error", f"{label}: ERROR {error}"
    with open(os.path.join(args.work, f"row_{row['id']}.log"), "w") as log:
        for check in parse_checks(row["checks"]):
            result = run_check(copy, check, log, cached_netlist=row_kind(row) == "flow")
            if result == "timeout":
                return "error", f"{label}: ERROR {check} timed out"
            if result == "missing":
                return "error", f"{label}: ERROR {check} cannot run, see its log"
            if result == "fail":
                # A fault that stops the testbench build is no catch: such a row leaves the table.
                if check.startswith("sim:") and not os.path.exists(
                        os.path.join(copy, "build", "tb", "verilator", "tb_rqm")):
                    return "error", f"{label}: ERROR the testbench does not build with this fault"
                if check == "qm-selftest" and not os.path.exists(
                        os.path.join(copy, "build", "qm", "sim", "tb_qm")):
                    return "error", f"{label}: ERROR the self-test does not build with this fault"
                shutil.rmtree(copy)
                return "caught", f"{label}: caught by {check}"
    return "escaped", f"{label}: ESCAPED {row['checks']}, planted in {planted}"


def run(args):
    table = read_table(args.table)
    if len(table) < 3 or all(row_kind(row) == "rtl" for row in table):
        print(f"mutate: the table holds {len(table)} rows, at least 3 are needed with one in constraints or flow")
        return 1
    rows = [row for row in table if args.kind == "all" or row_kind(row) == args.kind]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print(f"mutate: no {args.kind} rows to run")
        return 1
    root = os.getcwd()
    key = tree_key(root)
    flow_cache = os.path.realpath(os.path.join(root, "build", "flow"))
    os.makedirs(args.work, exist_ok=True)

    # BASELINE
    equivalent = [row for row in rows if row["status"].startswith("equivalent")]
    active = [row for row in rows if row not in equivalent]
    checks = []
    for row in active:
        checks += [check for check in parse_checks(row["checks"]) if check not in checks]
    # Selected cases run in the unchanged copy as well, so that a row fails for its fault
    # and not for the way its cases are called. The copy borrows the testbench build of
    # the main run when that run passed on the same sources.
    pending = []
    for check in checks:
        if not check.startswith("sim:") and reused(check, args.status, key):
            print(f"mutate: baseline {check}: passed in the main run on the same sources ({key})")
        else:
            pending.append(check)
    if pending:
        baseline = os.path.join(args.work, f"baseline_{args.kind}")
        make_copy(root, baseline, flow_cache)
        testbench = os.path.realpath(os.path.join(root, "build", "tb", "verilator", "tb_rqm"))
        if reused("sim", args.status, key) and os.path.exists(testbench):
            os.makedirs(os.path.join(baseline, "build", "tb"))
            os.symlink(os.path.dirname(testbench), os.path.join(baseline, "build", "tb", "verilator"))
        with open(os.path.join(args.work, f"baseline_{args.kind}.log"), "w") as log:
            for check in pending:
                if run_check(baseline, check, log) != "pass":
                    print(f"mutate: the unchanged copy fails {check}, see {args.work}/baseline_{args.kind}.log")
                    return 1
                print(f"mutate: baseline {check}: passed in an unchanged copy")

    # ROWS
    for row in equivalent:
        print(f"mutate: row {row['id']} ({row['operator']} in {row['file']}): listed as {row['status']}, not run")
    counts = {"caught": 0, "escaped": 0, "error": 0}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_row, root, row, args, flow_cache) for row in active]
        for future in futures:
            outcome, message = future.result()
            counts[outcome] += 1
            print(f"mutate: {message}")
    print(f"mutate: {counts['caught']} caught, {counts['escaped']} escaped, {counts['error']} errors, "
          f"{len(equivalent)} listed as equivalent")
    return 0 if counts["escaped"] == 0 and counts["error"] == 0 and counts["caught"] > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append new rows to the table")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--checks", required=True, help="checks that must catch the rows, cheapest first")
    draw_parser.add_argument("--files", nargs="*")
    draw_parser.add_argument("--operators")
    draw_parser.add_argument("--anchors", nargs="*", help="draw only from these lines")
    run_parser = commands.add_parser("run", help="plant every row and run its checks")
    run_parser.add_argument("--table", required=True)
    run_parser.add_argument("--work", required=True)
    run_parser.add_argument("--kind", choices=["rtl", "flow", "qm", "all"], default="all")
    run_parser.add_argument("--status", help="stage records of the main run")
    run_parser.add_argument("--jobs", type=int, default=2)
    run_parser.add_argument("--only", nargs="*")
    commands.add_parser("key", help="print the content key of the design files")
    args = parser.parse_args()
    if args.command == "key":
        print(tree_key("."))
        return 0
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
