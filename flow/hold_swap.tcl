# Hold repair on the routed database by threshold swaps
#
# The eco stage repairs hold to a 5 ps margin on estimated wires, and its
# route then moves some of those nets. On the rebuild of commit b1883bb, the
# extracted eco route left one endpoint at -0.07 ps at FF (the write-data pin
# wd_in[24] of an SRAM in engine 0's pixel ring, behind a hold buffer and an
# LVT inverter). A buffer here would need a new route; a threshold swap does
# not, because the RVT, LVT and SLVT views of a cell share their outline and
# pin shapes, so the wires stay as they are and the eco route's SPEF still
# holds for every net.
#
# For each endpoint whose hold slack at either corner is under the margin,
# the cells of its worst hold path between the launching register and the
# endpoint are swapped to their RVT view, the slowest flavour in the kit, one
# at a time from the endpoint back. A swap stays only if the endpoint's hold
# slack rises and the design's worst setup slack stays at or above the
# lower of its value before the stage and the setup margin; otherwise it is
# undone. The stage fails if an endpoint stays under 0 ps.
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

# The RVT master of a cell of another flavour, or "" where there is none or
# its outline differs.
proc rvt_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    return ""
  }
  set rvt [$::db findMaster ${base}_ASAP7_75t_R]
  if {$rvt eq "NULL"} {
    return ""
  }
  if {[$rvt getWidth] != [$master getWidth] || [$rvt getHeight] != [$master getHeight]} {
    return ""
  }
  return $rvt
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

proc endpoint_hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    error "hold_swap: no hold path to [get_full_name $pin]"
  }
  return [ps [[lindex $ends 0] slack]]
}

set swapped 0
set tried {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  puts "hold_swap: round $round, [llength $ends] endpoints under $hold_margin ps"
  if {[llength $ends] == 0} {
    break
  }
  if {$round == 1} {
    set first [ps [[lindex $ends 0] slack]]
    if {abs($first - $hold_before) > 0.01} {
      error "hold_swap: worst path end at $first ps against a hold WNS of $hold_before ps"
    }
  }
  set changed 0
  foreach end $ends {
    set end_pin [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    set end_inst [[$end pin] instance]
    # cells of the data path, from the endpoint back to the launching
    # register or input port; the path's pins include its clock path, which
    # this stage leaves alone
    set insts {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq $end_inst} {
        continue
      }
      set name [get_full_name $inst]
      if {$name eq ""} {
        break
      }
      set db_inst [db_inst $name]
      if {[[$db_inst getMaster] isSequential]} {
        break
      }
      if {$name ni $insts} {
        lappend insts $name
      }
    }
    puts [format "hold_swap: %s at %.2f ps, data path cells: %s" $end_pin $slack [join $insts ", "]]
    foreach name $insts {
      if {$slack >= $hold_margin} {
        break
      }
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      set inst [db_inst $name]
      set old [$inst getMaster]
      set new [rvt_master $old]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster $new
      set new_slack [endpoint_hold_slack [$end pin]]
      set setup [sta::worst_slack -max]
      if {$new_slack > $slack && $setup >= $setup_floor} {
        puts [format "hold_swap: %s %s -> %s, %s hold %.2f -> %.2f ps, setup WNS %.2f ps" \
                $name [$old getName] [$new getName] $end_pin $slack $new_slack $setup]
        set slack $new_slack
        incr swapped
        incr changed
      } else {
        $inst swapMaster $old
        puts [format "hold_swap: %s kept as %s (hold %.2f -> %.2f ps, setup WNS %.2f ps)" \
                $name [$old getName] $slack $new_slack $setup]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}

lassign [hold_figures "after $swapped swaps"] setup_after hold_after
report_tns -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 2

if {$hold_after < 0} {
  error "hold_swap: hold WNS [format %.2f $hold_after] ps is still under 0"
}
write_db $result_dir/hold_swap.odb
puts "hold_swap: wrote $result_dir/hold_swap.odb"
