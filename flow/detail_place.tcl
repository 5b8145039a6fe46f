# After detailed placement

# Write the placed DEF
write_def $::env(RESULTS_DIR)/3_place.def
puts "detail place: wrote $::env(RESULTS_DIR)/3_place.def"
