# Spare clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set contents [dict create]
set clusters {}
set channel [open $::env(SPARE_PLAN)]
foreach line [split [read $channel] \n] {
  if {[regexp {^contents (\S+) (.*)$} $line -> kind cells]} {
    dict set contents $kind [split $cells]
  } elseif {[regexp {^cluster (\S+) (\S+) (\S+) (\S+)$} $line -> name kind x y]} {
    lappend clusters [list $name $kind $x $y]
  }
}
close $channel
if {[llength $clusters] == 0} {
  puts "spares: $::env(SPARE_PLAN) holds no cluster"
  exit 1
}

# Find the nets that a spare flop joins
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  puts "spares: clk or scan_en has no net"
  exit 1
}

# Find the placement regions
# A cell outside a region's group cannot be legalized inside the region, so a cluster that falls in one joins its group.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Name each spare by its kind
proc short_name {master} {
  if {[string match SDF* $master]} {
    return dff
  }
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  return [string tolower $kind]
}

# Build each cluster
# Every gate input is tied, NOR2 and OR2 inputs high and the rest low, and every gate output is left open.
# The cells are laid three rows high about the plan's point, and detailed placement legalizes them with the rest.
set row_height 270
set site 54
set spares 0
set flops 0
foreach cluster $clusters {
  lassign $cluster name kind x y
  if {![dict exists $contents $kind]} {
    puts "spares: cluster $name is of kind $kind, which the plan does not fill"
    exit 1
  }
  set high [odb::dbNet_create $block spare_${name}_hi]
  set low [odb::dbNet_create $block spare_${name}_lo]
  set cells {}
  foreach entry [dict get $contents $kind] {
    lassign [split $entry :] master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "spares: no cell $master_name"
      exit 1
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_[short_name $master_name]_$index]
      lappend cells $inst
      incr spares
    }
  }

  # Connect the cluster
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect $high
    } elseif {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low
    } elseif {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable_net
      incr flops
      continue
    } else {
      set tie [expr {[regexp {^(NOR2|OR2)} $master_name] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  # Join the group of the region that holds the point
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach region $regions {
    lassign $region group x0 y0 x1 y1
    if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
      foreach inst $cells {
        $group addInst $inst
      }
      puts "spares: cluster $name joins group [$group getName]"
      break
    }
  }

  # Lay the cells about the point
  set origin_x [expr {round(($x - 1.2) * $dbu / $site) * $site}]
  set row [expr {int(floor($y * $dbu / $row_height)) - 1}]
  set cursor 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > 2400} {
      set cursor 0
      incr row
    }
    $inst setLocation [expr {$origin_x + $cursor}] [expr {max(0, $row) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
}
puts "spares: [llength $clusters] clusters from [file tail $::env(SPARE_PLAN)], $spares cells, of which $flops scan flops"
