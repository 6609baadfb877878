Rebuild on a new machine
========================

The build folder with the final layout (*Rebuild with the routing and timing
fixes*) was lost when its machine was shut down. ``make gds`` was started
again on a new machine of the same kind, in a fresh checkout of commit
733ad67 with an empty build folder, 32 GB of swap and nothing else running
but the bench and sign-off function checks of commit edc1e8f during
synthesis and placement. The flow's stage scripts are those of the lost
layout: no stage input has changed since the hold swap stage of commit
95e8e86, and every stage runs at the same thread count.

Stages
------

.. list-table:: Stage figures against the lost build
   :header-rows: 1

   * - Stage
     - Time
     - Figures here
     - Figures of the lost build
   * - synthesis
     - 8.3 min
     - 205,431 cells, 49,354 um2
     - 205,431 cells
   * - floorplan, scan replacement, power grid
     - 0.5, 0.1 and 4.7 min
     - same outline and SRAM positions
     - 
   * - global placement, scan stitching, detailed placement
     - 28.3, 0.2 and 12.5 min
     - setup +6.95 ps, TNS 0 after detailed placement
     - +6.95 ps, TNS 0
   * - ``make check``
     - 
     - check-place PASS; every floorplan target met and all 3 planted faults
       caught
     - the same
   * - ``signoff run --early`` on ``placed.odb`` (``-j 2``)
     - 15.9 min
     - lock, placement, exceptions, constrained and sdc pass (SIGNOFF
       PARTIAL); 182,514 timed endpoints, 12 exceptions over 5,060 endpoints
     - the same checks pass; 182,510 timed endpoints
   * - clock tree
     - 14.6 min
     - 1,333 balancing buffers; latest core group 456.4 ps at SS on the
       estimates
     - 1,333 buffers; 456.0 ps
   * - tree repairs
     - 22.3 min
     - 19 slew and 14 capacitance violations; setup -73.32 ps before and
       +11.58 ps after its repair (8 endpoints); 86 delay cells on 80 lane
       data inputs; hold: 4,069 endpoints, 3,916 and then 16 hold buffers;
       at the end setup +13.21 ps and hold +8.28 ps
     - the same, 3,932 hold buffers in all, +13.2 ps and +8.3 ps
   * - global route
     - 17.9 min
     - no overflow, 25.43% of resources; on the global routes setup
       -69.44 ps, TNS -2.20 ns and hold -41.74 ps before the repair (91
       setup endpoints), -10.65 ps, TNS -0.028 ns and hold -13.05 ps after
       it (199 cells resized, 5 buffers)
     - no overflow, 25.48%; -54.7 ps, TNS -1.28 ns and hold -46.3 ps before
       the repair, -9.51 ps, TNS -0.013 ns and hold -6.41 ps after it

First detailed-route stage
--------------------------

``make route_initial`` (12 threads) took 154 minutes, alone on the machine:
pin access 9.9 minutes, then

.. code-block:: text

   route: step 0 done in 64.0 min, 71005 violations
   route: step 1 done in 77.3 min, 7858 violations
   route: budget of 150 min reached after 141.4 min, stopping before step 2
   detail_route: wrote build/allanite_dsc/route_initial.odb

The router's peak was 47,833 MB, with up to 16 GB of swap in use. The lost
build's stage gave 70,862 and 8,086 violations after steps of 45.4 and
58.8 minutes and stopped at the same point, so this machine routed each step
about 35% slower (cpu time 11 h 3 min in step 0, about 10.4 cores busy on
average out of 12). The route repair stage was started after it and stopped
two minutes in, since it would not have ended within the working session;
``route_initial.odb`` stands in the build folder for ``make route`` to
resume from.

Route repair stage
------------------

``make route`` (12 threads) resumed from ``route_initial.odb`` in the next
working session and took 106 minutes, alone on the machine. Pin access took
11.3 minutes, the step that routes the open nets and checks every worker
43.2 minutes, and then (``build/flow/route_repair.log``)

.. code-block:: text

   route_repair: 5492 violations in the routes read in
   route: step 3 done in 47.0 min, 137 violations
   route: step 4 done in 1.0 min, 9 violations
   route: step 5 done in 0.2 min, 2 violations
   route: step 6 done in 0.0 min, 2 violations
   route: step 7 done in 0.3 min, 0 violations
   route_repair: wrote build/allanite_dsc/route.odb

The route ends with no router violation, as the lost build's did after 85
minutes (5,620 violations read in, 204 after step 3). The router's peak was
47,733 MB, with up to 15 GB of swap in use. The wire length is 1.696 m (M2
0.387 m, M3 0.547 m, M4 0.446 m, M5 0.091 m, M6 0.222 m, M7 0.003 m) with
2,460,680 vias.

