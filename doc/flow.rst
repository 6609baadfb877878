Physical flow
=============

Allanite-DSC is built flat from RTL to a placed database by the team's own
Yosys and OpenROAD scripts in ``flow/``, one script per stage. Each stage reads
the database of the stage before it and writes its own under
``build/allanite_dsc/``, and ``make`` redoes a stage only when its script, its
settings or its input changed. The ASAP7 views are read in place from
``$FLOW_HOME/platforms/asap7``. Logs, reports and pictures go to
``build/flow/``.

Running the flow
----------------

You run every stage from the root of the checkout. ``make place`` runs
synthesis, floorplan, scan replacement, power grid, global placement, scan
stitching and detailed placement in that order. ``make report`` adds the
placement report and the layout picture. ``make check-place`` fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply in the globally placed database, and
``make check-floorplan`` holds the placed design to the floorplan and scan
targets. Each stage has a content stamp in ``build/stamps/``, so a new
checkout with unchanged inputs does not redo it. Every tool runs on 8 threads.
Global and detailed placement gave the same placement on 15 threads, but
global placement then took longer on the shared machine (*CI time* in
``runs/``).

``make synth-unit UNIT=line_buffer`` runs the synthesis script on one module
and its children alone and writes ``build/units/line_buffer/``. Use it to try
a synthesis change. A slice engine takes about 4 minutes and 1.3 GB, against
8 minutes and about 8 GB for the whole design.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Time, full RTL
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``
     - 8 min
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - 1 min
   * - ``scan_replace``
     - ``flow/scan_replace.tcl``
     - ``scan.odb``
     - under 1 min
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - 4 min
   * - ``global_place``
     - ``flow/place.tcl``
     - ``global_place.odb``
     - 13 min
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - ``scan_stitched.odb``
     - under 1 min
   * - ``place``
     - ``flow/detail_place.tcl``
     - ``placed.odb``
     - 7 min
   * - ``report``
     - ``flow/report_place.tcl``, ``scripts/layout_image.py``
     - ``build/flow/place_report.txt``, ``build/flow/placed.png``
     - 2 min
   * - ``check-place``
     - ``flow/check_place.tcl``
     - ``build/flow/check_place.log``
     - 1 min
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``, ``tests/faults/run_faults.py``
     - ``build/flow/check_floorplan.log``, ``build/flow/faults.log``
     - 4 min
   * - ``early``
     - ``signoff run signoff/allanite_dsc.toml --early``
     - ``build/signoff/allanite_dsc.early/``
     - 7 min

``flow/common.tcl`` holds the settings that more than one stage or the check
needs: the Vt flavours and Liberty lists, the cells kept out of mapping, the
patterns that find each SRAM by its role, the scan chains of each clock domain
and the routing layers.

Constraints
-----------

The constraints are in ps and fF, one file for each mode:
``constraints/func.sdc`` and ``constraints/shift.sdc``. Both read the
specification's limits as they stand in ``signoff/allanite_dsc.limits.toml``.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, func
     - Setup uncertainty, func
     - Period and setup uncertainty, shift
   * - ``core_clk``
     - 1176 ps
     - 35 ps
     - 5000 ps, 150 ps
   * - ``lane0_clk`` to ``lane3_clk``
     - 2468 ps
     - 75 ps
     - 5000 ps, 150 ps
   * - ``cfg_clk``
     - 10000 ps
     - 300 ps
     - 5000 ps, 150 ps

Hold uncertainty is 8 ps on every clock in both modes. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. Cells and nets are
derated by 5% early and late, and both SRAMs by 10%, because their Liberty has
a typical view only.

Lane data is timed at the pin. ``laneN_data`` is valid from 100 ps to 990 ps
after the edge of ``laneN_clk`` at its port, so its input delays count from the
clock port and not from the mean clock arrival. The USB4 link (530 ps in and
out) and the register port (5000 ps in and out) count from the mean arrival of
``core_clk`` and ``cfg_clk`` at their registers, which
``/opt/signoff/sdc.tcl`` supplies with ``at_mean_arrival``. Before the clock
tree is built that is the clock itself, so you must read the SDC again after
clock tree synthesis with ``::clock_tree_built`` set.

The six clocks are asynchronous and are never grouped. Every pair that has a
crossing (each lane with the core, and cfg with the core, in both directions)
gets ``set_max_delay 700 -ignore_clock_latency`` and ``set_false_path -hold``.
The 700 ps bound is the specification's flop-to-flop limit for every Gray bit.
The four lanes and cfg have no paths between them, so those pairs carry no
exception. The reset pins (``laneN_rst_n``, ``core_rst_n``, ``cfg_rst_n``) feed
only the 3-flop synchronizers and are bounded the same way from the port.

Scan is off in ``func``: ``scan_en`` and ``scan_in`` are held at 0, and each
``scan_out`` keeps a 700 ps bound from its last flop, because the
specification budgets the scan ports only in ``shift``. In ``shift``,
``scan_en`` is held at 1, and every port gets 2.0 ns in and out against the
clock of the logic behind it. Chains 0 to 3 are timed against the lane clocks,
chain 4 against ``cfg_clk`` and chains 5 to 15 against ``core_clk``.

The placement stages read ``func.sdc`` and then release ``scan_en`` from its
case analysis. A constant net gets no buffers from ``repair_design``, and the
shift paths would get no hold repair later.

Synthesis
---------

``flow/synth.tcl`` reads ``rtl/allanite_pkg.sv`` and the other RTL with
``read_slang``, with the standard cells and both SRAMs as black boxes from
their slow-corner Liberty. The units (``lane_rx``, ``deskew_unpack``,
``slice_engine``, ``pixel_stage``, ``rate_control``, ``substream_mux``,
``packer`` and ``reg_port``) are kept as modules through mapping, so that
``build/flow/synth_units.txt`` gives the cell count of each. Everything
below a unit, the SRAM wrappers, synchronizers and clock gates included, is
flattened into it. The netlist is flattened at the end, after every mapped
cell has been given a name, so that the layout still shows the unit of every
cell.

Adders use Kogge-Stone carry chains in place of Yosys's ripple default. State
machines keep the encoding of the RTL (``synth -nofsm``). Yosys would
otherwise recode ten state registers (the packet writer, the SST framer and,
in each engine, the three substream sequencers and the chunk builder) to
one-hot, and the sign-off comparison with the RTL then pairs neither them
nor much of the logic that they feed. The RTL encoding costs about 1,400
cells (0.7%).

Flops are mapped to ``DFFHQNx1`` to ``x3`` from the LVT library. ``DFFHQx4`` is kept
out because it has no scan twin, and so are the other scan, latch and
clock-gate cells and the weak ``xp`` sizes. Each flop is named after the
register bit that it holds, so that the synchronizer stages can be found in
the layout. The name is that of the register itself (``b_entry[0]``), not
that of a wire that only copies it (``b_advance[0]``) or of a unit port that
it drives. Yosys keeps the register's own wire on a flop output through its
normal cleanups, but a purge of unused wires names the net after its
alphabetically first wire, so ``flow/synth.tcl`` purges only after the flops
are named.

