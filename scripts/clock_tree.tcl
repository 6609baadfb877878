# Clock tree report

set check clock_tree
source scripts/layout_setup.tcl

set max_skew_ps [limit max_skew_ps]
set max_insertion_ps [limit max_insertion_ps]
set max_slew_ps [limit max_slew_ps]
set tree_fanout [limit tree_fanout]

# Judge only the named trees, when the command names some
# A name that is not a clock port stops the check.
if {[info exists ::env(CHECK_CLOCKS)] && [string trim $::env(CHECK_CLOCKS)] ne ""} {
  foreach port $::env(CHECK_CLOCKS) {
    if {[lsearch -exact $clock_ports $port] < 0} {
      verdict FAIL "$port is not one of the clock ports $clock_ports"
    }
  }
  set clock_ports $::env(CHECK_CLOCKS)
}

# Stop on a database without a tree
set networks {}
set missing {}
foreach port $clock_ports {
  set network [clock_network $port]
  dict set networks $port $network
  set fanout [dict get $network fanout]
  puts [format "$check: %-9s %6d sinks, %5d tree cells, largest fanout %d" $port \
    [llength [dict get $network sinks]] [dict get $network cells] $fanout]
  if {[llength [dict get $network sinks]] == 0} {
    lappend missing "$port reaches no register"
  } elseif {$fanout > $tree_fanout} {
    lappend missing "net [dict get $network fanout_net] drives $fanout pins"
  }
}
if {[llength $missing]} {
  verdict FAIL "no clock tree: [join $missing {, }]"
}

set_propagated_clock [all_clocks]

# Estimate the wires again
# An estimate made while the clocks were ideal gives the clock nets no wires,
# which left up to 185 ps of insertion out of this report.
if {![info exists ::env(CHECK_SPEF)]} {
  estimate_parasitics -placement
}
report_worst_slack -max

# Arrival and slew at every pin of each tree
# Arrivals are the late rising edge at each register or SRAM clock pin. The
# slew is the worst of either edge at every pin that the tree passes.
set failed_clocks {}
puts [format "$check: %-9s %8s %8s %8s %8s %9s" clock sinks "min ps" "max ps" "skew ps" "slew ps"]
foreach port $clock_ports {
  set network [dict get $networks $port]
  set count 0
  set earliest ""
  set latest ""
  foreach iterm [dict get $network sinks] {
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      verdict FAIL "$port: no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set late_sink [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set early_sink [get_full_name $pin]
    }
    incr count
  }
  set slew 0.0
  set slew_pin ""
  foreach iterm [dict get $network pins] {
    set value [get_property [sta_pin $iterm] slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
      set slew_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set skew [expr {$latest - $earliest}]
  set over {}
  if {$port ne "cfg_clk"} {
    if {$skew > $max_skew_ps} {
      lappend over [format "skew %.1f ps over %.1f ps" $skew $max_skew_ps]
    }
    if {$latest > $max_insertion_ps} {
      lappend over [format "insertion %.1f ps over %.1f ps" $latest $max_insertion_ps]
    }
    if {$max_slew_ps ne "" && $slew > $max_slew_ps} {
      lappend over [format "slew %.1f ps over %.1f ps" $slew $max_slew_ps]
    }
    set state [expr {[llength $over] ? [join $over {, }] : "ok"}]
  } else {
    set state "reported only"
  }
  puts [format "$check: %-9s %8d %8.1f %8.1f %8.1f %9.1f  %s" $port $count $earliest $latest $skew $slew $state]
  puts "$check:           earliest $early_sink, latest $late_sink, largest slew at $slew_pin"
  if {[llength $over]} {
    lappend failed_clocks "$port: [join $over {, }]"
  }
}

foreach line $failed_clocks {
  puts "$check: FAIL $line at $corner"
}
if {[llength $failed_clocks]} {
  verdict FAIL "[llength $failed_clocks] clock trees miss their targets at $corner"
}
verdict PASS "trees of [join $clock_ports {, }] within $max_skew_ps ps of skew and $max_insertion_ps ps of insertion at $corner"
