# Scan chain trace for the shift simulation

set db_file $::env(SCAN_DB)
set chain_file $::env(SCAN_CHAIN_LIST)
set work $::env(SCAN_WORK)
puts "scan_trace: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "scan_trace: FAIL $message"
  incr ::failures
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc input_port_of {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [$port getName]
    }
  }
  return ""
}

# Read the chain list of the stitcher
if {![file exists $chain_file]} {
  puts "scan_trace: FAIL no chain list $chain_file"
  exit 1
}
set listed {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]] \
      || ![string is integer -strict [lindex $line 2]]} {
    puts "scan_trace: FAIL unreadable line in $chain_file: $line"
    exit 1
  }
  lappend listed $line
}
close $channel
if {[llength $listed] == 0} {
  puts "scan_trace: FAIL $chain_file lists no chain"
  exit 1
}
set ports [llength [get_ports scan_out*]]
if {$ports != [llength $listed]} {
  fail "$chain_file lists [llength $listed] chains and the design has $ports scan outputs"
}

# Trace each chain back from its scan output to its scan input. Buffers pass
# the data, inverters flip it, and every SDFH flips it once more (QN only).
# Each entry of a chain is {flop inverters_after_its_QN}.
set chains {}
foreach entry $listed {
  lassign $entry index domain length first last
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set members {}
  set inverters 0
  set broken 0
  while {1} {
    set port [input_port_of $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$index\]"} {
        fail "chain $index starts at port $port"
        set broken 1
      }
      break
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      fail "chain $index: net [plain_name $net] has [llength $drivers] drivers"
      set broken 1
      break
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      set members [linsert $members 0 [list $inst $inverters]]
      set inverters 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $index reaches [plain_name $inst] ($master/$pin)"
      set broken 1
      break
    }
    if {$net eq "NULL"} {
      fail "chain $index: [plain_name $inst] has an unconnected input"
      set broken 1
      break
    }
    if {[llength $members] > 4 * $length} {
      fail "chain $index: no scan input within [llength $members] flops"
      set broken 1
      break
    }
  }
  if {$broken} {
    continue
  }

  # Compare with the chain list
  set traced [llength $members]
  if {$traced != $length} {
    fail "chain $index has $traced flops, the list gives $length"
  }
  if {$traced > 0} {
    set first_traced [plain_name [lindex $members 0 0]]
    set last_traced [plain_name [lindex $members end 0]]
    if {$first_traced ne $first} {
      fail "chain $index starts at $first_traced, the list gives $first"
    }
    if {$last_traced ne $last} {
      fail "chain $index ends at $last_traced, the list gives $last"
    }
  }
  lappend chains [list $index $domain $inverters $members]
}
if {$failures > 0} {
  puts "scan_trace: FAIL $failures faults in the traced chains"
  exit 1
}

# Write the chain table for the bench. Each flop's entry is the parity of
# the inversions from the scan input to its SI, so the bench can predict
# what every flop holds in every shift cycle.
file mkdir $work
set sizes [open $work/scan_sizes.vh w]
set table [open $work/scan_table.vh w]
set flops [open $work/scan_flops.txt w]
puts $flops "# chain position flop"
set offset 0
set longest 0
puts $table "  initial begin"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain inverters members
  set length [llength $members]
  set parity [expr {$inverters % 2}]
  puts $table "    chain_start\[$index\] = $offset;"
  puts $table "    chain_length\[$index\] = $length;"
  puts $table "    chain_domain\[$index\] = \"$domain\";"
  set position 0
  foreach member $members {
    lassign $member inst after
    set name [plain_name $inst]
    puts $table "    flop_parity\[[expr {$offset + $position}]\] = $parity;"
    puts $flops "$index $position $name"
    set parity [expr {($parity + 1 + $after) % 2}]
    incr position
  }
  puts $table "    chain_parity\[$index\] = $parity;"
  set offset [expr {$offset + $length}]
  set longest [expr {max($longest, $length)}]
}
puts $table "  end"
set position 0
foreach chain [lsort -integer -index 0 $chains] {
  foreach member [lindex $chain 3] {
    puts $table "  assign flop_qn\[$position\] = dut.\\[plain_name [lindex $member 0]] .QN;"
    incr position
  }
}
puts $sizes "  localparam CHAINS = [llength $chains];"
puts $sizes "  localparam FLOPS = $offset;"
puts $sizes "  localparam LONGEST = $longest;"
close $sizes
close $table
close $flops
puts "scan_trace: [llength $chains] chains, $offset flops, longest $longest, table in $work"

# Write the netlist of the database when no other is given
if {[info exists ::env(SCAN_WRITE_NETLIST)] && $::env(SCAN_WRITE_NETLIST) ne ""} {
  write_verilog $::env(SCAN_WRITE_NETLIST)
  puts "scan_trace: netlist written to $::env(SCAN_WRITE_NETLIST)"
}
