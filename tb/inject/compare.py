#!/usr/bin/env python3
"""Judge every injected run against the fault-free run 0 and print the per-class table."""

import argparse
import os
import sys
from collections import OrderedDict, defaultdict

CORRECTED = "0041"
LOG_ENTRY = "0051"
USED_CELLS = "0012"
FREE_CELLS = "0014"
CELLS = 16384
SRAM_SOURCE = 32
COUNT_RULES = ("one", "none", "at_most_one")
OUTPUT_LOGS = ["tx0.log", "tx1.log", "tx2.log", "tx3.log", "rx0.log", "rx1.log", "rx2.log", "rx3.log"]


def read_targets(path):
    targets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            number, name, kind, instance, rows, bits, source, addressed, register = fields[:9]
            targets[int(number)] = {
                "class": name, "kind": kind, "instance": instance,
                "source": None if source == "-" else int(source), "addressed": addressed == "1",
                "register": register}
    return targets


def read_plan(path):
    runs = OrderedDict()
    with open(path) as handle:
        for line in handle:
            if line.startswith("# left out:"):
                runs.setdefault("left_out", line.split(":", 1)[1].split())
                continue
            if line.startswith("#") or not line.strip():
                continue
            run, name, kind, target, row, bit, offset = line.split()
            runs[int(run)] = {"class": name, "kind": kind, "target": int(target), "row": int(row),
                              "bit": int(bit), "offset": int(offset)}
    return runs


def read_control(path):
    """Register reads, throttle changes, errors and the end line of ctl.log."""
    reads, throttle, errors, end = [], [], [], None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R" and len(fields) == 4:
                reads.append((fields[1], fields[2], int(fields[3], 16)))
            elif fields[0] == "T":
                throttle.append(line.strip())
            elif fields[0] == "E":
                errors.append(line.strip())
            elif fields[0] == "END":
                end = line.strip()
            elif fields[0] in ("W", "M", "B", "G", "Q", "N", "P"):
                continue
            else:
                errors.append("unparsed: " + line.strip())
    return reads, throttle, errors, end


def line_time(line):
    """Earliest time in ps on a log line, or None for a line of frame bytes."""
    fields = line.split()
    if not fields or not fields[0].isalpha():
        return None
    times = [int(field) for field in fields[1:] if field.isdigit() and int(field) >= 1000000]
    return min(times) if times else None


def first_difference(path_a, path_b):
    """Time in ps (or None) and text of the first line where a run's log leaves run 0's."""
    last_time = None
    with open(path_a) as a, open(path_b) as b:
        for number, (line_a, line_b) in enumerate(zip(a, b), 1):
            if line_a != line_b:
                times = [t for t in (line_time(line_a), line_time(line_b)) if t is not None]
                when = min(times) if times else last_time
                return when, "line %d: %s / %s" % (number, line_b.strip()[:60], line_a.strip()[:60])
            last_time = line_time(line_a) or last_time
        rest_a, rest_b = a.read(), b.read()
        if rest_a or rest_b:
            return last_time, "length: %s" % ("extra lines" if rest_a else "missing lines")
    return None


def read_rules(path):
    """Count and log rule of every class, from the class table."""
    rules = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if (len(fields) != 3 or fields[1] not in COUNT_RULES
                    or not (fields[2] in ("none", "target") or fields[2].isdigit())):
                raise ValueError("%s line %d does not parse: %s" % (path, number, line.strip()))
            if fields[0] in rules:
                raise ValueError("%s line %d: class %s given twice" % (path, number, fields[0]))
            rules[fields[0]] = (fields[1], fields[2])
    if not rules:
        raise ValueError("%s holds no rule" % path)
    return rules


