# BACK END
# Clock tree, routing, fill and hand-off views, after detailed placement.
PNR_DIR      ?= build/pnr
PNR_SDC      ?= constraints/layout/flow.sdc
VIEWS_DIR    ?= $(PNR_DIR)/views
ECO_DIR      ?= build/pnr-eco
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
DESIGN       ?= sloc

# Repair corners: every Vt of the kit, LVT first, and the macros last.
CORNER_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIB_NAMES = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
MACRO_NAMES    = fakeram_256x64 fakeram_32x46 fakeram7_256x32
corner_libs    = $(foreach vt,LVT RVT SLVT,$(foreach name,$(CELL_LIB_NAMES),$(CORNER_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(name)))) \
                 $(foreach macro,$(MACRO_NAMES),$(CORNER_LIB_DIR)/$(macro).lib)

FILL_CELLS     = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# CLOCK TREE
# Macros are clocked CTS_MACRO_LEAD ps ahead of the registers' mean. On a
# placed trial of the block, 30 ps took 1,247 hold buffers and 0 ps took 1,593.
# Leaf clusters of 30 um took the register spread at SS from 46 to 30 ps there.
# A macro clock pin loads like some 40 register pins, so its buffer is a
# strong one and its slew is held to 55 ps at SS, under 60 ps at TT.
CTS_MAX_SKEW         ?= 30
CTS_CLUSTER_DIAMETER ?= 30
CTS_MACRO_BUFFER     ?= BUFx12f_ASAP7_75t_L
CTS_MACRO_LEAD       ?= 30
CTS_MACRO_SLEW       ?= 55
# A macro buffer may be fed through a small head buffer at a tree net's
# driver; a tree net feeds at most CTS_MACROS_PER_NET macro buffers directly;
# a macro that ends more than CTS_MACRO_TOLERANCE ps from its target once all
# are placed is placed again. Without them, release 1.2's layouts clocked the
# memories over 107 ps at SS (base); with them, 25.5 ps (run clk1).
CTS_MACRO_HEAD       ?= BUFx4f_ASAP7_75t_L
CTS_MACROS_PER_NET   ?= 2
CTS_MACRO_TOLERANCE  ?= 15
# With 1, each macro's clock pin is driven by its own clock gate (the
# low-power version): the tree feeds the gate, and the macro pin behind it is
# held to the same clock advance, so the gate is fed one gate delay earlier.
CTS_MACRO_GATES      ?= 0
# With a value (ps), each macro pin is also held at least that far ahead of
# the registers' mean at FF (flow/cts.tcl); empty for the SS target alone.
CTS_MACRO_LEAD_FF    ?=
# A setup margin of 15 ps at the tree and at global route took the routed
# block from +6.1 to +44.1 ps at SS for 173 more cells.
SETUP_MARGIN         ?= 15
HOLD_MARGIN          ?= 10
PORT_BUFFER          ?= BUFx2_ASAP7_75t_L
SCAN_ENABLE          ?= scan_en
SCAN_ENABLE_FANOUT   ?= 64
# Scan chains keep their location order, or with clock are regrouped by clock
# net once the tree is built (scan_reorder.tcl), which took 123 um2 of hold
# buffers off the base at global route.
SCAN_ORDER           ?= clock

# ROUTING
# Sets of layer adjustments, each tried in a fresh session until global
# routing leaves no overflow; a second route in the same session starts from
# the first. On the placed trial, 0.5 on M2, 0.4 on M3 and 0.25 above left 6
# gcells over, 0.25 everywhere 3 and 0.15 none. On the block, one track of
# overflow on M6 came and went between 0.1, 0.15 and 0.2 with small changes of
# the netlist.
# The last set keeps M6 at full capacity: over the sine table the supply
# via stacks already take M6 tracks, and the final revision's lanes left one
# gcell there one track short under any uniform derating.
ROUTING_LAYER_ADJUSTMENTS ?= M2-M7 0.15; M2-M7 0.2; M2-M7 0.1; M2-M5 0.15 M6 0 M7 0.15
# Timing-driven global routing left one track of overflow on M6 of the block
# at every adjustment tried; routed without timing it left none, and the
# repair that follows brought setup at SS from -5.2 to +13.4 ps.
GRT_CRITICAL_NETS         ?= 0
MAX_OVERFLOW              ?= 0
GRT_REPAIR                ?= 1
# The block's hold slack at FF fell by about 10 ps from the repair at global
# route to the extracted detailed route, once by 16 ps on one scan input, and
# sign-off read about 1 ps less than the flow's extraction. The routed block
# is therefore repaired again with a small margin.
ROUTE_HOLD_MARGIN         ?= 15
ROUTED_HOLD_MARGIN        ?= 5

