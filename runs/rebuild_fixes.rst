Rebuild with the routing and timing fixes
=========================================

The route of the present netlist ended with 18 router violations that the
router cannot remove (*Route of the present netlist*), and its global routes
left five clock-gate enables short of setup. This rebuild takes the RTL of
the freeze from synthesis again with the fixes for those causes and for the
rtl check's differences. It ran on a branch at commit 7f590b9 to e1367a6,
merged into main with this record; the stage scripts that ran are those of
the merge, except ``flow/eco.tcl``, which has not run on it yet. Figures come
from the stage logs in ``build/flow/``; times are wall-clock on the shared
machine, with an eco run of the earlier build beside synthesis, placement
and the clock tree.

Changes
-------

.. list-table:: Fixes in this rebuild
   :header-rows: 1

   * - Stage
     - Change
     - Cause it answers
   * - synthesis
     - flops that nothing reads are dropped after mapping; memories are
       mapped before the generic mapping and their bits kept apart
     - 38 of 44,605 next states differed in the rtl check, through unread
       counter bits and a merged line-buffer base register (*Rtl check on the
       present netlist*)
   * - floorplan
     - the two SRAMs of a column, and the two packet buffers, stand 0.192 um
       (four M4 tracks) apart
     - 15 M4 spacing markers: the lowest read-data pin lies 48 nm above the
       SRAM's edge, and the spacing table asks 72 nm from the obstruction of
       the SRAM below
   * - clock tree
     - the trunk rule doubles spacing on M4 to M7 and width only on M6 and M7
     - 3 rect-only markers where a double-width M5 wire met its via's
       enclosure at a root buffer's input
   * - clock tree
     - a group of registers behind a clock gate that serves it alone is
       balanced ahead of the gate's clock input
     - the gates saw the clock 200 to 280 ps before their registers (seven or
       eight balancing buffers after each gate), and five gate enables missed
       setup by up to 13.9 ps on the global routes
   * - tree repairs
     - slew, capacitance and fanout are repaired after the scan re-stitch
     - 771 slew misses on the global routes of the earlier build
   * - eco (not yet run on this build)
     - unchanged cells are locked during legalization; the scan inputs'
       case analysis is released for the design repair
     - *Eco stage on the routed present netlist*; the scan input nets below

Results by stage
----------------

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 9.5 min, 2.26 GB
     - 205,431 cells (205,884 before the fix)
   * - floorplan, scan replacement, power grid
     - 0.4, 0.1 and 4.4 min
     - 52.3% starting utilization in the held outline; the stacked SRAMs'
       lower edges at y = 54.048 and 96.240 um
   * - global placement, scan stitching, detailed placement
     - 26.7, 0.3 and 15.8 min
     - 44,428 scan flops in 16 chains; setup +6.95 ps, TNS 0 after detailed
       placement
   * - ``make check-floorplan``, ``make check-place``
     -
     - all floorplan and scan targets met, its three planted faults caught;
       check-place PASS (no constraint matching nothing, 30 macros checked)
   * - ``signoff run --early`` on ``placed.odb`` (``-j 1``)
     - 19.3 min
     - lock, placement, exceptions, constrained and sdc pass (SIGNOFF
       PARTIAL, the early run's verdict); 182,510 timed endpoints
   * - clock tree
     - 23.2 min
     - 1,333 balancing buffers; latest core group 456.0 ps at SS on the
       estimates
   * - tree repairs
     - 19.8 min
     - design repair: 19 slew and 14 capacitance violations, 135 buffers;
       setup -73.3 ps before and +11.6 ps after its repair (8 endpoints);
       86 delay cells on 80 lane data inputs; hold: 4,069 endpoints, 3,932
       hold buffers; at the end setup +13.2 ps and hold +8.3 ps
   * - global route
     - 15.1 min
     - no overflow, 25.48% of resources; setup -54.7 ps, TNS -1.28 ns and
       hold -46.3 ps on the global routes before the repair, -9.51 ps, TNS
       -0.013 ns and hold -6.41 ps after it

On the earlier build's global routes the same figures were -13.9 ps, TNS
-0.06 ns and hold -49.3 ps (*Global route timing of the 100 um tree*,
Result), with 4,445 hold buffers after the tree.

No clock-gate enable is among the worst setup paths on the global routes
any more: the five worst core endpoints are ``prev_surviving[0]`` and
``[1]`` of engine 0's slice engine (-9.5 and -3.6 ps, 22 levels of logic
from a ``d_entry`` register) and three ``c_sad`` registers of engine 1's
colour history (+4.0 to +7.8 ps). These were read with
``report_checks`` on ``grt.odb`` in a session of their own, with the global
routes as parasitics.

