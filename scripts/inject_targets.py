#!/usr/bin/env python3
"""Draw the fault-injection targets from a synthesized netlist (yosys JSON).

Every flip-flop and RAM block of protected state is given a class by the
rules below, which read cell paths and the names of the nets a flop
drives. The SRAM chips of the testbench are added as one class. The
script fails when a required class has no target, so a netlist whose
names no longer follow the rules cannot pass unseen. With a plan it also
writes the netlist for the injection build, in which only the planned
cells carry the upset hook.
"""

import argparse
import copy
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

# CLASS RULES
# First match wins. A flop counts as protected when one of its net names
# carries a copy suffix (copy_a, copy_b, copy_c of rqm_tmr_reg and
# rqm_delta_counter, copy[n] of the triplicated crossings, bus_x and held_x
# of the configuration crossing), when it sits in one of the queue
# manager's control copies or decoder holds, or when it is a stage of a
# reset synchronizer. Every other flop is frame data or a plain register
# that the specification leaves unprotected. The queue manager's copies
# are split further by the register sections of rqm_qm_control.v.
# The reset tree is found by module rather than by net name, because its
# stages and filter need not carry a copy suffix.
RESET_TREE_MODULE = re.compile(r"(^|/)rqm_reset_(?!sync\.v)\w+\.v:")
RESET_TREE_INSTANCE = re.compile(r"(^|\.)rqm_reset_(?!sync\.)\w+")

FLOP_RULES = [
    ("qm_control", r"^core\.queue_manager\.copy_[abc]\."),
    ("qm_decoder_hold", r"^core\.queue_manager\.(request|scrub)_hold_[abc]\."),
    ("reset_sync", r"(^|\.)(\w+_)?sync\.(?!copy\[)"),
    ("clock_monitor", r"^clocks\."),
    ("delta_sync", r"(^|\.)(\w+_)?counter\.crossing\.copy\[\d\]"),
    ("delta_counter", r"(^|\.)(\w+_)?counter\.copy_[abc]"),
    ("counter_bank_control", r"^core\.counter_bank\.(rotation|busy)_register\."),
    ("counter_bank_pipeline", r"^core\.counter_bank\."),
    ("sync_chain", r"(_fifo\.copy\[\d\]\.(pointers\.(write|read)_gray_|write_request_|read_control_)(meta|stable)"
                   r"|(^core\.config_crossing|\.count_copy)\.bus_[abc]|^core\.registers\.copy\[\d\]\.)"),
    ("rewritten", r"(_fifo\.copy\[\d\]\.(pointers\.(write|read)_gray|write_request_source|read_control_source)"
                  r"|^core\.lane\[\d\]\.enqueue_room_reg\.|\.source_stage\.source_register\.|^core\.throttle_config\."
                  r"|^core\.registers\.(bound_stage|mdio_pins)\.|^core\.lane\[\d\]\.(egress_grant_reg|cell_writer\.(grant|room)_reg"
                  r"|mac\.reader\.ready_register|time_lane_reg|prefetch_accept_reg|list_accept_reg)\."
                  r"|^core\.(time_sys_reg|upset_log_reg_sys|sram_log_reg|voter_log_reg_sys|voter_log_reg_qm)\."
                  r"|^core\.lane_log\[\d\]\.pick_reg\.|^core\.registers\.upset_input_register\.)"),
    ("fifo_pointer", r"(_fifo\.copy\[\d\]|\.(buffer|hold)\.(write_pointer|read_pointer|head|flags)_reg|^core\.lane\[\d\]\.list_room_reg)"),
    ("sync_chain", r"(crossing|_sync)\.copy\[\d\]"),
    ("counter", r"(^core\.summed\[|^core\.qm_summed\[|^core\.qm_events_reg|done_count_reg|^core\.logged_reg\.)"),
    ("routing_table", r"^core\.registers\.route_register\."),
    ("config_routing", r"(^core\.config_crossing\.|^core\.registers\.(control|class[01]_(min|max)|throttle_o(n|ff)|scratch)_register)"),
    ("writer_state", r"^core\.lane\[\d\]\.cell_writer\."),
    ("egress_store", r"^core\.lane\[\d\]\.egress\.reader\.store\."),
    ("reader_state", r"^core\.lane\[\d\]\.egress\.reader\."),
    ("egress_control", r"^core\.lane\[\d\]\.(egress|done_returned_reg)"),
    ("parser", r"^core\.lane\[\d\]\.parser\."),
    ("mac", r"^core\.lane\[\d\]\.mac\."),
    ("time_base", r"^core\.time_base\."),
    ("timing_receiver", r"^core\.timing_receiver\."),
    ("history_control", r"^core\.trigger_history\."),
    ("sram_controller", r"^core\.sram_controller\."),
    ("register_bus", r"^core\.registers\."),
    ("throttle", r"^core\.throttle_driver\."),
    ("qm_long_lived", r"^core\.queue_manager\.(mismatch_hold|request_turn)_reg\."),
]

