# Before the clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's estimate takes about 51 ohm/um, while the trunks route on M5 at about 19.
set_wire_rc -clock -layer M5

# Build the tree from large buffers
# The flow's own buffer list is dropped once CTS_ARGS is set, so it is passed here.
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER)
puts "clock tree: buffers $::env(CTS_BUF_LIST), root $::env(CTS_ROOT_BUFFER)"

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree balanced apart from the registers.
# They are hung on the register tree once it is built, early enough for their input hold.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    puts "clock tree: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
}
