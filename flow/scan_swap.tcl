# Scan flop swap

# Each plain flop becomes the scan flop of the same edge and drive. The flops of the
# reset synchronizers stay out of scan, and flops with an asynchronous set or clear have
# no scan twin. The scan pins are wired later, when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept [dict create]

# Read the reset synchronizer instances that the RTL holds
set reset_sync_patterns {}
set sync_list [open $::env(SFG_SYNC_INSTANCES)]
foreach line [split [read $sync_list] "\n"] {
  if {[lindex $line 0] eq "reset_sync"} {
    lappend reset_sync_patterns "[string map {\[ \\\[ \] \\\]} [lindex $line 1]].*"
  }
}
close $sync_list

proc in_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name] && [in_any [$inst getName] $reset_sync_patterns]} {
    dict incr kept "$master_name in reset synchronizers"
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^DFF} $master_name]} {
      dict incr kept "$master_name, no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  # Build the scan flop beside the plain one, move the nets over and take its name
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin_name {CLK D QN} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin_name] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
dict for {master_name count} $kept {
  puts "scan_swap: $count $master_name kept"
}
