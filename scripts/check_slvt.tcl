# SLVT share check

set db_file $::env(SLVT_DB)
set limit $::env(SLVT_LIMIT_PCT)
if {![string is double -strict $limit]} {
  puts "check_slvt: FAIL the limit '$limit' is not a number"
  exit 1
}
puts "check_slvt: $db_file, limit $limit %"
read_db $db_file

# Count standard cells by threshold voltage. Fill, decap (both LEF class
# CORE SPACER) and tap cells (CORE WELLTAP) are left out, and so are macros.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create fill 0 decap 0 tap 0 macro 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macro
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out tap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts RVT
  } else {
    lappend unknown $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "check_slvt: %-5s %7d cells" $flavor $count]
}
dict for {kind count} $left_out {
  puts [format "check_slvt: %-5s %7d left out" $kind $count]
}

# Judge the share
if {[llength $unknown] > 0} {
  puts "check_slvt: FAIL [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  exit 1
}
if {$cells == 0} {
  puts "check_slvt: FAIL no standard cells in $db_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "check_slvt: FAIL SLVT share %.2f %% of %d cells is over %s %%" $share $cells $limit]
  exit 1
}
puts [format "check_slvt: PASS SLVT share %.2f %% of %d cells, limit %s %%" $share $cells $limit]
