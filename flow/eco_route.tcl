# Detailed routing after the eco stage, repair iterations

source flow/common.tcl
set_thread_count 12

read_db $result_dir/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/route_schedule.tcl

# Nets to route afresh
# The router can stop a repair step with DRT-1231 (a pin without an access
# point) on a net that the repair did not touch: on the rebuild of commit
# b1883bb, step 4 stopped 11 minutes in at the SE pin of a scan flop in lane
# 3's deskew store. scripts/eco_route.sh then names the pin in
# ECO_ROUTE_PINS and runs the stage again, and the wires of each named pin's
# net are taken off here, so that the net is routed from its guides.
if {[info exists ::env(ECO_ROUTE_PINS)] && $::env(ECO_ROUTE_PINS) ne ""} {
  set block [ord::get_db_block]
  foreach pin [split $::env(ECO_ROUTE_PINS)] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: pin $pin is not connected"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: wires of [$net getName] taken off for pin $pin"
  }
}

# Violations that the eco stage left
# The eco stage writes the router's markers of its last step to
# eco_drc.rpt. Where it left none, this stage routes nothing and the database
# goes on unchanged, with that report as its own.
set eco_report $report_dir/eco_drc.rpt
set stage_report $report_dir/eco_route_drc.rpt
if {![file exists $eco_report]} {
  error "eco_route: no router report $eco_report for $result_dir/eco.odb"
}
set file [open $eco_report]
set left [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco_route: $left violations left by the eco stage, from $eco_report"

# Repair within the budget
# The router does not store its markers in the database, so one step that
# routes what is open and checks every worker finds them again. The repair
# steps then go on from step 4 of the schedule, since the eco stage ended
# after step 3. On the rebuild, the eco stage's 60 minutes ended after step 3
# had taken 52 minutes and left 2,838 violations.
if {$left > 0} {
  detailed_route -output_drc $stage_report -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.950 3 true
  set violations [detailed_route_num_drvs]
  puts "eco_route: $violations violations in the routes read in"
  if {$violations > 0} {
    route_steps 4 63 $route_budget
  }
  drt::step_end
  puts "eco_route: [detailed_route_num_drvs] routing violations after the repair"
} else {
  file copy -force $eco_report $stage_report
}

write_db $result_dir/eco_route.odb
puts "eco_route: wrote $result_dir/eco_route.odb"
