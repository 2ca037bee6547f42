# Tunduru-L1D

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_VARIANT ?= base
export TMPDIR := /tmp

include flow/dont_use.mk

# Own checks and hand-off views
include $(wildcard mk/*.mk)

# The flow's own makefile runs its stages one at a time (-j1), also when CI runs steps side by side
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS="$(DONT_USE)"
# CI's build places with the plain global placer and writes no stage reports
# CI judges the placed database's constraints, taps, chains and floorplan, and none of those needs
# the timing- and routability-driven passes, which took 10 of global placement's 12.5 minutes.
ifeq ($(FLOW_VARIANT),ci)
ORFS += GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1
endif
RESULTS = build/flow/results/asap7/tunduru_l1d/$(FLOW_VARIANT)
REPORTS = build/flow/reports/asap7/tunduru_l1d/$(FLOW_VARIANT)

.PHONY: stamps synth floorplan place cts route final picture-final model ci-flow check-floorplan check-floorplan-bad report-place do-cts do-grt do-route do-finish \
	do-route-eco check-route-eco-bad

# Clear the results whose inputs changed
LOGS = build/flow/logs/asap7/tunduru_l1d/$(FLOW_VARIANT)

stamps:
	sh flow/stamps.sh $(RESULTS) $(LOGS)

# Flow stages
synth: stamps
	$(ORFS) synth

floorplan: stamps
	$(ORFS) floorplan

place: stamps
	$(ORFS) place

cts: stamps
	$(ORFS) cts

route: stamps
	$(ORFS) route

final: stamps
	$(ORFS) finish

# Later stages on the results already in place, without rebuilding the earlier ones
do-cts do-grt do-route do-finish:
	$(ORFS) $@

# Repair on the routed database alone, on the detailed route already built
do-route-eco:
	$(ORFS) ROUTE_ECO=1 do-5_3_fillcell do-5_route do-5_route.sdc

# The repair must stop on a routed database whose nets lost their wires and global routes
ECO_WORK ?= $(CURDIR)/build/flow
ECO_GOOD_ODB ?= $(RESULTS)/5_2_route.odb
ECO_BAD_VARIANT = $(FLOW_VARIANT)-eco-bad
ECO_BAD_RESULTS = $(ECO_WORK)/results/asap7/tunduru_l1d/$(ECO_BAD_VARIANT)

check-route-eco-bad:
	mkdir -p $(ECO_BAD_RESULTS)
	cp $(dir $(ECO_GOOD_ODB))5_1_grt.sdc $(ECO_BAD_RESULTS)/
	GOOD_ODB=$(ECO_GOOD_ODB) BAD_ODB=$(ECO_BAD_RESULTS)/5_2_route.odb $(OPENROAD) tests/cases/route_eco_bad.tcl
	! $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_BAD_VARIANT) ROUTE_ECO=1 do-5_3_fillcell
	grep "nets have neither wires nor a global route" $(ECO_WORK)/logs/asap7/tunduru_l1d/$(ECO_BAD_VARIANT)/5_3_fillcell.log

# Placement report and picture
report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_shares.tcl RUN_LOG_NAME_STEM=3_report_shares
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture OR_ARGS=-gui

# Picture of the finished layout
picture-final:
	PICTURE_STAGE=6_final $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture OR_ARGS=-gui

# Floorplan and scan targets
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

FLOORPLAN_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a damaged placement and on bad settings
check-floorplan-bad:
	mkdir -p build/flow/bad
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/flow/bad/3_place.odb $(OPENROAD) tests/cases/check_floorplan_bad.tcl
	! CHECK_ODB=build/flow/bad/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=tests/cases/check_floorplan_bad.mk $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=build/flow/bad/missing.odb $(OPENROAD) scripts/check_floorplan.tcl

# Scan stitching along the leaves, on the placed database, must keep every functional load
# The stitching runs in the clock tree step; here it runs on the placed database, whose chains
# already end on buffers that feed functional loads too. The bad case moves one such buffer's input.
check-scan-order:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_order_run.tcl RUN_LOG_NAME_STEM=3_scan_order
	grep -q "Scan order: the drivers of .* functional pins are unchanged" $(LOGS)/3_scan_order.log
	$(MAKE) check-scan SCAN_ODB=$(RESULTS)/3_scan_order.odb

check-scan-order-bad:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_order_bad.tcl RUN_LOG_NAME_STEM=3_scan_order_bad
	grep -q "scan stitching changed the drivers of" $(LOGS)/3_scan_order_bad.log

# Threshold share and flops behind clock gates, on the final database by default
SHARES_ODB ?= $(RESULTS)/6_final.odb

check-shares:
	CHECK_ODB=$(SHARES_ODB) $(OPENROAD) scripts/check_shares.tcl

check-shares-bad:
	mkdir -p build/flow/bad
	GOOD_ODB=$(SHARES_ODB) BAD_ODB=build/flow/bad/shares.odb $(OPENROAD) tests/cases/check_shares_bad.tcl
	! CHECK_ODB=build/flow/bad/shares.odb $(OPENROAD) scripts/check_shares.tcl
	! CHECK_ODB=$(SHARES_ODB) SLVT_LIMIT_PCT=0 $(OPENROAD) scripts/check_shares.tcl

# Bump feed points for the drop analysis
# The power grid stage writes them from the die size and the bump pitch, and sign-off reads the
# committed copy, which must equal the one just built.
POWER_SOURCES_HEADER = \# Bump feed points on the M9 straps, generated by flow/power_grid_post.tcl; copy with make power-sources

power-sources:
	{ echo "$(POWER_SOURCES_HEADER)"; echo "[power]"; cat $(RESULTS)/power_sources.toml; } > signoff/power_sources.toml

POWER_SOURCES ?= signoff/power_sources.toml

check-power-sources:
	{ echo "$(POWER_SOURCES_HEADER)"; echo "[power]"; cat $(RESULTS)/power_sources.toml; } | diff -q - $(POWER_SOURCES)

# A moved feed point must fail
check-power-sources-bad:
	mkdir -p build/flow/bad
	sed '3s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/power_sources.toml > build/flow/bad/power_sources.toml
	! diff -q signoff/power_sources.toml build/flow/bad/power_sources.toml > /dev/null
	! $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=build/flow/bad/power_sources.toml

# No flop with an asynchronous set or clear, so every reset asserts on a clock edge
check-resets:
	python3 scripts/check_sync_resets.py $(RESULTS)/1_2_yosys.v

# Protocol models
model:
	$(MAKE) -C proto

# Flow through placement with its checks
ci-flow: place
	$(MAKE) ci-place-reports

ci-place-reports:
	$(MAKE) report-place check-floorplan check-resets

# Sign-off groups that need only the sources
SIGNOFF_CONFIG = signoff/tunduru_l1d.toml

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

# Constraints and taps on the placed database
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# Whole sign-off from the sources, with the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

run-signoff:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full-$(FLOW_VARIANT)

# LAYOUT=keep runs the views and checks on the layout already built, without the flow
signoff:
	MAKE="$(MAKE)" FLOW_VARIANT=$(FLOW_VARIANT) LAYOUT=$(LAYOUT) sh scripts/signoff_all.sh

# Continuous integration
# Own checks that run on the placed database, each with its bad input
ci-checks: place
	$(MAKE) ci-place-checks

ci-place-checks: $(CELL_MODELS)
	$(MAKE) -j4 --output-sync=target check-shares check-shares-bad check-power-sources check-power-sources-bad \
	  check-floorplan-bad check-reset-x check-reset-x-bad check-scan-placed check-scan-order check-scan-order-bad \
	  SHARES_ODB=$(RESULTS)/3_place.odb

# Scan shift on the placed database, in a folder of its own so that it can run beside the stitching check
check-scan-placed: $(CELL_MODELS)
	bash scripts/scan_shift.sh $(RESULTS)/3_place.odb $(CHECKS)/scan/placed $(CELL_MODELS)

# The sign-off groups that need only the sources run beside the flow, and the reports, the early
# sign-off and the own checks on the placed database run beside each other once it is built, on the
# ci variant's placement. A clean-checkout dry run of 24e0c7e took 1,169 s with no other job on the
# machine. Each step keeps its output together in the log (--output-sync), and make fails when any
# step fails.
ci:
	$(MAKE) -j2 --output-sync=target ci-signoff ci-placed FLOW_VARIANT=ci

ci-placed: place
	$(MAKE) -j3 --output-sync=target ci-place-reports ci-early ci-place-checks

.PHONY: run-signoff signoff ci-checks ci ci-signoff ci-early ci-placed ci-place-checks ci-place-reports check-scan-placed check-scan-order check-scan-order-bad check-resets check-shares check-shares-bad power-sources check-power-sources check-power-sources-bad
