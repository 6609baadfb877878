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

REPAIR_PLACEHOLDER
