# ECO 1 of rebinner3: the patches of eco/eco1 applied to a copy of the release 1.4 sources, the copy
# synthesized by the unchanged script, and the change made by script on the routed layout of release 1.4
ECO1 = rebinner3_eco1
ECO1_BUILD = build/$(ECO1)
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES = $(wildcard rtl/*.v) $(wildcard model/*.py) $(wildcard tb/*.sv)

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SRC)/applied

$(ECO1_BUILD)/source.sha: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $(ECO1_SOURCES),$(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_BUILD)/source.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/make_cases.py --lanes 3 --output $(ECO1_SRC)/tests/cases_3_lanes > $(ECO1_SRC)/cases.log
	touch $@

eco1-synth: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory synth MACRO=rebinner3 BUILD=$(ECO1_BUILD) RTL_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.v))"

# The change on the routed layout of release 1.4, which make builds from release 1.4's own scripts.
ECO1_BASE = build/rebinner3
ECO1_START = $(ECO1_BASE)/flow/results/ihp-sg13g2/rebinner3/base/final.def
ECO1_LAYOUT = $(ECO1_BUILD)/flow
ECO1_RESULTS = $(ECO1_LAYOUT)/results/ihp-sg13g2/rebinner3/base
ECO1_WORK = $(ECO1_LAYOUT)/eco
ECO1_EXPORT = $(ECO1_BUILD)/rebinner3
ECO1_VARIABLES = $(ECO1_LAYOUT)/settings.tcl
ECO1_INPUTS = flow/eco1_connect.tcl flow/eco1_route.tcl flow/eco1_finish.tcl flow/fastroute.tcl flow/spare_cells.tcl \
              scripts/splice_nets.py flow/eco1.mk
ECO1_ORFS = $(MAKE) --no-print-directory -C $(ECO1_LAYOUT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            MACRO=rebinner3 WORK_HOME=$(abspath $(ECO1_LAYOUT)) NUM_CORES=$(THREADS) \
            SYNTH_NETLIST_FILES=$(abspath $(ECO1_BUILD))/synth/rebinner3.v $(PNR_VARIABLES)

.PHONY: eco1 eco1-base eco1-timing
eco1: $(ECO1_EXPORT)/routed.def $(ECO1_EXPORT)/routed.v $(ECO1_LAYOUT)/gds.done

eco1-base:
	$(MAKE) --no-print-directory layout $(ECO1_BASE)/flow/settings.tcl MACRO=rebinner3

$(ECO1_LAYOUT)/eco.sha: eco1-base FORCE
	$(call stamp,$@,$(ECO1_START) $(ECO1_BASE)/flow/settings.tcl $(ECO1_INPUTS),)

# Connect the spares, route the touched nets alone with every other net held, splice their wiring in.
$(ECO1_LAYOUT)/eco.done: $(ECO1_LAYOUT)/eco.sha
	rm -rf $(ECO1_WORK) $(ECO1_RESULTS) $(ECO1_LAYOUT)/gds.done
	mkdir -p $(ECO1_WORK) $(ECO1_RESULTS)
	sha256sum $(ECO1_START) | tee $(ECO1_WORK)/start.sha256
	cp $(ECO1_BASE)/flow/settings.tcl $(ECO1_VARIABLES)
	FLOW_VARIABLES=$(ECO1_VARIABLES) ECO_START_DEF=$(ECO1_START) ECO_NETS=$(ECO1_WORK)/nets.txt \
		ECO_SPARES=$(ECO1_WORK)/spares.txt ECO_EDIT_DEF=$(ECO1_WORK)/edit.def \
		$(PNR_RUN) flow/eco1_connect.tcl > $(ECO1_WORK)/connect.log 2>&1 || { tail -20 $(ECO1_WORK)/connect.log; exit 1; }
	FLOW_VARIABLES=$(ECO1_VARIABLES) ECO_EDIT_DEF=$(ECO1_WORK)/edit.def ECO_NETS=$(ECO1_WORK)/nets.txt \
		ECO_SCRATCH_DRC=$(ECO1_WORK)/scratch_drc.rpt ECO_SCRATCH_DEF=$(ECO1_WORK)/scratch.def \
		$(PNR_RUN) flow/eco1_route.tcl > $(ECO1_WORK)/route.log 2>&1 || { tail -20 $(ECO1_WORK)/route.log; exit 1; }
	grep -E '^held |Number of violations' $(ECO1_WORK)/route.log | tail -2
	test -f $(ECO1_WORK)/scratch_drc.rpt && test ! -s $(ECO1_WORK)/scratch_drc.rpt
	python3 scripts/splice_nets.py --layout $(ECO1_WORK)/edit.def --routed $(ECO1_WORK)/scratch.def \
		--nets $(ECO1_WORK)/nets.txt --start $(ECO1_START) --layers $(ECO1_WORK)/layers.txt --output $(ECO1_WORK)/spliced.def
	FLOW_VARIABLES=$(ECO1_VARIABLES) ECO_SPLICED_DEF=$(ECO1_WORK)/spliced.def ECO_START_DEF=$(ECO1_START) \
		ECO_NETS=$(ECO1_WORK)/nets.txt ECO_RESULTS=$(ECO1_RESULTS) \
		$(PNR_RUN) flow/eco1_finish.tcl > $(ECO1_WORK)/finish.log 2>&1 || { tail -20 $(ECO1_WORK)/finish.log; exit 1; }
	cat $(ECO1_WORK)/layers.txt
	cat $(ECO1_WORK)/spares.txt
	touch $@

# GDS merged with the cells' and the SRAMs' layouts, as for the base
$(ECO1_LAYOUT)/gds.done: $(ECO1_LAYOUT)/eco.done
	mkdir -p $(subst /results/,/logs/,$(ECO1_RESULTS)) $(subst /results/,/reports/,$(ECO1_RESULTS))
	$(ECO1_ORFS) do-gds
	touch $@

$(ECO1_EXPORT)/routed.def: $(ECO1_LAYOUT)/eco.done
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_EXPORT)/routed.v: $(ECO1_LAYOUT)/eco.done
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.v $@

# extraction and final timing at each corner and mode, as for the base
ECO1_PARASITICS = $(ECO1_EXPORT)/parasitics
ECO1_TIMING = $(ECO1_EXPORT)/timing
$(ECO1_PARASITICS)/slow.spef: $(ECO1_EXPORT)/routed.def flow/extract.tcl
	mkdir -p $(@D)
	FLOW_VARIABLES=$(ECO1_VARIABLES) EXTRACT_DEF=$< EXTRACT_OUT=$(@D) \
		openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -20 $(@D)/extract.log; exit 1; }

$(ECO1_PARASITICS)/fast.spef: $(ECO1_PARASITICS)/slow.spef

eco1-timing: $(addprefix $(ECO1_TIMING)/,$(addsuffix /setup.tsv,$(TIMING_RUNS)))
	@$(foreach run,$(TIMING_RUNS),printf '%-11s setup %8s  hold %8s\n' $(run) \
		$$(head -1 $(ECO1_TIMING)/$(run)/setup.tsv | cut -f1) $$(head -1 $(ECO1_TIMING)/$(run)/hold.tsv | cut -f1);)

$(ECO1_TIMING)/%/setup.tsv: $(ECO1_PARASITICS)/slow.spef $(ECO1_EXPORT)/routed.def flow/final_timing.tcl \
                            constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLOW_VARIABLES=$(ECO1_VARIABLES) TIMING_LAYOUT=$(ECO1_EXPORT)/routed.def TIMING_SPEF=$(ECO1_PARASITICS)/$$corner.spef \
		TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_SDC=constraints/$$mode.sdc TIMING_OUT=$(@D) \
		$(PNR_RUN) flow/final_timing.tcl > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# ECO 1's bench and cases on release 1.4's RTL, which takes every configuration beat as its own. Each run with
# a foreign beat must fail on a lane's data, while workload and band_rate, which have none, still pass.
ECO1_BAD_INPUT = $(ECO1_BUILD)/bad_input
ECO1_FOREIGN_RUNS = full_rate tready_drop high_water remainders two_bands edges reset parity out_of_step ring_limit
ECO1_CLEAN_RUNS = workload band_rate

.PHONY: eco1-bad-input eco1-bad-input-run
eco1-bad-input: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory eco1-bad-input-run

# the run alone, on a copy made before, so that it can go beside other steps that read the copy
eco1-bad-input-run:
	rm -rf $(ECO1_BAD_INPUT)
	python3 scripts/eco1_bad_input.py --config signoff/$(ECO1).toml --source $(ECO1_SRC) --output $(ECO1_BAD_INPUT)
	signoff run $(ECO1_BAD_INPUT)/$(ECO1).toml --only lock,design,bench --out $(ECO1_BAD_INPUT)/signoff -v \
		> $(ECO1_BAD_INPUT)/signoff.log 2>&1; test $$? -eq 1
	grep -E '^(PASS|FAIL) |^ *fail ' $(ECO1_BAD_INPUT)/signoff.log
	grep -q '^PASS  lock' $(ECO1_BAD_INPUT)/signoff.log
	grep -q '^PASS  design' $(ECO1_BAD_INPUT)/signoff.log
	for run in $(ECO1_FOREIGN_RUNS); do \
		grep -q "^ *fail run/test=$$run: .*lane [0-9]* beat [0-9]* in cycle [0-9]*: expected" $(ECO1_BAD_INPUT)/signoff.log \
			|| { echo "eco1-bad-input: $$run did not fail on a lane's data"; exit 1; }; \
	done
	for run in $(ECO1_CLEAN_RUNS); do \
		grep -q "^ *pass run/test=$$run: BENCH PASS" $(ECO1_BAD_INPUT)/signoff.log \
			|| { echo "eco1-bad-input: $$run did not pass"; exit 1; }; \
	done

# hand-off views of ECO 1 under its own names, by the base's view scripts, and its spare list with the
# taken spares marked
ECO1_VIEWS = $(ECO1_BUILD)/views
ECO1_VIEW_WORK = $(ECO1_EXPORT)/views
ECO1_VIEW_HEADER = generated by make eco1-views (flow/eco1.mk) from the routed layout of ECO 1
ECO1_DATABASE = $(ECO1_RESULTS)/6_final.odb
ECO1_VIEW_FILES = $(addprefix $(ECO1_VIEWS)/$(ECO1),.gds .lef .v _func.sdc _shift.sdc _slow.spef _fast.spef _spares.txt) \
                  $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(ECO1)_$(corner).lib)

.PHONY: eco1-views
eco1-views: $(ECO1_VIEW_FILES)
	@$(MAKE) --no-print-directory check-views CHECK_VIEW_NETLIST=$(ECO1_VIEWS)/$(ECO1).v CHECK_VIEW_LEF=$(ECO1_VIEWS)/$(ECO1).lef \
		CHECK_VIEW_GDS=$(ECO1_VIEWS)/$(ECO1).gds \
		CHECK_VIEW_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(ECO1)_$(corner).lib)"

$(ECO1_VIEWS)/$(ECO1).gds: $(ECO1_LAYOUT)/gds.done
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.gds $@

$(ECO1_VIEW_WORK)/rebinner3.lef $(ECO1_VIEW_WORK)/rebinner3.v &: $(ECO1_LAYOUT)/eco.done flow/layout_views.tcl
	mkdir -p $(ECO1_VIEW_WORK)
	VIEW_DATABASE=$(ECO1_DATABASE) VIEW_LEF=$(ECO1_VIEW_WORK)/rebinner3.lef VIEW_NETLIST=$(ECO1_VIEW_WORK)/rebinner3.v \
		$(PNR_RUN) flow/layout_views.tcl > $(ECO1_VIEW_WORK)/layout_views.log 2>&1 \
		|| { tail -20 $(ECO1_VIEW_WORK)/layout_views.log; exit 1; }

$(ECO1_VIEWS)/$(ECO1).lef: $(ECO1_VIEW_WORK)/rebinner3.lef
	mkdir -p $(@D)
	{ echo '# $(ECO1_VIEW_HEADER)'; sed -e '/^# generated-by/d' -e '/^ *ORIGIN /d' \
		-e 's/^\( *\)CLASS BLOCK ;$$/&\n\1ORIGIN 0 0 ;/' $<; } > $@

$(ECO1_VIEWS)/$(ECO1).v: $(ECO1_VIEW_WORK)/rebinner3.v
	mkdir -p $(@D)
	{ echo '// $(ECO1_VIEW_HEADER)'; sed '/^\/\/ generated-by/d' $<; } > $@

$(ECO1_VIEW_WORK)/model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@

# one session a corner, so that no model takes another corner's delays
$(ECO1_VIEWS)/$(ECO1)_%.lib: $(ECO1_VIEW_WORK)/model.sdc $(ECO1_PARASITICS)/slow.spef $(ECO1_LAYOUT)/eco.done \
                             flow/timing_model.tcl
	mkdir -p $(@D)
	FLOW_VARIABLES=$(ECO1_VARIABLES) VIEW_DATABASE=$(ECO1_DATABASE) VIEW_CORNER=$(call corner_role,$*) \
		VIEW_SDC=$< VIEW_SPEF=$(ECO1_PARASITICS)/$(call corner_role,$*).spef VIEW_LIBRARY=$(ECO1)_$* VIEW_CELL=rebinner3 \
		VIEW_LIBERTY=$(ECO1_VIEW_WORK)/$(ECO1)_$*.lib $(PNR_RUN) flow/timing_model.tcl > $(ECO1_VIEW_WORK)/model_$*.log 2>&1 \
		|| { tail -20 $(ECO1_VIEW_WORK)/model_$*.log; exit 1; }
	grep -E '^(wns|worst slack|timing model)' $(ECO1_VIEW_WORK)/model_$*.log
	{ echo '/* $(ECO1_VIEW_HEADER) */'; sed '/^\/\* generated-by/d' $(ECO1_VIEW_WORK)/$(ECO1)_$*.lib; } > $@

$(ECO1_VIEWS)/$(ECO1)_slow.spef: $(ECO1_PARASITICS)/slow.spef
$(ECO1_VIEWS)/$(ECO1)_fast.spef: $(ECO1_PARASITICS)/fast.spef
$(ECO1_VIEWS)/$(ECO1)_slow.spef $(ECO1_VIEWS)/$(ECO1)_fast.spef:
	mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/$(ECO1)_%.sdc: constraints/%.sdc $(ECO1_PARASITICS)/slow.spef $(ECO1_LAYOUT)/eco.done flow/mode_sdc.tcl
	mkdir -p $(@D) $(ECO1_VIEW_WORK)
	FLOW_VARIABLES=$(ECO1_VARIABLES) VIEW_DATABASE=$(ECO1_DATABASE) VIEW_SPEF=$(ECO1_PARASITICS)/slow.spef VIEW_MODE_SDC=$< \
		VIEW_OUTPUT_SDC=$(ECO1_VIEW_WORK)/$(ECO1)_$*.sdc $(PNR_RUN) flow/mode_sdc.tcl > $(ECO1_VIEW_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(ECO1_VIEW_WORK)/sdc_$*.log; exit 1; }
	{ echo '# $(ECO1_VIEW_HEADER)'; sed '/^# generated-by/d' $(ECO1_VIEW_WORK)/$(ECO1)_$*.sdc; } > $@

$(ECO1_VIEWS)/$(ECO1)_spares.txt: $(ECO1_EXPORT)/routed.def scripts/spare_list.tcl flow/spare_cells.tcl
	mkdir -p $(@D)
	FLOW_VARIABLES=$(ECO1_VARIABLES) SPARE_DEF=$< SPARE_LIST=$@ $(PNR_RUN) scripts/spare_list.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }
	tail -1 $(@:.txt=.log)

