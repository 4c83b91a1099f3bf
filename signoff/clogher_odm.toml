# ----------------------------------------------------------------------
# clogher_odm.toml
# Sign-off configuration of the demodulator block
# ----------------------------------------------------------------------

include = "signoff/clogher_odm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/clogher_odm/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/clogher_odm/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/clogher_odm/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clogher_odm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clogher_odm.shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
