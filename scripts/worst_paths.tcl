# Worst paths of one mode and corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set delay $::env(PATH_DELAY)
set report_file $::env(REPORT)

proc fail {message} {
  puts "worst paths: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [list $design_def $spef_file $sdc_file] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# Copy a library without the clock gate's enable condition, as scripts/exceptions.tcl does
# The kit's clock gate passes the rising clock edge only in its default arc, which a held scan_en disables.
# Without the copy no flop behind a clock gate would capture in shift, and its paths would drop out of the lists.
proc without_gate_condition {library directory tag} {
  set input [open $library]
  if {[string match *.gz $library]} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input
  set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$removed == 0} {
    fail "no clock gate condition found in [file tail $library]"
  }
  set copy [file join $directory [file rootname [file tail [regsub {\.gz$} $library ""]]]_$tag.lib]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  puts "worst paths: $removed clock gate conditions left out of [file tail $library]"
  return $copy
}

# Read one corner and the routed layout
# Each case writes its own copies beside its report, so that cases can run side by side.
set work_dir [file dirname [file normalize $report_file]]
set case [file rootname [file tail $report_file]]
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*] {
      if {$family eq "SEQ"} {
        set library [without_gate_condition $library $work_dir $case]
      }
      read_liberty $library
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $design_def
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file

# Count the endpoints timed
set endpoints [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set endpoints [get_full_name [get_property $path endpoint]] 1
}
puts "worst paths: $delay at $corner with [file tail $sdc_file], [dict size $endpoints] endpoints timed"

# Report the worst endpoint of each group
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_file
puts "worst paths: written to $report_file"

# Report the paths that end at a data input
# In functional mode the scan inputs are still timed, and at the fast corner they lead the list.
set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && !is_clock && lib_pin_name != SI && lib_pin_name != SE"]
report_checks -path_delay $delay -to $data_pins -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_file.data
puts "worst paths: paths to data inputs written to $report_file.data"

# Report the paths through the SRAM pins
if {[info exists ::env(SRAM_REPORT)]} {
  set srams [get_cells -filter "ref_name == fakeram7_64x256" *]
  file delete $::env(SRAM_REPORT).each.rpt
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  set inputs [get_pins -of_objects $srams -filter "direction == input && !is_clock"]
  report_checks -path_delay $delay -through $outputs -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 \
    > $::env(SRAM_REPORT).from.rpt
  report_checks -path_delay $delay -to $inputs -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1 \
    > $::env(SRAM_REPORT).to.rpt
  foreach sram $srams {
    set name [get_full_name $sram]
    puts "worst paths: $name"
    set each [open $::env(SRAM_REPORT).each.rpt a]
    puts $each "SRAM $name outputs"
    close $each
    report_checks -path_delay $delay -through [get_pins -of_objects $sram -filter "direction == output"] -format end \
      >> $::env(SRAM_REPORT).each.rpt
    set each [open $::env(SRAM_REPORT).each.rpt a]
    puts $each "SRAM $name inputs"
    close $each
    report_checks -path_delay $delay -to [get_pins -of_objects $sram -filter "direction == input && !is_clock"] -format end \
      >> $::env(SRAM_REPORT).each.rpt
  }
}