# worst setup and hold through the touched nets, each mode and corner
.PHONY: eco1-paths
eco1-paths: $(ECO1_PARASITICS)/slow.spef $(ECO1_EXPORT)/routed.def flow/eco1_paths.tcl
	mkdir -p $(ECO1_EXPORT)/paths
	set -e; for run in $(TIMING_RUNS); do mode=$${run%_*}; corner=$${run#*_}; \
		FLOW_VARIABLES=$(ECO1_VARIABLES) TIMING_LAYOUT=$(ECO1_EXPORT)/routed.def TIMING_SPEF=$(ECO1_PARASITICS)/$$corner.spef \
			TIMING_CORNER=$$corner TIMING_SDC=constraints/$$mode.sdc ECO_NETS=$(ECO1_WORK)/nets.txt \
			$(PNR_RUN) flow/eco1_paths.tcl > $(ECO1_EXPORT)/paths/$$run.txt 2>&1; \
		grep '^path ' $(ECO1_EXPORT)/paths/$$run.txt | sed "s/^path /$$run /" | cut -f1,2,5; done

# the project's own checks of ECO 1, as for the base: its netlist, layout, drop analysis and timing
ECO1_STEPS = eco1-check-scan-flush eco1-check-reset eco1-check-flop-loads eco1-check-copies eco1-check-current-density \
             eco1-check-top-metal2 eco1-stage-slack eco1-clock-skew eco1-sram-timing eco1-route-gate
ECO1_SIGNOFF_OUT = $(ECO1_BUILD)/signoff/$(ECO1)
ECO1_CHECK_VARIABLES = CHECK_DIR=$(ECO1_BUILD)/checks CHECK_NETLIST=$(ECO1_EXPORT)/routed.v \
                       COPY_REPORT=$(ECO1_BASE)/flow/reports/ihp-sg13g2/rebinner3/base/3_copies.rpt \
                       SIGNOFF_DEF=$(ECO1_RESULTS)/6_final.def CHECK_GDS=$(ECO1_RESULTS)/6_final.gds IR_DIR=$(ECO1_SIGNOFF_OUT)/ir

.PHONY: eco1-bench-run eco1-bad-input-run eco1-signoff eco1-checks eco1-stage-slack eco1-clock-skew eco1-sram-timing eco1-route-gate eco1-bench
eco1-signoff: eco1-synth eco1 eco1-views
	signoff run signoff/$(ECO1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

eco1-checks:
	CHECK_LOG_DIR=$(ECO1_BUILD)/check bash scripts/run_steps.sh $(ECO1_STEPS)

# the base's checks of the netlist, layout and drop analysis, on ECO 1's files
eco1-check-%:
	$(MAKE) --no-print-directory check-$* $(ECO1_CHECK_VARIABLES)

eco1-bench: eco1-source
	$(MAKE) --no-print-directory eco1-bench-run

eco1-bench-run:
	signoff run signoff/$(ECO1).toml --only lock,design,bench --out $(ECO1_BUILD)/signoff/bench

eco1-stage-slack: $(ECO1_EXPORT)/routed.def $(ECO1_PARASITICS)/slow.spef
	set -o pipefail; FLOW_VARIABLES=$(ECO1_VARIABLES) STAGE_DEF=$(ECO1_EXPORT)/routed.def STAGE_SPEF=$(ECO1_PARASITICS)/slow.spef \
		$(PNR_RUN) scripts/stage_slack.tcl | tee $(ECO1_EXPORT)/routed_slack.txt

eco1-clock-skew: $(ECO1_EXPORT)/routed.def $(ECO1_PARASITICS)/slow.spef
	$(foreach corner,$(TIMING_CORNERS),FLOW_VARIABLES=$(ECO1_VARIABLES) SKEW_DEF=$< SKEW_CORNER=$(corner) \
		SKEW_SPEF=$(ECO1_PARASITICS)/$(corner).spef \
		$(PNR_RUN) scripts/clock_skew.tcl > $(ECO1_EXPORT)/clock_skew_$(corner).txt &&) true
	grep -h -A3 '^clock insertion' $(addprefix $(ECO1_EXPORT)/clock_skew_,$(addsuffix .txt,$(TIMING_CORNERS)))

eco1-sram-timing: $(ECO1_EXPORT)/routed.def $(ECO1_PARASITICS)/slow.spef
	$(foreach corner,$(TIMING_CORNERS),FLOW_VARIABLES=$(ECO1_VARIABLES) SRAM_DEF=$< SRAM_CORNER=$(corner) \
		SRAM_SPEF=$(ECO1_PARASITICS)/$(corner).spef \
		$(PNR_RUN) scripts/sram_timing.tcl > $(ECO1_EXPORT)/sram_timing_$(corner).txt &&) true

# The layout holds the wiring of release 1.4's detailed routes (the first, and the post-route repair's
# when it routed again) and that of ECO 1's scratch route.
ECO1_BASE_REPORTS = $(ECO1_BASE)/flow/reports/ihp-sg13g2/rebinner3/base
ECO1_BASE_LOGS = $(ECO1_BASE)/flow/logs/ihp-sg13g2/rebinner3/base
ECO1_ROUTE_GATE_ROUTES = --route "release 1.4's first detailed route" $(ECO1_BASE_REPORTS)/5_route_drc.rpt \
                         $(ECO1_BASE_LOGS)/5_2_route.json --repair "release 1.4's post-route repair" $(ECO1_BASE_LOGS)/5_4_eco.log \
                         $(ECO1_BASE_REPORTS)/5_eco_drc.rpt \
                         --route "ECO 1's scratch route" $(ECO1_WORK)/scratch_drc.rpt $(ECO1_WORK)/route.log
eco1-route-gate: $(ECO1_PARASITICS)/slow.spef
	$(MAKE) --no-print-directory -j 4 eco1-timing
	python3 scripts/route_gate.py $(ECO1_ROUTE_GATE_ROUTES) --timing $(addprefix $(ECO1_TIMING)/,$(TIMING_RUNS)) \
		--pending signoff/pending

# the netlist difference against release 1.4, cell by cell and pin by pin
.PHONY: eco1-netlist-diff
eco1-netlist-diff: $(ECO1_EXPORT)/routed.v
	python3 scripts/netlist_diff.py --before $(ECO1_BASE)/rebinner3/routed.v --after $< --lef $(CELL_LEFS) \
		| tee $(ECO1_EXPORT)/netlist_diff.txt
