#!/usr/bin/env bash
# usage: flow/check/negative.sh [--dev]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/flat/negative
rm -rf "$out"
mkdir -p "$out"

export FLAT_MODES=func FLAT_CORNERS=ss FLAT_JOBS=1
part_netlist=${FLAT_PART_NETLIST:-build/fec_part/final.v}
top_netlist=${FLAT_TOP_NETLIST:-build/fec_top/final.v}
part_spef=${FLAT_PART_SPEF:-build/signoff/fec_part/parasitics/SS.spef}
top_spef=${FLAT_TOP_SPEF:-build/signoff/fec_top/parasitics/SS.spef}

# Development only: a level without its final netlist takes the netlist of
# the last development run of flat timing.
dev=
if [ "${1:-}" = "--dev" ]; then
  dev=--dev
  [ -f "$part_netlist" ] || part_netlist=build/flat/dev/fec_part.v
  [ -f "$top_netlist" ] || top_netlist=build/flat/dev/fec_top.v
fi
export FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist FLAT_PART_SPEF=$part_spef FLAT_TOP_SPEF=$top_spef
spefs_found=1
for path in "$part_spef" "$top_spef"; do
  [ -f "$path" ] || spefs_found=0
done
for path in "$FLAT_PART_NETLIST" "$FLAT_TOP_NETLIST"; do
  if [ ! -f "$path" ]; then
    echo "FAIL inputs: no $path"
    exit 1
  fi
done

failed=0
expect() {
  local name=$1 log=$2 pattern=$3 status=$4
  if [ "$status" != 0 ] && grep -q "$pattern" "$log" 2>/dev/null; then
    echo "PASS $name: failed as expected ($(grep -m1 "$pattern" "$log"))"
  else
    echo "FAIL $name: expected a failure matching '$pattern' (exit status $status, see $log)"
    failed=1
  fi
}

# a clock period of 400 ps, clock limits of 100 ps and 1 ps, and one
# internal net of the partition taken out of its SPEF
sed 's/-period 889/-period 400/' flow/sdc/fec_top.sdc > "$out/short_period.sdc"
if cmp -s flow/sdc/fec_top.sdc "$out/short_period.sdc"; then
  echo "FAIL short_period: no '-period 889' in flow/sdc/fec_top.sdc"
  exit 1
fi
export FLAT_SDC=$out/short_period.sdc
export CLOCK_INSERTION_LIMITS="clk 100 axil_clk 100 axil_clk_o 100" CLOCK_SKEW_LIMIT=1
if [ "$spefs_found" = 0 ]; then
  echo "NOT RUN unannotated_net: no SPEF of both levels"
  failed=1
else
  net=$(awk '$1 == "*D_NET" {net = $2; port = 0} $1 == "*P" {port = 1} $1 == "*CAP" && net != "" && !port {print net; exit}' "$part_spef")
  awk -v net="$net" '$1 == "*D_NET" && $2 == net {skip = 1} !skip {print} skip && $1 == "*END" {skip = 0}' \
    "$part_spef" > "$out/part_missing_net.spef"
  echo "net $net taken out of $out/part_missing_net.spef"
  export FLAT_PART_SPEF=$out/part_missing_net.spef
fi
FLAT_OUT=$out/session flow/check/flat_timing.sh $dev > "$out/session.log" 2>&1
status=$?
summary=$out/session/func/ss/summary.txt
if [ "$spefs_found" = 1 ]; then
  expect unannotated_net "$summary" "^FAIL unannotated_drivers" $status
fi
expect short_period "$summary" "^FAIL setup_worst_slack_ps" $status
expect insertion_limit "$summary" "^FAIL clk_insertion_ps" $status
expect skew_limit "$summary" "^FAIL clk_skew_ps" $status
unset FLAT_SDC CLOCK_INSERTION_LIMITS CLOCK_SKEW_LIMIT
export FLAT_PART_SPEF=$part_spef

# scan_en left free in the functional mode, so that the scan enables are
# no longer held at 0
grep -v "set_case_analysis 0 \[get_ports scan_en\]" flow/sdc/fec_top.sdc > "$out/free_scan_en.sdc"
if cmp -s flow/sdc/fec_top.sdc "$out/free_scan_en.sdc"; then
  echo "FAIL free_scan_en: no scan_en case analysis in flow/sdc/fec_top.sdc"
  exit 1
fi
FLAT_OUT=$out/free_scan_en FLAT_SDC=$out/free_scan_en.sdc flow/check/flat_timing.sh $dev > "$out/free_scan_en.log" 2>&1
expect free_scan_en "$out/free_scan_en/func/ss/summary.txt" "^FAIL scan_enables_held_low" $?

# a missing SPEF, never accepted outside development
FLAT_OUT=$out/no_spef FLAT_TOP_SPEF=$out/none.spef flow/check/flat_timing.sh > "$out/no_spef.log" 2>&1
expect missing_spef "$out/no_spef/func/ss/session.log" "missing input .*\.spef" $?

# a partition cell whose master is in no library
awk '!done && /^ *SDFHx1_ASAP7_75t_L / {sub(/SDFHx1_ASAP7_75t_L/, "SDFHx1_ASAP7_75t_X"); done = 1} {print}' \
  "$FLAT_PART_NETLIST" > "$out/part_unlinked.v"
FLAT_OUT=$out/unlinked FLAT_PART_NETLIST=$out/part_unlinked.v flow/check/flat_timing.sh $dev > "$out/unlinked.log" 2>&1
expect unlinked_instance "$out/unlinked/func/ss/summary.txt" "^FAIL unlinked_instances: 8 " $?

# every other RVT cell of the partition made SLVT
awk '/_ASAP7_75t_R / && (++count % 2) {sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")} {print}' \
  "$FLAT_PART_NETLIST" > "$out/part_slvt.v"
flow/check/slvt.py --part "$out/part_slvt.v" --top "$FLAT_TOP_NETLIST" --out "$out/slvt.txt" > "$out/slvt.log" 2>&1
expect slvt_share "$out/slvt.log" "^FAIL slvt_share" $?

if [ "$failed" != 0 ]; then
  echo "negative checks FAIL"
  exit 1
fi
echo "negative checks PASS: each check failed on its bad input"
