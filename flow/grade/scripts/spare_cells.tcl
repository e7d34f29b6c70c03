# SPARE CELLS FOR METAL-ONLY CHANGES
# Sourced after global placement and before the chains are stitched. A cluster
# of spare gates and two spare scan flops stands near each point of a grid of
# about 250 um over the standard-cell area, and four spare flops of the
# register domain stand beside the register unit. Gate inputs are tied low,
# outputs are left open, and the gates and ties are dont_touch so that repair
# and buffer removal leave them. The flops are not dont_touch, which would stop
# the clock tree builder: each is a scan flop with reset whose clock pin is on
# a group clock mux (or the register clock mux), so that scan_chains.tcl gives
# it a group by location and stitches it into a chain of that group. D is
# tied low; scan enable comes from a net of the scan_en tree with room for one
# more load near the flop; reset is the domain's synchronized reset, from a
# net of its tree near the flop or else at the synchronizer's mux.
# Every cell is named spare_<column>_<row>_<kind> (spare_regs_<kind> beside
# the register unit); the list goes to spare_cells.txt in the results.
source [file join $::env(FLOW_DIR) scripts outline.tcl]
source [file join $::env(FLOW_DIR) scripts scan_common.tcl]

namespace eval ::kiowa_spare {
  # Grid pitch and how far from its point a cluster may stand
  variable pitch_um  250.0
  variable radius_um 75.0
  # The street holds cells at a low density; spares there serve the strip buses' logic
  variable in_street 1
  # Each cluster: kinds in placement rows, bottom row first. Flops first, so
  # that the ties sit between the flops and the gates.
  variable cluster_rows {
    {flop_0 tielo_0}
    {flop_1 tielo_1}
    {nand2_0 nor2_0 inv_0 inv_1 buf_0 a21oi_0 o21ai_0 mux2_0 tielo_2}
  }
  variable masters {
    flop  sg13g2_sdfrbpq_1
    tielo sg13g2_tielo
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    buf   sg13g2_buf_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
  }
  # Register-domain spares beside the register unit
  variable register_rows {
    {flop_0 flop_1 tielo_0}
    {flop_2 flop_3}
  }
  # A spare flop takes a reset net of the tree that passes this near, else the root
  variable reset_reach_um 50.0
  # Liberty fanout limit: a tie drives at most this many pins
  variable tie_fanout 8
  # Capture rows and macro ties go 22 um out from the macros' pin edges after
  # this hook, and spread to 45 um (the grade's first placement), so clusters
  # keep off a band along each pin edge
  variable macro_band_um 50.0
  # Pins that a kind ties low; the chains take the flops' SCD
  variable tied_pins {
    flop  {D}
    nand2 {A B}
    nor2  {A B}
    inv   {A}
    buf   {A}
    a21oi {A1 A2 B1}
    o21ai {A1 A2 B1}
    mux2  {A0 A1 S}
  }
}

proc ::kiowa_spare::kind_of {name} {
  regsub {_\d+$} $name "" kind
  return $kind
}

proc ::kiowa_spare::master {kind} {
  variable masters
  set master [[ord::get_db] findMaster [dict get $masters $kind]]
  if {$master eq "NULL"} {
    error "spare cells: no master [dict get $masters $kind]"
  }
  return $master
}

# Driver of a net: an output ITerm, a BTerm, or ""
proc ::kiowa_spare::net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc ::kiowa_spare::repeater_parity {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
    return 0
  }
  if {[regexp {^sg13g2_(inv|clkinv)} $master]} {
    return 1
  }
  return -1
}

# Walks a net up through buffers and inverters to the net that the tree
# starts from: {root parity}, parity 1 if the net is the root inverted
proc ::kiowa_spare::tree_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver] || [repeater_parity [$driver getInst]] < 0} {
      return [list $net $parity]
    }
    set parity [expr {$parity ^ [repeater_parity [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "spare cells: repeater chain deeper than 64 from [$net getName]"
}

# Nets of the repeater tree below a root net that carry the root's value:
# {net points loads}, with the locations of the net's cells (the port's for
# the root) and its count of loads
proc ::kiowa_spare::tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set loads 0
    set points {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$term isOutputSignal]} {
        continue
      }
      set step [repeater_parity $inst]
      if {$step >= 0} {
        set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$parity ^ $step}]]
        }
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {!$parity} {
      lappend found [list $net $points $loads]
    }
  }
  return $found
}

