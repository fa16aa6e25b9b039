#!/usr/bin/env bash
# Replay cases at other tile counts

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

build=build/queue_tiles
rtl=rtl
tiles="12 16"
cases="replay_queue late_replay"
each=0
period_ns=0.89285
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --tiles) tiles=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --each) each=1; shift ;;
    *) echo "queue_tiles: unknown argument $1"; exit 2 ;;
  esac
done
for name in $cases; do
  case $name in
    replay_queue|late_replay) ;;
    *) echo "queue_tiles: case $name takes no tile count"; exit 2 ;;
  esac
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

# list the steps of case $1
steps_of() {
  python3 - "$1" <<'EOF'
import sys
sys.path.insert(0, ".")
from tests import gen_cases
steps = {"replay_queue": gen_cases.QUEUE_STEPS, "late_replay": gen_cases.LATE_REPLAY_STEPS}
print(" ".join(name for name, _, _ in steps[sys.argv[1]]))
EOF
}

# write the files of case $1 for N_TILES $2 into $3, only step $4 if given
write_case() {
  python3 - "$1" "$2" "$3" "${4:-}" <<'EOF'
import sys
sys.path.insert(0, ".")
from tests import gen_cases
name, n_tiles, out, step = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
case = gen_cases.RUNS[name](n_tiles, [step] if step else None)
gen_cases.write_case(case, out)
EOF
}

# run case $3 on the bench binary $1 in folder $2, which holds tests/cases; print the verdict
run_case() {
  local log="$2/$3.log" last
  (cd "$2" && "$1" "+test=$3" +period_ns=$period_ns > "$3.log" 2>&1)
  local status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "FAIL  $log"
    grep -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | head -n 5 | sed 's/^/    /'
    return 1
  fi
  echo "PASS  $log"
}

failed=0
for n in $tiles; do
  case $n in
    12|14|16) ;;
    *) echo "queue_tiles: N_TILES $n is not one of 12, 14 and 16"; exit 2 ;;
  esac
  dir=$build/n$n
  rm -rf "$dir/rtl" "$dir/case" "$dir/each"
  mkdir -p "$dir"
  cp -r "$rtl" "$dir/rtl"

  # change the default of egc_top only; it passes N_TILES down
  sed -i "s/^\(  parameter int N_TILES = \)[0-9]*,/\1$n,/" "$dir/rtl/top/egc_top.sv"
  if ! grep -q "^  parameter int N_TILES = $n,\$" "$dir/rtl/top/egc_top.sv"; then
    echo "queue_tiles: no N_TILES default found in $dir/rtl/top/egc_top.sv"
    exit 1
  fi

  echo "N_TILES $n"
  if ! bash tests/run_bench.sh --build "$dir" --rtl "$dir/rtl" --runs "" > "$dir/build.txt" 2>&1; then
    cat "$dir/build.txt"
    failed=$(( failed + 1 ))
    continue
  fi

  # A case that the generator cannot write counts as a failure.
  for name in $cases; do
    if [ $each -eq 0 ]; then
      mkdir -p "$dir/case/tests/cases"
      if ! write_case "$name" "$n" "$dir/case/tests/cases" > "$dir/$name.gen.txt" 2>&1; then
        echo "  FAIL  the case $name could not be written, see $dir/$name.gen.txt"
        failed=$(( failed + 1 ))
        continue
      fi
      sed 's/^/  /' "$dir/$name.gen.txt"
      run_case "$dir/obj/Vegc_tb" "$dir/case" "$name" | sed 's/^/  /'
      [ "${PIPESTATUS[0]}" -eq 0 ] || failed=$(( failed + 1 ))
    else
      for step in $(steps_of "$name"); do
        mkdir -p "$dir/each/$name/$step/tests/cases"
        printf '  %-60s ' "$step"
        if ! write_case "$name" "$n" "$dir/each/$name/$step/tests/cases" "$step" > /dev/null 2>&1; then
          echo "FAIL  the generator stopped"
          failed=$(( failed + 1 ))
          continue
        fi
        run_case "$dir/obj/Vegc_tb" "$dir/each/$name/$step" "$name"
        [ $? -eq 0 ] || failed=$(( failed + 1 ))
      done
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "$failed failures"
  exit 1
fi
echo "all runs passed"
