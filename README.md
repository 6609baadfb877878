# Allanite-DSC

Allanite-DSC is the DisplayPort-input tunnel adapter of a USB4 host router. It
takes four DisplayPort HBR3 lanes from the receive PHY, compresses the video
with VESA DSC 1.2 in two slice engines of three slice contexts each, and sends
the compressed stream as tunneled packets on a 64-bit credit link to the USB4
transport layer. It is implemented flat in ASAP7 at an 850 MHz core clock with
30 SRAM macros, about 205,000 cells at synthesis, in a die of 696.6 by
139.3 um.

![Final layout](runs/routed.png)

The picture is the final routed layout of the RTL before the deskew store
mend, drawn from the
hold swap stage's database (flow of commit 13186d5 from the eco stage on,
of commit 9bba016 before it; `scripts/route_def.tcl` with
`ROUTE_DB=build/allanite_dsc/hold_swap.odb`, then `scripts/route_image.py`):
signal wires on M4 to M6 in grey, the 30 SRAMs in blue along the north edge
with the channels between their columns, clock wires from M4 up in pink and
the double-width clock trunks from the clock ports in dark red. Its route
ends with no router violation.

## Status

**Not signed off.** No whole `make signoff` has reached its verdict on a
final layout, and the block has known misses (Open items).

- Five RTL defects were mended after the last layout (commits 5880803,
  afc82ff, 603a334, 770ef94 and 33ec906, each with a test that fails
  without it): invalid 8b/10b groups taken as symbols, a frame start that
  did not end an open frame, VB-ID taken from lanes that had not seen an SR
  since their reset, the rc_edge_factor product formed in 9 bits, and a
  chunk store that lost its chunk boundaries after an overflow (*RTL mends
  and the new layout* in `runs/`). The block was laid out again from
  synthesis, not by an ECO, because the build folder with the earlier
  layout was lost with its machine before the mends. That layout is
  finished: flow of commit 9bba016 through the route repair stage, and of
  commit 13186d5 from the eco stage to the GDS. No script or patch of an
  ECO or metal change of the earlier layouts is left outside the flow: the
  eco, eco route, hold swap and scan input hold stages are part of
  `make gds`.
- A partial sign-off run on that layout (`signoff run --only` with 23
  checks, commit 13186d5; verdict SIGNOFF FAIL, as any run with a failing
  check) passed 18 of them, among them drc, lvs, gatesim, equiv, rtl,
  crossings, power, ir, parasitics, corners, sdc, constrained and
  exceptions; frozen and antenna had nothing to judge. The slack check
  passed every setup and hold item in func and shift at SS, TT and FF and
  failed only because the shift hold row of `signoff/pending` had nothing
  left to fail; that row is removed. The electrical check fails on scan
  enable slew (36 pins over 320 ps at FF, up to 341.3 ps, on two nets that
  the eco stage buffered), and the clocks check is open on clock-pin slew
  (129.61 ps against 60 ps at TT at 38 pins). The routing check (about three
  hours) was left out so that the run would end within the session, and
  the project, lock, bench, coverage and mutants checks were not repeated
  on that layout (their last run, on the present RTL and bench, is of
  commit 3009bcc).
- The eco stage now also repairs the clock trees on the routed database
  (`flow/clock_eco.tcl`: far-apart leaves parted, leaf buffers moved to
  their sinks, the core tree's balancing chains trimmed on the extracted
  wires) and buffers slew with a 25% margin instead of 10%, for the three
  misses below that the earlier layout did not have (*Clock tree repair in
  the eco stage* in `runs/`). A layout with them was finished through the
  GDS on the route of the present layout (eco route with no router
  violation; setup +3.77 ps and hold +2.16 ps in OpenROAD on its extracted
  wires, with the hold swap stage of commit 5799036), but the machine was
  replaced before its sign-off runs ended, and its build folder was lost
  with it. A rebuild of it on a fourth machine reached the end of the route
  repair stage (commit 56e281d) and was not carried on, because the RTL
  changed (next item).
