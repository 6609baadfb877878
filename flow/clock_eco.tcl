# Clock tree repair on the routed database
#
# Sourced by flow/eco.tcl after the extracted parasitics and the SDC are
# read, inside an incremental global route. Two repairs, each for every leaf
# and every balanced group of every tree:
#
# - Leaves. A leaf is a tree net that drives register or SRAM clock pins.
#   Where a leaf's sinks span more than clock_eco_split_um (half perimeter of
#   their box), they are parted at the widest gap along the box's longer side
#   until each part is within it, and each further part gets a buffer of the
#   leaf driver's master, driven from the leaf driver's input net, so that it
#   keeps the same number of levels. Where a leaf buffer stands more than
#   clock_eco_move_um from the centre of its sinks, it is moved to that
#   centre: the wire then hangs on the stronger buffer one level up, which
#   drives fewer loads, and the clock pins get a short net.
# - Balance. The tree stage balanced its groups on placement estimates of the
#   wires; on the extracted routes of commit 13186d5 the group means moved by
#   -42 to +27 ps from those estimates. Each leaf's earliest and latest pin
#   are read at SS. The latest pin that a group keeps once its balancing
#   chain is gone, or the goal where that is later, is the latest that the
#   tree keeps; each chain gives up the buffers that make its group later
#   than that by more than a quarter of a buffer's delay, and each leaf whose
#   earliest pin is more than the window before that latest gets buffers at
#   its driver's input.
#
# The leaf repair and the balance read the extracted parasitics and do not
# re-time what they change. The caller legalizes the cells in
# clock_eco_changed_insts and routes the changed nets again;
# clock_eco_changed_nets names them.

set clock_eco_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
set clock_eco_split_um 60.0
set clock_eco_move_um 15.0
set clock_eco_delay_cell BUFx2_ASAP7_75t_SL
set clock_eco_changed_insts [dict create]
set clock_eco_changed_nets [dict create]

# Register and SRAM clock pins of a net
proc clock_eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk a tree
# Returns a list of leaves, each {net driver head chain}: head is the cell
# behind the nearest balancing chain above the leaf and chain that chain's
# buffers, root first; both are empty where no chain is above the leaf.
proc clock_eco_walk {root} {
  set leaves {}
  set pending [list [list $root "" {} {}]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net head chain open
    set driver [clock_eco_driver $net]
    if {[llength [clock_eco_sinks $net]] > 0 && $driver ne ""} {
      lappend leaves [list $net $driver $head $chain]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      if {[string match clock_balance* [$inst getName]]} {
        set next [list $head $chain [concat $open [list $inst]]]
      } elseif {[llength $open]} {
        set next [list $inst $open {}]
      } else {
        set next [list $head $chain {}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] {*}$next]
        }
      }
    }
  }
  return $leaves
}

proc clock_eco_all_leaves {} {
  global clock_eco_ports
  set block [ord::get_db_block]
  set leaves {}
  foreach port $clock_eco_ports {
    lappend leaves {*}[clock_eco_walk [[$block findBTerm $port] getNet]]
  }
  return $leaves
}

proc clock_eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Part a list of sinks at the widest gap until each part is within the span
proc clock_eco_part {sinks span_dbu} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [clock_eco_xy $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span_dbu || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [clock_eco_xy $sink] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $cut end] {lindex $item 1}]
  return [concat [clock_eco_part $first $span_dbu] [clock_eco_part $second $span_dbu]]
}

proc clock_eco_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [clock_eco_xy $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# Database edits
# The edits are made on the database, not by the resizer, which would
# estimate each changed net from a global route that does not reach the moved
# and new pins yet (GRT-0703). The caller legalizes the cells in
# clock_eco_changed_insts and routes the changed nets again.
set clock_eco_count 0
proc clock_eco_new_net {like} {
  global clock_eco_count
  incr clock_eco_count
  set net [odb::dbNet_create [ord::get_db_block] "clock_eco_net_$clock_eco_count"]
  $net setSigType [$like getSigType]
  dict set ::clock_eco_changed_nets [$net getName] 1
  return $net
}

# A buffer driving the given input pins from their net, at x y in dbu
proc clock_eco_buffer {master prefix pins x y} {
  global clock_eco_count clock_eco_changed_insts
  set block [ord::get_db_block]
  set from [[lindex $pins 0] getNet]
  dict set ::clock_eco_changed_nets [$from getName] 1
  incr clock_eco_count
  set inst [odb::dbInst_create $block $master "${prefix}_$clock_eco_count"]
  set net [clock_eco_new_net $from]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  dict set clock_eco_changed_insts [$inst getName] 1
  return $inst
}

# Take out a buffer that drives a single pin
proc clock_eco_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} {
    error "clock_eco: [$inst getName] drives more than one pin"
  }
  set load [lindex $loads 0]
  dict set ::clock_eco_changed_nets [$input getName] 1
  dict unset ::clock_eco_changed_nets [$output getName]
  $load disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
}