Every register bit keeps a flop of its own. Yosys would merge registers that
always hold equal values, such as bits of ``b_half`` and ``b_tolerance`` that
decode the same QP, or the window selects of ``b_entry`` that one neighbour
offset sets. The sign-off comparison with the RTL then found no partner for
some of the merged registers and reported every register that they feed as
different. ``flow/synth.tcl`` therefore splits the register wires into bits and
marks each flop ``keep`` before mapping. This costs 956 flops and about 1,500
cells (0.7%), and it also gives back the fanout split that the RTL intends, for
example the three ``read_done`` flags of a staging ring, which had been one
flop with 384 loads.

Yosys still removes constant flops, but the mark also holds flops that nothing
reads. It is therefore taken off once the flops are library cells, which Yosys
does not merge, and the unused flops are dropped. In the netlist of commit
c7085bb they were 197: the top bits of the deskew stores' pair and symbol
counters, stage fields that later stages ignore, and unused read-data bits of
the line-buffer wrappers. The comparison with the RTL reads the RTL without
them, so it reported the counters as different and listed the rest as registers
that only the netlist has. A flop that feeds only an unused input of another
unit goes when the netlist is flattened.

Memories are mapped to flops without widening. Yosys would otherwise join the
reset writes of a three-word array at constant addresses into two-word ports,
and give the array a fourth word that the RTL does not have (``entries`` in
each substream writer). The words are mapped before the generic mapping and
kept apart like other registers, since each bit of ``base[2]`` in a line buffer
(twice the region size) had merged with the bit below it in ``base[1]``. Read
ports are not given the registers in front of them (``memory -nordff``),
because the mapping would bring such a register back as an unnamed copy.

The netlist keeps the bus ports of the RTL (``usb4_tx_data[63:0]``,
``scan_in[15:0]``), so the testbenches and the sign-off simulations
instantiate the RTL and every netlist the same way. All other nets and the
ports of the units are split into single bits. A unit output that drives a
bus port directly gets a ``BUFx2`` (``port_buffer_N``), because Yosys would
otherwise write the connection as an assign statement. The placement stage
removes these buffers with the other synthesis buffers. OpenROAD names each
bit of a bus port ``scan_in[3]``, without escapes, and ``findBTerm``,
``get_ports`` and ``place_pin`` all take that name.

ABC maps the logic for delay, driven by ``BUFx2`` and loaded with 3.9 fF. It
sees neither wires nor derates, so it is not given the 1176 ps period itself
but what remains of it for gates:

.. list-table:: ABC delay target
   :header-rows: 1

   * - Item
     - ps
   * - core period
     - 1176
   * - late derate, 5%
     - -56
   * - setup uncertainty
     - -35
   * - setup time of ``SDFHx1``
     - -30
   * - wires and placement buffers
     - -155
   * - ABC target
     - 900

With the period itself as the target, ABC left 32-bit counters as ripple
chains of 17 ``OR3`` gates (1150 ps in the placed register port), which the
900 ps target removes.

ABC chooses among LVT, SLVT and RVT cells, and the flops are LVT. RVT is read
in any case because the ICG in ``rtl/clock_gate.sv`` is the RVT cell. On a
register-heavy ASAP7 design, mapping for delay over all three flavours came to
36% SLVT at 715 ps, and the default script to 16% at 800 ps. At the 900 ps
target ABC puts 11.2% of the cells in SLVT, and the placed design holds 5.6%,
against the limit of 28%. ``build/flow/synth_vt.txt`` gives the share after
every synthesis.

Floorplan
---------

The SRAMs are 28 ``fakeram_256x64`` (16.72 x 42.0 um, 702.24 um2) and 2
``fakeram7_128x64`` (16.72 x 21.6 um, 361.15 um2), 20,385 um2 in all. The core
holds the synthesized cells and the SRAMs at 52%:

.. math::

   A_{core} = (A_{cells} + 20\,385) / 0.52

The die is 5:1 and the core sits m = 1.08 um inside it (4 rows of 0.27 um and
20 sites of 0.054 um). The core height h therefore solves
(5 (h + 2m) - 2m) h = A_core. It is rounded up to whole rows, and the core
width is the die width less 2m, rounded to whole sites. With the planned
8,500 um2 of cells, A_core is 55,548 um2 and h is 104.54 um, which gives:

.. list-table:: Outline from the planned cell area
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 532.44 x 104.76 um (388 rows, 9,860 sites), 55,778 um2
   * - die
     - 534.60 x 106.92 um, 5.00:1
   * - utilization of cells and SRAMs
     - 51.8%

At RTL freeze the frozen netlist gave 508 rows of 12,860 sites, a core of
694.44 x 137.16 um and a die of 696.6 x 139.32 um (97,050 um2), and the
floorplan has held that outline since then, because the specification keeps the die
within 97,051 um2. ``make floorplan`` prints the starting utilization of the
netlist that it reads in this outline.

Every SRAM stands upright. R0 has its pins on the west edge and MY on the
east, so columns stand back to back in pairs and a channel of 18 um opens in
front of every pin edge. Each engine has seven columns of two SRAMs, 84 um
tall, against the north edge of the core:

.. list-table:: Columns of engine 0, west to east
   :header-rows: 1

   * - Column
     - x from the core edge
     - Orientation
     - Bottom SRAM
     - Top SRAM
   * - 1
     - 18.00 um
     - R0
     - line buffer 0
     - line buffer 1
   * - 2
     - 34.72 um
     - MY
     - line buffer 2
     - line buffer 3
   * - 3
     - 69.44 um
     - R0
     - line buffer 4
     - staging 0
   * - 4
     - 86.16 um
     - MY
     - staging 1
     - staging 2
   * - 5
     - 120.88 um
     - R0
     - balance store, context 0
     - chunk store, context 0
   * - 6
     - 137.60 um
     - MY
     - balance store, context 1
     - chunk store, context 1
   * - 7
     - 172.32 um
     - MY
     - balance store, context 2
     - chunk store, context 2

Five channels of 18 um and seven columns of 16.72 um make each engine
207.04 um wide. Engine 1 is the mirror image about the centre of the core,
each SRAM at x' = W - x - 16.72 with R0 and MY swapped. The centre keeps the
remaining 532.44 - 2 x 207.04 = 118.36 um, with both packet buffers in one R0
column at the north centre. Below the columns a strip of 20.76 um runs the
length of the die for the lane receivers and the wiring between the regions.
Each SRAM's lower edge lies on the 48 nm M4 track grid, so its pins are on
track. The two SRAMs of a column, and the two packet buffers, stand 0.192 um
(four M4 tracks) apart. The lowest read-data pin of each SRAM lies 48 nm
above its lower edge, and the M4 spacing table asks 72 nm between a wide
shape, such as the obstruction of the SRAM below, and any wire. Abutted, the
wire to that pin broke it once in every column and once at the packet
buffers (15 M4 spacing markers on the route of commit 49435e4, *Route of the
present netlist*). The columns therefore start 0.192 um lower, and both
halos and blockages cover the gap.

``flow/macros.tcl`` finds the SRAMs by master and by a pattern on the
instance path (``macro_roles`` in ``flow/common.tcl``), prints what each
pattern matched, and stops the stage if a count differs from 10 line buffers,
6 staging SRAMs, 6 balance stores, 6 chunk stores and 2 packet buffers. The
engine comes from the instance path, and SRAMs of one role are taken in name
order.

