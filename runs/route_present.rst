Route of the present netlist
============================

``make route`` at commit 49435e4 routed the present netlist (flow of that
commit, global routes at -13.9 ps of setup and -49.3 ps of hold, no
overflow) in the two budgeted stages of *Route load*, on 12 threads, with
32 GB of swap beside the machine's 47 GB. Nothing else heavy ran beside it.

First stage
-----------

The first stage routed three steps of the router's schedule in 119 minutes
and wrote ``route_initial.odb``:

.. list-table:: First stage
   :header-rows: 1

   * - Step
     - Time (min)
     - Violations after it
     - Resident memory (GB)
   * - 0 (whole die, rip-up of all)
     - 39.2
     - 71,801
     - 24.4 at 10%, 40.7 at 20%, 45 to 47 from 50%
   * - 1
     - 50.6
     - 8,425
     - 44.6 to 46.1
   * - 2
     - 21.0
     - 4,736
     - 42.3 to 45.4

Swap held up to 16 GB during the first two steps. The peak that the router
reports is 47.5 GB. Against the route of the netlist of commit 8bd4c3f
(*Route load*), step 0 took 39.2 minutes against 48.9 and left 71,801
violations against 69,425, and step 1 took 50.6 against 68.2 and left 8,425
against 7,732. This time the stage had budget left for step 2, which the
earlier stage had not reached.

Repair stage
------------

The repair stage read ``route_initial.odb`` back, found its access points
again (7 minutes) and ran one step that routes what is open and checks the
whole die (33.6 minutes, 3,378 violations, fewer than the 4,736 that the
first stage ended with). Its repair steps then ran until the budget of 150
minutes stopped them before step 56, 115.2 minutes into the steps; the stage
took 159 minutes in all:

.. code-block:: text

   route_repair: 3378 violations in the routes read in
   route: step 3 done in 40.3 min, 127 violations
   route: step 4 done in 1.0 min, 36 violations
   route: step 5 done in 1.0 min, 24 violations
   route: step 17 done in 0.5 min, 38 violations
   route: step 54 done in 0.4 min, 18 violations
   route: step 55 done in 6.7 min, 18 violations
   route: budget of 150 min reached after 115.2 min, stopping before step 56
   route_repair: wrote build/allanite_dsc/route.odb

From step 5 on, 52 steps moved between 18 and 38 violations without
clearing them. The router's report (``route_drc.rpt``) lists the 18 that
remain:

.. list-table:: Violations left by the router
   :header-rows: 1

   * - Kind
     - Count
     - Where
   * - Metal Spacing, M4
     - 15
     - at the left edge of an SRAM that stands beside another, 24 nm wide at
       y = 96.24 um (116.64 um for the packet buffer), between the ``rdata[0]``
       pin wire of the right SRAM and the left SRAM itself, for example
       ``u_balance_store.g_ram[1]`` against ``u_chunk_store.g_ram[1]`` of
       engine 1 at x = 541.2 um
   * - Rect Only, M5
     - 3
     - on ``core_clk`` at (348.3, 68.6) um, where the trunk's wire of double
       width meets another piece of the same net

Both kinds are fixed before routing, not by the router. The first pin of
each SRAM column's read data sits where the gap between two neighbouring
SRAMs leaves no legal M4 track to it, once per pair, so the gap between
SRAMs in a row must grow (or the pin be reached from M5). The second comes
from the double-width rule on the trunk nets at a branch on M5. Neither is
in the flow of this run.

.. list-table:: Route of the present netlist against the earlier route
   :header-rows: 1

   * - Figure
     - Netlist of commit 8bd4c3f (*Route load*)
     - Present netlist, commit 49435e4
   * - Violations after the first stage
     - 7,732 (two steps, 117 min)
     - 4,736 (three steps, 119 min)
   * - Violations after the repair stage
     - 176 (one repair step, 110 min, budget 70)
     - 18 (53 repair steps, 159 min, budget 150)
   * - Router's peak memory
     - 45.9 GB
     - 47.7 GB, with up to 18 GB of swap

``make route-picture`` drew the routed database (``runs/routed.png``): signal
wires on M4 to M6 in grey, the SRAMs in blue, clock wires from M4 up in pink
and the double-width trunk nets in dark red.

Not done on this route: extraction, the eco stage, the final views, the
GDS, DRC and LVS. The LVS short between VDD and VSS of the bus-port layout
therefore has not been looked for on this layout; the router reports no
violation against either supply net here.
