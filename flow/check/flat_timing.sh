#!/usr/bin/env bash
# usage: flow/check/flat_timing.sh [--dev]
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-ss ff}
jobs=${FLAT_JOBS:-2}
script=${FLAT_SCRIPT:-flow/check/flat_timing.tcl}
if [ "$(( jobs > 4 ))" = 1 ]; then
  echo "at most 4 sessions at once"
  exit 1
fi

export FLAT_SDC=${FLAT_SDC:-flow/sdc/fec_top.sdc}
export FLAT_PART_SDC=${FLAT_PART_SDC:-flow/sdc/fec_part.sdc}

# Development only: each level's final netlist and SPEF where both exist,
# else a netlist written from its latest stage database and no SPEF. Such a
# run always fails.
if [ "${1:-}" = "--dev" ]; then
  out=${FLAT_OUT:-build/flat/dev}
  mkdir -p "$out"
  if [ -z "${FLAT_PART_NETLIST:-}" ]; then
    for level in fec_part fec_top; do
      netlist=build/$level/final.v
      spef=build/$level/final.spef
      if [ ! -f "$netlist" ] || [ ! -f "$spef" ]; then
        database=
        for stage in route grt cts place; do
          if [ -f "build/$level/$stage.odb" ]; then
            database=build/$level/$stage.odb
            break
          fi
        done
        if [ -z "$database" ]; then
          echo "no database of $level"
          exit 1
        fi
        netlist=$out/$level.v
        spef=
        echo "read_db $database; write_verilog -remove_cells {FILLER* TAPCELL*} $netlist" > "$out/write_$level.tcl"
        openroad -exit -no_init -no_splash -threads 1 "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 || {
          tail -n 20 "$out/write_$level.log"
          exit 1
        }
      fi
      echo "$level: netlist $netlist, SPEF ${spef:-none}"
      if [ "$level" = fec_part ]; then
        export FLAT_PART_NETLIST=$netlist FLAT_PART_SPEF=$spef
      else
        export FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$spef
      fi
    done
  fi
  export FLAT_NO_SPEF=1
else
  out=${FLAT_OUT:-build/flat}
  unset FLAT_NO_SPEF
fi
export FLAT_PART_NETLIST=${FLAT_PART_NETLIST:-build/fec_part/final.v}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/fec_top/final.v}
# Sign-off's own extraction of each level, which counts the vias'
# resistance that the flow's extraction leaves out (partition run 7: its
# clock-to-output arcs 36 to 68 ps longer at SS). The kit has one set of
# RC rules, so that one extraction serves both corners.
export FLAT_PART_SPEF=${FLAT_PART_SPEF-build/signoff/fec_part/parasitics/SS.spef}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF-build/signoff/fec_top/parasitics/SS.spef}

# one session for each mode and corner
mkdir -p "$out"
run_session() {
  local mode=$1 corner=$2
  local reports=$out/$mode/$corner
  rm -rf "$reports"
  mkdir -p "$reports"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports \
    sta -no_init -no_splash -exit "$script" > "$reports/session.log" 2>&1
  echo $? > "$reports/status"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# summary of all sessions
failed=0
summary=$out/summary.txt
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    reports=$out/$mode/$corner
    status=$(cat "$reports/status" 2>/dev/null || echo missing)
    # The SDC's setup exception to the partitions' scan inputs names macro
    # pins, which the flat netlist has as hierarchical pins; the flops' SI
    # pins behind them carry the same exception here.
    warnings=$(grep "^Warning" "$reports/session.log" 2>/dev/null \
      | grep -cv "^Warning 1551: .* 'u_part[0-7]/scan_in\[[0-3]\]' is not a valid endpoint\.$")
    if [ "$status" != 0 ] || [ "$warnings" != 0 ] || ! grep -q ": [0-9]* passed, 0 failed" "$reports/summary.txt" 2>/dev/null; then
      failed=1
      echo "FAIL $mode $corner (exit status $status, $warnings warnings)" | tee -a "$summary"
      grep -h "^FAIL" "$reports/summary.txt" 2>/dev/null | sed 's/^/  /' | tee -a "$summary"
      grep -h "^\(Error\|Warning\)" "$reports/session.log" | head -n 10 | sed 's/^/  /' | tee -a "$summary"
    else
      echo "PASS $mode $corner" | tee -a "$summary"
    fi
    grep -h "^FIGURE \(setup\|hold\|boundary\|clk\|axil\)" "$reports/summary.txt" 2>/dev/null | sed 's/^/  /' >> "$summary"
    grep -h "^PASS" "$reports/summary.txt" 2>/dev/null | sed 's/^/  /' >> "$summary"
  done
done

# one line a session
{
  echo
  printf "%-8s %-6s %9s %11s %9s %11s %9s %8s %9s %8s\n" mode corner "setup ws" "setup tns" "hold ws" "hold tns" \
    "clk ins" "clk skew" "axil ins" "axil skew"
  for mode in $modes; do
    for corner in $corners; do
      awk -v mode="$mode" -v corner="$corner" '
        /^(PASS|FAIL|FIGURE)/ {
          name = $2; sub(/:$/, "", name)
          value[name] = $3
          sub(/,$/, "", value[name])
        }
        END {
          printf "%-8s %-6s %9s %11s %9s %11s %9s %8s %9s %8s\n", mode, corner,
            show(value["setup_worst_slack_ps"]), show(value["setup_tns_ps"]),
            show(value["hold_worst_slack_ps"]), show(value["hold_tns_ps"]),
            show(value["clk_insertion_ps"]), show(value["clk_skew_ps"]),
            show(value["axil_clk_insertion_ps"]), show(value["axil_clk_skew_ps"])
        }
        function show(text) { return text == "" ? "-" : text }
      ' "$out/$mode/$corner/summary.txt" 2>/dev/null
    done
  done
} | tee -a "$summary"

if [ "$failed" != 0 ]; then
  echo "flat timing FAIL, reports in $out"
  exit 1
fi
echo "flat timing PASS, reports in $out"
