LANES ?= 2
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/slc.toml

.PHONY: all ci bench bench-lanes unit-test early signoff signoff-run clean

all: place

include model/vectors.mk
include flow/flow.mk
include checks/checks.mk
include checks/power_scan.mk

CI_STEPS := bench bench-lanes unit-test ci-flow check-macro-pins check-reset-release early ci-floorplan-check

# checks run on every landing; every step runs, and the count closes the log
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(THREADS)

bench-lanes:
	$(SIGNOFF) run $(CONFIG) -D lanes=1 --only design,bench --out build/signoff/bench-l1 -j $(THREADS)
	$(SIGNOFF) run $(CONFIG) -D lanes=4 --only design,bench --out build/signoff/bench-l4 -j $(THREADS)

# unit benches in Icarus and Verilator, for what the top bench cannot reach, such as the
# skew between a reset port and its synchronized copy
UNIT_BUILD = build/units
UNIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

unit-test:
	@mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -s ahb_reset_window_tb -o $(UNIT_BUILD)/ahb_reset_window.vvp tests/units/ahb_reset_window_tb.sv \
	  rtl/slc_ahb.sv rtl/slc_clock_gate.sv $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
	  > $(UNIT_BUILD)/ahb_reset_window.build.log 2>&1 || { tail -5 $(UNIT_BUILD)/ahb_reset_window.build.log; exit 1; }
	timeout 120 vvp -n $(UNIT_BUILD)/ahb_reset_window.vvp > $(UNIT_BUILD)/ahb_reset_window.log 2>&1; \
	  status=$$?; tail -3 $(UNIT_BUILD)/ahb_reset_window.log; \
	  [ $$status -eq 0 ] && grep -qx "ahb reset window: pass" $(UNIT_BUILD)/ahb_reset_window.log
	timeout 120 verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal --top-module rls_control_hold_tb \
	  --Mdir $(UNIT_BUILD)/rls_control_hold -o rls_control_hold tests/units/rls_control_hold_tb.sv tests/units/rls_control_hold.cpp \
	  rtl/slc_rls.sv rtl/slc_rls_mac.sv rtl/slc_recip.sv rtl/slc_clock_gate.sv $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
	  > $(UNIT_BUILD)/rls_control_hold.build.log 2>&1 || { tail -5 $(UNIT_BUILD)/rls_control_hold.build.log; exit 1; }
	timeout 120 $(UNIT_BUILD)/rls_control_hold/rls_control_hold +verilator+error+limit+1000000 +verilator+quiet \
	  > $(UNIT_BUILD)/rls_control_hold.log 2>&1; \
	  status=$$?; grep "points, " $(UNIT_BUILD)/rls_control_hold.log; tail -2 $(UNIT_BUILD)/rls_control_hold.log; \
	  [ $$status -eq 0 ] && grep -qx "rls control hold: pass" $(UNIT_BUILD)/rls_control_hold.log
	timeout 120 verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal --top-module rls_control_hold_tb -GLANES=4 \
	  --Mdir $(UNIT_BUILD)/rls_control_hold_l4 -o rls_control_hold tests/units/rls_control_hold_tb.sv tests/units/rls_control_hold.cpp \
	  rtl/slc_rls.sv rtl/slc_rls_mac.sv rtl/slc_recip.sv rtl/slc_clock_gate.sv $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
	  > $(UNIT_BUILD)/rls_control_hold_l4.build.log 2>&1 || { tail -5 $(UNIT_BUILD)/rls_control_hold_l4.build.log; exit 1; }
	timeout 120 $(UNIT_BUILD)/rls_control_hold_l4/rls_control_hold +verilator+error+limit+1000000 +verilator+quiet \
	  > $(UNIT_BUILD)/rls_control_hold_l4.log 2>&1; \
	  status=$$?; grep "points, " $(UNIT_BUILD)/rls_control_hold_l4.log; tail -2 $(UNIT_BUILD)/rls_control_hold_l4.log; \
	  [ $$status -eq 0 ] && grep -qx "rls control hold: pass" $(UNIT_BUILD)/rls_control_hold_l4.log

SIGNOFF_STEPS := signoff-run views check-xprop check-gating check-clocktree check-utilization check-macro-pins check-reset-release check-power power-views check-scan

# the whole sign-off from a clean build: every step runs, and the count closes the log
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "signoff: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run of the final build
SIGNOFF_FLAGS ?=

signoff-run: flow-gds
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full -j $(THREADS)

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(THREADS)

clean:
	rm -rf build/*
