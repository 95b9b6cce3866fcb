include tools/flow.mk

LAYOUT_DIR = $(BUILD)/flow
RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/rebinner/base
LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/rebinner/base
REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/rebinner/base
EXPORT_DIR = $(BUILD)/rebinner
ORFS = $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_DIR)) NUM_CORES=$(THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/rebinner.v $(PNR_VARIABLES) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

SRAM_VIEWS = $(addprefix $(LAYOUT_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/rebinner.v constraints/func.sdc flow/config.mk flow/outline.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/scan_twins.tcl flow/scan_swap.tcl flow/pins.tcl \
                   flow/floorplan.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS = flow/first_placement.tcl flow/capture.tcl flow/scan_stitch.tcl

.PHONY: floorplan place placed-def picture check-floorplan stage-slack
floorplan: $(LAYOUT_DIR)/floorplan.done
place: $(LAYOUT_DIR)/place.done
placed-def: $(EXPORT_DIR)/placed.def
picture: $(EXPORT_DIR)/placed.png

# floorplan: outline from the measured area, SRAMs, pins, scan swap, grid
$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_DIR)/rebinner.v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/floorplan.done: $(LAYOUT_DIR)/floorplan.sha
	rm -f $(RESULTS)/[12]_* $(LOGS)/[12]_* $(LOGS)/outline.log $(REPORTS)/[12]_* $(LAYOUT_DIR)/outline.mk
	mkdir -p $(RESULTS) $(LAYOUT_DIR)/views
	for view in $(notdir $(SRAM_VIEWS)); do \
		sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(PLATFORM_DIR)/lib/$$view > $(LAYOUT_DIR)/views/$$view; \
	done
	! grep -l 'max_capacitance.*e-' $(SRAM_VIEWS)
	cp $(SYNTH_DIR)/rebinner.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline
	grep -q '^export CORE_AREA' $(LAYOUT_DIR)/outline.mk
	$(ORFS) floorplan
	touch $@

# placement: scan chains stitched after the first global placement
$(LAYOUT_DIR)/place.sha: $(LAYOUT_DIR)/floorplan.done FORCE
	$(call stamp,$@,$(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb)

$(LAYOUT_DIR)/place.done: $(LAYOUT_DIR)/place.sha
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) -o $(abspath $(RESULTS))/2_floorplan.odb -o $(abspath $(RESULTS))/2_floorplan.sdc place
	touch $@

# the flow's settings for scripts of the project
FLOW_VARIABLES = $(LAYOUT_DIR)/settings.tcl
FLOW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES PLATFORM_DIR MODE_SDC START_UTILIZATION DIE_ASPECT \
                CORE_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_CHANNEL SRAM_HALO SETUP_SLACK_MARGIN

$(FLOW_VARIABLES): $(LAYOUT_DIR)/floorplan.done
	$(ORFS) $(addprefix print-,$(FLOW_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@

# placed layout for the early sign-off, the checks and the picture
$(EXPORT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.done
	mkdir -p $(@D)
	$(ORFS) 2_floorplan.odb.def
	cp $(RESULTS)/2_floorplan.odb.def $@

$(EXPORT_DIR)/placed.def: $(LAYOUT_DIR)/place.done
	mkdir -p $(@D)
	$(ORFS) 3_place.odb.def
	cp $(RESULTS)/3_place.odb.def $@

# placed netlist, with the scan chains, for the equivalence check
EQUIV_NETLIST_place = $(EXPORT_DIR)/placed.v
$(EQUIV_DIR)/place/inputs.sha: $(EXPORT_DIR)/placed.v

$(EXPORT_DIR)/placed.v: $(LAYOUT_DIR)/place.done
	mkdir -p $(@D)
	$(ORFS) 3_place.odb.v
	cp $(RESULTS)/3_place.odb.v $@

$(EXPORT_DIR)/placed.png: $(EXPORT_DIR)/placed.def $(FLOW_VARIABLES) flow/picture.tcl
	FLOW_VARIABLES=$(FLOW_VARIABLES) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/picture.tcl

# floorplan and scan targets
check-floorplan: $(EXPORT_DIR)/placed.def $(EXPORT_DIR)/floorplan.def $(FLOW_VARIABLES)
	FLOW_VARIABLES=$(FLOW_VARIABLES) CHECK_PLACED_DEF=$(EXPORT_DIR)/placed.def CHECK_FLOORPLAN_DEF=$(EXPORT_DIR)/floorplan.def \
		$(PNR_RUN) scripts/check_floorplan.tcl

# unused time of each pipeline stage, slow corner, functional mode
stage-slack: $(EXPORT_DIR)/placed.def $(FLOW_VARIABLES)
	FLOW_VARIABLES=$(FLOW_VARIABLES) STAGE_DEF=$(EXPORT_DIR)/placed.def $(PNR_RUN) scripts/stage_slack.tcl
