import os
import sys

# Usage: coverage_summary.py ANNOTATED_DIR RTL_DIR TARGET_PERCENT
annotated, rtl, target = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])

rtl_files = {}
for folder, _, names in os.walk(rtl):
    if "/sim" in folder[len(rtl):]:
        continue
    for name in names:
        if name.endswith(".v"):
            rtl_files[name] = os.path.join(folder, name)

covered = total = 0
rows = []
for name in sorted(os.listdir(annotated)):
    if name not in rtl_files:
        continue
    hit = lines = 0
    with open(os.path.join(annotated, name)) as handle:
        for line in handle:
            # verilator_coverage marks each counted line with its count, and
            # lines below --annotate-min with a leading '%'
            marker = line[:7]
            if marker.strip() and marker.strip().lstrip("%").isdigit():
                lines += 1
                if not marker.startswith("%"):
                    hit += 1
    if lines:
        rows.append((name, hit, lines))
        covered += hit
        total += lines

if total == 0:
    print("FAIL coverage: no RTL lines found in the annotated output")
    sys.exit(1)

for name, hit, lines in rows:
    print("  %-32s %5d of %5d lines  %5.1f %%" % (name, hit, lines, 100.0 * hit / lines))
missing = sorted(set(rtl_files) - {row[0] for row in rows})
for name in missing:
    print("  %-32s not elaborated" % name)
percent = 100.0 * covered / total
print("%s coverage: %.1f %% of %d RTL lines, target %.0f %%" % ("PASS" if percent >= target else "FAIL", percent, total, target))
sys.exit(0 if percent >= target else 1)
