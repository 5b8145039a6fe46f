# After detailed placement

# Fix the spares
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "detail place: $fixed spare cells fixed"

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def
puts "detail place: wrote $::env(RESULTS_DIR)/3_place.def"
