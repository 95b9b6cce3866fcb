include tools/flow.mk

LAYOUT_DIR = $(BUILD)/flow
RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(MACRO)/base
LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/$(MACRO)/base
REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/$(MACRO)/base
EXPORT_DIR = $(BUILD)/$(MACRO)
FLOW_VARIABLES = $(LAYOUT_DIR)/settings.tcl
ORFS = $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk MACRO=$(MACRO) WORK_HOME=$(abspath $(LAYOUT_DIR)) NUM_CORES=$(THREADS) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/$(MACRO).v $(if $(UNIT_MAP),UNIT_MAP=$(abspath $(UNIT_MAP))) $(PNR_VARIABLES) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

SRAM_VIEWS = $(addprefix $(LAYOUT_DIR)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(MACRO).v constraints/func.sdc flow/layer_rc.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/scan_twins.tcl flow/scan_swap.tcl flow/pins.tcl \
                   flow/floorplan.tcl flow/rows.tcl flow/pdn.tcl flow/$(MACRO).mk $(wildcard flow/$(MACRO)_regions.tcl) $(UNIT_MAP)
PLACE_INPUTS = flow/layer_rc.tcl flow/open_regions.tcl flow/first_placement.tcl flow/capture.tcl flow/scan_stitch.tcl flow/last_placement.tcl flow/clone.tcl \
               flow/scan_enable.tcl flow/spares.tcl flow/spare_cells.tcl flow/place_timing.tcl flow/planned_latency.tcl
CTS_INPUTS = flow/layer_rc.tcl flow/cts.tcl flow/bank_clocks.tcl constraints/func.sdc
GRT_INPUTS = flow/layer_rc.tcl flow/global_route.tcl
ROUTE_INPUTS = flow/detail_route.tcl

# A stage is redone when its inputs or the flow's values of its settings change.
FLOORPLAN_SETTINGS = DESIGN_NAME PLATFORM SDC_FILE MODE_SDC FLOW_SCAN_FREE ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES \
                     FAST_LIB_FILES CORNERS DONT_USE_CELLS DIE_AREA CORE_AREA LAYER_PARASITICS_FILE MAKE_TRACKS \
                     FASTROUTE_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS MACRO_PLACEMENT_TCL SRAM_STRIP SRAM_EAST_STRIP SRAM_CHANNEL UNIT_REGIONS \
                     SRAM_HALO MACRO_PLACE_HALO TAPCELL_TCL PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS = PLACE_DENSITY CAPTURE_REGISTER_CELL GPL_TIMING_DRIVEN POST_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL POST_DETAIL_PLACE_TCL REGISTER_LOAD_LIMIT CORNERS
CTS_SETTINGS = CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL BANK_CLOCK_LEAD BANK_CLOCK_BUFFER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CORNERS \
               SKIP_PIN_SWAP SKIP_GATE_CLONING
GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN \
               SKIP_PIN_SWAP SKIP_GATE_CLONING
ROUTE_SETTINGS = PRE_DETAIL_ROUTE_TCL FILL_CELLS DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT
FINISH_SETTINGS = ADDITIONAL_GDS USE_FILL
# A stage whose settings cannot be read is stamped as unread, so that it is never taken as up to date.
settings = $(or $(subst $(CURDIR)/,,$(shell mkdir -p $(LAYOUT_DIR) && $(ORFS) $(addprefix print-,$(1)) 2>/dev/null)),unread $(shell date +%s%N))

.PHONY: floorplan place cts grt route finish gds layout placed-def picture picture-units picture-small check-floorplan stage-slack
floorplan: $(LAYOUT_DIR)/floorplan.done
place: $(LAYOUT_DIR)/place.done
cts: $(LAYOUT_DIR)/cts.done
grt: $(LAYOUT_DIR)/grt.done
route: $(LAYOUT_DIR)/route.done
finish: $(LAYOUT_DIR)/finish.done
gds: $(LAYOUT_DIR)/gds.done
layout: $(EXPORT_DIR)/routed.def $(EXPORT_DIR)/routed.v $(RESULTS)/final.def $(RESULTS)/6_final.gds
placed-def: $(EXPORT_DIR)/placed.def
picture: $(EXPORT_DIR)/placed.png
picture-units: $(EXPORT_DIR)/routed_units.png
picture-small: $(EXPORT_DIR)/routed_small.png

# unit of every cell of the synthesized netlist, for the regions of a macro that has them
UNIT_MAP = $(if $(wildcard flow/$(MACRO)_regions.tcl),$(SYNTH_DIR)/$(MACRO)_units.txt)
$(SYNTH_DIR)/$(MACRO)_units.txt: $(SYNTH_DIR)/$(MACRO).v scripts/units.py scripts/unit_map.py scripts/netlist.py
	python3 scripts/units.py --split --netlist $< --lef $(CELL_LEFS) --output $@

# floorplan: the fixed outline, SRAMs, pins, scan swap, grid
$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_DIR)/$(MACRO).v $(UNIT_MAP) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(call settings,$(FLOORPLAN_SETTINGS)))

