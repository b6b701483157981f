source $::env(FLOW_SCRIPTS)/route_procs.tcl

# SRAM CLOCK LEAD
# Each SRAM takes its clock from a tap of the spine of its own, padded so
# that its clock pins lead the mean register leaf by about 0.4 ns at the slow
# corner (cts_prepare.tcl, and the balance below). The read paths gain that
# time, and the SRAM inputs, whose setup times are negative, need far less
# hold repair.
set block [ord::get_db_block]
set sram_lead 0.4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG CLOCK WIRES
# The tree builder leaves some clock nets that span over a millimetre, such as
# a leaf of the RSSE's per-burst registers in r11 (247 ps of clock slew at
# typical against 150 ps). A net
# whose wire alone adds over 60 ps of slew, on a load that sees over 0.18 ns
# at the slow corner, has its loads grouped within 150 um. Each group over
# 150 um from the driver is fed through a chain of buffers, one every 500 um
# along the way, the last at the group's centre. Later passes, once the
# upstream wires are mended, take every net with a load still over 0.18 ns.
# A group within 300 um of its driver is left alone: a buffer there only
# adds its own delay, and in r13 four were stacked behind one weak driver.
# The spine's own chains are left as cts_prepare.tcl built them. This runs on
# the tree as built and again between two balances of the spine.
proc ::distance_order {x0 y0 a b} {
  set da [expr {abs([lindex $a 1] - $x0) + abs([lindex $a 2] - $y0)}]
  set db [expr {abs([lindex $b 1] - $x0) + abs([lindex $b 2] - $y0)}]
  return [expr {$da < $db ? 1 : ($da > $db ? -1 : 0)}]
}

proc ::mend_long_clock_wires {leaf_pins} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster $::env(GORSE_CLOCK_BUFFER)]
  set reach [ord::microns_to_dbu 150]
  set step [ord::microns_to_dbu 500]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set long_nets 0
    set added 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK"
          || [regexp {^clock_spine_(split|pad|hop)} [[$driver getInst] getName]]} {
        continue
      }
      set driver_slew [get_property [::iterm_pin $driver] slew_max]
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          continue
        }
        set worst [expr {max($worst, [get_property [::iterm_pin $iterm] slew_max])}]
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
      if {$worst <= 0.18 || ($pass == 1 && $worst - $driver_slew <= 0.06)} {
        continue
      }
      incr long_nets
      lassign [$driver getAvgXY] found driver_x driver_y
      set loads [lsort -command [list ::distance_order $driver_x $driver_y] $loads]
      while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set group {}
        set rest {}
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign $load iterm x y
          if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
            lappend group $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          } else {
            lappend rest $load
          }
        }
        set loads $rest
        if {abs($seed_x - $driver_x) + abs($seed_y - $driver_y) <= $reach} {
          continue
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$length < 2 * $reach} {
          continue
        }
        # A driver of the smallest size, such as a clock gate, gets its first
        # chain buffer within reach. A longer first hop can pass the second
        # stepping's 0.8 ns of slew once routed, which its ECO cannot mend in
        # the frozen tree.
        set start 0.0
        if {[regexp {_1$} [[[$driver getInst] getMaster] getName]]} {
          set start [expr {double($reach) / $length}]
        }
        set count [expr {max(1, int(ceil((1.0 - $start) * $length / $step)))}]
        # A lone buffer or gate of the tree is reached with the last chain
        # buffer one step short of it, not beside it
        set spacing $count
        if {[llength $group] == 1 && [regexp {^sg13g2_(buf|inv|slgcp)_} [[[[lindex $group 0] getInst] getMaster] getName]]} {
          set spacing [expr {$count + 1}]
        }
        if {$start > 0.0} {
          incr count
          incr spacing
        }
        set feed $net
        for {set index 1} {$index <= $count} {incr index} {
          set buffer_name "clock_wire_buffer_[incr ::clock_wire_buffers]"
          set buffer [odb::dbInst_create $block $chain_master $buffer_name]
          set fraction [expr {double($index) / $spacing}]
          if {$start > 0.0} {
            set fraction [expr {$index == 1 ? $start : $start + (1.0 - $start) * ($index - 1) / ($spacing - 1)}]
          }
          $buffer setLocation [expr {int($driver_x + $fraction * ($centre_x - $driver_x))}] [expr {int($driver_y + $fraction * ($centre_y - $driver_y))}]
          $buffer setPlacementStatus PLACED
          set buffer_net [odb::dbNet_create $block "${buffer_name}_clk"]
          $buffer_net setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm X] connect $buffer_net
          set feed $buffer_net
          incr added
        }
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $feed
        }
      }
    }
    detailed_placement
    puts "Long clock wires, pass $pass: $long_nets nets, $added buffers added"
  }

  estimate_parasitics -placement
  set worst_pin {}
  set worst_slew 0.0
  set over 0
  foreach pin $leaf_pins {
    set slew [get_property $pin slew_max]
    if {$slew > 0.18} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Register clock slew at slow: worst %.3f ns at %s, %d pins over 0.18 ns" $worst_slew $worst_pin $over]
}

