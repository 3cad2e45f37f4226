#!/bin/sh
set -e

cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb}
period=0.889
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

if [ "${BUILD:-1}" != 0 ]; then
  mkdir -p "$build"
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module fec_tb --Mdir "$build/obj" -o fec_tb \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv \
    $files > "$build/build.log" 2>&1 || { grep -m 20 '%Error' "$build/build.log"; exit 1; }
fi

if [ $# -gt 0 ]; then
  runs=$(printf '%s\n' "$@")
else
  runs=$(cat tb/plusargs.txt)
fi

failed=0
old_ifs=$IFS
IFS='
'
for args in $runs; do
  IFS=$old_ifs
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/fec_tb" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  grep -E '^(SUMMARY|FIGURE)' "$log" | sed 's/^/    /'
  if [ "$verdict" != "BENCH PASS" ] || grep -q '%Error' "$log"; then
    grep -m 8 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
