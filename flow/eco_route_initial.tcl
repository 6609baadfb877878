# Detailed routing of the nets that the eco stage changed

source flow/common.tcl
set_thread_count 12

read_db $result_dir/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/route_schedule.tcl
source flow/reroute_pins.tcl
reroute_named_pins eco_route_initial

# Route the changed nets
# The eco stage's incremental global route took the wires off every net that
# it rerouted. One step that routes only the nets without wires keeps every
# other wire and finds the markers, and the repair steps of the schedule then
# clear the violations near them within the route budget. The eco route
# stage goes on from here where the budget stops the repair.
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -single_step_dr
drt::step_dr 7 0 3 8 0 8 0.950 3 true
set violations [detailed_route_num_drvs]
puts "eco_route_initial: $violations violations after the changed nets were routed"
if {$violations > 0} {
  route_steps 3 63 $route_budget
}
drt::step_end
puts "eco_route_initial: [detailed_route_num_drvs] routing violations after the repair"

write_db $result_dir/eco_route_initial.odb
puts "eco_route_initial: wrote $result_dir/eco_route_initial.odb"
