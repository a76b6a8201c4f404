# ONE CASE OF THE BENCH IN THE SIMULATOR
# The locked bench with the RTL and the memories' models, run from the
# project's root on one case folder; the kit's clock-gate models as in the
# four-state reset check. It passes when the simulator exits 0 and the last
# line is BENCH PASS.
BENCH_DIR   ?= $(BUILD)/bench
BENCH_TEST  ?= drain_restop
BENCH_CASES ?= tests/cases
BENCH_PERIOD_NS ?= 0.941

.PHONY: bench-case
bench-case: $(SCAN_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v
	@mkdir -p $(BENCH_DIR)
	@test -f $(BENCH_CASES)/$(BENCH_TEST)/case.hex || { echo "bench-case: $(BENCH_CASES)/$(BENCH_TEST) has no case"; exit 1; }
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/models/*.sv) tb/sloc_tb.sv) > $(BENCH_DIR)/files.f
	@$(POPPY) sim -f $(BENCH_DIR)/files.f $(addprefix -v ,$(abspath $(XPROP_CELLS))) -nospecify --top sloc_tb --seed 1 \
	    +test=$(BENCH_TEST) +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(BENCH_TEST).log 2>&1; \
	    status=$$?; grep -m 5 '^ERROR' $(BENCH_DIR)/$(BENCH_TEST).log; grep '^case ' $(BENCH_DIR)/$(BENCH_TEST).log; \
	    tail -1 $(BENCH_DIR)/$(BENCH_TEST).log; \
	    test $$status -eq 0 && test "$$(tail -1 $(BENCH_DIR)/$(BENCH_TEST).log)" = "BENCH PASS"
