Core clock tree levels and clock gates
======================================

The core tree of the present flow meets its skew but not its insertion
delay of 350 ps at SS. These runs tried two ways to shorten it after the
trunk of *Core clock trunk trial* had lost: fewer levels from the tree
builder itself, and faster clock gates with the large ones cloned. Every
run starts from the same placement as that trial (the present flow up to
``placed.odb``, commit 09707bb), on 3 threads.

Levels of the present tree
--------------------------

The builder chose its own sink clusters for the 36,334 core registers:

::

   [INFO CTS-0206] Best clustering solution was found from clustering size of 10 and clustering diameter of 50.
   [INFO CTS-0019]  Total number of sinks after clustering: 3308.
   [INFO CTS-0102]  Path depth 12 - 12

Its H-tree halves the region until at most 15 clusters are left in each
part, which takes 8 levels for 3,308 clusters (3,308 / 15 is about 2^8). A
buffer stands at every branch point, and the long segments of the first
and third levels carry four repeaters more, so the builder reports 12
levels, the leaf included. With the root, a free register sits 13 cells
from the port before the balancing and 13 to 17 after it (``build4``,
commit a11773f). Each cell with its wire costs 20 to 25 ps
at SS, and the balancing step adds one to four ``BUFx2`` cells of about
20 ps to every group that is earlier than the latest.

The arithmetic gave the hypothesis: fewer levels should come from larger
leaf clusters (1,212 clusters of 30 need 7 halvings instead of 8) and from
fewer repeaters (``-distance_between_buffers``, which puts a buffer only
every 100 um of tree wire and none at a branch point). A trace of the
earliest register in the present tree also shows 46 ps from the pin to the
root's input, with a 96 ps slew, because the port's ``BUFx4`` drives the
70 um down to the centre of the strip.

Variants of the builder
-----------------------

Each variant changed the options of the one ``clock_tree_synthesis`` call
of ``flow/cts.tcl``. The builder's options are global, so the lane and cfg
trees were built with them too. A second call for the core tree alone
stopped in the characterization, in either order:

::

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The variants were built by a scratch copy of ``flow/cts.tcl`` that took
the options from its environment and printed the mean arrival of every
balancing group before the balancing (clock wires on M5, parasitics from
placement, as the balancing step reads them). Only the variant with 100 um
between buffers was balanced in that copy. Insertion and skew are from
``python3 scripts/layout_check.py clock_tree DB`` at SS and FF.

.. list-table:: Core tree of each builder variant, SS unless marked
   :header-rows: 1

   * - Variant
     - Builder levels
     - Cells from the port to a free register before balancing
     - Group means before balancing, lowest, median, latest
     - Insertion, skew
     - Insertion, skew at FF
   * - present flow (``build4``)
     - 12
     - 13
     - latest 436.5 ps, 390 of 397 groups delayed
     - 411.4 to 476.6 ps, 65.2 ps
     - 274.5 to 321.3 ps, 46.8 ps
   * - 100 um between buffers, balanced
     - 6
     - 7
     - 320.4, 354.4, 429.0 ps
     - 377.9 to 439.4 ps, 61.5 ps
     - 249.5 to 304.8 ps, 55.3 ps
   * - 100 um, clusters of up to 30 within 60 um driven by ``BUFx12f``
     - 6 (1,212 leaves)
     - 7
     - 317.5, 347.2, 417.6 ps
     - 309.9 to 435.7 ps, 125.8 ps, not balanced
     - 202.0 to 335.9 ps, 133.9 ps, not balanced
   * - 100 um, a buffer at every branch over 30 um, ``BUFx16f`` at the pin
     - 12
     - 14
     - 380.9, 413.2, 449.9 ps
     - 376.0 to 470.0 ps, not balanced
     - not measured
   * - 100 um, upper levels ``BUFx24``, ``BUFx24`` at the pin
     - 6
     - 8
     - 342.9, 385.8, 473.7 ps
     - 346.7 to 484.2 ps, not balanced
     - not measured
   * - the same with ``BUFx16f`` leaves
     - 6
     - 8
     - 341.2, 388.0, 498.1 ps
     - 342.6 to 510.7 ps, not balanced
     - not measured

