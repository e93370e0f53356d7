#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -ge 2 ] || { echo "SCAN_SHIFT FAIL: usage: scan_shift.sh TOP NETLIST [NETLIST...]"; exit 1; }
top=$1
shift
work=${WORK:-$root/build/checks/scan_shift_$top}
python=${PYTHON:-python3}

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

for tool in yosys verilator "$python"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done

# Flops that may stay off the chains, each with its reason; none by default.
unchained=""
if [ -n "${UNCHAINED:-}" ]; then
  [ -f "$UNCHAINED" ] || fail "no list of unchained flops $UNCHAINED"
  unchained="--unchained $UNCHAINED"
fi
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# CELL MODELS
# Behavioural models of every LVT and SLVT cell, written by Yosys from the
# typical Liberty. Yosys leaves out the clock gates, whose function is a
# statetable, so the chain tracer writes their models.
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
             SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$nldm/asap7sc7p5t_$lib" ] || fail "no Liberty file $nldm/asap7sc7p5t_$lib"
    reads="$reads read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$lib;"
  done
done
yosys -q -l "$work/models.log" -p "$reads write_verilog -noattr $work/cells.v" >/dev/null 2>&1 \
  || fail "Yosys could not write the cell models, see $work/models.log"

# CHAINS
"$python" "$root/scripts/checks/scan_chains.py" --top "$top" --models "$work/cells.v" \
  --bench "$work/scan_shift_tb.sv" --support "$work/support.v" $unchained "$@" >"$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ $status -eq 0 ] || fail "$(sed -n 's/^SCAN_TRACE FAIL: //p' "$work/trace.log" | head -1)"

# SIMULATION
# Shift mode throughout: scan_en high, resets inactive, every clock at 100 MHz.
verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  "$work/cells.v" "$work/support.v" "$@" "$work/scan_shift_tb.sv" >"$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator exit $status, see $work/build.log"; }

timeout 3600 "$work/obj/Vscan_shift_tb" >"$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/sim.log"; fail "simulation exit $status, see $work/sim.log"; }

# VERDICT
grep '^CHAIN ' "$work/sim.log"
result=$(grep '^SCAN_SHIFT chains ' "$work/sim.log")
[ -n "$result" ] || fail "no result line in $work/sim.log"
set -- $result
chains=$3
compared=$5
mismatches=$7
unknown=$9
[ "$compared" -gt 0 ] || fail "no bit compared"
bad=$(grep '^CHAIN ' "$work/sim.log" | awk '$10 != 0 { printf "%s%s", sep, $2; sep = " " }')
if [ "$mismatches" -ne 0 ] || [ "$unknown" -ne 0 ]; then
  fail "$mismatches mismatches and $unknown unknown of $compared shifted bits, chains $bad"
fi
counted=$(sed -n 's/^SCAN_TRACE PASS: .*, \([0-9]*\) flops counted$/\1/p' "$work/trace.log")
[ -n "$counted" ] || fail "no flop count in $work/trace.log"
echo "SCAN_SHIFT PASS: $chains chains of $top each flushed at exactly its traced length, $compared shifted bits, 0 mismatches; all $counted flops on a chain or listed"
