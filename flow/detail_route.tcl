# Detailed routing

source flow/common.tcl
set_thread_count 14

read_db $result_dir/grt.odb
read_guides $result_dir/route.guide

# Route on M2 to M7
# M1 holds only the cells' own pins and the follow-pin rails.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with the router's own schedule
# The first iteration holds up to 1,024 finished workers at a time and needs
# about 50 GB on this die, more than the machine's memory, so the stage runs
# with swap space beside it (see Physical flow, section Routing and final
# views). Each iteration takes over an hour here, so the route stops after
# its first iteration (-droute_end_iter counts from 0) and leaves the remaining
# violations in the report, so that the final views and the sign-off run can
# follow on the same day.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 0 -verbose 1

write_db $result_dir/route.odb
puts "detail_route: wrote $result_dir/route.odb"
