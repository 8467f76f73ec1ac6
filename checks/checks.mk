CHECKS_BUILD ?= build/checks
CHECKS_FLOW ?= build/flow
CHECKS_OPENROAD = openroad -threads 2 -no_init -no_splash -exit
VERDICT = checks/verdict.sh

# inputs
FINAL_ODB = $(wildcard $(CHECKS_FLOW)/6_1_final.odb)
GATING_INPUTS ?= $(CHECKS_FLOW)/1_synth.v $(CHECKS_FLOW)/3_2_detail.odb
CLOCKTREE_ODB ?= $(or $(FINAL_ODB),$(CHECKS_FLOW)/5_1_groute.odb)
# the latency is judged at slow on the eco stage's extraction of the same database, whose
# capacitance is scaled as sign-off scales it, rather than on the typical one of the final stage
CLOCKTREE_SPEF ?= $(if $(FINAL_ODB),$(wildcard $(CHECKS_FLOW)/5_5_eco_slow.spef))
CLOCKTREE_PARASITICS ?= $(if $(CLOCKTREE_SPEF),spef,global_route)
CLOCKTREE_LIMITS ?=
# the outline is sized for 52% at scan replacement, before repair, tree and hold buffers
UTILIZATION_ODB ?= $(CHECKS_FLOW)/2_4_scan.odb
MACRO_PINS_INPUT ?= $(CHECKS_FLOW)/1_synth.v

# the reset release is judged on the final database and its extraction, and before routing on
# the synthesized netlist
RELEASE_INPUT ?= $(or $(FINAL_ODB),$(CHECKS_FLOW)/1_synth.v)
RELEASE_SPEF ?= $(if $(FINAL_ODB),$(CHECKS_FLOW)/5_5_eco_%c.spef)

.PHONY: checks check-xprop check-gating check-clocktree check-utilization check-macro-pins check-reset-release check-negative

checks: check-xprop check-gating check-clocktree check-utilization check-macro-pins check-reset-release

check-xprop:
	$(VERDICT) xprop $(CHECKS_BUILD)/xprop.txt \
	  env LANES=$(LANES) checks/xprop.sh rtl $(CHECKS_BUILD)/xprop.txt $(CHECKS_BUILD)/xprop

check-gating:
	$(VERDICT) gating $(CHECKS_BUILD)/gating.txt checks/gating.sh $(CHECKS_BUILD)/gating.txt $(GATING_INPUTS)

check-clocktree:
	@mkdir -p $(CHECKS_BUILD)/logs
	$(VERDICT) clocktree $(CHECKS_BUILD)/clocktree.txt \
	  env CLOCKTREE_ODB=$(CLOCKTREE_ODB) CLOCKTREE_SPEF=$(CLOCKTREE_SPEF) CLOCKTREE_PARASITICS=$(CLOCKTREE_PARASITICS) \
	  CLOCKTREE_LIMITS=$(CLOCKTREE_LIMITS) CLOCKTREE_OUTPUT=$(CHECKS_BUILD)/clocktree.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/logs/clocktree.log checks/clocktree.tcl

check-utilization:
	@mkdir -p $(CHECKS_BUILD)/logs
	$(VERDICT) utilization $(CHECKS_BUILD)/utilization.txt \
	  env UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_OUTPUT=$(CHECKS_BUILD)/utilization.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/logs/utilization.log checks/utilization.tcl

check-macro-pins:
	@mkdir -p $(CHECKS_BUILD)/logs
	$(VERDICT) macro_pins $(CHECKS_BUILD)/macro_pins.txt \
	  env MACRO_PINS_INPUT=$(MACRO_PINS_INPUT) MACRO_PINS_OUTPUT=$(CHECKS_BUILD)/macro_pins.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/logs/macro_pins.log checks/macro_pins.tcl

check-reset-release:
	@mkdir -p $(CHECKS_BUILD)/logs
	$(VERDICT) reset_release $(CHECKS_BUILD)/reset_release.txt \
	  env RELEASE_INPUT=$(RELEASE_INPUT) RELEASE_SPEF=$(RELEASE_SPEF) RELEASE_OUTPUT=$(CHECKS_BUILD)/reset_release.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_BUILD)/logs/reset_release.log checks/reset_release.tcl

# every check must miss on its bad input
check-negative:
	tests/checks/run.sh $(CHECKS_FLOW) build/checks-tests