CTS_SETTINGS   = $(CTS_MAX_SKEW) $(CTS_CLUSTER_DIAMETER) $(CTS_MACRO_BUFFER) $(CTS_MACRO_LEAD) $(CTS_MACRO_SLEW) $(CTS_MACRO_TOLERANCE) $(CTS_MACROS_PER_NET) $(CTS_MACRO_HEAD) $(SETUP_MARGIN) $(HOLD_MARGIN) $(PORT_BUFFER) $(SCAN_ENABLE_FANOUT)$(if $(filter-out location,$(SCAN_ORDER)), $(SCAN_ORDER))$(if $(filter 1,$(CTS_MACRO_GATES)), gates)$(if $(CTS_MACRO_LEAD_FF), ff $(CTS_MACRO_LEAD_FF))
ROUTE_SETTINGS = $(ROUTING_LAYER_ADJUSTMENTS) $(GRT_CRITICAL_NETS) $(MAX_OVERFLOW) $(GRT_REPAIR) $(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN)
BACK_SCRIPTS  = flow/common.tcl flow/settings.tcl $(PNR_SDC_FILES)
FUNC_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc

BACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports \
           LIB_FILES_SS='$(call corner_libs,SS)' LIB_FILES_FF='$(call corner_libs,FF)' \
           SDC_FILE=$(PNR_SDC) FILL_CELLS='$(FILL_CELLS)' \
           CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_MACRO_LEAD=$(CTS_MACRO_LEAD) CTS_MACRO_SLEW=$(CTS_MACRO_SLEW) CTS_MACRO_TOLERANCE=$(CTS_MACRO_TOLERANCE) CTS_MACROS_PER_NET=$(CTS_MACROS_PER_NET) CTS_MACRO_HEAD=$(CTS_MACRO_HEAD) CTS_MACRO_GATES=$(CTS_MACRO_GATES) $(if $(CTS_MACRO_LEAD_FF),CTS_MACRO_LEAD_FF=$(CTS_MACRO_LEAD_FF)) \
           SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) PORT_BUFFER=$(PORT_BUFFER) \
           SCAN_ENABLE=$(SCAN_ENABLE) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT) SCAN_ORDER=$(SCAN_ORDER) \
           ROUTING_LAYER_ADJUSTMENTS='$(ROUTING_LAYER_ADJUSTMENTS)' GRT_CRITICAL_NETS=$(GRT_CRITICAL_NETS) MAX_OVERFLOW=$(MAX_OVERFLOW) GRT_REPAIR=$(GRT_REPAIR)

# A stage's log keeps the router's whole output; the last lines are shown on failure.
back_run = @mkdir -p $(PNR_DIR)/reports; echo "layout stage $(3)"; \
           $(BACK_ENV) $(2) $(PNR_RUN) $(1) > $(PNR_DIR)/$(3).log 2>&1 \
           || { tail -30 $(PNR_DIR)/$(3).log; rm -f $@; exit 1; }

$(PNR_DIR)/9_cts.odb: $(PNR_DIR)/8_placed.odb $(call content_stamp,back-cts,flow/cts.tcl flow/scan_reorder.tcl $(BACK_SCRIPTS),$(CTS_SETTINGS))
	$(call back_run,flow/cts.tcl,,9_cts)
	@grep -h 'CTS-0901\|^  ss\|^  ff\|hold buffers\|run time' $(PNR_DIR)/9_cts.log

$(PNR_DIR)/10_grt.odb: $(PNR_DIR)/9_cts.odb $(call content_stamp,back-grt,flow/route.tcl $(BACK_SCRIPTS),$(ROUTE_SETTINGS))
	@mkdir -p $(PNR_DIR)/reports; echo "layout stage 10_grt"
	@echo '$(ROUTING_LAYER_ADJUSTMENTS)' | tr ';' '\n' | { while read -r adjustments; do \
	    $(BACK_ENV) ROUTE_STEP=global ROUTING_LAYER_ADJUSTMENTS="$$adjustments" \
	        $(PNR_RUN) flow/route.tcl > $(PNR_DIR)/10_grt.log 2>&1 && exit 0; \
	    grep -h 'global route at' $(PNR_DIR)/10_grt.log; \
	done; exit 1; } || { tail -30 $(PNR_DIR)/10_grt.log; rm -f $@; exit 1; }
	@grep -h 'global route\|^  ss\|^  ff' $(PNR_DIR)/10_grt.log

