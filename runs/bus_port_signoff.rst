Sign-off run on the routed bus-port layout
==========================================

The bus-port netlist (synthesis of commit 9a07fa2), placed with room round
the lane receivers and globally routed by the flow of commit a31d1b0 (*Bus-port
rebuild to global route*), was routed in detail, filled and streamed with
``make gds``, and the whole sign-off and the own scripts then ran with

.. code-block:: text

   make signoff SIGNOFF_ARGS="-j 10 --record"

from a checkout of commit fe85170, whose stage scripts are those of commit
a31d1b0. The build folder already held that flow's stages up to the global
route, so ``make`` redid only the detailed route, the final views and the GDS,
which changed none of the inputs. This is the first routed layout whose
netlist keeps the RTL's bus ports, so the gate simulation, power and IR drop
checks ran for the first time.

Detailed route
--------------

The stage still stops after the router's first iteration.

.. list-table:: Detailed route, first iteration, 14 threads
   :header-rows: 1

   * - Figure
     - First routed layout (commit b10d32c)
     - This layout
   * - pin access
     - 4.6 min
     - 6.2 min
   * - first iteration
     - 62.9 min
     - 41.1 min
   * - peak memory
     - 47.8 GB, with swap
     - 47.8 GB, with 12 GB of swap
   * - violations left
     - 90,063
     - 76,090
   * - wire
     - 2.53 m
     - 2.43 m

Of the 76,090 violations, 29,365 are markers that the router had not yet
checked again (Recheck), 26,683 are end-of-line keep-outs (23,622 on M2),
8,511 are shorts, 6,091 metal spacing, 4,285 end-of-line spacing and 953 cut
spacing. The final views hold 355,823 fillers and decaps.

Verdicts
--------

.. list-table:: Checks of the whole run (started 07:43 UTC)
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and reasons
   * - lock, design, bench, structure, coverage, placement, equiv, grid,
       mutants, crossings, macros, parasitics, corners, exceptions,
       constrained, sdc, goals
     - pass
     - mutants: the same 8 survivors as before, within the bars
   * - gatesim
     - fail on its pending row only
     - every run passes on the synthesized and on the final netlist (24
       items); the row that said the check could not bind the netlist is
       stale
   * - power
     - fail on its pending row only
     - 267.4 mW at TT from the workload's activity: 207.4 mW in the
       standard cells (155 mW internal, 48 mW switching, 4.4 mW leakage,
       summed from the check's instance table) and 2 mW for each of the 30
       SRAMs, as the specification takes them
   * - ir
     - fail on its pending row only
     - worst static drop 1.01% on VDD and 0.83% on VSS, against 3%, with
       ideal supplies on the 65 M7 pin shapes of each rail
   * - size
     - open (pending)
     - 2.0279e+05 cells, buffers and ties aside, against at most 150,000
   * - slack
     - open (pending)
     - setup -158.8 ps at SS in func, 742 of 89,594 endpoints, 22.9 ns in
       all, worst from ``u_reg_port.u_core.active_valid`` through a chain of
       five BUFx5 (fanout 62) to a write-data register of the packer's SRAM;
       hold -39.5 ps at SS (209 endpoints), -50.5 ps at TT (504) and -61.2 ps
       at FF (1,416), worst from an engine 1 balance-store read register to a
       scan input; shift mode alike
   * - rtl
     - open (pending)
     - 2,808 of 44,057 registers' next states and 30 of 2,248 SRAM inputs
       reported different, 845 RTL and 32 netlist registers without a partner
   * - drc
     - open (pending)
     - 14 rules that stock blocks keep are broken in the 196 of 980 windows
       that the deck ran (22 before), such as 165 M4 bends, 162 vertical and
       86 horizontal M4 spacing markers near x = 347 um, y = 72 um; 90,790
       markers in 18 rules that stock blocks break too
   * - lvs
     - open (pending)
     - 3,588 shorts (4,036 before), one of them VDD to VSS, and lane clocks
       shorted to other nets
   * - routing
     - open (pending)
     - 39 of 43 rule items fail: 138 V2 cut shorts (155 before), 437 and 412
       V3 and V4 cut-spacing markers (942 and 871), 23,235 M2 end-of-line
       keep-out markers, and more in the run's routing/violations.txt; the
       check ended 10,166 s into the run
   * - electrical
     - open (pending)
     - slew over 0.32 ns on 4,242 pins at SS, worst 2.76 ns at the D pins
       of ``g_engine[0].u_slice_engine.b_half[7]`` and ``b_half[8]``; five
       outputs over their capacitance limit (worst 30.4 fF against 23.0 fF);
       a scan input buffer at 96.5 fF against 92.2 fF in shift
   * - clocks
     - open (pending)
     - clock-pin slew 90.5 ps against 60 ps at TT in both modes, at 10 of
       43,659 clock pins, worst at a register of engine 1's chunk builder;
       lane 3's clock pins are now within the limit
   * - faults
     - fail on its pending row only
     - all 8 project faults caught (the strengthened SLVT swap and the tree
       bypass judged on lane 1 among them); the row that listed two misses
       is stale

The command ended 10:41 UTC (2 h 58 min) with

.. code-block:: text

   SIGNOFF FAIL allanite_dsc (not signed off): 17 passed; failed: gatesim,
   power, ir, faults; open: size, rtl, routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, record

The four failed checks failed only on their pending rows, which said that
they could not run or caught too little; those rows are now removed, so the
same run on the present list would end open. The 15 figures of the run are
in ``runs/signoff.csv`` (setup -0.159 ns, hold -0.061 ns, 267.4 mW, 2.43 m
of wire, cell area 36,394 um2).

Own scripts
-----------

``make own-checks`` ran inside ``make signoff`` after the command, on the same
views, and ended at 11:04 UTC (3 h 21 min for the whole target). A run of
the same target started beside the command at 10:05 UTC gave the same
figures.

.. list-table:: Own scripts on the final views
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - four-state simulation
     - pass
     - no control output unknown after reset (synthesized netlist)
   * - scan shift at 200 MHz
     - pass
     - 16 chains, 43,659 flops, every bit as ordered
   * - Gray buses
     - pass
     - worst bit 170.2 ps (lane 1 read) and largest skew 72.3 ps (lane 2
       read) at SS; 84.7 ps and 32.7 ps at FF
   * - clock trees
     - fail
     - core tree skew 137.1 ps and insertion 555.7 ps at SS, 104.0 ps and
       388.3 ps at FF; lane trees within 80 ps and 350 ps at both corners
       (worst lane 3, 27.6 ps of skew at SS)
   * - SLVT share
     - pass
     - 5.5% of 237,157 cells
   * - fault cases
     - pass
     - all 5 caught, among them the strengthened SLVT swap (51.0%) and the
       tree bypass judged on lane 1 alone (167.3 ps of skew)

Reading
-------

- The slew misses at the engine registers come from one tie cell per
  constant and unit: ``g_engine[0].u_slice_engine.cell_0`` (TIELOx1) drives
  the D pins of eight registers across the engine. Placement now gives every
  tie load its own tie cell (167 for the 8 of synthesis).
- The core tree's worst slew, 234.7 ps at a leaf buffer's input, and its
  skew follow the unfinished route, as do the shorts.
- The setup miss is a high-fanout enable, buffered at placement and not
  repaired after the tree; the flow now repairs setup after the tree
  (*Timing-driven re-placement and setup repair after the tree*), which is
  not part of this layout.
- The gate simulation, power and IR drop checks now bind the netlist, and
  their stale pending rows are removed.
