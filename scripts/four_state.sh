#!/bin/bash
# Usage: scripts/four_state.sh rtl | NETLIST.v [OUT_DIR]
set -euo pipefail

design=$1
out=${2:-build/four_state}
mkdir -p "$out"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Kit cell models at run time, outside the repository
sources=(tb/fde_four_state_tb.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v)
if [ "$design" = rtl ]; then
    mapfile -t rtl < <(grep -v '^\s*\(#\|$\)' rtl/files.f)
    sources+=("${rtl[@]}")
else
    test -f "$design" || { echo "FOUR-STATE FAIL: no netlist $design"; exit 1; }
    sources+=("$design")
fi

iverilog -g2012 -o "$out/four_state.vvp" -DFUNCTIONAL -DUNIT_DELAY=#0 \
    -s fde_four_state_tb "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || true

grep "FOUR-STATE" "$out/run.log" | tail -5
grep -q "^FOUR-STATE PASS$" "$out/run.log" && ! grep -q "FOUR-STATE FAIL" "$out/run.log"
