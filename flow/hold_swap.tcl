# Hold and setup repair on the routed database by threshold swaps
#
# The eco stage repairs hold to a 5 ps margin and setup on estimated wires,
# and its route then moves some of those nets. A buffer here would need a new
# route; a threshold swap does not, because the RVT, LVT and SLVT views of a
# cell share their outline and pin shapes, so the wires stay as they are and
# the eco route's SPEF still holds for every net.
#
# For each endpoint whose hold slack at either corner is under the margin,
# the cells of its worst hold path between the launching register and the
# endpoint are swapped to their RVT view, the slowest flavour in the kit, one
# at a time from the endpoint back. Endpoints whose setup slack is under 0
# then get the same treatment towards SLVT, the fastest flavour. A swap
# stays only if the endpoint's slack rises and the design's worst slack of
# the other kind stays at or above its floor; otherwise it is undone.
# Endpoints that stay under the hold margin go on to the scan hold stage,
# whose hold repair inserts buffers and routes them.
#
# Timing is the extraction session's: func constraints with the scan enable
# released, so that scan paths are timed too, SPEF of the eco route at both
# corners.

source flow/common.tcl
set_thread_count $thread_count

set hold_margin 2.0
set setup_margin 10.0

read_db $result_dir/eco_route.odb
read_corner_libs
read_spef -corner slow $result_dir/eco_route.spef
read_spef -corner fast $result_dir/eco_route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

proc hold_figures {when} {
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  puts [format "hold_swap: %s: setup WNS %.2f ps, hold WNS %.2f ps" $when $setup $hold]
  return [list $setup $hold]
}

lassign [hold_figures "before"] setup_before hold_before
set setup_floor [expr {min($setup_before, $setup_margin)}]
set block [ord::get_db_block]
set db [ord::get_db]

# The master of another threshold flavour (R or SL) with the same outline,
# or "" where there is none
proc flavour_master {master flavour} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $name -> base vt] || $vt eq $flavour} {
    return ""
  }
  set other [$::db findMaster ${base}_ASAP7_75t_$flavour]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# Slack of a path end in ps (the path end gives seconds)
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The database instance of a timing name; the database escapes the brackets
proc db_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "hold_swap: no instance $name in the database"
  }
  return $inst
}

proc endpoint_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    error "hold_swap: no $delay path to [get_full_name $pin]"
  }
  return [ps [[lindex $ends 0] slack]]
}

# Endpoint, slack and data path cells of each path end
# The cells run from the endpoint back to the launching register or input
# port; the path's pins include its clock path, which this stage leaves
# alone. Every later timing query frees the path ends, so they are copied
# out before any swap.
proc path_end_data {ends} {
  set data {}
  foreach end $ends {
    set pin [$end pin]
    set end_inst [$pin instance]
    set insts {}
    foreach path_pin [[$end path] pins] {
      set inst [$path_pin instance]
      if {$inst eq $end_inst} {
        continue
      }
      set name [get_full_name $inst]
      if {$name eq ""} {
        break
      }
      if {[[[db_inst $name] getMaster] isSequential]} {
        break
      }
      if {$name ni $insts} {
        lappend insts $name
      }
    }
    lappend data [list $pin [ps [$end slack]] $insts]
  }
  return $data
}

# Swap the data path cells of each endpoint under the margin
# delay is min for hold (cells to RVT) or max for setup (cells to SLVT). A
# swap stays only if the endpoint's slack rises and the design's worst slack
# of the other kind stays at or above its floor.
proc swap_paths {delay flavour margin floor} {
  global tried
  set other [expr {$delay eq "min" ? "max" : "min"}]
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay $delay -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    puts "hold_swap: $delay round $round, [llength $ends] endpoints under $margin ps"
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach endpoint [path_end_data $ends] {
      lassign $endpoint pin slack insts
      set end_pin [get_full_name $pin]
      set slack [endpoint_slack $pin $delay]
      puts [format "hold_swap: %s %s at %.2f ps, data path cells: %s" $delay $end_pin $slack [join $insts ", "]]
      foreach name $insts {
        if {$slack >= $margin} {
          break
        }
        if {$name in $tried} {
          continue
        }
        lappend tried $name
        set inst [db_inst $name]
        set old [$inst getMaster]
        set new [flavour_master $old $flavour]
        if {$new eq ""} {
          continue
        }
        $inst swapMaster $new
        set new_slack [endpoint_slack $pin $delay]
        set other_worst [sta::worst_slack -$other]
        if {$new_slack > $slack && $other_worst >= $floor} {
          puts [format "hold_swap: %s %s -> %s, %s %.2f -> %.2f ps, worst %s slack %.2f ps" \
                  $name [$old getName] [$new getName] $end_pin $slack $new_slack $other $other_worst]
          set slack $new_slack
          incr swapped
          incr changed
        } else {
          $inst swapMaster $old
          puts [format "hold_swap: %s kept as %s (%.2f -> %.2f ps, worst %s slack %.2f ps)" \
                  $name [$old getName] $slack $new_slack $other $other_worst]
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Repair hold, then setup
# Hold swaps keep setup at or above the lower of its value before the stage
# and the setup margin. Setup swaps then keep hold at or above the lower of
# its value after the hold swaps and the hold margin.
set tried {}
set hold_swaps [swap_paths min R $hold_margin $setup_floor]
lassign [hold_figures "after $hold_swaps hold swaps"] setup_middle hold_middle
set hold_floor [expr {min($hold_middle, $hold_margin)}]
set setup_swaps [swap_paths max SL 0.0 $hold_floor]
lassign [hold_figures "after $setup_swaps setup swaps"] setup_after hold_after
report_tns -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 2
report_checks -path_delay max -group_path_count 3 -digits 2

if {$hold_after < $hold_margin} {
  puts [format "hold_swap: hold WNS %.2f ps is under the %.1f ps margin, left to the scan hold stage" \
          $hold_after $hold_margin]
}
if {$setup_after < 0} {
  puts [format "hold_swap: setup WNS %.2f ps is under 0 after the swaps" $setup_after]
}
write_db $result_dir/hold_swap.odb
puts "hold_swap: wrote $result_dir/hold_swap.odb"
