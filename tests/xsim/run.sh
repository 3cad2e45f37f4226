#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/xsim
out=build/xsim
models=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv)
negative=0

while [ $# -gt 0 ]; do
  case $1 in
    --negative) negative=1 ;;
    -*) set -- ;;
    *) break ;;
  esac
  shift
done
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--negative] PART_NETLIST [TOP_NETLIST]"
  exit 2
fi
part_netlist=${1:-}
top_netlist=${2:-}

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

# tools and inputs
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version =~ version\ 1[3-9] ]] || fail "iverilog 13 or later is needed, found: $version"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$part_netlist" ] || fail "no partition netlist given"
for file in "$part_netlist" ${top_netlist:+"$top_netlist"} "${models[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p $out

# Icarus 13 cannot read the RTL (packed array parameters, struct assignment
# patterns with member names, variable indices into packed arrays), so the
# synthesized or final netlists run instead, with cell models from the
# Liberty functions. That is still a four-state simulation, in which every
# flop and memory starts unknown.
simulate() {
  local bench=$1 log=$2
  shift 2
  iverilog -g2012 -o "$log.vvp" -s "$bench" "$here/$bench.sv" "$@" "${models[@]}" > "$log.build" 2>&1 \
    || { grep -v -i warning "$log.build" | head -n 20; return 1; }
  vvp -n "$log.vvp" > "$log" 2>&1
  grep -E "^(ERROR|read|fec_)" "$log" | head -n 40
  grep -q "^fec_.*, 0 errors$" "$log" && ! grep -q "^ERROR" "$log"
}

if [ $negative = 1 ]; then
  folder=$out/negative
  mkdir -p $folder
  python3 $here/unreset.py --netlist "$part_netlist" --model "${models[0]}" --model "${models[1]}" \
    --top fec_part --port xi_ready --out $folder/fec_part_bad.v || fail "no bad copy of $part_netlist"
  python3 tests/scan/cells.py --style delay --model "${models[0]}" --model "${models[1]}" \
    $folder/cells.v $folder/fec_part_bad.v > /dev/null || fail "no cell models"
  if simulate part_tb $folder/fec_part.log $folder/cells.v $folder/fec_part_bad.v; then
    fail "the check passes on a netlist whose xi_ready register has no reset"
  fi
  grep -q "^ERROR xi_ready unknown" $folder/fec_part.log || fail "the bad copy failed, but not on xi_ready"
  echo "XSIM PASS: the check fails on the bad copy (xi_ready register without reset)"
  exit 0
fi

python3 tests/scan/cells.py --style delay --model "${models[0]}" --model "${models[1]}" \
  $out/cells.v "$part_netlist" ${top_netlist:+"$top_netlist"} || fail "no cell models"

# the two levels run side by side
simulate part_tb $out/fec_part.log $out/cells.v "$part_netlist" > $out/fec_part.summary &
part_job=$!
if [ -n "$top_netlist" ]; then
  simulate top_tb $out/fec_top.log $out/cells.v "$part_netlist" "$top_netlist" > $out/fec_top.summary &
  top_job=$!
fi

failed=()
wait $part_job || failed+=(fec_part)
echo "== fec_part"
cat $out/fec_part.summary
if [ -n "$top_netlist" ]; then
  wait $top_job || failed+=(fec_top)
  echo "== fec_top"
  cat $out/fec_top.summary
fi

levels="fec_part${top_netlist:+ and fec_top}"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${failed[*]} (of $levels)"
fi
echo "XSIM PASS: no control output of $levels is unknown after reset"