# SPINE FANOUT
# The tree builder treats the spine's splitter nets like any clock net and
# put up to eleven buffers in front of a chain (r13 placement). Each spine
# buffer goes back on the net that cts_prepare.tcl gave it, and the buffers
# left without a load are removed.
dict for {name feed} $::spine_feeds {
  set input [[$block findInst $name] findITerm A]
  if {[[$input getNet] getName] ne $feed} {
    $input disconnect
    $input connect [$block findNet $feed]
  }
}
proc ::remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  set unloaded 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"
          || ($output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0))} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr unloaded
    }
  }
  return $unloaded
}
puts "Spine fanout: [::remove_unloaded_clock_buffers] tree buffers without a load removed"

# TREE FANOUT
# The tree builder leaves out the buffers of upper levels where their wires
# are short, so a level-0 buffer drove sixteen level-4 buffers in r19, twice
# the library's fanout limit. A clock buffer with more than 8 loads is
# cloned beside itself, and its loads are shared out between the copies in
# runs along the wider side of their spread. The depth of the tree is kept.
# Where the copies would take the buffer's own driver over the limit (a
# unit gate's driver over 64 leaves in the r26 trial put ten buffers on the
# gate), the buffer and its copies are fed in eights from new buffers of the
# same size beside it, one more level for every load below it.
proc ::split_clock_fanout {} {
  set block [ord::get_db_block]
  set limit 8
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]] || [regexp {^clock_spine_} [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK" || [$output isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit || [llength [$output getBTerms]]} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set copies [expr {int(ceil([llength $loads] / double($limit)))}]
    set share [expr {int(ceil([llength $loads] / double($copies)))}]
    set location [$inst getLocation]
    set feeds [list $input]
    set input_loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr input_loads
      }
    }
    if {$input_loads - 1 + $copies > $limit} {
      set feeds {}
      for {set feed 0} {$feed < int(ceil($copies / double($limit)))} {incr feed} {
        set feeder_name "clock_fanout_feed_[incr ::clock_fanout_feeds]"
        set feeder [odb::dbInst_create $block $master $feeder_name]
        $feeder setLocation [lindex $location 0] [lindex $location 1]
        $feeder setPlacementStatus PLACED
        set feeder_net [odb::dbNet_create $block "${feeder_name}_clk"]
        $feeder_net setSigType CLOCK
        [$feeder findITerm A] connect $input
        [$feeder findITerm X] connect $feeder_net
        lappend feeds $feeder_net
      }
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [lindex $feeds 0]
    }
    for {set copy 1} {$copy < $copies} {incr copy} {
      set clone_name "clock_fanout_split_[incr ::clock_fanout_splits]"
      set clone [odb::dbInst_create $block $master $clone_name]
      $clone setLocation [lindex $location 0] [lindex $location 1]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block "${clone_name}_clk"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [lindex $feeds [expr {min($copy / $limit, [llength $feeds] - 1)}]]
      [$clone findITerm X] connect $clone_net
      foreach load [lrange $loads [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    incr split
  }
  detailed_placement
  return $split
}
set ::clock_fanout_splits 0
set ::clock_fanout_feeds 0
puts "Tree fanout: [::split_clock_fanout] clock buffers over 8 loads split, $::clock_fanout_splits copies and $::clock_fanout_feeds feeders added"

set ::clock_wire_buffers 0
set leaf_pins [all_registers -clock clk -edge_triggered -clock_pins]
::mend_long_clock_wires $leaf_pins

# SPINE BALANCE
# Each register tap of the spine (cts_prepare.tcl) is padded with
# GORSE_CLOCK_PAD stages at its input until the mean clock arrival of the
# registers below it meets that of the latest tap, and each SRAM tap until
# its clock pins lead that by the SRAM lead. The delay of one stage is
# measured again in every round, and the first round stays short of the full
# count until it is.
proc ::tap_arrival {name} {
  set block [ord::get_db_block]
  if {$name in $::spine_sram_taps} {
    return [::mean_arrival [::sram_leaves [$block findNet $name]]]
  }
  return [::mean_arrival [::gate_leaves [$block findNet $name]]]
}

set ::spine_pads 0
set ::pad_delay $::env(GORSE_CLOCK_PAD_DELAY)

proc ::pad_input {inst count} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster $::env(GORSE_CLOCK_PAD)]
  set input [$inst findITerm A]
  lassign [[$inst findITerm X] getAvgXY] found x y
  set feed [$input getNet]
  $input disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master "clock_spine_pad_[incr ::spine_pads]"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "clock_spine_pad_${::spine_pads}_clk"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $pad_net
    set feed $pad_net
  }
  $input connect $feed
}

