# Sign-off configuration of level pfc at the specification's 1.0 GHz grade
include = ["signoff/pfc.limits.toml", "signoff/coverage.toml", "signoff/implementation.toml"]
design = "design.json"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
