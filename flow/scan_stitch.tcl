# Scan chain stitching

source flow/common.tcl
set_thread_count $thread_count

read_db $result_dir/global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Clock port of a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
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
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort scan flops into their clock domains
set domains {}
set sync_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
  }
  dict lappend domains $clock $inst
  if {[regexp {sync[^.]*\.stage\\?\[} [$inst getName]]} {
    incr sync_count
  }
}
puts "scan_stitch: $sync_count synchronizer stages are kept away from chain ends"

# Order one chain as a loop from the west edge and back
# The lower half runs east and the upper half returns west, so both ends of
# the chain lie near the scan pins.
proc loop_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set by_y [lsort -integer -index 2 $points]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap point [concat $outward $back] {lindex $point 0}]
}

# Move a synchronizer stage off the end of a chain
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {sync[^.]*\.stage\\?\[} [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan_stitch: a chain holds only synchronizer stages"
}

# Split each domain into its chains by x
set chains {}
dict for {clock chain_ids} $scan_domains {
  set insts [dict get $domains $clock]
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]
  set count [llength $chain_ids]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    dict set chains [lindex $chain_ids $part] [safe_end [loop_order [lrange $sorted $first $last]]]
  }
}

# Scan enable to every scan flop
# The flops join the clock gates behind the port buffer, so that the port
# itself drives one buffer only.
set scan_en [$block findNet scan_en]
set loads [$scan_en getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_en [[[lindex $loads 0] getInst] findITerm [lindex $buffer_cell 2]]
  set scan_en [$scan_en getNet]
}
puts "scan_stitch: scan enable net [$scan_en getName]"

# Port buffer beside its pin
proc port_buffer {name bterm} {
  global db block buffer_cell
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffer_cell 0]] $name]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch
# SDFH has only QN, so each stage inverts the data that passes it. Test
# patterns must take the inversion into account at every other flop.
set old_nets {}
dict for {chain insts} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer "scan_in_buffer_$chain" $scan_in]
  [$input_buffer findITerm [lindex $buffer_cell 1]] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$input_buffer findITerm [lindex $buffer_cell 2]] connect $net

  # A flop whose output synthesis left open gets a net for the chain
  foreach inst $insts {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]"]
      $output connect $net
    }
  }

  # Move the scan output off its constant
  lappend old_nets [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set output_buffer [port_buffer "scan_out_buffer_$chain" $scan_out]
  [$output_buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$output_buffer findITerm [lindex $buffer_cell 2]] connect $out_net

  puts [format "scan_stitch: chain %2d %-9s %5d flops, last %s" $chain \
    [lindex [dict keys [dict filter $scan_domains script {clock ids} {expr {$chain in $ids}}]] 0] \
    [llength $insts] [[lindex $insts end] getName]]
}

# Remove the constants that drove the scan outputs
foreach net [lsort -unique $old_nets] {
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
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Join new cells to the supplies
global_connect

write_db $result_dir/scan_stitched.odb
puts "scan_stitch: wrote $result_dir/scan_stitched.odb"
