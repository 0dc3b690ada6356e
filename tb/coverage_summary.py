import os
import re
import sys

# Usage: coverage_summary.py COVERAGE_DAT RTL_DIR TARGET_PERCENT
data, rtl, target = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])

rtl_files = set()
for folder, _, names in os.walk(rtl):
    if "/sim" in folder[len(rtl):]:
        continue
    rtl_files.update(os.path.join(folder, name) for name in names if name.endswith(".v"))

# A line counts as covered when any of its coverage points was hit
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
        path = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), fields["f"]))
        if path not in rtl_files:
            continue
        key = (path, int(fields["l"]))
        lines[key] = lines.get(key, False) or int(match.group(2)) > 0

if not lines:
    print("FAIL coverage: no RTL lines in " + data)
    sys.exit(1)

covered = total = 0
for path in sorted(rtl_files):
    hits = [hit for (name, _), hit in lines.items() if name == path]
    name = os.path.relpath(path, os.path.dirname(rtl))
    if not hits:
        print("  %-40s not elaborated" % name)
        continue
    print("  %-40s %5d of %5d lines  %5.1f %%" % (name, sum(hits), len(hits), 100.0 * sum(hits) / len(hits)))
    covered += sum(hits)
    total += len(hits)

missing = [path for path in rtl_files if not any(name == path for name, _ in lines)]
percent = 100.0 * covered / total
passed = percent >= target and not missing
print("%s coverage: %.1f %% of %d lines in %d elaborated RTL files, target %.0f %%%s" % (
    "PASS" if passed else "FAIL", percent, total, len(rtl_files) - len(missing), target,
    ", %d RTL files not elaborated" % len(missing) if missing else ""))
sys.exit(0 if passed else 1)
