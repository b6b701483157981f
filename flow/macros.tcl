set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set gap 40.0

# The SRAMs of a back-to-back pair keep 2 um apart, since their N-wells at the
# shared edge are on different supplies and need 1.8 um between them (NW.b1).
set pair_gap 2.0

# The SRAM of one wrapper instance, by master and path
proc find_sram {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$path\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] instances of $master under $path"
  }
  return [lindex $found 0]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corner on the manufacturing grid, held fixed
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {0.005 * round($x / 0.005)}] [expr {0.005 * round($y / 0.005)}]]
  $inst setPlacementStatus LOCKED
}

set bb0 [find_sram u_bb0 RM_IHPSG13_2P_256x32_c2_bm_bist]
set bb1 [find_sram u_bb1 RM_IHPSG13_2P_256x32_c2_bm_bist]
set bb2 [find_sram u_bb2 RM_IHPSG13_2P_256x32_c2_bm_bist]
set bb3 [find_sram u_bb3 RM_IHPSG13_2P_256x32_c2_bm_bist]
set pinv [find_sram u_pinv RM_IHPSG13_1P_512x32_c2_bm_bist]
set scratch [find_sram u_scratch RM_IHPSG13_1P_64x64_c2_bm_bist]
set filt0 [find_sram u_filt0 RM_IHPSG13_1P_256x32_c2_bm_bist]
set filt1 [find_sram u_filt1 RM_IHPSG13_1P_256x32_c2_bm_bist]
set md0 [find_sram u_md0 RM_IHPSG13_1P_256x32_c2_bm_bist]
set md1 [find_sram u_md1 RM_IHPSG13_1P_256x32_c2_bm_bist]
set dec0 [find_sram u_dec0 RM_IHPSG13_1P_256x16_c2_bm_bist]
set dec1 [find_sram u_dec1 RM_IHPSG13_1P_256x16_c2_bm_bist]

lassign [size_um $bb0] bb_width bb_height
lassign [size_um $pinv] pinv_width pinv_height
lassign [size_um $scratch] scratch_width scratch_height
lassign [size_um $md0] md_width md_height
lassign [size_um $filt0] filt_width filt_height
lassign [size_um $dec0] dec_width dec_height

# SOUTH ROW
# Flush with the south edge, pins facing north; the burst buffer and the
# scratch SRAM start at the west edge, the decision and metric SRAMs end at
# the east edge.
place_sram $bb3 $core_west $core_south MX
place_sram $scratch [expr {$core_west + $bb_width + $gap}] $core_south MX
set dec_x [expr {$core_east - $dec_width}]
set md_x [expr {$dec_x - $gap - $md_width}]
place_sram $dec1 $dec_x $core_south MX
place_sram $md1 $md_x $core_south MX

# NORTH ROW
# Flush with the north edge, pins facing south, in the same columns
place_sram $bb0 $core_west [expr {$core_north - $bb_height}] R0
place_sram $pinv [expr {$core_west + $bb_width + $gap}] [expr {$core_north - $pinv_height}] R0
place_sram $dec0 $dec_x [expr {$core_north - $dec_height}] R0
place_sram $md0 $md_x [expr {$core_north - $md_height}] R0

# MIDDLE ROW
# Back-to-back pairs centred between the rows, pins facing the upper and
# lower lanes. The burst buffers leave a 150 um west channel for the input
# logic and pins. The filtered-burst pair ends 42% of the core width short of
# the east edge. East of it lie the RSSE and the traceback, west of it the
# estimator, solver and FIR, and the free area on each side is then in
# proportion to the cell area of its units.
set south_top [expr {$core_south + max($bb_height, $scratch_height, $md_height, $dec_height)}]
set north_bottom [expr {$core_north - max($bb_height, $pinv_height, $md_height, $dec_height)}]
set middle_y [expr {($south_top + $north_bottom) / 2.0}]
set upper_y [expr {$middle_y + $pair_gap / 2.0}]
set lower_y [expr {$middle_y - $pair_gap / 2.0}]
set filt_x [expr {$core_east - 0.42 * ($core_east - $core_west) - $filt_width}]
place_sram $bb2 [expr {$core_west + 150.0}] [expr {$lower_y - $bb_height}] R0
place_sram $bb1 [expr {$core_west + 150.0}] $upper_y MX
place_sram $filt1 $filt_x [expr {$lower_y - $filt_height}] R0
place_sram $filt0 $filt_x $upper_y MX