Route extraction
----------------

``flow/extract.tcl`` on ``route.odb`` (8 minutes, ``route_extract.log``):

.. code-block:: text

   extract: 0 routing violations in build/allanite_dsc/route.odb, from build/flow/route_drc.rpt
   worst slack max 29.33
   worst slack min -14.23
   tns min -194.41

The lost build read +5.18 ps, -11.05 ps and -0.049 ns here. Clock-pin slew
was read at TT on the same wires, in an OpenROAD session of its own that
reads the slew at every register, clock-gate and SRAM clock pin: the
highest is 57.9 ps, at six pair registers of lane 3's receiver, under the
60 ps of the sign-off command's clocks check. This reading is no check of
the project and stands in for none; the clocks check judges the final
layout.

Eco stage
---------

The first run of ``make eco`` (flow of commit ad306fc, with the
route inside the stage) repaired the database in 19.5 minutes and then
stopped in its route, 8 minutes into the step that routes the changed nets:

.. code-block:: text

   Completing 20% with 1096 violations.
   [ERROR DRT-1231] Pin g_lane\[3\].u_lane_rx.u_elastic_buffer.g_entry\[14\].entry_data\[15\]$_DFF_P_/SE does not have access point

The pin is an SE pin on ``net41906``, a 125-pin branch of the scan enable
that no repair touched, as in the stop of the eco route stage on the lost
build. A retry inside the stage would have repeated the repairs, so the
route now runs in stages of its own under the DRT-1231 retry
(``make eco_route_initial`` and ``make eco_route``; *Physical flow*, section
on the eco stage). Before the split, a trial on a copy of ``route.odb``
checked that the incremental global route stores the guides of a new net
in the database: a buffer inserted on a two-pin net by odb gave its new net
two guides after ``global_route -end_incremental``, and the old net lost its
wire.

The second run (commit cd79727) repeated the repairs to the figure and
wrote ``eco.odb`` in 19.5 minutes (``eco.log``):

.. list-table:: Eco stage, func mode, SS setup and FF hold
   :header-rows: 1

   * - Database
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - ``route.odb``, extracted
     - +29.33 ps
     - -14.23 ps
     - -0.194 ns
   * - after the repairs, changed nets on global-route estimates
     - +29.33 ps
     - +5.22 ps
     - 0

