# L OUTLINE
# The notch is the northeast corner of the die that belongs to the intra
# predictor. Sizes are shares of the die so that the outline follows DIE_AREA.
set ::kiowa_notch_width_share  0.35
set ::kiowa_notch_height_share 0.40
set ::kiowa_halo     20.0
set ::kiowa_channel  100.0
set ::kiowa_street   200.0
set ::kiowa_corridor 120.0

proc kiowa_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc kiowa_die {} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [kiowa_dbu]
  return [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

proc kiowa_core {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [kiowa_dbu]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Notch corner on the manufacturing grid
proc kiowa_notch {} {
  lassign [kiowa_die] x0 y0 x1 y1
  set nx [expr {$x1 - $::kiowa_notch_width_share * ($x1 - $x0)}]
  set ny [expr {$y1 - $::kiowa_notch_height_share * ($y1 - $y0)}]
  return [list [kiowa_snap $nx 0.005] [kiowa_snap $ny 0.005] $x1 $y1]
}

proc kiowa_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc kiowa_snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc kiowa_snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc kiowa_um {value} {
  return [expr {round($value * [kiowa_dbu])}]
}
