# MODES OF THE 1.125 GHZ PART
# The base and its revisions; the 1.2 GHz grade has its own constraints (signoff/qmv-1200.toml).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