Scan input nets
---------------

The design repair after the re-stitch found only 19 slew violations, and the
worst pin still read 2.7 ns afterwards: the first scan input of chain 15, at
x = 628.5 um in engine 1, driven from the ``scan_in[15]`` buffer at the west
edge. Thirteen scan inputs of flops read 0.35 to 2.7 ns of slew, and six
scan input buffers 0.34 to 0.44 ns. The func constraints hold every ``scan_in``
port at 0, so these nets are constants to the repair, which leaves them;
a second repair, and one with a wire-length limit of 150 um, changed
nothing on them. Released for the repair, on this build's tree database,
the same repair put 42 buffers on 13 nets and left no slew or capacitance
violator, so all thirteen were nets from a scan input buffer to a chain's
first flop. The eco stage now releases them for its design repair. The tree
repair stage still holds them, since changing it would send this build back
to the tree repairs; it is listed as open.

First detailed-route stage
--------------------------

``make route_initial`` (12 threads) took 115 minutes. The router's memory
peaked at 47,646 MB, with about 16 GB of swap in use at the peak, as an
early sign-off run and timing sessions ran beside its first step. The step
figures: 70,862 violations after step 0 (45.4 min) and 8,086 after step 1
(58.8 min). After 104 minutes the longest step no longer fitted the stage's
150-minute budget, so the stage stopped before step 2 and wrote its
database (``route: budget of 150 min reached after 104.1 min``). The earlier
build's first stage gave 71,801 after step 0 (39.2 min), 8,425 after step 1
(50.6 min) and 4,736 after step 2 (21.0 min) in 119 minutes (*Route of the
present netlist*). The database ``route_initial.odb`` is saved in the build
folder, and ``make route`` resumes from it with the repair iterations.

Route repair stage
------------------

``make route`` (12 threads, the flow of commit b1883bb, read from
``route_initial.odb``) took 85 minutes and ended with no router violation.
Its first step routes what is open and checks every worker, since the router
does not store markers in the database. Its log:

.. code-block:: text

   route_repair: 5620 violations in the routes read in
   route: step 3 done in 40.1 min, 204 violations
   route: step 4 done in 1.1 min, 12 violations
   route: step 5 done in 0.2 min, 2 violations
   route: step 6 done in 0.0 min, 2 violations
   route: step 7 done in 0.2 min, 0 violations
   route_repair: wrote build/allanite_dsc/route.odb

The router's resident memory, logged once a minute, peaked at 48.5 GB,
with up to 18.6 GB of swap in use, nothing else running beside it. The
earlier build's repair stage ended at 18 violations after 53 steps (*Route of
the present netlist*): 15 M4 spacing markers at the lowest read-data pin of
each stacked SRAM and 3 rect-only markers at the trunk's vias. Both causes
were removed in this flow, and no marker of either kind is left.

Eco stage
---------

``make eco`` (flow of commit b1883bb) took 8 minutes to extract the routed
database and 109 minutes for the repair and its route; the router's
resident memory peaked at 47.2 GB. Timing in OpenROAD at both corners on
the extracted wires, func mode:

.. list-table:: Eco stage, func mode, SS setup and FF hold
   :header-rows: 1

   * - Database
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - ``route.odb``, extracted (``route_extract.log``)
     - +5.18 ps
     - -11.05 ps
     - -0.049 ns
   * - after the repairs, changed nets on global-route estimates
       (``eco.log``)
     - +15.48 ps
     - +5.00 ps
     - 0
   * - ``eco.odb``, extracted (``eco_extract.log``), with 2,838 router
       violations left
     - +23.19 ps
     - +0.03 ps
     - 0

