# sapote-nfe sign-off configuration, flat top level
include = "signoff/sapote_nfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/sapote_nfe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/sapote_nfe/base/6_final.odb"
gds = "build/flow/results/sky130hd/sapote_nfe/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/sapote_nfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sapote_nfe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sapote_nfe_capture.sdc"]
