# Allanite-DSC

Allanite-DSC is the DisplayPort-input tunnel adapter of a USB4 host router. It
takes four DisplayPort HBR3 lanes from the receive PHY, compresses the video
with VESA DSC 1.2 in two slice engines of three slice contexts each, and sends
the compressed stream as tunneled packets on a 64-bit credit link to the USB4
transport layer. It is implemented flat in ASAP7 at an 850 MHz core clock with
30 SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed layout of the rebuild (`make route` and
`make route-picture` with the flow of commit b1883bb), die 696.6 by 139.3 um:
signal wires on M4 to M6 in grey, the 30 SRAMs in blue along the north edge
with the channels between their columns, clock wires from M4 up in pink and
the double-width clock trunks next to the clock ports in dark red. Its route
ends with no router violation; its eco stage and final views are not yet
done.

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

The netlist synthesized at commit e2cb3b8, with the flow of commit 49435e4,
was routed to 18 router violations in two budgeted stages (`make route`,
*Route of the present netlist* in `runs/`): 15 M4 spacing markers, one at
the lowest read-data pin of each SRAM that stands on another, and three
rect-only markers where the double-width core clock trunk met a via on M5.
Routed and extracted, it has setup -6.55 ps at SS (one endpoint) and hold
-51.77 ps at FF (`make eco` at commit c473bf0, its extraction session). The
eco stage's repairs on it (345 design-repair buffers, 306 hold buffers)
made the legalizer move neighbouring cells, 3,283 nets lost their wires, and
the eco route found 22,299 violations; that run was stopped and wrote no
final database (*Eco stage on the routed present netlist*). None of the
sign-off figures below is of that layout.

