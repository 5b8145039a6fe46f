# Scan steps within one clock leaf

# Return the scan inputs whose launching flop hangs on the same clock leaf net
proc same_leaf_scan_inputs {scan_inputs} {
  set same_leaf {}
  foreach pin $scan_inputs {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set launch_clock [get_pins -of_objects [get_cells -of_objects $driver] -filter "is_clock"]
    set capture_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $launch_clock] == 1 && [llength $capture_clock] == 1
        && [get_full_name [get_nets -of_objects $launch_clock]] eq [get_full_name [get_nets -of_objects $capture_clock]]} {
      lappend same_leaf $pin
    }
  }
  return $same_leaf
}
