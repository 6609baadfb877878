Clock tree repair in the eco stage
==================================

The final layout of commit 13186d5 missed three figures that the layout of
the RTL before the mends had met or had missed by less: the core tree's
skew (84.7 ps at SS and 80.7 ps at FF against 80 ps, with 480.6 ps of
insertion where 463.2 ps had been listed), scan enable slew in the sign-off
command's electrical check, and clock-pin slew in its clocks check. This
record reads their causes on that layout and gives the run that repairs
them on the same route, from the eco stage on.

Causes read on the final layout of commit 13186d5
-------------------------------------------------

All figures are OpenROAD's, on ``final.odb`` and ``final.spef`` of that
layout, unless the line says otherwise.

- Core skew. The tree stage balances groups of registers (each behind the
  cell above its leaf buffers, or behind a clock gate) on placement
  estimates, by chains of BUFx2 ahead of each group's head: 1,337 chain
  buffers, 394 of the 397 core groups delayed. On those estimates the core
  registers spanned 431.6 to 482.4 ps at SS on the tree stage's database.
  On the extracted routes the 397 group means moved by -42.0 to +27.4 ps
  from the estimates (mean -18.2 ps, standard deviation 7.4 ps): the
  groups at both ends of the strip (x = 107 and 589 um) came out 32 to
  42 ps earlier, and groups of engine 0 near x = 170 to 215 um up to 27 ps
  later. The latest registers, 472.8 ps on average in the group behind
  ``clkbuf_8_74__f_core_clk_regs`` (191 registers, one chain buffer) and
  up to 480.6 ps behind the gate of chunk builder part 0 (five chain
  buffers), kept chain buffers that the routed wires no longer needed.
- Clock-pin slew at TT (OpenROAD with the TT Liberty on the same files): 37
  pins over 60 ps, against 38 in the sign-off command (one chunk builder
  register reads 60.0 ps here). Two are lane 3's ``pair[10]`` and
  ``pair[11]`` (129.6 ps), which share a leaf with eleven flops about
  150 um to the west. The other 35 are ``pend_data`` registers of engine
  0's chunk store, up to 95.0 ps, on three leaves whose BUFx12f drivers
  stand 38.1 to 42.8 um from the centre of their sinks: the tree stage left
  all eight leaf drivers of that gated branch at x = 193 to 200 um, and
  most of their registers are at x = 158 to 170 um. On the tree stage's
  database only the lane 3 leaf spans more than 50 um.
- Scan enable slew: the eco stage's slew repair works on wires estimated
  from the global routes with a 10% margin, and the routed wires of the two
  nets that it buffered came out longer (*RTL mends and the new layout*).

The mend
--------

``flow/clock_eco.tcl``, sourced by the eco stage before its other repairs,
on the routed database and the route stage's extracted wires:

- For every leaf of every tree: a leaf whose sinks span more than 60 um
  (half perimeter) is parted at its widest gap, and each further part gets
  a buffer of the leaf driver's master driven from the same net as the leaf
  driver, so the number of levels stays the same; a leaf driver more than
  15 um from the centre of its sinks is moved to that centre.
- For the core tree: each leaf's earliest and latest register are read at
  SS. The latest register that a group keeps once its chain is gone (or
  455 ps, where that is later) is the latest that the tree keeps; each
  chain gives up the buffers that make its group later than that by more
  than a quarter of a buffer, and each leaf whose earliest register is more
  than 60 ps before it gets BUFx2 cells at its driver's input. This removes
  delay from late groups first; delay is added only where a leaf would
  otherwise set the skew.
- The moved and new cells are legalized with every other cell locked, and
  the changed nets get new global routes before the eco stage's other
  repairs. Their parasitics are not estimated again in this stage (an
  estimate of single nets stopped OpenROAD with a segmentation fault), so
  the stage's own timing reads them with the route stage's wires until the
  eco route's extraction.

The eco stage's slew repair margin goes from 10% to 25%, for every net
that it repairs.

The tree stage was not run again. With every later stage that takes about
6.5 hours, and the tree that it builds is balanced on placement estimates
again; the repair on the routed database reads the extracted wires.

The run
-------

