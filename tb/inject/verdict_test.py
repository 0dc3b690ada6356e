#!/usr/bin/env python3
"""Judge hand-made run folders with compare.py and check every verdict."""

import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import compare  # noqa: E402
import inject_targets  # noqa: E402

# CASES
# Register reads follow INJECT_READS of tb/Makefile: the first log read,
# CORRECTED, the second log read and the final CORRECTED. A case without a
# final value leaves out the last read, as the runs of older harness cases
# do. Entry 82000010 is source 2 (packet info) at table address 0x10, row 1
# bit 0 of the flipped block, and a8000000 is source 40 (voters).
ENTRY = 0x82000010
VOTER = 0xA8000000
TABLE = ("at_most_one", "target")
COUNTED = ("one", "40")
UNCOUNTED = ("none", "none")
UNLOGGED = ("at_most_one", "none")
CASES = [
    ("EBR", TABLE, ENTRY, 1, 0, "pass", "entry read ahead of the count"),
    ("EBR", TABLE, 0, 1, ENTRY, "pass", "correction between the first log read and the count"),
    ("EBR", TABLE, 0, 0, 0, "pass", "flip never read"),
    ("EBR", TABLE, 0, 0, ENTRY, "late", "entry after the count, no final read"),
    ("EBR", TABLE, 0, 0, ENTRY, 1, "pass", "entry after the count, counted at the final read"),
    ("EBR", TABLE, 0, 0, ENTRY, 0, "count", "entry after the count, never counted"),
    ("EBR", TABLE, 0, 0, 0, 1, "pass", "correction after the second log read"),
    ("EBR", TABLE, ENTRY, 1, 0, 1, "pass", "entry and count, final read unchanged"),
    ("EBR", TABLE, ENTRY, 1, 0, 2, "count", "second count at the final read"),
    ("EBR", TABLE, ENTRY, 1, 0, 0, "count", "count gone at the final read"),
    ("EBR", TABLE, ENTRY, 0, 0, "log", "entry without a count"),
    ("EBR", TABLE, 0, 1, 0, "log", "count without an entry"),
    ("EBR", TABLE, ENTRY, 1, ENTRY, "log", "two entries for one upset"),
    ("EBR", TABLE, 0x83000010, 1, 0, "log", "wrong source"),
    ("EBR", TABLE, 0x82000011, 1, 0, "log", "wrong table address"),
    ("EBR", TABLE, ENTRY, 2, 0, "count", "count of two"),
    ("FF", COUNTED, VOTER, 1, 0, "pass", "counted class, count and voter entry"),
    ("FF", COUNTED, 0, 1, VOTER, "pass", "counted class, voter entry in the second read"),
    ("FF", COUNTED, 0, 0, 0, "count", "counted class, repair not counted"),
    ("FF", COUNTED, 0, 1, 0, "log", "counted class, count without an entry"),
    ("FF", COUNTED, ENTRY, 1, 0, "log", "counted class, entry of another source"),
    ("FF", COUNTED, VOTER, 2, 0, "count", "counted class, count of two"),
    ("FF", UNCOUNTED, 0, 0, 0, "pass", "uncounted class, no count"),
    ("FF", UNCOUNTED, 0, 1, 0, "count", "uncounted class, count"),
    ("FF", UNCOUNTED, VOTER, 0, 0, "log", "uncounted class, entry"),
    ("FF", UNCOUNTED, 0, 0, 0, 1, "count", "uncounted class, count at the final read"),
    ("DPR", UNLOGGED, 0, 1, 0, "pass", "unlogged class, count"),
    ("DPR", UNLOGGED, 0, 1, VOTER, "log", "unlogged class, count with an entry"),
]
TARGETS = "0 throttle FF level 1 1 - 0 level_register.copy_a -\n1 qm_tables EBR info 1024 16 2 1 packet_info -\n"


