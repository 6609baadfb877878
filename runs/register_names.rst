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
does not exist yet). The new netlist has not yet been placed and timed in a
recorded run, and the crossings and rtl checks have not run on a layout of
it.
