include = "signoff/vdcm_edec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vdcm_edec/synth/vdcm_edec.v"
def = "build/vdcm_edec/final/vdcm_edec.def"
gds = "build/vdcm_edec/final/vdcm_edec.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vdcm_edec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdcm_edec_shift.sdc"]
