include = ["signoff/qmv.limits.toml", "signoff/qmv_bumps.toml", "signoff/qmv_common.toml"]
design = "build/qmv-fix/design.json"
patience = 4

# The patched copy is the second revision's with eco/fix_*.patch on top, made by make
# fix-src. The revision's netlist, layout and frozen table come with its metal-only ECO.
