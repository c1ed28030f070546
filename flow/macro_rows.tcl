# Macro rows of the kpd floorplan, found by master and instance name

# Instance names keep the RTL hierarchy; the separator and the escaping of
# generate indexes depend on synthesis, so both are matched loosely.
set ::kpd_sep {[./]}
set ::kpd_lane {g_lane\\?\[%d\\?\]}

proc kpd_find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc kpd_lane_macros {lane unit banks} {
  set path [format $::kpd_lane $lane]
  set sep $::kpd_sep
  kpd_find_macros RM_IHPSG13_2P_256x32_c2_bm_bist "^${path}${sep}u_lane${sep}${unit}${sep}${banks}${sep}u_macro\$"
}

# Rows from west to east: N1 and N2 along the north edge, S2 and S1 along the
# south edge, and the two tile buffers at the west end of the centre band.
proc kpd_macro_rows {} {
  set sep $::kpd_sep
  set tile_master RM_IHPSG13_1P_512x64_c2_bm_bist
  dict set rows tile [concat \
    [kpd_find_macros $tile_master "^u_tile_sched${sep}u_tile_buf0${sep}u_macro\$"] \
    [kpd_find_macros $tile_master "^u_tile_sched${sep}u_tile_buf1${sep}u_macro\$"]]
  dict set rows N1 [kpd_lane_macros 0 u_dog {u_hist[0-2]}]
  dict set rows N2 [concat [kpd_lane_macros 0 u_row_hist {u_bank[01]}] \
    [kpd_find_macros RM_IHPSG13_2P_256x32_c2_bm_bist "^u_cand_queue${sep}u_ram${sep}u_macro\$"]]
  dict set rows S2 [concat [kpd_lane_macros 1 u_row_hist {u_bank[01]}] \
    [kpd_find_macros RM_IHPSG13_2P_512x32_c2_bm_bist "^u_merge${sep}u_band_store${sep}u_macro\$"]]
  dict set rows S1 [kpd_lane_macros 1 u_dog {u_hist[0-2]}]

  # Lane 0, the queue, the band store and both tile buffers always exist
  foreach {row least} {tile 2 N1 3 N2 3 S2 1} {
    if {[llength [dict get $rows $row]] < $least} {
      utl::error FLW 901 "Macro row $row has [llength [dict get $rows $row]] of its $least macros."
    }
  }

  set placed [concat {*}[dict values $rows]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
      utl::error FLW 902 "Macro [$inst getName] belongs to no row."
    }
  }
  return $rows
}

# Length of a row in um, macros abutting at the given spacing
proc kpd_row_length {insts spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  foreach inst $insts {
    set length [expr {$length + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  if {[llength $insts] > 1} {
    set length [expr {$length + ([llength $insts] - 1) * $spacing}]
  }
  return $length
}