def judge(run, plan, targets, golden_dir, run_dir, rule=("at_most_one", "target")):
    """Return (verdict, detail, counted) for one run; verdict is pass or a miss kind."""
    if os.path.exists(os.path.join(run_dir, "crashed.txt")):
        with open(os.path.join(run_dir, "crashed.txt")) as handle:
            return "crash", handle.read().strip(), None
    info_path = os.path.join(run_dir, "inject.txt")
    if not os.path.exists(info_path):
        return "crash", "no inject.txt", None
    with open(info_path) as handle:
        info = handle.read().split()
    fired = int(info[info.index("fired") + 1])
    fired_at = int(info[info.index("at") + 1])
    address = int(info[info.index("address") + 1]) if "address" in info else None
    if plan["kind"] != "none" and fired != 1:
        return "not_injected", "the target never flipped", None

    # The earliest difference over all output logs is reported.
    differences = []
    for name in OUTPUT_LOGS:
        path = os.path.join(run_dir, name)
        if not os.path.exists(path):
            return "output", "%s missing" % name, None
        difference = first_difference(path, os.path.join(golden_dir, name))
        if difference:
            differences.append((difference[0] if difference[0] is not None else 1 << 62, name, difference[1]))
    if differences:
        when, name, text = min(differences)
        return "output", "%s %s" % (name, text), None

    reads, throttle, errors, end = read_control(os.path.join(run_dir, "ctl.log"))
    golden_reads, golden_throttle, golden_errors, _ = read_control(os.path.join(golden_dir, "ctl.log"))
    if end is None or not end.endswith("done"):
        return "output", "run did not finish: %s" % end, None
    if errors != golden_errors:
        return "output", "model complaint %s" % (sorted(set(errors) - set(golden_errors)) or errors)[:1], None
    if throttle != golden_throttle:
        return "output", "throttle %s" % next((t for t, g in zip(throttle + [""], golden_throttle + [""])
                                                if t != g), ""), None
    if len(reads) != len(golden_reads):
        return "output", "%d register reads against %d" % (len(reads), len(golden_reads)), None

    values = defaultdict(list)
    for (time, register, value), (golden_time, golden_register, golden_value) in zip(reads, golden_reads):
        if register != golden_register or time != golden_time:
            return "output", "read of %s at %s against %s at %s" % (register, time, golden_register,
                                                                    golden_time), None
        values[register].append((value, golden_value))
        if register in (CORRECTED, LOG_ENTRY):
            continue
        if value != golden_value:
            return "output", "register %s reads %08x against %08x" % (register, value, golden_value), None
    if len(values[CORRECTED]) not in (1, 2) or len(values[LOG_ENTRY]) != 2:
        return "output", "expected CORRECTED between two UPSET_LOG_ENTRY reads, and at most one CORRECTED after", None
    used, free = values[USED_CELLS][0][0], values[FREE_CELLS][0][0]
    if used + free != CELLS:
        return "output", "FREE_CELLS %d + USED_CELLS %d is not %d" % (free, used, CELLS), None

    # CORRECTED COUNT AND UPSET LOG
    # The log is read before and after CORRECTED. A correction that falls
    # between the first log read and the count shows in the second log read.
    # An entry that first appears after the count is judged by the final
    # CORRECTED read behind the second log read. A run without that read
    # leaves such an entry undecided, which is a miss.
    # The class table says whether a repair must be counted (one), must not
    # be (none), or is counted only when a read or scrub reaches the flipped
    # word within the run (at_most_one), and which log entry goes with a
    # count: none, the source and address of the target, or a fixed source.
    count_rule, log_rule = rule
    corrected, golden_corrected = values[CORRECTED][0]
    (first, golden_first), (second, golden_second) = values[LOG_ENTRY]
    if (golden_first | golden_second) >> 31:
        return "reference", "the fault-free run has an upset-log entry", None
    delta = corrected - golden_corrected
    if delta not in (0, 1):
        return "count", "CORRECTED rose by %d" % delta, None
    final_delta = None
    if len(values[CORRECTED]) == 2:
        final, golden_final = values[CORRECTED][1]
        final_delta = final - golden_final
        if final_delta not in (delta, 1):
            return "count", "CORRECTED rose by %d, then by %d at the final read" % (delta, final_delta), None
        if final_delta > delta and count_rule == "none":
            return "count", "CORRECTED rose by 1 at the final read in a class that the register map leaves uncounted", 1
    if first >> 31 and second >> 31:
        return "log", "two log entries %08x and %08x" % (first, second), delta
    entry = first if first >> 31 else second
    if delta == 0 and second >> 31 and not first >> 31:
        if final_delta is None:
            return "late", "log entry %08x first read after CORRECTED, and no CORRECTED read follows" % second, 0
        if final_delta == 0:
            return "count", "log entry %08x read after CORRECTED, and the final CORRECTED read did not rise" % second, 0
        delta = 1
    if delta == 0:
        if first >> 31:
            return "log", "log entry %08x without a count" % first, 0
        if count_rule == "one":
            return "count", "CORRECTED did not rise for a repair of a counted class", 0
        return "pass", "", 0
    if count_rule == "none":
        return "count", "CORRECTED rose by 1 in a class that the register map leaves uncounted", 1

    expected = None
    if log_rule.isdigit():
        expected = int(log_rule)
    elif log_rule == "target":
        expected = SRAM_SOURCE if plan["kind"] == "SRAM" else targets[plan["target"]]["source"]
        if expected is None:
            return "rule", "class table asks for the target's source, and the target has none", 1
    if expected is None:
        if entry >> 31:
            return "log", "log entry %08x for a repair that the class does not log" % entry, 1
        return "pass", "", 1
    if not entry >> 31:
        return "log", "CORRECTED rose but the log is empty", 1
    source = (entry >> 24) & 0x3F
    logged_address = entry & 0xFFFFFF
    if source != expected:
        return "log", "log source %d, expected %d" % (source, expected), 1
    if log_rule == "target" and plan["kind"] == "SRAM" and logged_address != address:
        return "log", "log address %x, flipped word %x" % (logged_address, address), 1
    if log_rule == "target" and plan["kind"] == "EBR" and targets[plan["target"]]["addressed"]:
        table_address = address * 16 + plan["bit"]
        if logged_address != table_address:
            return "log", "log address %x, flipped entry %x" % (logged_address, table_address), 1
    return "pass", "", 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets")
    parser.add_argument("plan")
    parser.add_argument("runs", help="folder with run0, run1, ...")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--rules", required=True, help="class table with the count and log rule of every class")
    parser.add_argument("--limit", type=int, help="judge only runs 1 to LIMIT of the plan")
    parser.add_argument("--finished", action="store_true",
                        help="tally only the runs that finished, for a campaign that was stopped")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    plan = read_plan(args.plan)
    left_out = plan.pop("left_out", [])
    if args.limit is not None:
        plan = OrderedDict((run, entry) for run, entry in plan.items() if run <= args.limit)
    try:
        rules = read_rules(args.rules)
    except (OSError, ValueError) as error:
        print("FAIL inject: %s" % error)
        return 1
    unruled = sorted({targets[entry["target"]]["class"] if entry["kind"] in ("FF", "DPR", "EBR") else entry["class"]
                      for run, entry in plan.items() if run} - set(rules))
    if unruled:
        print("FAIL inject: class %s has no rule in %s" % (", ".join(unruled), args.rules))
        return 1
    golden_dir = os.path.join(args.runs, "run0")
    if 0 not in plan or not os.path.isdir(golden_dir):
        print("FAIL inject: no fault-free run 0")
        return 1
    verdict, detail, _ = judge(0, plan[0], targets, golden_dir, golden_dir)
    if verdict != "pass":
        print("FAIL inject: fault-free run %s: %s" % (verdict, detail))
        return 1

    table = defaultdict(lambda: defaultdict(int))
    misses = []
    unfinished = 0
    for run, entry in plan.items():
        if run == 0:
            continue
        # The class comes from the target list, so a plan drawn under older
        # rules is tallied under the current ones.
        if entry["kind"] in ("FF", "DPR", "EBR"):
            entry["class"] = targets[entry["target"]]["class"]
        run_dir = os.path.join(args.runs, "run%d" % run)
        if args.finished and not any(os.path.exists(os.path.join(run_dir, name))
                                     for name in ("inject.txt", "crashed.txt")):
            unfinished += 1
            continue
        verdict, detail, counted = judge(run, entry, targets, golden_dir, run_dir, rules[entry["class"]])
        row = table[entry["class"]]
        row["runs"] += 1
        if counted == 1:
            row["counted"] += 1
        elif counted == 0:
            row["uncounted"] += 1
        if verdict != "pass":
            row["misses"] += 1
            name = "chip %d" % entry["target"] if entry["kind"] == "SRAM" else targets[entry["target"]]["register"]
            time, cycle = "?", "?"
            info_path = os.path.join(run_dir, "inject.txt")
            if os.path.exists(info_path):
                fields = open(info_path).read().split()
                time = "%.3f us" % (int(fields[fields.index("at") + 1]) / 1e6)
                if "cycle" in fields:
                    cycle = fields[fields.index("cycle") + 1]
            misses.append("MISS run %d class %s %s %s bit %d row %d cycle %s flip at %s: %s" % (
                run, entry["class"], entry["kind"], name, entry["bit"], entry["row"], cycle, time,
                "%s, %s" % (verdict, detail)))

    for line in misses:
        print(line)
    print("%-22s %-18s %6s %7s %9s %7s" % ("class", "rule", "runs", "counted", "uncounted", "misses"))
    total = defaultdict(int)
    for name in sorted(table):
        row = table[name]
        print("%-22s %-18s %6d %7d %9d %7d" % (name, "%s/%s" % rules[name], row["runs"], row["counted"],
                                                row["uncounted"], row["misses"]))
        for key in ("runs", "counted", "uncounted", "misses"):
            total[key] += row[key]
    print("%-22s %-18s %6d %7d %9d %7d" % ("all", "", total["runs"], total["counted"], total["uncounted"], total["misses"]))
    status = "PASS" if total["misses"] == 0 and total["runs"] > 0 and not unfinished else "FAIL"
    notes = ["%d planned runs not finished" % unfinished] if unfinished else []
    if left_out:
        notes.append("class %s left out of the plan" % ", ".join(left_out))
    print("%s inject: %d runs, %d misses, seed %s%s" % (status, total["runs"], total["misses"], args.seed,
                                                        "".join(", " + note for note in notes)))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
