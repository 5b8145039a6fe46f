# Supply check

set block [ord::get_db_block]

# Find open supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "supplies: $open_pins supply pins unconnected"
  exit 1
}

# Check each supply grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supplies: VDD and VSS reach every supply pin"