# Repair the leaves
# Returns {parts moves}. With apply 0 only counts and lists.
proc clock_eco_repair_leaves {apply} {
  global clock_eco_split_um clock_eco_move_um clock_eco_changed_insts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$clock_eco_split_um * $dbu}]
  set parts 0
  set moves 0
  foreach leaf [clock_eco_all_leaves] {
    lassign $leaf net driver
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set groups [clock_eco_part [clock_eco_sinks $net] $span]
    # The driver keeps the part nearest to it
    lassign [clock_eco_xy [$driver findITerm Y]] driver_x driver_y
    set keep 0
    set nearest 1e30
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [clock_eco_centre [lindex $groups $i]] cx cy
      set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set keep $i
      }
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [clock_eco_centre $group] cx cy
      if {$i != $keep} {
        incr parts
        puts [format "clock_eco: leaf %s: %d sinks parted off at (%.1f, %.1f)" [$net getName] \
          [llength $group] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        if {$apply} {
          set inst [clock_eco_buffer $master clock_leaf $group $cx $cy]
          [$inst findITerm A] disconnect
          [$inst findITerm A] connect $input
          dict set ::clock_eco_changed_nets [$input getName] 1
        }
        continue
      }
      set distance [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / $dbu}]
      if {$distance > $clock_eco_move_um} {
        incr moves
        puts [format "clock_eco: leaf %s: driver %s moved %.1f um to the centre of its %d sinks" \
          [$net getName] [$driver getName] $distance [llength $group]]
        if {$apply} {
          lassign [$driver getLocation] lx ly
          set ox [expr {$driver_x - $lx}]
          set oy [expr {$driver_y - $ly}]
          $driver setLocation [expr {int($cx - $ox)}] [expr {int($cy - $oy)}]
          dict set clock_eco_changed_insts [$driver getName] 1
          dict set ::clock_eco_changed_nets [$input getName] 1
          dict set ::clock_eco_changed_nets [$net getName] 1
        }
      }
    }
  }
  return [list $parts $moves]
}

# Earliest and latest register clock pin of a leaf
proc clock_eco_leaf_range {net} {
  set low 1e30
  set high -1e30
  foreach sink [clock_eco_sinks $net] {
    set arrival [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Balance one clock
# The latest goal is the latest arrival that the tree should keep. Each group
# whose latest pin is later than the goal, or than the latest pin that some
# other group keeps once its chain is gone, by more than a quarter of a step
# gives up that many chain buffers; each leaf whose earliest pin is then more
# than the window before it gets buffers at its driver's input. Returns
# {latest removed added}.
proc clock_eco_balance {port step goal window apply} {
  global clock_eco_delay_cell clock_eco_changed_insts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_eco_walk [[$block findBTerm $port] getNet]]
  set groups [dict create]
  set chains [dict create]
  set ranges [dict create]
  set low_all 1e30
  set high_all -1e30
  foreach leaf $leaves {
    lassign $leaf net driver head chain
    set key [expr {$head eq "" ? "leaf:[$net getName]" : [$head getName]}]
    dict lappend groups $key $leaf
    dict set chains $key $chain
    set range [clock_eco_leaf_range $net]
    dict set ranges [$net getName] $range
    set low_all [expr {min($low_all, [lindex $range 0])}]
    set high_all [expr {max($high_all, [lindex $range 1])}]
  }
  set latest $goal
  dict for {key members} $groups {
    set high -1e30
    foreach leaf $members {
      set high [expr {max($high, [lindex [dict get $ranges [[lindex $leaf 0] getName]] 1])}]
    }
    dict set highs $key $high
    set latest [expr {max($latest, $high - $step * [llength [dict get $chains $key]])}]
  }
  set removed 0
  set added 0
  set mixed 0
  set gone_all [dict create]
  dict for {key members} $groups {
    set chain [dict get $chains $key]
    set remove [expr {int(ceil(([dict get $highs $key] - $latest) / $step - 0.25))}]
    set remove [expr {max(0, min([llength $chain], $remove))}]
    if {$remove > 0} {
      set gone [lrange $chain end-[expr {$remove - 1}] end]
      foreach inst $gone {
        if {[dict exists $gone_all [$inst getName]]} {
          error "clock_eco: chain buffer [$inst getName] is above two heads"
        }
        dict set gone_all [$inst getName] 1
      }
      incr removed $remove
      if {$apply} {
        foreach inst $gone {
          clock_eco_unbuffer $inst
        }
      }
    }
    foreach leaf $members {
      lassign $leaf net driver
      set low [expr {[lindex [dict get $ranges [$net getName]] 0] - $step * $remove}]
      set add [expr {int(ceil(($latest - $window - $low) / $step))}]
      if {$add <= 0} {
        continue
      }
      if {[llength [clock_eco_sinks $net]] != [llength [$net getITerms]] - 1} {
        incr mixed
        continue
      }
      incr added $add
      if {$apply} {
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        lassign [clock_eco_xy $input] x y
        set cell [[ord::get_db] findMaster $clock_eco_delay_cell]
        set pin $input
        for {set i 0} {$i < $add} {incr i} {
          set pin [[clock_eco_buffer $cell clock_balance_eco [list $pin] $x $y] findITerm A]
        }
      }
    }
  }
  puts [format "clock_eco: %s: %d groups, %d leaves, pins %.1f to %.1f ps; latest kept %.1f ps, earliest wanted %.1f ps; %d chain buffers removed, %d added; %d early leaves left, their net also feeding the tree" \
    $port [dict size $groups] [llength $leaves] $low_all $high_all $latest [expr {$latest - $window}] $removed $added $mixed]
  return [list $latest $removed $added]
}
