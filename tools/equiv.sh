#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=nr_demosaic
netlist=${1:-build/synth/$top.v}
hints=${HINTS:-build/synth/stages}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL_S:-3600}
SYNTH_REF=${SYNTH_REF:-gatesyn ref}
EQUIV=${EQUIV:-eqcheck}

fail() {
    echo "equiv: FAIL: $*" >&2
    exit 1
}

test -f "$netlist" || fail "no netlist at $netlist"
test -d "$hints" || fail "no synthesis stages at $hints"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

# Pick the libraries
kit=${KIT_DIR:-build/kit}
cell_lib=$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
test -f "$cell_lib" || cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
test -f "$sram_lib" || sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Lay out the work folder
# The checker refuses paths through a symbolic link (build is one) and inputs in its own folder, so it runs in
# the real folder with every input one level below.
mkdir -p build/equiv
work=$(realpath build/equiv)
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cp "$cell_lib" "$work/in/cells.lib"
cp "$sram_lib" "$work/in/sram.lib"
cp -r "$hints" "$work/in/stages"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "equiv: netlist $netlist"

# Write the reference without the scan outputs
echo "equiv: writing the reference from the RTL"
$SYNTH_REF --top $top --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; fail "the reference could not be written"; }
test -f "$work/in/ref.v.boxes" || fail "the reference has no box list"
if grep -qE '^stop ' "$work/in/findings.txt"; then
    grep -E '^stop ' "$work/in/findings.txt" >&2
    fail "the reference was refused"
fi

# Report unknown values of the RTL
# They come from the default arms of enabled registers, so they stay free and the netlist must agree whatever
# they hold.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/equiv: finding /' || true

# Copy the netlist without the scan outputs
# scan_out becomes an inner wire, so its drivers stay and only the comparison at the port goes.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+nr_demosaic\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("equiv: no module nr_demosaic in the netlist")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[7:0\]\s+)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("equiv: the scan_out declaration was not found once")
open(sys.argv[2], "w").write(text)
EOF

# Write the job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Prove
echo "equiv: proving, at most $wall s on $threads threads"
status=0
(cd "$work" && $EQUIV --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 20 "$work/run.log"
case $status in
    0) echo "equiv: PASS, $netlist equals the RTL" ;;
    1) fail "not equivalent (see $work/run.log and $work/report.json)" ;;
    2) fail "no answer within the budget (see $work/run.log)" ;;
    *) fail "the checker stopped with exit $status (see $work/run.log)" ;;
esac
