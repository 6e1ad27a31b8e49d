include = ["signoff/qmv.limits.toml", "signoff/qmv_bumps.toml", "signoff/qmv_common.toml", "signoff/qmv_modes.toml"]
design = "build/qmv-merge/design.json"
patience = 4

# The patched RTL is copied and patched by make merge-src, synthesized by make
# merge-synth, and imported into the routed base by make merge-eco as a delta. The
# revision's netlist is the one that make merge-eco writes after the delta import and
# before any sizing (build/qmv-merge/1_eco.v): its own proof shows it equal to the
# patched synthesis at every sink, rtl proves it against the patched RTL, and equiv
# proves the layout against it.
[files]
synth = "build/qmv-merge/1_eco.v"
odb = "build/qmv-merge/8_final.odb"
gds = "build/qmv-merge/8_final.gds"

# FROZEN
[frozen]
start = "build/qmv/8_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_engine.rq_same_tags*", "u_engine.rq_pair_carry*"]
reason = "the merge flag and the pair's carry flag are the revision's two new flops, hung on existing clk_core leaf nets, so they are the clock tree's only new sinks"

# TARGETS OF THE SECOND REVISION
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "eco_flops"
value = "registers - 6994"
min = 1
max = 2

# Gates are every new cell that is not a flop, buffers and inverters included.
[[goal]]
figure = "eco_gates"
value = "cells_added - registers + 6994"
max = 149
