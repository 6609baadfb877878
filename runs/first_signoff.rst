First routed layout and sign-off run
====================================

This run took the frozen RTL through every stage of the flow to GDS and ran
the whole sign-off on the result. It rebuilt everything from an empty build
folder (``make route`` and ``make gds`` at commit b10d32c, whose stage scripts
are those of commit 3b3c44f), then ran ``signoff run signoff/allanite_dsc.toml
-j 10 --record`` and ``make own-checks`` on the final views. The detailed
route was stopped after its first iteration, so the layout is not clean, and
the run is a first measurement of every check, not a sign-off.

Stages
------

Setup is at SS with the 5% derate and the specification's uncertainty; hold
is the worst of SS and FF.

.. list-table:: Stages of the rebuild
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     - 10.3
     -
     -
     - 202,872 cells
   * - floorplan, scan flops, power grid
     - 6.4
     -
     -
     -
   * - global placement, scan stitching
     - 12.6
     -
     -
     - 16 chains, 43,659 scan flops
   * - detailed placement
     - 11.6
     - +5.8
     - not timed
     - ideal clocks
   * - clock trees
     - 15.9
     - -123.8
     - -60.1
     - 1,780 balancing buffers
   * - hold repair
     - 8.5
     - -119.6
     - -33.5
     - 15,364 hold buffers, stopped with RSZ-0064
   * - global route and 50 moves of setup repair
     - 14.5
     - -49.4 (TNS -0.99 ns)
     - -32.7
     - no overflow, 38.0% of resources
   * - detailed route, first iteration
     - 69.5
     -
     -
     - 90,063 violations, 47.8 GB peak with swap
   * - fill, final views, extraction
     - 4.3
     -
     -
     - 347,948 fillers, 236,026 nets extracted
   * - GDS
     - 0.6
     -
     -
     - 378 MB, SRAMs as empty cells

The worst setup path on the global routes ends on the enable of a clock gate
in the chunk builder of engine 0. The gate's clock arrives 241 ps after the
edge at SS and the launching register's clock 459 ps after it, so the path
loses 217 ps to the tree before its 16 levels of logic, and a 148 ps slew at
the gate's enable adds 86 ps of setup time:

.. code-block:: text

   Startpoint: g_engine[0]...u_chunk_builder.resume$_SDFFE_PP0P_
   Endpoint: g_engine[0]...u_chunk_builder.g_part[0].u_part_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
     458.6 ^ ...resume$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    1345.9 ^ ...g_part[0].u_part_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1417.0 ^ ...g_part[0].u_part_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -85.5   library setup time
     -49.4   slack (VIOLATED)

Detailed route
--------------

The first iteration of the router's stock schedule took 63 minutes at 14
threads and left 90,063 violations, most of them end-of-line and short
markers on M2 between the pins of abutting cells:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   4064      0    862      0    497
   Metal Spacing      531   2066      0   5368      0   1707
   Recheck             39  15460      0   9607      0   2681
   Short                0   6563    189   1970     60   1344
   eolKeepOut           0  25479      0   2942      0   2847
   [INFO DRT-0267] cpu time = 11:01:19, elapsed time = 01:02:54, memory = 42867.56 (MB), peak = 47750.22 (MB)

The same database routed at 12 threads gave exactly the same count after its
first iteration (64 minutes), and its second iteration had covered 30% of the
workers after 26 minutes with 68,635 violations, using 21 GB of swap beside
the 47 GB of memory. At that pace three iterations would have ended after the
time left for the final views and the sign-off run, so that route was stopped
and the stage now ends after the first iteration (``-droute_end_iter 0``).

Sign-off
--------

``signoff run signoff/allanite_dsc.toml -j 10 --record`` started at 21:48
UTC on the final views and was stopped after 65 minutes, near the end of the
working time, while it was still timing the shift mode. It had judged these
checks:

.. list-table:: Checks judged before the run was stopped
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, design, bench, coverage, mutants, structure, equiv, crossings
     - pass
     - crossings: 2,462 crossings under 8 listed schemes; equiv: 43,659
       registers proved
   * - placement, grid
     - pass
     -
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - size
     - open (pending)
     - about 202,800 cells (2.0279e+05), buffers and ties aside, against at most 150,000
   * - gatesim
     - error
     - neither netlist has the RTL's bus ports, so nothing was simulated
   * - rtl
     - fail
     - 2,811 of 44,056 registers and 30 of 2,248 SRAM inputs differ; 845 RTL
       registers without a partner
   * - drc
     - fail
     - 22 rules broken that stock blocks keep, in 196 of the die's 980 windows
       (423 M4 horizontal spacing, 391 M4 bends, 370 M4 vertical spacing); a
       further 101,815 markers in 18 rules that stock blocks break too
   * - lvs
     - fail
     - 4,036 shorts, one of them between VDD and VSS

Timing, clocks, electrical, routing, parasitics, power, IR drop, faults,
goals and record were not judged. The command's timing reports for the
modes that it had finished give these worst slacks (read from its
``setup.rpt`` and ``hold.rpt``; not a verdict):

.. list-table:: Worst slack in the sign-off run's reports (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -59.4
     - -18.9
   * - func, FF
     - +334.1
     - -36.9
   * - func, TT
     - +242.2
     - -17.7
   * - shift, SS
     - +344.9
     - -37.4
   * - shift, FF
     - +510.4
     - -36.9

The synthesized netlist splits the top's bus ports into single bits, which is
why gatesim found nothing to simulate. The synthesis keeps them since commit
9a07fa2, and a rebuild through placement with it passed the
floorplan, scan and four-state checks, the early sign-off checks and the
faults of those scripts. The routed layout, the gate-level simulation and the
power check with it have not been run yet.

Own checks
----------

``make own-checks`` ran the project's scripts on the final views, with the
extracted SPEF read into each corner:

.. list-table:: Own checks on the final views
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - four-state simulation (Icarus, synthesized netlist)
     - pass
     - no control output unknown after reset
   * - scan shift at 200 MHz (Verilator, final netlist)
     - pass
     - 16 chains, 43,659 scan flops, every chain shifts as the database orders it
   * - clock trees, SS
     - fail
     - core 420.3 to 487.9 ps, skew 67.6 ps (insertion over 350 ps); lane 3 skew
       83.9 ps (over 80 ps), 202.6 to 286.5 ps; lanes 0 to 2 within their limits
   * - clock trees, FF
     - pass
     - core 267.6 to 339.8 ps, skew 72.1 ps; lanes at most 37.0 ps and 164.8 ps
   * - Gray pointer buses, SS and FF
     - pass
     - worst 180.9 ps with 81.4 ps of skew at SS (lane 2 read pointer); 91.7 ps
       and 40.1 ps at FF
   * - SLVT share
     - pass
     - 4.5% of 233,941 cells
   * - own faults (four-state, floorplan)
     - pass
     - all three caught

The lane 3 tree misses its skew by 3.9 ps at SS, between a decoder register
(earliest) and an elastic-buffer entry (latest, behind a balancing buffer).
The cause was not read further. The utilization that ``vt_utilization`` prints for the
final database counts the fillers and decaps as cells (96.3% of the core), so
it says nothing about the placement; the placed database gave 51.9%.

Open
----

* The route: each iteration of the stock router takes about an hour and
  47 GB with swap, and the first leaves 90,063 violations and 4,036 shorts.
  The route needs many iterations, more than one working day holds after a
  rebuild, or a lighter design.
* The core tree's insertion at SS (487.9 ps against 350 ps), the lane 3
  tree's skew at SS (83.9 ps against 80 ps), setup (-59.4 ps) and hold
  (-37.4 ps). The worst setup paths end on clock-gate enables, which get
  their clock about 217 ps before the registers that drive them.
  ``make eco`` (timing repair on the routed database) is written but has not
  run on this die.
* The rtl check, whose unpartnered registers were not read, and the checks
  that the run did not reach.
* The netlist's size (202,872 cells against 150,000).
