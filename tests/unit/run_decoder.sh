#!/bin/sh
set -e

cd "$(dirname "$0")/../.."
build=build/unit_decoder
mkdir -p "$build"

for unit in fec_keyeq fec_chien; do
  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module "$unit" \
    rtl/common/fec_pkg.sv \
    rtl/common/fec_clkgate.sv \
    tests/unit/icg_sim_model.sv \
    rtl/part/$unit.sv
done

status=0
for width in ${CHIEN_WIDTHS:-32 64 128}; do
  verilator --binary --timing -j 4 --quiet \
    --top-module decoder_tb -GCHIEN_P="$width" \
    -Mdir "$build/obj_p$width" \
    rtl/common/fec_pkg.sv \
    rtl/common/fec_clkgate.sv \
    tests/unit/icg_sim_model.sv \
    rtl/part/fec_keyeq.sv \
    rtl/part/fec_chien.sv \
    tests/unit/decoder_tb.sv
  "$build/obj_p$width/Vdecoder_tb" | tee "$build/decoder_p$width.log"
  if ! grep -q '^PASS' "$build/decoder_p$width.log"; then
    status=1
  fi
done

exit $status
