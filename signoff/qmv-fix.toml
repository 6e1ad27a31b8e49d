include = ["signoff/qmv.limits.toml", "signoff/qmv_bumps.toml", "signoff/qmv_common.toml", "signoff/qmv_modes.toml"]
design = "build/qmv-fix/design.json"
patience = 4

# The patched copy is the second revision's with eco/fix_*.patch on top, made by make
# fix-src and synthesized by make fix-synth. make fix-eco puts the change onto spare
# cells of the second revision's final database and writes the revision's netlist
# before the route (build/qmv-fix/1_eco.v): its own proof shows it equal to the patched
# synthesis at every sink, rtl proves it against the patched RTL, and equiv proves the
# layout against it.
[files]
synth = "build/qmv-fix/1_eco.v"
odb = "build/qmv-fix/8_final.odb"
gds = "build/qmv-fix/8_final.gds"

# FROZEN
# A metal-only fix: every cell, fill included, stays where the second revision put it.
[frozen]
start = "build/qmv-merge/8_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# TARGETS OF THE THIRD REVISION
[[goal]]
figure = "fix_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