$(PNR_DIR)/11_route.odb: $(PNR_DIR)/10_grt.odb $(call content_stamp,back-route,flow/route.tcl $(BACK_SCRIPTS),$(ROUTE_SETTINGS))
	$(call back_run,flow/route.tcl,ROUTE_STEP=detailed,11_route)
	@grep -h 'detailed route\|reserved M7\|^  ss\|^  ff' $(PNR_DIR)/11_route.log

# Repair of the routed block on extracted parasitics, by the ECO round's script.
# With ROUTED_HOLD_FINISH (ps) a second round follows on the repaired block,
# which buffers only the few ends still under that margin.
ROUTED_HOLD_FINISH ?= 15.5
HOLD_FINISH_BUFFER ?= BUFx2_ASAP7_75t_R

# With VT_RECOVER_PCT (percent of cells), SLVT cells with setup slack to spare
# are then swapped to LVT until SLVT is at most that share, keeping setup at
# VT_SLACK_FLOOR ps or the repaired block's own worst, whichever is lower.
VT_RECOVER_PCT  ?=
VT_SLACK_FLOOR  ?= 10
VT_THRESHOLDS   ?= 150 100 70 50 35
VT_SETTINGS      = $(if $(VT_RECOVER_PCT), vt $(VT_RECOVER_PCT) $(VT_SLACK_FLOOR) $(VT_THRESHOLDS))

# With AREA_RECOVER_PCT (percent of the core less macros), cells with setup
# slack to spare then take the next smaller drive until the cell area is at
# that share, keeping setup at AREA_SLACK_FLOOR ps and hold at AREA_HOLD_FLOOR
# ps or the block's own worst, whichever is lower. The nets of the swapped
# cells are routed again, and a finishing hold round follows.
AREA_RECOVER_PCT ?=
AREA_SLACK_FLOOR ?= 10
AREA_HOLD_FLOOR  ?= 15
AREA_THRESHOLDS  ?= 150 100 70 50
AREA_SETTINGS     = $(if $(AREA_RECOVER_PCT), area $(AREA_RECOVER_PCT) $(AREA_SLACK_FLOOR) $(AREA_HOLD_FLOOR) $(AREA_THRESHOLDS))

