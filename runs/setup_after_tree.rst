Timing-driven re-placement and setup repair after the tree
==========================================================

The bus-port netlist reached the global routes with setup at -103.3 ps and
TNS -30.1 ns (*Bus-port rebuild to global route*). Two stages lost most of
that. The incremental placement that makes room round the lane receivers was
not timing-driven, and no stage repaired setup between the clock tree and
global routing, so the tree's skew on clock-gate enables and the hold
buffers' delay reached the router unrepaired.

Changes
-------

``flow/place.tcl`` now runs the incremental placement round the receivers
with ``-timing_driven``. ``flow/cts_repair.tcl`` repairs setup with the built
tree (margin 10 ps, at most 300 moves) and legalizes, before the two rounds
of hold repair. Synthesis, floorplan, tree and global route are those of
commit a31d1b0. The run was ``make grt`` from the placed power grid, at 8
threads, beside the whole sign-off run on the routed layout of commit
a31d1b0's flow.

Results
-------

.. list-table:: Setup and hold at SS and FF (placement parasitics unless noted)
   :header-rows: 1

   * - Point
     - Flow of commit a31d1b0
     - With both changes
   * - after the incremental placement round the receivers
     - -465.3 ps
     - -7.1 ps
   * - after detailed placement
     - -28.7 ps
     - +2.1 ps
   * - with the tree, before repair
     - -174.9 ps, TNS -8.87 ns, hold -89.7 ps
     - -111.3 ps, TNS -1.94 ns, hold -72.7 ps
   * - after the setup repair
     - not run
     - +10.1 ps, 209 moves (28 buffers, 59 sizes, 4 clones)
   * - after the hold repair
     - -204.7 ps, TNS -24.9 ns, hold +7.5 ps
     - -51.4 ps, TNS -0.13 ns, hold +4.6 ps
   * - hold buffers
     - 16,883 + 367
     - 13,698 + 348
   * - global route, first pass overflow cleared in
     - 13 rounds
     - 10 rounds
   * - global routes, before repair
     - -248.7 ps, TNS -101.4 ns
     - -167.7 ps, TNS -17.5 ns
   * - global routes, after repair
     - -103.3 ps, TNS -30.1 ns, hold -59.1 ps
     - -54.5 ps, TNS -1.20 ns, hold -44.6 ps

The setup repair after the tree met its 10 ps margin at every endpoint. The
hold repair that follows may still give up setup (it runs with
``-allow_setup_violations``), and took 61.5 ps back. The worst endpoint
with the tree, before repair, is again a clock-gate enable in a substream
multiplexer: a gate sits above its registers in the tree and is clocked
earlier than the register that launches its enable. On the global routes the
repair's last worst endpoint is a register of engine 1's group maximum
(``group_largest``).

Stage times at 8 threads, shared with the sign-off run: global placement
18.9 min, detailed placement 9.6 min, tree 15.3 min, repair after the tree
14.0 min, global route 13.1 min.

Not done
--------

This database has not been routed in detail. The sign-off figures of this
working time (*Sign-off run on the routed bus-port layout*) come from the
flow of commit a31d1b0, not from this one.
