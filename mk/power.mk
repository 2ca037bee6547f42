# Gate-level power at idle, quarter and full load

POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?=
POWER_DIR ?= build/power
POWER_LOADS = idle quarter workload
POWER_THREADS = 3
POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7
POWER_SIM = $(POWER_DIR)/sim/Vtb_tunduru_l1d
POWER_CHECK = python3 scripts/power_check.py

# Typical libraries of every threshold flavour the flow may use
export POWER_LIBERTY = $(wildcard $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*)

.PHONY: check-power check-power-bad power-results power-force

# Redo the netlist only when the database or parasitics named change
$(POWER_DIR)/source.txt: power-force
	mkdir -p $(POWER_DIR)
	$(POWER_CHECK) source $@ "$(POWER_ODB)" "$(POWER_SPEF)"

power-force:

# Netlist without physical-only cells, parasitics and stage
# The netlist is replaced only when its text changes, so that new parasitics alone do not rebuild the bench.
$(POWER_DIR)/netlist.stamp: $(POWER_DIR)/source.txt scripts/power_netlist.tcl
	POWER_ODB=$(POWER_ODB) POWER_SPEF="$(POWER_SPEF)" POWER_OUT=$(POWER_DIR) PLATFORM_DIR=$(POWER_PLATFORM) \
	  openroad -exit -no_init -threads $(POWER_THREADS) -log $(POWER_DIR)/netlist.log scripts/power_netlist.tcl > /dev/null
	$(POWER_CHECK) log $(POWER_DIR)/netlist.log
	if cmp -s $(POWER_DIR)/netlist.new.v $(POWER_DIR)/netlist.v; then rm $(POWER_DIR)/netlist.new.v; \
	  else mv $(POWER_DIR)/netlist.new.v $(POWER_DIR)/netlist.v; fi
	touch $@

$(POWER_DIR)/netlist.v: $(POWER_DIR)/netlist.stamp ;

# Cell models from the Liberty functions; clock gates come from tb/cells
$(POWER_DIR)/cells.v:
	mkdir -p $(POWER_DIR)
	@echo "power: cell models from $(words $(POWER_LIBERTY)) typical libraries"
	@yosys -q -l $(POWER_DIR)/cells.log \
	  -p "$(foreach lib,$(POWER_LIBERTY),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Gate-level bench with the activity harness
