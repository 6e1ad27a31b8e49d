yosys -import

# DELTA SYNTHESIS
# The second revision's delta (eco/merge_delta.sv) is mapped alone, with the
# libraries of the base's synthesis. The mapping aims at the fewest cells: the
# ECO stage sizes and swaps thresholds on the placed cells, at their loads.
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach lib $logic_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_verilog -sv $::env(DELTA_SOURCE)
hierarchy -check -top qmv_merge_delta
yosys proc
flatten
opt -full
wreduce
opt_clean
techmap
opt -fast -full

set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern $::env(DELTA_DONT_USE) {
  lappend abc_dont_use -dont_use $pattern
}
abc -script $::env(DELTA_ABC_SCRIPT) {*}$abc_libs {*}$abc_dont_use -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge
check -assert -mapped
tee -q -o $build/merge_delta_area.txt stat {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $build/merge_delta.v
