# Netlist with two scan inputs swapped

# Swap the SI nets of flop 120 of chain 3 and flop 200 of chain 4, so both
# chains break at those flops.
lassign $argv netlist_in netlist_out flop_list
set targets {{3 120} {4 200}}

# Find the two flops by position
set names {}
set channel [open $flop_list]
while {[gets $channel line] >= 0} {
  if {[lrange $line 0 1] in $targets} {
    lappend names [lindex $line 2]
  }
}
close $channel
if {[llength $names] != 2} {
  puts "scan_swap_si: expected two flops in $flop_list, found [llength $names]"
  exit 1
}

# Find the SI line of each flop in the netlist
set channel [open $netlist_in]
set lines [split [read $channel] "\n"]
close $channel
set places {}
foreach name $names {
  set start -1
  set index 0
  foreach text $lines {
    if {[string first " \\$name " $text] >= 0} {
      set start $index
      break
    }
    incr index
  }
  if {$start < 0} {
    puts "scan_swap_si: $name is not in $netlist_in"
    exit 1
  }
  set net ""
  for {set line $start} {$line < [llength $lines]} {incr line} {
    set text [lindex $lines $line]
    if {[regexp {^\s*\.SI\((.*)\)(\)|,)} $text -> net]} {
      break
    }
    if {[string first ");" $text] >= 0} {
      break
    }
  }
  if {$net eq ""} {
    puts "scan_swap_si: $name has no SI pin"
    exit 1
  }
  lappend places [list $line $net]
}

# Swap the two nets
lassign $places first second
lassign $first first_line first_net
lassign $second second_line second_net
lset lines $first_line [string map [list "(${first_net})" "(${second_net})"] [lindex $lines $first_line]]
lset lines $second_line [string map [list "(${second_net})" "(${first_net})"] [lindex $lines $second_line]]
set channel [open $netlist_out w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "scan_swap_si: swapped SI of [lindex $names 0] ($first_net) and [lindex $names 1] ($second_net)"
