include = "signoff/vdcm_edec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vdcm_edec/synth/vdcm_edec.v"
def = "build/vdcm_edec/final/vdcm_edec.def"
gds = "build/vdcm_edec/final/vdcm_edec.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the kit's own technology LEF, whose TopVia1 rule keeps the Metal5 enclosure
# that the DRC deck asks for; the layout is made with it
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/vdcm_edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdcm_edec_shift.sdc"]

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
