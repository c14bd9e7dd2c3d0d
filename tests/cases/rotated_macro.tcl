read_db $::env(CHECK_DB)

# The first macro is turned to MY, which puts its pins on the east edge, away from its channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(CASE_DB)