# The spine buffers from a tap up to its splitter, pads passed over
proc ::spine_path {name} {
  set path {}
  set inst [[[ord::get_db_block] findNet $name] getFirstOutput]
  set inst [$inst getInst]
  while {![string match clock_spine_split_* [$inst getName]]} {
    if {![string match clock_spine_pad_* [$inst getName]]} {
      lappend path $inst
    }
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $path
}

# Stages that every tap below a spine buffer needs are put once at that
# buffer's input, not once at each tap: a hop or tap takes the smallest count
# of the taps below it, less what the buffers above it took.
proc ::balance_spine {sram_lead} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach name [concat $::spine_taps $::spine_sram_taps] {
      dict set arrivals $name [::tap_arrival $name]
    }
    # The target stays that of the first round, so that a tap padded past
    # it does not move every other
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[lmap name $::spine_taps {dict get $arrivals $name}]]
    }
    set needs [dict create]
    set paths [dict create]
    set least [dict create]
    dict for {name arrival} $arrivals {
      set target [expr {$name in $::spine_sram_taps ? $latest - $sram_lead : $latest}]
      set stages [expr {($target - $arrival) / $::pad_delay}]
      set count [expr {max(0, $round == 1 ? int(0.8 * $stages) : int($stages + 0.2))}]
      dict set needs $name $count
      dict set paths $name [::spine_path $name]
      foreach inst [dict get $paths $name] {
        set key [$inst getName]
        if {![dict exists $least $key] || [dict get $least $key] > $count} {
          dict set least $key $count
        }
      }
    }
    set inserted 0
    set placed [dict create]
    dict for {name path} $paths {
      set above 0
      foreach inst [lreverse $path] {
        set key [$inst getName]
        set count [expr {[dict get $least $key] - $above}]
        if {$count > 0 && ![dict exists $placed $key]} {
          ::pad_input $inst $count
          incr inserted $count
        }
        dict set placed $key 1
        set above [dict get $least $key]
      }
    }
    if {$inserted == 0} {
      puts [format "Spine balance round %d: every tap within a stage of its target, latest %.3f ns" $round $latest]
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set gained 0.0
    set stages 0
    set padded 0
    dict for {name count} $needs {
      if {$count > 0} {
        set gained [expr {$gained + [::tap_arrival $name] - [dict get $arrivals $name]}]
        incr stages $count
        incr padded
      }
    }
    set ::pad_delay [expr {max(0.03, $gained / $stages)}]
    puts [format "Spine balance round %d: %d taps padded by %d stages, %d pads inserted, to %.3f ns, %.3f ns a stage" $round $padded $stages $inserted $latest $::pad_delay]
  }
}

