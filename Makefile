# Allanite-DSC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RESULTS := build/allanite_dsc
REPORTS := build/flow
STAMPS := build/stamps
OPENROAD := openroad -no_init -threads 8 -exit
YOSYS := yosys
STAMP := scripts/stamp

RTL_FILES := rtl/allanite_pkg.sv $(filter-out rtl/allanite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

COMMON := flow/common.tcl flow/macros.tcl
PLACE_SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: test bench model-test unit-test synth synth-unit floorplan scan_replace pdn global_place scan_stitch place report \
  cts grt route_initial route route-picture eco eco_route_initial eco_route hold_swap scan_hold final gds own-checks gray-report views signoff \
  check check-place check-floorplan ci-place early clean_flow FORCE

# Tests
# The project's own tests: model self-test, unit benches and the top-level bench.
test: model-test unit-test bench
	@echo "test: 6 passed, 0 failed"

model-test:
	python3 model/test_model.py

unit-test:
	python3 tb/unit/run_link.py
	bash tb/unit/run_packer_reg.sh
	bash tb/unit/run_substream_mux.sh
	bash tb/unit/run_slice_engine.sh

bench:
	bash tb/run_bench.sh

# Content stamps
# A stage depends on the digest of its own inputs, not on their dates, so a
# fresh checkout does not redo stages whose inputs are unchanged.
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc_map.script $(COMMON) $(RTL_FILES)

$(STAMPS)/floorplan.sha: FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(COMMON)

$(STAMPS)/scan_replace.sha: FORCE
	@$(STAMP) $@ flow/scan_replace.tcl $(COMMON)

$(STAMPS)/pdn.sha: FORCE
	@$(STAMP) $@ flow/pdn.tcl $(COMMON)

$(STAMPS)/global_place.sha: FORCE
	@$(STAMP) $@ flow/place.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/scan_stitch.sha: FORCE
	@$(STAMP) $@ flow/scan_stitch.tcl $(COMMON)

$(STAMPS)/placed.sha: FORCE
	@$(STAMP) $@ flow/detail_place.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/cts.sha: FORCE
	@$(STAMP) $@ flow/cts.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/cts_repair.sha: FORCE
	@$(STAMP) $@ flow/cts_repair.tcl flow/scan_restitch.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/grt.sha: FORCE
	@$(STAMP) $@ flow/global_route.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/route.sha: FORCE
	@$(STAMP) $@ flow/detail_route.tcl flow/route_schedule.tcl $(COMMON)

$(STAMPS)/route_repair.sha: FORCE
	@$(STAMP) $@ flow/route_repair.tcl flow/route_schedule.tcl $(COMMON)

$(STAMPS)/extract.sha: FORCE
	@$(STAMP) $@ flow/extract.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/eco.sha: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/clock_eco.tcl $(COMMON) $(PLACE_SDC)

$(STAMPS)/eco_route_initial.sha: FORCE
	@$(STAMP) $@ flow/eco_route_initial.tcl flow/reroute_pins.tcl scripts/eco_route.sh flow/route_schedule.tcl $(COMMON)

$(STAMPS)/eco_route.sha: FORCE
	@$(STAMP) $@ flow/eco_route.tcl flow/reroute_pins.tcl scripts/eco_route.sh flow/route_schedule.tcl $(COMMON)

$(STAMPS)/hold_swap.sha: FORCE
	@$(STAMP) $@ flow/hold_swap.tcl $(COMMON) constraints/func.sdc

$(STAMPS)/scan_hold.sha: FORCE
	@$(STAMP) $@ flow/scan_hold.tcl flow/reroute_pins.tcl scripts/eco_route.sh flow/route_schedule.tcl $(COMMON) constraints/func.sdc

$(STAMPS)/final.sha: FORCE
	@$(STAMP) $@ flow/finish.tcl $(COMMON)

$(STAMPS)/gds.sha: FORCE
	@$(STAMP) $@ scripts/stream_gds.sh

$(STAMPS)/report.sha: FORCE
	@$(STAMP) $@ flow/report_place.tcl scripts/layout_image.py $(COMMON) $(PLACE_SDC)

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
scan_replace: $(RESULTS)/scan.odb
pdn: $(RESULTS)/pdn.odb
global_place: $(RESULTS)/global_place.odb
scan_stitch: $(RESULTS)/scan_stitched.odb
place: $(RESULTS)/placed.odb
report: $(REPORTS)/place_report.txt $(REPORTS)/placed.png
cts: $(RESULTS)/cts.odb
grt: $(RESULTS)/grt.odb
route_initial: $(RESULTS)/route_initial.odb
route: $(RESULTS)/route.odb
eco: $(RESULTS)/eco.odb
eco_route_initial: $(RESULTS)/eco_route_initial.odb
eco_route: $(RESULTS)/eco_route.odb
hold_swap: $(RESULTS)/hold_swap.odb
scan_hold: $(RESULTS)/scan_hold.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

# Synthesis
$(RESULTS)/synth.v: $(STAMPS)/synth.sha
	mkdir -p $(RESULTS) $(REPORTS)
	time $(YOSYS) -c flow/synth.tcl -l $(REPORTS)/synth.log > /dev/null

# One unit alone, for example make synth-unit UNIT=line_buffer
synth-unit:
	mkdir -p build/units/$(UNIT)
	SYNTH_TOP=$(UNIT) $(YOSYS) -c flow/synth.tcl > build/units/$(UNIT)/synth.log
	@grep "^synth:" build/units/$(UNIT)/synth.log

# Floorplan, scan flops and power grid
$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/synth.v
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(REPORTS)/floorplan.log

$(RESULTS)/scan.odb: $(STAMPS)/scan_replace.sha $(RESULTS)/floorplan.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(REPORTS)/scan_replace.log

$(RESULTS)/pdn.odb: $(STAMPS)/pdn.sha $(RESULTS)/scan.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(REPORTS)/pdn.log

# Placement with scan
$(RESULTS)/global_place.odb: $(STAMPS)/global_place.sha $(RESULTS)/pdn.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/place.tcl 2>&1 | tee $(REPORTS)/global_place.log

$(RESULTS)/scan_stitched.odb: $(STAMPS)/scan_stitch.sha $(RESULTS)/global_place.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(REPORTS)/scan_stitch.log

$(RESULTS)/placed.odb: $(STAMPS)/placed.sha $(RESULTS)/scan_stitched.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(REPORTS)/detail_place.log

# Clock trees, routing and final views
$(RESULTS)/cts.odb: $(STAMPS)/cts.sha $(RESULTS)/placed.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/cts.tcl 2>&1 | tee $(REPORTS)/cts.log

$(RESULTS)/cts_repaired.odb: $(STAMPS)/cts_repair.sha $(RESULTS)/cts.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(REPORTS)/cts_repair.log

$(RESULTS)/grt.odb: $(STAMPS)/grt.sha $(RESULTS)/cts_repaired.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(REPORTS)/global_route.log

# Detailed routing in two stages
# Each stage writes its database within its time budget, so that a stopped
# session loses one stage at most.
$(RESULTS)/route_initial.odb: $(STAMPS)/route.sha $(RESULTS)/grt.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(REPORTS)/detail_route.log

$(RESULTS)/route.odb: $(STAMPS)/route_repair.sha $(RESULTS)/route_initial.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(REPORTS)/route_repair.log

# Timing repair on the routed database
# The routed database is extracted in a session of its own and the repair
# reads that SPEF. The repaired database keeps the changed nets' guides
# without wires, for the eco route stages.
$(RESULTS)/route.spef: $(STAMPS)/extract.sha $(RESULTS)/route.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/route_extract.log

$(RESULTS)/eco.odb: $(STAMPS)/eco.sha $(RESULTS)/route.odb $(RESULTS)/route.spef
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/eco.tcl 2>&1 | tee $(REPORTS)/eco.log

# Eco route in two stages
# The first routes the changed nets and repairs within the route budget.
# Where it leaves violations, the second goes on with the later repair steps
# within the budget; where it leaves none, the second passes the database on
# unchanged. Both run under a retry for DRT-1231 (scripts/eco_route.sh), and
# ECO_ROUTE_PINS may name pins ahead.
$(RESULTS)/eco_route_initial.odb: $(STAMPS)/eco_route_initial.sha $(RESULTS)/eco.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time bash scripts/eco_route.sh $(REPORTS)/eco_route_initial.log $(OPENROAD) flow/eco_route_initial.tcl

$(RESULTS)/eco_route.odb: $(STAMPS)/eco_route.sha $(RESULTS)/eco_route_initial.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time bash scripts/eco_route.sh $(REPORTS)/eco_route.log $(OPENROAD) flow/eco_route.tcl
	time EXTRACT_DB=$(RESULTS)/eco_route.odb $(OPENROAD) flow/extract.tcl 2>&1 | tee $(REPORTS)/eco_route_extract.log

# Hold repair by threshold swaps on the routed database
# The eco route moves some of the eco stage's hold-repaired nets; this stage
# swaps cells on the data paths still under the hold margin to their RVT view,
# which keeps every wire, and reads the eco route's SPEF.
$(RESULTS)/hold_swap.odb: $(STAMPS)/hold_swap.sha $(RESULTS)/eco_route.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/hold_swap.tcl 2>&1 | tee $(REPORTS)/hold_swap.log

# Scan input hold repair on the routed database
# Hold buffers for the scan inputs under their shift budgets, with a route of
# their nets. The stage runs under the eco route stage's retry for DRT-1231;
# SCAN_HOLD_PINS may name pins ahead, as ECO_ROUTE_PINS does there.
SCAN_HOLD_PINS ?=
$(RESULTS)/scan_hold.odb: $(STAMPS)/scan_hold.sha $(RESULTS)/hold_swap.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time ECO_ROUTE_PINS="$(SCAN_HOLD_PINS)" bash scripts/eco_route.sh $(REPORTS)/scan_hold.log $(OPENROAD) flow/scan_hold.tcl

$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef &: $(STAMPS)/final.sha $(RESULTS)/scan_hold.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/finish.tcl 2>&1 | tee $(REPORTS)/finish.log

$(RESULTS)/final.gds: $(STAMPS)/gds.sha $(RESULTS)/final.def
	mkdir -p $(REPORTS)
	time bash scripts/stream_gds.sh $(RESULTS) 2>&1 | tee $(REPORTS)/stream_gds.log

# Placement report and picture
$(REPORTS)/place_report.txt $(REPORTS)/placed.def &: $(STAMPS)/report.sha $(RESULTS)/placed.odb
	mkdir -p $(RESULTS) $(REPORTS)
	time $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(REPORTS)/report_place.log

$(REPORTS)/placed.png: $(REPORTS)/placed.def
	klayout -zz -rd DEF=$(REPORTS)/placed.def -rd PNG=$@ -r scripts/layout_image.py

# Routed layout picture
# Signal wires on M4 to M6 in grey, the macros in blue, clock wires from M4
# up in pink and the double-width trunk nets in dark red.
route-picture: $(REPORTS)/routed.png

$(REPORTS)/routed.png: $(RESULTS)/route.odb scripts/route_image.py
	ROUTE_DB=$(RESULTS)/route.odb ROUTE_DEF=$(REPORTS)/route.def $(OPENROAD) scripts/route_def.tcl
	klayout -zz -rd DEF=$(REPORTS)/route.def -rd PNG=$@ -r scripts/route_image.py

# Checks of the placed design
# check-place fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
check-place: $(RESULTS)/global_place.odb
	$(OPENROAD) flow/check_place.tcl 2>&1 | tee $(REPORTS)/check_place.log

ci-place: check-place

check-floorplan: $(RESULTS)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log
	python3 tests/faults/run_faults.py 2>&1 | tee $(REPORTS)/faults.log

check: check-place check-floorplan

# The project's own sign-off scripts
# Each runs even when an earlier one fails, and the target fails if any did.
FINAL_DB := $(RESULTS)/final.odb
FINAL_SPEF := $(RESULTS)/final.spef

own-checks: $(RESULTS)/synth.v $(FINAL_DB) $(FINAL_SPEF) $(RESULTS)/cts.odb
	status=0; \
	python3 scripts/four_state.py || status=1; \
	python3 scripts/scan_shift.py $(FINAL_DB) || status=1; \
	python3 scripts/layout_check.py gray_bus $(FINAL_DB) --spef SS=$(FINAL_SPEF) FF=$(FINAL_SPEF) || status=1; \
	python3 scripts/layout_check.py clock_tree $(FINAL_DB) --spef SS=$(FINAL_SPEF) FF=$(FINAL_SPEF) || status=1; \
	python3 scripts/layout_check.py vt_utilization $(FINAL_DB) || status=1; \
	python3 tests/faults/run_check_faults.py --tree-db $(RESULTS)/cts.odb || status=1; \
	exit $$status

# Hand-off
# Both read the final database as it stands and rebuild nothing. The Gray-bus
# report goes to build/flow/gray_report.txt and the views to
# build/allanite_dsc/views.
VIEWS := $(RESULTS)/views

gray-report:
	time python3 scripts/gray_report.py $(FINAL_DB) --spef $(FINAL_SPEF) --out $(REPORTS)/gray_report.txt

views:
	time python3 scripts/views.py --results $(RESULTS) --out $(VIEWS)

# Whole sign-off from the sources
# Every stage is rebuilt where its inputs changed, then the sign-off command
# and the own scripts run; the target fails where any of them fails.
# SIGNOFF_ARGS passes options to the command, such as "-j 10 --record".
# The own scripts, the Gray-bus report and the views only read the final
# database, so they run beside the command, one after the other, and their
# output goes to build/flow/handoff.log, printed when the command ends. The
# command's routing check runs on one core for most of its three hours,
# which leaves the other cores to them.
SIGNOFF_ARGS ?=
signoff: $(RESULTS)/final.gds
	status=0; \
	mkdir -p $(REPORTS); \
	( handoff=0; \
	  $(MAKE) own-checks || handoff=1; \
	  $(MAKE) gray-report || handoff=1; \
	  $(MAKE) views || handoff=1; \
	  exit $$handoff ) > $(REPORTS)/handoff.log 2>&1 & handoff_job=$$!; \
	signoff run signoff/allanite_dsc.toml $(SIGNOFF_ARGS) || status=1; \
	wait $$handoff_job || status=1; \
	cat $(REPORTS)/handoff.log; \
	exit $$status

early: $(RESULTS)/placed.odb
	signoff run signoff/allanite_dsc.toml --early $(RESULTS)/placed.odb

FORCE:

clean_flow:
	rm -rf $(RESULTS) $(REPORTS) $(STAMPS)
