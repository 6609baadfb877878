# Floorplan and scan check

source flow/common.tcl
source flow/macros.tcl

set db_file $result_dir/placed.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
puts "check: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 5.0) > 0.05} {
  fail [format "outline is %.3f:1, not 5:1" $ratio]
} else {
  pass [format "outline %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > 65.0} {
  fail [format "utilization %.1f%% is over 65%%" $utilization]
} else {
  pass [format "utilization %.1f%% of the core (cells, taps and macros)" $utilization]
}

# Macros: roles, orientation and place
set roles [find_macros_by_role $block]
set macros {}
dict for {role insts} $roles {
  foreach inst $insts {
    lappend macros $inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      fail "[$inst getName] is $orient, not R0 or MY"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
  }
}

# Macro pin edges face a channel
# R0 has its pins on the west edge and MY on the east. At least 15 um must be
# free of other macros in front of every pin edge.
set channel_min 15.0
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [um [$box xMax]]
    set x1 [expr {$x0 + $channel_min}]
  } else {
    set x1 [um [$box xMin]]
    set x0 [expr {$x1 - $channel_min}]
  }
  if {$x0 < $core_x0 - 0.001 || $x1 > $core_x1 + 0.001} {
    fail "pin edge of [$inst getName] is closer than $channel_min um to the core edge"
    incr blocked
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[um [$other_box xMax]] > $x0 + 0.001 && [um [$other_box xMin]] < $x1 - 0.001 &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "pin edge of [$inst getName] faces [$other getName]"
      incr blocked
    }
  }
}
if {!$blocked} {
  pass "every SRAM pin edge faces at least $channel_min um of channel"
}

# Engines mirror each other, line buffers outermost
set mirror_errors 0
dict for {role insts} $roles {
  if {$role eq "packet"} {
    continue
  }
  set engine0 [lmap inst $insts {expr {[engine_of $inst] == 0 ? $inst : [continue]}}]
  set engine1 [lmap inst $insts {expr {[engine_of $inst] == 1 ? $inst : [continue]}}]
  foreach first $engine0 second $engine1 {
    set box0 [$first getBBox]
    set box1 [$second getBBox]
    set mirrored_x [expr {[$core xMin] + [$core xMax] - [$box0 xMax]}]
    set flipped [expr {[$first getOrient] eq "R0" ? "MY" : "R0"}]
    if {abs([$box1 xMin] - $mirrored_x) > 1 || [$box1 yMin] != [$box0 yMin] || [$second getOrient] ne $flipped} {
      fail "[$second getName] is not the mirror of [$first getName]"
      incr mirror_errors
    }
  }
}
if {!$mirror_errors} {
  pass "engine 1 mirrors engine 0 about the centre"
}

proc edge_distance {inst} {
  global core
  set box [$inst getBBox]
  return [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]
}
set line_far 0
foreach inst [dict get $roles line_buffer] {
  set line_far [expr {max($line_far, [edge_distance $inst])}]
}
set inner_near 1e12
foreach role {staging balance chunk} {
  foreach inst [dict get $roles $role] {
    set inner_near [expr {min($inner_near, [edge_distance $inst])}]
  }
}
if {$line_far > $inner_near} {
  fail "a line buffer column is not outermost"
} else {
  pass "line buffer columns are outermost"
}

set packet_x {}
foreach inst [dict get $roles packet] {
  lappend packet_x [[$inst getBBox] xMin]
}
set packet_center [expr {[um [lindex $packet_x 0]] + 8.36 - ($core_x0 + $core_x1) / 2.0}]
if {[llength [lsort -unique $packet_x]] != 1 || abs($packet_center) > 20.0} {
  fail "packet buffers are not one column at the north centre"
} else {
  pass [format "packet buffers in one column, %.1f um from the centre" $packet_center]
}

# Keep-outs
# No cell may sit within the 2 um halo of an SRAM, and every SRAM carries a
# hard placement blockage over its halo.
set halo 2.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[um [$box xMax]] > [um [$macro_box xMin]] - $halo + 0.001 && [um [$box xMin]] < [um [$macro_box xMax]] + $halo - 0.001 &&
        [um [$box yMax]] > [um [$macro_box yMin]] - $halo + 0.001 && [um [$box yMin]] < [um [$macro_box yMax]] + $halo - 0.001} {
      if {$intruders < 10} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
set guarded {}
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL" && ![$blockage isSoft]} {
    lappend guarded [$owner getName]
  }
}
foreach macro $macros {
  if {[$macro getName] ni $guarded} {
    fail "[$macro getName] has no placement blockage"
    incr intruders
  }
}
if {!$intruders} {
  pass "no cell within $halo um of an SRAM, and each SRAM has its blockage"
}

# Channel utilization
# Each channel is the gap between macro columns over the height of the
# columns. Cells, taps and repair buffers count against its free area.
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set columns [list [um [$box xMin]] [um [$box xMax]]] 1
}
set edges [lsort -real -index 0 [dict keys $columns]]
set column_bottom 1e9
foreach inst $macros {
  set column_bottom [expr {min($column_bottom, [um [[$inst getBBox] yMin]])}]
}
set previous $core_x0
set channels {}
foreach edge [concat $edges [list [list $core_x1 $core_x1]]] {
  lassign $edge x0 x1
  if {$x0 - $previous > 5.0} {
    lappend channels [list $previous $x0]
  }
  set previous [expr {max($previous, $x1)}]
}
set worst_channel 0.0
foreach channel $channels {
  lassign $channel x0 x1
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[um $x] >= $x0 && [um $x] < $x1 && [um $y] >= $column_bottom} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free [expr {(min($x1 - $x0, $x1 - $x0 - 2 * $halo)) * ($core_y1 - $column_bottom)}]
  set density [expr {100.0 * $cell_area / $free}]
  set worst_channel [expr {max($worst_channel, $density)}]
  if {$density > 65.0} {
    fail [format "channel %.1f to %.1f um is %.1f%% full" $x0 $x1 $density]
  }
}
pass [format "%d channels, the fullest at %.1f%% of its rows" [llength $channels] $worst_channel]

