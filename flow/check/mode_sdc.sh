#!/usr/bin/env bash
# usage: flow/check/mode_sdc.sh [--plain] TOP_ODB PART_SS_LIB
# Each of the flow's mode orders is read in one session, and the
# constraints after each mode must equal those of a fresh session of that
# mode alone, before and after the clock tree. With --plain the session
# reads each mode by read_sdc alone, which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

plain=0
if [ "${1:-}" = --plain ]; then
  plain=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--plain] TOP_ODB PART_SS_LIB"
  exit 2
fi
odb=$1
part_lib=$2
for file in "$odb" "$part_lib" flow/sdc/fec_top.sdc; do
  [ -s "$file" ] || { echo "MODE CHECK FAIL: missing input $file"; exit 1; }
done
command -v openroad > /dev/null || { echo "MODE CHECK FAIL: no openroad on PATH"; exit 1; }

out=build/mode_sdc/$([ $plain = 1 ] && echo plain || echo read_mode)
rm -rf "$out"
sequences=("flow func flow func capture shift" "func shift" "flow capture shift")
modes=(flow func capture shift)

# the sessions eight at a time, one thread each
session() {
  local folder=$1
  shift
  mkdir -p "$folder"
  env TOP_IN="$odb" TOP_SDC=flow/sdc/fec_top.sdc TOP_PART_LIB="$part_lib" TOP_REPORTS="$folder" \
    MODE_OUT="$folder" "$@" openroad -exit -no_init -no_splash -threads 1 flow/check/mode_sdc.tcl \
    > "$folder/session.log" 2>&1
  echo $? > "$folder/status"
}
folders=()
for tree in 0 1; do
  for mode in "${modes[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 8 ]; do wait -n; done
    folders+=("$out/tree$tree/fresh_$mode")
    session "${folders[-1]}" MODE_SEQUENCE=$mode MODE_TREE=$tree &
  done
  for index in "${!sequences[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 8 ]; do wait -n; done
    folders+=("$out/tree$tree/sequence_$index")
    session "${folders[-1]}" MODE_SEQUENCE="${sequences[$index]}" MODE_TREE=$tree MODE_PLAIN=$plain &
  done
done
wait
crashed=0
for folder in "${folders[@]}"; do
  if [ "$(cat "$folder/status" 2>/dev/null)" != 0 ]; then
    echo "session failed: $folder/session.log"
    tail -n 5 "$folder/session.log"
    crashed=1
  fi
done
[ $crashed = 0 ] || { echo "MODE CHECK FAIL: a session failed"; exit 1; }

# one line per command, in order of text
normal() {
  sed -e ':a' -e '/\\$/N; s/\\\n */ /; ta' "$1" | grep -v '^#' | grep -v '^ *$' | sort
}

failed=0
compared=0
for tree in 0 1; do
  for index in "${!sequences[@]}"; do
    folder=$out/tree$tree/sequence_$index
    for file in "$folder"/[0-9][0-9]_*.sdc; do
      mode=${file##*_}
      mode=${mode%.sdc}
      reference=$out/tree$tree/fresh_$mode/00_$mode.sdc
      [ -s "$reference" ] && [ -s "$file" ] || { echo "MODE CHECK FAIL: missing $reference or $file"; exit 1; }
      compared=$((compared + 1))
      if ! diff <(normal "$reference") <(normal "$file") > "$file.diff"; then
        echo "differs: tree $tree, order '${sequences[$index]}', $(basename "$file" .sdc): $(grep -c '^[<>]' "$file.diff") lines"
        head -n 6 "$file.diff" | cut -c 1-160
        failed=1
      fi
    done
  done
done
[ $compared -gt 0 ] || { echo "MODE CHECK FAIL: nothing compared"; exit 1; }
if [ $failed = 1 ]; then
  echo "MODE CHECK FAIL: a mode's constraints differ from a fresh reading ($compared compared)"
  exit 1
fi
echo "MODE CHECK PASS: $compared mode readings in ${#sequences[@]} orders equal a fresh reading, before and after the tree"
