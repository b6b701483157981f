# Copy of the synthesized netlist in which the u_pinv read enable register
# takes rst_n straight from the pin as its asynchronous reset

read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]

set victim {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_est?pinv_rd_en*" $name] || [string match "u_est.pinv_rd_en*" $name]} {
    set victim $inst
  }
}
if {$victim eq ""} {
  error "u_est pinv_rd_en register not found"
}

set reset_net [[$block findBTerm rst_n] getNet]
set victim_reset [$victim findITerm RESET_B]
$victim_reset disconnect
$victim_reset connect $reset_net
puts "[$victim getName] RESET_B now on [$reset_net getName]"

write_verilog $::env(BROKEN_NETLIST)
