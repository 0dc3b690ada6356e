#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
common=${COMMON_DIR:-$root/rtl/common}
rtl=${RTL_DIR:-$here/..}
out=${BUILD_DIR:-$root/build/ingress/sim}
mkdir -p "$out"

verilator --cc --exe --build -j 2 -O2 -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT \
    -I"$root/rtl/include" --top-module tb_ingress --Mdir "$out/obj" -o test_ingress \
    "$here/tb_ingress.v" "$rtl/rqm_parser.v" "$rtl/rqm_cell_writer.v" "$rtl/rqm_ingress_fifo.v" \
    $(ls "$common"/*.v) "$here/test_ingress.cpp" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
"$out/obj/test_ingress" > "$out/test.log" 2>&1 || status=$?
cat "$out/test.log"
exit $status
