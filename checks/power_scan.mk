POWER_SCAN_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_BUILD ?= build/checks
POWER_SCAN_PDK = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SCAN_CELLS = $(POWER_SCAN_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_SCAN_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_SCAN_SRAMS = $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(POWER_SCAN_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

.PHONY: check-power check-scan check-negative-power-scan power-reports power-views

# power
POWER_ODB ?= build/flow/6_1_final.odb
POWER_SPEF ?= build/flow/6_1_final.spef
POWER_BUILD ?= $(CHECKS_BUILD)/power
POWER_MODEL_BUILD ?= $(CHECKS_BUILD)/power/model
POWER_RESULT ?= $(CHECKS_BUILD)/power.txt
POWER_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",*$$/\1/p' designs/slc_l2.json)
POWER_RUNS := workload partial idle

# windows, start and length in ns, inside the steady phase of each run
POWER_WINDOW_workload := 100000 300000
POWER_WINDOW_partial := 30000 130000
POWER_WINDOW_idle := 10000 100000

# activity of each run, as a path without the .saif and .window endings
POWER_ACTIVITY_workload ?= $(POWER_BUILD)/workload
POWER_ACTIVITY_partial ?= $(POWER_BUILD)/partial
POWER_ACTIVITY_idle ?= $(POWER_BUILD)/idle

# the runs are short, so the c++ is compiled without optimization, which takes a minute instead of four
POWER_VERILATOR = timeout 1200 verilator --timing --timescale 1ns/1ps --binary -j 1 -MAKEFLAGS OPT_FAST=-O0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= -DSLC_LANES=2 --x-initial unique --x-assign unique \
  --trace-max-width 65536 --trace-max-array 4096 --top-module power_window
POWER_SOURCES = $(POWER_SCAN_CELLS) $(POWER_SCAN_SRAMS) $(POWER_RTL) tb/slc_tb.sv \
  $(POWER_SCAN_DIR)/power_trace.vlt $(POWER_SCAN_DIR)/power_window.sv
POWER_OPENROAD = timeout 1800 openroad -threads 1 -no_init -no_splash -exit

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

$(POWER_MODEL_BUILD)/saif/power_sim: $(POWER_SOURCES)
	@mkdir -p $(POWER_MODEL_BUILD)
	$(POWER_VERILATOR) --trace-saif --Mdir $(POWER_MODEL_BUILD)/saif -o power_sim $(POWER_SOURCES) \
	  > $(POWER_MODEL_BUILD)/saif.log 2>&1 || { tail -20 $(POWER_MODEL_BUILD)/saif.log; exit 1; }

# a model with a vcd writer gives the declared ranges of every vector
$(POWER_MODEL_BUILD)/vcd/power_sim: $(POWER_SOURCES)
	@mkdir -p $(POWER_MODEL_BUILD)
	$(POWER_VERILATOR) --trace-vcd --Mdir $(POWER_MODEL_BUILD)/vcd -o power_sim $(POWER_SOURCES) \
	  > $(POWER_MODEL_BUILD)/vcd.log 2>&1 || { tail -20 $(POWER_MODEL_BUILD)/vcd.log; exit 1; }

$(POWER_MODEL_BUILD)/names.vcd: $(POWER_MODEL_BUILD)/vcd/power_sim
	timeout 600 $< +test=idle +window_start_ns=0 +window_ns=0 +activity=$@ +window_file=$(POWER_MODEL_BUILD)/names.window \
	  > $(POWER_MODEL_BUILD)/names.log 2>&1

# the window file is written last, so it marks a complete activity file
$(POWER_BUILD)/%.window: $(POWER_MODEL_BUILD)/saif/power_sim
	@mkdir -p $(POWER_BUILD)
	@rm -f $@ $(POWER_BUILD)/$*.saif
	timeout 600 $< +test=$* +window_start_ns=$(word 1,$(POWER_WINDOW_$*)) +window_ns=$(word 2,$(POWER_WINDOW_$*)) \
	  +activity=$(POWER_BUILD)/$*.saif +window_file=$@.new > $(POWER_BUILD)/$*.log 2>&1
	@mv $@.new $@

define power_report
$(POWER_BUILD)/$(1).txt: $(POWER_ACTIVITY_$(1)).window $(POWER_MODEL_BUILD)/names.vcd $(POWER_ODB) $(POWER_SPEF) \
  $(POWER_SCAN_DIR)/power_report.tcl
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_NAMES=$(POWER_MODEL_BUILD)/names.vcd \
	  POWER_ACTIVITY=$(POWER_ACTIVITY_$(1)).saif POWER_WINDOW=$(POWER_ACTIVITY_$(1)).window POWER_OUTPUT=$$@.new \
	  $(POWER_OPENROAD) -log $(POWER_BUILD)/$(1)_report.log $(POWER_SCAN_DIR)/power_report.tcl > /dev/null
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
