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
