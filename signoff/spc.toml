include = "signoff/spc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/results/ihp-sg13g2/spc_top/base/1_synth.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/spc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/spc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/spc_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
