#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
build=build/unit_top
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

common="rtl/common/fec_pkg.sv $(ls rtl/common/*.sv | grep -v fec_pkg.sv)"
kit="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
part=${PART_SOURCES:-$(ls rtl/macros/*.sv rtl/part/*.sv 2>/dev/null)}

# lint of the top units, kit models excepted
cat > "$build/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$cells/*"
VLT
for unit in fec_clk_rst fec_top_ingress fec_egress_join fec_xbar fec_sched fec_axil fec_top_cnt fec_bist_ctrl; do
  verilator --lint-only --quiet -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module "$unit" "$build/kit.vlt" $common $kit rtl/top/$unit.sv
done

verilator --binary --timing --assert -j 4 --quiet -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module top_smoke -Mdir "$build/obj" \
  "$build/kit.vlt" $common $kit $part rtl/top/*.sv tests/unit/top_smoke.sv

meta() {
  sed -n "s/^\([0-9a-f]*\) \/\/ $2.*/\1/p" "tests/cases/$1.meta"
}

status=0
run() {
  name=$1
  shift
  "$build/obj/Vtop_smoke" "$@" > "$build/$name.log" 2>&1 || true
  echo "$name"
  grep -E "^(PASS|FAIL|ERROR|FIGURE)|Error" "$build/$name.log" | head -20
  if ! grep -q "^PASS" "$build/$name.log"; then
    status=1
  fi
}

clean_words=$((0x$(meta clean words)))
clean_rows=$((0x$(meta clean rows)))

# every generated case, checked against its expected rows
for meta_file in tests/cases/*.meta; do
  name=$(basename "$meta_file" .meta)
  run "case_$name" +test=case +case="tests/cases/$name" \
    +words=$((0x$(meta "$name" words))) +rows=$((0x$(meta "$name" rows)))
done

run throughput +test=throughput "$@"
run axil +test=axil "$@"
run resets +test=resets +words=$clean_words +rows=$clean_rows "$@"
run backpressure +test=backpressure +out_random=40 "$@"
run traffic +test=traffic "$@"

exit $status
