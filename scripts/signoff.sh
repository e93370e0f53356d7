#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_own
mkdir -p "$out"
source scripts/steps.sh

# GRADES
# The parts run in the order that GRADES gives them: release (release 1.1 at
# 1.0 GHz) and 1g1 (the 1.1 GHz grade). Both run by default.
set -- ${GRADES:-release 1g1}
[ $# -gt 0 ] || { echo "GRADES names no grade"; exit 2; }
for grade in "$@"; do
  case $grade in
    release|1g1) ;;
    *) echo "GRADES: unknown grade $grade (release, 1g1)"; exit 2 ;;
  esac
done

# make passes its command line on to every make started below, so that
# GRADE=1g1 there would build the grade in place of the release. The release
# runs on the defaults and the grade names its own settings.
unset GRADE CLK_PERIOD MAKEFLAGS
levels=()

# RELEASE 1.1
signoff_release() {
  levels+=(tile top eco)

  tile=build/tile
  top=build/top
  flat=(TOP_NETLIST=$top/txmap.v TILE_NETLIST=$tile/txmap_tile.v
        TOP_SPEF=$top/txmap.spef TILE_SPEF=$tile/txmap_tile.spef)

  # TILE
  step tile_build make tile-final tile-gds tile-views THREADS="$threads"

  # TOP, ON THE ROUTED TILE'S VIEWS
  # The tile's sign-off run goes on beside the top's build. The top's run must
  # wait for it, since its drop check takes each tile's power from that run.
  slots=1
  start tile_signoff signoff_level signoff/txmap_tile.toml -j "$threads"
  step top_build make top-eco top-gds THREADS="$threads" TILE_VIEW_DB=$tile/13_final.odb
  collect

  # SIGN-OFF OF BOTH TOPS AND OWN CHECKS
  # Release 1.1 is a functional ECO on the released top's routed database
  # (flow/eco.mk). It is built beside the released top's sign-off run; then
  # both tops' runs and the own checks go on side by side, the own checks two
  # at a time, since each is a single thread and a flat session holds both
  # levels in memory. The two runs share the threads.
  so_threads=$(( threads * 3 / 4 > 0 ? threads * 3 / 4 : 1 ))
  eco_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))
  eco=build/eco
  eco_flat=(TOP_NETLIST=$eco/txmap.v TILE_NETLIST=$tile/txmap_tile.v
            TOP_SPEF=$eco/txmap.spef TILE_SPEF=$tile/txmap_tile.spef)

  slots=1
  start top_signoff signoff_level signoff/txmap.toml -j "$so_threads"
  step eco_build make eco THREADS="$eco_threads"

  slots=3
  start eco_signoff signoff_level signoff/txmap_rev1.toml -j "$so_threads"

  # The released top (release 1.0.1) and its RTL
  start fourstate scripts/checks/fourstate.sh rtl $out/fourstate
  start clkgate scripts/checks/clkgate.sh rtl $out/clkgate
  start mutant111 scripts/checks/mutant111.sh rtl $out/mutant111
  start tile_outline openroad_check scripts/checks/outline.tcl DB=$tile/3_floorplan.odb
  start tile_slices openroad_check scripts/checks/bitslice.tcl DB=$tile/13_final.odb
  start tile_vt openroad_check scripts/checks/vt_share.tcl DB=$tile/13_final.odb
  start top_vt openroad_check scripts/checks/vt_share.tcl DB=$top/15_eco.odb
  start top_channels openroad_check scripts/checks/channels.tcl DB=$top/15_eco.odb
  for corner in SS FF; do
    start clock_insertion_$corner sta_check scripts/checks/clock_insertion.tcl "${flat[@]}" \
      SDC=constraints/txmap.sdc CORNER=$corner
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start scan_enable_${mode}_$corner sta_check scripts/checks/scan_enable.tcl "${flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start flat_${mode}_$corner sta_check scripts/checks/flat_timing.tcl "${flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  start scan_tile scripts/checks/scan_shift.sh txmap_tile $tile/txmap_tile.v
  start scan_top scripts/checks/scan_shift.sh txmap $top/txmap.v $tile/txmap_tile.v

  # The ECO'd top (release 1.1) and the patched RTL and bench
  start eco_fourstate scripts/checks/fourstate.sh $eco/src/rtl $out/eco_fourstate
  start eco_clkgate env TB=$eco/src/tb scripts/checks/clkgate.sh $eco/src/rtl $out/eco_clkgate
  start eco_mutant111 scripts/checks/mutant111.sh $eco/src/rtl $out/eco_mutant111
  start eco_vt openroad_check scripts/checks/vt_share.tcl DB=$eco/7_final.odb
  start eco_channels openroad_check scripts/checks/channels.tcl DB=$eco/7_final.odb
  for corner in SS FF; do
    start eco_clock_insertion_$corner sta_check scripts/checks/clock_insertion.tcl "${eco_flat[@]}" \
      SDC=constraints/txmap.sdc CORNER=$corner
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start eco_scan_enable_${mode}_$corner sta_check scripts/checks/scan_enable.tcl "${eco_flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start eco_flat_${mode}_$corner sta_check scripts/checks/flat_timing.tcl "${eco_flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  start eco_scan env WORK=$out/eco_scan_shift scripts/checks/scan_shift.sh txmap $eco/txmap.v $tile/txmap_tile.v
  start eco_sync make eco-check-sync
  collect
}

# 1.1 GHZ GRADE
# Release 1.1's design built anew in build/1g1: the top flow, not an ECO, on
# the patched sources and the views of the grade's routed tile. Every own
# check runs at the grade's core period.
signoff_1g1() {
  local tile=build/1g1/tile
  local top=build/1g1/top
  local src=build/1g1/src
  local flat=(TOP_NETLIST=$top/txmap.v TILE_NETLIST=$tile/txmap_tile.v
              TOP_SPEF=$top/txmap.spef TILE_SPEF=$tile/txmap_tile.spef)
  local half=$(( threads / 2 > 0 ? threads / 2 : 1 ))
  local so_threads=$(( threads * 3 / 4 > 0 ? threads * 3 / 4 : 1 ))
  local -x CLK_PERIOD=909
  levels+=(1g1_tile 1g1_top)

  # TILE
  # The patched sources are made first, since the tile's bench reads them.
  step 1g1_tile_build make GRADE=1g1 eco-src tile-final tile-gds tile-views THREADS="$threads"

  # TOP
  # The top is built on the full thread count, at which its layout repeats;
  # the tile's sign-off run goes on beside it. The top's run waits for the
  # tile's, whose power its drop check reads.
  slots=1
  start 1g1_tile_signoff signoff_level signoff/txmap_tile_1g1.toml -j "$half"
  step 1g1_top_build make GRADE=1g1 top-eco top-gds THREADS="$threads" TILE_VIEW_DB=$tile/13_final.odb
  collect

  # SIGN-OFF OF THE TOP AND OWN CHECKS
  # The own checks go two at a time beside the top's run, each on one or two
  # threads.
  slots=3
  start 1g1_top_signoff signoff_level signoff/txmap_1g1.toml -j "$so_threads"
  start 1g1_fourstate scripts/checks/fourstate.sh $src/rtl $out/1g1_fourstate
  start 1g1_clkgate env TB=$src/tb THREADS=2 scripts/checks/clkgate.sh $src/rtl $out/1g1_clkgate
  start 1g1_tile_outline openroad_check scripts/checks/outline.tcl DB=$tile/3_floorplan.odb
  start 1g1_tile_slices openroad_check scripts/checks/bitslice.tcl DB=$tile/13_final.odb
  start 1g1_tile_vt openroad_check scripts/checks/vt_share.tcl DB=$tile/13_final.odb
  start 1g1_top_vt openroad_check scripts/checks/vt_share.tcl DB=$top/15_eco.odb
  start 1g1_top_channels openroad_check scripts/checks/channels.tcl DB=$top/15_eco.odb
  for corner in SS FF; do
    start 1g1_clock_insertion_$corner sta_check scripts/checks/clock_insertion.tcl "${flat[@]}" \
      SDC=constraints/txmap.sdc CORNER=$corner
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start 1g1_scan_enable_${mode}_$corner sta_check scripts/checks/scan_enable.tcl "${flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  for mode in func shift; do
    sdc=constraints/txmap.sdc
    [ $mode = shift ] && sdc=constraints/txmap_shift.sdc
    for corner in SS FF; do
      start 1g1_flat_${mode}_$corner sta_check scripts/checks/flat_timing.tcl "${flat[@]}" \
        MODE=$mode SDC=$sdc CORNER=$corner
    done
  done
  start 1g1_scan_tile env WORK=$out/1g1_scan_tile scripts/checks/scan_shift.sh txmap_tile $tile/txmap_tile.v
  start 1g1_scan_top env WORK=$out/1g1_scan_top scripts/checks/scan_shift.sh txmap $top/txmap.v $tile/txmap_tile.v
  collect

  # STATIC DROP OF BOTH LEVELS
  step 1g1_drop python3 scripts/checks/drop_total.py build/signoff/txmap_tile_1g1/report.json \
    build/signoff/txmap_1g1/report.json
}

# RUNS
for grade in "$@"; do
  signoff_$grade
done

# VERDICTS
for level in "${levels[@]}"; do
  verdict=$(grep -h '^SIGNOFF' "$out/${level}_signoff.log" 2>/dev/null | tail -1)
  echo "$level: ${verdict:-no verdict}"
done

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
