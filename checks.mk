include tools/checks.mk

# inputs: the flow's latest netlist and reports, the sign-off's layout and drop analysis
CHECK_DIR = $(BUILD)/checks
CHECK_NETLIST ?= $(EXPORT_DIR)/placed.v
COPY_REPORT ?= $(REPORTS)/3_copies.rpt
SIGNOFF_DEF ?= $(RESULTS)/final.def
CHECK_GDS ?= $(RESULTS)/6_final.gds
IR_DIR ?= $(SIGNOFF_OUT)/$(MACRO)/ir
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_RUN = timeout 600

# limits; the reset lasts the specification's minimum, one cycle of rst_n low
LOAD_LIMIT = 24
RESET_CYCLES = 1
IDLE_CYCLES = 200
# scan_out is left out: in functional mode it shows the last flop of a chain, which holds data, not control.
RESET_WATCH = s_axis_tready m_axis_tvalid m_axis_tlast
# m_axis_tlast is valid only with m_axis_tvalid, and may hold the output queue's head in the two cycles
# after the first edge that samples rst_n low (interface specification, Ports): a lane's bit may be unknown
# only there and only while its m_axis_tvalid is 0, and must be known from the second edge on.
RESET_QUALIFIED = m_axis_tlast=m_axis_tvalid
RESET_SETTLE_EDGES = 2

.PHONY: check-flop-loads check-copies check-current-density check-top-metal2 check-views checks-selftest

# cell inputs behind every flop output, through buffers and inverters
check-flop-loads:
	$(CHECK_RUN) python3 scripts/flop_loads.py --netlist $(CHECK_NETLIST) --lef $(CELL_LEFS) --limit $(LOAD_LIMIT)

# register copies that placement made, against the limit and the netlist
check-copies:
	$(CHECK_RUN) python3 scripts/copy_report.py --report $(COPY_REPORT) --netlist $(CHECK_NETLIST) --lef $(CELL_LEFS) \
		--limit $(LOAD_LIMIT)

# supply currents of the sign-off's drop analysis against the technology LEF's limits
check-current-density:
	$(CHECK_RUN) python3 scripts/current_density.py --ir $(IR_DIR) --def $(SIGNOFF_DEF) --tech-lef $(CHECK_TECH_LEF) \
		--lef $(CELL_LEFS)

check-top-metal2:
	$(CHECK_RUN) $(KLAYOUT_PYTHON) scripts/no_top_metal2.py --gds $(CHECK_GDS) --map $(LAYER_MAP)

# hand-off views against the netlist's ports, the chip's layers and the slow model's port budgets
CHECK_VIEW_NETLIST ?= $(VIEW_DIR)/$(MACRO).v
CHECK_VIEW_LEF ?= $(VIEW_DIR)/$(MACRO).lef
CHECK_VIEW_GDS ?= $(VIEW_DIR)/$(MACRO).gds
CHECK_VIEW_LIBERTY ?= $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(MACRO)_$(corner).lib)
CHECK_VIEW_SDC ?= constraints/func.sdc
check-views:
	$(CHECK_RUN) $(KLAYOUT_PYTHON) scripts/check_views.py --netlist $(CHECK_VIEW_NETLIST) --lef $(CHECK_VIEW_LEF) \
		$(if $(CHECK_VIEW_GDS),--gds $(CHECK_VIEW_GDS)) --liberty $(CHECK_VIEW_LIBERTY) --budget-liberty $(firstword $(CHECK_VIEW_LIBERTY)) \
		--sdc $(CHECK_VIEW_SDC)

# every check on prepared inputs: each must fail on its bad ones with the expected message, and pass
# on the small good ones
SELFTEST = $(CHECK_DIR)/selftest

# $(call selftest,CASE,TARGET,passes|fails,MESSAGE,SETTINGS)
define selftest
if $(MAKE) -s --no-print-directory $(2) CHECK_DIR=$(SELFTEST)/$(1) $(5) > $(SELFTEST)/$(1).log 2>&1; \
	then ended=passes; else ended=fails; fi; \
	printf '%-22s %-6s on %-18s %s\n' $(2) $$ended $(1) \
		"$$(grep -m1 -E 'FAIL|FATAL' $(SELFTEST)/$(1).log || grep -E 'PASS|^[a-z_0-9]+: ' $(SELFTEST)/$(1).log | tail -1)"; \
	if [ $$ended != $(3) ] || ! grep -q '$(4)' $(SELFTEST)/$(1).log; then echo $(1) >> $(SELFTEST)/wrong; fi
