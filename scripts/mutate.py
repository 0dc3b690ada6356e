#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

FIELDS = ["id", "file", "anchor", "operator", "fault", "status"]
DELETED = "(line deleted)"
STAGES = ["lint", "pincheck", "sim", "pack"]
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
    candidates = []
    for name in files:
        lines = [line.strip() for line in stripped_lines(name)]
        for text in lines:
            if not text or lines.count(text) != 1 or (name, text) in known:
                continue
            for operator in operators:
                fault = OPERATORS[operator](text)
                if fault is not None and fault != text:
                    candidates.append((name, text, operator, fault))
    if len(candidates) < args.count:
        raise SystemExit(f"mutate: only {len(candidates)} candidate lines for {args.count} rows")
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    for name, text, operator, fault in generator.sample(candidates, args.count):
        rows.append({"id": str(next_id), "file": name, "anchor": text, "operator": operator,
                     "fault": fault, "status": ""})
        print(f"mutate: row {next_id}: {name}: {operator}: {text}")
        next_id += 1
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


# RUN
def make_copy(root, target, cache):
    if os.path.exists(target):
        shutil.rmtree(target)
    for name in design_files(root):
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)
    os.makedirs(cache, exist_ok=True)
    os.symlink(os.path.abspath(cache), os.path.join(target, "build"))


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


def run_stage(copy, stage, log):
    try:
        result = subprocess.run(["make", "--no-print-directory", "-C", copy, stage], stdout=log,
                                stderr=subprocess.STDOUT, timeout=STAGE_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "timeout"
    return "pass" if result.returncode == 0 else "fail"


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        print(f"mutate: the table holds {len(rows)} rows, at least 3 are needed")
        return 1
    root = os.getcwd()
    cache = os.path.join(args.work, "cache")
    os.makedirs(args.work, exist_ok=True)

    # BASELINE
    baseline = os.path.join(args.work, "baseline")
    make_copy(root, baseline, cache)
    with open(os.path.join(args.work, "baseline.log"), "w") as log:
        for stage in args.stages:
            if run_stage(baseline, stage, log) != "pass":
                print(f"mutate: the unchanged copy fails make {stage}, see {args.work}/baseline.log")
                return 1

    caught = escaped = errors = equivalent = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        label = f"row {row['id']} ({row['operator']} in {row['file']})"
        if row["status"].startswith("equivalent"):
            print(f"mutate: {label}: listed as {row['status']}, not run")
            equivalent += 1
            continue
        copy = os.path.join(args.work, f"row_{row['id']}")
        make_copy(root, copy, cache)
        try:
            planted = plant(copy, row)
        except RuntimeError as error:
            print(f"mutate: {label}: ERROR {error}")
            errors += 1
            continue
        outcome = None
        with open(os.path.join(args.work, f"row_{row['id']}.log"), "w") as log:
            for stage in args.stages:
                result = run_stage(copy, stage, log)
                if result == "timeout":
                    outcome = f"ERROR make {stage} timed out"
                    break
                if result == "fail":
                    outcome = f"caught by make {stage}"
                    break
        if outcome is None:
            print(f"mutate: {label}: ESCAPED every check, planted in {planted}")
            escaped += 1
        elif outcome.startswith("ERROR"):
            print(f"mutate: {label}: {outcome}")
            errors += 1
        else:
            print(f"mutate: {label}: {outcome}")
            caught += 1
            shutil.rmtree(copy)
    print(f"mutate: {caught} caught, {escaped} escaped, {errors} errors, {equivalent} listed as equivalent")
    return 0 if escaped == 0 and errors == 0 and caught > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append new rows to the table")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--files", nargs="*")
    draw_parser.add_argument("--operators")
    run_parser = commands.add_parser("run", help="plant every row and run the checks")
    run_parser.add_argument("--table", required=True)
    run_parser.add_argument("--work", required=True)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--stages", nargs="*", default=STAGES, help="make targets, cheapest first")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
