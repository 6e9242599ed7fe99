# The resizer leaves a net that drives a port unbuffered, so the cell that
# drives each scan_out port moves beside its port, and the long wire from the
# chain's end stays an internal net that repair can buffer.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { ![string match {scan_out\[*} [$port getName]] } {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 530 "[$port getName] has no driver."
  }
  lassign [$port getFirstPinLocation] found x y
  [$driver getInst] setLocation $x $y
}
detailed_placement
