read_db $::env(CASE_INPUT)

# record bank 1 turned a half turn in place, its pins facing east, away from the merge
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first {u_record_buffer.bank[1].} $name] == 0 && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}

write_db $::env(CASE_OUTPUT)