$(LAYOUT_DIR)/floorplan.done: $(LAYOUT_DIR)/floorplan.sha
	rm -f $(RESULTS)/[12]_* $(LOGS)/[12]_* $(REPORTS)/[12]_*
	mkdir -p $(RESULTS) $(LAYOUT_DIR)/views
	for view in $(notdir $(SRAM_VIEWS)); do \
		sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(PLATFORM_DIR)/lib/$$view > $(LAYOUT_DIR)/views/$$view; \
	done
	! grep -l 'max_capacitance.*e-' $(SRAM_VIEWS)
	cp $(SYNTH_DIR)/$(MACRO).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	touch $@

# placement: scan chains stitched after the first global placement, register copies at the end
$(LAYOUT_DIR)/place.sha: $(LAYOUT_DIR)/floorplan.done FORCE
	$(call stamp,$@,$(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb,$(call settings,$(PLACE_SETTINGS)))

$(LAYOUT_DIR)/place.done: $(LAYOUT_DIR)/place.sha
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) -o $(abspath $(RESULTS))/2_floorplan.odb -o $(abspath $(RESULTS))/2_floorplan.sdc place
	touch $@

# clock tree, then the mode's constraints again and timing repair
$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/place.done FORCE
	$(call stamp,$@,$(CTS_INPUTS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc,$(call settings,$(CTS_SETTINGS)))

$(LAYOUT_DIR)/cts.done: $(LAYOUT_DIR)/cts.sha
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS) do-cts
	touch $@

# global routing with repair and antenna diodes
$(LAYOUT_DIR)/grt.sha: $(LAYOUT_DIR)/cts.done FORCE
	$(call stamp,$@,$(GRT_INPUTS) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc,$(call settings,$(GRT_SETTINGS)))

$(LAYOUT_DIR)/grt.done: $(LAYOUT_DIR)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(LOGS)/5_* $(REPORTS)/5_* $(REPORTS)/congestion*
	$(ORFS) do-5_1_grt
	touch $@

# fill cells, detailed routing
$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/grt.done FORCE
	$(call stamp,$@,$(ROUTE_INPUTS) $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc,$(call settings,$(ROUTE_SETTINGS)))

$(LAYOUT_DIR)/route.done: $(LAYOUT_DIR)/route.sha
	rm -f $(RESULTS)/5_[23]_* $(RESULTS)/5_route.* $(LOGS)/5_[23]_* $(REPORTS)/5_route_drc*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# repair of the routed layout on the sign-off's extraction, when it misses setup or hold
ECO_DIR = $(LAYOUT_DIR)/eco
ECO_INPUTS = flow/eco.tcl flow/extract.tcl flow/layer_rc.tcl constraints/func.sdc
ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/route.done FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc,$(call settings,$(ECO_SETTINGS)))

