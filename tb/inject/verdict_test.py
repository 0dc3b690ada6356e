#!/usr/bin/env python3
"""Judge hand-made run folders with compare.py and check every verdict."""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare  # noqa: E402

# CASES
# Register reads follow INJECT_READS of tb/Makefile: the first log read,
# CORRECTED, then the second log read. Entry 82000010 is source 2 (packet
# info) at table address 0x10, row 1 bit 0 of the flipped block.
ENTRY = 0x82000010
CASES = [
    ("EBR", ENTRY, 1, 0, "pass", "entry read ahead of the count"),
    ("EBR", 0, 1, ENTRY, "pass", "correction between the first log read and the count"),
    ("EBR", 0, 0, 0, "pass", "flip never read"),
    ("EBR", 0, 0, ENTRY, "late", "entry after the count"),
    ("EBR", ENTRY, 0, 0, "log", "entry without a count"),
    ("EBR", 0, 1, 0, "log", "count without an entry"),
    ("EBR", ENTRY, 1, ENTRY, "log", "two entries for one upset"),
    ("EBR", 0x83000010, 1, 0, "log", "wrong source"),
    ("EBR", ENTRY, 2, 0, "count", "count of two"),
    ("FF", 0, 1, 0, "pass", "voter repair"),
    ("FF", 0, 1, ENTRY, "log", "voter repair with an entry"),
]
TARGETS = "0 throttle FF level 1 1 - 0 level_register.copy_a\n1 qm_tables EBR info 1024 16 2 1 packet_info\n"


def write_run(folder, number, kind, first, corrected, second):
    os.makedirs(folder)
    for name in compare.OUTPUT_LOGS:
        with open(os.path.join(folder, name), "w") as out:
            out.write("F 1000 900 72 0\n")
    reads = [("0040", 55), ("0042", 0), ("0046", 0), ("0012", 140), ("0014", 16244),
             ("0051", first), ("0041", corrected), ("0051", second)]
    with open(os.path.join(folder, "ctl.log"), "w") as out:
        for index, (register, value) in enumerate(reads):
            out.write("R %d %s %08x\n" % (1000 + 10 * index, register, value))
        out.write("END 2000 done\n")
    with open(os.path.join(folder, "inject.txt"), "w") as out:
        out.write("run %d fired %d at 500%s\n" % (number, 0 if kind == "none" else 1,
                                                  " address 1" if kind == "EBR" else ""))


def main():
    with tempfile.TemporaryDirectory(prefix="verdict_") as work:
        return judge_all(work)


def judge_all(work):
    with open(os.path.join(work, "targets.txt"), "w") as out:
        out.write(TARGETS)
    targets = compare.read_targets(os.path.join(work, "targets.txt"))
    golden = os.path.join(work, "run0")
    write_run(golden, 0, "none", 0, 0, 0)

    failed = 0
    for number, (kind, first, corrected, second, expected, title) in enumerate(CASES, 1):
        folder = os.path.join(work, "run%d" % number)
        write_run(folder, number, kind, first, corrected, second)
        plan = {"kind": kind, "target": 1 if kind == "EBR" else 0, "bit": 0}
        verdict, detail, _ = compare.judge(number, plan, targets, golden, folder)
        good = verdict == expected
        failed += not good
        print("%s %-52s %-6s %s" % ("ok  " if good else "BAD ", title, verdict, detail))
    if failed:
        print("FAIL inject-verdict: %d of %d cases judged wrong" % (failed, len(CASES)))
        return 1
    print("PASS inject-verdict: %d cases judged as expected" % len(CASES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
