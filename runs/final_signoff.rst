Whole sign-off run on the final layout
======================================

The sign-off command ran on the rebuild's final layout (the eco route and
hold swap stages of commit 95e8e86; *Rebuild with the routing and timing
fixes*), from a checkout of commit 95e8e86:

.. code-block:: text

   signoff run signoff/allanite_dsc.toml -j 10 --record
   started 17:00 UTC; stopped unfinished at about 18:25 UTC, when the machine
   was shut down

The run ended with the machine, so it gave no verdict, wrote no
``report.json`` and did not record ``runs/signoff.csv``. Its report folder
and the build folder with the final layout were lost with the machine. The
verdicts below are the lines that the run printed for each check as it
ended, read before the stop; the checks that had not reported by then are
listed as not reached. The make chain that rebuilds the layout from the
committed flow is being run again.

Verdicts
--------

.. list-table:: Checks that reported before the stop
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and reasons
   * - lock, size, structure, design, bench, coverage, equiv, rtl,
       crossings, grid, macros, placement, power, ir, parasitics, corners
     - pass
     - grid took 954 s; size passes under the corrected plan
   * - mutants
     - pass
     - 8 survivors, the same as listed in the verification plan, within the
       check's bars
   * - drc
     - fails only on its pending row
     - 90,134 markers, all in 17 rules that stock blocks break too; no rule
       that stock blocks keep is broken, so the row is removed
   * - lvs
     - fails only on its pending row
     - every pin and port on its database net; no VDD-to-VSS short, which
       confirms that the short of the bus-port layout came from its
       unfinished route; the row is removed
   * - electrical
     - fails only on its pending row
     - no slew, capacitance or fanout miss and every port buffered; the row
       is removed
   * - gatesim
     - fail
     - ``test=reset_sweep`` on the synthesized netlist: 30 errors
       ``reg_err or reg_rdata set without reg_ack``; the other runs passed
       (see Bench race at the register port below)
   * - slack
     - open (pending)
     - every setup check and every func hold check passes; hold in
       ``shift`` misses by 31.1 ps at SS, 31.7 ps at TT and 31.6 ps at FF
       (3 endpoints at FF), from ``scan_in[5]`` to
       ``g_engine[0].u_slice_engine.u_line_buffer.ring[2][485]/SI``, the
       first flop of chain 5
   * - routing, clocks, sdc, constrained, exceptions, antenna, frozen,
       rebuilt, levels, faults, goals, record
     - not reached
     - no line for them before the stop; the routing check runs the
       technology LEF's rules strip by strip in one process and took about
       three hours in the earlier whole runs

Reading
-------

- The shift hold miss is the one that *Hand-off views and Gray-bus report
  on the final layout* found in OpenROAD (-31.22 ps at SS): no repair stage
  of that layout read the scan inputs' shift budgets. The scan input hold
  stage (``make scan_hold``, commit 921c50a) gives them those budgets and
  inserts hold buffers; it has not yet run whole.
- DRC, LVS and the electrical check pass on the first layout whose route
  ended with no router violation, which bears out the readings of the
  earlier runs: their DRC markers, shorts and slew misses came from routes
  stopped after their first iteration.

Bench race at the register port
-------------------------------

The failing gatesim run is a race in the bench, not a fault of the
netlist. The bench's ``reg_transfer`` task drove ``reg_req`` with
non-blocking assignments from a task that an initial block calls; Verilator
runs those as blocking ones (its INITIALDLY warnings on those lines). In
``reset_sweep`` the caller resumes on a ``cfg_clk`` edge, so the request
reached the register port in that edge's own time step. In the synthesized
netlist the flop behind ``reg_err`` then sampled the new request while the
flop behind ``reg_ack`` did not, so the bench saw ``reg_err`` one cycle
before ``reg_ack`` and counted 30 errors. The final netlist and the RTL
passed only because their evaluation order put every such flop on the same
side.

The task now drives the port 1 ps after the edge that it waited on, both
when it raises the request and when it lowers it, so every flop samples the
request on the following edge (commit edc1e8f). On that commit:

.. list-table:: Checks of the bench change
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench``
     - 12 of 12 runs pass on the RTL
   * - ``signoff run --only bench,coverage,mutants -j 4``
     - bench 20 of 20 items; coverage 99.3% of lines and 98.7% of branches;
       mutants 26 of 30 over all modules and 16 of 20 in control logic, the
       same eight survivors as before; 1,674.2 Mpixel/s in
       ``test=workload``
   * - ``signoff run --only gatesim -j 3``
     - every run passes on the synthesized netlist (``make synth`` of the
       rebuild) from three random starts and from all ones,
       ``test=reset_sweep`` among them; the final netlist's half is an
       error, since its database is still being rebuilt (``files.odb``:
       there is no file), so the check as a whole has not passed
