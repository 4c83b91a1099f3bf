# ----------------------------------------------------------------------
# clogher_odm_a1.toml
# Sign-off configuration of revision A1
# ----------------------------------------------------------------------

include = "signoff/clogher_odm_a1.limits.toml"
design  = "build/a1/design.json"
patience = 4

[files]
synth = "build/a1/synth/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/clogher_odm/a1/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/clogher_odm/a1/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/clogher_odm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clogher_odm.shift.sdc"]