Rows are cut 2 um around every SRAM, and a hard placement blockage covers the
same halo, so no cell sits against an SRAM edge. Tap cells stand every 25 um
in each row, and at both ends of every row segment. Global routing has not
been run on the full design yet, so whether the channel mouths need soft
blockages is still open.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
   * - south
     - ``laneN_data[0:9]``, ``laneN_clk``, ``laneN_rst_n``,
       ``laneN_data[10:19]``, lane 0 to lane 3 west to east, each group
       centred in its own quarter of the core
     - M5, 0.96 um
   * - north
     - ``usb4_*`` with ``core_clk`` and ``core_rst_n`` in their middle,
       centred on the die
     - M5, 0.48 um
   * - east
     - ``reg_*`` with ``cfg_clk`` and ``cfg_rst_n``, centred
     - M4, 0.96 um
   * - west
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs
     - M4, 0.96 um

Power grid
----------

M1 and M2 follow the cell rails at a pitch of 0.54 um. M5 straps (0.12 um)
and M6 straps (0.288 um) run at a pitch of 5.4 um, and M7 straps of 0.544 um
at 10.8 um are the block's supply pins. Nothing is drawn above M7. Each SRAM
has its supplies as M4 rails across its width, which M5 straps at 2.7 um join
inside the same 2 um halo as the row cut. The V6 cuts between M6 and M7 are
placed at a pitch of 78 nm, which leaves the 45 nm that the rule deck wants
between cuts, because pdngen would otherwise pack them 34 nm apart.

Scan
----

OpenROAD's ``scan_replace`` crashes on ASAP7, so ``flow/scan_replace.tcl``
rebuilds every ``DFFHQNx1`` to ``x3`` as the ``SDFH`` cell of the same drive and
flavour, under the same name and on the same D, CLK and QN nets. This runs
after the floorplan and before placement, so that placement sees the scan
flops' size.

``flow/scan_stitch.tcl`` stitches the chains after global placement. It traces
each flop's clock to its port through buffers and clock gates, and splits each
domain into its chains by x, in equal parts. Each chain runs east along the
lower half of its flops and returns west along the upper half, so both ends lie
near the scan pins. Every scan flop gets ``scan_en`` on SE. A chain never ends
on a synchronizer stage other than the last (``sync*.stage[n]``), because that
stage may feed only the next stage. Each ``scan_in`` and ``scan_out`` gets a
``BUFx2`` beside its pin.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
   * - 4
     - ``cfg_clk``
   * - 5 to 15
     - ``core_clk``

The chains are ordered again once the clock trees are built
(``flow/scan_restitch.tcl``, sourced by ``flow/cts_repair.tcl``), because an
order by location puts neighbouring flops on leaves whose clocks arrive tens
of ps apart. At FF a direct hop has only about 15 ps of hold slack with equal
clocks (28 ps from clock to output, less 5 ps of hold time and 8 ps of
uncertainty), so every hop whose capturing flop was clocked more than about
5 ps later took one to three delay cells. Each chain keeps its flops and its
ends. Its flops are grouped by leaf net, the leaves are visited from the
chain's input in a nearest-first tour in which every ps of later clock
arrival (at FF) counts as 2 um of extra distance, and the flops of a leaf are
visited nearest first. Buffers that placement repair had put on a hop and
that drive nothing afterwards are removed. On the netlist of commit 8bd4c3f
this took the hops clocked more than 5 ps later from 4,590 to 65, the hold
endpoints on scan inputs before repair from 3,698 to 209, and the hold
buffers from 13,015 to 3,857 (*Route load* in ``runs/``). The tour's last
hops can be long; the setup repair after the tree buffers the 61 of them that
miss at 850 MHz, where ``scan_en`` is left free. Slew, capacitance and
fanout are repaired right after the re-stitch, since no repair had seen the
new hops: on the global routes of commit 49435e4, which had no such repair,
771 pins were over the 320 ps slew limit, scan inputs up to 1.55 ns, and two
flop outputs over their capacitance limit.

``SDFHx1`` has only a QN output, so each stage inverts what passes it. A flop
at an even distance from ``scan_out`` shows its value inverted there, and a
shift test must load and compare every other flop inverted.

Placement
---------

``flow/place.tcl`` first gives every load of a tie cell its own tie cell,
because synthesis leaves one per constant and unit, and one of them drove
eight engine registers across the die with 2.76 ns of slew at sign-off. It
then removes the synthesis buffers, buffers every port and runs
timing-driven global placement at a target density of 0.60 with one site of
padding on each side of a cell. The density leaves room for the hold buffers
that the SRAM pins need after the clock tree, about five per input.

The placer pulls each lane receiver towards the deskew logic at the centre,
because its elastic buffer's read side feeds the deskew store. A fence per
lane makes global placement diverge on this floorplan (GPL-0305 with an
exclusive fence, GPL-0307 with an inclusive one). After global placement the
script therefore scales each receiver's cells, as placed, into a box 30 um
tall at the south edge of its own quarter, below the SRAM columns, and
detailed placement legalizes them. The receivers land on logic that the placer
had already put at the south edge (beside lane 3, 72% of the area was cells),
so the other cells inside each receiver's box are then taken off and put back
by a timing-driven incremental global placement, with the receivers held in
place. This cleared the global-route congestion of the south-east corner
(*Bus-port rebuild to global route* in ``runs/``). Without timing the
incremental placement lost 34 ps of setup at detailed placement (*Timing-driven
re-placement and setup repair after the tree*).
The paths from each receiver to the centre are then repaired with the rest.

``flow/detail_place.tcl`` repairs slew, capacitance and fanout on the nets
that stitching added (``scan_en`` alone reaches every flop), then repairs
setup with ideal clocks for at most 400 moves, which mostly swaps cells to
faster flavours and sizes them. It legalizes and mirrors cells where that
shortens the wiring. Signals route on M2 to M7 and clocks on M4 to M7. M1
carries the cell pins and rails only.

Clock trees
-----------

``flow/cts.tcl`` first takes the clock pins of the 30 SRAMs off their nets,
because the tree builder would give them a macro tree of their own, clocked
far from their registers. It then builds every tree in SLVT cells, with
``BUFx16f`` at the root and ``BUFx4``, ``BUFx8`` and ``BUFx12f`` below, with
sink clustering and with long wires buffered inside the builder, and estimates
clock wires on M5, whose resistance is a third of the platform's default
estimate. The builder keeps its own spacing of tree buffers. With a buffer
only every 100 um of tree wire a free core register was 7 cells from the
port instead of 13, and the insertion at SS 37 ps shorter on placement
estimates (*Core clock tree levels and clock gates* in ``runs/``), but each
level-4 net then ran 160 to 330 um through 16 loads, and on the global routes
those wires took two to three times their estimates: the latest register
read 604 ps at SS, and setup and hold on the global routes fell to -88.3 ps
and -126.1 ps (*Global route timing of the 100 um tree*). SLVT is
about 15% faster than LVT at SS, which matters on a tree across the whole
strip. Each SRAM then joins the register leaf whose driver is nearest to its
clock pin. The port net, the root buffer's
output and the next level of each tree get a non-default rule of double
spacing on M4 to M7 and double width on M6 and M7. M4 and M5 keep their own
width, since there the trunk drops to its buffers' pins: on the route of
commit 49435e4, whose rule doubled the width on M4 and M5 as well, a
double-width M5 wire met the narrower M5 enclosure of its via at a root
buffer's input and broke the layer's rect-only rule (three markers on
``core_clk``). The builder's own rule on the root net behind each
clock gate (``-apply_ndr root_only``) is taken off before global routing,
which counted about 40 tracks a gcell for each of those nets.

