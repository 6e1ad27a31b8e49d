yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)

# LIBRARIES
# Every cell comes from the slow corner. The first Vt named gives the flops,
# clock gates, ties and buffers.
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
set primary [lindex $::env(SYNTH_VT) 0]
set tag [dict get {LVT L RVT R SLVT SL} $primary]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary}_SS_nldm_220123.lib

foreach lib [concat $logic_libs [list $flop_lib]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# RTL
read_slang --top qmv -G BANKS=$::env(BANKS) --ignore-assertions -j $::env(THREADS) {*}$::env(RTL_FILES)
hierarchy -check -top qmv

# KEPT REGISTERS
# t_in_range has no reset and, at full capacity, a constant data input, so
# opt_dff would fold it to 1, a value it takes only at its first load. The
# rtl check compares from any start state, so an init value keeps the
# register until the flops are named, and is then removed.
setattr -set init 1'b0 w:u_tx.t_in_range

# COARSE
# Synchronous resets stay in the data logic (opt -nosdff), so that a register
# with both a reset and an enable keeps one enable that includes the reset,
# which the clock gate then takes.
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt -nosdff
wreduce
peepopt
opt_clean
alumacc
opt -nosdff
memory -nomap
opt_clean

# FINE
# Adders take the platform's Kogge-Stone carry network in place of the ripple
# default. The platform's full-adder map is left out, because FAx1 and HAxp5
# are slow at SS.
opt -fast -full -nosdff
memory_map
opt -full -nosdff
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -nosdff
chformal -remove
opt_clean

# REGISTER NAMES
# Flops are named before the purge, while each net still carries the name of
# the register that drives it. The purge keeps the alphabetically first alias
# instead (g_credit in place of u_engine.g_credit).
yosys rename -wire {t:$_*DFF*}
opt_clean -purge
splitnets
setattr -unset init w:u_tx.t_in_range

# CLOCK GATES
# SE is tied low here. The floorplan stage connects it to scan_en.
clockgate -pos ICGx1_ASAP7_75t_$tag ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# DFFHQx4 has no scan twin and the asynchronous flop has no scan flop at all,
# so both are kept out. The scan swap later replaces DFFHQN cells by SDFH.
set flop_dont_use {}
foreach cell {DFFHQx4 DFFLQx4 DFFASRHQNx1 DHLx* DLLx*} {
  lappend flop_dont_use -dont_use ${cell}_ASAP7_75t_$tag
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt -purge
setundef -zero

# LOGIC
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TIE* *DFF* DHL* DLL* FAx1* HAxp5* CKINV* DECAP* FILLER* TAPCELL*} {
  lappend abc_dont_use -dont_use $pattern
}

# Delay-driven mapping in several rounds of SOP balancing and choice mapping,
# then buffering and gate sizing. With SLVT among the libraries, sizing swaps
# gates on the slowest paths to SLVT, and synth_stats.py holds their share to
# the limit.
set script "+&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D};stime -c"
abc -script $script {*}$abc_libs {*}$abc_dont_use -constr $constraints -D $period_ps

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# REPORTS AND NETLIST
tee -o $build/synth_check.txt check -mapped
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib]] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build/synth_area.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
