# RETURN REGISTER BESIDE ITS PINS
# The region keeps the return flops by the notch's west edge, but the placer
# left them up to 205 um from their own pins (run 71), so each is set level
# with its pin before the legalizer runs.
source [file join [file dirname [info script]] outline.tcl]
lassign [kiowa_notch] notch_x0 notch_y0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_recon\.(return_valid|return_data\[\d+\])} $name -> port] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port for the return flop $name"
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  set x [expr {round(($notch_x0 - 20) * $dbu) - [[$inst getMaster] getWidth]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 65} {
  error "expected 65 return flops, moved $moved"
}
puts "Return register: $moved flops level with their pins"
