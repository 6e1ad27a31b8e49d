set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set step $::env(HANDOFF_STEP)
set design $build/8_final.odb
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
file mkdir $handoff $work

suppress_message STA 1212

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.[pid] $path
}

# LIBRARIES
# The sequential libraries are read from copies without the ICG's arc
# condition, as in the timing stage, so that gated registers stay timed in shift.
proc mended {path} {
  set text [read_text $path]
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no ICG arc condition found in $path"
  }
  file mkdir $::work/liberty
  set copy $::work/liberty/[file tail $path]
  write_text $copy $text
  return $copy
}

proc read_corner_libraries {corner} {
  set pvt [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
    }
    read_liberty -corner $corner [mended $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib]
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
  }
}

# ABSTRACT AND NETLISTS
if {$step eq "layout"} {
  read_db $design
  set block [ord::get_db_block]

  # Signals are routed on M2 to M7 only, so every shape on M9 belongs to the
  # grid. Each must lie inside a supply pin, because the abstract leaves M9
  # without an obstruction.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {![llength $pins]} {
      error "handoff: $name has no pin on M9"
    }
    set shapes 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$sbox getTechLayer]
        }
        if {[$layer getName] ne "M9"} {
          continue
        }
        incr shapes
        set covered 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "handoff: $name has M9 metal outside its pins at ([$sbox xMin] [$sbox yMin]) ([$sbox xMax] [$sbox yMax])"
        }
      }
    }
    puts "handoff: $name [llength $pins] M9 pin shapes cover its $shapes M9 shapes"
  }

  # Signals use M1 to M7 and the grid M1 to M9. Every layer up to M8 is
  # obstructed over the whole outline, because the bloated shapes stop short of
  # the south edge. M9 carries nothing but the straps, which are the supply pins,
  # so it has no obstruction and the chip can land its vias on them.
  write_abstract_lef -bloat_occupied_layers $work/qmv_bloated.lef
  set lef [read_text $work/qmv_bloated.lef]
  set split [string first "\n  OBS\n" $lef]
  if {$split < 0 || ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
    error "handoff: the abstract has no size or no obstruction"
  }
  set head [string range $lef 0 $split-1]
  set obstructions [string range $lef $split end]
  if {[regsub {\n    LAYER M9 ;\n     RECT [^\n]*\n} $obstructions "\n" obstructions] != 1
      || [regexp {LAYER M9 ;} $obstructions]} {
    error "handoff: the abstract has no single M9 obstruction to drop"
  }
  regsub -all {RECT [^;\n]*;} $obstructions "RECT  0 0 $width $height ;" obstructions
  write_text $handoff/qmv.lef $head$obstructions

  # Fill, decap and tap cells have no logic, so they stay out of the netlist
  # for simulation and timing. The netlist with supply pins keeps them.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/qmv.v
  write_verilog -include_pwr_gnd $handoff/qmv_pg.v
  puts "handoff: abstract and netlists written, [llength $physical] physical-only masters left out of qmv.v"
  exit
}

# PARASITICS AND TIMING MODEL
# One session for each corner with only that corner's libraries, because with
# several corners loaded write_timing_model takes the slow clock-to-output for
# every view.
if {$step eq "corner"} {
  set corner $::env(CORNER)
  define_corners $corner
  read_corner_libraries $corner
  read_db $design

  # ASAP7 has one set of RC rules, so both corners are extracted with it.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/qmv_$corner.spef

  # write_timing_model counts a port's driving cell into every arc, and the chip counts
  # its own drivers again, so the model is written from a copy of the functional
  # constraints without the driving cell.
  set sdc [read_text $::sdc_dir/func.sdc]
  if {[regsub -line {^set_driving_cell [^\n]*\[all_inputs\]\s*$} $sdc {} sdc] != 1} {
    error "handoff: no set_driving_cell on all inputs in $::sdc_dir/func.sdc"
  }
  write_text $work/func_model.sdc $sdc
  set ::clock_tree_built 1
  read_sdc $work/func_model.sdc

  # The SPEF is read after the SDC. Read before it, the output nets keep
  # parasitics reduced with the SDC's 4 fF loads, and the model counts that load
  # on top of its own load axis (about 20 ps of clock-to-output at SS).
  read_spef $work/qmv_$corner.spef

  write_timing_model -library_name qmv_$corner -cell_name qmv $work/qmv_$corner.lib

  # The model lists VDD and VSS as signal inputs. They become supply pins at the
  # library's voltage.
  set liberty [read_text $work/qmv_$corner.lib]
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
    error "handoff: no nominal voltage in the model of $corner"
  }
  set supplies [list VDD $voltage primary_power VSS 0 primary_ground]
  set voltage_maps ""
  foreach {pin level type} $supplies {
    set found [regsub "\n    pin\\(\"$pin\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}" $liberty \
      "\n    pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}" liberty]
    if {$found != 1} {
      error "handoff: no plain $pin pin in the model of $corner"
    }
    append voltage_maps "  voltage_map ($pin, $level);\n"
  }
  regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty "\\1$voltage_maps" liberty

  # The writer leaves the cell's area without its semicolon, which stricter
  # Liberty readers refuse.
  regsub -line {^(\s*area : [0-9.]+)\s*$} $liberty {\1;} liberty
  write_text $handoff/qmv_$corner.lib $liberty
  file rename -force $work/qmv_$corner.spef $handoff/qmv_$corner.spef

  puts "handoff: $corner model and SPEF written"
  exit
}

# CONSTRAINTS
# Each mode's constraints are written with the port delays resolved against the
# extracted clock tree at both corners, so they no longer need the sign-off
# helper that the project's SDC sources.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  read_db $design
  foreach corner $corners {
    read_spef -corner $corner $handoff/qmv_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_dir/$mode.sdc
  write_sdc -no_timestamp $handoff/qmv_$mode.sdc
  puts "handoff: $mode constraints written"
  exit
}

error "handoff: unknown step $step"