The builder balances clock-gate branches against the free register tree with
coarse delay buffers, which missed by up to 70 ps, and its leaves at both ends
of the strip came about 100 ps after the centre. The stage therefore balances
the trees once more. The sinks of each tree are grouped under the cell that
drives their leaf buffer, and each group is delayed at that cell's input by
``BUFx2`` cells (16 to 22 ps each at SS) until its mean arrival meets the
latest group of its clock, in up to four rounds with the clocks propagated.
On the rebuild of commit e419fc7 this added 1,687 cells. A group behind a
clock gate that serves no other group is delayed ahead of the gate's clock
input instead, so that the gate takes the clock as late as its registers
allow. Delayed behind the gate, as before, each gated group had a chain of
seven or eight balancing buffers between the gate and its own tree, the
gates saw the clock 200 to 280 ps before their registers, and the enables
of the chunk builders' and chunk stores' gates, launched from registers of
the late register tree, missed setup by up to 13.9 ps on the global routes
of commit 49435e4. On that tree, 125 of the 397 core clock groups, 16 of
lane 0's 17 and 34 of the management clock's 38 are headed by a gate.

``flow/cts_repair.tcl`` reads the SDC again with ``::clock_tree_built`` set,
so that the port budgets follow the built tree's mean arrival, and repairs
hold at SS and FF with a 10 ps margin, with the RVT delay cells
(``HB1xp67`` to ``HB4xp67``) freed, in two rounds: the second, on the
legalized placement, takes the endpoints that the first one left. Setup is
repaired first, with a 10 ps margin and at most 300 moves, because the tree
costs about 110 ps of setup at SS (mostly clock-gate enables, whose gates are
clocked ahead of the registers that launch them) and the hold repair may give
up setup. On the rebuild of this flow the setup repair met its margin in 209
moves. The hold repair keeps that slack: allowed to give it up, it took
setup back to -51.4 ps, against +9.5 ps, with the same 14,046 delay cells and
the same worst hold slack. Since the scan chains are ordered by leaf before
the repairs, the hold repair takes 3,857 delay cells on the netlist of commit
8bd4c3f, against 13,015 with the chains in their placement order.

Before the hold repair, each lane data input gets ``HB4xp67`` delay cells
ahead of its capture register until its hold slack at FF reaches 40 ps
(budget in the specification, section Lane interface). On the tree database
of commit 8bd4c3f's netlist, the worst hold slack of these registers went
from -60.4 ps to +41.0 ps with 96 cells (about 42 ps each at FF and 103 ps at
SS), and the setup slack of the first of them stayed at 1,371.7 ps at SS. That
trial also counted the four ``pair_valid`` registers, which the flow now
leaves out.

Insertion budget
~~~~~~~~~~~~~~~~

The core tree reaches 40,642 clock pins and must do so within 350 ps at SS.
The farthest registers stand in the south-west and south-east corners of the
core, 348 um across and 137 um down from the clock pin at the north centre.
With clock wires estimated on M5 (19.3 ohm/um, 0.17 fF/um), a ``BUFx16f``
SLVT stage that drives 87 um costs about 45 ps at SS, 28 ps in the cell and
17 ps in the wire, or 0.5 ps/um. The corners alone therefore take about
240 ps before any fanout, which leaves about 110 ps for the levels that spread
the clock over its registers.

A balanced tree cannot take the shortest route to every register. A trunk
with eight taps that are matched by construction, as built in *Core clock
trunk trial* (``runs/``), has this budget, with the stage delays measured on
that trial at SS:

.. list-table:: Insertion budget of an eight-tap trunk at SS
   :header-rows: 1

   * - Stage
     - Wire driven
     - Delay
   * - clock port and root cell beside the pin
     - 91 um
     - 52 ps
   * - centre, repeater and half cells
     - 87 um each
     - 138 ps
   * - quarter cell
     - 43.5 um
     - 40 ps
   * - tap cell
     - to the builder's root
     - 20 ps
   * - builder's tree below a tap (root, three branch levels, leaf)
     - one eighth of the strip
     - 134 to 161 ps
   * - total to the mean register of a tap
     -
     - 384 to 411 ps

The trial measured 380 to 413 ps for the mean free register of each tap, and
the builder's tree from the pin gave 411 to 477 ps with the builder's own
buffer spacing and 378 to 439 ps with 100 um between buffers. None meets
350 ps on these estimates, and the long branched nets of the last came out
much slower on the global routes. The budget closes only if the levels below the
trunk cost under about 100 ps, one level fewer than the builder
used below taps of 3,400 to 7,500 registers, or if the trunk's wires are
faster than the estimate. On M6 and M7 at double width the trunk has about a
third of the M5 resistance, which would take about 10 ps from each 87 um
stage, but no routed trunk has been extracted yet. A gated register adds the
gate and its branch (146 ps for the 1,026 registers of the register port's
active set), so its gate must take the clock that much earlier than the free
registers' leaves.

Fewer levels do not close the budget either. Halving the builder's levels
brought the median group of registers to 354 ps before balancing, but the
groups at both ends of the strip still came at up to 429 ps, and the
balancing pads every other group up to the latest. A far-end register is
about 485 um of wire from the pin and needs about 240 ps at 0.5 ps/um
before any fanout. The builder's H-tree reaches it through detours of about
90 um, and with fewer levels its far-end groups came 60 to 75 ps after the
median one. Larger leaf clusters and stronger buffers did not change that.
``BUFx24`` in the upper levels made the median 31 ps later, because each
parent net then carries the larger input capacitance.

Faster gates do not help while the balancing pads. With every core gate an
``ICGx4`` SLVT cell, the largest gate that the project's simulation models
cover, and each gate of more than 64 registers cloned at its groups, the
latest group stayed where it was and the balanced tree came out 10 ps
later. The builder puts its own buffers under every gate, and the balancing
then delayed a gated group there, after the gate, so the faster gate only
added to the padding. The balancing now delays such a group ahead of the
gate, which serves the gate's enable timing but leaves the latest group, and
so the insertion, where it was.

Routing and final views
-----------------------

``flow/global_route.tcl`` keeps 45% of M2 and 35% of M3 in reserve for the
cell pins and the follow-pin vias, and 20% of M4 to M7. It routes with up to
50 congestion iterations and repairs setup on the global routes for at most
50 moves, updating the changed routes incrementally.

The detailed route runs in two stages, each of which writes its database
within a time budget of 150 minutes (``ROUTE_BUDGET`` shortens it), so that a
stopped session loses one stage at most. Both drive the router one
search-and-repair iteration at a time (``-single_step_dr``) with the router's
own default schedule (``flow/route_schedule.tcl``), and a stage starts an
iteration only if its longest iteration so far still fits the budget.
``flow/detail_route.tcl`` runs the first three iterations, which rip up and
route every net, and writes ``route_initial.odb``. ``flow/route_repair.tcl``
reads that database, whose wires the router keeps, runs one step that routes
only unrouted nets and so finds the markers again, and then the repair
iterations from the fourth on until no violation is left or the budget ends,
and writes ``route.odb``. On a small test block, a route resumed so kept its
wire length and reached zero violations in one repair iteration.

