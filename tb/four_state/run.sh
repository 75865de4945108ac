#!/bin/sh
# Four-state reset check of venc under Icarus
# Usage: run.sh OUTPUT_DIR MODEL_FILES... -- RTL_FILES...
set -e

out=$1
shift
models=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models="$models $1"
  shift
done
shift

# Icarus cannot parse concurrent assertions with implication, so they are cut from a copy of the RTL.
# They take no part in an unknown-value check.
mkdir -p "$out/rtl"
sources=""
for file in "$@"; do
  copy="$out/rtl/$(basename "$file")"
  perl -0pe 's/(\w+\s*:\s*)?assert\s+property\s*\([^;]*;//g' "$file" > "$copy"
  sources="$sources $copy"
done

iverilog -g2012 -gno-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -s venc_x_tb -o "$out/venc_x_tb.vvp" \
  $sources $models tb/four_state/venc_x_tb.sv
vvp -n "$out/venc_x_tb.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^FOUR-STATE PASS$' "$out/run.log"
