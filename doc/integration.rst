Integration notes
=================

Allanite-DSC is delivered as one flat hard block, and the router places two
copies. You place, time and check it at the top from the views that
``make views`` builds, and you drive it as *Interface* describes.

The layout figures on this page come from the final layout of the present
RTL (flow of commit 9bba016 through the route repair stage, and of commit
13186d5 from the eco stage to the GDS; *RTL mends and the new layout* in
``runs/``). Its detailed route ends with no router violation, and its
timing was repaired on the routed and extracted wires. The views and
reports were made from it with the scripts of commit 13186d5, on the
parasitics that the final stage extracted. The platform has one set of
extraction rules, and that SPEF is the same as the sign-off's own extraction
at SS, TT and FF.

Hand-off views
--------------

``make views`` writes every view into ``build/allanite_dsc/views`` from the
final database and then reads each one back in the tool that consumes it. It
rebuilds nothing, and it fails if a view is missing or disagrees with another.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 42 32

   * - File
     - Content
     - Rests on the typical-only SRAM view
   * - ``allanite_dsc.gds``
     - layout, the standard cells merged in; both SRAMs are empty cells
       because the platform has no layout for them
     - no, but it is incomplete where the SRAMs stand
   * - ``allanite_dsc.lef``
     - abstract: signal pins on M4 and M5 at the die edge, ``VDD`` and
       ``VSS`` as M7 straps, one obstruction over the whole outline on each
       of M1 to M7 and on the threshold implant layers
     - no
   * - ``allanite_dsc_SS.lib``, ``allanite_dsc_FF.lib``
     - timing model of mode ``func`` at each corner, written in a session
       with that corner alone
     - only through the SRAM clock pins that share register clock leaves,
       whose load comes from the typical view; no port path starts or ends
       at an SRAM
   * - ``allanite_dsc.v``
     - final netlist, without fillers, decaps and taps
     - 
   * - ``allanite_dsc_SS.spef``, ``allanite_dsc_FF.spef``
     - extracted parasitics of the final layout
     - no
   * - ``allanite_dsc_func.sdc``, ``allanite_dsc_shift.sdc``
     - the constraints of each mode as the sign-off reads them, with the port
       budgets resolved against the built tree (see Port budgets)
     - no
   * - ``port_timing.txt``
     - the comparison of the models with the block at every port, and the
       pins by edge and layer
     - 

The block needs these views of its SRAMs from the ASAP7 platform: the LEF
and the Liberty of ``fakeram_256x64`` (28 instances) and ``fakeram7_128x64``
(2 instances). Both Liberty files have a typical view only, which the
sign-off uses at every corner with a 10% derate. For simulation, use the
project's own models in ``models/``, because the platform's model of
``fakeram_256x64`` ORs each write into the old word and that of
``fakeram7_128x64`` is an empty stub. Flat timing of the netlist also needs
the standard-cell Liberty of all three threshold flavours (``L``, ``SL`` and
``R``).

Outline, pins and layers
------------------------

The die is 696.60 by 139.32 um, with the long edges north and south. Every
signal pin is a 0.024 by 0.24 um shape that ends on the die edge. Positions
below are the pin centres along the edge, in um from the west end (south and
north edges) or from the south end (east and west edges).

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 8 44 36

   * - Edge
     - Layer
     - Pins
     - Position
   * - south
     - M5
     - ``lane0_data``, ``lane0_clk``, ``lane0_rst_n``
     - 77.82 to 97.98, clock at 87.42
   * - south
     - M5
     - ``lane1_data``, ``lane1_clk``, ``lane1_rst_n``
     - 251.44 to 271.60, clock at 261.04
   * - south
     - M5
     - ``lane2_data``, ``lane2_clk``, ``lane2_rst_n``
     - 425.00 to 445.16, clock at 434.60
   * - south
     - M5
     - ``lane3_data``, ``lane3_clk``, ``lane3_rst_n``
     - 598.62 to 618.78, clock at 608.22
   * - north
     - M5
     - ``usb4_*``, ``core_clk``, ``core_rst_n``
     - 328.86 to 367.74, ``core_clk`` at 346.14
   * - east
     - M4
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 30.30 to 109.02, ``cfg_clk`` at 74.46
   * - west
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 54.30 to 85.02

