import os
import re
import sys

# Usage: coverage_summary.py COVERAGE_DAT RTL_DIR TARGET_PERCENT DEPENDENCY_FILE
# DEPENDENCY_FILE is the Verilator build's Vtb_rqm__ver.d, which lists every
# source file the build read.
data, rtl, target, depends = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
here = os.path.dirname(os.path.abspath(__file__))

rtl_files = set()
for folder, _, names in os.walk(rtl):
    if "/sim" in folder[len(rtl):]:
        continue
    rtl_files.update(os.path.join(folder, name) for name in names if name.endswith(".v"))

# FILES IN THE BUILD
# Verilator loads a library file only when the hierarchy needs its module.
built = set()
with open(depends) as handle:
    text = handle.read().replace("\\\n", " ")
for line in text.splitlines():
    if ":" not in line:
        continue
    for word in line.split(":", 1)[1].split():
        built.add(os.path.realpath(os.path.join(here, word)))
if not built:
    print("FAIL coverage: no source files in " + depends)
    sys.exit(1)

# COUNTED CODE
# Verilator puts line points in always and initial blocks, functions and
# tasks, and on both arms of every conditional operator. A file with none of
# them carries no points and counts as covered once it is built.
comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
procedural = re.compile(r"\b(always|initial|function|task)\b")
parameter = re.compile(r"^\s*(localparam|parameter)\b.*$", re.M)


def has_counted_code(path):
    with open(path, errors="replace") as handle:
        text = comment.sub("", handle.read())
    return bool(procedural.search(text)) or "?" in parameter.sub("", text)


# COVERAGE POINTS
# A line counts as covered when any of its coverage points was hit.
lines = {}
point = re.compile(r"^C '(.*)' (\d+)$")
with open(data, errors="replace") as handle:
    for text in handle:
        match = point.match(text.rstrip("\n"))
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        if "f" not in fields or "l" not in fields:
            continue
        path = os.path.realpath(os.path.join(here, fields["f"]))
        if path not in rtl_files:
            continue
        key = (path, int(fields["l"]))
        lines[key] = lines.get(key, False) or int(match.group(2)) > 0

if not lines:
    print("FAIL coverage: no RTL lines in " + data)
    sys.exit(1)

# SUMMARY
covered = total = 0
problems = []
for path in sorted(rtl_files):
    hits = [hit for (name, _), hit in lines.items() if name == path]
    name = os.path.relpath(path, os.path.dirname(rtl))
    if path not in built:
        print("  %-40s not in the build" % name)
        problems.append(name + " not in the build")
    elif hits:
        print("  %-40s %5d of %5d lines  %5.1f %%" % (name, sum(hits), len(hits), 100.0 * sum(hits) / len(hits)))
        covered += sum(hits)
        total += len(hits)
    elif has_counted_code(path):
        print("  %-40s counted code without coverage points" % name)
        problems.append(name + " has counted code but no coverage points")
    else:
        print("  %-40s built, no counted code" % name)

percent = 100.0 * covered / total
if percent < target:
    problems.append("%.1f %% is below the target" % percent)
print("%s coverage: %.1f %% of %d lines in %d RTL files, target %.0f %%%s" % (
    "FAIL" if problems else "PASS", percent, total, len(rtl_files), target,
    "".join(", " + problem for problem in problems)))
sys.exit(1 if problems else 0)
