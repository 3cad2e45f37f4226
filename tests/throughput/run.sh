#!/usr/bin/env bash
# usage: tests/throughput/run.sh [--negative]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${THROUGHPUT_BUILD:-build/throughput}
seeds="1 2 3 4 5 6 7 8"
limit=256.00
export TB_BUILD=$out/seeds

# The tile cannot take fewer than 256 cycles per block, so a limit of 255
# must fail on every run.
negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  seeds="1"
  limit=255.00
  export TB_BUILD=$out/negative
fi

runs=()
for seed in $seeds; do
  runs+=("+test=workload +seed=$seed" "+test=saturate +seed=$seed")
done

mkdir -p "$TB_BUILD"
rm -f "$TB_BUILD"/run.*.log
tb/run.sh "${runs[@]}"
bench_status=$?

# cycles per block at the egress, as each run prints it
over=0
missing=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  figure=$(sed -n -e 's/^FIGURE block_cycles \([0-9.]*\)$/\1/p' \
    -e 's/^saturate: \([0-9.]*\) cycles per block at the egress.*/\1/p' "$TB_BUILD/run.$name.log" 2> /dev/null | tail -n 1)
  if [ -z "$figure" ]; then
    echo "FAIL $name: no cycles per block figure"
    missing=$((missing + 1))
  elif awk -v figure="$figure" -v limit="$limit" 'BEGIN { exit !(figure > limit) }'; then
    echo "FAIL $name: $figure cycles per block, over $limit"
    over=$((over + 1))
  else
    echo "PASS $name: $figure cycles per block"
  fi
done

if [ $negative = 1 ]; then
  if [ $missing = 0 ] && [ $over = ${#runs[@]} ]; then
    echo "THROUGHPUT PASS: the check fails on every run at a limit of $limit cycles per block"
    exit 0
  fi
  echo "THROUGHPUT FAIL: at a limit of $limit, $over of ${#runs[@]} runs are over and $missing have no figure"
  exit 1
fi

if [ $bench_status != 0 ] || [ $missing != 0 ] || [ $over != 0 ]; then
  echo "THROUGHPUT FAIL: $over of ${#runs[@]} runs over $limit cycles per block, $missing without a figure, bench exit $bench_status"
  exit 1
fi
echo "THROUGHPUT PASS: ${#runs[@]} runs on seeds $seeds at $limit cycles per block or less"
