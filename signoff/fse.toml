include = "signoff/fse.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
