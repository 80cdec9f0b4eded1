#!/bin/bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."
start=$SECONDS

fail() {
  echo "scan_shift_sim: FAIL: $*" >&2
  exit 1
}

cannot_run() {
  echo "scan_shift_sim: CANNOT RUN: $*" >&2
  exit 2
}

netlist=${1:-build/flow/place.v}
work=${SCAN_WORK:-build/scan}
seed=${SCAN_SEED:-1}
extra=${SCAN_EXTRA:-100}
verilator=${VERILATOR:-verilator}
build_limit=${SCAN_BUILD_TIMEOUT:-600}
run_limit=${SCAN_RUN_TIMEOUT:-120}
threads=4

# Check the inputs
[ -f "$netlist" ] || cannot_run "netlist $netlist does not exist"
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"
command -v "$verilator" > /dev/null || cannot_run "$verilator is not on PATH"
command -v python3 > /dev/null || cannot_run "python3 is not on PATH"
command -v timeout > /dev/null || cannot_run "timeout is not on PATH"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tb/scan_shift_tb.sv scripts/scan_chains.py; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
mkdir -p "$work"

# Copy the netlist and its stitching log
# Placement may rewrite both during a run, so every later step reads these copies.
cp "$netlist" "$work/netlist.v"
echo "scan_shift_sim: netlist $netlist ($(grep -c '^ *sky130_' "$work/netlist.v") cells)"
stitch_log=${SCAN_STITCH_LOG:-$(dirname "$netlist")/place.log}
rm -f "$work/stitch.log"
if [ -f "$stitch_log" ]; then
  cp "$stitch_log" "$work/stitch.log"
else
  echo "scan_shift_sim: no stitching log at $stitch_log, so the chains are only traced"
fi

# Trace the chains
# Chains 0 to 6 shift on clk and chain 7 on hclk, as the shift constraints number them.
trace_options=(--clocks clk,clk,clk,clk,clk,clk,clk,hclk --list "$work/chains.txt" --plusargs "$work/plusargs.txt")
[ ! -f "$work/stitch.log" ] || trace_options+=(--stitch-log "$work/stitch.log")
rm -f "$work/plusargs.txt"
status=0
python3 scripts/scan_chains.py "$work/netlist.v" "${trace_options[@]}" > "$work/chains.log" 2>&1 || status=$?
cat "$work/chains.log"
case $status in
  0) ;;
  1) fail "the chains do not trace cleanly (list in $work/chains.log)" ;;
  *) cannot_run "the chain tracer could not read its inputs and exited with $status" ;;
esac
[ -s "$work/plusargs.txt" ] || cannot_run "the chain tracer wrote no chain lengths"

# Copy the SRAM model with its access trace off
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram_model.v" || cannot_run "could not turn off the SRAM model's trace"

# Build the simulation
# The kit's cell models leave out their unit delay here, since the simulator ignores
# delays on primitive instances. It settles the gated clocks before any flop takes
# its input, so a zero-delay shift does not race. The C++ is built without
# optimization, which cuts its compile from about five minutes to half a minute.
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_model.v" "$work/netlist.v" tb/scan_shift_tb.sv)
build_options=(--binary --timing -j "$threads" --build-jobs "$threads" -fno-dfg
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY
  -DFUNCTIONAL -DUNIT_DELAY=
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  --top-module scan_shift_tb -Mdir "$work/obj")
binary="$work/obj/Vscan_shift_tb"
digest=$( { sha256sum "${sources[@]}"; echo "${build_options[*]}"; "$verilator" --version; } | sha256sum | cut -c1-64)
if [ -x "$binary" ] && [ -f "$work/build.sha" ] && [ "$(cat "$work/build.sha")" = "$digest" ]; then
  echo "scan_shift_sim: reusing the build in $work/obj (same inputs)"
else
  echo "scan_shift_sim: building with $verilator on $threads threads (log: $work/build.log)"
  rm -rf "$work/obj" "$work/build.sha"
  status=0
  timeout "$build_limit" "$verilator" "${build_options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || cannot_run "the build timed out after $build_limit s"
  if [ "$status" -ne 0 ]; then
    grep -m 10 '%Error' "$work/build.log" >&2 || tail -n 20 "$work/build.log" >&2
    cannot_run "the build exited with $status (log: $work/build.log)"
  fi
  [ -x "$binary" ] || cannot_run "the build wrote no $binary"
  echo "$digest" > "$work/build.sha"
  echo "scan_shift_sim: built in $((SECONDS - start)) s"
fi

# Shift every chain
# Flops start from random values, so only the pattern can make the output match.
echo "scan_shift_sim: shifting with seed $seed and $extra extra cycles"
read -r -a plusargs < "$work/plusargs.txt"
status=0
timeout "$run_limit" "$binary" "${plusargs[@]}" "+seed=$seed" "+extra=$extra" \
  +verilator+rand+reset+2 "+verilator+seed+$seed" > "$work/run.log" 2>&1 || status=$?
grep '^SCAN' "$work/run.log" || true

# Judge the run
[ "$status" -ne 124 ] || cannot_run "the simulation timed out after $run_limit s"
chains=$(tr ' ' '\n' < "$work/plusargs.txt" | grep -c '^+length')
passed=$(grep -c '^SCAN chain .* PASS$' "$work/run.log" || true)
summary=$(grep '^SCAN SUMMARY' "$work/run.log" || true)
[ -n "$summary" ] || cannot_run "the simulation exited with $status and printed no summary (log: $work/run.log)"
grep -o 'chains of .*' "$work/chains.log" | sed 's/^/scan_shift_sim: /' || true
grep -o '[0-9]* chains end on a synchronizer.*' "$work/chains.log" | sed 's/^/scan_shift_sim: /' || true
echo "scan_shift_sim: $((SECONDS - start)) s in all"
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ] || [ "$summary" != "SCAN SUMMARY $chains passed, 0 failed" ]; then
  echo "scan_shift_sim: $passed passed, $((chains - passed)) failed"
  fail "$((chains - passed)) of $chains chains do not shift (log: $work/run.log)"
fi
echo "scan_shift_sim: $chains passed, 0 failed"
