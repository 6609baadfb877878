RTL mends and the new layout
============================

Five defects of the RTL at commit e52f30f were reproduced in simulation and
mended at their causes, each with a test that fails on the RTL before the
mend and passes after it. The layout is then built again from synthesis,
because the machine that held the rebuilt layout was replaced before the
mends and the build folder was empty.

Mends
-----

.. list-table:: Defects, causes and tests
   :header-rows: 1
   :widths: 18 30 22 30

   * - Defect (commit)
     - Cause and mend
     - Test
     - Before and after the mend
   * - Invalid 8b/10b groups decoded as symbols (5880803)
     - ``code_valid`` judged the two sub-blocks apart; a group is now valid
       only if one starting disparity allows both sub-blocks in turn. The
       model's ``decode_symbol`` had the same fault.
     - decoder unit bench against the model for every code and disparity
       state; link case ``errors`` sends ``001111 1100`` and ``001001 0100``
     - before: 512 of 4,096 decoder cases differ, 0 of 16 K-like groups and
       22 of 134 mixed-column groups are code errors, 608 pixel mismatches
       and 2 ``align_lost`` pulses; after: 0, 16 of 16, 134 of 134, case
       passes with one ``align_lost``
   * - ``rc_edge_factor`` of 7 or more (afc82ff)
     - the edge product was formed in 9 bits; now 11
     - slice engine unit case, 2 slices of 133 x 36 at 12 bpp, noise, one
       frame for each factor from 7 to 15
     - before: 2,771 passed, 11,809 failed (first difference at group 4 of
       line 0); after: 14,580 passed
   * - VB-ID taken from lanes without an SR since their reset (603a334)
     - each lane has an ``sr_seen`` flag, cleared by its store reset and set
       when an SR reaches its head; the framer reads VB-ID only from marked
       lanes
     - case ``late_sr`` in the second part of ``+test=reset_alone`` (core
       reset); link unit case ``lane_reset_late_sr`` (lane 0 reset)
     - before: frame 4 wrong from USB4 word 983, ``FRAMES`` reads 22
       instead of 1, ``COMMIT`` clears before the SR; 48 frame starts inside
       frames at the link; after: both pass
   * - A frame start did not end an open frame (770ef94)
     - ``pixel_unpack`` raises ``frame_cut`` with the frame start that ends
       an open frame; each engine's coding units take it as a coding reset,
       and the packet writer finishes its packet and clears both chunk stores
       before the next frame
     - case ``frame_end`` in the second part of ``+test=overrun``; link unit
       case ``frame_cut``
     - before: frame 1 received 3,058 of 5,410 USB4 words with 320
       mismatches and ``RING_OVERFLOW``; after: frame 1 exact, ``STATUS``
       clear
   * - Chunk store lost its chunk boundaries after an overflow (33ec906)
     - a word that meets a full region drops its whole chunk, later chunks
       of the context are dropped until the packer has read the lost ones,
       and a lost chunk is read as zero words
     - case ``stall`` in the second part of ``+test=credits``; every run now
       checks the payload length and the zero bytes past it
     - before: 397 errors, 3,924 USB4 mismatches in frames 0 to 2 and nonzero
       bytes past payloads; after: 33 of 192 coded data packets of frame 0
       with a zero payload, frames 1 and 2 exact

The tests were first added as runs of their own, which made fourteen. The
sign-off design check allows twelve, and failed:

::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/runs: 14 runs (at most 12)
    PASS  bench        22 of 22 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 842 s

(``signoff run --only lock,design,bench,coverage,mutants -j 6`` at commit
026344f.) The frame-end and stall parts now follow the overrun and credits
runs after a power-up (commit 9bba016). With the chunk store before its
mend, the credits run still fails at USB4 word 1774 of frame 0.

Surviving mutants
-----------------

