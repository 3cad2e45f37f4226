#!/bin/sh
# usage: netlist_equiv.sh GOLD.v GATE.v PORTS.sv [WORK_DIR]
# Combinational equivalence of two synthesized netlists of fec_top, with
# every register, clock gate output and partition pin as a matched cut point.
# Registers are matched by instance name, so both netlists must come from
# the same RTL register names; the verdict is ABC's cec.
set -e

gold=$1
gate=$2
ports=$3
work=${4:-${TMPDIR:-/tmp}/netlist_equiv.$$}
if [ ! -f "$gold" ] || [ ! -f "$gate" ] || [ ! -f "$ports" ]; then
  echo "netlist_equiv: usage: $0 GOLD.v GATE.v PORTS.sv [WORK_DIR]"
  exit 2
fi
mkdir -p "$work/lib"

# typical-corner cell functions, unpacked outside the repository
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_* \
           "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_* \
           "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*; do
  case $lib in
    *SRAM*|*FAKE*) continue ;;
    *.gz) zcat "$lib" > "$work/lib/$(basename "$lib" .gz)" ;;
    *) cp "$lib" "$work/lib/" ;;
  esac
done

# the clock gate as its enable function, the same on both sides
cat > "$work/icg.v" <<'EOF'
module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF

# Registers that synthesis named itself take the name of their output net,
# so that they can be matched. A net name that differs leaves them unmatched
# and the check fails.
for side in gold gate; do
  eval source=\$$side
  awk '
    /^  DFF[A-Za-z0-9_]+ _[0-9]+_ \($/ { pending = $0; next }
    pending != "" {
      block = block $0 "\n"
      if ($0 ~ /\.QN?\(/) { net = $0; sub(/.*\.QN?\(/, "", net); sub(/\).*/, "", net) }
      if ($0 ~ /^  \);$/) {
        split(pending, part, " ")
        printf "  %s \\flop_%s  (\n%s", part[1], net, block
        pending = ""; block = ""
      }
      next
    }
    { print }
  ' "$source" > "$work/$side.v"
done

cat > "$work/cut.ys" <<EOF
read_liberty -ignore_miss_func -ignore_buses $work/lib/*.lib
read_verilog -overwrite $work/icg.v
read_verilog -sv -lib $ports
read_verilog $work/gold.v
rename fec_top gold
read_verilog $work/gate.v
rename fec_top gate
rename -hide gold/c:_*_ gate/c:_*_ gold/w:_*_ gate/w:_*_
flatten -noscopeinfo gold gate
opt_clean gold gate
expose -dff -shared -evert -evert-dff gold gate
techmap gold gate
opt_clean gold gate
design -save both
hierarchy -top gold
write_blif $work/gold.blif
design -load both
hierarchy -top gate
write_blif $work/gate.blif
EOF
yosys -q -l "$work/cut.log" "$work/cut.ys" > /dev/null

# no register may be left uncut
if grep -q '^\.latch' "$work/gold.blif" "$work/gate.blif"; then
  echo "netlist_equiv: FAIL, registers without a match:"
  grep -h '^\.latch' "$work/gold.blif" "$work/gate.blif" | head -5
  exit 1
fi

yosys-abc -c "cec -T 600 $work/gold.blif $work/gate.blif" > "$work/cec.log" 2>&1 || true
grep -v -e '^INPUT' -e '^Input pattern' "$work/cec.log" | cut -c1-200
if grep -q '^Networks are equivalent' "$work/cec.log"; then
  echo "netlist_equiv: PASS"
  exit 0
fi
echo "netlist_equiv: FAIL"
exit 1
