FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LANES ?= 2
FLOW_THREADS ?= 6
FLOW_BUILD ?= build/flow
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_LOGS = $(FLOW_BUILD)/logs
PLACED_ODB = $(FLOW_BUILD)/3_1_stitched.odb

STAGE = $(FLOW_DIR)/stage.sh
FLOW_COMMON = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.tcl constraints/slc_func.sdc FLOW_THREADS=$(FLOW_THREADS)
OPENROAD = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) NUM_CORES=$(FLOW_THREADS) LANES=$(LANES)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/slc/base

# stage NAME, INPUT, OUTPUT, [SOURCED]: one openroad script on one database
define stage
	@mkdir -p $(FLOW_LOGS)
	$(STAGE) $(1) $(3) $(2) $(FLOW_DIR)/$(1).tcl $(4) $(FLOW_COMMON) -- \
	  env FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(OPENROAD) -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl
endef

# report STAGE, MODE: timing of one database in one mode, both corners
define report
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(STAGE) report_$(1)_$(2) $(FLOW_REPORTS)/$(1)_$(2).txt $(FLOW_BUILD)/$(1).odb $(FLOW_DIR)/report.tcl \
	  $(FLOW_COMMON) constraints/slc_$(2).sdc -- \
	  env FLOW_INPUT=$(FLOW_BUILD)/$(1).odb FLOW_MODE=$(2) FLOW_OUTPUT=$(FLOW_REPORTS)/$(1)_$(2).txt \
	  $(OPENROAD) -log $(FLOW_LOGS)/report_$(1)_$(2).log $(FLOW_DIR)/report.tcl
endef

.PHONY: synth floorplan place ci-flow ci-floorplan-check
.PHONY: flow-macros flow-pins flow-scan flow-pdn flow-global flow-stitch flow-detail

