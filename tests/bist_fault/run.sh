#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
build=build/bist_fault
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module fec_tb --Mdir "$build/obj" -o fec_tb \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  rtl/macros/fakeram_256x128.sv tests/bist_fault/fakeregfile_128x64.sv \
  $files > "$build/build.log" 2>&1 || { grep -m 20 '%Error' "$build/build.log"; exit 1; }

# register file of partition p is bit 3p+2 of BIST_FAIL
"$build/obj/fec_tb" +verilator+seed+1 +test=bist +bist_expect=924924 +period_ns=0.889 > "$build/run.log" 2>&1 || true
grep -E '^(bist|ERROR|SUMMARY|BENCH)' "$build/run.log" || true

# only the BIST checks decide here: done, BIST_FAIL and STATUS as expected
if grep -q '%Error' "$build/run.log" || ! grep -q '^bist: done' "$build/run.log" || grep -q '^ERROR.*bist' "$build/run.log"; then
  echo "memory BIST did not report the stuck register file bit in every partition"
  exit 1
fi
echo "memory BIST reported the stuck register file bit in every partition"