The router does not fit the machine's 48 GB on this die. It routes in workers
of 7 by 7 global-route cells (0.57 um each) with a halo of 2 um, keeps up to
1,024 finished workers in memory until their batch is written back, and keeps
every routed shape and marker of the design as well. Its memory passes 25 GB
at 10% of the first iteration and stays between 42 and 47 GB from 20% to the
end (*Route load* in ``runs/``). The allocator is not the cause: with jemalloc
it grew as fast. Workers of 4 by 4 cells needed as much and left twice the
violations (*Detailed route in single steps*). The stages therefore run at
12 threads with swap space beside them (see the README), and the load is cut
where it comes from: fewer cells (the scan order above removed about 9,000
hold buffers) and fewer markers.

Of the M2 markers that the first iteration left on the bus-port layout
(shorts, end-of-line spacing and keep-out, rechecks), 89% lie over a single
cell and only 2.7% between two abutting cells. They gather on the cells with
the most pins in a row: ``SDFHx1`` (5,987), ``OA222x2`` (3,340), ``AO21x1``,
``AO221x1``, ``AO32x1`` and ``OA211x2`` (1,188 to 2,213 each). Padding between
cells therefore does not reach them, and cost 114 ps of setup and an
overflowing global route when it was tried.

``make eco`` repairs the last setup and hold misses on the routed database
itself. ``flow/extract.tcl`` reads the routing violation count from the
router's own report of the database (a second check of the whole die took
46 GB and 11 GB of swap within 8 minutes, as much as the route), extracts
the wires with the platform's rules into
``build/allanite_dsc/route.spef`` and times both corners on them. It never
writes the database, because extraction reorders the wires that it measures
and leaves shorts and spacing violations behind. ``flow/eco.tcl`` reads that
SPEF into each corner by name and then the SDC, so that the port budgets
count from the routed tree, and repairs in four steps:

#. The clock trees are repaired (``flow/clock_eco.tcl``). For every leaf of
   every tree, a leaf whose registers span more than 60 um is parted at its
   widest gap, the further part driven by a buffer of the same cell from
   the leaf driver's own input net, and a leaf driver more than 15 um from
   the centre of its registers is moved there. In the core tree, each
   balancing chain gives up the buffers that make its group later than the
   latest register that the tree must keep (the latest that a group keeps
   with its chain gone, or 455 ps at SS where that is later), and a leaf
   whose earliest register is more than 60 ps before that latest gets BUFx2
   cells at its driver's input. The tree stage balances on placement
   estimates, and on the extracted routes of commit 13186d5 the core
   groups' mean arrivals moved by -42.0 to +27.4 ps from them. The moved and
   new cells are legalized with every other cell locked and their nets
   routed globally again; their parasitics are not estimated again in the
   stage.
#. Slew, capacitance and fanout are repaired with a slew margin of 25% and
   a capacitance margin of 10%: the wires of the changed nets are estimates
   from their global routes, and with a 10% slew margin two scan enable
   nets came out of the route up to 341.3 ps at FF against 320 ps. The scan
   inputs' case analysis of the func constraints is released for this
   repair: held at 0, the nets from the scan input buffers at the west edge
   to the first flop of each chain, up to 628 um long, were constants to the
   repair and kept up to 2.7 ns of slew.
#. Hold is repaired to a margin of 5 ps with the RVT hold buffers
   (``HB1xp67`` to ``HB4xp67``), without giving up setup, and the buffers are
   legalized. For this repair the scan inputs are released and get their
   shift hold budgets (see the scan input hold stage below), and they are
   held at 0 again for the setup repair.
#. Setup is repaired to a margin of 15 ps by threshold swaps, sizing and pin
   swaps only. The margin covers the cells that the legalizer moved aside,
   whose nets keep their extracted parasitics in the session although they
   were rerouted.

The stage writes ``eco.odb`` with the changed nets' guides and without their
wires, and two eco route stages route them (below).

The global router follows every change, so each net that the repair changes
is estimated from its own global route, and every other net keeps its
extracted parasitics. Each legalization locks the cells whose master is
unchanged, so that only new and resized cells move: on the routed database
of commit 49435e4 the legalizer moved neighbours aside for 651 new cells,
3,283 nets lost their wires, and the router found 22,299 violations where
the routed database had 18 (*Eco stage on the routed present netlist*).
``build/flow/eco.log`` gives the worst setup and hold slack before and after
the repairs. The setup repair stops after 200 iterations, and the hold repair
fails the stage if it needs buffers for more than 20% of the instances.

``make eco_route_initial`` (``flow/eco_route_initial.tcl``) routes the
changed nets. One step routes only the nets without wires, keeps every other
wire and finds the markers, and the schedule's repair steps from step 3 on
run if a second step as long as the first still fits in the route budget.
The router redoes pin access for every instance (6 to 11 minutes on this die) and each iteration visits every
worker, so the route dominates the time. The budget check lets the first
repair step run whatever it takes: on the rebuild of commit b1883bb, where
the route was still part of the eco stage, that step took 52 minutes and
left 2,838 violations. ``make eco_route`` (``flow/eco_route.tcl``) goes on
from ``eco_route_initial.odb``, as the route repair stage goes on from the
first route stage: it reads the count from ``eco_drc.rpt``, finds the
markers again in one step that checks every worker, and runs the schedule's
repair steps from step 4 on within the route budget of 150 minutes. Where
the first eco route left no violation, it routes nothing and passes the
database on unchanged. The stage then extracts ``eco_route.odb``, and
``build/flow/eco_route_extract.log`` gives its worst slacks and violation
count.

The route was split from the eco stage because the router stopped it with
DRT-1231 on the rebuild on the new machine (*Rebuild on a new machine*):
with the route inside the repair session, each retry repeated the repairs.
The incremental global route stores the changed nets' guides in the
database, so the route can run in a session of its own.

The router can stop a route step with DRT-1231, a pin without an access
point, on a net that the repair did not touch: on the rebuild, the first run
of the eco route stage stopped 11 minutes into step 4 at the SE pin of a scan
flop in lane 3's deskew store, whose net (``net42051``, 102 pins, a branch of
the scan enable) the repair had left alone. On the rebuild on the new
machine the eco stage's own route stopped at 20% of its first step at the SE
pin of a scan flop in lane 3's elastic buffer, and the first eco route
stage, with that pin's net routed afresh, at 80% of the same step at the SE
pin of a scan flop in engine 0's balance store. Each of the three flops
stands in a row of abutting scan flops with no changed cell beside it, so
the cause is not the repair's placement, and it was not found further. A
net whose wires are taken off is routed from its guides and has not stopped
the router again. The whole scan enable is not routed afresh ahead of time:
routed so, 912 SE pins read over the 320 ps slew limit, up to 409 ps, and
a slew check counts a pin whose net case analysis holds constant.
``scripts/eco_route.sh`` runs both eco route stages, and where the router
stops so it names the pin in ``ECO_ROUTE_PINS`` and runs the stage again; the stage takes the wires off each named pin's
net, which the first step then routes from its guides. It makes three
attempts at most, and fails at once on any other error or on a pin that it
has named before. The retry's parsing was tried on stand-in commands (a
DRT-1231 that goes away once named, another error, one that repeats), and
the wire removal on ``eco.odb`` (``net42051`` left with no wire, an unknown
pin stops the session). On the rebuild, the stage started with that pin
named went from 1,819 violations to 900, 6 and 0 in 60 minutes.

