Deskew store mend and the new layout
====================================

After a deskew store overflow the link could align again across the gap
that the dropped pair left, with the lanes 46 symbols apart. This record
gives the mend, its test and the layout of the mended RTL, which is built
from synthesis with the flow that repairs the clock trees in the eco stage
(*Clock tree repair in the eco stage*).

The defect
----------

The store dropped a pair that found no room and kept the symbols stored
before it, so the lane's stored stream had a two-symbol gap. After the
overflow's ``align_lost``, that lane searched its stored symbols, and where
a BS lay before the gap it could wait there in the same cycle in which the
other lanes delivered the same BS: the link aligned with the lanes 46
symbols apart, and the lane read two symbols ahead after the gap until the
next control symbol mismatch.

The mend (commit f7027b7)
-------------------------

A pair that arrives when the store holds 47 or 48 symbols now drops every
stored symbol, the head included, and the store starts again from that pair,
as a flush does (read pointer to the write pointer, head not valid).
``deskew_overflow`` still pulses and an aligned link still loses alignment.

The elastic buffer also drops a pair when it is full, and the deskew store
does not see that gap. Only a core clock that stops or runs below the lane
rate, or a pointer fault, fills the elastic buffer; the gap is written in
*Link layer*, section Elastic buffer, as a known weakness and was not
changed.

Tests
-----

The link unit bench (``tb/unit/run_link.py``) fails a case in which
``link_aligned`` rises after a deskew overflow, where the lanes only drift
further apart after it (``drift`` and the new ``drift_gap``). ``drift_gap``
runs lane 0 at +3,000 ppm and lane 3 at -3,000 ppm, 5 symbols late, so
that lane 0 overflows with a BS among its stored symbols; it was found by
running the ``drift`` picture with eleven skews and three sets of lane
offsets on the store before the mend, where 5 of 33 runs aligned again
after the overflow.

.. list-table:: Link unit bench, store before and after the mend
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``drift``
     - one ``align_lost``, one ``deskew_overflow``, no alignment after it
     - one ``align_lost``, two ``deskew_overflow`` pulses (lane 0, then
       lane 1 three core cycles later: lane 0's restart leaves no head for
       one column, and lane 1 leads by the same 46 symbols), no alignment
       after it
   * - ``drift_gap``
     - fails: two ``align_lost`` pulses and one alignment after the
       overflow
     - passes: one ``align_lost``, one ``deskew_overflow``, the rest of the
       frame black (30,764 pixels in 30,844 cycles)

