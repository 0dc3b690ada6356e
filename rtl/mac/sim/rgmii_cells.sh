#!/bin/sh
# Synthesizes, packs and places the RGMII cells of port 0 on the pins of constraints/rqm.lpf.
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$repo/build/mac/rgmii_cells}
top=${TOP:-$repo/rtl/mac/sim/rgmii_cells_top.v}
export TMPDIR=/tmp
mkdir -p "$out"

# Port 0 lines of the design's LPF, scalar ports without their index.
grep -E '"rgmii_(rxc|rx_ctl|txc|tx_ctl|rxd|txd)\[[0-3]\]"' "$repo/constraints/rqm.lpf" |
    grep -E '"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[0\]"|"rgmii_(rxd|txd)\[[0-3]\]"' |
    sed -E 's/"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[0\]"/"rgmii_\1"/' > "$out/rgmii_cells.lpf"
[ "$(grep -c LOCATE "$out/rgmii_cells.lpf")" -eq 12 ] || { echo "FAIL: port 0 pins not found in rqm.lpf"; exit 1; }

yosys -q -l "$out/synth.log" -p "
read_verilog $top
synth_ecp5 -nowidelut -top rgmii_cells_top
write_json $out/rgmii_cells.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 125 --threads 1 --lpf "$out/rgmii_cells.lpf" \
    --json "$out/rgmii_cells.json" --write "$out/routed.json" --log "$out/pnr.log" > /dev/null 2>&1 ||
    { echo "FAIL: nextpnr-ecp5, see $out/pnr.log"; exit 1; }

# Every input needs its delay in the I/O logic with the mode's 39 taps, and no output a delay.
python3 - "$out/routed.json" <<'CHECK'
import json, sys
design = json.load(open(sys.argv[1]))["modules"]
cells = next(iter(design.values()))["cells"]
left = sorted(name for name, cell in cells.items() if cell["type"] in ("DELAYG", "DELAYF"))
taps = {}
for name, cell in cells.items():
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        value = str(cell["parameters"].get("DELAY.DEL_VALUE", "0"))
        taps[name.split("$")[0]] = int(value, 2) if cell["parameters"].get("DELAY.OUTDEL") != "ENABLED" else -1
inputs = {name: value for name, value in taps.items() if name.startswith(("rgmii_rxd", "rgmii_rx_ctl"))}
outputs = {name: value for name, value in taps.items() if name.startswith(("rgmii_txd", "rgmii_tx_ctl", "rgmii_txc"))}
for name in sorted(taps):
    print("%-16s %d taps" % (name, taps[name]))
if left or len(inputs) != 5 or set(inputs.values()) != {39} or len(outputs) != 6 or set(outputs.values()) != {0}:
    print("FAIL: %d delay cells left unpacked, inputs %s, outputs %s" % (len(left), inputs, outputs))
    sys.exit(1)
print("PASS: five SCLK_CENTERED input delays packed with 39 taps, six outputs without delay")
CHECK
