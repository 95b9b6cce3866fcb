# netlist simulations of the project's checks, four states, with the kit's cell models
CHECK_THREADS ?= 4
SIM_TIMEOUT ?= 900
CHECK_SIM = timeout $(SIM_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
            -nospecify $(addprefix +define+,$(MODEL_DEFINES))
sim_failed = status=$$?; [ $$status != 124 ] || echo "FAIL  the simulation timed out after $(SIM_TIMEOUT) s"; tail -25 $(1); exit 1

.PHONY: check-scan-flush check-reset

# Poppy shifts every chain of the 124,000-cell placed netlist in seconds with the kit's zero-delay models,
# and keeps every bit behind clock buffers of unequal depth, so the flush needs no Verilator build.
check-scan-flush:
	rm -rf $(CHECK_DIR)/flush
	mkdir -p $(CHECK_DIR)/flush
	python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --lef $(CELL_LEFS) \
		--chains $(CHECK_DIR)/flush/chains.tsv --bench $(CHECK_DIR)/flush/scan_flush_tb.sv
	$(CHECK_SIM) --top scan_flush_tb $(CHECK_DIR)/flush/scan_flush_tb.sv $(CHECK_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
		> $(CHECK_DIR)/flush/sim.log 2>&1 || { $(call sim_failed,$(CHECK_DIR)/flush/sim.log); }
	grep '^FLUSH PASS' $(CHECK_DIR)/flush/sim.log

check-reset:
	rm -rf $(CHECK_DIR)/reset
	mkdir -p $(CHECK_DIR)/reset
	python3 scripts/reset_bench.py --netlist $(CHECK_NETLIST) --lef $(CELL_LEFS) --bench $(CHECK_DIR)/reset/reset_check_tb.sv \
		--reset-cycles $(RESET_CYCLES) --idle-cycles $(IDLE_CYCLES) --watch $(RESET_WATCH) \
		--qualified $(RESET_QUALIFIED) --settle-edges $(RESET_SETTLE_EDGES)
	$(CHECK_SIM) --top reset_check_tb $(CHECK_DIR)/reset/reset_check_tb.sv $(CHECK_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) \
		> $(CHECK_DIR)/reset/sim.log 2>&1 || { $(call sim_failed,$(CHECK_DIR)/reset/sim.log); }
	grep '^RESET PASS' $(CHECK_DIR)/reset/sim.log
