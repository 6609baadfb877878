# Detailed routing after the eco stage, repair iterations

source flow/common.tcl
set_thread_count 12

read_db $result_dir/eco_route_initial.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/route_schedule.tcl

# Nets to route afresh
# On the rebuild of commit b1883bb, step 4 stopped 11 minutes in with
# DRT-1231 at the SE pin of a scan flop in lane 3's deskew store.
source flow/reroute_pins.tcl
reroute_named_pins eco_route

# Violations that the first eco route left
# The first eco route stage writes the router's markers of its last step to
# eco_drc.rpt. Where it left none, this stage routes nothing and the database
# goes on unchanged, with that report as its own.
set eco_report $report_dir/eco_drc.rpt
set stage_report $report_dir/eco_route_drc.rpt
if {![file exists $eco_report]} {
  error "eco_route: no router report $eco_report for $result_dir/eco_route_initial.odb"
}
set file [open $eco_report]
set left [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco_route: $left violations left by the first eco route, from $eco_report"

# Repair within the budget
# The router does not store its markers in the database, so one step that
# routes what is open and checks every worker finds them again. The repair
# steps then go on from step 4 of the schedule, the step after the first
# repair step, which the route budget lets run whatever it takes. On the
# rebuild of commit b1883bb that step took 52 minutes and left 2,838
# violations. Where the first eco route ran further, the steps after step 4
# run again, with their higher costs.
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
