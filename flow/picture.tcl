# save_image needs the GUI, so a second session draws the database off screen.
proc draw_layout {odb png script {pixels 800}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width_um [expr {double([$die dx]) / $dbu}]
  set height_um [expr {double([$die dy]) / $dbu}]
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "gui::set_display_controls {Nets/Power} visible false"
  puts $channel "gui::set_display_controls {Nets/Ground} visible false"
  puts $channel "gui::set_display_controls {Instances/Physical/*} visible false"
  puts $channel "save_image -area {0 0 $width_um $height_um} -resolution [expr {$width_um / double($pixels)}] $png"
  puts $channel "exit"
  close $channel
  file delete $png
  exec env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $script >@ stdout 2>@ stderr
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}