POWER_SIM_SOURCES = $(POWER_DIR)/cells.v $(wildcard tb/cells/*.sv) $(wildcard macros/*.sv) $(POWER_DIR)/netlist.v \
	model/tunduru_l1d_model_pkg.sv tb/tb_tunduru_l1d.sv tb/power/power_enable_monitor.sv

$(POWER_SIM): $(POWER_SIM_SOURCES) tb/power/power_main.cpp
	@echo "power: building the gate-level bench, which takes about 6 minutes"
	verilator --cc --exe --build -j $(POWER_THREADS) --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -CFLAGS -O0 --top-module tb_tunduru_l1d -Mdir $(POWER_DIR)/sim \
	  $(POWER_SIM_SOURCES) $(CURDIR)/tb/power/power_main.cpp > $(POWER_DIR)/sim.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/sim.log; exit 1; }

# Bench runs of the three loads
POWER_RUN ?= $(POWER_DIR)
POWER_IDLE_RUN ?= +test=idle
POWER_QUARTER_RUN ?= +test=quarter
POWER_WORKLOAD_RUN ?= +test=workload

# Activity of each load over its window, and the SRAM enables of the idle run
$(POWER_RUN)/idle.saif: $(POWER_SIM)
	$(POWER_CHECK) simulate --sim $(POWER_SIM) --load idle --run "$(POWER_IDLE_RUN)" --out $(POWER_RUN) \
	  --netlist $(POWER_DIR)/netlist.v --enables

$(POWER_RUN)/quarter.saif: $(POWER_SIM)
	$(POWER_CHECK) simulate --sim $(POWER_SIM) --load quarter --run "$(POWER_QUARTER_RUN)" --out $(POWER_RUN) \
	  --netlist $(POWER_DIR)/netlist.v

$(POWER_RUN)/workload.saif: $(POWER_SIM)
	$(POWER_CHECK) simulate --sim $(POWER_SIM) --load workload --run "$(POWER_WORKLOAD_RUN)" --out $(POWER_RUN) \
	  --netlist $(POWER_DIR)/netlist.v

# Power of each load at the typical corner
$(POWER_RUN)/%.power: $(POWER_RUN)/%.saif $(POWER_DIR)/netlist.stamp scripts/power_sta.tcl scripts/power_design.tcl
	$(POWER_CHECK) power --load $* --design $(POWER_DIR) --out $(POWER_RUN) --platform $(POWER_PLATFORM)

# No SRAM enabled in the idle window
$(POWER_RUN)/idle.enables: $(POWER_RUN)/idle.saif
	$(POWER_CHECK) enables --log $(POWER_RUN)/idle.log --netlist $(POWER_DIR)/netlist.v --out $@

POWER_RESULTS = $(foreach load,$(POWER_LOADS),$(POWER_RUN)/$(load).power) $(POWER_RUN)/idle.enables

power-results: $(POWER_RESULTS)

# Figures, ratios and verdict
check-power:
	$(MAKE) --no-print-directory -j $(POWER_THREADS) power-results
	$(POWER_CHECK) report --idle $(POWER_RUN)/idle.power --quarter $(POWER_RUN)/quarter.power \
	  --full $(POWER_RUN)/workload.power --enables $(POWER_RUN)/idle.enables --out $(POWER_RUN)/power.rpt

# The same check must fail on bad inputs
POWER_BAD = $(POWER_DIR)/bad

check-power-bad:
	$(MAKE) --no-print-directory -j $(POWER_THREADS) power-results
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/missing $(POWER_BAD)/traffic $(POWER_BAD)/foreign
	@echo "power-bad: a database that does not exist"
	! $(MAKE) --no-print-directory check-power POWER_ODB=$(POWER_BAD)/missing.odb POWER_DIR=$(POWER_BAD)/missing \
	  > $(POWER_BAD)/missing/check.log 2>&1
	grep -q "FAIL: no file $(POWER_BAD)/missing.odb" $(POWER_BAD)/missing/check.log
	@echo "power-bad: the quarter-load run offered as the idle run"
	$(MAKE) --no-print-directory -f Makefile -f tests/cases/power_idle_traffic.mk POWER_RUN=$(POWER_BAD)/traffic \
	  $(POWER_BAD)/traffic/idle.power $(POWER_BAD)/traffic/idle.enables
	! $(POWER_CHECK) report --idle $(POWER_BAD)/traffic/idle.power --quarter $(POWER_RUN)/quarter.power \
	  --full $(POWER_RUN)/workload.power --enables $(POWER_BAD)/traffic/idle.enables --out $(POWER_BAD)/traffic/power.rpt \
	  > $(POWER_BAD)/traffic/report.log 2>&1
	grep -q "FAIL: SRAM enabled at idle: .*/\(ce_in\|we_in\|wen_in\|ren_in\) .* is asserted at" $(POWER_BAD)/traffic/report.log
	grep -q "FAIL: idle standard-cell power is" $(POWER_BAD)/traffic/report.log
	@echo "power-bad: activity that names almost no pin of the netlist"
	! $(POWER_CHECK) power --load idle --design $(POWER_DIR) --out $(POWER_BAD)/foreign \
	  --saif tests/cases/power_foreign.saif --platform $(POWER_PLATFORM) \
	  > $(POWER_BAD)/foreign/power.log 2>&1
	grep -q "FAIL: idle: activity annotated on" $(POWER_BAD)/foreign/power.log
	@echo "power-bad: every bad input failed as it must"

# Power of every load at each corner, from the netlist, parasitics and activity already in place
# The cell views of SS and FF are the typical list with the corner swapped, so all three name the same
# libraries. The macros have a typical view only, which every corner reads.
POWER_CORNERS = TT SS FF
POWER_CORNER_DIR = $(POWER_RUN)/corners
POWER_REPORT = $(POWER_RUN)/report.txt
POWER_CORNER_RUNS = $(addprefix power-corner-,$(POWER_CORNERS))

.PHONY: power-report power-report-bad $(POWER_CORNER_RUNS)

$(POWER_CORNER_RUNS): power-corner-%:
	$(POWER_CHECK) corner --corner $* --loads "$(POWER_LOADS)" --design $(POWER_DIR) --run $(POWER_RUN) \
	  --out $(POWER_CORNER_DIR) --platform $(POWER_PLATFORM) --liberty $(subst _TT_,_$*_,$(POWER_LIBERTY))

# Two sessions at a time
power-report:
	@echo "power-report: corners $(POWER_CORNERS) on $(POWER_DIR)"
	$(MAKE) --no-print-directory -j 2 $(POWER_CORNER_RUNS)
	$(POWER_CHECK) table --corners "$(POWER_CORNERS)" --loads "$(POWER_LOADS)" --design $(POWER_DIR) --run $(POWER_RUN) \
	  --corners-dir $(POWER_CORNER_DIR) --out $(POWER_REPORT)

# The report must fail on a missing input, a missing corner and activity that names no cell
POWER_REPORT_BAD = $(POWER_DIR)/bad/report
POWER_GOOD_RUN = $(abspath $(POWER_RUN))

power-report-bad:
	rm -rf $(POWER_REPORT_BAD)
	mkdir -p $(POWER_REPORT_BAD)/missing $(POWER_REPORT_BAD)/kit/lib/NLDM $(POWER_REPORT_BAD)/foreign $(POWER_REPORT_BAD)/rates
	@echo "power-report-bad: no activity for the quarter load"
	ln -s $(POWER_GOOD_RUN)/idle.saif $(POWER_GOOD_RUN)/workload.saif $(POWER_REPORT_BAD)/missing/
	! $(MAKE) --no-print-directory power-report POWER_RUN=$(POWER_REPORT_BAD)/missing > $(POWER_REPORT_BAD)/missing/report.log 2>&1
	grep "FAIL: [A-Z]*: no file $(POWER_REPORT_BAD)/missing/quarter.saif" $(POWER_REPORT_BAD)/missing/report.log
	@echo "power-report-bad: a kit without SS cell views"
	find $(POWER_PLATFORM)/lib/NLDM -mindepth 1 -maxdepth 1 ! -name "*_SS_nldm_*" -exec ln -s {} $(POWER_REPORT_BAD)/kit/lib/NLDM/ \;
	ln -s $(foreach load,$(POWER_LOADS),$(POWER_GOOD_RUN)/$(load).saif) $(POWER_REPORT_BAD)/kit/
	! $(MAKE) --no-print-directory power-report POWER_PLATFORM=$(POWER_REPORT_BAD)/kit POWER_RUN=$(POWER_REPORT_BAD)/kit \
	  > $(POWER_REPORT_BAD)/kit/report.log 2>&1
	grep "FAIL: SS: no Liberty file $(POWER_REPORT_BAD)/kit/lib/NLDM/asap7sc7p5t_.*_SS_nldm_" $(POWER_REPORT_BAD)/kit/report.log
	@echo "power-report-bad: activity of the clock and reset ports alone for the quarter load"
	ln -s $(POWER_GOOD_RUN)/idle.saif $(POWER_GOOD_RUN)/workload.saif $(POWER_REPORT_BAD)/foreign/
	cp tests/cases/power_foreign.saif $(POWER_REPORT_BAD)/foreign/quarter.saif
	! $(MAKE) --no-print-directory power-report POWER_RUN=$(POWER_REPORT_BAD)/foreign POWER_CORNERS=TT \
	  > $(POWER_REPORT_BAD)/foreign/report.log 2>&1
	grep "FAIL: TT quarter: .*/quarter.saif names 0.0% of pins" $(POWER_REPORT_BAD)/foreign/report.log
	@echo "power-report-bad: a full-load log without its request rates"
	ln -s $(foreach load,$(POWER_LOADS),$(POWER_GOOD_RUN)/$(load).log) $(POWER_GOOD_RUN)/idle.window.log \
	  $(POWER_GOOD_RUN)/quarter.window.log $(POWER_REPORT_BAD)/rates/
	grep -v "requests per cycle" $(POWER_RUN)/workload.window.log > $(POWER_REPORT_BAD)/rates/workload.window.log
	! $(POWER_CHECK) table --corners "$(POWER_CORNERS)" --loads "$(POWER_LOADS)" --design $(POWER_DIR) \
	  --run $(POWER_REPORT_BAD)/rates --corners-dir $(POWER_CORNER_DIR) --out $(POWER_REPORT_BAD)/rates/report.txt \
	  > $(POWER_REPORT_BAD)/rates/report.log 2>&1
	grep "FAIL: .*/workload.window.log prints neither request rates nor the idle note" $(POWER_REPORT_BAD)/rates/report.log
	@echo "power-report-bad: every bad input failed as it must"

# Directed test for a clock gate whose test enable is held on in functional mode
# The power check runs on the final database with the named gate's SE tied high, in a folder of its
# own. With the request queue's unit gate (the default) the bench passes and idle power rises; with
# SE_GATE=all the bench fails, because the gates that synthesis inferred replaced their registers'
# enables. The figures are compared by hand with those of check-power (doc "Design review").
SE_GATE ?= u_reqq.u_gate.u_icg
SE_STUCK = $(POWER_DIR)/se_stuck

.PHONY: power-se-stuck
power-se-stuck:
	rm -rf $(SE_STUCK)
	mkdir -p $(SE_STUCK)
	GOOD_ODB=$(POWER_ODB) BAD_ODB=$(SE_STUCK)/se_stuck.odb SE_GATE=$(SE_GATE) \
	  openroad -exit -no_init -threads 1 tests/cases/power_se_stuck.tcl
	$(MAKE) --no-print-directory check-power POWER_ODB=$(SE_STUCK)/se_stuck.odb POWER_DIR=$(SE_STUCK)/power
