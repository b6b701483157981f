set results build/flow/results/ihp-sg13g2/gorse_eq/base
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set floorplan_path $results/2_floorplan.odb
set placed_path $results/3_place.odb
if {[info exists ::env(FLOORPLAN_CHECK_DATABASE)]} {
  set placed_path $::env(FLOORPLAN_CHECK_DATABASE)
}
set settings_paths {flow/config.mk flow/fastroute.tcl}
set chains_path $results/scan_chains.txt
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_path $::env(SCAN_CHAINS_FILE)
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach path [concat $floorplan_path $placed_path $settings_paths $chains_path] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# TARGETS
set utilization_target 53.0
set utilization_tolerance 3.0
set halo 40.0
set aspect_range {1.9 2.3}
# Routing runs on Metal2 to Metal5, and Metal1 carries only the cells' pin access
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
set pin_layers {Metal2 Metal3}

# Instance, master, row, orientation and the edge that it is flush with
set plan {
  u_bb0     RM_IHPSG13_2P_256x32_c2_bm_bist north  R0 west
  u_pinv    RM_IHPSG13_1P_512x32_c2_bm_bist north  R0 {}
  u_md0     RM_IHPSG13_1P_256x32_c2_bm_bist north  R0 {}
  u_dec0    RM_IHPSG13_1P_256x16_c2_bm_bist north  R0 {}
  u_bb1     RM_IHPSG13_2P_256x32_c2_bm_bist middle MX {}
  u_bb2     RM_IHPSG13_2P_256x32_c2_bm_bist middle R0 {}
  u_filt0   RM_IHPSG13_1P_256x32_c2_bm_bist middle MX {}
  u_filt1   RM_IHPSG13_1P_256x32_c2_bm_bist middle R0 {}
  u_bb3     RM_IHPSG13_2P_256x32_c2_bm_bist south  MX west
  u_scratch RM_IHPSG13_1P_64x64_c2_bm_bist  south  MX {}
  u_md1     RM_IHPSG13_1P_256x32_c2_bm_bist south  MX {}
  u_dec1    RM_IHPSG13_1P_256x16_c2_bm_bist south  MX {}
}

# Back-to-back pairs of the middle row, upper first
set pairs {u_bb1 u_bb2 u_filt0 u_filt1}

set west_ports {clk rst_n ring_clk ring_rst_n in_valid in_ready in_sop in_data* ring_in_data ring_in_frame
  test_mode scan_en scan_in*}
set east_ports {out_valid out_ready out_sop out_last out_mod out_tag* out_data* stat_busy stat_error
  ring_out_data ring_out_frame scan_out*}

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk sets no $name"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "flow/config.mk sets $name to [dict get $settings $name], the plan $expected"
  } else {
    pass "$name is $expected"
  }
}

set fastroute [open flow/fastroute.tcl]
set text [read $fastroute]
close $fastroute
if {![regexp -line {^set_routing_layers\s.*-signal\s+(\S+)} $text -> range]} {
  fail "flow/fastroute.tcl sets no signal layers"
} elseif {$range ne "Metal2-Metal5"} {
  fail "signal routing on $range, the plan Metal2-Metal5"
} else {
  pass "signal routing on $range"
}
if {[regexp -line {^set_routing_layers\s.*-clock\s+(\S+)} $text -> range] && $range ne "Metal2-Metal5"} {
  fail "clock routing on $range, the plan Metal2-Metal5"
}

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $area_unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization at floorplan %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "$summary, target $utilization_target%"
} else {
  pass $summary
}

# PLACED DATABASE
read_db $placed_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set summary [format "outline %.2f x %.2f um, %.2f:1 west to east" $die_width $die_height $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail "$summary, the plan about 2:1"
} else {
  pass $summary
}

# MACROS
set row_height 3.78
set boxes {}
foreach {path master row orientation flush} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$path\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$path: [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set boxes $path [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set problems {}
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  set to_north [um [expr {[$core yMax] - [$box yMax]}]]
  set to_south [um [expr {[$box yMin] - [$core yMin]}]]
  switch $row {
    north {
      if {$to_north >= $row_height} { lappend problems "[format %.2f $to_north] um below the north edge" }
    }
    south {
      if {$to_south >= $row_height} { lappend problems "[format %.2f $to_south] um above the south edge" }
    }
    middle {
      if {$to_north < $row_height || $to_south < $row_height} { lappend problems "not in the middle row" }
    }
  }
  if {$flush eq "west" && [um [expr {[$box xMin] - [$core xMin]}]] >= 0.48} {
    lappend problems "not flush with the west edge"
  }
  if {[llength $problems]} {
    fail "$path: [join $problems {, }]"
  } else {
    pass "$path $master $orientation in the $row row"
  }
}

foreach {upper lower} $pairs {
  if {![dict exists $boxes $upper] || ![dict exists $boxes $lower]} {
    continue
  }
  lassign [dict get $boxes $upper] upper_x0 upper_y0
  lassign [dict get $boxes $lower] lower_x0 lower_y0 lower_x1 lower_y1
  set pair_gap [expr {$upper_y0 - $lower_y1}]
  if {$pair_gap < 1.8 || $pair_gap > 4.0 || abs($upper_x0 - $lower_x0) > 0.01} {
    fail [format "%s and %s are not back to back 1.8 to 4 um apart (%.2f um)" $upper $lower $pair_gap]
  } else {
    pass "$upper and $lower back to back"
  }
}

# Gaps between macros, except within a pair
set paths [dict keys $boxes]
foreach first $paths {
  foreach second $paths {
    if {[string compare $first $second] >= 0} continue
    set index [lsearch $pairs $first]
    if {$index >= 0 && [lindex $pairs [expr {$index ^ 1}]] eq $second} continue
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $halo - 0.01} {
      fail [format "%s and %s stand %.2f um apart, the plan %.0f" $first $second [expr {max($gap_x, $gap_y)}] $halo]
    }
  }
}

