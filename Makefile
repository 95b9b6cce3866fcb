SHELL := /bin/bash

# macro to build: rebinner (two lanes) or its derivative rebinner3 (three lanes), each in its own build folder
MACROS = rebinner rebinner3
MACRO ?= rebinner
ifeq ($(MACRO),rebinner)
BUILD ?= build
else
BUILD ?= build/$(MACRO)
endif
THREADS ?= 8

include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include tools/sim.mk
include checks.mk

SIGNOFF_CONFIG = signoff/$(MACRO).toml
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

.PHONY: all test check check-macro ci model outline region-fill lane-distance bench mutants formal formal-selftest rate-stall early slack-gate route-gate route-gate-selftest power-sources signoff \
        signoff-macro clean

# continuous integration, for each macro: the bench with coverage and mutants beside the flow, the placed
# layout's checks, then routing with its gate; once, the vectors, ECO 1's bench and bad-input run, the
# own checks' and the routing gate's self-tests, the proofs, and ECO 1 with its routing gate.
# The routed netlist's equivalence with the RTL (make equiv-route) ran past 27 minutes on the netlists of
# release 1.3, so it stays out, and the sign-off's equiv and rtl checks hold each release's netlist.
CHECK_STEPS = +mutants sim-latency place early check-floorplan check-floorplan-selftest slack-gate route-gate
# ECO 1's copy is made first, and its bench and the bad-input run of its cases on release 1.4's RTL go
# beside the self-tests. The proofs run beside the macros' steps, as all but two of them end within two
# minutes and those two take one core each for about six more.
CHECK_ONCE = eco1-source cases-check route-gate-selftest +eco1-bench-run +eco1-bad-input-run checks-selftest
# ECO 1 on the routed base that check-macro built: the change and its routing gate on the final timing
CHECK_ECO1 = eco1-route-gate

all: place

# models and vectors
model:
	python3 model/cycle_model.py --lanes 3
	python3 model/cycle_model.py --lanes 2
	python3 model/cycle_model.py --lanes 3 --bands 4
	python3 model/cycle_model.py --lanes 3 --four-reads

# The outline of each macro, solved from its synthesized netlist with the spare clusters counted. It was
# solved once for release 1.4 and stands as figures in flow/$(MACRO).mk; this target shows the derivation.
SPARE_CLUSTER = 2xsg13g2_nand2_1 2xsg13g2_nor2_1 2xsg13g2_inv_1 1xsg13g2_and2_1 1xsg13g2_or2_1 1xsg13g2_xor2_1 \
                1xsg13g2_mux2_1 1xsg13g2_a21oi_1 1xsg13g2_buf_8 2xsg13g2_dlygate4sd3_1 1xsg13g2_slgcp_1 \
                1xsg13g2_sdfrbpq_1 4xsg13g2_tielo 1xsg13g2_tiehi
outline: $(SYNTH_DIR)/$(MACRO).v
	python3 scripts/outline.py --netlist $< --lef $(CELL_LEFS) --channel 150 --halo 10 --cluster $(SPARE_CLUSTER)

# placed fill of each zone around the SRAM columns and of each unit region, and each lane's distance
# to each bank, on the placed layout or another (FILL_DEF)
FILL_DEF ?= $(EXPORT_DIR)/placed.def
region-fill: $(FILL_DEF) $(FLOW_VARIABLES)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) FILL_DEF=$(FILL_DEF) $(PNR_RUN) scripts/region_fill.tcl \
		| sed -n '/^zone /,$$p' | tee $(EXPORT_DIR)/region_fill_$(notdir $(basename $(FILL_DEF))).txt

lane-distance: $(FILL_DEF) $(FLOW_VARIABLES)
	set -o pipefail; FLOW_VARIABLES=$(FLOW_VARIABLES) FILL_DEF=$(FILL_DEF) $(PNR_RUN) scripts/lane_distance.tcl \
		| sed -n '/^lane /,$$p' | tee $(EXPORT_DIR)/lane_distance_$(notdir $(basename $(FILL_DEF))).txt

cases-check:
	rm -rf $(BUILD)/cases $(BUILD)/cases_3_lanes
	python3 model/make_cases.py --output $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases
	python3 model/make_cases.py --lanes 3 --output $(BUILD)/cases_3_lanes
	diff -r tests/cases_3_lanes $(BUILD)/cases_3_lanes

# Proofs behind the equivalent mutants of the specification, proofs that the writer and the lane's
# gated modules keep the ports of release 1.2, and the proofs that ECO 1's input stage keeps those of
# release 1.4 on beats of select 0x00, and on beats of any select keeps every port but the configuration
# write, which needs select 0x00, as FILE:TASK. They run side by side, one solver each, because the
# writer's two proofs take about ten minutes apiece. ECO 1's proofs read the patched copy, so the copy
# is made first.
FORMAL_DIR = $(abspath $(BUILD))/formal
FORMAL_PROOFS = write_buffer_fill:proof generator_finish:proof ready_flag:proof output_queue_gates:proof \
                ray_queue_gates:proof lane_view_gates:proof lane_view_gates:proof_3_lanes lane_gates:proof \
                lane_gates:proof_3_lanes writer_release:proof writer_release:three_lanes select_input:proof \
                select_input:any_select