The three variants without FF figures were measured by the scratch copy's
own report, which reads the same arrivals as the check.

Halving the levels brought the median group to 354 ps, but the latest
group only from 436.5 to 429.0 ps, so the balanced insertion fell by 37 ps.
With no buffer at a branch point, each remaining buffer drives its whole
subtree. A trace of a register at the west end (100 um variant, balanced)
shows it:

.. list-table:: West-end register, 100 um between buffers, SS
   :header-rows: 1

   * - Cell
     - Loads
     - Input slew
     - Output arrival
   * - root, at the centre of the strip
     - 1
     - 96.2 ps
     - 74.2 ps
   * - register root
     - 2
     - 15.6 ps
     - 99.8 ps
   * - level 1, 248 um
     - 2
     - 69.7 ps
     - 145.9 ps
   * - level 2, 165 um
     - 4
     - 68.9 ps
     - 193.1 ps
   * - level 4, 106 um
     - 16
     - 106.6 ps
     - 259.7 ps
   * - level 8, 55 um
     - 24
     - 109.4 ps
     - 325.8 ps
   * - leaf ``BUFx8``
     - 13
     - 91.8 ps
     - 391.9 ps

The last three levels cost about 66 ps each with their wires, against 20
to 25 ps for a level of the present tree. The groups at both ends of the
strip (``clkbuf_8_0__f`` at x = 54 um with 274 registers, ``clkbuf_8_170__f``
at x = 642 um) stay 60 to 75 ps behind the median, and the balancing pads
the other 395 groups up to them.

Stronger cells made it slower. ``BUFx24`` in the upper levels raised the
median group by 31 ps, because each parent net then carries the larger
input capacitance, and the buffer at the pin added a stage that costs more
than its sharper slew saves. Larger clusters took 7 ps off the median and
11 ps off the latest group and halved the cells of all trees before the
balancing (2,394 against 4,759), but their ``BUFx12f`` leaves load the level above so much
that the largest slew in the tree rose from 116 ps to 211 ps at SS.

Clock gates
-----------

The 126 core clock gates are ``ICGx1`` RVT cells from ``rtl/clock_gate.sv``.
By the Liberty tables at SS, with a 10 ps input slew, ``ICGx1`` RVT takes
53 ps into 5.8 fF and 90 ps into 11.5 fF, and the SLVT ``ICGx4`` 22 and
29 ps. ``scripts/asap7_models.py`` models ``ICGx1`` to ``ICGx4`` in every
flavour for the scan shift simulation, and the four-state simulation reads
the synthesized netlist, which keeps the RTL's cell, so ``ICGx4`` SLVT is
the largest gate that every check of the project reads. The constraints and
the sign-off configuration name no gate instance.

In the stage, before the builder, every core gate became ``ICGx4`` SLVT,
and each gate with more than 64 registers was cloned, one clone per group
of at most 64 registers from a k-means split of their locations, placed at
the group's centre, with the gate's clock, enable and scan enable. The
register port's active set (1,026 registers) became 17 gates, the third
component gate of the unpacker (96) two, and each engine's pending-chunk
gate (82) two:

::

   cts: u_reg_port.u_core.u_active_gate.u_icg cloned into 17 gates
   cts: 126 core gates resized to ICGx4 SLVT, 19 clones added

.. list-table:: Gates with each builder setting, balanced, SS and FF
   :header-rows: 1

   * - Tree
     - Insertion, skew at SS
     - Insertion, skew at FF
     - Largest slew, SS
     - Core tree cells
   * - 100 um between buffers
     - 377.9 to 439.4 ps, 61.5 ps
     - 249.5 to 304.8 ps, 55.3 ps
     - 116.4 ps
     - 5,948
   * - 100 um, resized and cloned gates
     - 381.4 to 449.4 ps, 68.1 ps
     - 258.6 to 308.0 ps, 49.4 ps
     - 116.4 ps
     - 6,255
   * - 100 um with clusters of 30, resized and cloned gates
     - 376.5 to 432.1 ps, 55.6 ps
     - 253.6 to 326.3 ps, 72.7 ps
     - 211.1 ps
     - 3,330

