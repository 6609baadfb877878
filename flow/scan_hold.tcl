# Hold repair with buffers on the routed database

source flow/common.tcl
set_thread_count $thread_count

read_db $result_dir/hold_swap.odb
read_corner_libs

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Reserve routing resources as the global route did
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Time on the eco route's extracted wires
# The hold swap stage changed only thresholds, so every wire and its SPEF are
# those of the eco route.
read_spef -corner slow $result_dir/eco_route.spef
read_spef -corner fast $result_dir/eco_route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Give the scan inputs their shift budgets
# The func constraints hold scan_in at 0. In shift each input is held for
# 0 ps after the mean arrival of its chain's clock (constraints/shift.sdc),
# and on the final layout of commit 95e8e86, whose stages never saw that
# budget, the first flop of chain 5 saw its clock 33.6 ps after that mean,
# 31.22 ps short at SS. The eco stage now repairs hold under these budgets,
# and this stage checks them again after the eco route and the hold swap,
# which move and change cells on those paths. Hold does not depend on the
# period, so the func clocks serve, and the scan inputs get no setup budget
# here.
unset_case_analysis [get_ports scan_in*]
set chain_clocks {lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
}
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 4 -digits 2
report_worst_slack -max
report_worst_slack -min
report_tns -min
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Pass the database on where nothing is under the margin
# Where every hold slack, the scan inputs' among them, is at or above the
# margin after the hold swap stage, the database and the eco route's SPEF go
# on unchanged, without the hour that the route of new nets takes.
set hold_margin 2
set hold_worst [sta::worst_slack -min]
if {$hold_worst >= $hold_margin} {
  puts [format "scan_hold: hold WNS %.2f ps is at or above the %d ps margin, nothing to repair" \
    $hold_worst $hold_margin]
  write_db $result_dir/scan_hold.odb
  file copy -force $result_dir/eco_route.spef $result_dir/scan_hold.spef
  puts "scan_hold: wrote $result_dir/scan_hold.odb and $result_dir/scan_hold.spef unchanged"
  exit 0
}
puts [format "scan_hold: hold WNS %.2f ps is under the %d ps margin, repairing" $hold_worst $hold_margin]

# Legalize only the new cells
# Every cell that was placed before is locked, as in the eco stage, so that
# only the hold buffers move and no other net loses its wires.
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
proc legalize_new {} {
  global block names_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $names_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "scan_hold: [llength $locked] placed cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair hold to 2 ps
# The margin is that of the hold swap stage, so only the endpoints that its
# swaps left under it take buffers, the scan inputs among them. RVT hold
# buffers are freed for this repair, as in the eco stage.
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
  */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
legalize_new
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/scan_hold_congestion.rpt -verbose
set cells_after [llength [$block getInsts]]
puts "scan_hold: [expr {$cells_after - $cells_before}] cells added, $cells_after in all"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Take the wires off nets to route afresh
# scripts/eco_route.sh runs this stage as it runs the eco route stages.
source flow/reroute_pins.tcl
reroute_named_pins scan_hold

# Route the new nets
# One step routes the nets that the incremental global route left without
# wires and finds the markers near them, and the schedule's repair steps
# then clear them within the route budget.
set stage_report $report_dir/scan_hold_drc.rpt
source flow/route_schedule.tcl
set_thread_count 12
detailed_route -output_drc $stage_report -verbose 1 -single_step_dr
drt::step_dr 7 0 3 8 0 8 0.950 3 true
set violations [detailed_route_num_drvs]
puts "scan_hold: $violations violations after the new nets were routed"
if {$violations > 0} {
  route_steps 4 63 $route_budget
}
drt::step_end
puts "scan_hold: [detailed_route_num_drvs] routing violations after the repair"
global_connect

write_db $result_dir/scan_hold.odb
puts "scan_hold: wrote $result_dir/scan_hold.odb"

# Extract and time the result
# Extraction leaves its marks in the database that it measures, so it runs
# after the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/scan_hold.spef
read_spef -corner slow $result_dir/scan_hold.spef
read_spef -corner fast $result_dir/scan_hold.spef
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 4 -digits 2
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts "scan_hold: wrote $result_dir/scan_hold.spef"
