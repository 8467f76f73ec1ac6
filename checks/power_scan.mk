POWER_SCAN_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_BUILD ?= build/checks
POWER_SCAN_PDK = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SCAN_CELLS = $(POWER_SCAN_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_SCAN_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_SCAN_SRAMS = $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

.PHONY: check-power check-scan check-negative-power-scan power-reports power-views power-breakdown

# power
POWER_ODB ?= build/flow/6_1_final.odb
POWER_SPEF ?= build/flow/6_1_final.spef
POWER_NETLIST ?= build/flow/6_1_final.v
POWER_BUILD ?= $(CHECKS_BUILD)/power
POWER_MODEL_BUILD ?= $(CHECKS_BUILD)/power/model
POWER_RESULT ?= $(CHECKS_BUILD)/power.txt
POWER_RUNS := workload partial idle

# windows, start and length in ns, inside the steady phase of each run
POWER_WINDOW_workload := 100000 300000
POWER_WINDOW_partial := 30000 130000
POWER_WINDOW_idle := 10000 100000

# activity of each run, as a path without the .activity and .window endings
POWER_ACTIVITY_BUILD ?= $(POWER_BUILD)
POWER_ACTIVITY_workload ?= $(POWER_ACTIVITY_BUILD)/workload
POWER_ACTIVITY_partial ?= $(POWER_ACTIVITY_BUILD)/partial
POWER_ACTIVITY_idle ?= $(POWER_ACTIVITY_BUILD)/idle

# The time-outs leave room for a machine about half as fast as the one that ran r12, where the
# model build took 11 minutes at -j 4 and the whole check 23. On the slower machine the model build
# at -j 4 ran past 40 minutes. A time-out is still a failure.
POWER_JOBS ?= 8
POWER_VERILATOR = timeout 7200 verilator --timing --timescale 1ns/1ps --cc --exe --build -j $(POWER_JOBS) -MAKEFLAGS OPT_FAST=-O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= -DSLC_LANES=2 --x-initial unique --x-assign unique --top-module power_window
POWER_SOURCES = $(POWER_SCAN_CELLS) $(POWER_SCAN_SRAMS) $(POWER_SCAN_DIR)/power_cells.sv $(POWER_MODEL_BUILD)/netlist.v \
  tb/slc_tb.sv $(POWER_SCAN_DIR)/power_window.sv $(POWER_SCAN_DIR)/power_public.vlt $(POWER_SCAN_DIR)/power_activity.cpp
POWER_OPENROAD = timeout 5400 openroad -threads 1 -no_init -no_splash -exit

check-power:
	@mkdir -p $(dir $(POWER_RESULT)) $(POWER_BUILD)
	@rm -f $(POWER_RESULT)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-reports; then \
	  tclsh $(POWER_SCAN_DIR)/power_ratio.tcl $(POWER_RESULT) $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run).txt); \
	  status=$$?; cat $(POWER_RESULT); exit $$status; \
	else \
	  echo "power: miss, not run because a step failed (logs in $(POWER_BUILD))" > $(POWER_RESULT); \
	  cat $(POWER_RESULT); exit 1; \
	fi

power-reports: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run).txt)

# the three reports join the hand-off views
power-views: power-reports
	@mkdir -p build/flow/views
	cp $(POWER_BUILD)/workload.txt build/flow/views/power_full.txt
	cp $(POWER_BUILD)/partial.txt build/flow/views/power_partial.txt
	cp $(POWER_BUILD)/idle.txt build/flow/views/power_idle.txt

# power of each instance, by kind and unit
power-breakdown: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run)_breakdown.txt)

# fill and decap cells have no pins
$(POWER_MODEL_BUILD)/netlist.v: $(POWER_NETLIST)
	@mkdir -p $(POWER_MODEL_BUILD)
	grep -v '^ *sg13g2_\(fill\|decap\)_[0-9]* [^ ]* ();$$' $< > $@.new
	@mv $@.new $@

