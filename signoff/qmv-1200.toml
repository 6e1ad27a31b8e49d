include = ["signoff/qmv-1200.limits.toml", "signoff/qmv_bumps.toml", "signoff/qmv_common.toml"]
design = "grades/qmv-1200/design.json"
patience = 4

# The 1.2 GHz grade of the base revision: the base's RTL, floorplan, pins, SRAM places,
# spare clusters and power grid, built by the base's stages with the grade's constraints
# (make grade-signoff, flow/grade.mk).
[files]
synth = "build/qmv-1200/1_synth.v"
odb = "build/qmv-1200/8_final.odb"
gds = "build/qmv-1200/8_final.gds"

# MODES
# The base's constraints with clk_core at 833 ps, written by flow/grade.py.
[[mode]]
name = "func"
sdc = ["grades/qmv-1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grades/qmv-1200/shift.sdc"]

# THE BASE'S PLACE ON THE CHIP
# The grade drops into the base's place, so its pins, their order along each edge, and its
# die and core are the base's final database's.
[frozen]
start = "build/qmv/8_final.odb"
keep = ["pins", "pin_order", "outline"]