Design repair with the scan inputs released found 269 slew violations (the
worst at a scan flop's SI pin, 2,002 ps against 320 ps), put 285 buffers on
264 nets and resized 18 cells; one pin stayed over its limit on the
estimates, ``g_engine[1].u_slice_engine.cell_50357/A`` at 328.99 ps against
320 ps. Hold repair found 97 endpoints and put in 114 RVT hold buffers. The
scan inputs under their shift budgets, before and after it:

.. list-table:: Scan input hold at FF, shift budgets, eco stage
   :header-rows: 1

   * - Scan input, first flop
     - Before
     - After
   * - ``scan_in[5]``, ``g_engine[0]...u_line_buffer.ring[2][485]``
     - -33.24 ps
     - +8.66 ps
   * - ``scan_in[0]``, ``g_lane[0].u_lane_rx.pair[4]``
     - -5.67 ps
     - +36.23 ps
   * - ``scan_in[6]``
     - -5.37 ps
     - no longer among the four worst
   * - ``scan_in[15]``, ``scan_in[10]``, ``scan_in[4]``
     - +9.68, +14.97, +17.23 ps
     - the same

Setup repair found no violation. 399 cells were added (235,774 in all), and
the 224,526 unchanged cells stayed locked through both legalizations.

First eco route stage
---------------------

``make eco_route_initial`` (commit cd79727, with the pin of the eco stage's
stop named in ``ECO_ROUTE_PINS``) routed the first step past the point of
that stop and stopped at 80% of it, 45 minutes into the stage, at another
SE pin of an untouched scan flop:

.. code-block:: text

   Completing 80% with 3820 violations.
   [ERROR DRT-1231] Pin g_engine\[0\].u_slice_engine.u_substream_mux.u_balance_store.g_ram\[2\].u_ram.rdata\[22\]$_DFFE_PP_/SE does not have access point

Its retry, with both pins named, was stopped by hand 3 minutes in, because
its first step and the first repair step could not have ended within the
working session. Neither flop has a changed cell beside it: each stands in a
row of abutting ``SDFHx1`` scan flops, as did the flop of the lost build's
stop, and all three pins are SE pins on branches of the scan enable of 100
pins or more. The stage now takes the wires off every net on an SE pin
(commit 18f2ac3):

.. code-block:: text

   eco_route_initial: wires of 762 scan enable nets (46174 pins) taken off
   eco_route_initial: 20258 violations after the changed nets were routed, in 59.9 min
   eco_route_initial: budget of 60 min leaves no room for a repair step
   eco_route_initial: wrote build/allanite_dsc/eco_route_initial.odb

The first step ended without a stop. The run had a budget of 60 minutes
(``ROUTE_BUDGET=60``), so that the stage would write its database within
the session, and the repair steps did not run; ``make eco_route`` goes on
from ``eco_route_initial.odb``. The router's peak was 47,818 MB. The step
left twice the markers of the lost build's eco route (10,390), because the
scan enable was routed again in full. The router's report lists 3,727
shorts, 2,146 end-of-line keep-outs, 1,016 metal spacing, 343 end-of-line
spacing, 232 cut spacing and 120 cut shorts, and 10,000 markers still to be
checked again. Whether the repair steps clear them within the eco route
stage's budget has not been seen yet.

``eco_route_initial.odb`` was then extracted in an OpenROAD session of its
own (not a flow stage, markers still in the database) and timed with the
func constraints and the scan enable released, as the extraction stage
times: setup +29.49 ps at SS, hold +0.59 ps, and 934 pins over their slew
limit of 320 ps, 912 of them SE pins, the worst
``g_engine[0].u_slice_engine.group_candidate[528]/SE`` at 409.07 ps. The
same pin read 269.27 ps on ``route.odb`` with its SPEF. Routed afresh from
its guides, the scan enable is slower than its first route and than the
estimates that the eco stage's design repair buffered it to. This is a cost
of the workaround. Whether the sign-off command's electrical check judges
the SE pins, which both modes hold constant by case analysis, was not read,
and the eco route stage's repair steps may still change these wires.

Reading
-------

The rebuild repeats the lost build to the digit through the tree repairs,
so synthesis, placement, scan stitching and the clock trees give the same
database from the same scripts. The global route is the first stage that
differs: from a tree database with the same figures and the same script it
uses 25.43% of the resources instead of 25.48%, and the timing on its routes
differs with it, most of all hold at FF after the setup repair (-13.05 ps
against -6.41 ps), so every stage after it takes another database.

The global route was run a second time on this machine, on a copy of this
rebuild's ``cts_repaired.odb`` with the same script and 8 threads, in a
folder of its own (19.2 minutes). It gave the same figures to the digit:
25.43% of resources, 2,093,921 um of wire, setup -69.44 ps, TNS -2.20 ns and
hold -41.74 ps before the repair and -10.65 ps, TNS -0.028 ns and hold
-13.05 ps after it. The global route therefore repeats on one machine, and
the difference lies between the two machines or in a tree database that
differs where the recorded figures do not show it; which of the two was not
found. The eco stage repairs hold
on the routed and extracted wires to 5 ps, so the larger hold miss on the
global routes costs hold buffers there rather than a miss at sign-off.

The early run counts 4 more timed endpoints than the one recorded for the
lost build, on a placement whose timing figures are the same; the cause was
not traced.

The detailed-route stages stop by their time budgets, which is a second way
in which a rebuild can differ: the first stage of the lost build stopped
before its third step because its second had taken 58.8 minutes and the
budget left less than that (*Rebuild with the routing and timing fixes*),
and a faster step here lets the third step run.

Scan input budgets on the global routes
---------------------------------------

The eco stage now gives the scan inputs their shift hold budgets for its
hold repair (flow of the commit that records this). The budget block was
tried on this rebuild's ``grt.odb`` with global-route parasitics in a
session of its own, before any eco stage ran on it:

.. code-block:: text

   before: hold -13.05 ps (func, scan inputs held at 0)
   with budgets: hold WNS -43.38 ps
     g_engine[0].u_slice_engine.u_line_buffer.ring[2][485]$_DFF_P_/SI  -43.38 (VIOLATED)
     g_engine[0].u_slice_engine.u_color_history.ring[2][844]$_DFF_P_/SI  0.79 (MET)
     g_lane[0].u_lane_rx.pair[4]$_DFF_P_/SI                             1.39 (MET)
   held again: hold WNS -13.05 ps

The first flop of chain 5 misses as on the lost layout, and two more scan
inputs lie under the eco stage's 5 ps margin, so the eco stage will buffer
all three; the scan input hold stage then finds nothing under its 2 ps
margin unless the eco route or the hold swap moves them, and passes the
database on without a route.
