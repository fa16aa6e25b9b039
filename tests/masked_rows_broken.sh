#!/usr/bin/env bash
# late_replay run on a copy of the RTL with a faulty tile

set -u
cd "$(dirname "$0")/.."

build=build/masked_rows_broken
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    *) echo "masked-rows-broken: unknown argument $1"; exit 2 ;;
  esac
done

# copy the RTL and join the east replay register's valid and close terms
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
file=$build/rtl/tile/egc_tile.sv
term='|| replay_east[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]'
count=$(grep -cF -- "$term" "$file")
if [ "$count" != 1 ]; then
  echo "masked-rows-broken: FAIL, the term to change is in $file $count times, not once"
  exit 1
fi
sed -i 's/|| replay_east\[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF\]/\&\& replay_east[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]/' "$file"
if [ "$(grep -cF -- '&& replay_east[REPLAY_SLOT_INFO_LSB + SLOT_CLOSE_OFF]' "$file")" != 1 ]; then
  echo "masked-rows-broken: FAIL, the copy was not changed"
  exit 1
fi
echo "masked-rows-broken: copy in $build/rtl, one term of replay_load changed from || to &&"

# run late_replay, which must fail on the words of its masked rows step
# and not on the build
step=masked_rows_after_each_kind_of_row
bash tests/run_bench.sh --rtl "$build/rtl" --build "$build" --runs late_replay > "$build/bench.txt" 2>&1
status=$?
sed 's/^/    /' "$build/bench.txt"
log=$build/late_replay.log
if [ $status -eq 0 ]; then
  echo "masked-rows-broken: FAIL, the late_replay run passed on the faulty copy"
  exit 1
fi
errors=$(grep -c "ERROR in step $step:" "$log" 2>/dev/null)
others=$(grep "ERROR in step" "$log" 2>/dev/null | grep -vc "ERROR in step $step:")
if [ -z "$errors" ] || [ "$errors" -eq 0 ]; then
  echo "masked-rows-broken: FAIL, the run failed without a word error in step $step, see $log"
  exit 1
fi
echo "masked-rows-broken: the late_replay run fails on the faulty copy with $errors word errors in step $step and $others in other steps, as it must"