$(LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/eco.sha $(FLOW_VARIABLES)
	rm -rf $(ECO_DIR) $(LOGS)/5_4_eco.log $(REPORTS)/5_eco_drc.rpt
	mkdir -p $(ECO_DIR)
	$(ORFS) 5_3_fillcell.odb.def
	FLOW_VARIABLES=$(FLOW_VARIABLES) EXTRACT_DEF=$(RESULTS)/5_3_fillcell.odb.def EXTRACT_OUT=$(ECO_DIR) \
		openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/extract.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PARASITICS=$(abspath $(ECO_DIR))
	grep -E '^eco: (nothing to repair|setup .* after repair)' $(LOGS)/5_4_eco.log
	touch $@

# final database, DEF, netlist and parasitics
$(LAYOUT_DIR)/finish.sha: $(LAYOUT_DIR)/eco.done FORCE
	$(call stamp,$@,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,$(call settings,$(FINISH_SETTINGS)))

$(LAYOUT_DIR)/finish.done: $(LAYOUT_DIR)/finish.sha
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_*
	$(ORFS) do-finish
	touch $@

# GDS merged with the cells' and the SRAMs' layouts
$(LAYOUT_DIR)/gds.done: $(LAYOUT_DIR)/finish.done
	$(ORFS) do-gds
	touch $@

$(RESULTS)/6_final.gds: $(LAYOUT_DIR)/gds.done

$(RESULTS)/final.def: $(LAYOUT_DIR)/finish.done
	cp $(RESULTS)/6_final.def $@

# the flow's settings for scripts of the project
FLOW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES CORNERS RCX_RULES PLATFORM_DIR MODE_SDC \
                DIE_AREA CORE_AREA LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_CHANNEL SRAM_HALO \
                BANK_CLOCK_LEAD UNIT_REGIONS

$(FLOW_VARIABLES): $(LAYOUT_DIR)/floorplan.done flow/config.mk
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

# placed netlist, with the scan chains and the register copies
$(EXPORT_DIR)/placed.v: $(LAYOUT_DIR)/place.done
	mkdir -p $(@D)
	$(ORFS) 3_place.odb.v
	cp $(RESULTS)/3_place.odb.v $@

# The equivalence check gets the layout's netlist with each register copy merged back into its register,
# once every copy is seen to take the same data, clock, reset and shift enable from the same sources.
EQUIV_NETLIST_place = $(EXPORT_DIR)/placed_merged.v
EQUIV_NETLIST_route = $(EXPORT_DIR)/routed_merged.v
$(EQUIV_DIR)/place/inputs.sha: $(EXPORT_DIR)/placed_merged.v
$(EQUIV_DIR)/route/inputs.sha: $(EXPORT_DIR)/routed_merged.v

$(EXPORT_DIR)/%_merged.v: $(EXPORT_DIR)/%.def $(FLOW_VARIABLES) scripts/merge_copies.tcl
	FLOW_VARIABLES=$(FLOW_VARIABLES) MERGE_DEF=$< MERGE_OUTPUT=$@ $(PNR_RUN) scripts/merge_copies.tcl > $(@:.v=.log) 2>&1 \
		|| { tail -25 $(@:.v=.log); rm -f $@; exit 1; }
	tail -1 $(@:.v=.log)

# routed layout and netlist
$(EXPORT_DIR)/routed.def: $(LAYOUT_DIR)/finish.done
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $@

$(EXPORT_DIR)/routed.v: $(LAYOUT_DIR)/finish.done
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(EXPORT_DIR)/%.png: $(EXPORT_DIR)/%.def $(FLOW_VARIABLES) flow/picture.tcl
	FLOW_VARIABLES=$(FLOW_VARIABLES) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/picture.tcl

# the README's small picture of the routed layout, in 64 colours
$(EXPORT_DIR)/routed_small.png: $(EXPORT_DIR)/routed.def $(FLOW_VARIABLES) flow/picture.tcl scripts/indexed_png.py
	FLOW_VARIABLES=$(FLOW_VARIABLES) PICTURE_DEF=$< PICTURE=$(@:.png=_full.png) PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/picture.tcl
	python3 scripts/indexed_png.py --input $(@:.png=_full.png) --output $@

# unit map of the placed netlist, for the regions
$(EXPORT_DIR)/%_map.txt: $(EXPORT_DIR)/%.v scripts/units.py scripts/unit_map.py scripts/netlist.py
	python3 scripts/units.py --split --netlist $< --lef $(CELL_LEFS) --output $@

# layout coloured by unit
$(EXPORT_DIR)/%_units.txt: $(EXPORT_DIR)/%.v scripts/units.py scripts/unit_map.py scripts/netlist.py
	python3 scripts/units.py $(if $(UNIT_MAP),--split) --netlist $< --lef $(CELL_LEFS) --output $@

# Highlights are drawn only while the GUI runs, so openroad takes -gui on the offscreen platform. Qt writes
# every blended shade of the cell outlines, so the picture is written again with 64 colours to keep it small.
$(EXPORT_DIR)/%_units.png: $(EXPORT_DIR)/%.def $(EXPORT_DIR)/%_units.txt $(FLOW_VARIABLES) flow/picture_units.tcl \
                           scripts/indexed_png.py
	FLOW_VARIABLES=$(FLOW_VARIABLES) PICTURE_DEF=$< PICTURE_UNITS=$(word 2,$^) PICTURE=$(@:.png=_full.png) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $(THREADS) flow/picture_units.tcl
	python3 scripts/indexed_png.py --input $(@:.png=_full.png) --output $@

# floorplan and scan targets
check-floorplan: $(EXPORT_DIR)/placed.def $(EXPORT_DIR)/floorplan.def $(FLOW_VARIABLES) $(if $(UNIT_MAP),$(EXPORT_DIR)/placed_map.txt)
	FLOW_VARIABLES=$(FLOW_VARIABLES) CHECK_PLACED_DEF=$(EXPORT_DIR)/placed.def CHECK_FLOORPLAN_DEF=$(EXPORT_DIR)/floorplan.def \
		CHECK_MACRO=$(MACRO) CHECK_UNITS=$(EXPORT_DIR)/placed_map.txt \
		$(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on the placed layout with one spare input cut from its tie cell.
FLOORPLAN_SELFTEST = $(EXPORT_DIR)/check_floorplan_selftest
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(EXPORT_DIR)/placed.def $(EXPORT_DIR)/floorplan.def $(FLOW_VARIABLES) \
                          $(if $(UNIT_MAP),$(EXPORT_DIR)/placed_map.txt)
	mkdir -p $(FLOORPLAN_SELFTEST)
	sed '/^NETS /,/^END NETS/s/ ( spare_0_nand2_0 A )//' $< > $(FLOORPLAN_SELFTEST)/spare_untied.def
	FLOW_VARIABLES=$(FLOW_VARIABLES) CHECK_PLACED_DEF=$(FLOORPLAN_SELFTEST)/spare_untied.def \
		CHECK_FLOORPLAN_DEF=$(EXPORT_DIR)/floorplan.def CHECK_MACRO=$(MACRO) CHECK_UNITS=$(EXPORT_DIR)/placed_map.txt \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/spare_untied.log 2>&1; test $$? -ne 0
	grep -m1 '^FAIL .*spare_0_nand2_0/A is not tied low' $(FLOORPLAN_SELFTEST)/spare_untied.log
	@echo "check-floorplan-selftest: the check fails on a spare input cut from its tie cell"

# the sign-off's extraction of the routed layout, one file a corner, and the final timing on it
PARASITICS = $(EXPORT_DIR)/parasitics
FINAL_TIMING = $(EXPORT_DIR)/timing
TIMING_RUNS = func_slow func_fast shift_slow shift_fast

$(PARASITICS)/slow.spef: $(EXPORT_DIR)/routed.def $(FLOW_VARIABLES) flow/extract.tcl
	mkdir -p $(@D)
	FLOW_VARIABLES=$(FLOW_VARIABLES) EXTRACT_DEF=$< EXTRACT_OUT=$(@D) \
		openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -20 $(@D)/extract.log; exit 1; }

$(PARASITICS)/fast.spef: $(PARASITICS)/slow.spef

.PHONY: parasitics final-timing
parasitics: $(PARASITICS)/slow.spef

final-timing: $(addprefix $(FINAL_TIMING)/,$(addsuffix /setup.tsv,$(TIMING_RUNS)))
	@$(foreach run,$(TIMING_RUNS),printf '%-11s setup %8s  hold %8s\n' $(run) \
		$$(head -1 $(FINAL_TIMING)/$(run)/setup.tsv | cut -f1) $$(head -1 $(FINAL_TIMING)/$(run)/hold.tsv | cut -f1);)

$(FINAL_TIMING)/%/setup.tsv: $(PARASITICS)/slow.spef $(EXPORT_DIR)/routed.def flow/final_timing.tcl constraints/func.sdc \
                             constraints/shift.sdc $(FLOW_VARIABLES)
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLOW_VARIABLES=$(FLOW_VARIABLES) TIMING_LAYOUT=$(EXPORT_DIR)/routed.def TIMING_SPEF=$(PARASITICS)/$$corner.spef \
		TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_SDC=constraints/$$mode.sdc TIMING_OUT=$(@D) \
		$(PNR_RUN) flow/final_timing.tcl > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# unused time of each pipeline stage, slow corner, functional mode
stage-slack: $(EXPORT_DIR)/placed.def $(FLOW_VARIABLES)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) STAGE_DEF=$(EXPORT_DIR)/placed.def $(PNR_RUN) scripts/stage_slack.tcl \
		| tee $(EXPORT_DIR)/placed_slack.txt