Each lane group sits in the middle of its own quarter of the south edge, with
bits 0 to 9 of the data west of the clock and reset and bits 10 to 19 east of
them, at a pitch of 0.96 um. The USB4 pins lie at a pitch of 0.48 um,
``usb4_tx_data`` on both sides of the control pins. ``port_timing.txt`` lists
every group with its first and last position.

The block routes signals on M2 to M7 and clocks on M4 to M7, and M1 holds
only cell pins and rails. The abstract therefore obstructs M1 to M7 over the
whole outline. M8 and above are free over the block, and nothing of the block
is drawn there.

Supply
------

``VDD`` and ``VSS`` are brought out as vertical M7 straps, 0.544 um wide,
from y = 1.071 to 138.249 um. The straps come in pairs at a pitch of
10.8 um, ``VSS`` at x = 2.808 + 10.8 k and ``VDD`` 1.088 um east of it, 65 of
each. Inside, M6 and M5 straps at a pitch of 5.4 um bring the supply down to
the M2 and M1 follow-pin rails, and M5 straps join each SRAM's M4 rails.

You must connect every M7 strap of both nets from M8, with V7 vias along the
strap. The block's static drop was judged with an ideal supply on each of
these straps (``make signoff`` at commit fe85170, *Sign-off run on the routed
bus-port layout* in ``runs/``): 1.01% on ``VDD`` and 0.83% on ``VSS`` at
267.4 mW, the power of the workload run at TT, which takes 2 mW for each of
the 30 SRAMs because the platform gives them no power model. The
specification allows 3% on each rail in all, and the drops of the two levels
add, so your grid must keep its own drop to the straps within 1.99% on
``VDD`` and 2.17% on ``VSS``, with at least 2 mW per SRAM in your power
figure.

Clocks
------

Every clock enters on its own pin and drives its own tree of SLVT buffers
inside the block. The insertion delay is the latest arrival at a register or
SRAM clock pin, measured from the clock pin with the 5% late derate of the
constraints, and the skew is the spread of those arrivals.

.. list-table:: Clock trees of the delivered layout (``python3 scripts/layout_check.py clock_tree`` in ``make own-checks``, commit 13186d5)
   :header-rows: 1

   * - Clock
     - Insertion, SS
     - Skew, SS
     - Insertion, FF
     - Skew, FF
   * - ``core_clk``
     - 480.6 ps
     - 84.7 ps
     - 342.5 ps
     - 80.7 ps
   * - ``lane0_clk``
     - 181.4 ps
     - 19.3 ps
     - 109.2 ps
     - 7.8 ps
   * - ``lane1_clk``
     - 176.8 ps
     - 20.7 ps
     - 108.0 ps
     - 8.2 ps
   * - ``lane2_clk``
     - 175.2 ps
     - 21.6 ps
     - 109.5 ps
     - 10.9 ps
   * - ``lane3_clk``
     - 221.4 ps
     - 48.2 ps
     - 157.3 ps
     - 47.5 ps
   * - ``cfg_clk``
     - 365.4 ps
     - 37.0 ps
     - 263.7 ps
     - 31.9 ps

The specification asks for at most 350 ps of insertion and 80 ps of skew on
the core tree and on each lane tree. The lane trees meet both at both
corners, and ``cfg_clk`` has no limit. The core tree meets its insertion
limit at FF, but misses it at SS by 130.6 ps and misses its skew limit by
4.7 ps at SS and 0.7 ps at FF; its latest sink at SS is a register of
engine 0's chunk builder. A transport layer whose clock is matched to 350 ps
of insertion therefore sees the block's core registers up to 131 ps late at
SS. The timing models carry the
insertion of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, without derate.

Port budgets
------------

The budgets are those of ``constraints/func.sdc`` and
``constraints/shift.sdc``. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output carries 10 fF in both modes.

.. list-table:: Mode ``func``
   :header-rows: 1
   :widths: 26 16 26 32

   * - Ports
     - Clock
     - Delay outside the block
     - Counted from
   * - ``laneN_data``
     - ``laneN_clk``
     - valid from 100 ps to 990 ps
     - the clock edge at the ``laneN_clk`` pin
   * - ``usb4_*`` inputs and outputs
     - ``core_clk``
     - at most 530 ps, at least 0
     - the mean arrival of ``core_clk`` at the block's registers
   * - ``reg_*`` inputs and outputs
     - ``cfg_clk``
     - at most 5,000 ps, at least 0
     - the mean arrival of ``cfg_clk`` at the block's registers
   * - ``laneN_rst_n``, ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 700 ps to the first synchronizer stage, no hold check
     - the pin
   * - ``scan_out``
     - none
     - at most 700 ps from the last flop of the chain
     - the flop's clock pin
   * - ``scan_en``, ``scan_in``
     - 
     - held at 0
     - 

