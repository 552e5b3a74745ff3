# Sign-off configuration of level pfc at the 1.1 GHz grade: clk_core at 909 ps, the same layout
include = ["signoff/pfc_fast.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "design_fast.json"

# About 80,000 cells with 14 macros flat: every tool gets three times its usual time.
patience = 3

# The layout comes from the flow's build folder, or from another run's with -D layout=FOLDER
[vars]
layout = "build/pfc"

[files]
synth = "$layout/synth/pfc.v"
odb = "$layout/final/pfc.odb"
gds = "$layout/final/pfc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_fast.sdc"]