The second and third rows were built by ``make cts`` from a working copy
of ``flow/cts.tcl`` on commit 72ad82e that held the gate code and the
builder options of the row. The first row is the balanced 100 um variant
above. The gates did not move the latest group before balancing, which is
a free group at an end of the strip (425.2 ps in the first round,
against 429.0 ps without the gate changes), and the balanced tree came out
10 ps later, with 1,867 balancing cells against 1,570.

Below each gate the builder still puts its own root and leaf buffers, and
the balancing delays a gated group at that root, after the gate. The
faster gate therefore only adds to the padding. Among the 15 latest gates
of each tree, the deskew store's ``ICGx4`` gates take the clock at 264 to
309 ps and their registers 124 to 175 ps later, as the ``ICGx1`` RVT gates
of the present flow did (294 to 311 ps, registers 154 to 177 ps later). Those groups of 18 registers are
also the latest registers of both balanced 100 um trees, about 30 ps past
the target that the balancing reached (410.7 and 416.9 ps). The balancing
counts 20 ps for each ``BUFx2`` and inserts a group's cells at one point
before legalization. In the present flow such a chain took 20 to 25 ps a
cell once legalization had spread it over 10 um. Which of the two leaves
the 30 ps was not measured.

Result
------

``flow/cts.tcl`` now puts a buffer every 100 um of tree wire and none at a
branch point (commit acb1291). ``make cts`` at that commit gave the same
tree as the scratch copy, with the same 1,570 balancing cells, in 28
minutes on 3 threads. Its core tree has 377.9 to 439.4 ps at SS with
61.5 ps of skew, and 249.5 to 304.8 ps with 55.3 ps at FF, against 411.4 to
476.6 ps and 65.2 ps for the flow before. The largest slew in the tree stays at 116.4 ps, and the lane
trees keep at most 30.7 ps of skew and 197.1 ps of insertion at SS (32.1 ps
and 197.2 ps before). The gate changes were not kept. Neither were the
larger clusters, which with the gate changes gained 7 ps but brought the
largest slew to 211 ps at SS and the skew to 72.7 ps at FF.

Of the three attempts on the 350 ps limit, the builder with fewer levels
came closest, at 439.4 ps with the skew met at both corners. The trunk
reached 341.4 to 509.2 ps with 167.8 ps of skew, and the faster gates only
added to the balancing's padding. The limit stays missed by about 90 ps,
because the far ends of the strip set the latest group whatever the depth,
and the balancing pads every other group up to it. Closing it would need
the far-end groups to come earlier, not the others later. That takes a
faster route to the ends of the strip than the builder's H-tree (about
240 ps of wire at 0.5 ps/um is the floor for the far corners), and a
balancing step that measures each inserted delay cell instead of counting
20 ps.

Not done
--------

No variant reached 350 ps at SS, so ``make grt`` was not run on any of
them, and no figure here has seen a global route, hold repair or
extraction. Clock wires are estimated on M5 for every level. The builder
has no per-level wire layer, and an estimate on M6 and M7 for the upper
levels would need the check to estimate them the same way, so it was not
tried. The unbalanced variants were not balanced and their FF figures were
not all measured. The gate clones were not run through the scan shift or
the four-state simulation.

On the global routes
--------------------

The tree with buffers 100 um apart was taken through the repairs and the
global routes of the present netlist, where its long level-4 nets read two
to three times their estimated wire delay and the block ended at -88.3 ps of
setup and -126.1 ps of hold. The flow has gone back to the builder's own
spacing (*Global route timing of the 100 um tree*).
