# Allanite-DSC

Allanite-DSC is the DisplayPort-input tunnel adapter of a USB4 host router. It
takes four DisplayPort HBR3 lanes from the receive PHY, compresses the video
with VESA DSC 1.2 in two slice engines of three slice contexts each, and sends
the compressed stream as tunneled packets on a 64-bit credit link to the USB4
transport layer. It is implemented flat in ASAP7 at an 850 MHz core clock with
30 SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed layout of the present netlist (`make route` and
`make route-picture` at commit 49435e4's flow), die 696.6 by 139.3 um: signal
wires on M4 to M6 in grey, the 30 SRAMs in blue along the north edge with the
channels between their columns, clock wires from M4 up in pink and the
double-width clock trunks next to the clock ports in dark red. It has 18
router violations left and has not been taken to the final views.

## Status

**Not signed off.** The RTL is frozen at commit e419fc7 (its RTL is that of
commit 810a092) and was changed after the freeze only for design-review
finding S1 (commit 894c592, copies of two high-fanout valid flags). It passes
its testbench bit-exactly against the reference model and meets the coverage
and mutant bars. The last whole `make signoff` ran on the bus-port layout of
commit a31d1b0's flow at commit fe85170 (*Sign-off run on the routed bus-port
layout* in `runs/`): seventeen checks passed, and routing, DRC, LVS,
electrical, clocks, slack and the core clock tree missed on a route that had
stopped after its first iteration. Every miss is in `signoff/pending` with its
figure.

The present netlist and flow (commit 49435e4, build of `make route` there)
reach the global routes at setup -13.9 ps, TNS -0.06 ns and hold -49.3 ps
without overflow (26.4% of resources). Synthesis keeps every register bit in a
flop of its own, the floorplan holds the outline set at RTL freeze (52.4%
starting utilization for 205,884 cells), each lane's reset synchronizers are
placed with its receiver, each lane data input gets delay cells sized from its
capture budget, and the scan chains are re-ordered by clock-tree leaf after
the tree. A core tree with buffers 100 um apart, tried before this run, gave
-88.3 ps and -126.1 ps there, because its long branched nets came out two to
three times slower than their estimates; the flow keeps the builder's own
spacing (*Global route timing of the 100 um tree* in `runs/`). On that
netlist, with the global-routed database in place of the final one, the
equivalence and gate-simulation checks pass and the rtl check reports 38 of
44,605 registers, all through flops that synthesis keeps unread or merges, with
no functional difference (`signoff/pending`, rtl).

The detailed route of that netlist nearly converges on this machine (`make
route`, commit 49435e4, *Route of the present netlist* in `runs/`): 4,736
violations after the first stage (three steps, 119 minutes), and 18 after the
repair stage (159 minutes), where it stopped at its budget. The 18 are 15 M4
spacing markers, one at the left edge of each SRAM that stands beside another
(the wire to its `rdata[0]` pin against the neighbouring SRAM), and three
rect-only markers where the double-width core clock trunk branches on M5.
Both are fixed in the floorplan and the trunk rule, not by the router, and
neither fix is in the flow yet. The routed database has not been extracted,
repaired by the eco stage or taken to the final views, so none of the
sign-off figures below is of this layout.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Coding rate, 6 slices at full link rate | at least 1,080 Mpixel/s | 1,674.2 Mpixel/s | `tb/run_bench.sh`, `test=workload`, commit e1dfbd3 | met |
| Acceptance run: +-300 ppm, downspread, 8 symbols of skew, bit-exact | within 50,000 core cycles | met, no overflow | `test=acceptance`, commit e1dfbd3 | met |
| Testbench | every run passes | 12 of 12 runs pass, on the RTL and on both netlists | `make signoff`, commit fe85170 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 16 of 20 | `make signoff`, commit fe85170 | met |
| Coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | `signoff --only coverage`, commit 1f190f3; passes in `make signoff`, commit fe85170 | met |
| Setup at SS, 5% OCV, 850 MHz | WNS 0 at sign-off | -158.8 ps at SS in func, 742 of 89,594 endpoints (bus-port layout); -13.9 ps, TNS -0.06 ns on the global routes of the present netlist and flow (five clock-gate enables) | `make signoff`, commit fe85170; `make grt`, commit 49435e4 | open |
| Hold at SS and FF | 0 | -39.5 ps (SS), -61.2 ps (FF, 1,416 endpoints) at sign-off; -49.3 ps at FF on the global routes of the present netlist and flow | same runs | open |
| Cells | planned size corrected to about 205,000 at synthesis (two engines of about 90,000 each; the requirements estimated about 50,000) | 205,670 at synthesis | `signoff run --only size` on `make synth` of commit 894c592 | met |
| Die area | at most 97,051 um2 (outline at RTL freeze) | 97,050 um2, held by the floorplan (52.4% starting utilization for the present netlist) | `make floorplan`, commit e2cb3b8 | met |
| Outline | 5:1, 52% starting utilization | 696.6 x 139.3 um die (97,050 um2), 51.9% at the floorplan of the frozen netlist | `make floorplan`, commit e419fc7 | met, but taller than planned |
| Pins on their edges, lanes in PHY order in their quarters | | met | `make check-floorplan`, commit 1f190f3 | met |
| Lane receivers inside their quarters | | met | `make report`, commit 810a092 | met |
| SLVT share | at most 28% of cells | 5.5% of 237,157 cells on the final database | `make signoff`, commit fe85170 | met |
| Core clock tree | skew 80 ps, insertion 350 ps | 137.1 ps skew, 555.7 ps at SS; 104.0 ps, 388.3 ps at FF (extracted wires of the unfinished route); at the tree stage of the present flow 377.9 to 439.4 ps and 61.5 ps of skew at SS, the best of three attempts (placement estimates) | `make signoff`, commit fe85170; `make cts`, commit acb1291 | open |
| Lane clock trees | skew 80 ps, insertion 350 ps | at most 27.6 ps skew and 186.6 ps at SS; within limits at FF | same run | met |
| Gray pointer buses | 700 ps, 150 ps skew | worst 170.2 ps, skew 72.3 ps at SS; 84.7 ps, 32.7 ps at FF | same run; `make gray-report` on the same layout, commit 18ff760 (`runs/gray_report.txt`) | met |
| Global route | no overflow | no overflow, 26.4% of resources, present netlist and flow | `make grt`, commit 49435e4 | met |
| Detailed route, DRC, LVS, antennas | clean | 18 router violations after both route stages (15 M4 spacing markers at SRAM edges, 3 rect-only markers on the core clock trunk); DRC and LVS not run on it; on the bus-port layout DRC broke 14 rules beyond a stock block's and LVS found 3,588 shorts, which join VDD and VSS only through signal nets | `make route`, commit 49435e4; `make signoff`, commit fe85170 | open |
| Gate simulation of every bench run | pass | pass on the synthesized and the final netlist of the bus-port layout; pass on the present synthesized netlist and its global-routed database | same run; `signoff --only equiv,gatesim` on `make grt` of commit e2cb3b8 | met |
| Power at TT, workload | reported | 267.4 mW (207.4 mW of standard cells, 2 mW for each SRAM) | same run | reported |
| Static IR drop | at most 3% per rail | 1.01% (VDD), 0.83% (VSS) | same run | met |
| Four-state simulation: no control output unknown after reset | | pass on the synthesized netlist (the RTL does not compile in Icarus 13) | same run | met on the netlist |
| Scan shift through all 16 chains at 200 MHz | | pass, 43,659 flops, final netlist | same run | met |
| Routing layers | M1 to M7 | set, nothing above M7 | `make check-floorplan` | met |