- A sixth RTL defect was mended after those layouts (commit f7027b7, with a
  link unit bench case that fails without it): a deskew store that
  overflowed kept the symbols before the dropped pair, and the link could
  align again across the gap with the lanes 46 symbols apart (*Deskew store
  mend and the new layout* in `runs/`). The layout of the present RTL is
  being built from synthesis with the committed flow (commit 3009bcc). It
  has reached the eco stage: route repair with 0 violations, setup
  +6.12 ps and hold -47.95 ps on the extracted routes, then setup
  +20.83 ps and hold +5.01 ps after the eco stage. Its first eco route
  stage was stopped unfinished, and its core tree keeps 492.3 ps of
  insertion at SS (Open items), so the eco stage is still to be changed
  and run again with every later stage. Until that layout is signed off,
  every layout figure in this README is that of the final layout of commit
  13186d5, whose RTL lacks this mend and whose eco stage did not have the
  clock tree repairs.
- `signoff run --release` has not been run, and release 1.0 has not been
  made (see Release 1.0).

The RTL was frozen at commit e419fc7 (its RTL is that of commit 810a092) and
was changed after the freeze for design-review finding S1 (commit 894c592,
copies of two high-fanout valid flags) and for the six defects above. The
planned size was corrected from the requirements' estimate of about 50,000
cells to about 205,000 at synthesis, because each slice engine needs about
90,000 cells with NUM_ENGINES at its minimum of 2 (*Specification*, section
Trial synthesis).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Coding rate, 6 slices at full link rate | at least 1,080 Mpixel/s | 1,674.2 Mpixel/s | `test=workload` of the bench check, `signoff run --only lock,design,bench,coverage,mutants`, commit 3009bcc | met |
| Acceptance run: +-300 ppm, downspread, 8 symbols of skew, bit-exact | within 50,000 core cycles | met, no overflow | `test=acceptance`, same run | met |
| Testbench on the RTL | every run passes | 12 of 12 runs, 22.3 s of simulation together (at most 12 runs and 40 s); link unit bench every case and sweep | same run; `make test`, same commit | met |
| Testbench on the netlists (gatesim) | every run passes on the synthesized and the final netlist | 24 of 24 items: every run passes on both netlists from three random starts and from all ones | partial sign-off run, commit 13186d5 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30 (one more proved equivalent), 20 of 20 | bench, coverage and mutants run of commit 3009bcc | met |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.4% of branches | bench, coverage and mutants run of commit 3009bcc | met |
| Setup at SS, 5% OCV, 850 MHz | WNS 0 at sign-off | every setup check passes in func and shift at SS, TT and FF; +4.56 ps at SS in func in OpenSTA on the final views | partial sign-off run, commit 13186d5; `make views`, commit 13186d5 | met |
| Hold at SS, TT and FF | 0 | every hold check passes in func and shift at SS, TT and FF, the scan inputs in shift among them; +3.42 ps in func in OpenROAD after the eco route | partial sign-off run, commit 13186d5; `make eco_route`, commit 13186d5 | met |
| Cells | planned size corrected to about 205,000 at synthesis | 206,655 in Yosys's count; the size check passes | `make synth`, commit 026344f; partial sign-off run, commit 13186d5 | met |
| Die area | at most 97,051 um2 (outline at RTL freeze) | 97,050 um2, held by the floorplan (52.4% starting utilization) | `make floorplan`, flow of commit 9bba016 | met |
| Pins on their edges, lanes in PHY order in their quarters | | met, and the check's three planted faults caught | `make check-floorplan`, commit b1883bb | met |
| SLVT share | at most 28% of cells | 4.2% of 226,405 cells | `make own-checks`, commit 13186d5 | met |
| Core clock tree | skew 80 ps, insertion 350 ps | skew 84.7 ps, insertion 480.6 ps at SS; 80.7 ps, 342.5 ps at FF | `make own-checks`, commit 13186d5 | open (skew and insertion) |
| Lane clock trees | skew 80 ps, insertion 350 ps | at most 48.2 ps skew (lane 3) and 221.4 ps at SS | same run | met |
| Clock-pin slew | 60 ps at TT | 129.61 ps at `g_lane[3].u_lane_rx.pair[10]/CLK`, 38 of 44,619 clock pins over, in func and shift | partial sign-off run, commit 13186d5 | open |
| Gray pointer buses | 700 ps, 150 ps skew | worst 145.3 ps, skew 71.7 ps at SS; 73.5 ps, 34.4 ps at FF (`lane2_read`) | `make gray-report`, commit 13186d5 (`runs/gray_report.txt`) | met |
| Global route | no overflow | no overflow, 25.40% of resources | `make grt`, flow of commit 9bba016 | met |
| Detailed route | no router violation | 0 after the eco route stage (34 read in, 0 after step 6) | `make eco_route`, commit 13186d5 | met |
| DRC | no rule that stock blocks keep | passes; 90,104 markers, all in 16 rules that stock blocks break, on the 196 of 980 windows that the check draws | partial sign-off run, commit 13186d5 | met |
| LVS | every pin and port on its net | passes (7 of 7 items) | same run | met |
| Routing rules (sign-off command) | the technology LEF's rules | not judged on the final layout: the check was left out of the partial run for its three hours | same run | open |
| Electrical: slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | fails: slew over 320 ps at 36 scan enable pins at FF (up to 341.3 ps), 8 at TT and 6 at SS, on two nets that the eco stage buffered; capacitance, fanout and port buffers pass | same run | open |
| Power at TT, workload | reported | 260.8 mW (132.7 mW in the SRAM macros, 37.0 mW in the clock network, 4.4 mW leakage) on `test=workload` | partial sign-off run, commit 13186d5 | reported |
| Static IR drop | at most 3% per rail | 0.61% on VDD, 0.82% on VSS, with ideal supplies over the 65 M7 pin shapes of each rail | same run | met |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass (108 of 136,552 compare points over 20,000 random cycles) | same run | met |
| Four-state simulation: no control output unknown after reset | | pass on the synthesized netlist (the RTL does not compile in Icarus 13) | `make own-checks`, commit 13186d5 | met on the netlist |
| Scan shift through all 16 chains at 200 MHz | | pass, final netlist | same run | met |
| Hand-off views | models within 5 ps of the block at every port | +2.42 ps at SS, +2.00 ps at FF, at `usb4_tx_data[32]` | `make views`, commit 13186d5 | met |
| Routing layers | M1 to M7 | nothing above M7 | `make check-floorplan`, commit b1883bb | met |
| CI time | 20 minutes | 80 minutes (4,778 s); 42 minutes (2,521 s) on commit 39cc208 | CI run of commit ad306fc | missed |

