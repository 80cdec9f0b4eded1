#!/bin/bash
# Fabric-side error crossing bench

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ahb_slave_crossing: FAIL: $*" >&2
  exit 1
}

# Check the inputs
[ -n "${SIM4:-}" ] || fail "SIM4 is not set (the four-state simulator command, see tools/tools.mk)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
rtl="rtl/ahb_slave.v rtl/sync_bit.v rtl/clock_gate.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/ahb_slave_crossing_tb.sv $rtl; do
  [ -f "$file" ] || fail "$file is missing"
done

# Simulate
work=build/crossing
mkdir -p "$work"
echo "ahb_slave_crossing: simulating with $SIM4"
status=0
# shellcheck disable=SC2086
$SIM4 tb/ahb_slave_crossing_tb.sv $rtl \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
  --top ahb_slave_crossing_tb > "$work/ahb_slave_crossing.log" 2>&1 || status=$?
grep -E '^(ahb_slave_crossing|CROSSING)' "$work/ahb_slave_crossing.log" || true

# Judge the run
[ "$status" -eq 0 ] || fail "the simulator exited with $status (log: $work/ahb_slave_crossing.log)"
grep -q '^CROSSING PASS' "$work/ahb_slave_crossing.log" || fail "no CROSSING PASS line (log: $work/ahb_slave_crossing.log)"
echo "ahb_slave_crossing: PASS"