def write_run(folder, number, kind, first, corrected, second, final=None):
    os.makedirs(folder)
    for name in compare.OUTPUT_LOGS:
        with open(os.path.join(folder, name), "w") as out:
            out.write("F 1000 900 72 0\n")
    reads = [("0040", 55), ("0042", 0), ("0046", 0), ("0012", 140), ("0014", 16244),
             ("0051", first), ("0041", corrected), ("0051", second)]
    if final is not None:
        reads.append(("0041", final))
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
    golden_final = os.path.join(work, "run0_final")
    write_run(golden_final, 0, "none", 0, 0, 0, 0)

    failed = 0
    for number, case in enumerate(CASES, 1):
        kind, rule, first, corrected, second = case[:5]
        final = case[5] if len(case) == 8 else None
        expected, title = case[-2:]
        folder = os.path.join(work, "run%d" % number)
        write_run(folder, number, kind, first, corrected, second, final)
        plan = {"kind": kind, "target": 1 if kind == "EBR" else 0, "bit": 0}
        reference = golden if final is None else golden_final
        verdict, detail, _ = compare.judge(number, plan, targets, reference, folder, rule)
        good = verdict == expected
        failed += not good
        print("%s %-52s %-6s %s" % ("ok  " if good else "BAD ", title, verdict, detail))

    # EARLIEST OUTPUT DIFFERENCE
    # tx0 differs at 5 us and rx3 at 2 us, so rx3 must be named.
    folder = os.path.join(work, "run_outputs")
    write_run(folder, 99, "FF", 0, 0, 0)
    for name, time in (("tx0.log", 5000000), ("rx3.log", 2000000)):
        with open(os.path.join(folder, name), "w") as out:
            out.write("F %d 900 72 0\n" % time)
    verdict, detail, _ = compare.judge(99, {"kind": "FF", "target": 0, "bit": 0}, targets, golden, folder, COUNTED)
    good = verdict == "output" and detail.startswith("rx3.log")
    failed += not good
    print("%s %-52s %-6s %s" % ("ok  " if good else "BAD ", "earliest of two differing outputs", verdict, detail))

    # CLASS TABLE
    # The committed table must give a rule to every class of the target
    # rules and to no other, and a broken table must stop the comparison.
    rules = compare.read_rules(os.path.join(HERE, "class_rules.txt"))
    classes = set(inject_targets.REQUIRED)
    for name in sorted(classes - set(rules)):
        print("BAD  class %s has no rule in class_rules.txt" % name)
        failed += 1
    for name in sorted(set(rules) - classes):
        print("BAD  class_rules.txt names %s, which no target rule makes" % name)
        failed += 1
    for text, title in (("throttle one\n", "a line without a log rule"), ("throttle twice 40\n", "an unknown count rule"),
                        ("throttle one 40\nthrottle none none\n", "a class given twice"), ("# empty\n", "no rule")):
        path = os.path.join(work, "broken_rules.txt")
        with open(path, "w") as out:
            out.write(text)
        try:
            compare.read_rules(path)
            print("BAD  table with %s was read" % title)
            failed += 1
        except ValueError as error:
            print("ok   table with %s stops: %s" % (title, error))

    # TARGET RULES
    # The reset tree is found by module file or instance name, and the
    # existing synchronizers stay in their own class. A row added to the
    # specification's table without a class must be found.
    for path, source, expected in (
            ("core.lane[0].reset_stage.stage_b", "rtl/common/rqm_reset_stage.v:20.5-24.8", "reset_tree"),
            ("clocks.osc_filter.count_TRELLIS_FF_Q_3", "rtl/common/rqm_reset_filter.v:31.9-33.2|cells_map_trellis.v:64",
             "reset_tree"),
            ("core.rqm_reset_unit.copy_a", "", "reset_tree"),
            ("clocks.bx_sync.voted_LUT4_Z_D_TRELLIS_FF_Q", "rtl/common/rqm_reset_sync.v:32.16-36.43", "reset_sync")):
        found = inject_targets.flop_class(path, [], {}, source)
        good = found == expected
        failed += not good
        print("%s %-52s %s" % ("ok  " if good else "BAD ", "flop %s" % path[:46], found))

    # A FIFO status word is watched in its pointer bits only, the pulse of a
    # repair flag is a plain flop, and chains and per-cycle copies are kept
    # apart from the counted registers beside them.
    status = "core.lane[0].list_fifo.copy[1].pointers.write_status"
    for path, names, positions, expected in (
            ("core.lane[0].list_fifo.x_TRELLIS_FF_Q_3", [status], [(status, 21, 22)], "fifo_pointer"),
            ("core.lane[0].list_fifo.x_TRELLIS_FF_Q_4", [status], [(status, 15, 22)], "fifo_pointer"),
            ("core.lane[0].list_fifo.x_TRELLIS_FF_Q_5", [status], [(status, 14, 22)], "rewritten"),
            ("core.bx_count_reset_sync.repair.pulse_TRELLIS_FF_Q", [], [], None),
            ("core.lane[1].free_fifo.copy[2].read_control_meta_TRELLIS_FF_Q", ["core.lane[1].free_fifo.copy[2].read_control_meta"], [], "sync_chain"),
            ("core.lane[1].free_fifo.copy[2].read_control_TRELLIS_FF_Q", ["core.lane[1].free_fifo.copy[2].read_control"], [], "fifo_pointer"),
            ("core.lane[1].free_fifo.copy[2].read_control_source_TRELLIS_FF_Q", ["core.lane[1].free_fifo.copy[2].read_control_source"], [], "rewritten"),
            ("core.config_crossing.bus_b_TRELLIS_FF_Q_7", ["core.config_crossing.bus_b"], [], "sync_chain"),
            ("core.config_crossing.held_b_TRELLIS_FF_Q_7", ["core.config_crossing.held_b"], [], "config_routing"),
            ("core.registers.bound_stage.copy_a_TRELLIS_FF_Q", ["core.registers.bound_stage.copy_a"], [], "rewritten"),
            ("core.logged_reg.copy_c_TRELLIS_FF_Q_9", ["core.logged_reg.copy_c"], [], "counter"),
            ("core.lane[2].mac.reader.ready_register.copy_c_TRELLIS_FF_Q", ["core.lane[2].mac.reader.ready_register.copy_c"],
             [], "rewritten"),
            ("core.lane[0].parser.r_data_TRELLIS_FF_Q_35", ["core.lane[0].parser.pause_reg.copy_c_LUT4_D_Z_LUT4_Z_2_D"],
             [], None),
            ("core.queue_manager.copy_b.port_phase.q_TRELLIS_FF_Q_4", ["core.queue_manager.copy_b.port_phase.q"], [],
             "qm_long_lived")):
        found = inject_targets.flop_class(path, names, {}, "", positions)
        good = found == expected
        failed += not good
        print("%s %-52s %s" % ("ok  " if good else "BAD ", "flop %s" % path[-46:], found))
    sections = inject_targets.qm_sections(inject_targets.QM_CONTROL_RTL)
    found = inject_targets.flop_class("core.queue_manager.copy_c.ph0_TRELLIS_FF_Q", ["ph0", "phase", "state"], sections)
    good = found == "qm_long_lived"
    failed += not good
    print("%s %-52s %s" % ("ok  " if good else "BAD ", "flop core.queue_manager.copy_c.ph0 (phase[0])", found))
    with open(inject_targets.SPECIFICATION) as handle:
        text = handle.read()
    marker = "SRAM buffer contents"
    spec = os.path.join(work, "specification.rst")
    with open(spec, "w") as out:
        out.write(text.replace(marker, "upset log entries" + " " * (len(marker) - 17) + "\n" + marker, 1))
    rows = inject_targets.specification_rows(spec)
    unnamed = [row for row in rows if not any(row.startswith(title) for title, _ in inject_targets.SPECIFICATION_CLASSES)]
    good = unnamed == ["upset log entries"] and len(rows) == len(inject_targets.SPECIFICATION_CLASSES) + 1
    failed += not good
    print("%s %-52s %s" % ("ok  " if good else "BAD ", "specification row without a class", unnamed))

    total = len(CASES) + 1 + len(classes) + 4 + 20
    if failed:
        print("FAIL inject-verdict: %d of %d checks wrong" % (failed, total))
        return 1
    print("PASS inject-verdict: %d run folders judged as expected, class table complete, 4 broken tables stop, "
          "reset tree found, FIFO and chain flops sorted, new specification row found" % (len(CASES) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