# Register sections of the control copies and their classes. Flops of the
# other sections (port, boundary and RAM output registers) stay qm_control.
QM_CONTROL_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "qm", "rqm_qm_control.v")
QM_SECTIONS = [
    ("qm_long_lived", "LONG-LIVED REGISTERS"),
    ("qm_operation", "OPERATION REGISTERS"),
    ("qm_write", "WRITE REGISTERS"),
]

PROTECTED_NAME = re.compile(r"(copy_[abc]|copy\[\d\]|bus_[abc]|held_[abc])")

# Yosys names a net after a LUT or flop pin it reaches, so a frame data flop
# can drive a net called pause_reg.copy_c_LUT4_D_Z. Such names say nothing
# about the flop and are not read.
GENERATED_NAME = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21|DP16KD)(_|$)")

# RAM blocks: class, path rule, rows and bits that hold words, upset-log
# source (None where the RAM has no source of its own), and whether the log address
# is the table address of the flipped bit.
RAM_RULES = [
    ("qm_tables", r"^core\.queue_manager\.cell_link\.", 1024, 16, 0, True),
    ("qm_tables", r"^core\.queue_manager\.packet_links\.", 1024, 16, 1, True),
    ("qm_tables", r"^core\.queue_manager\.packet_info\.", 1024, 16, 2, True),
    ("qm_tables", r"^core\.queue_manager\.timer_links\.", 1024, 16, 3, True),
    ("qm_slot_voq", r"^core\.queue_manager\.voqs\.", 16, 4, 4, False),
    ("qm_slot_voq", r"^core\.queue_manager\.slots\.", 1024, 18, 5, False),
    ("fifo_entries", r"^core\.lane\[(\d)\]\.prefetch_fifo\.memory", 16, 4, 16, False),
    ("fifo_entries", r"^core\.lane\[(\d)\]\.enqueue_fifo\.memory", 16, 4, 20, False),
    ("fifo_entries", r"^core\.lane\[(\d)\]\.free_fifo\.memory", 16, 4, 24, False),
    ("fifo_entries", r"^core\.lane\[(\d)\]\.list_fifo\.memory", 128, 18, 28, False),
    ("egress_store", r"^core\.lane\[\d\]\.egress\.reader\.store\.copy_[abc]\.memory", 16, 4, None, False),
    ("ingress_marks", r"^core\.lane\[\d\]\.(?:cell_writer\.buffer|parser\.hold)\.mark_ram", 16, 4, None, False),
    ("rx_marks", r"^core\.lane\[(\d)\]\.mac\.receive_fifo\.memory", 1024, 18, None, False),
    ("trigger_history", r"^core\.trigger_history\.bank_ram\[\d\]\.ram\.", 1024, 18, 33, False),
    ("counter_bank", r"^core\.counter_bank\.memory\.", 256, 18, 37, False),
]

# Only the coded marks and byte count of a receive FIFO entry are
# protected (bits 107 to 96), and the data beside them is not. The bits are
# found through the FIFO's write data net. A 36-bit port keeps a word in
# two rows, DIA in the even row and DIB in the odd one.
RAM_LANES = {
    "rx_marks": ("core.lane[{0}].mac.write_data", range(96, 108)),
}