The figures of commit 13186d5 come from the final layout of the RTL before
the deskew store mend: the flow of commit 9bba016 through the route repair stage and of
commit 13186d5 from the eco stage to the GDS (*RTL mends and the new
layout* in `runs/`, with its partial sign-off run). Rows that name an older
commit were not measured again on it: the floorplan check's rows (pins and
routing layers) come from the same floorplan on an earlier layout, and CI
time from earlier CI runs. ASAP7 states no antenna rules, so the antenna
check has nothing to measure.

### Open items

Each is in `signoff/pending` with its figures, where the sign-off command
judges it:

- **Scan enable slew**: the sign-off command's electrical check finds 36
  scan enable pins over the 320 ps slew limit at FF (up to 341.3 ps at
  `g_engine[0].u_slice_engine.w_body[21]/SE`), 8 at TT and 6 at SS, on two
  nets that the eco stage's slew repair buffered on estimated wires with a
  10% margin. A trial in OpenROAD on the final database, not a committed
  stage, swapped their two BUFx24 drivers to SLVT: 338.8 ps, 32 pins still
  over, so the wire, not the driver, sets the slew. The eco stage's margin
  is now 25%; the layout with it is being built again (Status).
- **Core clock tree**: insertion 480.6 ps at SS against 350 ps, after three
  attempts (a built H-tree trunk, buffers every 100 um of tree wire, faster
  and cloned clock gates), and skew 84.7 ps at SS and 80.7 ps at FF against
  80 ps on the present layout. The tree stage balances its groups on
  placement estimates; on the extracted routes the group means moved by
  -42.0 to +27.4 ps from them, the strip's ends earlier and groups of
  engine 0 later, and the latest groups kept balancing buffers that the
  routed wires no longer needed. The eco stage now trims those chains on
  the extracted wires (7 chain buffers removed and 3 added on the route of
  the present layout, whose registers read 396.1 to 478.7 ps at SS there);
  on the unfinished first eco route (extracted outside the flow) the core
  tree read 409.1 to 465.0 ps
  at SS (skew 55.9 ps) and 67.4 ps of skew at FF, and 465.0 ps is still
  over the 463.2 ps listed before the RTL mends. The finished layout with
  the repair was lost before its trees were measured. On the route of the
  present RTL the eco stage keeps the latest core register at 492.3 ps at
  SS: the latest 32 groups are leaves at the block's west end without a
  balancing chain, reached through six tree levels that stand 100 to
  190 um east of them and then long, lightly buffered wires (*Deskew store
  mend and the new layout*). The balance step cannot lower them, and no
  repair of that subtree has been written.