Every case and sweep of the link unit bench passes after the mend, and
``make test`` passes (the top-level bench's 12 runs in 35.91 s).
``signoff run --only lock,design,bench,coverage,mutants -j 6`` on the tree
of commit 3009bcc passed all five checks: bench 20 of 20 items (1,674.2
Mpixel/s), coverage 3 of 3, mutants 2 of 2 with four survivors, which are
the documented ones of the verification plan (survivors 2, 5, 6 and 9).

The layout
----------

The rebuild of the clock-repaired layout had reached the end of the route
repair stage on the RTL before the mend (*Clock tree repair in the eco
stage*, section Rebuild). It was not carried on: the layout is built again
from synthesis at commit 3009bcc, with the same flow apart from a comment
in the global route stage. Figures are OpenROAD's, from the stages' logs
(8 threads):

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6.0 min
     - 208,064 cells, 49,641 um2 (206,655 before the mend)
   * - floorplan, scan replacement, power grid
     - 3.2 min
     -
   * - placement with scan stitching
     - 18.7 min
     - setup +6.15 ps after detailed placement
   * - clock trees and tree repairs
     - 29.4 min
     - setup +16.85 ps, hold +8.03 ps on estimates
   * - global route
     - 10.2 min
     - no overflow (26.43% of resources); setup -204.05 ps and hold
       -63.58 ps before its setup repair, -27.79 ps and -41.50 ps after it
   * - first detailed-route stage
     - 92.9 min
     - steps of 30.9, 35.9 and 18.9 min, 72,206, 8,094 and 4,827
       violations after them
   * - route repair stage
     - 71.4 min
     - 3,492 violations in the routes read in, 0 after step 7
   * - extraction
     - 6.8 min
     - setup +6.12 ps, hold -47.95 ps (TNS -2.017 ns), before the eco
       stage; 130 drivers without annotated parasitics reported
   * - eco
     - 15.1 min
     - clock repair: 1 leaf part, 23 leaf drivers moved; core tree pins
       424.5 to 553.7 ps at SS on the route stage's extraction, latest
       kept 492.3 ps, 15 chain buffers removed and 17 added; 67 clock nets
       routed again; then 764 slew misses with the 25% margin, 865 buffers
       in 731 nets and 56 cells resized, 300 hold buffers, 9 threshold
       swaps for setup; 1,168 cells added, 240,843 in all; setup +20.83 ps,
       hold +5.01 ps on the extracted and estimated wires
   * - first eco route (``eco_route_initial``, ``ROUTE_BUDGET=60``, the
       three known DRT-1231 pins named ahead)
     - stopped after 31 min
     - attempt 1 stopped with DRT-1231 at a pin not met before,
       ``g_engine[0].u_slice_engine.u_flatness_scan.ring[2][288]$_DFF_P_/SE``,
       about 23 minutes into its first step (8,451 violations at 60% of
       it). The stage was stopped before its retry: the retry could not end
       within the session, and the eco stage is to change for the core
       tree (below). No eco route database was written.

The core tree is later than on the layout of commit 13186d5
-----------------------------------------------------------

On this route the eco stage reads the core tree's registers at 424.5 to
553.7 ps at SS and keeps its latest register at 492.3 ps; on the route of
the layout before the mend they read 396.1 to 478.7 ps (*Clock tree repair
in the eco stage*). The tree would again be over the 463.2 ps listed for
the insertion. The groups were
read on ``route.odb`` and ``route.spef`` of this layout with the eco
stage's own procedures, outside the flow:

- The 32 latest groups without a balancing chain, 454.1 to 492.3 ps, are
  all leaves at the west end of the block (sink centres at x = 3 to 60 um).
  The latest group elsewhere is at 451.5 ps (x = 201 um), then 447.2 ps
  (x = 678 um) and 445.7 ps (x = 496 to 532 um).
- The path to them leaves the trunk at ``clkbuf_1_0_3_core_clk_regs``
  (x = 192 um, 181.0 ps) and passes six more tree levels that all stand at
  x = 157 to 199 um (``clkbuf_2_1_0`` to ``clkbuf_8_93__f``, 330.5 ps),
  each about 25 ps. ``clkbuf_8_93__f`` drives one load, ``wire35792``,
  87 um to the west (362.8 ps at its input), which drives 19 leaf buffers
  spread over about 100 um further west (416 to 433 ps at their inputs).
  ``wire35788`` under ``clkbuf_8_88__f`` is the same. The latest leaf,
  ``clknet_leaf_735_core_clk_regs`` (9 sinks at x = 14 um), has a BUFx8
  driver with 52 ps of delay and 53.9 ps of output slew at the far end of
  that net, 16 ps later than the next leaf.
- The latest leaves have no balancing chain to give up, so the balance
  step cannot lower them; it can only raise the early leaves to them.

The cause is the tree's shape at the west end: levels that do not move
toward their sinks, then long, lightly buffered wires. A repair on the
routed database would have to hang that subtree from an earlier point of
the tree (about 95 ps earlier from ``clkbuf_3_2_1_core_clk_regs``), or
rebuild it, and then balance the rest; no such stage has been written.

One trial, outside the flow and on placement estimates of every wire
(``set_wire_rc -clock -layer M5``) rather than the extracted routes,
connected the inputs of ``wire35792`` and ``wire35788`` to the net of
``clkbuf_3_2_1_core_clk_regs``. The latest chainless group west of
x = 70 um went from 509.4 to 490.2 ps, because other west-end leaves hang
from other branches, and the latest chainless group elsewhere went from
469.8 to 474.5 ps, because the extra load slowed that buffer's other
branches. Re-hanging two buffers is therefore not enough; the west end's
subtree as a whole has to be built nearer its sinks.
