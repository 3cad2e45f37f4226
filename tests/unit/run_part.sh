#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit_part}
mkdir -p "$build"
kit=$FLOW_HOME/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl_root=${RTL_ROOT:-rtl}
rtl=$(for file in common/fec_pkg.sv common/fec_clkgate.sv common/fec_sram_data.sv common/fec_sram_syn.sv \
  part/fec_part_fifo.sv part/fec_part_ingress.sv part/fec_row_syn.sv part/fec_col_syn.sv \
  part/fec_syn_mem.sv part/fec_xi_in.sv part/fec_flip.sv part/fec_data_mem.sv \
  part/fec_egress.sv part/fec_issue.sv part/fec_keyeq.sv part/fec_chien.sv \
  part/fec_corr.sv part/fec_part_status.sv part/fec_part_cnt.sv part/fec_part_bist.sv \
  part/fec_part.sv; do printf '%s/%s ' "$rtl_root" "$file"; done)
macros="$rtl_root/macros/fakeram_256x128.sv $rtl_root/macros/fakeregfile_128x64.sv"

synth() {
  lib=$kit/lib/NLDM
  logic="$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  liberty=$(for file in $logic; do printf -- '-liberty %s ' "$file"; done)
  for style in flat units; do
    if [ $style = flat ]; then
      front="read_slang -top fec_part -G CHIEN_P=64"
      flatten=-flatten
    else
      front="read_slang --keep-hierarchy -top fec_part -G CHIEN_P=64"
      flatten=
    fi
    # the macros are read from their Liberty views only, so they stay black boxes
    cat > "$build/synth_$style.ys" <<SCRIPT
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib/fakeram_256x128.lib
read_liberty -lib $lib/fakeregfile_128x64.lib
$front $(echo $rtl)
hierarchy -top fec_part
synth -top fec_part $flatten
chformal -remove
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *x1p* -dont_use SDF* -dont_use ICG*
abc -D 889 $liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
tee -o $build/synth_$style.stat stat $liberty
SCRIPT
    yosys -q -l "$build/synth_$style.log" "$build/synth_$style.ys" > /dev/null
  done
  grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$' "$build/synth_flat.stat"
  awk '/design hierarchy/ { show = 1 } show && /wires$/ { exit } show' "$build/synth_units.stat" | grep -v fec_clkgate
}

if [ "${1:-sim}" = synth ]; then
  synth
  exit 0
fi

# lint, with the kit models waived
cat > "$build/lint.vlt" <<'CONFIG'
`verilator_config
lint_off -file "*/platforms/asap7/*"
lint_off -rule UNUSEDSIGNAL -file "*/fec_part.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/fec_syn_mem.sv" -match "*rf_rdata*"
// the simulation-only checking flags start at 0 and are set by the first reset, so checks begin there
lint_off -rule PROCASSINIT -file "*/part/*" -match "*: 'checking'"
CONFIG
verilator --lint-only --quiet -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module fec_part "$build/lint.vlt" $rtl $macros "$cells"
echo "PASS lint fec_part"

status=0
for width in ${CHIEN_WIDTHS:-64 32 128}; do
  verilator --binary --timing -j 4 --quiet --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module part_tb -GCHIEN_P="$width" \
    -Mdir "$build/obj_p$width" \
    $rtl $macros "$cells" tests/unit/part_tb.sv > "$build/build_p$width.log" 2>&1
  for test in ${PART_TESTS:-decode burst crossbar columns egress bist boundary toggle}; do
    log="$build/part_${test}_p$width.log"
    "$build/obj_p$width/Vpart_tb" +test="$test" > "$log" 2>&1 || true
    if grep -q '^PASS' "$log" && ! grep -q '%Error' "$log"; then
      grep '^PASS' "$log"
    else
      echo "FAIL $test CHIEN_P=$width, see $log"
      status=1
    fi
  done
done

# the syndrome memory's row-part queue alone
verilator --binary --timing -j 4 --quiet --timescale 1ns/1ps -Wno-fatal \
  --top-module syn_mem_tb -Mdir "$build/obj_syn_mem" \
  "$rtl_root/part/fec_part_fifo.sv" "$rtl_root/part/fec_syn_mem.sv" "$rtl_root/macros/fakeregfile_128x64.sv" \
  tests/unit/syn_mem_tb.sv > "$build/build_syn_mem.log" 2>&1
for test in ${SYN_MEM_TESTS:-priority fullpop}; do
  log="$build/syn_mem_$test.log"
  "$build/obj_syn_mem/Vsyn_mem_tb" +test="$test" > "$log" 2>&1 || true
  if grep -q '^PASS' "$log" && ! grep -q '%Error' "$log"; then
    grep '^PASS' "$log"
  else
    echo "FAIL syn_mem $test, see $log"
    status=1
  fi
done

exit $status