endef

# $(call views_case,LEF,LIBERTY) names the small views of one self-test case
views_case = CHECK_VIEW_NETLIST=$(SELFTEST)/views.v CHECK_VIEW_LEF=$(SELFTEST)/views_$(1).lef CHECK_VIEW_GDS= \
             CHECK_VIEW_LIBERTY=$(SELFTEST)/views_$(2).lib CHECK_VIEW_SDC=constraints/func.sdc

checks-selftest: $(CHECK_NETLIST)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	$(CHECK_RUN) $(KLAYOUT_PYTHON) scripts/selftest_inputs.py --netlist $(CHECK_NETLIST) --output $(SELFTEST)
	@$(call selftest,scan_enable_off,check-scan-flush,fails,FLUSH FAIL,CHECK_NETLIST=$(SELFTEST)/scan_enable_off.v)
	@$(call selftest,flush_timeout,check-scan-flush,fails,timed out,SIM_TIMEOUT=0.2)
	@$(call selftest,reset_unknown,check-reset,fails,s_axis_tready = x,CHECK_NETLIST=$(SELFTEST)/reset_unknown.v)
	@$(call selftest,reset_tlast_lingers,check-reset,passes,1 qualified bit-cycles unknown,CHECK_NETLIST=$(SELFTEST)/reset_tlast_lingers.v)
	@$(call selftest,reset_tlast_valid,check-reset,fails,m_axis_tlast.0. = x$(comma) m_axis_tvalid.0. = 1,CHECK_NETLIST=$(SELFTEST)/reset_tlast_valid.v)
	@$(call selftest,reset_tlast_stays,check-reset,fails,cycle 1 after reset: m_axis_tlast.0. = x,CHECK_NETLIST=$(SELFTEST)/reset_tlast_stays.v)
	@$(call selftest,loads_good,check-flop-loads,passes,at most 24 loads,CHECK_NETLIST=$(SELFTEST)/loads_good.v)
	@$(call selftest,loads_bad,check-flop-loads,fails,drive more than 24,CHECK_NETLIST=$(SELFTEST)/loads_bad.v)
	@$(call selftest,copies_good,check-copies,passes,within 24 loads,CHECK_NETLIST=$(SELFTEST)/loads_good.v COPY_REPORT=$(SELFTEST)/copies_good.rpt)
	@$(call selftest,copies_over,check-copies,fails,above 24,CHECK_NETLIST=$(SELFTEST)/loads_good.v COPY_REPORT=$(SELFTEST)/copies_over.rpt)
	@$(call selftest,copies_missing,check-copies,fails,not in the netlist,CHECK_NETLIST=$(SELFTEST)/loads_good.v COPY_REPORT=$(SELFTEST)/copies_missing.rpt)
	@$(call selftest,copies_closing,check-copies,fails,no closing count,CHECK_NETLIST=$(SELFTEST)/loads_good.v COPY_REPORT=$(SELFTEST)/copies_closing.rpt)
	@$(call selftest,copies_absent,check-copies,fails,no copy report,CHECK_NETLIST=$(SELFTEST)/loads_good.v COPY_REPORT=$(SELFTEST)/absent.rpt)
	@$(call selftest,ir_good,check-current-density,passes,at most 0.83,IR_DIR=$(SELFTEST)/ir_good SIGNOFF_DEF=$(SELFTEST)/strap.def)
	@$(call selftest,ir_over,check-current-density,fails,exceed their current limit,IR_DIR=$(SELFTEST)/ir_over SIGNOFF_DEF=$(SELFTEST)/strap.def)
	@$(call selftest,ir_header,check-current-density,fails,has the columns,IR_DIR=$(SELFTEST)/ir_header SIGNOFF_DEF=$(SELFTEST)/strap.def)
	@$(call selftest,ir_absent,check-current-density,fails,no current files,IR_DIR=$(SELFTEST)/absent SIGNOFF_DEF=$(SELFTEST)/strap.def)
	@$(call selftest,metal_good,check-top-metal2,passes,no shape,CHECK_GDS=$(SELFTEST)/metal_good.gds)
	@$(call selftest,metal_bad,check-top-metal2,fails,lie on TopMetal2,CHECK_GDS=$(SELFTEST)/metal_bad.gds)
	@$(call selftest,metal_absent,check-top-metal2,fails,cannot read,CHECK_GDS=$(SELFTEST)/absent.gds)
	@$(call selftest,views_good,check-views,passes,every port within its budget,$(call views_case,good,good))
	@$(call selftest,views_top_metal2,check-views,fails,lie on TopMetal2,$(call views_case,top_metal2,good))
	@$(call selftest,views_lef_port,check-views,fails,missing from the abstract,$(call views_case,lef_port,good))
	@$(call selftest,views_antenna,check-views,fails,no antenna gate,$(call views_case,antenna,good))
	@$(call selftest,views_lib_port,check-views,fails,lacks 1 of the netlist,$(call views_case,good,lib_port))
	@$(call selftest,views_budget,check-views,fails,exceed their port budget,$(call views_case,good,budget))
	@$(call selftest,views_absent,check-views,fails,cannot read,$(call views_case,good,absent))
	@if [ -s $(SELFTEST)/wrong ]; then echo "checks-selftest: unexpected results for $$(cat $(SELFTEST)/wrong | xargs)"; exit 1; fi
	@echo "checks-selftest: every check fails on its bad inputs and passes on its good ones"

