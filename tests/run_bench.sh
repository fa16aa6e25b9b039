#!/usr/bin/env bash
# Testbench build and test plan runs

set -u
cd "$(dirname "$0")/.."

build=build/bench
rtl=rtl
period_ns=0.89285
budget_s=40
runs="workload findings fits malformed replay_queue late_replay registers reset_core reset_cfg reset_order random"
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *) echo "run_bench: unknown argument $1"; exit 2 ;;
  esac
done

# build with two jobs, single-threaded model; VERILATE names the simulator's
# Verilator front end, and Verilator itself stands in where it is unset
mkdir -p "$build"
sed "s#^rtl/#$rtl/#" tb/bench.f > "$build/bench.f"
echo "building egc_tb on $rtl in $build/obj"
if ! ${VERILATE:-verilator} --binary --timing -Wno-fatal -j 2 --threads 1 --top-module egc_tb \
    -f "$build/bench.f" -Mdir "$build/obj" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# run the plan, one line a run
failed=0
total_ms=0
for test in $runs; do
  log="$build/$test.log"
  start_ns=$(date +%s%N)
  "$build/obj/Vegc_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - start_ns) / 1000000 ))
  total_ms=$(( total_ms + ms ))

  # Verilator prints its own lines, starting with "- ", after $finish.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-11s %s %6d.%03d s  %s\n' "$test" "$verdict" $(( ms / 1000 )) $(( ms % 1000 )) "$log"
  if [ "$verdict" = FAIL ]; then
    grep -e 'ERROR' -e 'BENCH FAIL' -e "can't" "$log" | head -n 5 | sed 's/^/    /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

printf 'all runs %d.%03d s\n' $(( total_ms / 1000 )) $(( total_ms % 1000 ))
if [ $total_ms -ge $(( budget_s * 1000 )) ]; then
  echo "runs took longer than the ${budget_s} s budget"
  failed=$(( failed + 1 ))
fi
if [ $failed -ne 0 ]; then
  echo "$failed failures"
  exit 1
fi
echo "all runs passed"