The repairs: design repair with the scan inputs released found 285 slew
violations (the worst a scan input at 1,357.5 ps against 320 ps) and put
302 buffers on 281 nets and resized 18 cells; hold repair put 89 RVT hold
buffers on 65 endpoints (worst before -11.88 ps at an SRAM write-data pin);
setup repair resized 2 cells. 391 cells were added (235,766 in all). With
the unchanged cells locked (224,526), the legalizer moved only the 409 new
and resized cells, 494 um in all and at most 17.2 um, and the incremental
global route rerouted 744 nets, against 3,283 nets and 22,299 markers in the
eco run without locking (*Eco stage on the routed present netlist*).

The eco route then found 10,390 violations in the step that routes the open
nets and checks every worker (35.6 minutes) and left 2,838 after the first
repair step (52.2 minutes). Most markers lie on the new nets: 1,374 shorts
(469 on M2, 452 on M3, 219 on M6), 1,067 markers not yet checked again, 178
end-of-line keep-outs and 97 cut-spacing markers; the scan input net
``scan_in_2`` alone has 44. The stage's 60-minute budget then stopped it
before step 4, since its budget check lets the first repair step run
whatever it takes. ``make eco_route`` (commit bd349f9) now goes on from
``eco.odb`` with the later repair steps within the route budget.

Eco route stage
---------------

``make eco_route`` (commit bd349f9) read ``eco.odb``, found 1,771
violations in the step that checks every worker, and stopped 11 minutes
into step 4 of the schedule:

.. code-block:: text

   [ERROR DRT-1231] Pin u_deskew_unpack.g_lane\[3\].u_store.g_entry\[2\].entry_pair\[15\]$_DFF_P_/SE does not have access point

The pin's net, ``net42051``, is a 102-pin branch of the scan enable that the
repairs had not touched; why its access point went missing was not found.
The retry of commit 0ae91e8 takes that net's wires off and
routes it from its guides. Started with the pin named ahead
(``ECO_ROUTE_PINS``), it found 1,819 violations in its first step (about 50
minutes, with the rtl check and 15 GB of swap beside it) and passed the point
of the stop, at 1,365 violations at 40% of step 4 after 14 minutes; it was
then stopped unfinished.

The next run, from a checkout of commit 39cc208 with the same stage scripts,

.. code-block:: text

   ECO_ROUTE_PINS='u_deskew_unpack.g_lane\[3\].u_store.g_entry\[2\].entry_pair\[15\]$_DFF_P_/SE' make gds

ran the stage alone on the machine and ended with no router violation in
59.8 minutes (``build/flow/eco_route.log``):

.. code-block:: text

   eco_route: wires of net42051 taken off for pin u_deskew_unpack.g_lane\[3\].u_store.g_entry\[2\].entry_pair\[15\]$_DFF_P_/SE
   eco_route: 2838 violations left by the eco stage, from build/flow/eco_drc.rpt
   [INFO DRT-0267] cpu time = 03:27:48, elapsed time = 00:23:32, memory = 44314.76 (MB), peak = 47707.76 (MB)
   eco_route: 1819 violations in the routes read in
   route: step 4 done in 28.3 min, 900 violations
   route: step 5 done in 1.1 min, 6 violations
   route: step 6 done in 0.3 min, 0 violations
   eco_route: 0 routing violations after the repair

The router's peak was 47.7 GB, with up to 15 GB of swap in use. The wire
length is 1.696 m (M2 0.382 m, M3 0.545 m, M4 0.449 m, M5 0.093 m, M6
0.224 m, M7 0.003 m). Extracted (``eco_route_extract.log``, 5.5 minutes),
the database has setup +30.08 ps at SS and hold -0.07 ps at FF, at one
endpoint:

.. code-block:: text

   Startpoint: g_engine[0].u_slice_engine.u_pixel_stage.row_fill[24]$_DFFE_PP_
   Endpoint: g_engine[0].u_slice_engine.u_pixel_stage.g_ring[0].u_ring.u_macro
   Corner: fast
     247.50  clock network delay (propagated)
      24.87  310.71 ^ hold45593/Y (BUFx2_ASAP7_75t_R)
      18.67  334.69 v g_engine[0].u_slice_engine.u_pixel_stage.cell_39/Y (INVx1_ASAP7_75t_L)
     335.69  data arrival time
     298.74  clock network delay (propagated)
       8.00  clock uncertainty
     -20.98  clock reconvergence pessimism
      50.00  library hold time
     335.76  data required time
      -0.07  slack (VIOLATED)

The eco stage had repaired this pin with a hold buffer to its 5 ps margin on
estimated wires; the eco route then moved the path's nets. The 50 ps hold
time is the SRAM's typical-only model, used at every corner.

Hold swap stage
---------------

A hold buffer here would need another route, so ``make hold_swap``
(``flow/hold_swap.tcl``, commit 95e8e86) repairs such misses by threshold
swaps, which keep every wire: in the kit, the RVT, LVT and SLVT views of all
212 cells have the same outline and pin shapes (their LEF differs only in
the implant obstructions). On the eco route's database and SPEF it swapped
one cell in 3.6 minutes (``build/flow/hold_swap.log``):

.. code-block:: text

   hold_swap: before: setup WNS 30.08 ps, hold WNS -0.07 ps
   hold_swap: round 1, 1 endpoints under 2.0 ps
   hold_swap: g_engine[0].u_slice_engine.u_pixel_stage.cell_39 INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_R, g_engine[0].u_slice_engine.u_pixel_stage.g_ring[0].u_ring.u_macro/wd_in[24] hold -0.07 -> 4.10 ps, setup WNS 30.08 ps
   hold_swap: round 2, 0 endpoints under 2.0 ps
   hold_swap: after 1 swaps: setup WNS 30.08 ps, hold WNS 3.49 ps

The final stage (3.1 minutes, fillers and decaps, final views and SPEF) and
the GDS stream (27 s) followed. These figures are OpenROAD's, in the func
constraints with the scan enable released; the sign-off command's own
timing follows below.

Rtl check on the rebuild's netlist
----------------------------------

The sign-off's rtl check ran on this build's synthesized netlist with

.. code-block:: text

   signoff run signoff/allanite_dsc.toml --only rtl -j 1

in a checkout of commit 58a0dbd whose ``build/allanite_dsc/synth.v`` was
this build's netlist and whose final database was this build's
``eco.odb`` (the final stage adds only fillers and decaps to it). It took
2,180 s beside the eco route stage and reported:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 2180 s
       fail pending/*: nothing fails under the pending row allanite_dsc:rtl: remove the row
       note: compared only with scan_en = 0
       note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
       note: not a full proof: 78 of 135979 compare points rest on 20000 random cycles (g_engine[0].u_slice_engine.u_color_history.s1_part[42], g_engine[0].u_slice_engine.u_rate_control.ring[175], g_engine[0].u_slice_engine.u_rate_control.ring[176] and 75 more)

Its items: the same port bits as the RTL; 105 of 105 outputs, 44,676 of
44,754 registers' next states, the clocks and edges and the resets and sets
of 44,436 of 44,436 registers and 2,248 of 2,248 macro inputs proved equal
to the RTL; no difference in 64 random runs of 20,000 cycles. The only
failure was the pending row itself, which is removed. The 38 differences and
the 189 unpartnered netlist flops of the earlier netlist (*Rtl check on the
present netlist*) are gone with the synthesis that drops unread flops and
keeps memory words apart. The 78 compare points that rest on random runs
are not proved; the 16 scan outputs are not compared, and the comparison
holds scan_en at 0.

Not run yet
-----------

The shift constraints were not read by any repair stage, so the final
layout misses hold at three scan inputs in ``shift`` (*Hand-off views and
Gray-bus report on the final layout*). The scan input hold stage of commit
921c50a has been tried only without its route. The sign-off command's run
on this layout is recorded in *Whole sign-off run on the final layout*.
