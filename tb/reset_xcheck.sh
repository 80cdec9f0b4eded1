#!/bin/bash
# Reset check in four states

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "reset_xcheck: FAIL: $*" >&2
  exit 1
}

# Check the inputs
[ -n "${SIM4:-}" ] || fail "SIM4 is not set (the four-state simulator command, see tools/tools.mk)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" design.json tb/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"
for file in $rtl; do
  [ -f "$file" ] || fail "$file is missing"
done

# Copy the SRAM model with its access trace off
work=build/xcheck
mkdir -p "$work"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram_model.v" || fail "could not turn off the SRAM model's trace"

# Simulate
echo "reset_xcheck: simulating with $SIM4"
status=0
# shellcheck disable=SC2086
$SIM4 tb/reset_xcheck_tb.sv $rtl "$work/sram_model.v" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
  --top reset_xcheck_tb > "$work/reset_xcheck.log" 2>&1 || status=$?
grep -E '^(reset_xcheck|XCHECK)' "$work/reset_xcheck.log" || true

# Judge the run
[ "$status" -eq 0 ] || fail "the simulator exited with $status (log: $work/reset_xcheck.log)"
grep -q '^XCHECK PASS' "$work/reset_xcheck.log" || fail "no XCHECK PASS line (log: $work/reset_xcheck.log)"
echo "reset_xcheck: PASS"
