#!/usr/bin/env bash
# Read-back of one mode at one corner

set -uo pipefail
mode=$1
corner=$2
out=$3
export READBACK_MODE=$mode READBACK_CORNER=$corner READBACK_OUT=$out
rm -rf "$out"
mkdir -p "$out"

# Run one session of the layout tool, and show the end of its log if it stops
session() {
  local name=$1 script=$2
  shift 2
  echo "Running $name" >&2
  if ! env "$@" $PNR -log "$out/$name.log" "$script" > /dev/null; then
    tail -n 5 "$out/$name.log" >&2
    return 1
  fi
}

# Hold the hand-off constraints to the mode's own on the netlist
status=0
if session constraints_own tests/readback_sdc.tcl READBACK_SDC=own; then
  session constraints_view tests/readback_sdc.tcl READBACK_SDC=view || status=1
else
  status=1
fi
echo "Constraints of the $mode mode at the $corner corner, own against hand-off:"
cat "$out/sdc_result.txt" 2>/dev/null || { echo "no result: the constraints check did not run"; status=1; }

# Hold the model in its wrapper to the block's own timing
if session block tests/readback_block.tcl; then
  session model tests/readback.tcl || status=1
else
  status=1
fi
echo "Model of the $mode mode at the $corner corner, block against model:"
grep -E "^(PASS|FAIL) " "$out/model.log" 2>/dev/null
cat "$out/result.txt" 2>/dev/null || { echo "no result: the model check did not run"; status=1; }
exit $status
