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
