#!/usr/bin/env bash
# usage: flow/check/ir_negative.sh PART_RUN TOP_RUN TOP_DEF PART_LEF
# The flat drop check must fail on a copy of the top run in which one
# terminal of VDD sits 30 mV low.
set -uo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 4 ] || { echo "usage: $0 PART_RUN TOP_RUN TOP_DEF PART_LEF"; exit 2; }
bad=build/ir/negative/top
rm -rf build/ir/negative
mkdir -p $bad/ir
cp "$2"/ir/VSS.voltage.csv "$2"/ir/VDD.log $bad/ir/ || { echo "IR NEGATIVE FAIL: no top run in $2"; exit 1; }
awk -F, 'NR == 2 {$6 = $6 - 0.030} {print}' OFS=, "$2"/ir/VDD.voltage.csv > $bad/ir/VDD.voltage.csv
python3 flow/check/ir_table.py "$1" $bad "$3" "$4" build/ir/negative/out > build/ir/negative/log 2>&1
if [ $? -ne 0 ] && grep -q "^IR FAIL: VDD" build/ir/negative/log; then
  echo "IR NEGATIVE PASS: the bad copy fails"
else
  echo "IR NEGATIVE FAIL: the bad copy was not caught"
  exit 1
fi