The eco route moves some of the nets that the eco stage repaired on
estimated wires, so its extraction can show hold and setup misses again.
``make hold_swap`` (``flow/hold_swap.tcl``) repairs what it can of these on
the routed database without a new route. It times the eco route's database
on its SPEF at both corners, as the extraction session does, and for each
endpoint under a hold margin of 2 ps swaps the cells of its worst hold path
between the launching register and the endpoint, from the endpoint back,
to their RVT view, the slowest flavour of the kit. Each endpoint under 0 ps
of setup then gets the same treatment towards SLVT, the fastest flavour. In
this kit the RVT, LVT and SLVT views of each of the 212 cells have the same
outline and the same pin shapes, so every wire stays as it was and the SPEF
still holds. The stage checks the outline and takes no cell without a view
of the other flavour. A hold swap stays only if the endpoint's hold slack
rises and the worst setup slack stays at or above the lower of its value
before the stage and 10 ps. A setup swap stays only if the endpoint's setup
slack rises and the worst hold slack stays at or above the lower of its
value after the hold swaps and 2 ps. The clock path is left alone.
Endpoints still under the hold margin are left to the next stage's buffers.

Up to the flow of commit 921c50a no repair timed the scan inputs for hold,
because the func constraints hold ``scan_in`` at 0 and the eco stage released
it only for its design repair. In ``shift`` each scan input is held for 0 ps
after the mean arrival of its chain's clock, and a chain whose first flop
sees its clock late misses: on the lost final layout, the first flop of
chain 5 saw it 33.6 ps after the mean, and hold there was -31.22 ps at SS,
with two more chains just short. The eco stage now gives the scan inputs
these budgets for its hold repair; on the global routes of the rebuild on
the new machine the same flop reads -43.38 ps under them, and two more
scan inputs 0.79 and 1.39 ps, under the eco stage's margin (*Rebuild on a
new machine*). The eco route and the hold swap move and change cells on
those paths afterwards, so ``make scan_hold`` (``flow/scan_hold.tcl``)
checks them again, together with every endpoint that the hold swaps left
under their margin. Where every hold slack, the scan inputs' among them, is
at or above its margin of 2 ps, it writes the database and the eco route's
SPEF on unchanged, without a route. Otherwise it reads the hold
swap stage's database with the eco route's SPEF, gives each scan input its
shift hold budget in the func constraints (hold does not depend on the
period), and repairs hold to 2 ps with the RVT hold buffers. The margin is
that of the hold swap stage, so only the endpoints that its swaps left under
it take buffers. Every cell placed before is
locked while the buffers are legalized. The new nets are then routed, one
step that routes the nets without wires and finds the markers, then the
schedule's repair steps within the route budget, and the stage runs under
``scripts/eco_route.sh``, so that a DRT-1231 stop is retried as in the eco
route stage (``SCAN_HOLD_PINS`` names pins ahead). It writes
``scan_hold.odb``, then extracts it and times it again. The final stage reads
that database, so the repairs and their routes are part of the chain.

On the lost build's hold swap database, the repair alone (the stage without
its route, in a session of its own) found the three endpoints and inserted
three hold buffers, which left func hold at +3.49 ps and setup at
+30.08 ps on estimated wires for the new nets. On the layout of the present
RTL the eco stage repaired hold under the scan input budgets, and the scan
input hold stage then found every hold slack at or above its margin
(+3.42 ps) and passed the database on without a route (*RTL mends and the
new layout* in ``runs/``); its repair and route have not run on a layout
that needed them.

``flow/finish.tcl`` fills the empty sites with decaps and fillers of all three
threshold flavours, since the placer takes the implant of each gap's
neighbour. It writes the final database, DEF and netlist, and extracts parasitics with the platform's
rules into one SPEF that serves both corners. ``scripts/stream_gds.sh``
streams the GDS with KLayout, using the platform's technology file written
beside the DEF, so that the LEF paths resolve. The SRAMs have no layout in the
platform and stay empty cells in the GDS.

``make signoff`` rebuilds every stage whose inputs changed, up to the GDS,
then runs ``signoff run signoff/allanite_dsc.toml`` and, beside it, the
project's own scripts (``make own-checks``), the Gray-bus report (``make
gray-report``) and the hand-off views (``make views``), one after the other,
and fails where any of them fails. Those three only read the final database
and write under ``build/``, and the command's routing check runs on one core
for most of its time, so running them beside it saves their 50 minutes or
so. Their output goes to ``build/flow/handoff.log`` and is printed after the
command's verdict.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database and the flow's
settings and fails on any of these:

* the outline is not 5:1 within 1%, or cells, taps and SRAMs fill more than
  65% of the core, or any channel more than 65% of its rows,
* an SRAM is found under no role, or a role count is wrong,
* an SRAM is not R0 or MY, lies outside the core, or has less than 15 um of
  channel in front of its pin edge,
* engine 1 is not the mirror of engine 0, a line buffer is not in an outermost
  column, or the packet buffers are not one column within 20 um of the centre,
* a cell lies within 2 um of an SRAM, or an SRAM has no placement blockage,
* a port is on the wrong edge, a lane pin lies outside its quarter, lanes are
  out of PHY order, or the USB4 and core clock pins are not within 10% of the
  die width from the centre,
* a flop is not a scan flop, ``scan_en`` misses a scan flop, a chain breaks,
  forks, mixes clocks, is in the wrong domain or ends on a synchronizer stage,
  or the chains miss a scan flop,
* the routing layers do not end on M7, a wire or pin lies above M7, or the
  supply pins are not on M7.

``tests/faults/run_faults.py`` builds three faulty copies of the placed
database (one line buffer turned to R180, one lane 1 pin moved into the
quarter of lane 0, ``core_clk`` moved to the south edge) and passes only if
the check fails on each with the expected message.

Sign-off scripts
----------------

The ``signoff`` command does not measure every target of the specification,
so five scripts of the project measure the rest: the four-state behaviour
after reset, the scan chains in shift, the Gray pointer buses, the clock
trees, and the threshold mix with the utilization. You run each from the
root of the checkout. Each prints its progress, ends with a line that starts
with its name and ``PASS`` or ``FAIL``, and exits with status 1 on a failure.
A missing database, netlist or tool, a crash, a time-out or a verdict line
that never comes is a failure, never a pass.

.. list-table:: Sign-off scripts
   :header-rows: 1

   * - Command
     - Measures
     - Fails when
   * - ``python3 scripts/four_state.py``
     - the one-bit control outputs of ``build/allanite_dsc/synth.v`` in Icarus,
       from an unknown start
     - a control output is X or Z once the resets have acted
   * - ``python3 scripts/scan_shift.py DB``
     - a random stream through each of the 16 chains of the database's
       netlist, with ``scan_en`` high and every clock at 200 MHz
     - a chain's output is not its input delayed and inverted as the
       database orders the chain
   * - ``python3 scripts/layout_check.py gray_bus DB``
     - each bit of the eight Gray pointer buses, from the launching clock pin
       to the D pin of the first synchronizer stage, at SS and FF
     - a bus's worst bit is over 700 ps, or its bits spread over more than
       150 ps
   * - ``python3 scripts/layout_check.py clock_tree DB``
     - skew and insertion delay at the register and SRAM clock pins, and the
       largest slew in the tree, for every clock at SS and FF
     - the database has no clock tree, or the core or a lane tree has more
       than 80 ps of skew or 350 ps of insertion delay
   * - ``python3 scripts/layout_check.py vt_utilization DB``
     - the share of SLVT cells and the standard-cell utilization
     - SLVT is over 28% of the standard cells