# KEEP-OUTS
set row_misses 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {path macro} $boxes {
    lassign $macro x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $halo + 0.01 && [um [$box xMin]] < $x1 + $halo - 0.01 &&
        [um [$box yMax]] > $y0 - $halo + 0.01 && [um [$box yMin]] < $y1 + $halo - 0.01} {
      incr row_misses
      if {$row_misses <= 5} {
        fail "row [$row getName] enters the keep-out of $path"
      }
    }
  }
}
set cell_misses 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {path macro} $boxes {
    lassign $macro x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $halo + 0.01 && [um [$box xMin]] < $x1 + $halo - 0.01 &&
        [um [$box yMax]] > $y0 - $halo + 0.01 && [um [$box yMin]] < $y1 + $halo - 0.01} {
      incr cell_misses
      if {$cell_misses <= 5} {
        fail "cell [$inst getName] is inside the keep-out of $path"
      }
    }
  }
}
if {$row_misses + $cell_misses == 0} {
  pass "no row or cell within $halo um of a macro"
} else {
  fail "$row_misses rows and $cell_misses cells inside keep-outs"
}

# PINS
set before $failures
set mid_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} { set side west }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} { set side east }
  }
  if {$side eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail "port $name on $layer"
      }
      if {$side eq "west" && [$shape xMin] != [$die xMin]} {
        fail "port $name is not on the west edge"
      }
      if {$side eq "east" && [$shape xMax] != [$die xMax]} {
        fail "port $name is not on the east edge"
      }
      if {$name eq "clk" && abs([um [expr {([$shape yMin] + [$shape yMax]) / 2}]] - $mid_y) > 0.05 * $die_height} {
        fail "clk enters [format %.1f [um [$shape yMin]]] um up, not at mid-height"
      }
    }
  }
}
if {$failures == $before} {
  pass "every port on its planned edge and layer, clk at mid-height"
}

# LAYERS
set before $failures
set decoder [odb::dbWireDecoder]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        if {$layer_name ni $supply_layers} {
          fail "supply [$net getName] on $layer_name"
          break
        }
        # Via stacks from the rails leave short Metal5 pads, which are no straps
        if {$layer_name eq "Metal5" && max([um [$shape getDX]], [um [$shape getDY]]) > 10.0} {
          set over_sram 0
          dict for {path macro} $boxes {
            lassign $macro x0 y0 x1 y1
            if {[um [$shape xMin]] >= $x0 - 0.01 && [um [$shape xMax]] <= $x1 + 0.01 &&
                [um [$shape yMin]] >= $y0 - 0.01 && [um [$shape yMax]] <= $y1 + 0.01} {
              set over_sram 1
            }
          }
          if {!$over_sram} {
            fail "Metal5 supply of [$net getName] away from the SRAMs at [um [$shape xMin]] [um [$shape yMin]]"
            break
          }
        }
      }
    }
  } else {
    set layers {}
    foreach guide [$net getGuides] {
      dict set layers [[$guide getLayer] getName] 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $layer_codes} {
          dict set layers [[$decoder getLayer] getName] 1
        }
      }
    }
    foreach layer_name [dict keys $layers] {
      if {$layer_name ni $signal_layers} {
        fail "signal [$net getName] routed on $layer_name"
        break
      }
    }
  }
}
if {$failures == $before} {
  pass "supply on [join $supply_layers {, }] with Metal5 only over SRAMs, signals on [join $signal_layers {, }]"
}

# SCAN CHAINS
# Eight chains, 0 to 6 on clk and balanced, 7 on ring_clk. Every flop is a
# scan flop on exactly one chain, and no chain ends on a synchronizer's first
# stage.
set before $failures
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match "sg13g2_dfrbp*" [$master getName]] || [string match "sg13g2_dfrbpq*" [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flip-flops without scan"
}
set chain_file [open $chains_path]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set clk_lengths {}
set expected_chain 0
foreach line $chain_lines {
  # Names keep the database's escapes, so the line is split on blanks
  set fields [regexp -all -inline {\S+} $line]
  set chain [lindex $fields 0]
  set clock [lindex $fields 1]
  set length [lindex $fields 2]
  set names [lrange $fields 3 end]
  if {$chain != $expected_chain} {
    fail "scan chain $expected_chain missing, found $chain"
  }
  incr expected_chain
  set planned_clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
  if {$clock ne $planned_clock} {
    fail "scan chain $chain on $clock, planned $planned_clock"
  }
  if {[llength $names] != $length} {
    fail "scan chain $chain lists [llength $names] flops for a length of $length"
  }
  if {$chain < 7} {
    lappend clk_lengths $length
  }
  foreach name $names {
    if {![dict exists $scan_flops $name]} {
      fail "scan chain $chain names $name, which is no scan flop"
    } elseif {[dict get $scan_flops $name]} {
      fail "$name is on two scan chains"
    } else {
      dict set scan_flops $name 1
    }
  }
  if {[string match "*stage1_q*" [lindex $names end]]} {
    fail "scan chain $chain ends on the synchronizer stage [lindex $names end]"
  }
}
if {$expected_chain != 8} {
  fail "$expected_chain scan chains, planned 8"
}
if {[llength $clk_lengths] == 7 && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  fail "clk chain lengths $clk_lengths differ by more than one"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  fail "$unchained scan flops on no chain"
}
if {$failures == $before} {
  pass "eight scan chains over [dict size $scan_flops] flops, lengths [join $clk_lengths {, }] on clk and [lindex [regexp -all -inline {\S+} [lindex $chain_lines 7]] 2] on ring_clk"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
