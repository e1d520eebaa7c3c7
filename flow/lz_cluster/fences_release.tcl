# the registers held for global placement move again from here on
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst fence] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "fence registers released: $released"