# Pins: sides, lane quarters and lane order
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= [$die yMin] + 500} { return [list south $x] }
  if {$y >= [$die yMax] - 500} { return [list north $x] }
  if {$x <= [$die xMin] + 500} { return [list west $y] }
  if {$x >= [$die xMax] - 500} { return [list east $y] }
  return [list inside $x]
}

set pin_errors 0
set lane_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
    incr pin_errors
    continue
  }
  lassign [pin_side $bterm] side along
  if {[regexp {^lane(\d)_} $name -> lane]} {
    set expected south
    set low [expr {[$core xMin] + $lane * [$core dx] / 4.0}]
    set high [expr {[$core xMin] + ($lane + 1) * [$core dx] / 4.0}]
    if {$side eq "south" && ($along < $low || $along > $high)} {
      fail "$name lies outside the quarter of lane $lane"
      incr pin_errors
    }
    dict lappend lane_span $lane $along
  } elseif {[regexp {^(usb4_|core_clk$|core_rst_n$)} $name]} {
    set expected north
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {$side eq "north" && abs($along - $middle) > 0.1 * [$die dx]} {
      fail "$name is not at the north centre"
      incr pin_errors
    }
  } elseif {[regexp {^(reg_|cfg_clk$|cfg_rst_n$)} $name]} {
    set expected east
  } elseif {[regexp {^scan_} $name]} {
    set expected west
  } else {
    set expected "none"
  }
  if {$side ne $expected} {
    fail "$name is on the $side edge, not $expected"
    incr pin_errors
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  set next [expr {$lane + 1}]
  if {[dict exists $lane_span $lane] && [dict exists $lane_span $next] &&
      [tcl::mathfunc::max {*}[dict get $lane_span $lane]] >= [tcl::mathfunc::min {*}[dict get $lane_span $next]]} {
    fail "lane $lane pins are not west of lane $next"
    incr pin_errors
  }
}
if {!$pin_errors} {
  pass "pin sides, lane quarters and lane order"
}

# Scan chains
# Each chain is traced from its scan_in port through buffers, SI pins and QN
# outputs to its scan_out port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan sinks of a net, through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set scan_total 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_total
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops are not scan flops"
}

# Scan enable to every scan flop, through buffers
set enable_sinks 0
set scan_en_net [$block findNet scan_en]
set pending [list $scan_en_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
      incr enable_sinks
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {$enable_sinks != $scan_total} {
  fail "scan_en reaches $enable_sinks of $scan_total scan flops"
}

set chained 0
set chain_errors 0
dict for {clock chain_ids} $scan_domains {
  foreach chain $chain_ids {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set sinks [scan_sinks [$scan_in getNet]]
    set length 0
    set last ""
    set seen_clocks {}
    while {1} {
      if {[llength $sinks] != 1} {
        fail "chain $chain forks or breaks after $length flops"
        incr chain_errors
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $object"
          incr chain_errors
        }
        break
      }
      incr length
      set last $object
      dict set seen_clocks [clock_source [$object findITerm CLK]] 1
      set sinks [scan_sinks [[$object findITerm QN] getNet]]
    }
    incr chained $length
    if {[dict keys $seen_clocks] ne [list $clock]} {
      fail "chain $chain mixes clocks [dict keys $seen_clocks], expected $clock"
      incr chain_errors
    }
    if {$last ne "" && [regexp {sync[^.]*\.stage\\?\[} [$last getName]]} {
      fail "chain $chain ends on synchronizer stage [$last getName]"
      incr chain_errors
    }
    puts [format "check:      chain %2d on %-9s %5d flops" $chain $clock $length]
  }
}
if {$chained != $scan_total} {
  fail "chains hold $chained of $scan_total scan flops"
  incr chain_errors
}
if {!$chain_errors && !$plain && $enable_sinks == $scan_total} {
  pass "16 chains, one clock each, $scan_total scan flops, scan_en on all"
}

# Layers
# The flow must route on M7 at most, and nothing in the layout may rise above.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_errors 0
foreach setting [list $signal_layers $clock_layers] {
  lassign [split $setting -] low high
  if {$high ne $top_layer || [[$tech findLayer $low] getRoutingLevel] < 1} {
    fail "routing layers $setting do not end on $top_layer"
    incr layer_errors
  }
}
if {$top_layer ne "M7"} {
  fail "the flow's top layer is $top_layer, not M7"
  incr layer_errors
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [$layer getName]"
        incr layer_errors
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [$layer getName]"
        incr layer_errors
      }
    }
  }
}
foreach supply {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne {M7}} {
    fail "$supply pins are on [dict keys $layers], not M7"
    incr layer_errors
  }
}
if {!$layer_errors} {
  pass "routing $signal_layers (clock $clock_layers), supply pins on M7, nothing above M7"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all floorplan and scan targets met"
exit 0