# GATES WITHIN A UNIT
# The tree builder's own latency balancing is off (-no_insertion_delay in
# CTS_ARGS). With sized buffers it put chains of up to fifteen delay buffers
# in front of the registers of a unit (the solver's in r24 trial t3), 0.9 ns
# after the lower gates beside them, and a late group cannot be made
# earlier. Instead, under each unit gate, each spine tap of smaller gates
# and registers, and each smaller gate with gates below it, every group (the
# registers of one lower gate, or the registers behind one buffer of the
# tree builder) is brought to the mean of all the registers below: a late
# lower gate takes its clock through chain buffers of its own from the net
# after the unit gate's driver, the tap or the gate, every 500 um, and an
# early group is padded at its entry.
proc ::unit_groups {root} {
  set groups {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      lappend groups [list $iterm [::gate_leaves [[$inst findITerm GCLK] getNet]] gate]
    } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      lassign [::tree_below [[$inst findITerm X] getNet]] registers gates
      if {[llength $gates]} {
        foreach group [::unit_groups [[$inst findITerm X] getNet]] {
          lappend groups $group
        }
      } elseif {[llength $registers]} {
        lappend groups [list $iterm $registers registers]
      }
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend groups [list $iterm [list [::iterm_pin $iterm]] registers]
    }
  }
  return $groups
}

proc ::tree_below {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        lappend gates $inst
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        lappend registers [::iterm_pin $iterm]
      }
    }
  }
  return [list $registers $gates]
}

proc ::pad_clock_pin {iterm count} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster $::env(GORSE_CLOCK_PAD)]
  lassign [$iterm getAvgXY] found x y
  set feed [$iterm getNet]
  $iterm disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master "clock_spine_pad_[incr ::spine_pads]"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "clock_spine_pad_${::spine_pads}_clk"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $pad_net
    set feed $pad_net
  }
  $iterm connect $feed
}

proc ::branch_to_gate {root iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(GORSE_CLOCK_BUFFER)]
  lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
  lassign [$iterm getAvgXY] found x y
  set hops [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / double([ord::microns_to_dbu 500]))))}]
  set feed $root
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set fraction [expr {double($hop) / $hops}]
    set buffer [odb::dbInst_create $block $master "clock_branch_[incr ::clock_branches]"]
    $buffer setLocation [expr {round($root_x + $fraction * ($x - $root_x))}] [expr {round($root_y + $fraction * ($y - $root_y))}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_branch_${::clock_branches}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    set feed $net
  }
  $iterm disconnect
  $iterm connect $feed
}

