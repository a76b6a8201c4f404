# FOUR-STATE RESET CHECK
# The RTL with the macros' models and the kit's clock-gate model, from unknown
# registers, in four states.
XPROP_DIR   ?= build/xprop
# The low-power version's memory clock gates are LVT cells, whose model is the
# scan test's renamed copy of the RVT one.
XPROP_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(SCAN_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v

.PHONY: xprop
xprop: $(SCAN_DIR)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/models/*.sv) tb/sloc_xprop_tb.sv) > $(XPROP_DIR)/files.f
	@cd $(XPROP_DIR) && $(POPPY) sim -f files.f $(addprefix -v ,$(abspath $(XPROP_CELLS))) -nospecify --top sloc_xprop_tb --seed 1 > xprop.log 2>&1; \
	    status=$$?; tail -3 xprop.log; \
	    test $$status -eq 0 && test "$$(tail -1 xprop.log)" = "BENCH PASS"