``DB`` is a layout database, normally ``build/allanite_dsc/final.odb``. The
scripts only read it and write their logs and netlists under
``build/checks/``, ``build/four_state/`` and ``build/scan_shift/``. The limits
are the option defaults of ``scripts/layout_check.py`` and are stated nowhere
else. ``--help`` lists them, and an option such as ``--max-skew-ps`` tightens
one for a trial. OpenROAD and the scan chain trace run on two threads
(``--threads``).

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The testbench ``tests/four_state/four_state_tb.sv`` starts with every flop,
latch and SRAM word unknown. It runs all six clocks, the lanes at their own
phases and slightly different periods, and holds every reset low for 20
``cfg_clk`` cycles (200 ns), over the 8 that the longest minimum needs. Lane
inputs carry random symbols, and the other inputs are held at 0. From 120 ns,
when every reset has passed its synchronizer, the bench samples
``usb4_tx_valid``, ``usb4_tx_sop``, ``usb4_tx_eop``, ``usb4_tx_abort``,
``usb4_credit_init_req``, ``usb4_bw_req``, ``reg_ack``, ``reg_err`` and
``reg_irq`` in the middle of every core and cfg cycle. After the release it
reads ``ID`` and ``PIXELS_ISSUED0`` and runs 400 more core cycles. Unknown
bits on ``usb4_tx_data`` and ``reg_rdata`` are counted but not judged.
``scan_out`` is tied low in the synthesized netlist and is not sampled.

The netlist is simulated with the platform's cell models and the project's
SRAM models in ``models/``. The platform ships RVT models only, so
``scripts/asap7_models.py`` copies every module under its LVT and SLVT names
into ``build/models/asap7_cells.v``. Note that Icarus ignores the models'
specify blocks and ties each delayed timing-check signal to its pin, so the
run has no delays.

