# CONSTRAINTS OF THE LAYOUT
# Releases 1.0 and 1.1 take these; the 135 MHz grade sets its own folder and core_clk period.
set ::handoff_sdc_dir flow/sdc
if {[info exists ::env(HANDOFF_SDC_DIR)]} {
  set ::handoff_sdc_dir $::env(HANDOFF_SDC_DIR)
}
set ::handoff_core_clk_period 8.333
if {[info exists ::env(HANDOFF_CORE_CLK_PERIOD)]} {
  set ::handoff_core_clk_period $::env(HANDOFF_CORE_CLK_PERIOD)
}

# CORNER LIBRARIES
# The cells' fast corner is at -40 C and the SRAMs' at -55 C, as the platform gives them.
set ::handoff_cell_library {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set ::handoff_macro_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Names of the macros in the database
proc database_macros {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Cells and macros of one corner; with several corners, each is read under its name
proc read_corner_libraries {corner macros {scene ""}} {
  set folder $::env(PLATFORM_DIR)/lib
  set files [list $folder/[dict get $::handoff_cell_library $corner].lib]
  foreach macro $macros {
    lappend files $folder/${macro}_[dict get $::handoff_macro_suffix $corner].lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Setup and hold slack of every signal port, worst over the loaded corners, one port a line.
# The supply ports, which only the database has, are left out.
proc port_slacks {} {
  set lines {}
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[get_property $object direction] ni {input output}} {
      continue
    }
    lappend lines [list $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $lines
}