The same run left six survivors. Survivors 2, 5, 6, 9 and 110 are the
documented ones of the verification plan under new numbers and lines.
Survivor 95 is new and lies in the mended packet writer: with the
``W_END`` arm of ``chunk_context`` removed, the writer would read the next
frame from the context it waited on when the frame ended. The frame-end
case ends its frame while the writer waits on slice 0, whose context is 0,
so the bench could not see it. The frame-end case now ends frame 0's last
line after the pixels of slices 0 and 1, so frame 1 starts while the writer
waits on slice 2 (context 1), and with the arm deleted by hand the overrun
run fails at USB4 word 2724 of frame 1 (commit 7b2de9f). The test relies on
the writer getting that far before the frame start, 1,726 core cycles ahead
on the present RTL; the bench prints where the frame ended but does not
fail if a later change makes it end sooner.

The run at commit 7b2de9f gives:

::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        20 of 20 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 914 s

with 26 of 30 mutants caught over all modules and 19 of 20 in control
logic, 98.9% of lines and 98.3% of branches, and 28.4 s of simulation for
the twelve runs. The survivors are 2, 5, 6, 9 and 110, whose reasons the
verification plan gives.

Scan enable and the slew check
------------------------------

On the rebuild before the mends, the first eco route stage routed the whole
scan enable afresh to avoid DRT-1231 stops, and 912 SE pins then read over
the 320 ps slew limit. A short OpenSTA session (a BUFx2 that drives 200 SE
pins, with a 40 ps limit) reports 201 max-slew violations both with and
without ``set_case_analysis 0`` on the scan enable, so the slew check
counts pins that case analysis holds constant. The first eco route stage
now routes only the changed nets and the pins that a DRT-1231 retry names
(commit c0eed21).

New layout
----------

The run started at commit 026344f on an empty build folder. Its RTL and
flow through the first route stage are those of commit 9bba016. Each stage
ran faster on this machine than on the one before it (placement 23.5 min
against 41.0, the first route stage 102 min against 154). The route repair
stage ran with ``ROUTE_BUDGET`` set to the minutes left before the session
had to end, so its result depends on that budget.

.. list-table:: Stages of the new layout
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6.7 min
     - 206,655 cells, 49,487 um2 in Yosys's count (205,431 before the
       mends)
   * - floorplan, scan replacement, power grid
     - 3.5 min
     - 52.4% utilization
   * - global placement, scan stitching, detailed placement
     - 23.5 min
     - setup -1.99 ps at SS on placement estimates
   * - clock trees, tree repairs
     - 26.0 min
     - setup +16.50 ps, hold +7.09 ps on placement estimates; 3,810 hold
       buffers, 93 delay cells on 80 lane data inputs
   * - global route
     - 8.7 min
     - no overflow, 25.40% of resources; setup -61.67 ps, hold -29.42 ps
       before the setup repair, -13.33 ps (TNS -0.022 ns) and -46.23 ps
       after it
   * - first detailed-route stage
     - 102 min
     - 69,503 violations after step 0 (32.5 min), 8,146 after step 1
       (43.4 min), 4,691 after step 2 (18.9 min); up to 17 GB of swap
   * - route repair stage
     - 73 min (budget 91 min)
     - 3,337 violations read in, 152 after step 3 (34.0 min), 0 after step 7
   * - extraction of the routed database
     - 7.0 min
     - setup +1.13 ps at SS, hold -44.06 ps (hold TNS -2.109 ns) in func,
       130 unannotated drivers, as on the earlier rebuild
   * - eco stage
     - 13.9 min
     - on the route's extracted wires: 297 slew misses (the worst
       1,309.91 ps against 320 ps at a scan input pin of engine 1's pixel
       ring) mended by 316 buffers on 293 nets and 18 resized cells; 285
       hold endpoints mended by 179 hold buffers; 3 setup endpoints by 26
       threshold swaps; 694 cells added in all, 1,299 nets rerouted
       globally; setup +25.91 ps, hold +5.00 ps with those nets on
       estimated wires
   * - first eco route stage (budget 120 min)
     - 103.4 min, two attempts
     - the first attempt stopped about 10 minutes into its first step with
       DRT-1231 at the SI pin of
       ``g_engine[0].u_slice_engine.u_line_buffer.ring[0][157]``; the
       retry took that net's wires off and went on: 11,854 violations after
       the changed nets were routed (33.6 min), 3,433 after step 3
       (41.4 min), 203 after step 4 (8.5 min); the budget stopped it before
       step 5
   * - eco route stage and its extraction (budget 120 min)
     - 40.1 and 7.4 min
     - 34 violations in the routes read in, 0 after step 6; setup +4.56 ps,
       hold +3.42 ps in func at both corners on the extracted wires (TNS 0),
       130 unannotated drivers
   * - hold swap stage
     - 4.3 min
     - no endpoint under its 2 ps margin, no swap
   * - scan input hold stage
     - 7.9 min
     - hold WNS +3.42 ps with the scan inputs under their shift budgets,
       at or above the 2 ps margin: nothing to repair, database and SPEF
       passed on
   * - final stage and GDS
     - 3.2 and 0.5 min
     - 353,794 fillers, no antenna violation in OpenROAD's check, final
       SPEF; GDS streamed with no orphan cell