SRAM_CHIPS = 3
SRAM_WORDS = 1 << 19
SRAM_SOURCE = 32

REQUIRED = list(dict.fromkeys(["reset_tree"] + [name for name, _ in FLOP_RULES] + [name for name, _ in QM_SECTIONS]
                               + sorted({rule[0] for rule in RAM_RULES}) + ["sram"]))

# PROTECTED STATE
# Rows of the protected-state table and the classes that hold them. A row
# read from the table without an entry here stops the script.
SPECIFICATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")
SPECIFICATION_CLASSES = [
    ("queue manager tables", ["qm_tables", "qm_slot_voq"]),
    ("queue manager, wheel and scheduler control", ["qm_long_lived", "qm_control", "qm_decoder_hold"]),
    ("queue manager operation and write registers", ["qm_operation", "qm_write"]),
    ("free-list registers, per-port chain registers", ["qm_long_lived"]),
    ("time base, timing receiver counters", ["time_base", "timing_receiver"]),
    ("trigger history", ["trigger_history", "history_control"]),
    ("configuration and its copies in every domain", ["config_routing"]),
    ("routing table", ["routing_table"]),
    ("counter bank totals and last-seen values", ["counter_bank", "counter_bank_control"]),
    ("delta counters of the event sources", ["delta_counter", "delta_sync", "counter"]),
    ("prefetch, enqueue, free and cell-list FIFO entries", ["fifo_entries"]),
    ("crossing FIFO pointers that carry cell numbers", ["fifo_pointer"]),
    ("cell writer and egress reader state", ["writer_state", "reader_state", "egress_store"]),
    ("receive FIFO frame marks", ["rx_marks", "mac", "ingress_marks"]),
    ("reset tree", ["reset_tree", "reset_sync"]),
    ("throttle level", ["throttle"]),
    ("SRAM buffer contents", ["sram"]),
]


def specification_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.strip() == "Protected state"), None)
    if start is None:
        sys.exit("inject_targets: no section Protected state in %s" % path)
    rules = [number for number in range(start, len(lines)) if re.match(r"^=+ +=+", lines[number])]
    if len(rules) < 3:
        sys.exit("inject_targets: no state table under Protected state in %s" % path)
    width = len(lines[rules[0]].split()[0])
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        text = line[:width].strip()
        if not text:
            continue
        if rows and (rows[-1].endswith(",") or rows[-1].count("(") > rows[-1].count(")")):
            rows[-1] += " " + text
        else:
            rows.append(text)
    return rows


def net_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index, len(net["bits"])))
    return names


def cells(modules, module_name, prefix, found):
    module = modules[module_name]
    names = net_names(module)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        path = prefix + name
        if kind == "TRELLIS_FF":
            positions = names.get(cell["connections"]["Q"][0], [])
            found.append(("FF", path, [name for name, _, _ in positions], cell, positions))
        elif kind in ("TRELLIS_DPR16X4", "DP16KD"):
            found.append((kind, path, [], cell, []))
        elif kind in modules:
            cells(modules, kind, path + ".", found)


