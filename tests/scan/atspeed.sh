#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/scan
out=build/atspeed
part_chains=build/fec_part/reports/scan_chains.tsv
top_chains=build/fec_top/reports/scan_chains.tsv
models=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv)
seeds=(1 2 3)
pulse_counts=(2 4)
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
if [ $# -ne 2 ]; then
  echo "usage: $0 [--negative] [--part-chains TSV] [--top-chains TSV] PART_NETLIST TOP_NETLIST"
  exit 2
fi
part_netlist=$1
top_netlist=$2

fail() {
  echo "AT-SPEED FAIL: $*"
  exit 1
}

# tools and inputs
for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
version=$(verilator --version)
[[ $version =~ ^Verilator\ 5 ]] || fail "Verilator 5 is needed, found: $version"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$part_netlist" "$top_netlist" "$part_chains" "$top_chains" "${models[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done

folder=$out/fec_top
if [ $negative = 1 ]; then
  folder=$out/negative
fi
rm -rf "$folder"
mkdir -p "$folder"

# chains, AXI domain and simulation models
python3 $here/chains.py check --top fec_top --netlist "$part_netlist" --netlist "$top_netlist" \
  --model "${models[0]}" --model "${models[1]}" --part-chains "$part_chains" --top-chains "$top_chains" \
  --out "$folder" > "$folder/trace.log" 2>&1 || { cat "$folder/trace.log"; fail "the chains do not trace"; }
grep "^chain trace" "$folder/trace.log"
python3 $here/atspeed.py --netlist "$part_netlist" --netlist "$top_netlist" --model "${models[0]}" \
  --model "${models[1]}" --top-netlist "$top_netlist" --out "$folder" > "$folder/domain.log" 2>&1
domain=$?
cat "$folder/domain.log"
[ $domain = 0 ] || fail "the AXI clock domain or the pattern's care bits were not found"

verilator --binary --timing -j 1 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module atspeed_tb -I"$folder" --Mdir "$folder/obj" -o atspeed_sim \
  "$folder/cells.v" $here/atspeed_tb.sv "$part_netlist" "$folder/fec_top_atspeed.v" "${models[@]}" \
  > "$folder/build.log" 2>&1
if [ ! -x "$folder/obj/atspeed_sim" ]; then
  grep -m 10 '%Error' "$folder/build.log"
  fail "simulation build failed, see $folder/build.log"
fi

# one pattern in one divider mode, compared with the reference run if given
capture() {
  local mode=$1 seed=$2 pulses=$3 reference=${4:-}
  local name=${mode}_${seed}_$pulses
  local run=("$folder/obj/atspeed_sim" +verilator+rand+reset+2 +verilator+seed+7 +seed=$seed +pulses=$pulses
    +divider=$mode)
  if [ -n "$reference" ]; then
    run+=(+against="$reference")
  else
    run+=(+record="$folder/$name.txt")
  fi
  "${run[@]}" > "$folder/$name.log" 2>&1
  grep -vE "^- |^$" "$folder/$name.log"
  grep -q "^at-speed capture: 0 checks fail" "$folder/$name.log"
}

if [ $negative = 1 ]; then
  missed=()
  for pulses in "${pulse_counts[@]}"; do
    capture natural 1 $pulses || fail "the reference run at $pulses capture pulses fails"
    if capture after 1 $pulses "$folder/natural_1_$pulses.txt"; then
      fail "the check passes with the divider set high after the last shift edge at $pulses capture pulses"
    fi
    log=$folder/after_1_$pulses.log
    grep -q "^AXI clock rising edges from shift to capture: [1-9]" $log \
      || missed+=("edge count ($pulses pulses)")
    grep -q "^AXI flops that change from shift to capture: [1-9]" $log \
      || missed+=("AXI state at the change to capture ($pulses pulses)")
    grep -q "^AXI clock rising edges counted by .*: $((pulses / 2 + 1)) " $log \
      || missed+=("read wait count ($pulses pulses)")
    grep -q "^unloaded AXI flops that differ from the reference run: [1-9]" $log \
      || missed+=("unload against the reference ($pulses pulses)")
  done
  if [ ${#missed[@]} -gt 0 ]; then
    fail "the late divider was not caught by: ${missed[*]}"
  fi
  echo "AT-SPEED PASS: the check fails with the divider set high after the last shift edge"
  exit 0
fi

failed=()
for pulses in "${pulse_counts[@]}"; do
  for seed in "${seeds[@]}"; do
    echo "== pattern $seed, $pulses capture pulses, divider held low by scan_en"
    capture natural $seed $pulses || failed+=("natural $seed $pulses")
    echo "== pattern $seed, $pulses capture pulses, divider set high before the last shift edge"
    capture before $seed $pulses "$folder/natural_${seed}_$pulses.txt" || failed+=("before $seed $pulses")
  done
done
if [ ${#failed[@]} -gt 0 ]; then
  fail "${failed[*]}"
fi
echo "AT-SPEED PASS: ${#seeds[@]} patterns at ${pulse_counts[*]} capture pulses capture the same state whether the divider is set high before the last shift edge or not"
