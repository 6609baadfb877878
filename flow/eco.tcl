# Timing repair on the routed database

source flow/common.tcl
set_thread_count $thread_count

read_db $result_dir/route.odb
read_corner_libs

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Reserve routing resources as the global route did
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Time on the extracted wires
# The wires were extracted by flow/extract.tcl in a session of its own,
# because extraction damages the routing of the database that it measures. On
# a routed database the repair keeps these parasitics for every net that it
# leaves alone and estimates each net that it changes from its global route.
# The SDC is read after them, so that the port budgets follow the routed tree.
read_spef -corner slow $result_dir/route.spef
read_spef -corner fast $result_dir/route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Legalize only what the repair changed
# Each cell that the legalizer moves loses the wires of its nets and is routed
# again. On the routed database of commit 49435e4 the legalizer moved
# neighbours aside for 651 new cells (892 um in all), and the router then
# found 22,299 violations where the routed database had 18. Cells whose
# master is unchanged are therefore locked while the new and resized cells
# are legalized, and released afterwards.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc legalize_changed {} {
  global block masters_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
        ![dict exists $::clock_eco_changed_insts $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Follow every change with the global router
# Each net that a repair touches gets a global route, and its estimate, at
# once.
global_route -start_incremental

# Repair the clock trees
# Leaves whose sinks are far apart are parted and leaf buffers far from their
# sinks are moved to them (flow/clock_eco.tcl), for every leaf of every tree;
# the core tree's balancing chains are then trimmed where the extracted
# routes made a group late, and the earliest leaves get delay. The core
# tree's latest pin should stay within 455 ps at SS where the chains allow,
# and its earliest within 60 ps of the latest. One BUFx2 is about 18 ps at SS.
# The changed clock nets are not estimated again: a moved net keeps its
# extracted parasitics and a new one has none until the eco route's
# extraction (an estimate of single nets, est::estimate_parasitic_net, stopped
# OpenROAD with a segmentation fault).
source flow/clock_eco.tcl
lassign [clock_eco_repair_leaves 1] parts moves
puts "eco: $parts leaf parts, $moves leaf buffers moved"
clock_eco_balance core_clk 18.0 455.0 60.0 1
legalize_changed
global_route -end_incremental -congestion_report_file $report_dir/eco_clock_congestion.rpt -verbose
puts "eco: [dict size $clock_eco_changed_nets] clock nets routed again"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Repair slew, capacitance and fanout
# The chains re-ordered by leaf after the tree have hops across leaf groups,
# and no repair follows the re-stitch before routing. On the global routes of
# commit 49435e4, 771 pins were over the 320 ps slew limit, scan inputs up to
# 1.55 ns, and two flop outputs over their capacitance limit.
# The slew margin is 25%: the wires are estimates from the global routes, and
# the routed wires of nets that this repair buffered with 10% of margin read
# up to 341.3 ps at FF against the 320 ps limit (commit 13186d5).
# The func constraints hold the scan inputs at 0, and the repair leaves every
# net that a constant drives: with them held, the nets from the scan input
# buffers at the west edge to the first flop of each chain, up to 628 um
# long, kept their slew of up to 2.7 ns at the tree stage of the rebuild
# after commit 42fa6f4, through two more design repairs. They are released
# for this repair only.
report_check_types -max_slew -max_capacitance -max_fanout
unset_case_analysis [get_ports scan_in*]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_in*]
report_check_types -max_slew -max_capacitance -max_fanout

# Repair hold without giving up setup
# The margin is 5 ps, half that after the tree, because only the changed nets
# are estimates here. The repair takes its hold buffers only from the least
# leaky flavour, RVT here, so the RVT hold buffers are freed for this repair:
# with only the LVT ones free it took BUFx2_ASAP7_75t_R throughout.
#
# The scan inputs get their shift hold budgets for this repair. The func
# constraints hold scan_in at 0, so until now no repair saw hold at the scan
# inputs: the final layout of commit 95e8e86 missed shift hold by 31.22 ps at
# SS at the first flop of chain 5, whose clock arrives 33.6 ps after the
# mean arrival that the shift budget counts from. In shift each scan input is
# held for 0 ps after the mean arrival of its chain's clock
# (constraints/shift.sdc); hold does not depend on the period, so the func
# clocks serve, and the scan inputs get no setup budget here. They are held
# at 0 again for the setup repair.
unset_case_analysis [get_ports scan_in*]
set chain_clocks {lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
}
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 4 -digits 2
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
  */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use_cells
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 4 -digits 2
set_case_analysis 0 [get_ports scan_in*]

# Legalize the new cells
legalize_changed
global_route -end_incremental -congestion_report_file $report_dir/eco_hold_congestion.rpt -verbose

# Repair setup by sizing
# Only threshold swaps, sizing and pin swaps are used: rebuffering a net needs
# its whole global route, and a route read back from the database's guides can
# miss a port's pin, which stopped the repair on a routed test block
# (RSZ-0074). The repair keeps the extracted parasitics of the cells that the
# legalizer moved aside for the hold buffers, although their nets were
# rerouted, so it works to a margin of 15 ps. On that block a repair to 0 ps
# came out 9 ps short once the result was routed and extracted. Each move
# re-times both corners of the whole block, so the moves are bounded.
global_route -start_incremental
repair_timing -setup -setup_margin 15 -sequence "vt_swap,sizeup,swap" -max_iterations 200
legalize_changed
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -verbose
set cells_after [llength [$block getInsts]]
puts "eco: [expr {$cells_after - $cells_before}] cells added, $cells_after in all"

# Time on the extracted and the new global routes
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Join new cells to the supplies
global_connect

# Write the repaired database
# The nets that the incremental global route rerouted have lost their wires
# and keep their guides. The eco route stages route them, so that a router
# stop such as DRT-1231 repeats only the route and not the repairs.
write_db $result_dir/eco.odb
puts "eco: wrote $result_dir/eco.odb"
