#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "ROW FAIL: no RTL folder ${1:-}"; exit 1; }
work=${2:-$root/build/checks/row}
tb=$(cd "${TB:-$root/tb}" 2>/dev/null && pwd) || { echo "ROW FAIL: no bench folder ${TB:-}"; exit 1; }
jobs=${THREADS:-4}
design=$root/designs/txmap.json
bench=$root/tests/row/txmap_row_tb.sv
cases=$root/tests/cases

# WRAP_REGISTERS and RUN_ARGS (for example +west_wrap=0) plant a wrong wrap
# route or configuration, so that the check can be seen to fail.
wrap_registers=${WRAP_REGISTERS:-2}
run_args=${RUN_ARGS:-}

fail() {
  echo "ROW FAIL: $*"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$design" "$bench" "$tb/txmap_ref_pkg.sv" "$cases/perm_default.hex" "$cases/coef_default.hex"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# RTL FILE LIST
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the file list of $design"
sources=""
for file in $files; do
  [ -f "$rtl/${file#rtl/}" ] || fail "no $rtl/${file#rtl/}"
  sources="$sources $rtl/${file#rtl/}"
done

# BUILD
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vrow --top-module txmap_row_tb -o row -GWRAP_REGISTERS="$wrap_registers" \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I"$tb" -I"$rtl" \
  $sources "$tb/txmap_ref_pkg.sv" "$bench" >"$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator exit $status, see $work/build.log"; }
make -s -C "$work/obj" -f Vrow.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >"$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile exit $status, see $work/compile.log"; }

# RUN
log=$work/row.log
timeout 1200 "$work/obj/row" +verilator+seed+1 +seed=1 +cycles=3000 +cases="$cases" $run_args >"$log" 2>&1
status=$?
grep -m 10 '^ERROR' "$log"
grep '^block ' "$log"
[ $status -ne 124 ] || fail "timeout after 1200 s, see $log"
verdict=$(grep '^ROW \(PASS\|FAIL\): ' "$log")
[ -n "$verdict" ] || fail "no verdict line (exit $status), see $log"
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
case "$verdict" in
  "ROW PASS: "*) echo "$verdict" ;;
  *) echo "$verdict"; exit 1 ;;
esac
