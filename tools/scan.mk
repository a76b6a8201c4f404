# SCAN
# Gate-level scan test of a stitched netlist: the routed one is given as SCAN_NETLIST=build/pnr/12_final.v.
SCAN_NETLIST      ?= build/pnr/8_placed.v
SCAN_DIR     ?= build/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
SCAN_PERIOD_NS ?= $(if $(filter fast,$(REVISION)),0.833,0.941)
POPPY        ?= poppy
SIM_RUN      ?= $(POPPY) sim
FLOW_HOME    ?= /opt/orfs/flow
CELL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit models only the RVT cells.  The LVT and SLVT cells have the same
# functions, so the simulator gets renamed copies, without the UDPs that the
# RVT files already define.
SCAN_CELL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
                   asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
SCAN_CELL_COPIES := $(foreach vt,L SL,$(SCAN_CELL_NAMES:%=$(SCAN_DIR)/cells/%_$(vt).v))

rename_vt = awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
            | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' > $@

$(SCAN_DIR)/cells/%_L.v: $(CELL_DIR)/%.v
	@mkdir -p $(@D)
	@$(call rename_vt,L)

$(SCAN_DIR)/cells/%_SL.v: $(CELL_DIR)/%.v
	@mkdir -p $(@D)
	@$(call rename_vt,SL)

# SCAN_NETLIST STAMP
# Moves only when SCAN_NETLIST names another file, so the chains are traced again.
$(SCAN_DIR)/netlist.txt: scan-force
	@mkdir -p $(@D)
	@echo '$(abspath $(SCAN_NETLIST))' | cmp -s - $@ || echo '$(abspath $(SCAN_NETLIST))' > $@

.PHONY: scan-force
scan-force:

# CHAINS AND VECTORS
# The chain trace also writes the exit load (exit_load.bin, exit_flops.txt)
# and the exit testbench's peeks into the netlist (exit_peek.sv).
$(SCAN_DIR)/chains.f: $(SCAN_NETLIST) $(SCAN_DIR)/netlist.txt scripts/scan_chains.py
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@status=0; python3 scripts/scan_chains.py $(SCAN_NETLIST) --cells $(CELL_DIR) --out $(SCAN_DIR) \
	    --order $(SCAN_DIR)/order.txt > $(SCAN_DIR)/chains.txt || status=$$?; \
	cat $(SCAN_DIR)/chains.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(SCAN_DIR)/vectors/vectors.f: scripts/scan_vectors.py tests/gen_cases.py model/sloc_model.py
	python3 scripts/scan_vectors.py --out $(SCAN_DIR)/vectors

$(SCAN_DIR)/exit_vectors/vectors.f: scripts/scan_exit_vectors.py tests/gen_cases.py model/sloc_model.py
	python3 scripts/scan_exit_vectors.py --out $(SCAN_DIR)/exit_vectors