$(PNR_DIR)/11_repair.odb: $(PNR_DIR)/11_route.odb $(call content_stamp,back-repair,flow/eco.tcl $(if $(VT_RECOVER_PCT),flow/vt_recover.tcl) $(if $(AREA_RECOVER_PCT),flow/area_recover.tcl) $(BACK_SCRIPTS),$(ROUTED_HOLD_MARGIN)$(if $(ROUTED_HOLD_FINISH), $(ROUTED_HOLD_FINISH))$(VT_SETTINGS)$(AREA_SETTINGS))
	$(call back_run,flow/eco.tcl,ECO_INPUT=$< ECO_OUTPUT=11_repair ECO_FILL=0 ECO_SPEF_SS= ECO_SPEF_FF= \
	    SETUP_MARGIN=0 HOLD_MARGIN=$(ROUTED_HOLD_MARGIN),11_repair)
	@grep -h 'cells added\|nets routed\|detailed route\|^  ss\|^  ff' $(PNR_DIR)/11_repair.log
	$(if $(ROUTED_HOLD_FINISH),$(call back_run,flow/eco.tcl,ECO_INPUT=$@ ECO_OUTPUT=11_repair ECO_FILL=0 ECO_SPEF_SS= ECO_SPEF_FF= \
	    HOLD_FINISH_PS=$(ROUTED_HOLD_FINISH) HOLD_FINISH_BUFFER=$(HOLD_FINISH_BUFFER),11_repair_finish))
	$(if $(ROUTED_HOLD_FINISH),@grep -h 'hold finish\|cells added\|nets routed\|detailed route\|^  ss\|^  ff' $(PNR_DIR)/11_repair_finish.log)
	$(if $(VT_RECOVER_PCT),$(call back_run,flow/vt_recover.tcl,VT_STEP=plan VT_INPUT=$@ VT_OUTPUT=11_repair \
	    VT_RECOVER_PCT=$(VT_RECOVER_PCT) VT_SLACK_FLOOR=$(VT_SLACK_FLOOR) VT_THRESHOLDS='$(VT_THRESHOLDS)',11_vt_plan))
	$(if $(VT_RECOVER_PCT),@grep -h '^vt recovery' $(PNR_DIR)/11_vt_plan.log)
	$(if $(VT_RECOVER_PCT),$(call back_run,flow/vt_recover.tcl,VT_STEP=apply VT_INPUT=$@ VT_OUTPUT=11_repair,11_vt_apply))
	$(if $(VT_RECOVER_PCT),@grep -h '^vt recovery\|^  ss\|^  ff' $(PNR_DIR)/11_vt_apply.log)
	$(if $(AREA_RECOVER_PCT),$(call back_run,flow/area_recover.tcl,AREA_STEP=plan AREA_INPUT=$@ AREA_OUTPUT=11_repair \
	    AREA_RECOVER_PCT=$(AREA_RECOVER_PCT) AREA_SLACK_FLOOR=$(AREA_SLACK_FLOOR) AREA_HOLD_FLOOR=$(AREA_HOLD_FLOOR) \
	    AREA_THRESHOLDS='$(AREA_THRESHOLDS)',11_area_plan))
	$(if $(AREA_RECOVER_PCT),@grep -h '^area recovery' $(PNR_DIR)/11_area_plan.log)
	$(if $(AREA_RECOVER_PCT),$(call back_run,flow/area_recover.tcl,AREA_STEP=apply AREA_INPUT=$@ AREA_OUTPUT=11_repair,11_area_apply))
	$(if $(AREA_RECOVER_PCT),@grep -h '^area recovery\|detailed route:\|^  ss\|^  ff' $(PNR_DIR)/11_area_apply.log)
	$(if $(AREA_RECOVER_PCT),$(call back_run,flow/eco.tcl,ECO_INPUT=$@ ECO_OUTPUT=11_repair ECO_FILL=0 ECO_SPEF_SS= ECO_SPEF_FF= \
	    HOLD_FINISH_PS=$(ROUTED_HOLD_FINISH) HOLD_FINISH_BUFFER=$(HOLD_FINISH_BUFFER),11_area_finish))
	$(if $(AREA_RECOVER_PCT),@grep -h 'hold finish\|cells added\|nets routed\|detailed route\|^  ss\|^  ff' $(PNR_DIR)/11_area_finish.log)

ifeq ($(REVISION),final-eco)
# The ECO revision's layout is the final revision's routed block with the map
# applied to its spare cells, then up to three rounds that put spare buffers
# in front of the ends left under the hold margin.
ECO_START_DIR   ?= build/final/pnr
ECO_MAP         ?= eco/page_filter_map.tcl
ECO_HOLD_MARGIN ?= 10
ECO_ROUNDS      ?= 3

$(PNR_DIR)/12_final.odb: $(ECO_START_DIR)/12_final.odb $(call content_stamp,back-spare-eco,flow/spare_eco.tcl $(ECO_MAP) $(BACK_SCRIPTS),$(ECO_HOLD_MARGIN) $(ECO_ROUNDS))
	@rm -f $(PNR_DIR)/12_eco_*
	$(call back_run,flow/spare_eco.tcl,ECO_STEP=map ECO_INPUT=$< ECO_OUTPUT=12_eco_0 ECO_MAP=$(ECO_MAP) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),12_eco_0)
	@grep -h 'spare cells used\|^  spare\|detailed route:\|cells added\|^  ss\|^  ff\|^hold' $(PNR_DIR)/12_eco_0.log
	@round=0; while [ -s $(PNR_DIR)/12_eco_$${round}_hold_ends.txt ]; do \
	    if [ $$round -ge $(ECO_ROUNDS) ]; then echo "eco: ends still under the hold margin after $$round rounds"; exit 1; fi; \
	    next=$$((round + 1)); echo "layout stage 12_eco_$$next"; \
	    $(BACK_ENV) ECO_STEP=hold ECO_INPUT=$(PNR_DIR)/12_eco_$$round.odb ECO_OUTPUT=12_eco_$$next \
	        ECO_HOLD_ENDS=$(PNR_DIR)/12_eco_$${round}_hold_ends.txt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	        $(PNR_RUN) flow/spare_eco.tcl > $(PNR_DIR)/12_eco_$$next.log 2>&1 || { tail -30 $(PNR_DIR)/12_eco_$$next.log; exit 1; }; \
	    grep -h '^hold\|detailed route:\|cells added\|^  ss\|^  ff' $(PNR_DIR)/12_eco_$$next.log; \
	    round=$$next; \
	done; \
	for ext in odb def v; do cp $(PNR_DIR)/12_eco_$$round.$$ext $(PNR_DIR)/12_final.$$ext; done
