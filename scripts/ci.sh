#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# MODEL AND RTL
step model python3 -B -m unittest discover -s model
step fourstate scripts/checks/fourstate.sh rtl build/ci/fourstate

# BENCH
# Revision 0 (rtl/ and tb/ as released) is no longer shipped: its bench and
# coverage run here, and its mutant draw only in make signoff.
step bench_tile signoff run signoff/txmap_tile.toml --only lock,design,bench,coverage --out $out/so_tile -j "$threads"
step bench_top signoff run signoff/txmap.toml --only lock,design,bench,coverage --out $out/so_top -j "$threads"

# REVISION 1
# The ECO's patches applied to a copy in build/eco/src (rtl/ and tb/ stay
# those of the release), the four-state run on the patched RTL, and the
# patched bench, whose run label_gap checks the flag and the revision field.
# Both grades ship revision 1, so its bench runs with mutants at 1.0 GHz and
# at the 1.1 GHz grade's 909 ps, from the grade's own copy of the sources.
step eco_src make eco-src
step eco_fourstate scripts/checks/fourstate.sh build/eco/src/rtl $out/eco_fourstate
step bench_rev1 signoff run signoff/txmap_rev1.toml --only lock,design,bench,coverage,mutants --out $out/so_rev1 -j "$threads"
step 1g1_src make GRADE=1g1 eco-src
step bench_1g1 signoff run signoff/txmap_1g1.toml --only lock,design,bench,coverage,mutants --out $out/so_1g1 -j "$threads"

# ROW OF FOUR BLOCKS
# Four blocks with their links and both wrap routes, against the serial stream.
step row scripts/checks/row.sh rtl $out/row
step row_rev1 scripts/checks/row.sh build/eco/src/rtl $out/row_rev1

# TILE THROUGH PLACEMENT
step tile_place make tile-place THREADS="$threads"
step tile_floorplan make tile-check THREADS="$threads"
step tile_outline openroad_check scripts/checks/outline.tcl DB=build/tile/3_floorplan.odb
step tile_vt openroad_check scripts/checks/vt_share.tcl DB=build/tile/7_place.odb
step tile_slices openroad_check scripts/checks/bitslice.tcl DB=build/tile/7_place.odb
step tile_early signoff run signoff/txmap_tile.toml --early build/tile/7_place.odb --out $out/so_tile_early -j "$threads"

# TOP THROUGH PLACEMENT
# The top is placed on the placed tile's views, with estimated parasitics.
step top_place make top-abstract top-place THREADS="$threads" TILE_VIEW_DB=build/tile/7_place.odb TILE_VIEW_SPEF=
step top_channels openroad_check scripts/checks/channels.tcl DB=build/top/7_place.odb
step top_vt openroad_check scripts/checks/vt_share.tcl DB=build/top/7_place.odb
step top_early signoff run signoff/txmap.toml --early build/top/7_place.odb --out $out/so_top_early -j "$threads"

# 1.1 GHZ GRADE
# The grade's tile through placement on release 1.1's fixed outline, with its
# fanout trees, and its constraints at 909 ps. Its top needs the routed
# tile's extraction for its views, so it is not placed here.
step 1g1_tile_place make GRADE=1g1 tile-place THREADS="$threads"
step 1g1_tile_outline openroad_check scripts/checks/outline.tcl DB=build/1g1/tile/3_floorplan.odb
step 1g1_tile_early env CLK_PERIOD=909 signoff run signoff/txmap_tile_1g1.toml --early build/1g1/tile/7_place.odb \
  --out $out/so_1g1_tile_early -j "$threads"

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
