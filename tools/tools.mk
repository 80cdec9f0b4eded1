# Tool commands

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF    := gatesyn ref

# Place and route, with the OpenROAD command set
PNR          := laypnr
# The router's own per-net layer command holds the clock trunks to met3 and met4.
export ROUTE_HOOK := tools/hooks/route_clock_trunks.tcl

# Four-state simulation
SIM4         := poppy sim

# Equivalence
EQUIV        := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Version lines for the run records
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version