def qm_sections(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = re.compile(r"^\s*// [A-Z][A-Z ,0-9-]+$")
    declaration = re.compile(r"^\s*(\(\*[^*]*\*\)\s*)?reg\b\s*(\[[^\]]+\])?\s*([^;]+);")
    classes = {}
    for name, title in QM_SECTIONS:
        start = next((number for number, line in enumerate(lines) if line.strip().startswith("// " + title)), None)
        if start is None:
            sys.exit("inject_targets: no section %s in %s" % (title, path))
        found = 0
        for line in lines[start + 1:]:
            if header.match(line):
                break
            match = declaration.match(line)
            if match:
                for register in match.group(3).split(","):
                    classes[register.strip()] = name
                    found += 1
        if not found:
            sys.exit("inject_targets: section %s of %s declares no register" % (title, path))
    return classes


def qm_register(path, names):
    for name in names:
        match = re.match(r"^core\.queue_manager\.copy_[abc]\.(\w+?)(\[\d+\])?$", name)
        if match:
            return match.group(1)
    match = re.match(r"^core\.queue_manager\.copy_[abc]\.(\w+?)_TRELLIS_FF", path)
    return match.group(1) if match else None


def fifo_status_bit(positions):
    """True for a bit of a FIFO status word outside its pointer (crossed pointer, level, flag)."""
    for name, index, width in positions:
        if re.search(r"_fifo\.copy\[\d\]\.pointers\.(write|read)_status$", name):
            return index < width - (width - 1) // 3
    return False


def flop_class(path, names, sections, source="", positions=()):
    names = [n for n in names if not GENERATED_NAME.search(n)]
    protected = any(PROTECTED_NAME.search(n) for n in names)
    if RESET_TREE_MODULE.search(source) or RESET_TREE_INSTANCE.search(path):
        return "reset_tree"

    # The pulse and edge flops of a repair flag are single plain registers.
    if not protected and re.search(r"\.repair\.", path):
        return None

    # Only the pointer of a FIFO status word is watched by its repair flag.
    if fifo_status_bit(positions):
        return "rewritten"
    # The port phase register of a copy is compared by the mismatch flag with
    # the long-lived state (doc/queue_manager.rst), though it sits in no section.
    if re.search(r"^core\.queue_manager\.copy_[abc]\.port_phase\.", path):
        return "qm_long_lived"
    # A flop can be named after a wire that it drives (ph0 for phase[0]), so
    # any of its net names that is a register of a section decides.
    if re.search(FLOP_RULES[0][1], path):
        local = (re.sub(r"^core\.queue_manager\.copy_[abc]\.", "", n) for n in names)
        register = next((n for n in local if n in sections), None)
        return sections.get(register or qm_register(path, names), FLOP_RULES[0][0])
    if re.search(FLOP_RULES[1][1], path):
        return FLOP_RULES[1][0]
    if re.search(FLOP_RULES[2][1], path) and not protected:
        return FLOP_RULES[2][0]
    if not protected:
        return None

    # The cell path decides before the net names, because a net keeps the
    # names of every port it passes through.
    for candidates in ([path], names):
        for name, rule in FLOP_RULES[3:]:
            if any(re.search(rule, n) for n in candidates):
                return name
    return "other_protected"


def ram_lanes(module, cell, rule, port):
    """Rows (0 even, 1 odd) and bits of a block that hold the protected bits of a write data net."""
    net = module["netnames"].get(rule[0].format(port))
    if net is None:
        sys.exit("inject_targets: no net %s" % rule[0].format(port))
    wanted = {net["bits"][index] for index in rule[1]}
    lanes = []
    for pin, bits in cell["connections"].items():
        match = re.match(r"^DI([AB])(\d+)$", pin)
        if match and bits and bits[0] in wanted:
            lanes.append("%d:%s" % (match.group(1) == "B", match.group(2)))
    return ",".join(sorted(lanes))


def ram_rule(path):
    for rule in RAM_RULES:
        match = re.search(rule[1], path)
        if match:
            return rule, match
    return None, None


# INJECTION NETLIST
# A planned flop or distributed RAM becomes TRELLIS_FF_INJECT or
# TRELLIS_DPR16X4_INJECT with its target number, and a planned DP16KD gets
# INJECT_TARGET. A submodule on the way to a planned cell is cloned for
# that one instance, because the three queue-manager control copies share
# one module and a hook there would flip all three at once.
HOOKED = {"TRELLIS_FF": ("TRELLIS_FF_INJECT", "TARGET"), "TRELLIS_DPR16X4": ("TRELLIS_DPR16X4_INJECT", "TARGET"),
          "DP16KD": ("DP16KD", "INJECT_TARGET")}


def hook_cells(design, planned):
    modules = design["modules"]
    clones = {}
    for number, path in planned:
        module = modules["rqm_top"]
        parts = []
        rest = path
        while True:
            instance = next((name for name in module["cells"]
                             if rest.startswith(name + ".") and module["cells"][name]["type"] in modules), None)
            if instance is None:
                break
            parts.append(instance)
            cell = module["cells"][instance]
            key = ".".join(parts)
            if key not in clones:
                clone = "%s$inject%d" % (cell["type"], len(clones))
                modules[clone] = copy.deepcopy(modules[cell["type"]])
                clones[key] = clone
                cell["type"] = clone
            module = modules[clones[key]]
            rest = rest[len(instance) + 1:]
        cell = module["cells"].get(rest)
        if cell is None or cell["type"] not in HOOKED:
            sys.exit("inject_targets: planned cell %s not found in the netlist" % path)
        kind, parameter = HOOKED[cell["type"]]
        cell["type"] = kind
        cell["parameters"][parameter] = format(number, "032b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON of rqm_top")
    parser.add_argument("--targets", required=True, help="target list to write")
    parser.add_argument("--plan", help="run plan to write")
    parser.add_argument("--runs", type=int, default=0, help="injected runs in the plan, beside the fault-free run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window-us", type=float, default=20.0, help="injection window after the fork point")
    parser.add_argument("--classes", help="comma-separated classes to draw from (default: all)")
    parser.add_argument("--match", help="draw only targets whose register name matches this expression")
    parser.add_argument("--qm-control", default=QM_CONTROL_RTL, help="RTL of the queue manager's control copy")
    parser.add_argument("--netlist-out", help="netlist for the injection build, with the planned cells hooked")
    parser.add_argument("--without", help="comma-separated classes that may have no target; none is drawn from them")
    parser.add_argument("--min-per-class", type=int, default=0, help="fewest runs that the plan may give a class")
    parser.add_argument("--specification", default=SPECIFICATION, help="specification with the protected state")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if "rqm_top" not in modules:
        sys.exit("inject_targets: no rqm_top in %s" % args.netlist)
    sections = qm_sections(args.qm_control)
    found = []
    cells(modules, "rqm_top", "", found)

    # TARGETS
    targets = []
    unnamed = Counter()
    for kind, path, names, cell, positions in found:
        if path.startswith("$") or "$" in path.split(".")[-1]:
            unnamed[kind] += 1
            continue
        instance = "tb_rqm.dut." + path
        if kind == "FF":
            name = flop_class(path, names, sections, cell.get("attributes", {}).get("src", ""), positions)
            if name:
                kept = [n for n in names if not GENERATED_NAME.search(n)]
                register = next((n for n in kept if PROTECTED_NAME.search(n) and path.startswith(n)),
                                next((n for n in kept if PROTECTED_NAME.search(n)), None))
                if register is None or name.startswith("qm_"):
                    register = path
                targets.append((name, "FF", instance, 1, 1, None, False, register, "-"))
        else:
            rule, match = ram_rule(path)
            if rule is None:
                continue
            name, _, rows, bits, source, addressed = rule
            if source is not None and match.groups() and match.group(1) is not None and name != "qm_tables":
                source += int(match.group(1))
            if kind == "TRELLIS_DPR16X4":
                rows, bits = 16, 4
            lanes = "-"
            if name in RAM_LANES:
                lanes = ram_lanes(modules["rqm_top"], cell, RAM_LANES[name], match.group(1))
                if not lanes:
                    continue
            kind_name = "EBR" if kind == "DP16KD" else "DPR"
            targets.append((name, kind_name, instance, rows, bits, source, addressed, path, lanes))
    for chip in range(SRAM_CHIPS):
        targets.append(("sram", "SRAM", "tb_rqm.sram[%d].device" % chip, SRAM_WORDS, 36, SRAM_SOURCE, True,
                        "chip %d" % chip, "-"))

    by_class = defaultdict(list)
    for number, target in enumerate(targets):
        by_class[target[0]].append(number)

    without = [name for name in (args.without or "").split(",") if name]
    for name in without:
        if name not in REQUIRED:
            sys.exit("inject_targets: --without names %s, which is no class" % name)
    # A plan limited to some classes needs targets in those alone.
    drawn = [name for name in (args.classes or "").split(",") if name] or REQUIRED
    missing = [name for name in REQUIRED if not by_class.get(name) and name not in without and name in drawn]
    with open(args.targets, "w") as out:
        out.write("# number class kind instance rows bits source addressed name lanes\n")
        for number, (name, kind, instance, rows, bits, source, addressed, register, lanes) in enumerate(targets):
            out.write("%d %s %s %s %d %d %s %d %s %s\n" % (number, name, kind, instance, rows, bits,
                                                             "-" if source is None else source, int(addressed),
                                                             register.replace(" ", "_"), lanes))

    unnamed_rows = []
    for row in specification_rows(args.specification):
        classes = next((classes for title, classes in SPECIFICATION_CLASSES if row.startswith(title)), None)
        if classes is None:
            unnamed_rows.append(row)

    print("%-22s %8s" % ("class", "targets"))
    for name in REQUIRED + (["other_protected"] if by_class.get("other_protected") else []):
        print("%-22s %8d" % (name, len(by_class.get(name, []))))
    for kind, count in unnamed.items():
        print("skipped %d %s cells with generated names" % (count, kind))
    for name in without:
        print("class %s left out by --without: %d targets, none drawn" % (name, len(by_class.get(name, []))))
    for row in unnamed_rows:
        print("FAIL inject_targets: protected state '%s' of the specification has no class" % row)
    if by_class.get("other_protected"):
        print("FAIL inject_targets: %d protected flops match no class rule, first %s" % (
            len(by_class["other_protected"]), targets[by_class["other_protected"][0]][7]))
    if missing:
        print("FAIL inject_targets: no target in class %s" % ", ".join(missing))
    if missing or by_class.get("other_protected") or unnamed_rows:
        return 1

    # PLAN
    # Run 0 is the fault-free reference. Classes take turns so that each
    # gets a share of the runs; the target, bit and time are drawn at random.
    if args.plan:
        generator = random.Random(args.seed)
        names = [name for name in REQUIRED if by_class.get(name) and name not in without]
        if args.classes:
            names = [name for name in args.classes.split(",") if name]
            for name in names:
                if not by_class.get(name):
                    print("FAIL inject_targets: class %s has no target" % name)
                    return 1
        pools = {name: [number for number in by_class[name]
                        if not args.match or re.search(args.match, targets[number][7])] for name in names}
        names = [name for name in names if pools[name]]
        if not names:
            print("FAIL inject_targets: no target matches %s" % args.match)
            return 1
        shares = Counter(names[(run - 1) % len(names)] for run in range(1, args.runs + 1))
        short = [name for name in names if shares[name] < args.min_per_class]
        if short:
            print("FAIL inject_targets: %d runs give %s fewer than %d runs" % (
                args.runs, ", ".join(short), args.min_per_class))
            return 1
        window_ps = int(args.window_us * 1e6)
        planned = set()
        with open(args.plan, "w") as out:
            out.write("# run class kind target row bit offset_ps, seed %d\n" % args.seed)
            if without:
                out.write("# left out: %s\n" % " ".join(without))
            out.write("0 none none -1 0 0 0\n")
            for run in range(1, args.runs + 1):
                name = names[(run - 1) % len(names)]
                number = generator.choice(pools[name])
                _, kind, instance, rows, bits, _, _, _, lanes = targets[number]
                if kind == "SRAM":
                    target = int(instance.split("[")[-1].split("]")[0])
                else:
                    target = number
                    planned.add((number, instance[len("tb_rqm.dut."):]))
                row, bit = generator.randrange(rows), generator.randrange(bits)
                if lanes != "-":
                    half, bit = map(int, generator.choice(lanes.split(",")).split(":"))
                    row = row & ~1 | half
                out.write("%d %s %s %d %d %d %d\n" % (run, name, kind, target, row, bit,
                                                      generator.randrange(window_ps)))
        if args.netlist_out:
            hook_cells(design, sorted(planned))
            with open(args.netlist_out, "w") as out:
                json.dump(design, out)
            print("%d planned cells hooked in %s" % (len(planned), args.netlist_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
