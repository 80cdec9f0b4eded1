# Sign-off of version 1.3: the ERROR bit of STATUS, a metal-only change on the spare cells of version 1.2
# Design, bench and reference netlist are the patched copy that make status-error-source writes; the layout is
# the status-error stage's, on version 1.2's routed database. Everything else is as for version 1.2.
include = "signoff/nr_demosaic.limits.toml"
design = "build/eco/status_error/design.json"

# Large flat block with ten SRAMs
patience = 4

[files]
synth = "build/eco/status_error/synth/build/synth/nr_demosaic.v"
def = "build/eco/status_error/nr_demosaic.def"
gds = "build/eco/status_error/nr_demosaic.gds"

# Version 1.2's routed database, of which only met1 to met3 and their vias may change
[frozen]
start = "build/flow/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "A metal-only change on the spare cells: no cell is added, removed, moved or resized, fill and taps included, and via3 to met5 stay as in version 1.2, so that the clock trunk and reserved-track rules hold by construction and only the masks from mcon to via2 change"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Fabric reset, released on hclk and timed like the AHB inputs
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 10.0]

# Functional budgets kept in the shift mode
[[timing.port]]
name = ["pix_in_*"]
modes = ["shift"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["rgb_out_*"]
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports, 20 ns of the 50 ns shift period at the tester
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan ports in functional mode, idle but timed
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Line memory
# The run-time LEF copy carries ANTENNAGATEAREA on every input, which the kit's LEF lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/wmask0*", "*.u_sram/addr1*"]
reason = "The SRAM Liberty limits slew on its address and mask pins to 0.04 ns, the top of its own table, which no cell of the library can drive. These pins are held to the 0.75 ns limit of the SDC."

# Single-bit synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_settings.ack", "u_settings.reset_hold", "u_stream.frame_active", "u_stream.err_toggle"]
to = ["u_settings.u_req_sync.stage1", "u_ahb.u_ack_sync.stage1", "u_ahb.u_core_reset_sync.stage1", "u_ahb.u_frame_sync.stage1", "u_ahb.error_sync*.u_sync.stage1"]
reason = "Update request into clk, and acknowledge, core-in-reset level, frame-active level and one toggle per error bit into hclk, each through a two-flop sync_bit"

# Staging copy
[[crossing]]
scheme = "qualified"
from = ["u_ahb.staging_cfa", "u_ahb.staging_nr_enable", "u_ahb.staging_width", "u_ahb.staging_height", "u_ahb.noise_word*.value", "u_ahb.exp_word*.value"]
reason = "Staging registers are copied into the active settings only when the synchronized request enables the copy, and software cannot write them while the request is pending"

# Core and settings resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_ahb.fabric_ready"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset_sync synchronizer on clk. The settings reset, the OR of rst_n and the fabric-reset flag that hresetn clears, is asserted only while both resets are and is released through its own reset_sync on clk"

# Core reset in test mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "With test_mode high the reset synchronizers pass rst_n straight through, so the tester drives every core reset directly during scan"

# Scan added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched at layout. The RTL ties scan_out low and leaves scan_in unread."

# Activity for power
[power]
workload = "test=workload"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave treats NONSEQ and SEQ transfers alike, so only htrans[1] decides whether a transfer is taken."

# Hand-off views of the change, committed under views/status_error/ from make update-status-error-views
[[rebuilt]]
committed = "views/status_error/nr_demosaic.lef"
built = "build/eco/status_error/views/nr_demosaic.lef"

[[rebuilt]]
committed = "views/status_error/nr_demosaic_ss_100C_1v60.lib"
built = "build/eco/status_error/views/nr_demosaic_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/status_error/nr_demosaic_ff_n40C_1v95.lib"
built = "build/eco/status_error/views/nr_demosaic_ff_n40C_1v95.lib"

# Own targets of the change: a metal-only edit adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Planted faults of the spare listing after the change
[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_input_floating.py build/eco/status_error/nr_demosaic.def"
command = "make --no-print-directory check-status-error CHECK_ON="
says = "floats, on no net"
needs = ["build/eco/status_error/nr_demosaic.def", "build/eco/status_error/nr_demosaic_spares.csv",
         "build/eco/status_error/synth/build/synth/nr_demosaic.v", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "spare_used_left_tied"
build = "python3 tests/faults/spare_used_left_tied.py build/eco/status_error/nr_demosaic.def"
command = "make --no-print-directory check-status-error CHECK_ON="
says = "is used but still on its tie net"
needs = ["build/eco/status_error/nr_demosaic.def", "build/eco/status_error/nr_demosaic_spares.csv",
         "build/eco/status_error/synth/build/synth/nr_demosaic.v", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]