.. list-table:: Mode ``shift``
   :header-rows: 1
   :widths: 26 16 26 32

   * - Ports
     - Clock
     - Delay outside the block
     - Counted from
   * - ``scan_in[k]``, ``scan_out[k]``
     - ``lane0_clk`` to ``lane3_clk`` for chains 0 to 3, ``cfg_clk`` for
       chain 4, ``core_clk`` for chains 5 to 15
     - at most 2,000 ps, at least 0
     - the mean arrival of that clock at the block's registers
   * - ``laneN_data``, ``usb4_*``, ``reg_*``
     - the port's clock in ``func``
     - at most 2,000 ps, at least 0
     - the mean arrival of that clock at the block's registers
   * - ``scan_en``
     - 
     - held at 1
     - 

In ``shift`` every clock runs at 5.0 ns with 150 ps of setup uncertainty.
The reset pins keep the 700 ps bound of ``func``.

A budget against the mean arrival moves with the block's tree. In the SDC
views each such delay names a register clock pin inside the block
(``-reference_pin``) whose arrival lies nearest the mean. The sources in
``constraints/`` compute that pin when they are read, which needs the
``at_mean_arrival`` procedure of the sign-off installation, so use the views
when you time the block on its own.

Timing model
------------

The models hold the block's own delays with no on-chip variation, since
``write_timing_model`` sets the derates aside while it builds them. A setup
or hold arc at an input is the block's margin from the pin to its registers,
and a clock-to-output arc is the latest arrival at the pin, as a table over
the load. At every port the models agree with the block's own timing within
the tolerance below.

.. list-table:: Models against the block (``make views``, commit 13186d5)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ports compared
     - 241
     - 241
   * - largest setup difference, model less block
     - +2.42 ps (``usb4_tx_data[32]``)
     - +2.00 ps (``usb4_tx_data[32]``)
   * - largest hold difference at an input
     - under 0.01 ps
     - under 0.01 ps
   * - output hold, model less block
     - up to +21.51 ps (``usb4_tx_data[0]``)
     - up to +11.69 ps (``usb4_tx_data[0]``)

The comparison times each of the 241 data ports twice under
``scripts/views/ports.sdc``: once in the block's netlist with its SPEF, and
once through the model in a small top that reads only the abstract and the
model and places the block with 20 um of margin. The tolerance is 5 ps on
setup at every port and on hold at every input. The input arcs are the
block's own margins and should agree to rounding. The output arcs replace the
extracted wire of the port net by a lumped load on the output buffer, which
on these short nets moves the delay by well under 5 ps. The FF model timed
against the block at SS missed at 377 port figures, and an SS model with one
setup arc raised by 6 ps missed at that port (*Hand-off views and Gray-bus
report on the routed bus-port layout* in ``runs/``; that check of a bad input
was not repeated on this layout).

Note these limits of the models when you use them:

* A clock-to-output arc gives the latest arrival for hold as well, so hold
  at an output through the model is optimistic by the difference between the
  block's latest and earliest arrival at that pin. Time hold at the
  ``usb4_*`` and ``reg_*`` outputs flat, or leave that difference as
  margin.
* At the outputs the models are optimistic for setup by up to 2.9 ps,
  because the output arcs see a lumped load where the block sees the
  extracted port net. Keep that as margin on the USB4 and register port
  outputs.
* Add the block's 5% on-chip variation yourself. Derating the model's arcs
  as cells derates the clock-to-output delay but not the setup and hold
  margins.
* The models list ``VDD`` and ``VSS`` as plain inputs with no timing. Leave
  them unconnected in a netlist that carries no supplies.
* The models cover mode ``func``. Time ``shift`` flat, or from the block's
  own sign-off.

Reset sequence
--------------