The flow of commit b1883bb rebuilds the design with the fixes for those
causes (*Rebuild with the routing and timing fixes*): synthesis drops flops
that nothing reads, for the rtl check's 38 differences (205,431 cells);
stacked SRAMs stand four M4 tracks apart; the trunk rule doubles width only
on M6 and M7; a register group behind a clock gate is balanced ahead of the
gate, so the gates no longer see the clock 200 to 280 ps early; slew is
repaired after the scan re-stitch; and the eco stage locks unchanged cells
when it legalizes and releases the scan inputs' case analysis for its
design repair. That rebuild reaches the global routes at setup -9.51 ps, TNS
-0.013 ns and hold -6.41 ps at FF without overflow (25.5% of resources), with
no clock-gate enable among the worst paths. Its first detailed-route stage
ends with 8,086 violations after 2 steps (115 minutes, `make
route_initial`, commit b1883bb), and the repair stage ends with no router
violation after 5 steps (85 minutes, `make route`, same flow). Routed and
extracted, it has setup +5.18 ps at SS and hold -11.05 ps at FF in
OpenROAD. The eco stage's repairs (302 design-repair buffers, the scan
inputs among them, and 89 hold buffers) bring that to +23.19 ps and
+0.03 ps on the extracted wires, but their 744 rerouted nets left 2,838
router violations when the stage's 60-minute budget ended after one repair
step (`make eco`, same flow). The eco route stage that goes on from there
(`make eco_route`) stopped once with DRT-1231 at a scan-enable net that the
repair had not touched, and its retry, which routes that net afresh, passed the
point of that stop (1,365 violations at 40% of its first repair step) and
was then stopped unfinished. The sign-off's rtl check passes on
the rebuild's netlist (`signoff --only rtl`, commit 58a0dbd).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Coding rate, 6 slices at full link rate | at least 1,080 Mpixel/s | 1,674.2 Mpixel/s | `tb/run_bench.sh`, `test=workload`, commit e1dfbd3 | met |
| Acceptance run: +-300 ppm, downspread, 8 symbols of skew, bit-exact | within 50,000 core cycles | met, no overflow | `test=acceptance`, commit e1dfbd3 | met |
| Testbench | every run passes | 12 of 12 runs pass, on the RTL and on both netlists | `make signoff`, commit fe85170 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 16 of 20 | `make signoff`, commit fe85170 | met |
| Coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | `signoff --only coverage`, commit 1f190f3; passes in `make signoff`, commit fe85170 | met |
| Setup at SS, 5% OCV, 850 MHz | WNS 0 at sign-off | -158.8 ps at SS in func, 742 of 89,594 endpoints (bus-port layout); -6.55 ps, one endpoint, on the routed and extracted present netlist (OpenROAD, not the sign-off command); -9.51 ps, TNS -0.013 ns on the global routes of the rebuild; on the rebuild's routed and extracted wires +5.18 ps, and +23.19 ps after the eco stage's repairs with 2,838 router violations still open (OpenROAD) | `make signoff`, commit fe85170; `make eco` extraction, commit c473bf0; `make grt` and `make eco`, flow of commit b1883bb | open |
| Hold at SS and FF | 0 | -39.5 ps (SS), -61.2 ps (FF, 1,416 endpoints) at sign-off; -51.77 ps at FF on the routed and extracted present netlist; -6.41 ps at FF on the global routes of the rebuild; -11.05 ps at FF on its routed and extracted wires, +0.03 ps after the eco stage's repairs (OpenROAD) | same runs | open |
| Cells | planned size corrected to about 205,000 at synthesis (two engines of about 90,000 each; the requirements estimated about 50,000) | 205,670 at synthesis; 205,431 in Yosys's count at the rebuild's synthesis (size check not run on it) | `signoff run --only size` on `make synth` of commit 894c592; `make synth`, commit b1883bb | met |
| Die area | at most 97,051 um2 (outline at RTL freeze) | 97,050 um2, held by the floorplan (52.3% starting utilization for the rebuild's netlist) | `make floorplan`, commit b1883bb | met |
| Outline | 5:1, 52% starting utilization | 696.6 x 139.3 um die (97,050 um2), 51.9% at the floorplan of the frozen netlist | `make floorplan`, commit e419fc7 | met, but taller than planned |
| Pins on their edges, lanes in PHY order in their quarters | | met, and the check's three planted faults caught | `make check-floorplan`, commit b1883bb | met |
| Lane receivers inside their quarters | | met | `make report`, commit 810a092 | met |
| SLVT share | at most 28% of cells | 5.5% of 237,157 cells on the final database | `make signoff`, commit fe85170 | met |
| Core clock tree | skew 80 ps, insertion 350 ps | 137.1 ps skew, 555.7 ps at SS; 104.0 ps, 388.3 ps at FF (extracted wires of the unfinished route); at the tree stage of the present flow 377.9 to 439.4 ps and 61.5 ps of skew at SS, the best of three attempts (placement estimates) | `make signoff`, commit fe85170; `make cts`, commit acb1291 | open |
| Lane clock trees | skew 80 ps, insertion 350 ps | at most 27.6 ps skew and 186.6 ps at SS; within limits at FF | same run | met |
| Gray pointer buses | 700 ps, 150 ps skew | worst 170.2 ps, skew 72.3 ps at SS; 84.7 ps, 32.7 ps at FF | same run; `make gray-report` on the same layout, commit 18ff760 (`runs/gray_report.txt`) | met |
| Global route | no overflow | no overflow, 25.5% of resources, rebuild | `make grt`, commit b1883bb | met |
| Detailed route, DRC, LVS, antennas | clean | present netlist: 18 router violations after both route stages (15 M4 spacing markers at stacked SRAMs, 3 rect-only markers on the core clock trunk), 22,299 after the stopped eco route; rebuild with both causes fixed: 8,086 violations after the first route stage, none after the repair stage, 2,838 after the eco stage's repairs, eco route stage not finished; DRC and LVS not run on either; on the bus-port layout DRC broke 14 rules beyond a stock block's and LVS found 3,588 shorts, which join VDD and VSS only through signal nets | `make route`, commit 49435e4; `make eco`, commit c473bf0; `make route_initial`, `make route` and `make eco`, flow of commit b1883bb; `make signoff`, commit fe85170 | open |
| Gate simulation of every bench run | pass | pass on the synthesized and the final netlist of the bus-port layout; pass on the present synthesized netlist and its global-routed database | same run; `signoff --only equiv,gatesim` on `make grt` of commit e2cb3b8 | met |
| Power at TT, workload | reported | 267.4 mW (207.4 mW of standard cells, 2 mW for each SRAM) | same run | reported |
| Static IR drop | at most 3% per rail | 1.01% (VDD), 0.83% (VSS) | same run | met |
| Four-state simulation: no control output unknown after reset | | pass on the synthesized netlist (the RTL does not compile in Icarus 13) | same run | met on the netlist |
| Scan shift through all 16 chains at 200 MHz | | pass, 43,659 flops, final netlist | same run | met |
| Routing layers | M1 to M7 | set, nothing above M7 | `make check-floorplan` | met |

The sign-off figures above come from the routed bus-port layout (stage scripts
of commit a31d1b0) and from `make signoff` on it at commit fe85170; the
routed and extracted figures come from `make route` of commit 49435e4 and the
extraction of `make eco` at commit c473bf0; the global-route figures come
from `make grt` of the rebuild at commit b1883bb, and the rebuild's routed
figures from `make route` and `make eco` with that flow (this session's
build; *Rebuild with the routing and timing fixes*). The open misses are
listed in `signoff/pending`, and `runs/` records each run with its figures.
The main open work: the rebuild's eco route stage (`make eco_route`, with
its retry for DRT-1231), the final views, the Gray-bus report and hand-off
views on them, and a whole `make signoff` with the release run; the core clock tree's insertion delay (about 90 ps
over after three attempts) and a tree built on a wire model that matches its
routes; the scan input nets, which only the eco stage repairs, since the tree
repair stage still holds the scan inputs at 0; and CI time (61 minutes
against 20 on the CI run of commit 60eaa84).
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
    make synth-unit UNIT=NAME    # one RTL unit alone through synthesis (build/units/NAME)
    make place                   # synthesis to detailed placement with scan
    make report                  # placement report and layout picture
    make check                   # placed-database checks and floorplan targets
    make grt                     # clock trees, hold repair and global route
    make route_initial           # first detailed-route stage (at most 150 min)
    make route                   # detailed-route repair stage from the saved database
    make route-picture           # routed layout picture (build/flow/routed.png)
    make eco                     # timing repair and route repair on the routed database
    make eco_route               # further route repair steps after the eco stage
    make hold_swap               # hold repair by threshold swaps on the routed database
    make scan_hold               # scan input hold repair and its route on the routed database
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
minutes slower, so CI has gone back to 8 threads. The present script took
61 minutes (3,657 s) on commit 60eaa84. The flow alone takes 52 to 67 minutes there, mostly in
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
