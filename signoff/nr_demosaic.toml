# nr_demosaic sign-off
include = "signoff/nr_demosaic.limits.toml"
design = "design.json"

# Large flat block with ten SRAMs
patience = 4

[files]
synth = "build/synth/nr_demosaic.v"
def = "build/flow/eco.def"
gds = "build/flow/nr_demosaic_eco.gds"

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

# Activity for power, and the feed points of the static IR drop
# met5 is the top layer, so the chip reaches each met5 strap only at its end squares on the west and east
# edges (x 0 to 1.6 and 2,505.86 to 2,507.46 um). The drop is judged with each rail fed there alone, at the
# centre of each end square of its nine straps (flow/pdn.tcl), not over the straps' whole length.
[power]
workload = "test=workload"
sources.vccd1 = [
    ["met5", 0.8, 20.23],
    ["met5", 2506.66, 20.23],
    ["met5", 0.8, 692.07],
    ["met5", 2506.66, 692.07],
    ["met5", 0.8, 732.80],
    ["met5", 2506.66, 732.80],
    ["met5", 0.8, 772.80],
    ["met5", 2506.66, 772.80],
    ["met5", 0.8, 812.80],
    ["met5", 2506.66, 812.80],
    ["met5", 0.8, 852.80],
    ["met5", 2506.66, 852.80],
    ["met5", 0.8, 892.80],
    ["met5", 2506.66, 892.80],
    ["met5", 0.8, 958.63],
    ["met5", 2506.66, 958.63],
    ["met5", 0.8, 1630.47],
    ["met5", 2506.66, 1630.47],
]
sources.vssd1 = [
    ["met5", 0.8, 16.83],
    ["met5", 2506.66, 16.83],
    ["met5", 0.8, 695.47],
    ["met5", 2506.66, 695.47],
    ["met5", 0.8, 752.80],
    ["met5", 2506.66, 752.80],
    ["met5", 0.8, 792.80],
    ["met5", 2506.66, 792.80],
    ["met5", 0.8, 832.80],
    ["met5", 2506.66, 832.80],
    ["met5", 0.8, 872.80],
    ["met5", 2506.66, 872.80],
    ["met5", 0.8, 912.80],
    ["met5", 2506.66, 912.80],
    ["met5", 0.8, 955.23],
    ["met5", 2506.66, 955.23],
    ["met5", 0.8, 1633.87],
    ["met5", 2506.66, 1633.87],
]

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave treats NONSEQ and SEQ transfers alike, so only htrans[1] decides whether a transfer is taken."

# Hand-off views, committed under views/ from make update-views
[[rebuilt]]
committed = "views/nr_demosaic.lef"
built = "build/views/nr_demosaic.lef"

[[rebuilt]]
committed = "views/nr_demosaic_ss_100C_1v60.lib"
built = "build/views/nr_demosaic_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/nr_demosaic_ff_n40C_1v95.lib"
built = "build/views/nr_demosaic_ff_n40C_1v95.lib"

# Planted faults of the project's checks
# Each build damages a copy of one built file, and CHECK_ON= or PLACE_ON= keeps the make target from rebuilding it.
[[fault]]
name = "clock_trunk_on_met2"
build = "python3 tests/faults/clock_trunk_on_met2.py"
command = "make --no-print-directory rules-report CHECK_ON="
says = "RULE 1 clock trunks on met3 and met4: 2 violations"
needs = ["build/flow/eco.def", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "padding_taken"
build = "python3 tests/faults/padding_taken.py"
command = "make --no-print-directory rules-report CHECK_ON="
says = "RULE 2 padding of pin-dense cells: 1 violations"
needs = ["build/flow/eco.def", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "reserved_track_wire"
build = "python3 tests/faults/reserved_track_wire.py"
command = "make --no-print-directory rules-report CHECK_ON="
says = "RULE 3 reserved met4 tracks: 1 violations"
needs = ["build/flow/eco.def", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "netlist_grown"
build = "python3 tests/faults/netlist_grown.py"
command = "make --no-print-directory check-floorplan PLACE_ON="
says = "check_floorplan: MISS utilization"
needs = ["build/synth/nr_demosaic.v", "build/flow/place.def", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/chain_unbalanced.py"
command = "make --no-print-directory check-floorplan PLACE_ON="
says = "check_floorplan: MISS chain balance"
needs = ["build/flow/place.def", "build/synth/nr_demosaic.v", "build/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[fault]]
name = "abstract_track_closed"
build = "python3 tests/faults/abstract_track_closed.py"
command = "make --no-print-directory check-views CHECK_ON="
says = "check_reserved_tracks: MISS track at x"
needs = ["build/views/nr_demosaic.v", "build/views/nr_demosaic.gds", "build/views/nr_demosaic_rcmax.spef",
         "build/views/nr_demosaic_rcmin.spef", "build/flow/eco.def"]

[[fault]]
name = "liberty_pin_dropped"
build = "python3 tests/faults/liberty_pin_dropped.py"
command = "make --no-print-directory check-views CHECK_ON="
says = "check_views: MISS build/views/nr_demosaic_ss_100C_1v60.lib: port"
needs = ["build/views/nr_demosaic.v", "build/views/nr_demosaic.gds", "build/views/nr_demosaic_rcmax.spef",
         "build/views/nr_demosaic_rcmin.spef", "build/flow/eco.def"]

[[fault]]
name = "clock_leaf_slowed"
build = "python3 tests/faults/clock_leaf_slowed.py"
command = "make --no-print-directory clock-report CHECK_ON="
says = "report_clock_tree: MISS insertion"
needs = ["build/flow/eco_slow.spef", "build/flow/eco.odb", "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]

[[fault]]
name = "reset_path_slowed"
build = "python3 tests/faults/reset_path_slowed.py"
command = "make --no-print-directory reset-spacing CHECK_ON="
says = "report_reset_spacing: MISS slow S1, rising rst_n against falling hresetn"
needs = ["build/flow/eco.odb", "build/flow/eco_slow.spef", "build/flow/eco_fast.spef",
         "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib", "build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib",
         "build/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", "build/kit/setRC.tcl"]

[[fault]]
name = "copy_sof_cleared_at_once"
build = "python3 tests/faults/copy_sof_cleared_at_once.py"
command = "make --no-print-directory reset-reach PLACE_ON= RESET_REACH_NETLIST=build/views/nr_demosaic.v"
says = "check_reset_reach: unlisted capture u_settings.ack"
needs = ["build/views/nr_demosaic.v", "build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
         "build/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]

# The simulator's build of the hand-off netlist takes most of two minutes.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "make --no-print-directory scan-sim PLACE_ON= SCAN_NETLIST=build/views/nr_demosaic.v SCAN_STITCH_LOG=build/flow/place.log"
says = "scan_shift_sim: FAIL"
needs = ["build/views/nr_demosaic.v"]
release = true

# Spare input left floating in the routed layout
[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/spare_input_floating.py"
command = "make --no-print-directory check-views CHECK_ON="
says = "floats, on no net"
needs = ["build/flow/eco.def", "build/kit/lef/sky130_fd_sc_hd_merged.lef", "build/synth/nr_demosaic.v",
         "build/views/nr_demosaic.v", "build/views/nr_demosaic.gds", "build/views/nr_demosaic_rcmax.spef",
         "build/views/nr_demosaic_rcmin.spef"]