$(SCAN_DIR)/exit_files.f: $(SCAN_DIR)/netlist.txt $(SCAN_DIR)/chains.f $(SCAN_CELL_COPIES)
	@printf '%s\n' $(SCAN_CELL_NAMES:%=$(CELL_DIR)/%.v) $(SCAN_CELL_COPIES) $(SCAN_NETLIST) \
	    $(sort $(wildcard tb/models/*.sv)) $(SCAN_DIR)/exit_peek.sv tb/sloc_scan_exit_tb.sv > $@

$(SCAN_DIR)/files.f: $(SCAN_DIR)/netlist.txt $(SCAN_CELL_COPIES)
	@printf '%s\n' $(SCAN_CELL_NAMES:%=$(CELL_DIR)/%.v) $(SCAN_CELL_COPIES) $(SCAN_NETLIST) \
	    $(sort $(wildcard tb/models/*.sv)) tb/sloc_scan_tb.sv > $@

# SIMULATION
# Only a last line of BENCH PASS with a clean exit passes; a time-out or crash fails.
.PHONY: scan-chains scan-sim scan-exit-sim scan-sim-bad
scan-chains: $(SCAN_DIR)/chains.f

scan-sim: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f $(SCAN_DIR)/vectors/vectors.f
	@status=0; timeout $(SCAN_TIMEOUT) $(SIM_RUN) -nospecify --threads $(SCAN_THREADS) \
	    --build-threads $(SCAN_THREADS) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f \
	    -f $(SCAN_DIR)/vectors/vectors.f --top sloc_scan_tb > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 16 $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ]; then echo "scan-sim: the simulator exited with $$status"; exit 1; fi; \
	test "$$(tail -n 1 $(SCAN_DIR)/sim.log)" = "BENCH PASS"

# SCAN EXIT AND RESET IN TRAFFIC
# Nine exit loads, each write-enabling a peer table, the sine table and a
# store pair at its exit.
scan_exit_run = status=0; timeout $(SCAN_TIMEOUT) $(SIM_RUN) -nospecify --threads $(SCAN_THREADS) \
                    --build-threads $(SCAN_THREADS) -f $(SCAN_DIR)/exit_files.f -f $(SCAN_DIR)/chains.f \
                    -f $(SCAN_DIR)/exit_vectors/vectors.f +period_ns=$(SCAN_PERIOD_NS) $(2) --top sloc_scan_exit_tb \
                    > $(SCAN_DIR)/$(1) 2>&1 || status=$$?; \
                if [ $$status -ne 0 ]; then \
                    tail -n 16 $(SCAN_DIR)/$(1); echo "$@: the simulator exited with $$status"; exit 1; \
                fi

scan-exit-sim: $(SCAN_DIR)/exit_files.f $(SCAN_DIR)/chains.f $(SCAN_DIR)/exit_vectors/vectors.f
	@$(call scan_exit_run,exit.log); \
	grep -E '^(ERROR|shift|exit|functional|macro writes|reset in traffic|[0-9]+ more errors)' $(SCAN_DIR)/exit.log \
	    | head -n 48; \
	tail -n 9 $(SCAN_DIR)/exit.log; \
	test "$$(tail -n 1 $(SCAN_DIR)/exit.log)" = "BENCH PASS"

# WRONG EXIT ORDER
# The same test with test_mode falling while rst_n is still high. It must fail
# with wrong bins and with writes to both peer tables, the sine table and the
# store, and it names each unmet condition.
scan-sim-bad: $(SCAN_DIR)/exit_files.f $(SCAN_DIR)/chains.f $(SCAN_DIR)/exit_vectors/vectors.f
	@$(call scan_exit_run,exit_bad.log,+exit_wrong_order); \
	log=$(SCAN_DIR)/exit_bad.log; \
	grep -E '^(ERROR|exit|shift and capture|macro writes|reset in traffic)' $$log | head -n 36; \
	tail -n 1 $$log; \
	unmet=; \
	need() { grep -Eq "$$2" $$log || unmet="$$unmet; $$1"; }; \
	test "$$(tail -n 1 $$log)" = "BENCH FAIL" || unmet="$$unmet; the run did not fail"; \
	need "shift or capture failed" '^shift and capture: 0 errors$$'; \
	need "an exit load or its write enables failed" '^exit loads: [0-9]+ loads, .* 0 errors$$'; \
	need "no wrong bins after the exits" '^exit check: .*, [1-9][0-9]* wrong,'; \
	need "peer table lo not written" '^macro writes since the first exit: .*peer table lo [1-9]'; \
	need "peer table hi not written" '^macro writes since the first exit: .*peer table hi [1-9]'; \
	need "sine table not written" '^macro writes since the first exit: .*sine table [1-9]'; \
	need "store not written" '^macro writes since the first exit: .*store [1-9]'; \
	if [ -z "$$unmet" ]; then echo "scan-sim-bad: the wrong exit order is caught through both peer tables, the sine table and the store"; \
	else echo "scan-sim-bad: the wrong exit order went unseen: $${unmet#; }"; exit 1; fi
