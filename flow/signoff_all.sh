#!/usr/bin/env bash
# Sign-off of both levels

set -u
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
threads=${THREADS:-8}
build=${BUILD:-build}
signoff_args=${SIGNOFF_ARGS:-}
release_args=${RELEASE_ARGS:---release}
folder=$build/signoff_all
summary=$folder/summary.txt
mkdir -p "$folder"
: > "$summary"
failed=0

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then commit="$commit (with uncommitted changes)"; fi
echo "commit $commit, started $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$summary"

# run a step, log it, and note its result and its last telling line
step() {
  local name=$1 pattern=$2
  shift 2
  local log=$folder/$name.log
  local start=$(date +%s)
  echo "signoff_all: $name running, log in $log"
  if "$@" > "$log" 2>&1; then result=pass; else result=FAIL; failed=1; fi
  local line=$(grep -a -E "$pattern" "$log" | tail -n 1)
  printf '%-20s %-5s %5d s  %s\n' "$name" "$result" $(( $(date +%s) - start )) "$line" | tee -a "$summary"
}

# Build both levels. The tile's views pick the routed tile once it exists,
# which make decides as it reads the Makefile, so they come in a call of their own.
step tile-layout 'done in|failed' $make_cmd THREADS=$threads final-tile gds-tile
step tile-views 'done in|failed' $make_cmd THREADS=$threads TILE_VIEWS=final abstract-tile
step top-layout 'done in|failed' $make_cmd TOP_THREADS=$threads final-top gds-top image-top

# Vt recovery on each closed database, the tile first, since the top's ECO
# is timed with the recovered tile's views
step eco-tile 'vt_report|failed' $make_cmd eco-tile
step eco-top 'vt_report|failed' $make_cmd eco-top

# Release 1.2's event counters, as a functional ECO on the recovered top,
# with the patched top's synthesis that sign-off's equivalence check reads
step eco-counters 'counters_timing: slow|failed' $make_cmd eco-counters $build/egc_top_counters/1_synth.v

# The sign-off command on each closed level, then on each recovered one as a
# release, the tile before the top each time. A release compares its figures
# with runs/signoff.csv and can't record them, so SIGNOFF_ARGS (--record)
# reaches the closed levels alone.
step signoff-tile '^SIGNOFF' signoff run signoff/egc_tile.toml -j "$threads" $signoff_args
step signoff-top '^SIGNOFF' signoff run signoff/egc_top.toml -j "$threads" $signoff_args
step signoff-tile-vt '^SIGNOFF' signoff run signoff/egc_tile_vt.toml -j "$threads" $release_args
step signoff-top-vt '^SIGNOFF' signoff run signoff/egc_top_vt.toml -j "$threads" $release_args
step signoff-counters '^SIGNOFF' signoff run signoff/egc_top_counters.toml -j "$threads" $release_args
for level in tile top tile-vt top-vt counters; do
  grep -q '^SIGNOFF PASS' "$folder/signoff-$level.log" || failed=1
done

# The project's own checks of what the command does not measure
step scan-tile 'SCAN' $make_cmd THREADS=$threads scan-tile
step scan-top 'SCAN' $make_cmd THREADS=$threads scan-top
step scan-broken 'scan-tile-broken' $make_cmd THREADS=$threads scan-tile-broken
step fourstate 'fourstate: (PASS|FAIL),' $make_cmd fourstate
step fourstate-broken 'fourstate-broken' $make_cmd fourstate-broken
step vt-tile 'SLVT' $make_cmd VT_TILE_DEF=$build/egc_tile/6_final.def vt-tile
step vt-top 'SLVT' $make_cmd VT_TOP_DEF=$build/egc_top/6_final.def vt-top
step floorplan-tile 'check_floorplan: (PASS|FAIL)' $make_cmd check-tile
step floorplan-top 'check_floorplan: (PASS|FAIL)' $make_cmd check-top
step vt-broken 'vt-broken' $make_cmd vt-broken
step floorplan-broken 'check-broken' $make_cmd check-broken
step leakage-tile '^leakage' $make_cmd leakage-tile
step leakage-top '^leakage' $make_cmd leakage-top
step flat-timing '^flat-timing: (PASS|FAIL)' $make_cmd TOP_THREADS=$threads flat-timing
step pass2-proof 'pass2-proof:' $make_cmd pass2-proof
step pass2-proof-broken 'pass2-proof-broken' $make_cmd pass2-proof-broken

# The same checks on the recovered databases, whose netlists keep every
# chain and whose masters alone changed
tile_vt=$build/egc_tile_vt
top_vt=$build/egc_top_vt
step scan-top-vt 'SCAN' $make_cmd THREADS=$threads SCAN_TOP_NETLIST=$top_vt/6_final.v \
  SCAN_TOP_TILE_NETLIST=$tile_vt/6_final.v scan-top
step vt-tile-vt 'SLVT' $make_cmd VT_TILE_DEF=$tile_vt/6_final.def vt-tile
step vt-top-vt 'SLVT' $make_cmd VT_TOP_DEF=$top_vt/6_final.def vt-top
step flat-timing-vt '^flat-timing: (PASS|FAIL)' $make_cmd TOP_THREADS=$threads TOP_BUILD=$top_vt \
  FLAT_TILE_NETLIST=$tile_vt/6_final.v FLAT_TILE_SPEF=$tile_vt/6_final.spef \
  -o $top_vt/6_final.v -o $top_vt/6_final_slow.spef -o $top_vt/6_final_fast.spef \
  -o $tile_vt/6_final.v -o $tile_vt/6_final.spef flat-timing

# The same checks on the event counters' ECO database, the four-state
# check on its patched RTL, and the equivalence of its netlist with that RTL
step scan-counters 'SCAN' $make_cmd THREADS=$threads eco-counters-scan
step fourstate-counters 'fourstate: (PASS|FAIL),' $make_cmd eco-counters-fourstate
step vt-counters 'SLVT' $make_cmd VT_TOP_DEF=$build/egc_top_counters/6_final.def vt-top
step flat-timing-counters '^flat-timing: (PASS|FAIL)' $make_cmd THREADS=$threads eco-counters-flat
step equiv-counters 'equivalence: (PASS|FAIL)' $make_cmd THREADS=$threads eco-counters-equiv
step equiv-counters-broken 'eco-counters-equiv-broken' $make_cmd THREADS=$threads eco-counters-equiv-broken

# hand-off views from the recovered databases, and from the ECO's
step handoff 'handoff: ' $make_cmd TOP_THREADS=$threads abstract-top handoff
step handoff-counters 'handoff: ' $make_cmd THREADS=$threads eco-counters-handoff

echo "finished $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$summary"
if [ $failed -ne 0 ]; then
  echo "signoff_all: some steps failed or a level is not signed off, see $summary"
  exit 1
fi
echo "signoff_all: both levels, their Vt recovery and the event counters' ECO signed off, and every own check passed"