- **Eco route**: the eco route stages have stopped with DRT-1231 at scan
  pins of flops (SE on the earlier layouts, SI of
  `g_engine[0].u_slice_engine.u_line_buffer.ring[0][157]` on the layout
  of commit 13186d5, and with the clock repair also SI of
  `g_engine[1].u_slice_engine.u_line_buffer.ring[2][317]`) and once at a D
  pin (`u_reg_port.u_core.active_set_n[738]`, with the clock repair), and
  the cause was not found. On the route of the present RTL the first eco
  route stopped at a new pin,
  `g_engine[0].u_slice_engine.u_flatness_scan.ring[2][288]` (SE). The
  retry of `scripts/eco_route.sh` routes the named pin's net afresh and
  runs the stage again, at the cost of one repeated first step for each stop (about 20 minutes on the present
  layout); `ECO_ROUTE_PINS` can name the known pins ahead. Routing the
  whole scan enable afresh ahead of time avoided the stops but left 912 SE
  pins over the 320 ps slew limit, which the slew check counts although
  both modes hold the scan enable constant, so the first eco route stage
  no longer does it (commit c0eed21).
- **Clock-pin slew**: 129.61 ps against 60 ps at TT at 38 of 44,619 clock
  pins. The worst, lane 3's `pair[10]` and `pair[11]` at the east edge,
  share a leaf net with eleven flops about 150 um to the west, next to the
  leaf buffer; 35 of the others are engine 0's chunk store registers on
  three leaves whose drivers stand 38 to 43 um from their sinks. The eco
  stage now parts such leaves and moves such drivers, for every leaf (2
  parts and 26 moves on the present route); the layout with it is being
  built again (Status).
- **Routing rules** are not yet judged on the final layout of the present
  RTL: the routing check was left out of the partial run for its three
  hours.
- **CI time**: 80 minutes on commit ad306fc (42 minutes on commit 39cc208)
  against 20. CI runs synthesis and placement of the full-size netlist,
  which take most of that time on one core; a smaller flow would drop the
  placed-database and early checks of the real block.
- **The bench's eight surviving mutants** are listed in the verification
  plan as equivalent or impractical to catch.
- **Model hold at the outputs**: the Liberty models give the latest
  clock-to-output arrival for hold too, so hold through them at the outputs
  is optimistic by up to 21.51 ps at SS (*Integration notes*).

## Release 1.0

Not made. Release 1.0 needs a whole `make signoff` and a `signoff run
signoff/allanite_dsc.toml --release` on the same final layout, and neither
has been run on a layout with every stage done. This section will give the
release commit, what it contains and both verdicts once they exist.

## Rebuild

`make signoff` rebuilds every stage whose inputs changed and then runs the
sign-off command, the own checks, the Gray-bus report and the views. The
stages took these times on the first machine (15 cores, 48 GB; *Rebuild
with the routing and timing fixes* in `runs/`), on the machine of the same
kind that replaced it (*Rebuild on a new machine*), and on the third, which
builds the present RTL (*RTL mends and the new layout*):

| Stage | Time, first machine | Time, second machine | Time, third machine (present RTL) | Time, fourth machine (present flow) | Peak memory |
| --- | --- | --- | --- | --- | --- |
| synthesis | 9.5 min | 8.3 min | 6.7 min | 6.3 min | 2.3 GB |
| floorplan, scan replacement, power grid | 4.9 min | 5.3 min | 3.5 min | 3.7 min |  |
| global placement, scan stitching, detailed placement | 42.8 min | 41.0 min | 23.5 min | 17.7 min |  |
| clock trees, tree repairs | 43.0 min | 36.9 min | 26.0 min | 24.6 min |  |
| global route | 15.1 min | 17.9 min | 8.7 min | 10.2 min |  |
| first detailed-route stage (`route_initial`) | 115 min | 154 min | 102 min | 96.2 min (4,733 violations left) | 47.8 GB with 17 GB of swap |
| route repair stage (`route`) | 85 min | 106 min | 73 min (budget 91 min) | 65.2 min (0 violations) | 47.7 GB with 15 GB of swap |
| extraction and eco stage (`eco`) | 8 and 109 min (route included) | 8 and 19.5 min | 7.0 and 13.9 min | 5.7 min of extraction; eco not run |  |
| first eco route stage (`eco_route_initial`) | part of the eco stage | not run whole | 103.4 min (budget 120 min, one DRT-1231 retry) | not run | about 47 GB with 15 GB of swap |
| eco route stage (`eco_route`) and its extraction | 59.8 and 5.5 min | not run | 40.1 and 7.4 min | not run | 47.7 GB |
| hold swap stage | 3.6 min | not run | 4.3 min | not run |  |
| scan input hold stage | not run | not run | 7.9 min (nothing to repair) | not run |  |
| final stage and GDS | 3.1 min and under 1 min | not run | 3.2 min and under 1 min | not run |  |
| whole sign-off run | about 3 h 20 min in the earlier whole runs (*Whole sign-off run on the first routed layout*) | not run | not run whole; 2 h 4 min on 10 cores without the routing check | not run | 21 to 26 GB |