# power of the routed layout by unit and class, on the activity and parasitics of a sign-off run
BREAKDOWN_RUN ?= $(SIGNOFF_OUT)/$(MACRO)
BREAKDOWN_ACTIVITY ?= $(BREAKDOWN_RUN)/activity/activity.tcl
BREAKDOWN_DIR ?= $(BUILD)/power_breakdown
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	rm -rf $(BREAKDOWN_DIR) && mkdir -p $(BREAKDOWN_DIR)
	SIGNOFF_RUN=$(abspath $(BREAKDOWN_RUN)) ACTIVITY=$(abspath $(BREAKDOWN_ACTIVITY)) BREAKDOWN_DIR=$(abspath $(BREAKDOWN_DIR)) \
		POWER_LIBS="$(POWER_LIBS)" openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl \
		> $(BREAKDOWN_DIR)/timer.log 2>&1 || { tail -n 5 $(BREAKDOWN_DIR)/timer.log; exit 1; }
	grep -q '^BREAKDOWN WRITTEN' $(BREAKDOWN_DIR)/timer.log
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_DIR)/instances.tsv --gates $(BREAKDOWN_DIR)/gates.tsv \
		--netlist $(BREAKDOWN_RUN)/layout/final.v --lef $(CELL_LEFS) --report $(BREAKDOWN_RUN)/report.json \
		--output $(BREAKDOWN_DIR)

# the same breakdown on the workload's activity with every toggle rate halved must miss power_mw
power-breakdown-selftest:
	mkdir -p $(BUILD)/power_breakdown_wrong
	python3 scripts/scale_activity.py --activity $(BREAKDOWN_ACTIVITY) --scale 0.5 \
		--output $(BUILD)/power_breakdown_wrong/activity.tcl
	! $(MAKE) --no-print-directory power-breakdown BREAKDOWN_ACTIVITY=$(BUILD)/power_breakdown_wrong/activity.tcl \
		BREAKDOWN_DIR=$(BUILD)/power_breakdown_wrong/run > $(BUILD)/power_breakdown_wrong/run.log 2>&1
	grep -q '^FAIL  the breakdown.s total differs from the sign-off.s power_mw' $(BUILD)/power_breakdown_wrong/run.log

# wire from the capture registers through the crossbar to each lane's stage 5, placed or routed
CROSSBAR_DEF ?= $(EXPORT_DIR)/placed.def
crossbar-stage5: $(CROSSBAR_DEF) $(FLOW_VARIABLES)
	mkdir -p $(EXPORT_DIR)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) WIRES_DEF=$(CROSSBAR_DEF) $(PNR_RUN) scripts/crossbar_stage5.tcl \
		| tee $(EXPORT_DIR)/crossbar_stage5_$(notdir $(basename $(CROSSBAR_DEF))).txt

# half-perimeter of each capture register's net to its first loads
crossbar-wires: $(CROSSBAR_DEF) $(FLOW_VARIABLES)
	mkdir -p $(EXPORT_DIR)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) WIRES_DEF=$(CROSSBAR_DEF) $(PNR_RUN) scripts/crossbar_wires.tcl \
		| tee $(EXPORT_DIR)/crossbar_wires_$(notdir $(basename $(CROSSBAR_DEF))).txt

.PHONY: crossbar-stage5 crossbar-wires
