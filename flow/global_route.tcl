# Global routing

source flow/common.tcl
set_thread_count $thread_count

read_db $result_dir/cts_repaired.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Take the tree builder's rules off the gated branches
# clock_tree_synthesis -apply_ndr root_only gives the root net of every tree a
# rule of its own (CTS_NDR_*), the roots behind the clock gates too. Global
# routing counted about 40 tracks a gcell for each of them: on the hold-repaired
# database of the bus-port netlist, the five root nets behind the gates of PPS
# words 20, 21, 27, 28 and 29 overflowed 20 gcells at y = 61 um by 190 to 400
# tracks each, the congestion iterations had not converged after 50 rounds,
# and the router then dropped a rule by itself (GRT-0273). These nets are short
# and local. The trunk rule on the nets next to the clock ports stays.
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr freed
  }
}
puts "global_route: tree builder's rule taken off $freed clock nets"

# Reserve routing resources
# M2 and M3 carry the cell pins and the follow-pin vias, so they keep more in
# reserve than the straps' layers above them. M5 and M6 lose part of each
# track to the power straps already.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Route
global_route -guide_file $result_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup on the global routes
# The number of moves is bounded, because with both corners and the built tree
# each move re-times the whole block. The routes of changed nets are updated
# incrementally. Hold is left to the eco stage, which repairs it on extracted
# wires. The tree repair's 10 ps of hold margin on placement estimates does not
# cover the global routes, which read a hold miss both before and after this
# setup repair (the run records give each run's figures), and a hold repair
# with incremental routing had not finished its first pass after 75 minutes on
# the 300,000-cell netlist of an earlier RTL.
global_route -start_incremental
repair_timing -setup -repair_tns 0 -max_iterations 50
detailed_placement
global_route -end_incremental -guide_file $result_dir/route.guide \
  -congestion_report_file $report_dir/grt_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Join new cells to the supplies
global_connect

write_db $result_dir/grt.odb
puts "global_route: wrote $result_dir/grt.odb"