Each reset pin is asynchronous and active low. It feeds a three-flop
synchronizer in its own domain and in every partner domain of its crossings,
and every register behind it resets synchronously. Every clock must therefore
run while its reset is low.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
   * - ``laneN_rst_n``
     - 8 cycles of ``laneN_clk``, 19.9 ns at the slowest lane clock
     - both sides of lane N's elastic buffer
   * - ``core_rst_n``
     - 80 ns (8 ``cfg_clk`` cycles)
     - the register handshake, which also covers the 19.9 ns that the lanes
       need
   * - ``cfg_rst_n``
     - 80 ns (8 ``cfg_clk`` cycles)
     - the register handshake

At power-up you start every clock, hold all resets low for at least 80 ns and
release them in any order. The USB4 port then raises
``usb4_credit_init_req``, and the transport layer must answer with a grant
before the block sends anything. The register port takes a transfer 3 to 4
``cfg_clk`` cycles after ``cfg_rst_n`` rises. Software should then clear
``STATUS``, because the reset sets ``CORE_RESET`` and may set
``PACKET_ABORTED``, then load the picture parameters and commit them.

A reset of one domain alone is allowed at any time and follows the same
minimum. A core reset closes an open packet with an abort word. The transport
layer must discard that packet, stop returning credits for packets sent
before the reset and grant credits again only once its buffer for this
adapter holds none of them (*Interface*, section Resets).

Software
--------

Software writes the 128-byte picture parameter set and then sets ``COMMIT``.
The set is checked and copied at the next frame start, and ``COMMIT`` clears
when the copy is done. A set that the engines cannot code is refused and
``STATUS.PPS_REJECTED`` is set. The supported pictures have 2, 4 or 6 slices
across, slices of at least 24 pixels, and the bit rates that *Slice coding*,
section Acceptance rule, allows. Full link rate needs four or six slices.

Gray pointer buses
------------------

``make gray-report`` times every bit of the eight Gray pointer buses on the
final layout with its SPEF, at SS and FF, and writes
``build/flow/gray_report.txt``. The copy in ``runs/gray_report.txt`` comes
from the delivered layout.

.. list-table:: Gray pointer buses (``make gray-report``, commit 13186d5)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - worst bit
     - 145.3 ps (``lane2_read``)
     - 73.5 ps (``lane2_read``)
     - 700 ps
   * - largest skew within a bus
     - 71.7 ps (``lane2_read``)
     - 34.4 ps (``lane2_read``)
     - 150 ps

Every bus meets both limits at both corners. Both flops of every bit lie
inside the block, so these figures do not depend on the top.

What was run
------------

``make views``, ``make gray-report`` and ``make own-checks`` ran on the
delivered layout at commit 13186d5 (*RTL mends and the new layout* in
``runs/``). The views were read back as follows: the GDS in KLayout (one top
cell, outline equal to the die), the abstract and both models in a small
OpenROAD top that places the block and times its ports, and the netlist,
the SPEF and both SDC files in OpenSTA. The ``func`` SDC view gives setup
+4.56 ps and hold +9.74 ps at SS, and the ``shift`` view gives setup
+356.87 ps and hold +18.82 ps at SS.

A partial run of the sign-off command on this layout (every check but the
routing check and the project, bench, coverage and mutants checks) passed
DRC (no rule that stock blocks keep is broken), LVS (every pin and port on
its net), the power, IR-drop (0.61% on VDD, 0.82% on VSS), grid and macro
checks, and every setup and hold check in both modes at SS, TT and FF. It
failed the electrical check on scan enable slew (36 pins up to 341.3 ps at
FF against 320 ps) and the clock-pin slew limit (129.61 ps against 60 ps at
TT at 38 pins). The routing check was not run on this layout.

No top was routed to the pins, no supply grid was joined to the straps, and
no top-level DRC, LVS or IR-drop analysis was made. The models were not
compared with the block in ``shift``, and the bad-input cases of the model
comparison were run on the bus-port layout only.

These remain open for integration:

* The core tree's insertion delay (480.6 ps at SS) exceeds the
  specification's 350 ps, which moves the USB4 budgets against the
  transport layer, and its skew (84.7 ps at SS) exceeds 80 ps.
* Scan enable slew and clock-pin slew miss the sign-off command's limits,
  as above; both are inside the block.
* The SRAMs have no layout, and their timing rests on a typical view only.
* The hold through the models at the outputs is optimistic, as described
  above.