else
$(PNR_DIR)/12_final.odb: $(PNR_DIR)/11_repair.odb $(call content_stamp,back-finish,flow/finish.tcl $(BACK_SCRIPTS),$(FILL_CELLS))
	$(call back_run,flow/finish.tcl,,12_final)
	@grep -h 'empty sites\|router check\|utilization\|^cells\|^ss\|^ff' $(PNR_DIR)/12_final.log
endif

$(PNR_DIR)/12_final.def $(PNR_DIR)/12_final.v: $(PNR_DIR)/12_final.odb ;

# GDS
# Cell layouts of every Vt; the memories have no layout and stay black boxes.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

%/12_final.gds: %/12_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fakeram.*' -o $@

# VIEWS
# One session for each mode and corner; the func session at SS also writes the netlist and the abstract.
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) DESIGN=$(DESIGN)

$(VIEWS_DIR)/$(DESIGN)_func_ss.lib: $(PNR_DIR)/12_final.odb $(call content_stamp,back-views,flow/views.tcl $(BACK_SCRIPTS))
	$(call back_run,flow/views.tcl,$(VIEW_ENV) CORNER=ss MODE=func MODE_SDC=$(FUNC_SDC),views_func_ss)
	@grep -h '^func\|abstract' $(PNR_DIR)/views_func_ss.log

$(VIEWS_DIR)/$(DESIGN)_func_ff.lib: $(PNR_DIR)/12_final.odb $(call content_stamp,back-views,flow/views.tcl $(BACK_SCRIPTS))
	$(call back_run,flow/views.tcl,$(VIEW_ENV) CORNER=ff MODE=func MODE_SDC=$(FUNC_SDC),views_func_ff)
	@grep -h '^func' $(PNR_DIR)/views_func_ff.log

$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(PNR_DIR)/12_final.odb $(call content_stamp,back-views,flow/views.tcl $(BACK_SCRIPTS))
	$(call back_run,flow/views.tcl,$(VIEW_ENV) CORNER=$* MODE=shift MODE_SDC=$(SHIFT_SDC),views_shift_$*)
	@grep -h '^shift' $(PNR_DIR)/views_shift_$*.log

# ECO
# A round on the final layout, with the views' parasitics unless ECO_SPEF_SS
# and ECO_SPEF_FF name sign-off's.
ECO_SPEF_SS      ?= $(VIEWS_DIR)/$(DESIGN)_ss.spef
ECO_SPEF_FF      ?= $(VIEWS_DIR)/$(DESIGN)_ff.spef
ECO_SETUP_MARGIN ?= $(SETUP_MARGIN)
ECO_HOLD_MARGIN  ?= $(ROUTED_HOLD_MARGIN)

$(VIEWS_DIR)/$(DESIGN)_ss.spef: $(VIEWS_DIR)/$(DESIGN)_func_ss.lib ;
$(VIEWS_DIR)/$(DESIGN)_ff.spef: $(VIEWS_DIR)/$(DESIGN)_func_ff.lib ;

$(ECO_DIR)/12_final.odb: $(PNR_DIR)/12_final.odb $(ECO_SPEF_SS) $(ECO_SPEF_FF) flow/eco.tcl
	@mkdir -p $(ECO_DIR)
	$(call back_run,flow/eco.tcl,ECO_INPUT=$< ECO_OUTPUT=12_final ECO_FILL=1 RESULTS_DIR=$(ECO_DIR) \
	    ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN),eco)
	@grep -h 'cells added\|nets routed\|detailed route\|^  ss\|^  ff\|run time' $(PNR_DIR)/eco.log

$(ECO_DIR)/12_final.def: $(ECO_DIR)/12_final.odb ;

.PHONY: cts global-route route repair finish gds views eco
cts: $(PNR_DIR)/9_cts.odb
global-route: $(PNR_DIR)/10_grt.odb
route: $(PNR_DIR)/11_route.odb
repair: $(PNR_DIR)/11_repair.odb
finish: $(PNR_DIR)/12_final.odb
gds: $(PNR_DIR)/12_final.gds
views: $(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(VIEWS_DIR)/$(DESIGN)_func_ff.lib $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib $(VIEWS_DIR)/$(DESIGN)_shift_ff.lib
eco: $(ECO_DIR)/12_final.gds
