source [file join [file dirname [info script]] outline.tcl]

lassign [kiowa_core] core_x0 core_y0 core_x1 core_y1
lassign [kiowa_notch] notch_x0 notch_y0 notch_x1 notch_y1
set block [ord::get_db_block]

# MACROS BY ROLE
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pick {insts pattern} {
  set picked {}
  foreach inst $insts {
    # The database keeps the netlist's escapes before brackets
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend picked $inst
    }
  }
  return $picked
}

# Roles by the RTL's instance paths: the filter's above stores 0 to 3 hold
# luma, 4 and 5 chroma.
set small [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set large [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set staging [pick $small {g_staging\[\d\]}]
set pair_buffers [pick $small {g_pair_buffer\[\d\]}]
set above_decisions [pick $large {u_decision.*g_above\[\d\]}]
set above_luma [pick $large {u_filter.*g_above\[[0-3]\]}]
set above_chroma [pick $large {u_filter.*g_above\[[45]\]}]
foreach {role count} {staging 2 pair_buffers 2 above_decisions 2 above_chroma 2 above_luma 4} {
  if {[llength [set $role]] != $count} {
    error "expected $count macros for $role, found [llength [set $role]]"
  }
}

set large_width  784.48
set large_height 191.34
set small_width  118.78
set small_height 784.48

# Origins go on the track pitches (0.48 across, 0.42 up) so that pins meet tracks.
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# STRIP COLUMNS
# Each column is two facing pairs: the lower strip is flipped (MX) so that its
# pin edge faces up into the channel, the upper one stands upright (R0).
# The street is 320 um, over the 200 um minimum: at 220 um the global route
# overflowed where the strip buses meet the lanes at its north end.
# The east column starts at the notch's west edge so that the whole street
# opens north. Flush with the east edge it left the street's north end under
# the notch, and every wire from there to the north turned through a 50 um
# gap at the notch corner (1,344 tracks of overflow in run 32).
set street_width 320.0
set east_x [kiowa_snap_up $notch_x0 0.48]
set west_x [kiowa_snap_down [expr {$east_x - $street_width - $large_width}] 0.48]
# A facing pair sends about 290 nets (data in, address, controls and both
# capture rows) through one mouth. At 80 um the mouth holds 286 tracks on
# Metal3 and Metal5 after the router's reductions, so channels are 120 um.
set channel_width 120.0
set y1 [kiowa_snap_up [expr {$core_y0 + $::kiowa_halo}] 0.42]
set y2 [kiowa_snap_up [expr {$y1 + $large_height + $channel_width}] 0.42]
set y3 [kiowa_snap_up [expr {$y2 + $large_height + 2 * $::kiowa_halo}] 0.42]
set y4 [kiowa_snap_up [expr {$y3 + $large_height + $channel_width}] 0.42]
if {$east_x < $notch_x0} {
  error "east strip column at $east_x is not under the notch ($notch_x0)"
}
if {$y4 + $large_height + $::kiowa_corridor > $notch_y0} {
  error "strip column top [expr {$y4 + $large_height}] leaves no corridor under the notch at $notch_y0"
}

lassign $above_luma luma0 luma1 luma2 luma3
place $luma0 $east_x $y1 MX
place $luma1 $east_x $y2 R0
place $luma2 $east_x $y3 MX
place $luma3 $east_x $y4 R0
lassign $above_decisions decision0 decision1
lassign $above_chroma chroma0 chroma1
place $decision0 $west_x $y1 MX
place $decision1 $west_x $y2 R0
place $chroma0 $west_x $y3 MX
place $chroma1 $west_x $y4 R0

# PAIR BUFFERS AND STAGING
# Upright facing pairs: R90 has its pins east, R270 west.
set pair_x [kiowa_snap_down [expr {$west_x - 230 - 2 * $small_width - $::kiowa_channel}] 0.48]
set pair_right_x [kiowa_snap_up [expr {$pair_x + $small_width + $::kiowa_channel}] 0.48]
set staging_y [kiowa_snap_up [expr {$core_y0 + 80}] 0.42]
# The gap between staging and the pair buffers carries the west region's
# wires east on Metal3. At 86 um it overflowed beside the strength table's
# region.
set buffer_y [kiowa_snap_up [expr {$staging_y + $small_height + 200}] 0.42]
if {$buffer_y + $small_height + 100 > $core_y1} {
  error "pair buffers end at [expr {$buffer_y + $small_height}], too near the core top $core_y1"
}
lassign $staging staging0 staging1
lassign $pair_buffers buffer0 buffer1
place $staging0 $pair_x $staging_y R90
place $staging1 $pair_right_x $staging_y R270
place $buffer0 $pair_x $buffer_y R90
place $buffer1 $pair_right_x $buffer_y R270

# SOFT BLOCKAGES IN CHANNEL MOUTHS
set mouth 40.0
# East of the east column lies the cell-free strip, so its channels' cells face the street.
foreach {column_x mouths} [list $west_x {west east} $east_x {west}] {
  foreach lower [list $y1 $y3] {
    set channel_y0 [expr {$lower + $large_height}]
    set channel_y1 [expr {$channel_y0 + $channel_width}]
    foreach side $mouths {
      set mouth_x [expr {$side eq "west" ? $column_x - $mouth : $column_x + $large_width}]
      set blockage [odb::dbBlockage_create $block [kiowa_um $mouth_x] [kiowa_um $channel_y0] \
        [kiowa_um [expr {$mouth_x + $mouth}]] [kiowa_um $channel_y1]]
      $blockage setSoft
    }
  }
}
foreach lower_y [list $staging_y $buffer_y] {
  set channel_x0 [expr {$pair_x + $small_width}]
  set channel_x1 [expr {$channel_x0 + $::kiowa_channel}]
  foreach mouth_y [list [expr {$lower_y - $mouth}] [expr {$lower_y + $small_height}]] {
    set blockage [odb::dbBlockage_create $block [kiowa_um $channel_x0] [kiowa_um $mouth_y] \
      [kiowa_um $channel_x1] [kiowa_um [expr {$mouth_y + $mouth}]]]
    $blockage setSoft
  }
}
puts "Macros placed: strip columns at x $west_x and $east_x, pairs at x $pair_x"

# WEST COLUMN'S TOP CORNERS
# The strip buses from the street turn west round the column's northeast corner.
foreach corner_x [list [expr {$west_x - 60}] [expr {$west_x + $large_width}]] {
  set blockage [odb::dbBlockage_create $block [kiowa_um $corner_x] [kiowa_um [expr {$y4 + $large_height}]] \
    [kiowa_um [expr {$corner_x + 60}]] [kiowa_um [expr {$y4 + $large_height + 60}]]]
  $blockage setSoft
}

# CORRIDOR DEAD END
# The corridor over the east column ends at the die edge, so every wire of a
# cell placed there leaves westward past the notch corner, through gcells that
# the notch cuts. No unit belongs there, since the luma strips' pins face their
# channels, so it is kept free of cells.
create_blockage -region [list [expr {$east_x - $::kiowa_halo}] [expr {$y4 + $large_height + $::kiowa_halo}] \
  $core_x1 $notch_y0]

# EAST STRIP
# The strip between the east column and the die edge is a dead end too.
create_blockage -region [list [expr {$east_x + $large_width + $::kiowa_halo}] $core_y0 \
  $core_x1 [expr {$y4 + $large_height + $::kiowa_halo}]]

# STREET
# Every strip bus runs up the street to the lanes at its north end, so cells
# are held to a low density there, below the columns' tops.
create_blockage -region [list [expr {$west_x + $large_width + $::kiowa_halo}] $core_y0 \
  [expr {$east_x - $::kiowa_halo}] [expr {$y4 + $large_height}]] -max_density 30

# STRIP CHANNELS
# Only the capture rows belong between a facing pair, and they are placed
# after global placement. Any other cell there sends all its wires through the
# channel mouths, which the strip buses fill, so the channels are held nearly
# empty until then (see the post-placement hook).
foreach column_x [list $west_x $east_x] {
  foreach lower [list $y1 $y3] {
    set channel_y0 [expr {$lower + $large_height + $::kiowa_halo}]
    set channel_y1 [expr {$lower + $large_height + $channel_width - $::kiowa_halo}]
    create_blockage -region [list $column_x $channel_y0 [expr {$column_x + $large_width}] $channel_y1] \
      -max_density $::env(CHANNEL_DENSITY)
  }
}
