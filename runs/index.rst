Runs
====

Each row is one run of the flow on the full-size RTL. WNS and TNS are setup
at SS with 5% derate and the specification's uncertainty, with placement
parasitics unless the stage says otherwise. Hold is the worst hold slack at
SS and FF after the tree.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial placement
     - working RTL between commits 15e7327 and 9f6578b
     - detailed placement, scan stitched
     - -491
     - -1,453
     - not run
     - not run
     - not run
     - 46,026 placed (59,799 at synthesis)
     - *Trial placement*
   * - supply check
     - same netlist
     - global placement, check_place
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - *Trial placement*, section Supply check
   * - re-pipelined engine
     - commit 9f6578b
     - detailed placement, scan stitched, checks
     - -358
     - -216
     - not run
     - not run
     - not run
     - 43,809 placed (59,580 at synthesis)
     - *Re-pipelined engine*
   * - first clock tree
     - commit 9f6578b, flow of b83d1b3
     - clock tree, hold repair, global route
     - -407 (global routes, after 50 moves of repair)
     - -482
     - -102 ps (36,001 hold buffers)
     - 0
     - not run
     - 43,809 placed, +4% of hold buffers
     - *First clock tree and global route*
   * - area pass
     - commit 1f190f3
     - detailed placement, scan stitched, checks
     - +2.0
     - 0
     - not run
     - not run
     - not run
     - 203,238 cells at synthesis
     - *Area pass*
   * - lane receivers in their quarters
     - commit 1f190f3, flow of 737d3b1
     - detailed placement, checks, Gray buses
     - -3.4
     - -0.003
     - not run
     - not run
     - not run
     - 212,081 cells placed
     - *Area pass*
   * - first route
     - commit 1f190f3, flow of 8ce06cf
     - clock tree, hold repair, global route; detailed route stopped out of
       memory
     - -63 (global routes)
     - -0.58
     - -73 ps (32,281 hold buffers)
     - 0
     - not reached
     - 211,747 placed, +4.3% of hold buffers
     - *First route of the area-pass netlist*
   * - refused rate-control sets, lanes in quarters
     - commit 810a092
     - detailed placement, scan stitched, checks
     - +5.8
     - 0
     - not run
     - not run
     - not run
     - 202,872 cells at synthesis, 211,822 placed
     - *Area pass*
   * - frozen RTL, route in single steps
     - commit 953a016
     - clock tree, hold repair, global route; detailed route stopped in its
       second iteration
     - -39.4 (global routes)
     - -2.84
     - -89.3 ps (32,209 hold buffers)
     - 0
     - 123,253 after the first iteration
     - 202,872 cells at synthesis, +4.3% of hold buffers
     - *Detailed route in single steps*
   * - balanced trees, hold margin 10 ps
     - commit 953a016 placement, flow of 281feb0
     - clock tree, hold repair, global route
     - -35.5 (global routes)
     - -0.79
     - -42.3 ps (15,598 hold buffers)
     - 0
     - not run
     - 202,872 cells at synthesis, 1,687 balancing buffers
     - *Balanced clock trees*
   * - first routed layout and sign-off run
     - rebuild at commit b10d32c
     - every stage to GDS, route stopped after its first iteration; sign-off
       run stopped after 65 minutes
     - -59.4 (sign-off report, SS)
     - -0.99 (global routes)
     - -37.4 ps (15,364 hold buffers)
     - 0
     - 90,063 router violations; 4,036 LVS shorts
     - 202,872 cells at synthesis, 233,941 in the final database
     - *First routed layout and sign-off run*
   * - whole sign-off run on the first routed layout
     - commit 65cfa45 on the rebuild at commit b10d32c
     - sign-off run to its verdict
     - -59.4 (sign-off, SS)
     - 1.28 ns over 63 endpoints (sign-off)
     - -37.4 ps (shift, SS); -36.9 ps (FF)
     - 0
     - 22 rules beyond a stock block's; 4,036 LVS shorts
     - 202,872 cells at synthesis
     - *Whole sign-off run on the first routed layout*
   * - bus-port rebuild to global route
     - synthesis and placement of commit 9a07fa2, flow of 60c65a5 and a31d1b0
     - clock tree, hold repair, global route (re-placed round the lane
       receivers)
     - -103.3 (global routes, after 50 moves)
     - -30.11
     - -59.1 ps on the global routes (+7.5 ps after hold repair, 17,250
       hold buffers)
     - 0 (re-placed); did not converge with the stock placement
     - not run
     - 202,872 cells at synthesis, 2,106 balancing buffers
     - *Bus-port rebuild to global route*
   * - routed bus-port layout, whole sign-off
     - synthesis of commit 9a07fa2, flow of a31d1b0; make signoff at commit
       fe85170
     - every stage to GDS, route stopped after its first iteration; sign-off
       and own scripts to their verdicts
     - -158.8 (sign-off, SS)
     - 22.9 ns over 742 endpoints (sign-off)
     - -61.2 ps (FF, 1,416 endpoints)
     - 0
     - 76,090 router violations; 14 rules beyond a stock block's; 3,588 LVS
       shorts
     - 202,872 cells at synthesis, 237,157 in the final database
     - *Sign-off run on the routed bus-port layout*
   * - timing-driven re-placement, setup repair after the tree
     - synthesis and floorplan of commit 9a07fa2, flow of this record
     - placement, clock tree, setup and hold repair, global route
     - -76.2 (global routes, after repair)
     - -1.33
     - -19.3 ps on the global routes (+4.6 ps after hold repair, 14,046
       hold cells)
     - 0
     - not run
     - 202,872 cells at synthesis, 1,640 balancing buffers
     - *Timing-driven re-placement and setup repair after the tree*
   * - one tie cell per tie load, with the timing-driven flow
     - synthesis and floorplan of commit 9a07fa2, flow of commit c430d52
     - placement, clock tree, setup and hold repair, global route
     - -15.2 (global routes, after repair)
     - -0.10
     - -39.5 ps on the global routes (+5.9 ps after hold repair)
     - 0
     - not run
     - 202,872 cells at synthesis, 167 tie cells
     - *Timing-driven re-placement and setup repair after the tree*, section
       One tie cell per tie load
   * - register names and state encoding
     - commit 8bd4c3f, flow of a11773f
     - synthesis (rtl check and gate simulation on the netlist), placement,
       clock tree, repairs, global route, CI placement checks
     - -24.3 (global routes, after repair)
     - -0.51
     - -17.5 ps on the global routes (+5.0 ps after hold repair)
     - 0
     - not run
     - 204,334 cells at synthesis
     - *Register names and state encoding in synthesis*
   * - scan chains re-ordered by clock-tree leaf
     - commit 8bd4c3f, flow of 90d3ea1
     - clock tree, scan re-order, setup and hold repair, global route
     - -9.9 (global routes, after repair)
     - -0.03
     - -11.9 ps on the global routes (+5.9 ps after hold repair, 3,857
       hold cells against 13,015)
     - 0 (25.2% of resources)
     - not run
     - 223,225 movable cells after the repairs
     - *Route load*
   * - core clock trunk trial
     - synthesis and placement of the present flow (commit 09707bb), tree of
       commit 1b84a32
     - clock tree only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5,265 core tree cells (5,884 in the present flow)
     - *Core clock trunk trial*
   * - register pairing and high-fanout flags
     - commit 894c592 (RTL and synthesis)
     - synthesis, bench, unit benches, mutants (rtl check stopped before its
       verdict; equiv and gate simulation not run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 205,791 cells at synthesis
     - *Register pairing and high-fanout flags*
   * - hand-off views and Gray-bus report
     - the routed bus-port layout above; ``make gray-report`` and ``make
       views`` at commit 18ff760
     - views written from the final database and read back; no stage run
     - -158.8 (``func`` SDC view, SS)
     - not measured
     - -39.5 ps (SS)
     - not run
     - not run
     - 202,872 cells at synthesis
     - *Hand-off views and Gray-bus report on the routed bus-port layout*
   * - CI time, serial and parallel
     - commits 09707bb and 54e5932
     - detailed placement, CI placement checks, early sign-off checks
     - +13.5 (detailed placement, both runs)
     - 0
     - not run
     - not run
     - not run
     - 204,334 cells at synthesis
     - *CI time*
   * - core clock tree levels and clock gates
     - synthesis and placement of the present flow (commit 09707bb), tree of
       commit acb1291 and the record's variants
     - clock tree only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5,948 core tree cells (5,884 in the flow before)
     - *Core clock tree levels and clock gates*
   * - detailed route of the re-ordered chains
     - commit 8bd4c3f, flow of 90d3ea1 (route scripts as at 9419ba8)
     - detailed route in two budgeted stages, four steps
     - not timed
     - not timed
     - not timed
     - 0
     - 176 router violations (69,425 after the first step, 7,732 after the
       second)
     - 1,683,043 um of wire
     - *Route load*, section Route of the re-ordered netlist
   * - present netlist, tree buffers 100 um apart
     - commit e2cb3b8 (netlist of ``make synth`` there)
     - clock tree, repairs, global route with 50 setup moves
     - -88.3 (global routes)
     - -1.69
     - -126.1 ps (FF)
     - 0 (26.2%)
     - not run
     - 226,229 cells placed
     - *Global route timing of the 100 um tree*
   * - present netlist, builder's distance between tree buffers
     - same netlist, flow of commit 49435e4
     - clock tree, repairs, global route with 50 setup moves
     - -13.9 (global routes)
     - -0.06
     - -49.3 ps (FF)
     - 0 (26.4%)
     - not run
     - 226,498 cells placed
     - *Global route timing of the 100 um tree*, section Result
   * - detailed route of the present netlist
     - same netlist, flow of commit 49435e4
     - detailed route in two budgeted stages, 56 steps
     - not timed
     - not timed
     - not timed
     - 0
     - 18 router violations (71,801 after the first step, 4,736 after the
       first stage)
     - 226,498 cells placed
     - *Route of the present netlist*
   * - extraction and eco stage on the routed present netlist
     - same netlist, flow of commit 49435e4, stage scripts of commit c473bf0
     - extraction of the routed database; eco repairs (345 design-repair
       buffers, 306 hold buffers, one threshold swap); stopped in the eco's
       detailed route
     - -6.55 (routed, extracted)
     - -0.007
     - -51.77 ps (FF, routed, extracted)
     - 0
     - 22,299 after the eco's first route step (18 before the eco)
     - 237,971 cells after the repairs
     - *Eco stage on the routed present netlist*
   * - rtl check on the present netlist
     - ``make synth`` and ``make grt`` of commit e2cb3b8; fix in synthesis
       at commit 42fa6f4, measured on single units (``make synth-unit``)
     - rtl check only (38 of 44,605 next states differ, all through unused
       or merged flops)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 205,884 cells at synthesis
     - *Rtl check on the present netlist*
   * - rebuild with the routing and timing fixes
     - RTL of the freeze, synthesis of commit 42fa6f4, stage scripts of the
       merge that records it
     - synthesis to global route with 50 setup moves; both detailed-route
       stages (see the record)
     - -9.51 (global routes)
     - -0.013
     - -6.41 ps (FF, global routes)
     - 0 (25.5%)
     - 8,086 router violations after the first route stage (2 steps), 0
       after the repair stage (85 min), 2,838 after the eco stage's repairs
       (eco route stage unfinished); rtl check passes
     - 205,431 cells at synthesis
     - *Rebuild with the routing and timing fixes*
   * - eco route, hold swap and final views of the rebuild
     - same netlist, eco route stage of commit 39cc208, hold swap stage of
       commit 95e8e86
     - eco route to no router violation (60 min), one threshold swap,
       final views and GDS; Gray-bus report, hand-off views and own checks
     - +30.08 (routed, extracted)
     - 0
     - +3.49 ps (FF, func); shift: -31.22 ps at SS at a scan input (3
       endpoints)
     - 0
     - 0 router violations; sign-off command's DRC and LVS in
       *Whole sign-off run on the final layout*
     - 235,766 cells
     - *Rebuild with the routing and timing fixes*; *Hand-off views and
       Gray-bus report on the final layout*
   * - whole sign-off run on the final layout
     - same layout, checkout of commit 95e8e86
     - ``signoff run -j 10 --record``, stopped unfinished by the machine's
       shutdown (no verdict); the layout was lost with the machine
     - every setup check passes
     - 
     - func hold passes; shift -31.1 ps (SS), -31.7 ps (TT), -31.6 ps (FF)
       at scan inputs
     - 
     - DRC and LVS pass (only rules that stock blocks break); gatesim fails
       on a bench race; routing, clocks and later checks not reached
     - 
     - *Whole sign-off run on the final layout*
   * - rebuild on a new machine
     - RTL of the freeze, flow of commit 733ad67 (unchanged since the lost
       final layout's stages) to the route repair stage, eco stage of
       commit cd79727, first eco route stage of commit 18f2ac3
     - synthesis to the first eco route stage (its first step only); a
       second global route on the same tree database
     - -10.65 (global routes); +29.33 (route, extracted); +29.33 after the
       eco stage's repairs
     - -0.028 (global routes); 0 (route, extracted)
     - -13.05 ps (FF, global routes); -14.23 ps (route, extracted); +5.22 ps
       after the eco stage, scan inputs +8.66 ps under their shift budgets
     - 0 (25.43%)
     - 7,858 router violations after the first route stage, 0 after the
       route repair stage; 20,258 after the first eco route's first step
     - 205,431 cells at synthesis, 235,774 after the eco stage
     - *Rebuild on a new machine*
   * - new layout of the present RTL
     - commit 7b2de9f (the five RTL mends), flow of commit 9bba016 through
       the route repair stage and of commit 13186d5 from the eco stage
     - GDS, partial sign-off run
     - -1.99 (placement); +16.50 (tree repair, estimates); -13.33 (global
       routes); +1.13 (route, extracted); +4.56 (eco route, extracted);
       every setup check passes in the sign-off command
     - -0.022 (global routes); 0 (route, extracted); 0 (eco route)
     - +7.09 ps (tree repair, estimates); -46.23 ps (FF, global routes);
       -44.06 ps, TNS -2.109 ns (route, extracted); +3.42 ps (eco route,
       extracted); every hold check passes in the sign-off command
     - 0 (25.40%)
     - 4,691 router violations after the first route stage, 0 after the
       route repair stage; 203 after the first eco route stage, 0 after the
       eco route stage; the sign-off DRC check passes
     - 206,655 cells at synthesis, 237,236 after the eco stage
     - *RTL mends and the new layout*
   * - clock tree repair in the eco stage
     - commit 7b2de9f, flow of commit 9bba016 through the route repair
       stage, eco stage with ``flow/clock_eco.tcl`` of this record, hold
       swap stage of commit 5799036
     - GDS; lost with its machine before its sign-off runs ended
     - +25.91 (eco stage, extracted and estimated); -0.93 (eco route,
       extracted); +3.77 (hold swap and scan input hold, extracted)
     - 0 (eco stage); 0 (scan input hold, extracted)
     - +5.00 ps (eco stage, extracted and estimated); -12.55 ps (eco
       route, extracted); -7.15 ps (hold swap); +2.16 ps (scan input hold,
       extracted)
     - 
     - 5,865 router violations after the first eco route stage, 0 after the
       eco route stage and after the scan input hold stage's route
     - 237,398 cells after the eco stage, 237,404 after the scan input hold
       stage
     - *Clock tree repair in the eco stage*
   * - rebuild of the clock-repaired layout
     - commit 7b2de9f, flow of commit 56e281d
     - route repair stage; not carried on, since the RTL changed
     - +2.70 (placement); +14.40 (tree repair, estimates); -41.44 (global
       routes); +8.33 (route, extracted)
     - 
     - +8.47 ps (tree repair, estimates); -34.63 ps (global routes);
       -39.10 ps, TNS -0.819 ns (route, extracted)
     - 0 (26.33%)
     - 4,733 router violations after the first route stage, 0 after the
       route repair stage
     - 
     - *Clock tree repair in the eco stage*
   * - layout of the mended deskew store
     - commit 3009bcc, same flow
     - eco stage; the first eco route stage was stopped unfinished
     - +6.15 (placement); +16.85 (tree repair, estimates); -27.79 (global
       routes); +6.12 (route, extracted); +20.83 (eco stage, extracted and
       estimated)
     - 0 (route, extracted); 0 (eco stage)
     - +8.03 ps (tree repair, estimates); -41.50 ps (global routes);
       -47.95 ps, TNS -2.017 ns (route, extracted); +5.01 ps (eco stage,
       extracted and estimated)
     - 0 (26.43%)
     - 4,827 router violations after the first route stage, 0 after the
       route repair stage
     - 208,064 cells at synthesis, 240,843 after the eco stage
     - *Deskew store mend and the new layout*