``make gds ROUTE_BUDGET=120`` from the route stage's database of the new
layout (flow of commit 9bba016 through the route repair stage), with the
eco stage and ``flow/clock_eco.tcl`` of this record's commit. The
``flow/global_route.tcl`` of that commit differs from commit 9bba016 only
in a comment, so its stage was not run again.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - eco
     - 14.3 min
     - clock repair: 2 leaf parts (lane 3), 26 leaf drivers moved (up to
       42.8 um), 7 chain buffers removed and 3 added in the core tree,
       whose registers read 396.1 to 478.7 ps at SS on the route stage's
       extraction; 49 clock nets routed again; then 549 slew misses with
       the 25% margin, 562 buffers in 519 nets and 45 cells resized (one
       scan input still at 323.96 ps on estimates), 163 hold buffers for
       241 endpoints, 26 cells resized for setup at 3 endpoints; 856 cells
       added, 237,398 in all; setup +25.91 ps, hold +5.00 ps on the
       extracted and estimated wires
   * - first eco route (``eco_route_initial``)
     - 123.6 min
     - attempt 1 stopped with DRT-1231 at the SI pin of
       ``g_engine[0].u_slice_engine.u_line_buffer.ring[0][157]``, the pin
       of the same stop on the earlier run of this layout; attempt 2, with
       that net routed afresh: 19,006 violations after the changed nets
       were routed (48.5 min), 5,865 after step 3 (49.1 min), stopped by
       the budget before step 4. A partial sign-off run (the clocks check,
       one thread) ran beside the first 80 minutes, and the router used up
       to 16 GB of swap
   * - eco route (``eco_route``)
     - stopped after about 76 min
     - a first start with the budget of 120 minutes was stopped after a
       minute, since it could not end within the session, and the stage
       was started again with ``ROUTE_BUDGET=65``. Its attempt 1 read the
       5,865 violations in and stopped with DRT-1231 at the SI pin of
       ``g_engine[1].u_slice_engine.u_line_buffer.ring[2][317]``, half way
       through its first step (2,850 violations counted by then); attempt 2,
       with that net routed afresh, was at half of the same step (2,857)
       when the session's time ran short, and it was stopped. No eco route
       database was written.

