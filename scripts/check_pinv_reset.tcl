# Neither reset may reach the u_pinv macro's inputs, or the data inputs of the
# registers that drive them, other than through a clocked register. The
# timing graph is traced through the flops' asynchronous clear and preset
# arcs, which static timing leaves out by default, in functional mode.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(PINV_CHECK_NETLIST)]} {
  fail "PINV_CHECK_NETLIST is not set"
}
set netlist $::env(PINV_CHECK_NETLIST)
if {![file exists $netlist]} {
  fail "netlist $netlist not found"
}

# VIEWS
set sta_preset_clear_arcs_enabled 1
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design gorse_eq
read_sdc constraints/gorse_eq_func.sdc

# U_PINV PORT
set macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $macro] != 1} {
  fail "found [llength $macro] instances of the u_pinv macro"
}
set port_pins {}
foreach pattern {A_MEN A_WEN A_REN A_ADDR* A_DIN*} {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match */$pattern [get_full_name $pin]]} {
      lappend port_pins $pin
    }
  }
}
if {[llength $port_pins] != 44} {
  fail "found [llength $port_pins] u_pinv control, address and data pins, expected 44"
}

set registers [get_fanin -to $port_pins -startpoints_only -only_cells -flat]
set register_inputs {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name eq "D"} {
      lappend register_inputs $pin
    }
  }
}
if {[llength $register_inputs] == 0} {
  fail "no registers found ahead of the u_pinv pins"
}
puts "u_pinv: [llength $port_pins] pins, [llength $register_inputs] registers ahead of them"

# RESET PATHS
set endpoints [concat $port_pins $register_inputs]
set found 0
foreach reset {rst_n ring_rst_n} {
  sta::redirect_string_begin
  report_checks -from [get_ports $reset] -to $endpoints -unconstrained -format end -group_path_count 1000
  set report [sta::redirect_string_end]
  set hits 0
  set parsed 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+} $line -> endpoint]} {
      incr hits
      if {$hits == 1} {
        set first $endpoint
      }
    } elseif {[regexp {No paths found} $line]} {
      set parsed 1
    }
  }
  if {$hits} {
    puts "FAIL $reset reaches $hits u_pinv pins or inputs of their registers between clock edges, first $first"
    set found 1
  } elseif {$parsed} {
    puts "pass $reset reaches no u_pinv port pin between clock edges"
  } else {
    fail "report for $reset not understood:\n$report"
  }
}
if {$found} {
  exit 1
}
puts "PASS u_pinv port"
