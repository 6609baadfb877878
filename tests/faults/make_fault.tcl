# Faulty copy of the placed design

source flow/common.tcl
source flow/macros.tcl

set fault $::env(FAULT)
set output $::env(FAULT_DB)
read_db $result_dir/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc move_pin {name x y} {
  global block
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}

switch $fault {
  rotate_macro {
    # Turn the first line buffer upside down in place
    set inst [lindex [dict get [find_macros_by_role $block] line_buffer] 0]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "fault: [$inst getName] now R180"
  }
  lane_quarter {
    # Move one lane 1 data pin into the quarter of lane 0
    move_pin {lane1_data[0]} [expr {[$die xMin] + [$die dx] / 8}] [$die yMin]
    puts "fault: lane1_data\[0\] moved to the quarter of lane 0"
  }
  pin_side {
    # Move the core clock pin from the north edge to the south edge
    move_pin core_clk [expr {[$die xMin] + [$die dx] / 2}] [$die yMin]
    puts "fault: core_clk moved to the south edge"
  }
  default {
    error "fault: unknown fault $fault"
  }
}

write_db $output
puts "fault: wrote $output"
