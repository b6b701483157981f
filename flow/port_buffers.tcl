# PORT BUFFERS
# Global placement puts a port's buffer where wirelength pulls it, which can
# be beside its register on the far side of the die. In the r20 trial the
# buffer of stat_error stood in the west and drove 0.47 pF to its pin on the
# east edge (1.06 ns at slow). Each port buffer is moved to its pin, inside
# the core, so that the long wire lies before the buffer, where the repair
# that follows can add repeaters to it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 5]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers moved to their pins: $moved"
