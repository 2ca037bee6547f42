# Scan shift and reset simulations

CHECKS = build/checks
SIM_RTL = rtl/l1d_pkg.sv $(filter-out rtl/l1d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS = $(sort $(wildcard macros/*.sv))
SIM_CLOCK_GATES = $(sort $(wildcard tb/cells/*.sv))

# Cell models from the Liberty functions of the typical corner
# Yosys leaves out the clock gates, whose models are in tb/cells. The purge drops each flop's unused
# second state register, which would double the events of a shift.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_LIBERTY) mk/checks.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean -purge; write_verilog -noattr $@.tmp"
	mv $@.tmp $@
	@echo "cells: $$(grep -c '^module' $@) cell models in $@"

# Reset check on the RTL and on a netlist, RESET_NETLIST= for the RTL alone
RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v

check-reset-x: $(CELL_MODELS)
	bash scripts/reset_xcheck.sh rtl $(CHECKS)/reset/rtl $(SIM_RTL) $(SIM_MACROS) $(SIM_CLOCK_GATES)
ifneq ($(RESET_NETLIST),)
	bash scripts/reset_xcheck.sh netlist $(CHECKS)/reset/netlist $(RESET_NETLIST) $(CELL_MODELS) $(SIM_MACROS) $(SIM_CLOCK_GATES)
else
	@echo "reset-x: no netlist given, RTL only"
endif

# The reset check must fail on RTL with a reset left out
RESET_BAD = $(CHECKS)/reset/bad

check-reset-x-bad:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	cp -r rtl $(RESET_BAD)/rtl
	patch -d $(RESET_BAD) -p0 --no-backup-if-mismatch < tests/cases/reset_probe_valid.patch
	! bash scripts/reset_xcheck.sh bad $(RESET_BAD)/sim $(patsubst rtl/%,$(RESET_BAD)/rtl/%,$(SIM_RTL)) $(SIM_MACROS) $(SIM_CLOCK_GATES)
	grep -q "reset-x: FAIL probe_ready unknown" $(RESET_BAD)/sim/sim.log
	@echo "reset-x: the check failed on the bad RTL as required"

.PHONY: check-reset-x check-reset-x-bad

# Scan shift check of the routed database, SCAN_ODB= for another one
SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_BAD = $(CHECKS)/scan/bad
SCAN_DAMAGE = openroad -exit -no_init -threads 2 tests/cases/scan_damage.tcl

check-scan: $(CELL_MODELS)
	bash scripts/scan_shift.sh $(SCAN_ODB) $(CHECKS)/scan/run $(CELL_MODELS)

# The check must fail on each damaged copy and on a missing database
check-scan-bad: $(CELL_MODELS)
	mkdir -p $(SCAN_BAD)
	for damage in swap break gate sync capture counter; do \
	  GOOD_ODB=$(SCAN_ODB) BAD_ODB=$(SCAN_BAD)/$$damage.odb DAMAGE=$$damage $(SCAN_DAMAGE) > $(SCAN_BAD)/$$damage.damage.log 2>&1 || exit 1; \
	  grep "Damage:" $(SCAN_BAD)/$$damage.damage.log || exit 1; \
	  if bash scripts/scan_shift.sh $(SCAN_BAD)/$$damage.odb $(SCAN_BAD)/$$damage $(CELL_MODELS); then \
	    echo "scan-shift: the check passed the $$damage damage"; exit 1; \
	  fi; \
	done
	grep -q "in two clock domains" $(SCAN_BAD)/swap/trace.log
	grep -q "FAIL (output never repeats the input)" $(SCAN_BAD)/swap/sim.log
	grep -q "broken after" $(SCAN_BAD)/break/trace.log
	grep -q "FAIL (output never repeats the input)" $(SCAN_BAD)/break/sim.log
	grep -q "^scan-trace: PASS" $(SCAN_BAD)/gate/trace.log
	grep -q "FAIL, clock gate .* missed the clock" $(SCAN_BAD)/gate/sim.log
	grep -q "ends on synchronizer first stage" $(SCAN_BAD)/sync/trace.log
	grep -q "^scan-trace: PASS" $(SCAN_BAD)/capture/trace.log
	grep -q "FAIL, [a-z]* capture: [1-9][0-9]* flops differ from their cells" $(SCAN_BAD)/capture/sim.log
	grep -q "^scan-trace: PASS" $(SCAN_BAD)/counter/trace.log
	grep -q "FAIL, write capture: 0 flops differ from their cells and [1-9][0-9]* from the RTL" $(SCAN_BAD)/counter/sim.log
	! bash scripts/scan_shift.sh $(SCAN_BAD)/missing.odb $(SCAN_BAD)/missing $(CELL_MODELS)
	@echo "scan-shift: the check failed on every damaged database as required"

.PHONY: check-scan check-scan-bad
