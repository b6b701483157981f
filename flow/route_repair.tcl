source $::env(FLOW_SCRIPTS)/route_procs.tcl

# ROUTED DATABASE
# The fill step sources this before it places filler cells, so the repaired
# database is the one that gets fill.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# SIGN-OFF MODES FOR SETUP
# The flow's constraints leave scan_en and test_mode free and time scan
# enable at the clk period, where sign-off times it only in shift, at 40 ns
# (r14). Setup is
# repaired in the func and capture modes, hold, slew and capacitance under
# the flow's constraints, which cover the hold of every mode.
set setup_modes [::setup_modes $::env(GORSE_SETUP_MODE_SDCS)]
puts "Setup modes: $setup_modes"

# Every extraction is preceded by a placement estimate, so that the nets that
# a round makes or changes are estimated from placement until the next
# extraction. Without it they had no wire at all (EST-0027), and a repeater
# of r14's second round went in as sg13g2_buf_1 on 230 fF. The SPEF
# overrides the estimate on every other net.
proc ::extract_round {database setup_modes} {
  estimate_parasitics -placement
  ::read_route_parasitics $database
  ::report_route_timing $setup_modes
  set pins [::violating_pins $::env(REPORTS_DIR)/5_3_route_repair_violators.rpt]
  puts "slew and capacitance violations, SRAM nets checked one by one: [llength $pins] $pins"
}

proc ::electrical_violations {} {
  return [llength [::violating_pins $::env(REPORTS_DIR)/5_3_route_repair_violators.rpt]]
}

proc ::report_round_time {round start} {
  puts [format "Round %s took %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
}

set start [clock seconds]
::extract_round $::env(RESULTS_DIR)/5_2_route.odb $setup_modes
::report_round_time extraction $start

# FIRST ROUND
# The spine's taps are balanced again on the extracted parasitics, with
# the pad stage's delay measured on them, and the round then repairs
# what the new clock arrivals change. Repair aims 20 ps above the hold
# margin, which the rerouted nets took back in the first routed trial.
set start [clock seconds]
::route_repair_round 1 [expr {$::env(GORSE_HOLD_MARGIN) + 0.02}] -setup_modes $setup_modes -antennas 0 -balance_spine 1
write_db $::env(RESULTS_DIR)/5_3_route_repair_1.odb
::extract_round $::env(RESULTS_DIR)/5_3_route_repair_1.odb $setup_modes
::report_round_time 1 $start

# LATER ROUNDS
# Each round repairs what the routing of the one before left: slew and
# capacitance, hold, and setup while a sign-off mode misses. Nets that a
# round made were sized on placement estimates, and their routes take part
# of it back. The rounds stop when nothing misses, after the sixth at most.
# Hold short of its margin alone starts no round: in r20 a round for that
# changed two cells and left hold where it was.
proc ::repair_left {setup_modes} {
  return [expr {[::electrical_violations] > 0 || [sta::worst_slack -min] < 0.0
                || [::mode_setup_slack $setup_modes] < 0.0}]
}
for {set round 2} {$round <= 6 && [::repair_left $setup_modes]} {incr round} {
  set start [clock seconds]
  set setup [expr {[::mode_setup_slack $setup_modes] < 0.0}]
  ::route_repair_round $round $::env(GORSE_HOLD_MARGIN) -setup_modes $setup_modes -setup $setup -antennas 0
  write_db $::env(RESULTS_DIR)/5_3_route_repair_$round.odb
  ::extract_round $::env(RESULTS_DIR)/5_3_route_repair_$round.odb $setup_modes
  ::report_round_time $round $start
}

# ANTENNAS
# Repaired once, after the last round. A repair moves a few wires, so the
# database is extracted and reported again.
set start [clock seconds]
if {[::repair_route_antennas antennas] > 0} {
  write_db $::env(RESULTS_DIR)/5_3_route_repair_antennas.odb
  ::extract_round $::env(RESULTS_DIR)/5_3_route_repair_antennas.odb $setup_modes
}
::report_round_time antennas $start

# REPAIR AFTER THE ANTENNAS
# The antenna repair routes its diodes' nets again. In r22 its second pass
# rerouted one net of u_est and took 19 ps from the path symbol_near to
# res_i[20], which then missed setup at slow by 11 ps where the third round
# had left +8 ps. While anything misses, a round repairs what the antenna
# routing left and repairs antennas again, at most twice. Untried: no run
# has reached it yet.
for {set round 7} {$round <= 8 && [::repair_left $setup_modes]} {incr round} {
  set start [clock seconds]
  set setup [expr {[::mode_setup_slack $setup_modes] < 0.0}]
  ::route_repair_round $round $::env(GORSE_HOLD_MARGIN) -setup_modes $setup_modes -setup $setup -antennas 1
  write_db $::env(RESULTS_DIR)/5_3_route_repair_$round.odb
  ::extract_round $::env(RESULTS_DIR)/5_3_route_repair_$round.odb $setup_modes
  ::report_round_time $round $start
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "slew and capacitance violations, SRAM nets checked one by one: [::electrical_violations]"
