#!/usr/bin/env bash
# The threshold-voltage stage's check step at SS must fail on a bad copy of
# a top database: setup and the port registers' clock arrival each reported
# worse than on the input and over its limit, and the step's exit status
# not 0. On a routed top that passes, the input's own check passes.
# usage: tests/vt/negative.sh ODB SPEF
# SPEF may be 'placement', for a database timed on placement estimates.
set -uo pipefail
cd "$(dirname "$0")/../.."
odb=${1:?top database from the clock tree stage on}
spef=${2:?its extraction at SS, or placement}
out=build/vt_negative
rm -rf "$out"
mkdir -p "$out"
for path in "$odb" $([ "$spef" = placement ] || echo "$spef") build/fec_part/views/fec_part_ss.lib; do
  if [ ! -f "$path" ]; then
    echo "FAIL inputs: no $path"
    exit 1
  fi
done
common=(TOP_SDC=flow/sdc/fec_top.sdc TOP_REPORTS=$out TOP_PART_LIB=build/fec_part/views/fec_part_ss.lib
  TOP_CORNERS=ss TOP_SPEF=$spef)
env "${common[@]}" SIGNOFF_MODE=func TOP_IN="$odb" TOP_OUT=$out/bad.odb \
  openroad -exit -no_init -no_splash -threads 4 tests/vt/bad_copy.tcl > $out/bad_copy.log 2>&1
if [ ! -f $out/bad.odb ]; then
  echo "FAIL bad copy: not written (see $out/bad_copy.log)"
  exit 1
fi
for copy in good bad; do
  input=$odb
  [ $copy = bad ] && input=$out/bad.odb
  env "${common[@]}" VT_STEP=check TOP_IN="$input" TOP_OUT=$out/check_$copy.txt \
    openroad -exit -no_init -no_splash -threads 4 flow/fec_top/vt.tcl > $out/check_$copy.log 2>&1
  echo $? > $out/status_$copy
done
failed=0
if [ "$(cat $out/status_bad)" = 0 ]; then
  echo "FAIL check step: exit 0 on the bad copy"
  failed=1
fi
# the figures of each copy: setup in func at SS, port registers over
setup() { sed -n 's/^setup func ss \(-\?[0-9.]*\) ps$/\1/p' "$1"; }
over() { sed -n 's/^port skew ss: .*, \([0-9]*\) over 44.45 ps$/\1/p' "$1"; }
good_setup=$(setup $out/check_good.txt); bad_setup=$(setup $out/check_bad.txt)
good_over=$(over $out/check_good.txt); bad_over=$(over $out/check_bad.txt)
if [ -n "$bad_setup" ] && [ -n "$good_setup" ] && awk -v b="$bad_setup" -v g="$good_setup" 'BEGIN { exit !(b < 0 && b < g) }'; then
  echo "PASS setup: func at SS $bad_setup ps on the bad copy, $good_setup ps on the input"
else
  echo "FAIL setup: func at SS '$bad_setup' ps on the bad copy, '$good_setup' ps on the input"
  failed=1
fi
if [ -n "$bad_over" ] && [ -n "$good_over" ] && [ "$bad_over" -gt "$good_over" ]; then
  echo "PASS port skew: $bad_over port registers over 44.45 ps on the bad copy, $good_over on the input"
else
  echo "FAIL port skew: '$bad_over' port registers over on the bad copy, '$good_over' on the input"
  failed=1
fi
exit $failed
