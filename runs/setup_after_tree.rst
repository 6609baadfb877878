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
of hold repair, and the hold repair no longer gives up setup. Synthesis, floorplan, tree and global route are those of
commit a31d1b0. The run was ``make grt`` from the placed power grid, at 8
threads, beside the whole sign-off run on the routed layout of commit
a31d1b0's flow.

Results
-------

.. list-table:: Setup and hold at SS and FF (placement parasitics unless noted)
   :header-rows: 1

   * - Point
     - Flow of commit a31d1b0
     - Both changes, hold repair allowed to give up setup
     - Both changes, hold repair keeping setup
   * - after the incremental placement round the receivers
     - -465.3 ps
     - -7.1 ps
     - same
   * - after detailed placement
     - -28.7 ps
     - +2.1 ps
     - same
   * - with the tree, before repair
     - -174.9 ps, TNS -8.87 ns, hold -89.7 ps
     - -111.3 ps, TNS -1.94 ns, hold -72.7 ps
     - same
   * - after the setup repair
     - not run
     - +10.1 ps, 209 moves (28 buffers, 59 sizes, 4 clones)
     - same
   * - after the hold repair
     - -204.7 ps, TNS -24.9 ns, hold +7.5 ps
     - -51.4 ps, TNS -0.13 ns, hold +4.6 ps
     - +9.5 ps, TNS 0, hold +4.6 ps
   * - hold cells in the database
     - 17,250 (reported)
     - 14,046 (13,996 HB4xp67)
     - 14,046 (13,996 HB4xp67)
   * - global route, first pass overflow cleared in
     - 13 rounds
     - 10 rounds
     - 9 rounds
   * - global routes, before repair
     - -248.7 ps, TNS -101.4 ns
     - -167.7 ps, TNS -17.5 ns
     - -165.9 ps, TNS -10.5 ns
   * - global routes, after repair
     - -103.3 ps, TNS -30.1 ns, hold -59.1 ps
     - -54.5 ps, TNS -1.20 ns, hold -44.6 ps
     - -76.2 ps, TNS -1.33 ns, hold -19.3 ps

The setup repair after the tree met its 10 ps margin at every endpoint. The
hold repair that follows ran first with ``-allow_setup_violations``, as in
the flow before, and took 61.5 ps of setup back. Without that option it
kept the setup slack, with the same worst hold slack and as many delay cells
(14,046 in each database; the repair's own summary line reported 3,856 + 354
inserted in the second run, which a count of the database does not bear out).
That stage and the global route after it were run as trials from
copies of the two stage scripts that differed only in their file paths, and
their databases were then taken as the stages' outputs of the flow with
the option removed (commit of this record). On the global routes it leaves
22 ps more setup miss after the bounded repair, at about the same TNS, and
25 ps less hold miss. The worst endpoint
with the tree, before repair, is again a clock-gate enable in a substream
multiplexer: a gate sits above its registers in the tree and is clocked
earlier than the register that launches its enable. On the global routes the
repair's last worst endpoint is a register of engine 1's group maximum
(``group_largest``).

One tie cell per tie load
-------------------------

The sign-off run on the routed bus-port layout found one tie cell driving
eight engine registers' D pins across the die (*Sign-off run on the routed
bus-port layout*). Placement now runs ``repair_tie_fanout`` ahead of
``remove_buffers``, which put 167 TIELO cells in place of the 8 of synthesis.
The flow was run again from global placement with that change and the two
above:

.. list-table:: With one tie cell per tie load
   :header-rows: 1

   * - Point
     - Setup and hold
   * - after the incremental placement round the receivers
     - -76.6 ps
   * - after detailed placement
     - -6.0 ps
   * - with the tree, before repair
     - -107.5 ps, TNS -1.39 ns, hold -68.8 ps
   * - after the setup and hold repairs
     - +9.8 ps, hold +5.9 ps
   * - global routes, before repair
     - -138.4 ps, TNS -13.1 ns, hold -38.3 ps
   * - global routes, after repair
     - -15.2 ps, TNS -0.10 ns, hold -39.5 ps

No overflow after 10 congestion rounds, 37.9% of the resources used. Part of
the gain over the run above is the repair's spread from run to run, which
these two runs do not separate. This database was not routed in detail
either: the synthesis changed after it (the RTL's state encoding and the
registers' own names), so the next layout starts from a new netlist.

Stage times at 8 threads, shared with the sign-off run: global placement
18.9 min, detailed placement 9.6 min, tree 15.3 min, repair after the tree
14.0 min, global route 13.1 min.

Not done
--------

Neither database has been routed in detail. The sign-off figures of this
working time (*Sign-off run on the routed bus-port layout*) come from the
flow of commit a31d1b0, not from this one.