# The net of a tree with room for one more load that passes nearest to
# (x, y), if within the limit; the fallback net otherwise
proc ::kiowa_spare::take_net {tree_var fallback x y limit} {
  upvar $tree_var tree
  variable tie_fanout
  set best -1
  set best_distance 0
  set index 0
  foreach item $tree {
    lassign $item net points loads
    if {$loads < $tie_fanout} {
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $limit && ($best < 0 || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best < 0} {
    return $fallback
  }
  lassign [lindex $tree $best] net points loads
  lappend points [list $x $y]
  lset tree $best [list $net $points [expr {$loads + 1}]]
  return $net
}

proc ::kiowa_spare::most_common {counts} {
  set best ""
  set best_count 0
  foreach {key count} $counts {
    if {$count > $best_count} {
      set best $key
      set best_count $count
    }
  }
  return $best
}

proc ::kiowa_spare::overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Lays out rows of kinds at (x, y): {kind x y orient} for each cell, or "" if a
# cell leaves the rows or meets a keep-out box
proc ::kiowa_spare::fit {layout x y rows_var keepout} {
  upvar $rows_var rows
  variable row_height
  set cells {}
  set row_y $y
  foreach kinds $layout {
    if {![dict exists $rows $row_y]} {
      return ""
    }
    set width 0
    foreach name $kinds {
      incr width [[master [kind_of $name]] getWidth]
    }
    set orient ""
    foreach segment [dict get $rows $row_y] {
      lassign $segment seg_x0 seg_x1 seg_orient
      if {$x >= $seg_x0 && $x + $width <= $seg_x1} {
        set orient $seg_orient
        break
      }
    }
    if {$orient eq "" || [overlaps [list $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]] $keepout]} {
      return ""
    }
    set cell_x $x
    foreach name $kinds {
      lappend cells [list $name $cell_x $row_y $orient]
      incr cell_x [[master [kind_of $name]] getWidth]
    }
    incr row_y $row_height
  }
  return $cells
}

proc ::kiowa_spare::footprint {layout} {
  variable row_height
  set width 0
  foreach kinds $layout {
    set row_width 0
    foreach name $kinds {
      incr row_width [[master [kind_of $name]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return [list $width [expr {[llength $layout] * $row_height}]]
}

# Cell area of the placed design around a box, as a share of the box
proc ::kiowa_spare::local_density {x0 y0 x1 y1} {
  variable bins
  variable bin
  set margin $bin
  set area 0.0
  for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        set area [expr {$area + [dict get $bins $bx,$by]}]
      }
    }
  }
  set bx_count [expr {($x1 + $margin) / $bin - ($x0 - $margin) / $bin + 1}]
  set by_count [expr {($y1 + $margin) / $bin - ($y0 - $margin) / $bin + 1}]
  return [expr {$area / (double($bx_count) * $by_count * $bin * $bin)}]
}

# The least crowded legal spot within the radius of (x, y), a little nearer
# spots preferred: the cells of the layout there, or ""
proc ::kiowa_spare::find_spot {layout x y radius rows_var keepout} {
  upvar $rows_var rows
  variable row_height
  variable site_width
  variable row_ys
  lassign [footprint $layout] width height
  set step [expr {10 * $site_width}]
  set best ""
  set best_cost 0
  foreach row_y $row_ys {
    set centre_y [expr {$row_y + $height / 2}]
    if {abs($centre_y - $y) > $radius} {
      continue
    }
    for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
      set centre_x [expr {$x + $dx}]
      set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$distance > $radius} {
        continue
      }
      set cell_x [expr {$centre_x - $width / 2}]
      # onto the site grid of the row
      set segment [lindex [dict get $rows $row_y] 0]
      set origin [lindex $segment 0]
      set cell_x [expr {$origin + (($cell_x - $origin) / $site_width) * $site_width}]
      set cells [fit $layout $cell_x $row_y rows $keepout]
      if {$cells eq ""} {
        continue
      }
      set cost [expr {[local_density $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]] \
        + 0.25 * $distance / $radius}]
      if {$best eq "" || $cost < $best_cost} {
        set best $cells
        set best_cost $cost
      }
    }
  }
  return $best
}