# the deliberately wrong property or copy of each proof, which must fail
FORMAL_SELFTESTS = write_buffer_fill:reversed generator_finish:reach ready_flag:every_pop output_queue_gates:delayed \
                   ray_queue_gates:changed lane_view_gates:changed lane_gates:changed writer_release:high_mark \
                   select_input:foreign select_input:gated_take

formal formal-selftest: eco1-source
	mkdir -p $(FORMAL_DIR)
	@cd formal && for run in $(if $(filter formal,$@),$(FORMAL_PROOFS),$(FORMAL_SELFTESTS)); do \
	  timeout 2400 sby -f --prefix $(FORMAL_DIR)/$${run/:/_} $${run%%:*}.sby $${run##*:} > $(FORMAL_DIR)/$${run/:/_}.log 2>&1 & \
	done; wait; status=0; \
	for run in $(if $(filter formal,$@),$(FORMAL_PROOFS),$(FORMAL_SELFTESTS)); do \
	  result=$$(grep -o 'DONE (.*' $(FORMAL_DIR)/$${run/:/_}.log | tail -1); \
	  printf '%-36s %s\n' $$run "$${result:-no result}"; \
	  case "$$result" in "DONE ($(if $(filter formal,$@),PASS,FAIL), rc=0)") ;; *) status=1 ;; esac; \
	done; exit $$status

# bench on the RTL, as the sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/mutants

# the rate figures on a block that falls behind: the workload with the input port shut at the last band
# switch, on a configuration in the build folder; its goals must fail
STALL_CYCLES ?= 64
STALL_DIR = $(BUILD)/rate_stall
rate-stall:
	mkdir -p $(STALL_DIR)
	python3 scripts/stall_config.py --config $(SIGNOFF_CONFIG) --cycles $(STALL_CYCLES) \
		--output $(STALL_DIR)
	signoff run $(STALL_DIR)/$(MACRO).toml --only lock,design,bench,goals --out $(STALL_DIR)/signoff -v \
		> $(STALL_DIR)/signoff.log 2>&1; tail -n 20 $(STALL_DIR)/signoff.log
	grep -q '^ *fail bench_cycles_per_view: ' $(STALL_DIR)/signoff.log
	grep -q '^ *fail bench_input_cycles_held: ' $(STALL_DIR)/signoff.log

# constraints and taps on the placed layout
early: $(EXPORT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(EXPORT_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# negative placed slack must be listed in signoff/pending
slack-gate: stage-slack
	python3 scripts/slack_gate.py --report $(EXPORT_DIR)/placed_slack.txt --pending signoff/pending --key placed_setup_slack_$(MACRO)

# router DRC violations of every detailed route that the final database holds, and negative routed slack,
# must be listed in signoff/pending: the first route and, when the post-route repair routed again, its route
ROUTE_GATE_ROUTES = --route "first detailed route" $(REPORTS)/5_route_drc.rpt $(LOGS)/5_2_route.json \
                    --repair "post-route repair" $(LOGS)/5_4_eco.log $(REPORTS)/5_eco_drc.rpt
route-gate: layout final-timing
	python3 scripts/route_gate.py $(ROUTE_GATE_ROUTES) --timing $(addprefix $(FINAL_TIMING)/,$(TIMING_RUNS)) \
		--pending signoff/pending

# the gate on small written inputs: a repair's route with one violation, a missing, stale, cut or unparsed
# report, a repair log that says neither outcome, a violation in the first or a later route must fail
route-gate-selftest:
	python3 scripts/route_gate_selftest.py --output $(BUILD)/route_gate_selftest

# supply feed points for the drop analysis, from the routed layout
power-sources: layout
	python3 scripts/power_sources.py --def $(RESULTS)/final.def --output signoff/power_sources_$(MACRO).toml

# whole sign-off, outside CI: the layout from a clean checkout, the sign-off command, then the project's
# own checks of the routed netlist, layout and drop analysis
SIGNOFF_STEPS = check-scan-flush check-reset check-flop-loads check-copies check-current-density check-top-metal2 \
                check-floorplan routed-stage-slack clock-skew sram-timing route-gate
signoff:
	status=0; for macro in $(MACROS); do $(MAKE) --no-print-directory signoff-macro MACRO=$$macro || status=1; done; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

signoff-macro: layout views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(MACRO); status=$$?; \
	CHECK_NETLIST=$(EXPORT_DIR)/routed.v CHECK_LOG_DIR=$(BUILD)/check bash scripts/run_steps.sh $(SIGNOFF_STEPS) || status=1; \
	exit $$status

check:
	status=0; bash scripts/run_steps.sh $(CHECK_ONCE) || status=1; \
	mkdir -p $(BUILD)/check; CHECK_LOG_DIR=$(BUILD)/check bash scripts/run_steps.sh formal > $(BUILD)/check/proofs.txt 2>&1 & proofs=$$!; \
	for macro in $(MACROS); do $(MAKE) --no-print-directory check-macro MACRO=$$macro || status=1; done; \
	CHECK_LOG_DIR=$(ECO1_BUILD)/check bash scripts/run_steps.sh $(CHECK_ECO1) || status=1; \
	wait $$proofs || status=1; cat $(BUILD)/check/proofs.txt; \
	exit $$status

check-macro:
	CHECK_LOG_DIR=$(BUILD)/check bash scripts/run_steps.sh $(CHECK_STEPS)

test: check

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
