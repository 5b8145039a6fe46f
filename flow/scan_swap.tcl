# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizers
# A first_stage register marks an mcp_sync, and an mcp_sync named sync marks the mcp_reset_sync around it.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.first_stage(\[[0-9]+\])?\$} [$inst getName] -> path]} {
    lappend synchronizers $path
    if {[regexp {^(.+)\.sync$} $path -> parent]} {
      lappend synchronizers $parent
    }
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "scan swap: [llength $synchronizers] synchronizers stay unscanned: [join $synchronizers {, }]"

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap in scan flops
# Each scan flop keeps the plain flop's edge, drive and threshold voltage.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set in_synchronizer 0
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      set in_synchronizer 1
      break
    }
  }
  if {$in_synchronizer} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    puts "scan swap: no scan flop for [[$inst getMaster] getName] ($name)"
    exit 1
  }
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped for scan flops, $kept synchronizer flops kept"
