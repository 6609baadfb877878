Register names and state encoding in synthesis
==============================================

The sign-off's rtl check compared 44,056 registers of the routed layouts
with the RTL and reported 2,811 next states as different. Two causes were
found in synthesis, not in the logic.

- Yosys's FSM pass recoded ten state registers to one-hot (the packet
  writer, the SST framer and, in each engine, the three substream
  sequencers and the chunk builder). The check pairs neither the recoded
  registers nor much of the logic that they feed.
- The ``opt -purge`` right after generic mapping named each net after its
  alphabetically first wire, so ``rename -wire`` named flops after aliases
  (``b_advance`` and ``b_done`` for bits of the stage register ``b_entry``,
  ``eb_underflow`` for ``u_elastic_buffer.underflow``, ``u_sync.d`` for
  ``write_gray``).

``flow/synth.tcl`` now runs ``synth -nofsm`` and a plain ``opt``, and purges
unused wires only after the flops are named (commit 8bd4c3f). Each row below
is ``signoff run signoff/allanite_dsc.toml --only rtl -j 2`` on a synthesized
netlist, written as an unplaced database in place of the final one in a
scratch build folder:

.. list-table:: rtl check on synthesized netlists
   :header-rows: 1

   * - Netlist
     - Next states that differ
     - SRAM inputs
     - Registers without a partner (RTL / netlist)
     - Time
   * - previous script
     - 2,811 of 44,057
     - 30 differ
     - 845 / 32
     - 24.9 min
   * - own names, one-hot recoding
     - 4,640 of 43,958
     - 30 differ
     - 885 / 66
     - 33.7 min
   * - previous names, RTL encoding
     - 366 of 44,659
     - pass
     - 119 / 16
     - 24.1 min
   * - own names, RTL encoding (present script)
     - 177 of 44,731
     - pass
     - 54 / 16
     - 23.0 min

Naming alone made the check worse, because where synthesis merges two
registers that always hold the same value, the flop now carries the name of
the one that survives (the second slot of ``prev_final`` is held by flops
named ``u_color_history.c_front`` and ``s3_front``). Every difference that
remains comes through registers without a partner: line-buffer ``ring``
bits and a few stage-register bits that synthesis removed, and an extra
memory word (``u_writer.entries[3]``) in each substream writer.

Flop names now match the RTL for 30,540 register bits and 11,746
memory-word bits (24,066 and 8,796 before), and no flop carries an alias
name (6,463 before). The RTL encoding costs 1,366 cells; ``make synth``
gives 204,334 cells, and ``make floorplan`` gives the same 696.6 by 139.3 um
die at 52.0% starting utilization. The crossing entries of the sign-off
configuration and the lost-reset fault were renamed to follow, and each
crossing pattern was checked to match flops of the new netlist by name.

The gate simulation of every bench run passes on the new synthesized
netlist (``signoff run --only gatesim``, 12 of 13 items; the final netlist
does not exist yet).

Placement and global route
--------------------------

The new netlist then went through ``make grt`` with the present flow
(commit a11773f, 8 threads), and through the placement checks that CI runs.

.. list-table:: New netlist to the global routes (SS and FF)
   :header-rows: 1

   * - Point
     - Figures
   * - after the incremental placement round the receivers
     - +46.9 ps (estimate)
   * - after detailed placement
     - +13.5 ps
   * - with the tree, before repair
     - -115.7 ps, TNS -0.54 ns, hold -66.2 ps (1,326 balancing buffers)
   * - after the setup and hold repairs
     - +11.4 ps, hold +5.0 ps
   * - global routes, before repair
     - -153.9 ps, TNS -6.61 ns, hold -15.3 ps
   * - global routes, after repair
     - -24.3 ps, TNS -0.51 ns, hold -17.5 ps
   * - global route
     - no overflow after 10 congestion rounds, 36.9% of the resources

``make check-place`` passes, ``make check-floorplan`` meets every floorplan
and scan target (16 chains, 43,632 scan flops) and catches its 3 faults, and
``signoff run --early`` on the placed database passes its 4 checks (the lock
is not applicable from that side checkout). Stage times: synthesis 7.5 min,
global placement 16.9 min, detailed placement 8.6 min, tree 13.3 min, repair
after the tree 14.4 min, global route 15.3 min.

This database has not been routed in detail, and the crossings and rtl
checks have not run on a layout of the new netlist.