The layout of the present RTL is finished: its route ends with no router
violation, and on its extracted wires OpenROAD reads setup +4.56 ps and
hold +3.42 ps in func at SS and FF, with the scan inputs' shift budgets
met. Setup on the route repair stage's wires was +1.13 ps, against
+29.33 ps on the rebuild before the mends; the eco stage's setup repair
took the three endpoints under its margin up by threshold swaps. The
critical paths were not read one by one, so whether the mends' new paths
(``frame_cut`` to the engines' coding reset, ``chunk_clear``) set the
margin is not known.

The eco stage's slew repair left one pin over the limit in OpenROAD's
check, on estimated wires for the changed nets: 323.96 ps against 320 ps at
``g_engine[1].u_slice_engine.u_bp_search.p1_error[127]/SI``. The sign-off
command's electrical check judges slew on the final layout.

Partial sign-off run on the new layout
--------------------------------------

The sign-off command ran on the finished layout from a checkout of commit
13186d5, with the routing check left out so that the run would end within
the session (the check takes about three hours), and without the project,
bench, coverage and mutants checks, whose last run (commit 7b2de9f) is on
the same RTL and bench:

.. code-block:: text

   signoff run signoff/allanite_dsc.toml -j 10 --out OUT --only slack,clocks,
     electrical,parasitics,corners,sdc,constrained,exceptions,placement,
     macros,grid,antenna,power,ir,drc,lvs,equiv,rtl,structure,crossings,
     size,frozen,gatesim

Its verdict was SIGNOFF FAIL (18 passed; slack and electrical failed;
clocks open; frozen and antenna not applicable), after 2 h 4 min on 10
cores.

Beside it ran ``make own-checks``, ``make gray-report`` and ``make views``
on the same database, one after the other.

.. list-table:: Checks of the partial run
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and reasons
   * - size, structure, equiv, crossings, placement, rtl, grid, macros,
       parasitics, corners
     - pass
     - rtl: 108 of 136,552 compare points rest on 20,000 random cycles;
       equiv and rtl compare with ``scan_en`` at 0
   * - gatesim
     - pass
     - 24 of 24 items: every bench run passes on the synthesized and the
       final netlist, from three random starts and from all ones
   * - drc
     - pass
     - 90,104 markers, all in 16 rules that stock blocks break too, on the
       196 of the die's 980 windows that the check draws
   * - lvs
     - pass
     - 7 of 7 items; the kit has no LVS deck, so the check traces the GDS's
       metal and vias to the cells' pins
   * - slack
     - fail, only on its pending row
     - 36 of 37 items: every setup, hold, recovery, removal and pulse-width
       item passes in func and shift at SS, TT and FF; the shift hold row
       has nothing left to fail, so it is removed
   * - electrical
     - fail
     - 7 of 13 items: slew over 320 ps at 36 scan enable pins at FF (up to
       341.3 ps at ``g_engine[0].u_slice_engine.w_body[21]/SE``), 8 at TT
       and 6 at SS, in func and shift alike
   * - clocks
     - open (pending)
     - 38 of 40 items: clock-pin slew 129.61 ps against 60 ps at TT in func
       and shift, 38 of 44,619 pins over, worst at
       ``g_lane[3].u_lane_rx.pair[10]/CLK``
   * - sdc, constrained, exceptions
     - pass
     - 27, 19 and 3 items; the resets are timed by ``set_max_delay`` alone
   * - power
     - pass
     - 8 of 8 items: 260.8 mW at TT on ``test=workload`` (SRAM macros
       132.7 mW, clock network 37.0 mW, leakage 4.4 mW)
   * - ir
     - pass
     - 0.61% on VDD, 0.82% on VSS, with ideal supplies over each rail's 65
       pin shapes on M7
   * - frozen, antenna
     - not applicable
     - the configuration freezes nothing; the kit has no antenna rules

Own checks, Gray-bus report and views on the same database:

.. list-table:: Own checks of the new layout
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation (synthesized netlist)
     - pass: no control output unknown after reset
   * - scan shift (final netlist)
     - pass: all 16 chains shift as the database orders them
   * - Gray buses
     - pass: worst 145.3 ps, skew 71.7 ps at SS and 73.5 ps, 34.4 ps at FF
       (``lane2_read``), within 700 ps and 150 ps
   * - clock trees
     - fail: core_clk 395.9 to 480.6 ps at SS (skew 84.7 ps) and 261.8 to
       342.5 ps at FF (skew 80.7 ps), against 350 ps and 80 ps; the lane
       trees pass, lane 3's with 48.2 ps of skew and a largest slew of
       133.4 ps at ``pair[10]/CLK``
   * - SLVT share
     - pass: 4.2% of 226,405 cells
   * - planted faults of the own checks
     - each caught
   * - hand-off views
     - pass: the models stay within +2.42 ps at SS and +2.00 ps at FF of
       the block at every port (``usb4_tx_data[32]``); OpenSTA reads setup
       +4.56 ps and hold +9.74 ps at SS in func on the block

Reading
~~~~~~~

- Every setup and hold check passes in both modes at every corner: the
  eco stage's hold repair under the scan inputs' shift budgets cleared the
  shift hold miss of the lost layout, and the scan input hold stage found
  nothing left under its margin.
- The scan enable slew miss comes from the eco stage. The two nets' BUFx24
  drivers were not in the route stage's database; the eco stage's slew
  repair inserted them with a 10% margin on the global routes' estimates,
  and after the eco route the far pins read up to 6.7% over the limit at
  FF. In OpenROAD on the final database (a trial, not a committed stage)
  the drivers' swap to SLVT took the worst pin only to 338.8 ps and left 32
  pins over, so the wire sets the slew. The mend needs more buffers on those
  nets in the eco stage, and the eco route and every later stage again.
- Clock-pin slew: lane 3's ``pair[10]`` and ``pair[11]`` stand at x = 693.5
  and 687.4 um, near the east edge, on the leaf net
  ``clknet_3_1__leaf_lane3_clk_regs`` whose BUFx16f driver is at
  x = 553.6 um and whose eleven other flops are at x = 529 to 538 um. The
  other 37 pins over the limit were not read one by one.
- The core tree's skew, 63.7 ps on the lost layout of the RTL before the
  mends, is 84.7 ps here; the latest sink at SS is a register of engine 0's
  chunk builder and the earliest one of engine 0's pixel ring. The cause was
  not read further.
