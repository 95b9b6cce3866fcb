# kit models
PDK_ROOT ?= /opt/pdk
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODEL_DEFINES := FUNCTIONAL

# lane count of the benches: 2 for rebinner, 3 for rebinner3 on tests/cases_3_lanes
LANES ?= $(if $(filter rebinner3,$(MACRO)),3,2)
ifeq ($(LANES),2)
BENCH_DEFINES :=
SIM_DIR := build/sim
else
BENCH_DEFINES := BENCH_LANES=$(LANES)
SIM_DIR := build/sim_$(LANES)_lanes
endif

# sources and runs
SIM_RTL_FILES := $(sort $(wildcard rtl/*.v))
BENCH_FILES := tb/rebinner_tb.sv
LANE_BENCH_FILES := tb/lane_latency_tb.sv
BENCH_TOP := rebinner_tb
LANE_BENCH_TOP := lane_latency_tb

TESTS := workload full_rate tready_drop high_water remainders two_bands \
         edges reset parity out_of_step ring_limit band_rate
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 8.0
THREADS ?= 8

# build folders and tool options
VERILATOR_DIR := $(SIM_DIR)/verilator
RANDOM_VERILATOR_DIR := $(SIM_DIR)/verilator_random
LANE_VERILATOR_DIR := $(SIM_DIR)/verilator_lane
LOG_DIR := $(SIM_DIR)/logs
FILE_LIST := $(SIM_DIR)/rebinner_tb.f
LANE_FILE_LIST := $(SIM_DIR)/lane_latency_tb.f

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   $(addprefix +define+,$(MODEL_DEFINES) $(BENCH_DEFINES)) --build-jobs $(THREADS)
POPPY_FLAGS := --threads 1 --build-threads $(THREADS) $(addprefix +define+,$(MODEL_DEFINES) $(BENCH_DEFINES))

.PHONY: cases sim-verilator sim-verilator-build sim-poppy sim-poppy-all sim-probes \
        sim-random-start sim-random-start-verilator sim-random-start-poppy \
        sim-latency sim-latency-verilator sim-latency-poppy

cases:
	python3 model/make_cases.py

# verilator, as the sign-off runs it: one build, one run per test from the project root
$(VERILATOR_DIR)/$(BENCH_TOP): $(SIM_RTL_FILES) $(BENCH_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR) -o $(BENCH_TOP) \
	  $(BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

sim-verilator-build: $(VERILATOR_DIR)/$(BENCH_TOP)

sim-verilator: $(VERILATOR_DIR)/$(BENCH_TOP)
	mkdir -p $(LOG_DIR)
	@status=0; total_start=$$(date +%s.%N); \
	for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_DIR)/$(BENCH_TOP) +test=$$test +period_ns=$(PERIOD_NS) > $(LOG_DIR)/verilator_$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/verilator_$$test.log | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL no verdict"; \
	  printf '%-12s %6.2f s  %s\n' $$test $$seconds "$$result"; \
	  grep '^FIGURE' $(LOG_DIR)/verilator_$$test.log | sed 's/^/             /'; \
	  case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

# workload with probes inside the design, beside the cycle model; never part of the sign-off bench
PROBE_VERILATOR_DIR := $(SIM_DIR)/verilator_probes

$(PROBE_VERILATOR_DIR)/$(BENCH_TOP): $(SIM_RTL_FILES) $(BENCH_FILES)
	mkdir -p $(PROBE_VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) +define+BENCH_PROBES --top-module $(BENCH_TOP) --Mdir $(PROBE_VERILATOR_DIR) \
	  -o $(BENCH_TOP) $(BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

sim-probes: $(PROBE_VERILATOR_DIR)/$(BENCH_TOP)
	mkdir -p $(LOG_DIR)
	$(PROBE_VERILATOR_DIR)/$(BENCH_TOP) +test=workload +period_ns=$(PERIOD_NS) > $(LOG_DIR)/probes_workload.log 2>&1; \
	  grep -E '^(workload|input|probe|FIGURE|BENCH)' $(LOG_DIR)/probes_workload.log
	@grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/probes_workload.log | tail -1 | grep -q '^BENCH PASS$$'
	python3 model/cycle_model.py --lanes $(LANES) --bands 3 --per-band | tee $(LOG_DIR)/probes_model.log

# poppy, four states
$(FILE_LIST): $(SIM_RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) > $@

sim-poppy: $(FILE_LIST)
	mkdir -p $(LOG_DIR)
	poppy sim -f $(FILE_LIST) --top $(BENCH_TOP) --seed $(SEED) $(POPPY_FLAGS) \
	  +test=$(TEST) +period_ns=$(PERIOD_NS) 2>&1 | tee $(LOG_DIR)/poppy_$(TEST).log
	@tail -1 $(LOG_DIR)/poppy_$(TEST).log | grep -q '^BENCH PASS$$'

sim-poppy-all: $(FILE_LIST)
	mkdir -p $(LOG_DIR)
	@status=0; \
	for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(FILE_LIST) --top $(BENCH_TOP) --seed $(SEED) $(POPPY_FLAGS) \
	    +test=$$test +period_ns=$(PERIOD_NS) > $(LOG_DIR)/poppy_$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/poppy_$$test.log | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL no verdict"; \
	  printf '%-12s %6.2f s  %s\n' $$test $$seconds "$$result"; \
	  case "$$result" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# every flop and memory of the design starts from random values, the bench stays four-state
sim-random-start-poppy: $(FILE_LIST)
	mkdir -p $(LOG_DIR)
	poppy sim -f $(FILE_LIST) --top $(BENCH_TOP) --seed $(SEED) $(POPPY_FLAGS) \
	  --two-state=random:$(SEED) --two-state-module rebinner \
	  +test=reset +period_ns=$(PERIOD_NS) 2>&1 | tee $(LOG_DIR)/poppy_random_start_$(SEED).log
	@tail -1 $(LOG_DIR)/poppy_random_start_$(SEED).log | grep -q '^BENCH PASS$$'

# every variable without an initial value starts random, the design's among them
$(RANDOM_VERILATOR_DIR)/$(BENCH_TOP): $(SIM_RTL_FILES) $(BENCH_FILES)
	mkdir -p $(RANDOM_VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --Mdir $(RANDOM_VERILATOR_DIR) -o $(BENCH_TOP) $(BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

sim-random-start-verilator: $(RANDOM_VERILATOR_DIR)/$(BENCH_TOP)
	mkdir -p $(LOG_DIR)
	$(RANDOM_VERILATOR_DIR)/$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  +test=reset +period_ns=$(PERIOD_NS) 2>&1 | tee $(LOG_DIR)/verilator_random_start_$(SEED).log
	@grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/verilator_random_start_$(SEED).log | tail -1 | grep -q '^BENCH PASS$$'

sim-random-start: sim-random-start-poppy sim-random-start-verilator

# lane latency
$(LANE_VERILATOR_DIR)/$(LANE_BENCH_TOP): $(SIM_RTL_FILES) $(LANE_BENCH_FILES)
	mkdir -p $(LANE_VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(LANE_BENCH_TOP) --Mdir $(LANE_VERILATOR_DIR) -o $(LANE_BENCH_TOP) \
	  $(LANE_BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

$(LANE_FILE_LIST): $(SIM_RTL_FILES) $(LANE_BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(LANE_BENCH_FILES) $(SIM_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) > $@

sim-latency-verilator: $(LANE_VERILATOR_DIR)/$(LANE_BENCH_TOP)
	mkdir -p $(LOG_DIR)
	$(LANE_VERILATOR_DIR)/$(LANE_BENCH_TOP) +period_ns=$(PERIOD_NS) 2>&1 | tee $(LOG_DIR)/verilator_latency.log
	@grep -E '^BENCH (PASS|FAIL)' $(LOG_DIR)/verilator_latency.log | tail -1 | grep -q '^BENCH PASS$$'

sim-latency-poppy: $(LANE_FILE_LIST)
	mkdir -p $(LOG_DIR)
	poppy sim -f $(LANE_FILE_LIST) --top $(LANE_BENCH_TOP) --seed $(SEED) $(POPPY_FLAGS) \
	  +period_ns=$(PERIOD_NS) 2>&1 | tee $(LOG_DIR)/poppy_latency.log
	@tail -1 $(LOG_DIR)/poppy_latency.log | grep -q '^BENCH PASS$$'

sim-latency: sim-latency-verilator sim-latency-poppy