``--rtl`` runs the RTL of ``design.json`` instead, and fails today because
Icarus 13 cannot elaborate it. The first stop is line 373 of
``rtl/slice_engine.sv``, ``quant_of.qlevel[c] = qlevel_of(qp, c);``, where a
loop variable selects an element of a packed-array member of a packed struct
on the left of an assignment. Icarus aborts there on an assertion
(``elab_lval.cc:1406``). With that loop unrolled in a scratch copy, it still
rejects every select in which a loop variable or genvar indexes the outer
dimension of a multi-dimensional packed array, in the quantizer and
reconstruction ports of ``rtl/slice_engine.sv`` (lines 866, 867 and 1005 to
1009, ``s2_prediction_choice[c][candidate]``) and throughout
``rtl/pixel_stage.sv`` (lines 220 to 343, such as
``read_ptr[reader][phase]``). It then aborts again on line 44 of
``rtl/line_buffer.sv``, the part-select ``ring[0].fifo[6:0]``
(``elab_expr.cc:2677``). Verilator and Yosys read all of these.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_chains.tcl`` writes the database's netlist with
``write_verilog`` and traces each chain from ``scan_in[k]`` through buffers,
inverters and SI pins to ``scan_out[k]``. It records the chain's length and
whether the whole path inverts. Each ``SDFH`` stage inverts, because the cell
has only QN, so a chain of odd length inverts. The testbench
``tests/scan_shift/scan_shift_tb.sv`` holds ``scan_en`` high and the
functional inputs still, runs every clock at 200 MHz, and drives a random bit
into every chain in each cycle. The script expects ``scan_out[k]`` in cycle
n to be the bit driven in cycle n - L, inverted where the path inverts, for
every cycle from L (the chain's length) to 1,024 cycles past the longest chain.
For a chain that fails, it also searches for the length that explains the
stream and reports it beside the database's length.

The script runs Verilator by default. The platform's sequential models are
UDP tables, which Verilator does not read, so ``scripts/asap7_models.py
--two-state`` writes the combinational models without their UDPs and specify
blocks, and plain models of ``SDFH``, ``DFFHQN`` and ``ICG`` in every
flavour. ``scan_en`` is a constant 1 in the testbench, so the functional
logic reaches no flop, and the run itself takes well under a second. A
two-state start is harmless here, since no output is
compared before its chain has filled. ``--simulator icarus`` runs the same
testbench on the four-state models.

.. list-table:: Scan shift of the placed database, 4,518 cycles (``scripts/scan_shift.py --extra-cycles 128``)
   :header-rows: 1

   * - Simulator
     - Compile
     - 4,518 shift cycles
   * - Verilator 5.046, one thread
     - 280 s
     - 0.3 s
   * - Icarus 13
     - 37 s
     - 59 min

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each lane's elastic buffer has two 5-bit Gray buses: the write pointer, which
crosses into the core domain, and the read pointer, which crosses into the
lane domain. ``scripts/gray_bus.tcl`` finds the first stage of each pointer
synchronizer by its name in ``rtl/elastic_buffer.sv`` and ``rtl/sync_bit.sv``
(``g_lane[N].u_lane_rx.u_elastic_buffer.g_write_pointer_sync[i].u_sync.stage[0]``
and the same under ``g_read_pointer_sync``), and fails unless all 40 are
found. The worst path into each D pin names the launching flop. The bit's
late delay is the late arrival at the D pin less the late arrival at that
flop's clock pin, and its early delay is the same with early arrivals, so the
clock latency drops out and the figure holds before and after the tree is
built. Note that the arrival of a path under ``set_max_delay
-ignore_clock_latency`` already leaves the launch latency out, while the
early path keeps it, so with a tree both figures are taken from the pin
arrivals and not from the paths. A negative delay, or an early delay above
the late one, fails the run. A bus's worst delay is its slowest late bit, and its skew is the
slowest late bit less the fastest early bit, with the 5% derates of the
constraints.

Each corner is timed in an OpenROAD session of its own, with the functional
constraints and that corner's Liberty. Parasitics come from ``--spef
SS=FILE FF=FILE`` where you give them, and are otherwise estimated from
placement with the platform's layer RC, which the script prints. Clocks are
propagated once the database has a tree. The shift mode is not timed here,
because the pointer paths and the trees are the same cells in both modes.

Clock trees
~~~~~~~~~~~

``scripts/clock_tree.tcl`` walks each clock from its port through buffers,
inverters and clock gates to the clock pins of registers and SRAMs. A clock
net with more than 64 loads shows that no tree was built, and the script then
fails at once (the placed database has 43,214 core clock pins on one net).
With clocks propagated, and the wires estimated again as the flow estimates
them (clock wires on M5), it reads the late rising arrival at every clock pin
and the worst slew at every pin of the tree, gates and clock pins included.
An estimate made while the clocks are still ideal gives the clock nets no
wires, and the script left up to 185 ps of insertion out before it estimated
again.
Skew is the latest arrival less the earliest, and insertion delay is the
latest arrival from the clock port. ``core_clk`` and the four lane clocks are
judged, and ``cfg_clk`` is reported only. The constraints set no clock-path
slew limit, so slew is reported and judged only when you give
``--max-slew-ps``. ``--clocks`` names the trees to judge, when only some are
wanted (the ``clock_bypass`` fault judges ``lane1_clk`` alone, since the
core tree misses its insertion limit on the clean tree database); a name that
is not a clock port fails the check.

Threshold and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/vt_utilization.tcl`` counts the standard cells of each flavour by
the master's suffix (``_L``, ``_SL``, ``_R``). Taps, fillers and decaps have
no function and are left out of the share. Utilization is the area of all
standard cells, taps and fillers over the core area outside the SRAMs. The
script also prints cells, taps and SRAMs over the whole core, which is the
figure that the floorplan sizes at 52%. No limit of the specification applies to the
utilization after placement, so it is reported only.

Fault cases
~~~~~~~~~~~

Every script has a fault case that it must fail on.
``python3 tests/faults/run_check_faults.py`` plants each fault into a copy
under ``build/faults/``, runs the script on the copy, and passes only if the
script fails with the expected text. ``--only NAME`` runs one. The same
faults, and the three of the floorplan check, stand under ``[[fault]]`` in
``signoff/allanite_dsc.toml``, where they damage the built file in place in
the sign-off's copy of the project.

.. list-table:: Fault cases
   :header-rows: 1

   * - Name
     - Planted fault
     - Expected failure
   * - ``four_state_lost_reset``
     - the ``reg_irq`` flop of the synthesized netlist loads its own output
       (``tests/faults/plant_lost_reset.py``), so it keeps its unknown
       power-up value
     - ``reg_irq`` unknown after reset
   * - ``scan_enable_cut``
     - SE of one engine 1 flop tied low
     - a chain no longer shifts as the database orders it
   * - ``gray_moved_flop``
     - the lane 2 write pointer synchronizer of bit 3 moved to the west end
       of the die
     - ``lane2_write`` over its delay and skew limits
   * - ``clock_bypass``
     - 8 lane 1 registers moved from the tree onto the ``lane1_clk`` port net
     - ``lane1_clk`` over its skew limit
   * - ``slvt_swap``
     - every other LVT or RVT logic cell swapped to its SLVT twin (about
       half of the cells; swapping RVT cells alone, as the fault first did,
       raised the share by a few points only, since most cells are LVT)
     - SLVT over 28%
   * - ``gray_report_missing_bit``
     - the lane 2 write pointer synchronizer of bit 3 renamed in a copy of
       ``final.odb``, which the Gray-bus report then reads with
       ``final.spef`` at SS
     - ``lane2_write bit 3 has no synchronizer stage``

``tests/faults/plant_layout_fault.tcl`` plants the five layout faults, reading
``FAULT_IN`` and writing ``FAULT_OUT``. ``clock_bypass`` needs a database with
a clock tree, ``build/allanite_dsc/cts.odb`` unless you give another with
``--tree-db``, and is counted as missed while none exists.

Results of the sign-off scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the commands in the table on the synthesized netlist
and the placed database of the current flow, before any clock tree. The
layout figures use parasitics estimated from placement, and the SRAM timing
rests on a typical-only model, so they are estimates until the scripts run on
the routed database with its extracted parasitics.

.. list-table:: Results on ``synth.v`` and ``placed.odb``
   :header-rows: 1

   * - Command
     - Result
     - Figures
   * - ``python3 scripts/four_state.py``
     - pass
     - no control output unknown in 641 samples to 794 ns, no unknown data
       bit either, 24 s to compile and 78 s to run
   * - ``python3 scripts/four_state.py --rtl``
     - fail
     - Icarus cannot elaborate the RTL (see above)
   * - ``python3 scripts/scan_shift.py build/allanite_dsc/placed.odb``
     - pass
     - 16 chains, 51,291 flops (408 on each lane chain, 1,371 on cfg, 4,389
       or 4,390 on each core chain), every compared bit as expected
   * - ``python3 scripts/layout_check.py gray_bus build/allanite_dsc/placed.odb``
     - pass
     - worst bit 156.9 ps at SS (lane 2 read pointer) and 79.9 ps at FF,
       largest skew 72.7 ps at SS (lane 1 read pointer) and 35.5 ps at FF
   * - ``python3 scripts/layout_check.py clock_tree build/allanite_dsc/placed.odb``
     - fail
     - no clock tree (``core_clk`` drives 43,214 pins on one net)
   * - ``python3 scripts/layout_check.py vt_utilization build/allanite_dsc/placed.odb``
     - pass
     - SLVT 6.5% of 297,605 cells, standard cells 46.4% of the core outside
       the SRAMs (55.8% with the SRAMs)
   * - ``signoff run signoff/allanite_dsc.toml --only faults -j 2``
     - fail
     - 7 of 8 fault entries caught in 11 minutes, ``clock_bypass`` not run
       because ``build/allanite_dsc/cts.odb`` does not exist yet

The clock-tree figures,
the Gray buses with propagated clocks and extracted parasitics, and the
``clock_bypass`` fault can only be judged once the flow writes
``build/allanite_dsc/cts.odb`` and the routed databases.

Hand-off
--------

``make gray-report`` and ``make views`` read the final database, its netlist,
SPEF and GDS as they stand and rebuild nothing, so they also serve a layout
copied in from another build. *Integration notes* describes what they
produce.

``scripts/gray_report.py`` runs the Gray pointer bus check at SS and at FF
with ``final.spef``, one OpenROAD session each, and writes
``build/flow/gray_report.txt``. For every bit it gives the launching flop,
the first synchronizer stage and the late and early delay, and for every bus
its worst bit and skew against 700 ps and 150 ps. It ends with a PASS or
FAIL line and fails when a bus is over a limit, a bus or bit is not found, or
a session fails.

``scripts/views.py`` writes the views into ``build/allanite_dsc/views`` in
three OpenROAD sessions (``scripts/views/write.tcl``): the abstract, the SS
model and the ``func`` SDC at SS, the FF model at FF, and the ``shift`` SDC.
Each model is written with one corner loaded and from the constraints less
their driving cells and port loads. It then reads the GDS in KLayout
(``scripts/views/read_gds.py``), checks that the abstract, the netlist and
both models have the same pins, times the netlist with each SDC view and
with ``scripts/views/ports.sdc`` in OpenSTA (``scripts/views/flat.tcl``),
and times the same ports through each model in a small OpenROAD top
(``scripts/views/top.tcl``). A port whose slack through the model differs
from the block's by more than 5 ps fails the target. ``--compare-only
CORNER LIBERTY`` times one model against the block's figures of an earlier
run, which is how a wrong model is shown to fail. On the routed bus-port
layout ``make gray-report`` took 5 minutes and ``make views`` 23 to 26
minutes, about 60% of it in the three writing sessions.

Results
-------

These figures come from the full RTL of commit 1f190f3, with no stand-in.
They are from placement, before the clock tree, with ideal clocks and
estimated wires, and the SRAM timing rests on a typical-only model, so every
timing figure is an estimate. The runs and the stages after placement are
recorded in ``runs/``.

.. list-table:: Placement (``make place report check early``)
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis
     - 203,238
   * - core, die
     - 694.44 x 137.16 um, 696.60 x 139.32 um (5.00:1)
   * - cells, taps and SRAMs over the core
     - 56.6% (51.9% at the floorplan)
   * - cells placed (taps and SRAMs not counted)
     - 211,747
   * - scan flops, clock gates
     - 43,658, 224
   * - SLVT share after placement
     - 1.4%
   * - setup WNS and TNS at SS, 5% derate
     - +2.0 ps, 0 (-3.4 ps with the lane receivers moved into their
       quarters, flow of commit 737d3b1)
   * - ``signoff run --early``, both modes
     - PARTIAL, every judged check passed (lock, placement, constrained,
       exceptions, sdc)
   * - floorplan check and its three faults
     - pass, all caught