synth:
	@mkdir -p $(FLOW_BUILD)
	$(STAGE) synth $(FLOW_BUILD)/1_synth.v $(sort $(wildcard rtl/*.sv)) $(FLOW_DIR)/config.mk \
	  $(FLOW_DIR)/synth_units.tcl constraints/slc_func.sdc LANES=$(LANES) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v.new && \
	    FLOW_INPUT=$(FLOW_BUILD)/1_synth.v.new FLOW_OUTPUT=$(FLOW_BUILD)/1_synth_units.txt \
	    tclsh $(FLOW_DIR)/synth_units.tcl && mv $(FLOW_BUILD)/1_synth.v.new $(FLOW_BUILD)/1_synth.v'

floorplan: synth
	$(call stage,floorplan,$(FLOW_BUILD)/1_synth.v,$(FLOW_BUILD)/2_1_floorplan.odb)

flow-macros: floorplan
	$(call stage,macros,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/2_2_macros.odb)

flow-pins: flow-macros
	$(call stage,pins,$(FLOW_BUILD)/2_2_macros.odb,$(FLOW_BUILD)/2_3_pins.odb)

flow-scan: flow-pins
	$(call stage,scan,$(FLOW_BUILD)/2_3_pins.odb,$(FLOW_BUILD)/2_4_scan.odb)

flow-pdn: flow-scan
	$(call stage,pdn,$(FLOW_BUILD)/2_4_scan.odb,$(FLOW_BUILD)/2_5_pdn.odb)

flow-global: flow-pdn
	$(call stage,global,$(FLOW_BUILD)/2_5_pdn.odb,$(FLOW_BUILD)/3_1_global.odb)
	$(call report,3_1_global,func)
	$(call report,3_1_global,shift)

flow-stitch: flow-global
	@mkdir -p $(FLOW_REPORTS)
	$(call stage,scan_stitch,$(FLOW_BUILD)/3_1_global.odb,$(FLOW_BUILD)/3_1_stitched.odb,$(FLOW_DIR)/clock_root.tcl)

flow-detail: flow-stitch
	$(call stage,detail,$(FLOW_BUILD)/3_1_stitched.odb,$(FLOW_BUILD)/3_2_detail.odb)
	$(call report,3_2_detail,func)
	$(call report,3_2_detail,shift)
	$(STAGE) image $(FLOW_REPORTS)/3_2_detail.png $(FLOW_BUILD)/3_2_detail.odb $(FLOW_DIR)/image.tcl -- \
	  env FLOW_INPUT=$(FLOW_BUILD)/3_2_detail.odb FLOW_OUTPUT=$(FLOW_REPORTS)/3_2_detail.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(FLOW_LOGS)/image.log $(FLOW_DIR)/image.tcl

place: flow-detail

$(PLACED_ODB): flow-stitch ;

ci-flow: flow-stitch
	$(STAGE) ci_check $(FLOW_REPORTS)/ci_check.txt $(PLACED_ODB) $(FLOW_DIR)/ci_check.tcl $(FLOW_COMMON) \
	  constraints/slc_shift.sdc $(FLOW_BUILD)/1_synth.v -- \
	  env FLOW_INPUT=$(PLACED_ODB) FLOW_NETLIST=$(FLOW_BUILD)/1_synth.v FLOW_OUTPUT=$(FLOW_REPORTS)/ci_check.txt \
	  $(OPENROAD) -log $(FLOW_LOGS)/ci_check.log $(FLOW_DIR)/ci_check.tcl

ci-floorplan-check: flow-stitch
	tests/flow/run.sh $(FLOW_BUILD)

.PHONY: flow-cts flow-groute flow-route flow-eco flow-finish flow-gds views

FLOW_CLOCK = $(FLOW_DIR)/clock_report.tcl

flow-cts: flow-detail
	$(call stage,cts,$(FLOW_BUILD)/3_2_detail.odb,$(FLOW_BUILD)/4_1_cts.odb,$(FLOW_CLOCK))

flow-groute: flow-cts
	$(STAGE) route_global $(FLOW_BUILD)/5_1_groute.odb $(FLOW_BUILD)/4_1_cts.odb $(FLOW_DIR)/route_global.tcl $(FLOW_CLOCK) \
	  $(FLOW_COMMON) -- env FLOW_INPUT=$(FLOW_BUILD)/4_1_cts.odb FLOW_OUTPUT=$(FLOW_BUILD)/5_1_groute.odb \
	  $(OPENROAD) -log $(FLOW_LOGS)/route_global.log $(FLOW_DIR)/route_global.tcl
	$(STAGE) image_groute $(FLOW_REPORTS)/5_1_groute.png $(FLOW_BUILD)/5_1_groute.odb $(FLOW_DIR)/image.tcl -- \
	  env FLOW_INPUT=$(FLOW_BUILD)/5_1_groute.odb FLOW_OUTPUT=$(FLOW_REPORTS)/5_1_groute.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(FLOW_LOGS)/image_groute.log $(FLOW_DIR)/image.tcl

flow-route: flow-groute
	$(STAGE) route_detail $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_1_groute.odb $(FLOW_DIR)/route_detail.tcl $(FLOW_CLOCK) \
	  $(FLOW_COMMON) -- env FLOW_INPUT=$(FLOW_BUILD)/5_1_groute.odb FLOW_OUTPUT=$(FLOW_BUILD)/5_2_route.odb \
	  $(OPENROAD) -log $(FLOW_LOGS)/route_detail.log $(FLOW_DIR)/route_detail.tcl

# repair on the routed database against its own extraction
# The first round times the nets that it changes on global-route estimates, so a second round
# sizes against their extraction: in r12 the first round left -0.115 ns. A third round repairs
# what the second round's own estimates hid, to a wider margin, and copies the database through
# when nothing is left.
flow-eco: flow-route
	$(call stage,eco,$(FLOW_BUILD)/5_2_route.odb,$(FLOW_BUILD)/5_3_eco.odb,constraints/slc_shift.sdc)
	$(STAGE) eco_second $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_3_eco.odb $(FLOW_DIR)/eco_second.tcl $(FLOW_DIR)/eco.tcl \
	  constraints/slc_shift.sdc $(FLOW_COMMON) -- env FLOW_INPUT=$(FLOW_BUILD)/5_3_eco.odb FLOW_OUTPUT=$(FLOW_BUILD)/5_4_eco.odb \
	  $(OPENROAD) -log $(FLOW_LOGS)/eco_second.log $(FLOW_DIR)/eco_second.tcl
	$(STAGE) eco_third $(FLOW_BUILD)/5_5_eco.odb $(FLOW_BUILD)/5_4_eco.odb $(FLOW_DIR)/eco_third.tcl $(FLOW_DIR)/eco.tcl \
	  constraints/slc_shift.sdc $(FLOW_COMMON) -- env FLOW_INPUT=$(FLOW_BUILD)/5_4_eco.odb FLOW_OUTPUT=$(FLOW_BUILD)/5_5_eco.odb \
	  $(OPENROAD) -log $(FLOW_LOGS)/eco_third.log $(FLOW_DIR)/eco_third.tcl

flow-finish: flow-eco
	$(STAGE) finish $(FLOW_BUILD)/6_1_final.odb $(FLOW_BUILD)/5_5_eco.odb $(FLOW_BUILD)/5_5_eco_slow.spef \
	  $(FLOW_BUILD)/5_5_eco_fast.spef $(FLOW_DIR)/finish.tcl $(FLOW_CLOCK) \
	  $(FLOW_COMMON) constraints/slc_shift.sdc -- env FLOW_INPUT=$(FLOW_BUILD)/5_5_eco.odb FLOW_OUTPUT=$(FLOW_BUILD)/6_1_final.odb \
	  $(OPENROAD) -log $(FLOW_LOGS)/finish.log $(FLOW_DIR)/finish.tcl
	$(STAGE) image_final $(FLOW_REPORTS)/6_1_final.png $(FLOW_BUILD)/6_1_final.odb $(FLOW_DIR)/image.tcl -- \
	  env FLOW_INPUT=$(FLOW_BUILD)/6_1_final.odb FLOW_OUTPUT=$(FLOW_REPORTS)/6_1_final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(FLOW_LOGS)/image_final.log $(FLOW_DIR)/image.tcl

# gds from the final def, the cell and sram layouts of the kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
# the sram lefs also hold the array's edge and tap cells, which have no layout of their own
SRAM_EMPTY_CELLS = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

flow-gds: flow-finish
	$(STAGE) layout_tech $(FLOW_BUILD)/klayout.lyt $(PLATFORM_DIR)/sg13g2.lyt $(GDS_LEFS) -- \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_BUILD)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	$(STAGE) gds $(FLOW_BUILD)/6_1_final.gds $(FLOW_BUILD)/6_1_final.def $(FLOW_BUILD)/klayout.lyt $(GDS_INPUTS) -- \
	  env GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=slc -rd in_def=$(FLOW_BUILD)/6_1_final.def -rd in_files="$(GDS_INPUTS)" \
	    -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_1_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# hand-off views: gds, lef, liberty at the slow and fast corners, netlist, spef and the sdc of each mode,
# each read back once by the tool that takes it at the chip
VIEWS = $(FLOW_BUILD)/views

# each timing model is timed on its own corner's parasitics: the last eco round's extraction of
# the final wiring, with the capacitance scaled as sign-off scales it
views: flow-gds
	@mkdir -p $(VIEWS)
	$(foreach corner,slow fast,$(STAGE) view_$(corner) $(VIEWS)/slc_$(corner).lib $(FLOW_BUILD)/6_1_final.odb \
	  $(FLOW_BUILD)/5_5_eco_$(corner).spef $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl constraints/slc_func.sdc -- \
	  env FLOW_INPUT=$(FLOW_BUILD)/6_1_final.odb FLOW_SPEF=$(FLOW_BUILD)/5_5_eco_$(corner).spef FLOW_CORNER=$(corner) \
	  FLOW_OUTPUT=$(VIEWS)/slc_$(corner).lib $(OPENROAD) -log $(FLOW_LOGS)/view_$(corner).log $(FLOW_DIR)/views.tcl &&) true
	cp $(FLOW_BUILD)/6_1_final.gds $(VIEWS)/slc.gds
	cp $(FLOW_BUILD)/6_1_final.v $(VIEWS)/slc.v
	cp $(FLOW_BUILD)/6_1_final.spef $(VIEWS)/slc.spef
	cp $(FLOW_BUILD)/6_1_final.sdc $(VIEWS)/slc_func.sdc
	cp $(FLOW_BUILD)/6_1_final_shift.sdc $(VIEWS)/slc_shift.sdc
	$(foreach corner,slow fast,env FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$(corner) FLOW_OUTPUT=$(VIEWS)/readback_$(corner).txt \
	  $(OPENROAD) -log $(FLOW_LOGS)/readback_$(corner).log $(FLOW_DIR)/views_readback.tcl &&) true
	$(PYTHON_EXE) $(FLOW_DIR)/views_gds.py $(VIEWS)/slc.gds $(VIEWS)/readback_gds.txt
	cat $(VIEWS)/readback_gds.txt $(VIEWS)/readback_slow.txt $(VIEWS)/readback_fast.txt
