# SCAN
# Gate-level scan test of a stitched netlist: the routed one is given as SCAN_NETLIST=build/pnr/12_final.v.
SCAN_NETLIST      ?= build/pnr/8_placed.v
SCAN_DIR     ?= build/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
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
$(SCAN_DIR)/chains.f: $(SCAN_NETLIST) $(SCAN_DIR)/netlist.txt scripts/scan_chains.py
	@test -f $(SCAN_NETLIST) || { echo "scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@status=0; python3 scripts/scan_chains.py $(SCAN_NETLIST) --cells $(CELL_DIR) --out $(SCAN_DIR) \
	    --order $(SCAN_DIR)/order.txt > $(SCAN_DIR)/chains.txt || status=$$?; \
	cat $(SCAN_DIR)/chains.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(SCAN_DIR)/vectors/vectors.f: scripts/scan_vectors.py tests/gen_cases.py model/sloc_model.py
	python3 scripts/scan_vectors.py --out $(SCAN_DIR)/vectors

$(SCAN_DIR)/files.f: $(SCAN_DIR)/netlist.txt $(SCAN_CELL_COPIES)
	@printf '%s\n' $(SCAN_CELL_NAMES:%=$(CELL_DIR)/%.v) $(SCAN_CELL_COPIES) $(SCAN_NETLIST) \
	    $(sort $(wildcard tb/models/*.sv)) tb/sloc_scan_tb.sv > $@

# SIMULATION
# Only a last line of BENCH PASS with a clean exit passes; a time-out or crash fails.
.PHONY: scan-chains scan-sim
scan-chains: $(SCAN_DIR)/chains.f

scan-sim: $(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f $(SCAN_DIR)/vectors/vectors.f
	@status=0; timeout $(SCAN_TIMEOUT) $(SIM_RUN) -nospecify --threads $(SCAN_THREADS) \
	    --build-threads $(SCAN_THREADS) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f \
	    -f $(SCAN_DIR)/vectors/vectors.f --top sloc_scan_tb > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 16 $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ]; then echo "scan-sim: the simulator exited with $$status"; exit 1; fi; \
	test "$$(tail -n 1 $(SCAN_DIR)/sim.log)" = "BENCH PASS"