The sign-off figures above come from the routed bus-port layout (stage scripts
of commit a31d1b0) and from `make signoff` on it at commit fe85170; the
global-route and detailed-route figures come from `make grt` and `make route`
of the present netlist and flow at commit 49435e4. The open misses are listed
in `signoff/pending`, and `runs/` records each run with its figures. The main
open work: `make eco` on the routed database (it also repairs the slew misses
of the re-stitched scan chains), the final views and a whole `make signoff`;
the rtl check's 38 registers, whose synthesis fix changes the netlist and so
waits for its next rebuild; the core clock tree's insertion delay (about 90 ps
over after three attempts) and a tree built on a wire model that matches its
routes; the clock-gate enable paths; and CI time (73 minutes against 20).
ASAP7 states no antenna rules, so the antenna check has nothing to measure.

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
    make place                   # synthesis to detailed placement with scan
    make report                  # placement report and layout picture
    make check                   # placed-database checks and floorplan targets
    make grt                     # clock trees, hold repair and global route
    make route_initial           # first detailed-route stage (at most 150 min)
    make route                   # detailed-route repair stage from the saved database
    make route-picture           # routed layout picture (build/flow/routed.png)
    make eco                     # timing repair and route repair on the routed database
    make gds                     # everything above, then fill, final views and GDS
    make own-checks              # the project's own sign-off scripts
    make gray-report             # Gray pointer bus report of the final layout
    make views                   # hand-off views of the final layout, read back and compared
    make signoff                 # everything above, then the whole sign-off and the own scripts
    make signoff SIGNOFF_ARGS="-j 10 --record"   # the same, on 10 cores, writing runs/signoff.csv
    signoff run signoff/allanite_dsc.toml --only lock,design,bench,coverage,mutants

Each flow stage writes its database under `build/allanite_dsc/` and is redone
only when the content of its inputs changes. The test command is `make test`.
CI (`.ci/run`) runs the sign-off checks above and then `make test` in the
background, on the cores beyond 8, while the flow runs through placement with
its checks, and ends with `signoff run --early` on the placed database. It
prints when each part ends. Its run of commit 54e5932 on the shared machine
took 73 minutes (4,377 s) against 75 minutes (4,513 s) for the serial CI of
commit 09707bb, and misses the 20-minute aim. That run gave the flow 15
threads, which left the placement unchanged but made global placement 11
minutes slower, so CI has gone back to 8 threads. The present script has not
been timed whole. The flow alone takes 52 to 67 minutes there, mostly in
synthesis and global placement, which run on one core for most of their time.
The top-level bench of `make test` repeats the twelve runs of the sign-off
bench check (about 100 s), and stays because `make test` is the test command.
*CI time* in `runs/` gives each part's time.

The detailed route needs more memory than the machine's 48 GB: the router
holds up to 1,024 finished workers of an iteration at once, and its resident
memory peaked at 47.7 GB, with up to 18 GB more in swap (*Route load* and
*Route of the present netlist* in `runs/`). Each route stage stops within its
time budget of 150 minutes (`ROUTE_BUDGET=` in minutes shortens it) and writes
its database, so a stopped session loses one stage at most; on this machine
the first stage took 119 minutes and the repair stage 159 minutes, 34 of them
to find its markers again after reading the database back. Before
`make route` or `make signoff`, give the machine swap space, for example:

    fallocate -l 32G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

## Documents

`doc/` holds the specification, the interface, the link layer, the slice
coding, the engine micro-architecture, the verification plan, the physical
flow, the integration notes and the design review, in reStructuredText. `runs/` holds the run table
and a record of each run that decided something.
