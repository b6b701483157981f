source $::env(FLOW_SCRIPTS)/route_procs.tcl

# BASE DATABASE
# The fill stage has loaded the final database of gorse_eq, copied in as
# 5_2_route.odb, and places filler cells again once this script ends.
set block [ord::get_db_block]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set start_cells [::cell_snapshot $block]

# SECOND STEPPING CONSTRAINTS
# The fill and finish stages copy 5_1_grt.sdc into 6_final.sdc, so the
# constraints are written there once read. Every extraction is preceded by a
# placement estimate, so that the nets that a repair makes or changes are
# estimated from placement until the next extraction, in place of the
# wire-load model (EST-0027). The SPEF overrides it on every other net.
estimate_parasitics -placement
::read_route_parasitics $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(GORSE_FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

# FROZEN CLOCK TREE
# The clock nets and the tree's buffers and inverters are kept out of every
# repair. They are flagged in the database, because get_nets misses the
# clock nets whose names hold an escaped slash. Registers, clock gates and
# SRAMs must stay free, since a dont_touch load takes no hold buffer in front
# of it (RSZ-3017), so their cell families are barred from resizing instead.
# They then neither change nor move, and their clock wires stay as routed.
set tree_cells [dict create]
set sink_families [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
      dict set tree_cells $inst 1
    } elseif {[$master getType] eq "CORE" && [regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
      dict set sink_families $family 1
    }
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst [dict keys $tree_cells] {
  $inst setDoNotTouch 1
}
foreach family [dict keys $sink_families] {
  set_dont_use [get_lib_cells */${family}_*]
}
puts "Clock nets [llength $clock_nets], tree cells kept [dict size $tree_cells], sink families not resized: [lsort [dict keys $sink_families]]"

# SETUP MODES
# Setup is judged and sized in the func and capture modes, as in the base's
# route repair, with the case analysis of the base's mode files (the second
# stepping's modes source them). The flow's constraints time scan enable at
# the clk period.
set ::setup_modes [::setup_modes $::env(GORSE_SETUP_MODE_SDCS)]

# ECO FIGURES
# Hold buffers are counted as in the layout check: the resizer's hold<N>
# cells and every delay cell, over fill, tap and antenna cells left out.
proc ::report_eco_figures {label} {
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] || [string match sg13g2_dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "ECO %s: hold buffers %.2f%% of the standard-cell area" $label [expr {100.0 * $hold_area / $cell_area}]]
  dict for {mode cases} $::setup_modes {
    ::set_mode_cases $cases
    foreach corner {slow fast} {
      puts [format "ECO %s: worst setup slack in %s %s %.3f ns" $label $mode $corner [sta::worst_slack -max -corner $corner]]
    }
    puts [format "ECO %s: setup violations in %s %d" $label $mode [sta::endpoint_violation_count max]]
    ::unset_mode_cases $cases
  }
  foreach corner {slow fast} {
    puts [format "ECO %s: worst hold slack %s %.3f ns" $label $corner [sta::worst_slack -min -corner $corner]]
  }
  puts [format "ECO %s: hold violations %d, transition violations %d (limit %.2f ns), capacitance violations %d" \
    $label [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [::constraint_slew_limit] \
    [sta::max_capacitance_violation_count]]
}
::report_eco_figures before

# REPAIR ROUNDS
# Each round repairs on freshly extracted parasitics and runs only while
# something is missed, so a base that already meets the second stepping is
# left as it is. The first round aims 10 ps above the hold margin, which the
# rerouted nets take back in part. Later rounds mend what the nets made in
# the round before, which were repaired without wire parasitics.
set hold_target [expr {$::env(GORSE_HOLD_MARGIN) + 0.01}]
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
      && [::mode_setup_slack $::setup_modes] >= 0.0 && [sta::worst_slack -min] >= $::env(GORSE_HOLD_MARGIN)} {
    break
  }
  ::route_repair_round $round $hold_target -setup_modes $::setup_modes
  write_db $::env(RESULTS_DIR)/5_3_eco_b_$round.odb
  estimate_parasitics -placement
  ::read_route_parasitics $::env(RESULTS_DIR)/5_3_eco_b_$round.odb
  ::report_route_timing
  set hold_target $::env(GORSE_HOLD_MARGIN)
}
::report_eco_figures after

# ALLOWANCE
# Fill is left out, since every filler is placed again. A resized cell that
# the legalizer moved counts twice, as sign-off counts it. The SRAMs are
# compared here, because the frozen check has no item for macros alone and
# its placement item would hold every nudged cell as well.
set added 0
set removed 0
set resized 0
set moved 0
set placed 0
set moved_srams {}
set end_cells [::cell_snapshot $block]
dict for {name cell} $end_cells {
  set type [[[$block findInst $name] getMaster] getType]
  if {$type eq "BLOCK"} {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
      lappend moved_srams $name
    }
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  incr placed
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set start [dict get $start_cells $name]
  if {[lindex $start 0] ne [lindex $cell 0]} {
    incr resized
  }
  if {[lrange $start 1 end] ne [lrange $cell 1 end]} {
    incr moved
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set share [expr {100.0 * ($added + $resized + $moved) / $placed}]
puts [format "ECO cells: added %d, removed %d, resized %d, moved %d of %d placed, %.2f%% changed against the allowance of 3%%" \
  $added $removed $resized $moved $placed $share]

foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst [dict keys $tree_cells] {
  $inst setDoNotTouch 0
}
if {[llength $moved_srams]} {
  error "the ECO moved or changed SRAMs: $moved_srams"
}
if {$share > 3.0} {
  error "the ECO changes [format %.2f $share]% of the instances, over the allowance of 3%"
}
