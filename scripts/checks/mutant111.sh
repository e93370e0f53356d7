#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/mutant111}
tests=$root/tests/mutants
reset_edges=${RESET_EDGES:-8}
src=$work/src

fail() {
  echo "MUTANT111 FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$rtl/txmap_pkg.sv" "$rtl/txmap_sync.sv" "$rtl/txmap_clkgate.sv" "$rtl/txmap_load.sv" \
            "$tests/load111_ideal.sby" "$tests/load111_late.sby" "$tests/load111_miter.sv" \
            "$tests/load111_late_miter.sv" "$tests/txmap_sync_late_model.sv"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$src" || fail "cannot create $src"
cp "$rtl/txmap_pkg.sv" "$rtl/txmap_sync.sv" "$rtl/txmap_clkgate.sv" "$rtl/txmap_load.sv" \
   "$tests"/*.sv "$tests"/*.sby "$src" || fail "cannot copy the sources to $src"

# MUTANT
# The draw's mutant 111 sets the bus-reset branch of armed to 1: line 116 of
# the release's txmap_load.sv, and a later line in a patched copy. The line is
# found by its text, which must stand once and follow the bus-reset branch.
at=$(grep -n '^      armed <= ~req_sync;$' "$src/txmap_load.sv" | cut -d: -f1)
[ "$(echo "$at" | wc -w)" -eq 1 ] || fail "the bus-reset branch of armed stands ${at:+at lines $at}${at:-nowhere} in $rtl/txmap_load.sv, not once"
branch=$(sed -n "$((at - 1))p" "$src/txmap_load.sv")
[ "$branch" = "    end else if (bus_reset) begin" ] || fail "line $((at - 1)) of $rtl/txmap_load.sv is '$branch', not the bus-reset branch"
echo "mutant 111 at line $at of $rtl/txmap_load.sv"
sed "${at}"'s/armed <= ~req_sync;/armed <= 1'"'"'b1;/; s/^module txmap_load$/module txmap_load_m111/' \
  "$src/txmap_load.sv" >"$src/txmap_load_m111.sv"
[ "$(grep -c "^module txmap_load_m111\$\|^      armed <= 1'b1;\$" "$src/txmap_load_m111.sv")" -eq 2 ] \
  || fail "mutant copy not derived, see $src/txmap_load_m111.sv"

# REVISION 1
# A patched txmap_load has the word-valid input and the label gap flag. Both
# miters then drive one word_valid into both copies, held between clk edges,
# and compare the flag with the other outputs.
if grep -q '^  output logic *label_gap,$' "$src/txmap_load.sv"; then
  for miter in load111_miter load111_late_miter; do
    sed -i -e 's/^  input  wire        core_reset/  input  wire        word_valid,\n&/' \
        -e 's/^  wire \[OUT_W-1:0\] out_b;$/&\n  wire             gap_a;\n  wire             gap_b;/' \
        -e 's/\.cfg_mute(out_\([ab]\)\[2\])/.word_valid(word_valid), .label_gap(gap_\1), &/' \
        -e 's/^      assume (scan_en == \$past(scan_en));$/&\n      assume (word_valid == $past(word_valid));/' \
        -e 's/^    assert (out_a == out_b);$/    assert (out_a == out_b \&\& gap_a == gap_b);/' \
        "$src/$miter.sv"
    [ "$(grep -c 'word_valid\|gap_[ab]' "$src/$miter.sv")" -eq 7 ] \
      || fail "label gap not added to $src/$miter.sv"
  done
  echo "revision 1: word_valid driven and label_gap compared in both miters"
fi

# LATE SYNCHRONIZERS
# Both copies take their three synchronizers from the late model, each with a
# choice input of its own brought out to a port.
for name in txmap_load txmap_load_m111; do
  late=$(echo $name | sed 's/^txmap_load/txmap_load_late/')
  sed -e "s/^module $name\$/module $late/" \
      -e 's/^($/(\n  input  logic late_ack,\n  input  logic late_req,\n  input  logic late_bus_reset,/' \
      -e 's/^  txmap_sync u_sync_\([a-z_]*\) (/  txmap_sync_late_model u_sync_\1 (\n    .late (late_\1),/' \
      "$src/$name.sv" >"$src/$late.sv"
  [ "$(grep -c '^    \.late (late_\(ack\|req\|bus_reset\)),$' "$src/$late.sv")" -eq 3 ] \
    || fail "late synchronizers not derived, see $src/$late.sv"
  grep -q "^module $late\$" "$src/$late.sv" || fail "no module $late in $src/$late.sv"
done
grep -q -- '-DRESET_EDGES=8 ' "$src/load111_late.sby" || fail "no bus reset length in $src/load111_late.sby"
sed -i "s/-DRESET_EDGES=8 /-DRESET_EDGES=$reset_edges /" "$src/load111_late.sby"

# PROOFS
failed=""
for proof in ideal late; do
  start=$(date +%s)
  (cd "$src" && timeout 1800 sby -f -d "$work/$proof" "load111_$proof.sby") >"$work/$proof.log" 2>&1
  status=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$proof.log" | tail -1)
  echo "$proof: ${verdict:-no verdict}, sby exit $status, $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ] || [ "$verdict" != PASS ]; then
    grep -i 'error\|assert.*fail\|counterexample' "$work/$proof.log" | head -5
    failed="$failed $proof"
  fi
done

# VERDICT
[ -z "$failed" ] || fail "proofs not passed:$failed, logs in $work"
echo "MUTANT111 PASS: mutant 111 proved equivalent to txmap_load with ideal synchronizers and with late synchronizers and a bus reset of at least $reset_edges hclk edges"
