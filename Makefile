# Tunduru-L1D

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_VARIANT ?= base
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, so flops must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS="$(DONT_USE)"
RESULTS = build/flow/results/asap7/tunduru_l1d/$(FLOW_VARIANT)
REPORTS = build/flow/reports/asap7/tunduru_l1d/$(FLOW_VARIANT)

.PHONY: stamps synth floorplan place cts route final model ci-flow check-floorplan check-floorplan-bad report-place do-cts do-grt do-route do-finish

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

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Later stages on the results already in place, without rebuilding the earlier ones
do-cts do-grt do-route do-finish:
	$(ORFS) $@

# Placement report and picture
report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_shares.tcl RUN_LOG_NAME_STEM=3_report_shares
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture OR_ARGS=-gui

# Floorplan and scan targets
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a damaged placement and on bad settings
check-floorplan-bad:
	mkdir -p build/flow/bad
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/flow/bad/3_place.odb $(OPENROAD) tests/cases/check_floorplan_bad.tcl
	! CHECK_ODB=build/flow/bad/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=tests/cases/check_floorplan_bad.mk $(OPENROAD) scripts/check_floorplan.tcl
	! CHECK_ODB=build/flow/bad/missing.odb $(OPENROAD) scripts/check_floorplan.tcl

# No flop with an asynchronous set or clear, so every reset asserts on a clock edge
check-resets:
	python3 scripts/check_sync_resets.py $(RESULTS)/1_2_yosys.v

# Protocol models
model:
	$(MAKE) -C proto

# Flow through placement with its checks
ci-flow: place
	$(MAKE) report-place check-floorplan check-resets

# Sign-off groups that need only the sources
SIGNOFF_CONFIG = signoff/tunduru_l1d.toml

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

# Constraints and taps on the placed database
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# Continuous integration
ci: ci-signoff ci-flow ci-early

.PHONY: ci ci-signoff ci-early check-resets
