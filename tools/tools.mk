# Tool commands

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF    := gatesyn ref

# Place and route, with the OpenROAD command set
PNR          := laypnr

# Four-state simulation
SIM4         := poppy sim

# Equivalence
EQUIV        := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Version lines for the run records
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version
