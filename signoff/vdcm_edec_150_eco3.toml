include = ["signoff/vdcm_edec_150.limits.toml", "signoff/vdcm_edec_150.power.toml"]
design = "build/eco/reset_crossing/src/design.json"
patience = 4

# release 1.5: release 1.4 with the core and link resets reaching the
# register file at a clk_cfg edge and a start request answered in every core
# state, an ECO on the routed release 1.4 layout. make rcx-sources writes the
# patched design file and constraints, and make rcx-layout the layout. the
# grade's supply feed points serve unchanged
[vars]
layout = "build/eco/reset_crossing/layout"

[files]
synth = "build/eco/reset_crossing/synth/vdcm_edec.v"
def = "$layout/vdcm_edec.def"
gds = "$layout/vdcm_edec.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's own technology LEF, whose TopVia1 rule keeps the Metal5 enclosure
# that the DRC deck asks for; the layout is made with it
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["build/eco/reset_crossing/src/constraints/vdcm_edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/reset_crossing/src/constraints/vdcm_edec_shift.sdc"]

# shift mode ports
# the functional ports only follow the shifting flops in shift, so they keep their functional budgets
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the tester drives and strobes the scan ports beside the register port at the same 25 MHz,
# so they take its 18 ns budget in shift. in func nothing reads them, and a nominal 1 ns keeps them timed
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10

# crossings
# release 1.1's
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.rd_gray", "u_link_fifo.wr_gray", "u_regs.pic_ack", "u_regs.start_req", "u_sequencer.busy", "u_sequencer.pic_req", "u_sequencer.start_ack", "u_error.err_req", "u_regs.err_ack"]
reason = "Gray pointers of the link FIFO, and the single-bit request and acknowledge levels of the start, picture and stream error handshakes and the busy level, which also opens the link FIFO, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_regs.u_sync_busy.sync_q1", "u_regs.u_sync_core_reset.sync_q1", "u_regs.u_sync_core_reset.sync_q2", "u_regs.u_sync_err_req.sync_q1", "u_regs.u_sync_err_req.sync_q2", "u_rst_core.sync_q1", "u_rst_core.sync_q2", "u_rst_link.sync_q1", "u_rst_link.sync_q2"]
reason = "the core reset is asserted asynchronously and released through the core and link reset synchronizers, since it also holds the link side of the link FIFO. in the config domain its assertion empties only the first stage of the BUSY synchronizer, whose one reader is the second stage, so the register file sees BUSY fall at a clk_cfg edge. it clears both stages of the core-up synchronizer at once, so that no START is acknowledged after the reset has begun; its readers are cfg_ack and start_req, and whichever sees the fall first, the write is either acknowledged as taken before the reset or waits for the end of the reset, and the request is withdrawn by the next clk_cfg edge. it clears both stages of the stream error request synchronizer with the request itself, which ends a handshake whose flag is not yet set; err_ack takes the config reset alone and follows the second stage one edge later, so the flag, set while the second stage is high and err_ack low, is never set again for a handshake whose flag was set, whichever of the two sees the fall first. the inputs of these synchronizers are low, or the constant 1 of core-up, when the reset is released"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_rst_cfg.sync_q1", "u_rst_cfg.sync_q2"]
reason = "the config reset is asserted asynchronously and released through its own reset synchronizer. its assertion clears the register file, whose start request, picture acknowledge and stream error acknowledge fall with it, and the first stages of the core's synchronizers of those three levels; the second stages take the core reset alone, so the core sees the config reset at a clk_core edge. the committed set has no reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_cfg.sync_q2"]
to = ["u_sync_pic_ack.sync_q1", "u_sync_start_req.sync_q1", "u_error.u_sync_err_ack.sync_q1"]
reason = "the synchronized config reset empties the first stage of the core's start, picture and stream error synchronizers, so that a level answered just before the reset is not passed on; their outputs follow at the next clk_core edge. the inputs of these stages are low when the reset is released"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_regs.u_sync_busy.sync_q1", "u_regs.u_sync_core_reset.sync_q1", "u_regs.u_sync_core_reset.sync_q2", "u_regs.u_sync_err_req.sync_q1", "u_regs.u_sync_err_req.sync_q2", "u_regs.u_sync_link_reset.sync_q1", "u_regs.u_sync_link_reset.sync_q2", "u_rst_core.sync_q1", "u_rst_core.sync_q2", "u_rst_link.sync_q1", "u_rst_link.sync_q2"]
reason = "the link reset is asserted asynchronously and released through the link and core reset synchronizers, since it also holds the core. in the config domain it clears the same flops as the core reset, with the same effect, and both stages of the link reset synchronizer, whose one reader is the LINK_RESET flag: the flag sets at the edge at which it sees the fall or at the next, and either edge gives the interface's outcome. the input of that synchronizer is the constant 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cm_picture_slices", "u_regs.cm_slice_blocks", "u_regs.cm_fill_target"]
reason = "the committed set is held still from the core's picture request to the end of the acknowledge, no reset clears it, and the core copies it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.g_entry[*].word"]
reason = "link FIFO entries are read only once the synchronized Gray write pointer shows them written, and are not written again until the synchronized read pointer has passed them"

# structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 15; the register port is 32 bits wide as the interface specifies"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; in the RTL scan_out is tied low and scan_in is unread"

# frozen release 1.4 layout
# the start is the release 1.4 DEF. every start cell other than the filler is
# fixed through the ECO, and the two that it removes are listed
[frozen]
start = "build/eco/config_reset/layout/vdcm_edec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_54084_", "_54085_"]
reason = "the ECO removes the inverter and the OAI gate of the start acknowledge's idle-state logic, whose one load was the acknowledge's D pin. it removes the filler cells to free sites for its new cells and fills the layout again after routing; the check leaves filler cells out of its counts"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2

# the budget: a tie cell for the BUSY synchronizer's second stage, which
# loses its reset, and up to five repeater or hold cells from repair
[[goal]]
figure = "cells_added"
max = 6

# power at the workload's activity, at the power check's corner
[[goal]]
figure = "macro_power_mw"
max = 8

[[goal]]
figure = "power_mw"
max = 52

# planted faults
# release 1.4's faults on the ECO layout and sources, and two of the ECO's
# own: release 1.4's start acknowledge, which the START test must fail, and
# release 1.4's register file, which the stream error test must fail
[[fault]]
name = "trunk_on_metal3"
build = "python3 tests/faults/trunk_on_metal3.py build/eco/reset_crossing/layout/vdcm_edec.def"
command = "python3 checks/clock_trunks.py build/eco/reset_crossing/layout/vdcm_edec.def"
says = "by layer Metal3 1"
release = true

[[fault]]
name = "padding_neighbour"
build = "python3 tests/faults/padding_neighbour.py build/eco/reset_crossing/layout/vdcm_edec.def"
command = "python3 checks/padding.py build/eco/reset_crossing/layout/vdcm_edec.def"
says = "no free site on the right"
release = true

[[fault]]
name = "reserved_track_wire"
build = "python3 tests/faults/reserved_track_wire.py build/eco/reset_crossing/layout/vdcm_edec.def"
command = "python3 checks/reserved_tracks.py build/eco/reset_crossing/layout/vdcm_edec.def"
says = "near the reserved track"
release = true

[[fault]]
name = "weak_clock_buffer"
build = "make --no-print-directory -f tests/faults/faults.mk weak-clock-buffer FAULT_DB=build/eco/reset_crossing/layout/vdcm_edec.odb"
command = "make --no-print-directory rcx-clock-skew"
says = "over the limit"
needs = ["build/eco/reset_crossing/layout/vdcm_edec.odb"]
release = true

[[fault]]
name = "scan_swapped"
build = "python3 tests/faults/scan_swapped.py build/eco/reset_crossing/layout/vdcm_edec_final.v"
command = "make --no-print-directory rcx-scan-shift"
says = "SCAN TRACE FAIL"
needs = ["build/eco/reset_crossing/layout/vdcm_edec_final.v"]
release = true

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/eco/reset_crossing/layout/vdcm_edec_final.v"
command = "make --no-print-directory rcx-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/reset_crossing/layout/vdcm_edec_final.v"]
release = true

[[fault]]
name = "crossing_old_period"
build = "python3 tests/faults/crossing_old_period.py build/eco/reset_crossing/src/constraints/vdcm_edec_crossings.sdc"
command = "make --no-print-directory rcx-crossing-bounds"
says = "is bounded at 8.695 ns"
needs = ["build/eco/reset_crossing/layout/vdcm_edec_final.v"]
release = true

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/pin_moved.py build/eco/reset_crossing/layout/vdcm_edec.def"
command = "python3 checks/pins.py build/eco/reset_crossing/layout/vdcm_edec.def build/grade150/views/vdcm_edec.lef"
says = "pin out_valid:"
needs = ["build/grade150/views/vdcm_edec.lef"]
release = true

[[fault]]
name = "config_reset_to_core"
build = "cp build/eco/read_on_demand/src/rtl/vdcm_edec.sv build/eco/read_on_demand/src/rtl/error_request.sv build/eco/read_on_demand/src/rtl/reg_port.sv build/eco/reset_crossing/src/rtl/"
command = "make --no-print-directory -o build/eco/reset_crossing/src/design.json rcx-config-reset-test"
says = "RESET SWEEP FAIL"
needs = ["build/eco/reset_crossing/src/rtl/vdcm_edec.sv", "build/eco/reset_crossing/src/rtl/error_request.sv", "build/eco/reset_crossing/src/rtl/reg_port.sv"]
release = true

[[fault]]
name = "start_ack_idle_only"
build = "cp build/eco/config_reset/src/rtl/block_sequencer.sv build/eco/reset_crossing/src/rtl/"
command = "make --no-print-directory -o build/eco/reset_crossing/src/design.json rcx-start-test"
says = "START TEST FAIL"
needs = ["build/eco/reset_crossing/src/rtl/block_sequencer.sv"]
release = true

[[fault]]
name = "error_request_cleared_by_core_reset"
build = "cp build/eco/config_reset/src/rtl/reg_port.sv build/eco/reset_crossing/src/rtl/"
command = "make --no-print-directory -o build/eco/reset_crossing/src/design.json rcx-error-test"
says = "ERROR TEST FAIL"
needs = ["build/eco/reset_crossing/src/rtl/reg_port.sv"]
release = true
