# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
read_db $pnr_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Replace each DFFHQN by the SDFH of the same drive under the same name.
# The masters differ in pin count, so swapMaster refuses them.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unswapped"
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# Join every clock gate's test enable to scan_en
set gates 0
set freed_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    $enable disconnect
    lappend freed_nets $net
  }
  $enable connect $scan_enable
  incr gates
}

# Remove tie cells left without a load
set ties 0
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
}

global_connect

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $gates clock gates on scan_en, $ties tie cells removed"
if {$remaining > 0} {
  error "$remaining DFFHQN flops were not swapped"
}

write_db $pnr_dir/2_scan.odb