proc ::kiowa_spare::run {} {
  variable pitch_um
  variable radius_um
  variable in_street
  variable cluster_rows
  variable register_rows
  variable tied_pins
  variable tie_fanout
  variable row_height
  variable site_width
  variable row_ys
  variable bins
  variable bin
  variable macro_band_um
  variable reset_reach_um

  set block [ord::get_db_block]
  set dbu [kiowa_dbu]

  # ROWS: segments by height, each {x0 x1 orient}; segments of a row share the site grid
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [[$row getSite] getHeight]
    set site_width [$row getSpacing]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # KEEP-OUT: every placement blockage (notch, corridor, cell-free strip, strip
  # channels' caps, channel mouths and corners) but the street's density cap,
  # and the strength table's and return register's regions. The rows already
  # stop at the macros' halos and the notch.
  set keepout {}
  set street ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    if {$in_street && ![$blockage isSoft] && $density > $::env(CHANNEL_DENSITY) && $density < 100} {
      set street [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The macros' pin edges, where capture rows and macro ties will stand
  set band [kiowa_um $macro_band_um]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set sides {}
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] && ![$term isOutputSignal]} {
        continue
      }
      set pin_box [$term getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {abs($y - [$box yMin]) < 1000} {
        dict set sides south [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
      } elseif {abs($y - [$box yMax]) < 1000} {
        dict set sides north [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
      } elseif {abs($x - [$box xMin]) < 1000} {
        dict set sides west [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
      } else {
        dict set sides east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
      }
    }
    foreach {side side_box} $sides {
      lappend keepout $side_box
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # DENSITY of the global placement in 10 um bins
  set bin [kiowa_um 10.0]
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
    dict incr bins $key [expr {[$master getWidth] * [$master getHeight]}]
  }

  # NETS
  # Group clocks are the group muxes' outputs, the register clock the mux fed by reg_clk.
  set group_nets {}
  set register_clock ""
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_mux2*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {u_group_mux_(\d)} [$inst getName] -> group]} {
      dict set group_nets $group [[$inst findITerm X] getNet]
    }
    foreach input {A0 A1} {
      set driver [kiowa_driver [$inst findITerm $input]]
      if {$driver ne "" && [string match "*dbBTerm*" $driver] && [$driver getName] eq "reg_clk"} {
        set register_clock [[$inst findITerm X] getNet]
      }
    }
  }
  if {[dict size $group_nets] != $::kiowa_groups || $register_clock eq ""} {
    error "spare cells: found [dict size $group_nets] group clock muxes and register clock '$register_clock'"
  }
  # Resets and scan enable by the flops that use them: the most common net of
  # each domain that no tie drives, traced up through the buffers and
  # inverters that global placement's repair put in, to the reset
  # synchronizer's test mux and to the scan_en port.
  set resets_core {}
  set resets_register {}
  set enables {}
  foreach inst [$block getInsts] {
    if {![kiowa_is_flop $inst] || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set kind [lindex [kiowa_clock_root [$inst findITerm CLK]] 0]
    set domain [dict get {group core register register other ""} $kind]
    if {$domain eq ""} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict incr enables [$net getName]
    }
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && ![string match "*dbBTerm*" $driver] \
          && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr resets_$domain [$net getName]
  }
  set roots {}
  foreach domain {core register} {
    set name [most_common [set resets_$domain]]
    if {$name eq ""} {
      error "spare cells: no reset net of the $domain domain"
    }
    lassign [tree_root [$block findNet $name]] root parity
    if {$parity} {
      error "spare cells: the $domain reset $name is the inverse of [$root getName]"
    }
    set driver [net_driver $root]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      error "spare cells: the $domain reset [$root getName] has no cell driving it"
    }
    dict set roots $domain $root
    set trees($domain) [tree_nets $root]
    puts "Spare cells: $domain reset [$root getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), [llength $trees($domain)] nets in its tree"
  }
  lassign [tree_root [$block findNet [most_common $enables]]] enable_root parity
  if {$enable_root ne [kiowa_port_net scan_en] || $parity} {
    error "spare cells: the flops' scan enable [$enable_root getName] does not come from scan_en"
  }
  set trees(enable) [tree_nets $enable_root]

  # GRID over the core, centred
  lassign [kiowa_core] core_x0 core_y0 core_x1 core_y1
  set columns [expr {max(1, int(($core_x1 - $core_x0) / $pitch_um))}]
  set grid_rows [expr {max(1, int(($core_y1 - $core_y0) / $pitch_um))}]
  set grid_x0 [expr {($core_x0 + $core_x1 - ($columns - 1) * $pitch_um) / 2}]
  set grid_y0 [expr {($core_y0 + $core_y1 - ($grid_rows - 1) * $pitch_um) / 2}]
  set radius [kiowa_um $radius_um]

  set clusters 0
  set register_placed 0
  set skipped {}
  set taken $keepout
  set tile [kiowa_um 40.0]
  set near [kiowa_um $reset_reach_um]
  set far [expr {[kiowa_um $pitch_um] * 100}]

  # Register-domain spares first, beside the register unit's centre
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_regs.*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare cells: no cell of u_regs found"
  }
  set sites [list [list regs register [expr {$sum_x / $count}] [expr {$sum_y / $count}] $register_rows]]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list ${column}_$row core [kiowa_um [expr {$grid_x0 + $column * $pitch_um}]] \
        [kiowa_um [expr {$grid_y0 + $row * $pitch_um}]] $cluster_rows]
    }
  }

  set report {}
  set by_kind {}
  set flops_by {}
  set in_street_count 0
  set at_root {core 0 register 0}
  foreach site $sites {
    lassign $site label domain x y layout
    set cells [find_spot $layout $x $y $radius rows $taken]
    if {$cells eq ""} {
      lappend skipped $label
      continue
    }
    if {$domain eq "core"} {
      incr clusters
    } else {
      set register_placed 1
    }
    lassign [footprint $layout] width height
    lassign [lindex $cells 0] - cell_x cell_y
    # a site apart from the next cluster
    lappend taken [list [expr {$cell_x - $site_width}] $cell_y [expr {$cell_x + $width + $site_width}] [expr {$cell_y + $height}]]
    if {$street ne "" && [overlaps [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]] [list $street]]} {
      incr in_street_count
    }
    # Cells
    set insts {}
    foreach cell $cells {
      lassign $cell name cell_x cell_y orient
      set kind [kind_of $name]
      set inst [odb::dbInst_create $block [master $kind] "spare_${label}_$name"]
      if {$inst eq "NULL"} {
        error "spare cells: could not create spare_${label}_$name"
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      dict set insts $name $inst
      dict incr by_kind $kind
    }
    # Ties: each takes up to the fanout limit of tied pins, in the order of the cells
    set tie_names {}
    foreach name [dict keys $insts] {
      if {[kind_of $name] eq "tielo"} {
        lappend tie_names $name
      }
    }
    set tie_index 0
    set tie_loads 0
    foreach name [dict keys $insts] {
      set kind [kind_of $name]
      if {![dict exists $tied_pins $kind]} {
        continue
      }
      foreach pin [dict get $tied_pins $kind] {
        if {$tie_loads == $tie_fanout} {
          incr tie_index
          set tie_loads 0
        }
        if {$tie_index >= [llength $tie_names]} {
          error "spare cells: too few ties in the cluster of $label"
        }
        set tie [dict get $insts [lindex $tie_names $tie_index]]
        set tie_net [[$tie findITerm L_LO] getNet]
        if {$tie_net eq "NULL"} {
          set tie_net [odb::dbNet_create $block "[$tie getName]_low"]
          [$tie findITerm L_LO] connect $tie_net
        }
        [[dict get $insts $name] findITerm $pin] connect $tie_net
        incr tie_loads
      }
    }
    # Flops: clock, scan enable and reset of their domain
    foreach name [dict keys $insts] {
      if {[kind_of $name] ne "flop"} {
        continue
      }
      set inst [dict get $insts $name]
      set box [$inst getBBox]
      set fx [expr {([$box xMin] + [$box xMax]) / 2}]
      set fy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$domain eq "core"} {
        # the group that scan_chains.tcl's checkerboard gives this spot
        set group [expr {($fx / $tile) % 2 + 2 * (($fy / $tile) % 2)}]
        set clock [dict get $group_nets $group]
      } else {
        set clock $register_clock
      }
      [$inst findITerm CLK] connect $clock
      # Scan enable reaches every flop, so a net with room passes near by
      set enable [take_net trees(enable) "" $fx $fy $far]
      if {$enable eq ""} {
        error "spare cells: no scan enable net with room for [$inst getName]"
      }
      [$inst findITerm SCE] connect $enable
      # Few flops have a reset, so a spare far from them takes the reset at
      # its root, for repair to buffer, and leaves the other flops' nets as they are
      set reset [take_net trees($domain) [dict get $roots $domain] $fx $fy $near]
      [$inst findITerm RESET_B] connect $reset
      if {$reset eq [dict get $roots $domain]} {
        dict incr at_root $domain
      }
      dict incr flops_by $domain
      lappend report [format "%-28s %-18s %9.3f %9.3f %-3s %-8s CLK %s SCE %s RESET_B %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [$inst getOrient] $domain [$clock getName] [$enable getName] [$reset getName]]
    }
    # Gates and ties dont_touch once connected, flops not
    foreach name [dict keys $insts] {
      set inst [dict get $insts $name]
      if {[kind_of $name] eq "flop"} {
        continue
      }
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      lappend report [format "%-28s %-18s %9.3f %9.3f %-3s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }
  }

  # LIST AND SUMMARY
  set total 0
  foreach {kind count} $by_kind {
    incr total $count
  }
  set file [open [file join $::env(RESULTS_DIR) spare_cells.txt] w]
  puts $file "# Spare cells of kiowa_dbf, placed after global placement, before legalization (um, lower left)"
  puts $file "# $total cells in $clusters clusters on a [format %.0f $pitch_um] um grid and beside u_regs;\
    grid points without room: [llength $skipped] ([join $skipped {, }])"
  puts $file "# Gates and ties are dont_touch; gate inputs tied low, outputs open. Flops: D tied low, SCD stitched\
    into a chain of their group by scan_chains.tcl, which may move a core flop's clock to another group."
  puts $file "# name                       master                     x         y  orient domain"
  foreach line $report {
    puts $file $line
  }
  close $file

  set kinds {}
  foreach {kind count} [lsort -stride 2 -index 0 $by_kind] {
    lappend kinds "$kind $count"
  }
  if {!$register_placed} {
    error "spare cells: no room beside the register unit"
  }
  puts "Spare cells: $clusters clusters on [expr {$columns * $grid_rows}] grid points of [format %.0f $pitch_um] um\
    ($in_street_count in the street), [llength $skipped] without room ([join $skipped {, }]), and the register unit's spares"
  puts "Spare cells: $total cells: [join $kinds {, }]"
  puts "Spare flops: [dict get $flops_by core] core on the group clock muxes, [dict get $flops_by register] register\
    on the register clock mux; resets at the root: [dict get $at_root core] core, [dict get $at_root register] register,\
    the others on a reset net within [format %.0f $reset_reach_um] um"
}

::kiowa_spare::run