On the first machine that was about 8 h 25 min of stages before the scan
input hold stage, and about 12 hours with the sign-off run. On the new
machine each route step ran about 35% slower, with up to 16 GB in swap
(*Rebuild on a new machine* in `runs/`); the third machine ran every stage
faster than both. Each route stage stops within its
time budget of 150 minutes (`ROUTE_BUDGET=` in minutes shortens it) and
writes its database, so a stopped session loses one stage at most and
`make signoff` resumes where it stopped, as long as `build/` is kept. The
detailed route needs more memory than the machine's 48 GB: the router holds
up to 1,024 finished workers of an iteration at once (*Route load* and
*Route of the present netlist* in `runs/`). Before `make route` or
`make signoff`, give the machine swap space, for example:

    fallocate -l 32G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

## Tools

| Tool | Use |
| --- | --- |
| `signoff` (installed sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock trees, routing, own layout checks |
| Verilator 5 | testbench, unit benches, scan shift simulation |
| Icarus Verilog | four-state simulation of the netlist |
| KLayout | layout pictures, GDS |
| Python 3.11 (standard library) | reference model and case generator |

The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Running

    make test                    # model self-test, unit benches and the top-level bench
    make synth-unit UNIT=NAME    # one RTL unit alone through synthesis (build/units/NAME)
    make place                   # synthesis to detailed placement with scan
    make report                  # placement report and layout picture
    make check                   # placed-database checks and floorplan targets
    make grt                     # clock trees, hold repair and global route
    make route_initial           # first detailed-route stage (at most 150 min)
    make route                   # detailed-route repair stage from the saved database
    make route-picture           # routed layout picture (build/flow/routed.png)
    make eco                     # timing repair on the routed database
    make eco_route_initial       # route of the nets that the eco stage changed (at most 150 min)
    make eco_route               # further route repair steps after it
    make hold_swap               # hold repair by threshold swaps on the routed database
    make scan_hold               # scan input hold repair and its route on the routed database
    make gds                     # everything above, then fill, final views and GDS
    make own-checks              # the project's own sign-off scripts
    make gray-report             # Gray pointer bus report of the final layout
    make views                   # hand-off views of the final layout, read back and compared
    make signoff                 # everything above, then the whole sign-off with the own scripts beside it
    make signoff SIGNOFF_ARGS="-j 10 --record"   # the same, on 10 cores, writing runs/signoff.csv
    signoff run signoff/allanite_dsc.toml --only lock,design,bench,coverage,mutants

Each flow stage writes its database under `build/allanite_dsc/` and is redone
only when the content of its inputs changes. The test command is `make test`.
CI (`.ci/run`) runs the sign-off checks above and then `make test` in the
background, on the cores beyond 8, while the flow runs through placement with
its checks, and ends with `signoff run --early` on the placed database. It
prints when each part ends. Its run of commit ad306fc took 80 minutes
(4,778 s), and that of commit 39cc208 42 minutes (2,521 s), against the
20-minute aim; synthesis and global placement of the
full-size netlist, which run on one core for most of their time, take most
of it. The top-level bench of `make test` repeats the twelve runs of the
sign-off bench check (about 100 s), and stays because `make test` is the test
command. *CI time* in `runs/` gives each part's time.

## Documents

`doc/` holds the specification, the interface, the link layer, the slice
coding, the engine micro-architecture, the verification plan, the physical
flow, the integration notes and the design review, in reStructuredText. `runs/` holds the run table
and a record of each run that decided something.
