# Scan flip-flop swap

# Replace every DFFHQN by the SDFH of the same drive and threshold
# SE goes to the scan enable port. SI takes the flop's own QN until the chains
# are stitched after global placement, so no tie cells are needed.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan: no net on port $enable_port"
  }
  set enable_net [$enable_term getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    if {![dict exists $connections QN]} {
      set net [odb::dbNet_create $block "${name}_scan_loop"]
      [$flop findITerm QN] connect $net
      dict set connections QN $net
    }
    [$flop findITerm SI] connect [dict get $connections QN]
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to SDFH"
  return $swapped
}
