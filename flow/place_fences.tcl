# UNIT FENCES
# Global placement sees only wirelength. Without a fence the solver took the
# south of the east band and pushed RSSE rotator multipliers out over the
# filtered-burst pair, 500 to 650 um from their registers. The fences hold for
# global placement only and are taken away after it (place_fences_remove.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo 40.0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_box {path} {
  set inst [[ord::get_db_block] findInst $path/u_macro]
  if {$inst eq "NULL"} {
    error "no SRAM $path/u_macro"
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The placer takes every site of a region as free, so a region is built
# from the row segments within its boxes and leaves keep-outs out
proc fence {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set lx [expr {max([$row_box xMin], round($x0 * $dbu))}]
      set ux [expr {min([$row_box xMax], round($x1 * $dbu))}]
      set ly [$row_box yMin]
      set uy [$row_box yMax]
      if {$ux > $lx && $ly >= round($y0 * $dbu) && $uy <= round($y1 * $dbu)} {
        odb::dbBox_create $region $lx $ly $ux $uy
        set area [expr {$area + ($ux - $lx) * double($uy - $ly) / ($dbu * $dbu)}]
      }
    }
  }
  return [list [odb::dbGroup_create $region $name] $area]
}

# Units by the first level of the instance path. A top-level cell joins
# when the fence's units are the only ones it connects to.
proc fill_fence {group units} {
  set block [ord::get_db_block]
  set count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    set slash [string first / $name]
    if {$slash >= 0} {
      if {[string range $name 0 [expr {$slash - 1}]] ni $units} {
        continue
      }
    } else {
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          set other_slash [string first / $other_name]
          if {$other_slash >= 0} {
            dict set neighbours [string range $other_name 0 [expr {$other_slash - 1}]] 1
          }
        }
      }
      set inside [llength [dict keys $neighbours]]
      foreach unit [dict keys $neighbours] {
        if {$unit ni $units} {
          set inside 0
        }
      }
      if {!$inside} {
        continue
      }
    }
    $group addInst $inst
    incr count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $count $cell_area]
}

set core_east [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]

# EAST BAND
# RSSE and traceback with the wrappers of the decision and metric SRAMs, from
# the keep-out of the filtered-burst pair to the east edge. A 20 um strip
# along that edge stays outside, since the port buffers are made later and
# belong to no unit.
lassign [macro_box u_filt0] filt_x0 filt_y0 filt_x1 filt_y1
set east_units {u_rsse u_trace u_md0 u_md1 u_dec0 u_dec1 u_rsse_gate u_trace_gate}
lassign [fence east_band [list [list [expr {$filt_x1 + $halo}] $core_south [expr {$core_east - 20.0}] $core_north]]] \
  east_group east_area
lassign [fill_fence $east_group $east_units] east_count east_cells

# KEEP-OUTS IN THE EAST BAND
# The placer spreads a region's cells over the region's bounding box and sees
# neither the SRAMs inside it nor their keep-outs. In r19 it put east band
# cells over u_md0 and u_dec0, and detailed placement packed them into the
# rows at those SRAMs' pins, where the router then detoured every net. Hard
# blockages over the SRAMs and their keep-outs, cut to the band (the placer
# counts a blockage's whole area in the region), hold global placement out.
set dbu [$block getDbUnitsPerMicron]
set band [list [expr {round(($filt_x1 + $halo) * $dbu)}] [$core yMin] [expr {round(($core_east - 20.0) * $dbu)}] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([lindex $band 0], [$box xMin] - round($halo * $dbu))}]
  set y0 [expr {max([lindex $band 1], [$box yMin] - round($halo * $dbu))}]
  set x1 [expr {min([lindex $band 2], [$box xMax] + round($halo * $dbu))}]
  set y1 [expr {min([lindex $band 3], [$box yMax] + round($halo * $dbu))}]
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "Keep-out blockage over %s: %.0f um2" [$inst getName] [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]]
  }
}
puts [format "Fence east_band: %d cells, %.0f um2 in %.0f um2 of rows (%.1f%%)" \
  $east_count $east_cells $east_area [expr {100.0 * $east_cells / $east_area}]]