# The activity is counted by power_activity.cpp from the nets themselves, not by Verilator's own
# tracing: once the netlist's nets are traced, the bench's forked tasks trip an internal error in
# V3Localize of 5.046.
$(POWER_MODEL_BUILD)/gate/power_sim: $(POWER_SOURCES)
	@mkdir -p $(POWER_MODEL_BUILD)
	$(POWER_VERILATOR) --Mdir $(POWER_MODEL_BUILD)/gate -o power_sim $(abspath $(POWER_SOURCES)) \
	  > $(POWER_MODEL_BUILD)/gate.log 2>&1 || { tail -20 $(POWER_MODEL_BUILD)/gate.log; exit 1; }

# the window file is moved into place last, so it marks a complete activity file
$(POWER_ACTIVITY_BUILD)/%.window: $(POWER_MODEL_BUILD)/gate/power_sim
	@mkdir -p $(POWER_ACTIVITY_BUILD)
	@rm -f $@ $(POWER_ACTIVITY_BUILD)/$*.activity
	timeout 10800 $< +test=$* +window_start_ns=$(word 1,$(POWER_WINDOW_$*)) +window_ns=$(word 2,$(POWER_WINDOW_$*)) \
	  +activity=$(POWER_ACTIVITY_BUILD)/$*.activity +window_file=$@.new > $(POWER_ACTIVITY_BUILD)/$*.log 2>&1
	@grep -qx 'errors 0' $@.new || { echo "power: the bench counted errors in the window of the gate-level $* run"; exit 1; }
	@mv $@.new $@

define power_report
$(POWER_BUILD)/$(1).txt: $(POWER_ACTIVITY_$(1)).window $(POWER_ODB) $(POWER_SPEF) $(POWER_NETLIST) \
  $(POWER_SCAN_DIR)/power_report.tcl
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_NETLIST=$(POWER_NETLIST) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY_$(1)).activity POWER_WINDOW=$(POWER_ACTIVITY_$(1)).window POWER_OUTPUT=$$@.new \
	  POWER_INSTANCES=$(POWER_BUILD)/$(1)_instances.tsv \
	  $(POWER_OPENROAD) $(POWER_SCAN_DIR)/power_report.tcl > $(POWER_BUILD)/$(1)_report.log 2>&1
	@mv $$@.new $$@

$(POWER_BUILD)/$(1)_breakdown.txt: $(POWER_BUILD)/$(1).txt $(POWER_SCAN_DIR)/power_breakdown.tcl
	POWER_ODB=$(POWER_ODB) POWER_INSTANCES=$(POWER_BUILD)/$(1)_instances.tsv POWER_OUTPUT=$$@.new \
	  $(POWER_OPENROAD) $(POWER_SCAN_DIR)/power_breakdown.tcl > $(POWER_BUILD)/$(1)_breakdown.log 2>&1
	@mv $$@.new $$@
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_report,$(run))))

# scan
SCAN_NETLIST ?= build/flow/6_1_final.v
SCAN_SYNTH ?= build/flow/1_synth.v
SCAN_BUILD ?= $(CHECKS_BUILD)/scan
SCAN_RESULT ?= $(CHECKS_BUILD)/scan.txt

check-scan:
	@mkdir -p $(dir $(SCAN_RESULT)) $(SCAN_BUILD)
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_SYNTH=$(SCAN_SYNTH) SCAN_BUILD=$(SCAN_BUILD) SCAN_RESULT=$(SCAN_RESULT) \
	  SCAN_MODELS="$(POWER_SCAN_CELLS) $(POWER_SCAN_SRAMS)" tclsh $(POWER_SCAN_DIR)/scan.tcl

# bad inputs, each of which must give a miss
check-negative-power-scan:
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) tests/checks/power_wrong_activity.sh $(POWER_SCAN_MAKEFILE)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_SYNTH=$(SCAN_SYNTH) tests/checks/scan_broken_chain.sh $(POWER_SCAN_MAKEFILE)
