#!/bin/bash
# Usage: scripts/scan_shift.sh NETLIST CHAIN_FILE [OUT_DIR]
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE [OUT_DIR]" >&2
    exit 1
fi
netlist=$1
chain_file=$2
out=${3:-build/scan/shift}
time_limit=${SCAN_TIME_LIMIT:-1800}     # seconds for the simulation
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

test -f "$netlist" || fail "no netlist $netlist"
test -f "$chain_file" || fail "no chain file $chain_file"
test -f "$cells/sky130_fd_sc_hd.v" || fail "no cell models in $cells"

# CHAIN LENGTHS
# Each chain 0 to 7 appears once with as many flops as its length, and the
# chains together list every scan flop of the netlist.
awk -v lengths="$out/lengths.hex" '
    NF < 3 || $1 !~ /^[0-7]$/ || $3 !~ /^[0-9]+$/ { print "malformed line " NR; bad = 1; next }
    $3 != NF - 3 { print "chain " $1 " gives length " $3 " but lists " NF - 3 " flops"; bad = 1 }
    seen[$1]++ { print "chain " $1 " is listed twice"; bad = 1 }
    { length_of[$1] = $3; total += NF - 3 }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in length_of)) { print "chain " chain " is missing"; bad = 1 }
            printf "%x\n", length_of[chain] > lengths
            printf "chain %d: %d flops\n", chain, length_of[chain]
        }
        print "listed " total
        exit bad
    }' "$chain_file" > "$out/chains.log" || { grep -v '^chain [0-7]: \|^listed' "$out/chains.log"; fail "chain file $chain_file"; }
listed=$(sed -n 's/^listed //p' "$out/chains.log")
present=$(grep -c '^\s*sky130_fd_sc_hd__sdf' "$netlist" || true)
grep '^chain' "$out/chains.log"
[ "$listed" -eq "$present" ] || fail "the chain file lists $listed flops, the netlist holds $present scan flops"

# SIMULATION
# The kit's models put UNIT_DELAY on their flops and latches only. With a
# clock tree in the netlist a flop behind more buffers than its chain
# neighbour took the neighbour's new bit in the same time step (7 of 8
# chains failed on the first routed netlist with #0), so each flop gets a
# 1 ns clock-to-output delay, well inside the 40 ns shift period.
iverilog -g2012 -o "$out/scan.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s fde_scan_tb \
    tb/fde_scan_tb.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "$netlist" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

status=0
timeout "$time_limit" vvp -n "$out/scan.vvp" "+lengths=$out/lengths.hex" > "$out/run.log" 2>&1 || status=$?
grep '^SCAN' "$out/run.log" || true
[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
[ "$(grep -c '^SCAN PASS chain' "$out/run.log")" -eq 8 ] || fail "not every chain passed"
grep '^SCAN' "$out/run.log" | tail -1 | grep -q '^SCAN PASS$' || fail "no closing SCAN PASS"
