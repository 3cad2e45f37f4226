#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/scan
out=build/scan
part_chains=build/fec_part/reports/scan_chains.tsv
top_chains=build/fec_top/reports/scan_chains.tsv
models=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv)
negative=0

while [ $# -gt 0 ]; do
  case $1 in
    --negative) negative=1 ;;
    --part-chains) part_chains=$2; shift ;;
    --top-chains) top_chains=$2; shift ;;
    -*) set -- ;;
    *) break ;;
  esac
  shift
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--negative] [--part-chains TSV] [--top-chains TSV] PART_NETLIST [TOP_NETLIST]"
  exit 2
fi
part_netlist=${1:-}
top_netlist=${2:-}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# tools and inputs
for tool in python3 verilator iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
version=$(verilator --version)
[[ $version =~ ^Verilator\ 5 ]] || fail "Verilator 5 is needed, found: $version"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$part_netlist" ] || fail "no partition netlist given"
inputs=("$part_netlist" "$part_chains" "${models[@]}")
if [ -n "$top_netlist" ]; then
  inputs+=("$top_netlist" "$top_chains")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p $out

# Trace, build and shift one level. Verilator is two-state, so its shift
# runs three times: from all flops at 0, from all at 1 (which must differ
# from the first run in every shift until the chain is flushed, and agree
# after), and from a random state. The partition also shifts once in Icarus
# from an unknown state, which is too slow for the top.
check_level() {
  local top=$1 folder=$2
  shift 2
  local netlists=("$@")
  local arguments=() netlist
  for netlist in "${netlists[@]}"; do
    arguments+=(--netlist "$netlist")
  done
  mkdir -p "$folder"
  rm -rf "$folder"/{sizes.svh,dut.svh,expect.svh,cells.v,cells_delay.v,obj,icarus.vvp,icarus.build} "$folder"/start*.txt "$folder"/shift*.log

  python3 $here/chains.py check --top "$top" "${arguments[@]}" --model "${models[0]}" --model "${models[1]}" \
    --part-chains "$part_chains" ${top_chains:+--top-chains "$top_chains"} --out "$folder" > "$folder/trace.log" 2>&1
  local traced=$?
  cat "$folder/trace.log"
  [ -s "$folder/sizes.svh" ] || return 1

  python3 $here/cells.py --style half --model "${models[0]}" --model "${models[1]}" \
    "$folder/cells.v" "${netlists[@]}" > "$folder/cells.log" 2>&1 || { cat "$folder/cells.log"; return 1; }

  verilator --binary --timing -j 1 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_tb -I"$folder" --Mdir "$folder/obj" -o scan_sim \
    $here/scan_tb.sv "$folder/cells.v" "${netlists[@]}" "${models[@]}" > "$folder/build.log" 2>&1
  if [ ! -x "$folder/obj/scan_sim" ]; then
    grep -m 10 '%Error' "$folder/build.log"
    echo "$top: simulation build failed, see $folder/build.log"
    return 1
  fi

  local shifted=0 start run
  for start in 0 1 2; do
    run=("$folder/obj/scan_sim" +verilator+rand+reset+$start +verilator+seed+7 +seed=1 +record="$folder/start$start.txt")
    if [ $start = 1 ]; then
      run+=(+against="$folder/start0.txt")
    fi
    "${run[@]}" > "$folder/shift$start.log" 2>&1
    if ! grep -q "^scan shift: 0 of [1-9][0-9]* chains fail" "$folder/shift$start.log"; then
      shifted=1
    fi
  done
  echo "start state all 0:"
  grep -E "^chain|^scan shift|%Error" "$folder/shift0.log" || echo "no result"
  echo "start state all 1, compared with all 0:"
  grep -E "^chain|^scan shift|%Error" "$folder/shift1.log" || echo "no result"
  echo "random start state:"
  grep -E "^scan shift|%Error" "$folder/shift2.log" || echo "no result"

  if [ "$top" = fec_part ]; then
    python3 $here/cells.py --style delay --model "${models[0]}" --model "${models[1]}" \
      "$folder/cells_delay.v" "${netlists[@]}" > /dev/null || return 1
    iverilog -g2012 -o "$folder/icarus.vvp" -s scan_tb -I"$folder" $here/scan_tb.sv "$folder/cells_delay.v" \
      "${netlists[@]}" "${models[@]}" > "$folder/icarus.build" 2>&1 && \
      vvp -n "$folder/icarus.vvp" +seed=1 +unknown_start > "$folder/shiftx.log" 2>&1
    echo "unknown start state, four-state:"
    grep -E "^chain|^scan shift" "$folder/shiftx.log" || { echo "no result"; head -n 20 "$folder/icarus.build"; }
    grep -q "^scan shift: 0 of [1-9][0-9]* chains fail" "$folder/shiftx.log" || shifted=1
  fi

  [ $traced = 0 ] && [ $shifted = 0 ]
}

if [ $negative = 1 ]; then
  folder=$out/negative
  mkdir -p $folder
  python3 $here/chains.py mutate --netlist "$part_netlist" --model "${models[0]}" --model "${models[1]}" \
    --cut 1 --swap 2 --out $folder/fec_part_bad.v || fail "no bad copy of $part_netlist"
  top_chains=
  if check_level fec_part $folder/fec_part $folder/fec_part_bad.v; then
    fail "the check passes on a netlist with a cut chain and two swapped stages"
  fi
  missed=()
  grep -q "^1[[:space:]].*broken, tied to 0" $folder/fec_part/trace.log || missed+=("trace of the cut chain 1")
  grep -q "^2[[:space:]].*position .* is " $folder/fec_part/trace.log || missed+=("order of chain 2")
  for start in 0 1 2; do
    grep -q "^chain 1: first mismatch" $folder/fec_part/shift$start.log || missed+=("shift of chain 1 from start state $start")
  done
  if [ ${#missed[@]} -gt 0 ]; then
    fail "the bad copy was not caught by: ${missed[*]}"
  fi
  echo "SCAN PASS: the check fails on the bad copy (chain 1 cut, two stages of chain 2 swapped)"
  exit 0
fi

# the two levels build side by side, two compile jobs each
check_level fec_part $out/fec_part "$part_netlist" > $out/fec_part.log 2>&1 &
part_job=$!
if [ -n "$top_netlist" ]; then
  check_level fec_top $out/fec_top "$part_netlist" "$top_netlist" > $out/fec_top.log 2>&1 &
  top_job=$!
fi

failed=()
wait $part_job || failed+=(fec_part)
echo "== fec_part"
cat $out/fec_part.log
if [ -n "$top_netlist" ]; then
  wait $top_job || failed+=(fec_top)
  echo "== fec_top"
  cat $out/fec_top.log
fi

levels="fec_part${top_netlist:+ and fec_top}"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${failed[*]} (of $levels)"
fi
echo "SCAN PASS: every chain of $levels shifts as traced in the netlist"
