# Scan stitching by location

set block [ord::get_db_block]

# Cells that pass a clock or a reset straight through
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through gates and repeaters to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[first_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose D a net reaches through repeaters only
proc flops_fed_by {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# Remove the constant driver of a scan output, back to its tie cell
proc remove_constant_driver {net} {
  set allowed_sinks 1
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$sinks > $allowed_sinks} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[is_repeater $inst]} {
      set input_net [[first_input $inst] getNet]
      odb::dbInst_destroy $inst
    } else {
      error "scan output net [$net getName] is driven by [$inst getName] ($master)"
    }
    if {$allowed_sinks == 0} {
      odb::dbNet_destroy $net
    }
    if {[string match TIE* $master] || $input_net eq "NULL"} {
      return
    }
    set net $input_net
    set allowed_sinks 0
  }
}

proc location_key {inst band} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

# Sort the flops into clock domains
set domains {clk_sch clk_dp}
set resets {clk_sch rst_sch_n clk_dp rst_dp_n}
foreach domain $domains {
  dict set domain_flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$port ni $domains} {
    error "flop [$inst getName] is clocked from '$port', not from a domain clock"
  }
  dict lappend domain_flops $port $inst
}

# Find each reset synchronizer, first stage then second
foreach domain $domains {
  set reset_port [dict get $resets $domain]
  set first [flops_fed_by [port_net $reset_port]]
  if {[llength $first] != 1} {
    error "$reset_port reaches [llength $first] flops, expected the first synchronizer stage only"
  }
  set second [flops_fed_by [output_net [lindex $first 0]]]
  if {[llength $second] != 1} {
    error "the first stage of the $reset_port synchronizer feeds [llength $second] flops"
  }
  dict set synchronizer $domain [concat $first $second]
}

# Share the scan ports among the domains
# Each domain needs at least one chain for every scan_chain_limit flops. Ports
# left over go to the domain with the longest chains, so that every port
# carries a chain and the chains stay short.
set ports_in [llength [get_ports scan_in*]]
set ports_out [llength [get_ports scan_out*]]
set counts {}
foreach domain $domains {
  set total [llength [dict get $domain_flops $domain]]
  dict set counts $domain [expr {($total + $scan_chain_limit - 1) / $scan_chain_limit}]
}
set needed [tcl::mathop::+ {*}[dict values $counts]]
if {$needed > $ports_in || $ports_in != $ports_out} {
  error "the design has $ports_in scan inputs and $ports_out scan outputs for $needed chains of at most $scan_chain_limit flops"
}
for {set extra [expr {$ports_in - $needed}]} {$extra > 0} {incr extra -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / [dict get $counts $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr counts $longest
}

# Order each domain along serpentine bands and cut it into chains
set band [um $scan_band_height]
set chains {}
foreach domain $domains {
  set sync [dict get $synchronizer $domain]
  set keyed {}
  foreach inst [dict get $domain_flops $domain] {
    if {$inst ni $sync} {
      lappend keyed [list {*}[location_key $inst $band] $inst]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered [concat $sync [lmap item $sorted {lindex $item 2}]]
  set total [llength $ordered]
  set count [dict get $counts $domain]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend chains [list $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
  puts "scan_stitch: $domain has $total flops in $count chains"
}

# Check the scan ports against the chain count
if {$ports_in != [llength $chains] || $ports_out != [llength $chains]} {
  error "the design has $ports_in scan inputs and $ports_out scan outputs for [llength $chains] chains, so SCAN_CHAINS must be [llength $chains]"
}

# Stitch scan_in to SI, QN to the next SI, the last QN to scan_out
set scan_enable [port_net scan_en]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $vt_names 0]]]
set report [open $pnr_dir/scan_chains.txt w]
puts $report "# chain domain length first last"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "flop [$inst getName] has SE off scan_en"
    }
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    remove_constant_driver $old_net
    $port disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  # Drive the scan output through a buffer beside the last flop, so that the
  # route to the south edge does not load its functional output.
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$index"]
  set box [$last getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $output
  $port connect $output
  puts $report [format "%d %s %d %s %s" $index $domain [llength $members] \
    [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [[lindex $members end] getName]]]
  incr index
}
close $report

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts "scan_stitch: [llength $chains] chains written to $pnr_dir/scan_chains.txt"