# the same on the routed layout, with extracted wires and the built clock tree
.PHONY: routed-stage-slack clock-skew sram-timing
routed-stage-slack: $(EXPORT_DIR)/routed.def $(PARASITICS)/slow.spef $(FLOW_VARIABLES)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) STAGE_DEF=$(EXPORT_DIR)/routed.def STAGE_SPEF=$(PARASITICS)/slow.spef \
		$(PNR_RUN) scripts/stage_slack.tcl | tee $(EXPORT_DIR)/routed_slack.txt

# clock skew and insertion delay, and the worst paths into and out of the SRAMs, one corner a session
TIMING_CORNERS = slow fast
clock-skew: $(EXPORT_DIR)/routed.def $(PARASITICS)/slow.spef $(FLOW_VARIABLES)
	$(foreach corner,$(TIMING_CORNERS),FLOW_VARIABLES=$(FLOW_VARIABLES) SKEW_DEF=$< SKEW_CORNER=$(corner) \
		SKEW_SPEF=$(PARASITICS)/$(corner).spef \
		$(PNR_RUN) scripts/clock_skew.tcl > $(EXPORT_DIR)/clock_skew_$(corner).txt &&) true
	grep -h -A3 '^clock insertion' $(addprefix $(EXPORT_DIR)/clock_skew_,$(addsuffix .txt,$(TIMING_CORNERS)))

sram-timing: $(EXPORT_DIR)/routed.def $(PARASITICS)/slow.spef $(FLOW_VARIABLES)
	$(foreach corner,$(TIMING_CORNERS),FLOW_VARIABLES=$(FLOW_VARIABLES) SRAM_DEF=$< SRAM_CORNER=$(corner) \
		SRAM_SPEF=$(PARASITICS)/$(corner).spef \
		$(PNR_RUN) scripts/sram_timing.tcl > $(EXPORT_DIR)/sram_timing_$(corner).txt &&) true

# placed stage slack, with the planned bank latencies, beside the routed stage slack when there is one
.PHONY: stage-compare
stage-compare: stage-slack
	python3 scripts/stage_compare.py --placed $(EXPORT_DIR)/placed_slack.txt \
		$(if $(wildcard $(EXPORT_DIR)/routed_slack.txt),--routed $(EXPORT_DIR)/routed_slack.txt)