proc ::balance_units {round} {
  set block [ord::get_db_block]
  set advanced 0
  set padded 0
  foreach driver [$block getInsts] {
    set name [$driver getName]
    if {[string match clock_gate_driver_* $name]} {
      set root [[$driver findITerm X] getNet]
    } elseif {[string match clock_spine_tap_* $name]} {
      set root [[$driver findITerm X] getNet]
      if {[$root getName] ni $::spine_taps} {
        continue
      }
    } elseif {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      # A smaller gate with lower gates below it; a unit gate is balanced
      # from its driver
      set root [[$driver findITerm GCLK] getNet]
      set driven 0
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [string match clock_gate_driver_* [[$iterm getInst] getName]]} {
          set driven 1
        }
      }
      if {$driven || ![llength [lindex [::tree_below $root] 1]]} {
        continue
      }
    } else {
      continue
    }
    set groups [::unit_groups $root]
    set all {}
    foreach group $groups {
      lappend all {*}[lindex $group 1]
    }
    if {[llength $groups] < 2 || ![llength $all]} {
      continue
    }
    # The target stays that of the first round
    if {![dict exists $::unit_targets $root]} {
      dict set ::unit_targets $root [::mean_arrival $all]
    }
    set target [dict get $::unit_targets $root]
    foreach group $groups {
      lassign $group iterm registers kind
      if {![llength $registers]} {
        continue
      }
      set offset [expr {[::mean_arrival $registers] - $target}]
      if {$offset < -0.07} {
        ::pad_clock_pin $iterm [expr {int(-$offset / $::pad_delay + 0.2)}]
        incr padded
      } elseif {$offset > 0.2 && $kind eq "gate" && $round == 1} {
        ::branch_to_gate $root $iterm
        incr advanced
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Unit balance round $round: $advanced lower gates on branches of their own, $padded groups padded"
}

set ::clock_branches 0
set ::unit_targets [dict create]
::balance_units 1
puts "Unit balance: [::remove_unloaded_clock_buffers] tree buffers left without a load removed"
::balance_units 2
::balance_units 3
puts "Tree fanout after the unit balance: [::split_clock_fanout] clock buffers split, $::clock_fanout_feeds feeders in all"
::balance_spine $sram_lead
::mend_long_clock_wires $leaf_pins
::balance_spine $sram_lead
estimate_parasitics -placement
foreach name [concat $::spine_taps $::spine_sram_taps] {
  puts [format "Spine tap %-26s %-40s %.3f ns" $name [[[[$block findNet $name] getFirstOutput] getInst] getName] [::tap_arrival $name]]
}

set leaf_sample {}
set index 0
foreach pin $leaf_pins {
  if {[incr index] % 16 == 0} {
    lappend leaf_sample $pin
  }
}
set leaf_arrival [::mean_arrival $leaf_sample]
global_connect

# TAP REPORT
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
  puts [format "SRAM clock %s/%s arrival %.3f ns, %.3f ns ahead of the register leaves" $name $pin $arrival [expr {$leaf_arrival - $arrival}]]
}

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(GORSE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Rebuffer cells stay after the tree: removing them cost 0.2 to 0.34 ns in
# r06 and r07, where they are repeaters on long wires. The clock gates are
# kept out of the setup repair, because gate cloning copied a u_trace/u_out
# gate 1.6 mm away from its tree branch in r09. Hold repair must see them
# again: with a gate's enable pin untouchable it stopped on RSZ-3009 at the
# in_sop input buffer.
# Setup is repaired in the sign-off's func and capture modes, as in the
# route repair (route_procs.tcl): under the flow's constraints alone the
# repair spent its moves on scan-enable paths timed at the clk period, and
# left an ACS lane path at -0.35 ns in r17.
set setup_modes [::setup_modes $::env(GORSE_SETUP_MODE_SDCS)]
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates
foreach pass {buffering sizing} {
  dict for {mode cases} $setup_modes {
    ::set_mode_cases $cases
    if {$pass eq "buffering"} {
      repair_timing_helper -setup -max_iterations 500
    } else {
      repair_timing_helper -setup -skip_buffering -max_iterations 300
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "Setup after the %s pass in %s: %.3f ns" $pass $mode [sta::worst_slack -max]]
    ::unset_mode_cases $cases
  }
}
unset_dont_touch $clock_gates
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The flow's own figures include scan-enable paths at the clk period, which
# sign-off times only at the shift period, so setup is also reported in each
# repaired mode
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts [format "Setup in func and capture: %.3f ns" [::mode_setup_slack $setup_modes]]
