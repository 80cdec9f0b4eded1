# Tool commands

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF    := gatesyn ref

# Place and route, with the OpenROAD command set
PNR          := laypnr
# The router's own per-net layer command holds the clock trunks to met3 and met4 and the SRAM tie nets to met1 to met3.
export ROUTE_HOOK := tools/hooks/route_layers.tcl
# The router's own repair of routed layouts and mending of markers serve the ECO stage.
export ECO_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Four-state simulation
SIM4         := poppy sim

# Equivalence
EQUIV        := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Version lines for the run records
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version