The first eco route left far more violations than on the earlier run of
this layout (203 after step 4): the eco stage changed more nets (562 slew
buffers with the 25% margin against 316, and the clock repair's 49 nets),
and its first step took 48.5 minutes against 33.6.

Reading on the unfinished route
-------------------------------

To see whether the repairs act before the route is finished, the first eco
route stage's database (5,865 router violations left) was extracted in
OpenROAD with the platform's rules, outside the flow, and read with the
project's clock-tree check and OpenROAD's checks. These are not figures of a
finished layout and not the sign-off command's:

- ``scripts/layout_check.py clock_tree`` on ``eco_route_initial.odb``: core
  tree 409.1 to 465.0 ps at SS (skew 55.9 ps) and 261.7 to 329.1 ps at FF
  (skew 67.4 ps), against 84.7 and 80.7 ps of skew on the final layout of
  commit 13186d5; the check still fails at SS on insertion, 465.0 ps
  against 350 ps, and 465.0 ps is also over the 463.2 ps listed for the
  layout before the mends. Lane 3's tree reads 40.2 ps of skew at SS.
- Clock pins at TT (OpenROAD with the TT Liberty): none over 55 ps, where
  the final layout of commit 13186d5 had 37 over 60 ps.
- Slew, capacitance and fanout at FF (``report_check_types -violators``):
  no violator.

The eco route stage started again
---------------------------------

The eco route stage was started again from ``eco_route_initial.odb`` with
``ROUTE_BUDGET=120`` and both line buffer pins named ahead::

  ECO_ROUTE_PINS='g_engine\[0\].u_slice_engine.u_line_buffer.ring\[0\]\[157\]$_DFF_P_/SI g_engine\[1\].u_slice_engine.u_line_buffer.ring\[2\]\[317\]$_DFF_P_/SI' \
    make gds ROUTE_BUDGET=120

The hold swap stage of commit 5799036 and every later stage ran in the same
make. Figures are OpenROAD's, from the stages' logs; those logs were lost
with the build folder (below) and are quoted here as they were read.

.. list-table:: Stages after the first eco route
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - eco route (``eco_route``) and its extraction
     - 88.0 and 5.1 min
     - attempt 1 stopped with DRT-1231 at
       ``u_reg_port.u_core.active_set_n[738]$_DFF_P_/D`` (net
       ``u_reg_port.pps_set_n[738]``) after about 19 minutes, at 90% of its
       first step (3,550 violations counted by then); attempt 2, with the
       three nets routed afresh, ended with 0 violations. Extracted: setup
       WNS -0.93 ps, hold WNS -12.55 ps (TNS -55.51 ps); 130 drivers
       without annotated parasitics were reported
   * - hold swap (``hold_swap``)
     - 3.7 min
     - the first start stopped on an OpenSTA assertion (in
       ``TableBlock<Edge>``): the script kept path ends that a later
       ``find_timing_paths`` freed, which the older runs, with a single
       swap, never reached. With commit 5799036 (path ends copied before
       any swap, setup swaps added): 17 hold swaps (NOR2x1 from LVT to RVT
       and OA21x2 from SLVT to RVT on eight ``u_reg_port.u_cfg.status``
       paths, and one on a chunk store SRAM's ``wd_in[1]``), hold -12.55 to
       -7.15 ps; 1 setup swap (an XNOR2x2 from LVT to SLVT on engine 1's
       color history), setup -0.93 to +3.77 ps
   * - scan input hold (``scan_hold``, ``ROUTE_BUDGET=60``)
     - 47.6 min
     - 6 endpoints under their shift budgets, 6 hold buffers, 237,404
       cells; route ended with 0 violations. Extracted: setup +3.77 ps,
       hold +2.16 ps, hold TNS 0
   * - final stage and GDS
     - 2.8 and 0.5 min
     - antenna check with 0 violations, final database, netlist, SPEF and
       GDS written

Sign-off runs on the finished layout, and its loss
--------------------------------------------------

On the finished layout two sign-off runs were started side by side: a
partial run of the 23 checks that read the layout or its netlists, routing
aside (``-j 10``), and the routing check alone (``-j 1``), with
``make own-checks``, ``make gray-report`` and ``make views`` beside them.
Before either run ended, the machine was shut down and replaced, and the
build folder with this layout was lost. Of their output only what had
been printed by then was read: the size and structure checks passed, the
antenna check had nothing to judge, and the own scan shift check passed
with 44,619 flops on 16 chains. No verdict was reached, and no figure of
the clock trees, the clock-pin slew or the electrical check of this
layout was measured.

Rebuild
-------

The layout is built again from synthesis with the committed flow, on the
new machine, and with the three pins of the DRT-1231 stops named ahead::

  ECO_ROUTE_PINS='g_engine\[0\].u_slice_engine.u_line_buffer.ring\[0\]\[157\]$_DFF_P_/SI g_engine\[1\].u_slice_engine.u_line_buffer.ring\[2\]\[317\]$_DFF_P_/SI u_reg_port.u_core.active_set_n\[738\]$_DFF_P_/D' \
    make signoff SIGNOFF_ARGS="-j 10 --record"

Stages of the rebuild so far, at commit 56e281d (OpenROAD's figures, from
the stages' logs):

- Synthesis 6.3 min; floorplan, scan replacement and power grid 3.7 min;
  placement with scan stitching 17.7 min (setup +2.70 ps after detailed
  placement); clock trees and tree repairs 24.6 min (setup +14.40 ps, hold
  +8.47 ps on estimates); global route 10.2 min, no overflow (26.33% of
  resources), setup -123.26 ps and hold -76.65 ps before its setup repair,
  -41.44 ps and -34.63 ps after it. These differ from the run of the same
  flow on the third machine (-13.33 ps of setup on the global routes),
  although every input of these stages is the same.
- First detailed-route stage 96.2 min, 4,733 violations left; route repair
  stage 65.2 min, 0 violations; extraction (5.7 min): setup +8.33 ps, hold -39.10 ps
  (TNS -0.819 ns).

The eco stage and every later stage have not run on the rebuild.
