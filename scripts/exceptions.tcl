# Timing exceptions by endpoint

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set sdc_file $::env(SDC_FILE)
set mode $::env(MODE)
set report_file $::env(REPORT)

proc fail {message} {
  puts "exceptions: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [list $design_def $sdc_file] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# Copy a library without the clock gate's enable condition
# The kit's clock gate passes the rising clock edge only in its default arc, which a held scan_en disables.
# Without the copy no flop behind a clock gate would capture in shift, and its paths would drop out of the count.
proc without_gate_condition {library directory mode} {
  set input [open $library]
  if {[string match *.gz $library]} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input
  set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  set copy [file join $directory [file rootname [file tail [regsub {\.gz$} $library ""]]]_$mode.lib]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  puts "exceptions: $removed clock gate conditions left out of [file tail $library]"
  return $copy
}

# Read the slow corner's libraries
set work_dir [file dirname [file normalize $report_file]]
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
      if {$family eq "SEQ"} {
        set library [without_gate_condition $library $work_dir $mode]
      }
      read_liberty $library
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $design_def

# Read the constraints with the tree built
# The port budgets then count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
source $sdc_file
puts "exceptions: $mode mode, $sdc_file on $design_def"

# Collect the exception statements
# A statement's reason is the comment block right above it, or the one above the statement before it.
set kinds {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
set statements {}
set input [open $sdc_file]
set line_number 0
set text ""
set reason ""
set comment {}
while {[gets $input line] >= 0} {
  incr line_number
  set trimmed [string trim $line]
  if {$text eq "" && [string index $trimmed 0] eq "#"} {
    lappend comment [string trim [string range $trimmed 1 end]]
    continue
  }
  if {$text eq "" && $trimmed eq ""} {
    set comment {}
    set reason ""
    continue
  }
  if {$text eq ""} {
    set first_line $line_number
    if {[llength $comment] > 0} {
      set reason [lindex $comment end]
    }
    set comment {}
  }
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  if {$command in $kinds} {
    lappend statements [list $first_line [string trim $text] $reason]
  }
  set text ""
}
close $input
if {[llength $statements] == 0} {
  fail "$sdc_file holds no exception"
}
puts "exceptions: [llength $statements] statements in $sdc_file"

# Read the arguments of one exception
proc read_exception {command args} {
  set spec [dict create command $command from {} to {} through {} delays {} objects {} value {}]
  while {[llength $args] > 0} {
    set args [lassign $args word]
    switch -- $word {
      -from - -to {
        set args [lassign $args objects]
        dict set spec [string range $word 1 end] $objects
      }
      -through {
        set args [lassign $args objects]
        dict lappend spec through $objects
      }
      -setup {
        dict lappend spec delays max
      }
      -hold {
        dict lappend spec delays min
      }
      -ignore_clock_latency - -reset_path {
      }
      -comment {
        set args [lrange $args 1 end]
      }
      default {
        if {[string is double -strict $word] && [dict get $spec value] eq ""} {
          dict set spec value $word
        } elseif {$command eq "set_case_analysis"} {
          dict set spec objects $word
        } else {
          error "no way to read $word"
        }
      }
    }
  }

  # Name the path delays that the exception applies to
  if {[dict get $spec delays] eq ""} {
    switch -- $command {
      set_max_delay {dict set spec delays max}
      set_min_delay {dict set spec delays min}
      set_multicycle_path {dict set spec delays max}
      set_false_path {dict set spec delays {max min}}
    }
  }
  return $spec
}

# Name an endpoint's unit and register group
# The unit is the name up to its first instance below the top (lane[0].u_lane, u_view_state).
proc unit_of {name} {
  if {[string first / $name] < 0} {
    return ports
  }
  set unit {}
  foreach part [split [lindex [split $name $] 0] .] {
    lappend unit $part
    if {[string match u_* $part]} {
      return [join $unit .]
    }
  }
  return top
}

proc group_of {name} {
  if {[string first / $name] < 0} {
    return [regsub {\[\d+\]$} $name {[*]}]
  }
  set register [regsub {\[\d+\]$} [lindex [regexp -inline {^[^$/]+} $name] 0] {[*]}]
  return "$register/[lindex [split $name /] end]"
}

# Find the endpoints of the paths that an exception covers
proc path_endpoints {spec} {
  set endpoints [dict create]
  foreach delay [dict get $spec delays] {
    set arguments [list -path_delay $delay -unique_paths_to_endpoint -group_path_count 1000000 -endpoint_path_count 1]
    foreach key {from to} {
      if {[dict get $spec $key] ne ""} {
        lappend arguments -$key [dict get $spec $key]
      }
    }
    foreach objects [dict get $spec through] {
      lappend arguments -through $objects
    }
    foreach path [find_timing_paths {*}$arguments] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict keys $endpoints]
}

# Describe an exception's objects in short
proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

proc describe {spec} {
  set words [list [dict get $spec command]]
  if {[dict get $spec value] ne ""} {
    lappend words [dict get $spec value]
  }
  foreach key {from through to objects} {
    set lists [dict get $spec $key]
    if {$key ne "through"} {
      set lists [list $lists]
    }
    foreach objects $lists {
      if {[llength $objects] == 0} {
        continue
      }
      if {$key ne "objects"} {
        lappend words -$key
      }
      set names [lsort -unique [lmap object $objects {regsub {\[\d+\]$} [object_name $object] {[*]}}]]
      lappend words [join $names ,]
    }
  }
  if {[dict get $spec command] eq "set_false_path"} {
    lappend words ([join [dict get $spec delays] ,])
  }
  return [join $words " "]
}

# Read every exception
set exceptions {}
foreach statement $statements {
  lassign $statement first_line text reason
  if {[catch {uplevel #0 "read_exception $text"} spec]} {
    fail "[file tail $sdc_file]:$first_line: $spec"
  }
  dict set spec line $first_line
  dict set spec text $text
  dict set spec reason $reason
  lappend exceptions $spec
}

# Lift the false paths
# A path under a false path is not reported, so each one is lifted before the paths that it covers are found.
foreach spec $exceptions {
  if {[dict get $spec command] ne "set_false_path"} {
    continue
  }
  set arguments {}
  foreach delay [dict get $spec delays] {
    lappend arguments [dict get {max -setup min -hold} $delay]
  }
  foreach key {from to} {
    if {[dict get $spec $key] ne ""} {
      lappend arguments -$key [dict get $spec $key]
    }
  }
  foreach objects [dict get $spec through] {
    lappend arguments -through $objects
  }
  unset_path_exceptions {*}$arguments
}

# Count the endpoints of each exception
set rows {}
set all_endpoints [dict create]
set path_sum 0
foreach spec $exceptions {
  set where "[file tail $sdc_file]:[dict get $spec line]"
  if {[dict get $spec command] eq "set_case_analysis"} {
    # A constant on a port takes every path that starts there out of timing.
    set endpoints [lmap pin [get_fanout -from [dict get $spec objects] -endpoints_only -trace_arcs all] {get_full_name $pin}]
    set kind case
  } else {
    set endpoints [path_endpoints $spec]
    set kind path
    incr path_sum [llength $endpoints]
    foreach endpoint $endpoints {
      dict set all_endpoints $endpoint 1
    }
  }
  puts "exceptions: $where [describe $spec], [llength $endpoints] endpoints"
  if {[llength $endpoints] == 0} {
    puts "exceptions: $where covers no endpoint"
  }

  # Group the endpoints by unit and register
  # Paths are listed by register group, and the register pins that a constant reaches by unit and pin name.
  set groups [dict create]
  foreach endpoint $endpoints {
    if {$kind eq "path" || [unit_of $endpoint] eq "ports"} {
      dict incr groups [list [unit_of $endpoint] [group_of $endpoint]]
    } else {
      dict incr groups [list [unit_of $endpoint] [lindex [split $endpoint /] end]]
    }
  }
  lappend rows [format "%-9s %-5s %-20s %6d  %s" $kind $mode $where [llength $endpoints] [describe $spec]]
  lappend rows "  reason: [dict get $spec reason]"
  foreach key [lsort [dict keys $groups]] {
    lassign $key unit group
    lappend rows [format "  %-28s %-60s %6d" $unit $group [dict get $groups $key]]
  }
}

# Write the mode's rows
set output [open $report_file w]
puts $output "# $mode mode, constraints $sdc_file, layout $design_def, slow corner"
puts $output [join $rows \n]
puts $output [format "%-9s %-5s %-20s %6d" statements $mode [file tail $sdc_file] [llength $exceptions]]
puts $output [format "%-9s %-5s %-20s %6d" sum $mode paths $path_sum]
puts $output [format "%-9s %-5s %-20s %6d" distinct $mode paths [dict size $all_endpoints]]
close $output
puts "exceptions: $mode mode has [llength $exceptions] exceptions, $path_sum endpoints summed over its path exceptions, [dict size $all_endpoints] distinct"
puts "exceptions: rows written to $report_file"

# Give the verdict
if {[dict size $all_endpoints] == 0} {
  fail "no path in $mode mode lies under an exception"
}
puts "PASS"
