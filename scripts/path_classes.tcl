# Worst paths by class of endpoint, one check at one corner
# Each endpoint is timed once, by its worst path, and takes the first class that this path matches.
# The rows are written to REPORT for scripts/path_classes.py, which counts them and makes the table.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set delay $::env(PATH_DELAY)
set report_file $::env(REPORT)

proc fail {message} {
  puts "path classes: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [list $design_def $spef_file $sdc_file] {
  if {![file isfile $input]} {
    fail "$input is missing"
  }
}
if {$delay ni {max min}} {
  fail "PATH_DELAY is max or min, not $delay"
}

# Classes in the order that they are tried
# A unit's classes take an endpoint by the name of its instance, whatever its pin, and the others by the kind of pin at either
# end of its worst path, so that the enables of the cluster cull's two clock gates count with the cluster cull.
# The cluster cull's sum runs from the issued pass's exponent adders and the multipliers through alignment, carry-save
# compression, the adder and leading-digit anticipation into total_q and anticipated_q, and on through normalize and round.
# The compare stage's multiplier counts with it. The operand registers left_q, right_q, addend_significand_q and addend_sign_q,
# which only select, count with the other cluster cull registers.
set classes {
  lane_products {lane edge products} {instance {^lane\[\d+\]\.u_lane\.s2_product}}
  lane_stages {lane compare and later stages} {instance {^lane\[\d+\]\.u_lane\.}}
  cluster_sum {cluster cull multiplier and sum} {instance {^u_cluster_cull\.(u_compare\.u_multiplier\.|multiply\[\d+\]\.u_multiplier\.|product_(shift|sign)(_q|2)|addend_(shift_q|shift2|value2)|align_(product|addend)\[\d+\]\.u_align\.|u_compress\.|u_lza\.|total_q|anticipated_q|u_normalize\.|u_round\.)}}
  cluster_other {other cluster cull} {instance {^u_cluster_cull\.}}
  sram_inputs {to SRAM inputs} {end sram}
  sram_outputs {from SRAM outputs} {start sram}
  input_ports {from input ports} {start port}
  output_ports {to output ports} {end port}
  gate_enables {clock-gate enables} {end gate_enable}
  other {everything else} {any {}}
}

proc class_of {end_name end_kind start_kind} {
  set instance [join [lrange [split $end_name /] 0 end-1] /]
  foreach {key label rule} $::classes {
    lassign $rule kind value
    switch -- $kind {
      instance {
        if {[regexp -- $value $instance]} {
          return $key
        }
      }
      end {
        if {$end_kind eq $value} {
          return $key
        }
      }
      start {
        if {$start_kind eq $value} {
          return $key
        }
      }
      any {
        return $key
      }
    }
  }
  error "no class for $end_name"
}

# Name the kind of a path's first or last pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {$cell eq "fakeram7_64x256"} {
    return sram
  }
  if {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "ENA"} {
    return gate_enable
  }
  return register
}

# Read one corner and the routed layout, as scripts/worst_paths.tcl does
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*] {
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
puts "path classes: $delay at $corner with $sdc_file on $design_def"

# Find each endpoint's worst path
# An endpoint can lie in more than one path group, so the paths are sorted by slack and the first to reach an endpoint is kept.
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no path is timed"
}
set worst_slack [get_property [lindex $paths 0] slack]

# Write a row for each endpoint
set output [open $report_file w]
puts $output "# path classes\tcheck $delay\tcorner $corner\tsdc $sdc_file\tdef $design_def\tspef $spef_file"
foreach {key label rule} $classes {
  puts $output "class\t$key\t$label"
}
file delete $report_file.paths
set seen [dict create]
set worst [dict create]
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set start_pin [get_property $path startpoint]
  set start_name [get_full_name $start_pin]
  set slack [get_property $path slack]
  set key [class_of $end_name [pin_kind $end_pin] [pin_kind $start_pin]]
  puts $output [format "endpoint\t%s\t%.3f\t%s\t%s" $key $slack $end_name $start_name]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $end_pin $slack]
  }
}

# Write the cells of each class's worst path
# The path is found again on its own, since the points of a path from the search over every endpoint are not kept.
# The cells are those of the data path, the launching register included and the capturing one left out.
foreach {key label rule} $classes {
  if {![dict exists $worst $key]} {
    continue
  }
  lassign [dict get $worst $key] end_pin slack
  set path [lindex [find_timing_paths -path_delay $delay -to $end_pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || abs([get_property $path slack] - $slack) > 0.001} {
    fail "the worst path to [get_full_name $end_pin] was not found again"
  }
  set start_pin [get_property $path startpoint]
  set end_instance [$end_pin instance]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    if {$instance eq $end_instance} {
      continue
    }
    set name [get_full_name $instance]
    if {[lsearch -exact -index 0 $cells $name] < 0} {
      lappend cells [list $name [get_property $instance ref_name]]
    }
  }
  puts $output [format "worst\t%s\t%.3f\t%s\t%s\t%s" $key $slack [get_full_name $start_pin] [get_full_name $end_pin] \
    [join [lmap cell $cells {join $cell " "}] ","]]

  # Keep the full report of the worst path beside the rows
  set each [open $report_file.paths a]
  puts $each "Class $key, $label"
  close $each
  report_checks -path_delay $delay -to $end_pin -fields {fanout} -digits 2 >> $report_file.paths
}
close $output
puts "path classes: [dict size $seen] endpoints timed, worst [format %.2f $worst_slack] ps"
puts "path classes: rows written to $report_file, the worst path of each class to $report_file.paths"
