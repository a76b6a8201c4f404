SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
NTAPS   ?= 2
RTL     := $(sort $(wildcard rtl/*.sv))

# CONTENT STAMPS
# A stage depends on a stamp whose date moves only when the content of its
# inputs (or the extra text) changes, so a fresh checkout or a restored build
# folder does not redo stages whose inputs are the same.
content_stamp = $(eval STAMP_FILES_$(1) := $(2))$(eval STAMP_TEXT_$(1) := $(3))$(BUILD)/stamps/$(1).sum

$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_FILES_$*) && echo '$(STAMP_TEXT_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# REVISIONS
# Settings that differ between revisions are chosen by the build folder, so
# any target that builds into build/final builds the final revision's layout,
# however make was called.
REVISION ?= $(if $(filter %/final,$(BUILD)),final,$(if $(filter %/final_eco,$(BUILD)),final-eco,$(if $(filter %/fast,$(BUILD)),fast,$(if $(filter %/lp,$(BUILD)),lp,$(if $(filter %/final_lp,$(BUILD)),final-lp,base)))))

SPARE_UNITS_base  = cfg u_cfg.* 4 peer u_peer.r4_* 4 egress u_egress.* 4
SPARE_UNITS_final = $(SPARE_UNITS_base) rsrp u_rsrp.* 4
SPARE_UNITS_fast  = $(SPARE_UNITS_base)
SPARE_UNITS_lp    = $(SPARE_UNITS_base)
SPARE_UNITS_final-lp = $(SPARE_UNITS_final)
SPARE_UNITS       = $(SPARE_UNITS_$(REVISION))

UTILIZATION_TARGET_base  = 0.51
UTILIZATION_TARGET_final = 0.55
UTILIZATION_TARGET_final-eco = 0.55
UTILIZATION_TARGET_fast  = 0.51
UTILIZATION_TARGET_lp    = 0.51
UTILIZATION_TARGET_final-lp = 0.55
UTILIZATION_TARGET       = $(UTILIZATION_TARGET_$(REVISION))

# The fast grade (1.2 GHz) times every step against its own constraints in
# constraints/fast. Synthesis reads one folder only, so it gets a copy with
# the sourced files inlined.
ifeq ($(REVISION),fast)
override SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/fast/*.sdc constraints/fast/layout/*.sdc))
SYNTH_SDC    = $(BUILD)/constraints/func.sdc
PNR_SDC      = constraints/fast/layout/flow.sdc
PNR_FUNC_SDC = constraints/fast/func.sdc
FUNC_SDC     = $(BUILD)/constraints/func.sdc
# Synthesis at 833 ps takes a quarter of its cells in SLVT, mostly off the
# late paths, so the routed block gives them back down to 20%.
VT_RECOVER_PCT = 20
# Its repairs leave the routed cells at the top of the base's utilization
# band, so cells with slack to spare give area back down towards 51%.
AREA_RECOVER_PCT = 51.0
endif

# The low-power version (the base with gated memory clocks) places with the
# memory clock gates' planned advance as clock latency (constraints/lp/layout),
# and its tree feeds each gate early enough that the memory keeps the base's
# advance (CTS_MACRO_GATES).
ifeq ($(REVISION),lp)
override SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/layout/*.sdc))
PNR_SDC         = constraints/lp/layout/flow.sdc
CTS_MACRO_GATES = 1
endif

# The low-power version of the received-power revision places and builds its
# tree as the low-power version does. Its tree also keeps the memories ahead
# of the registers at FF (CTS_MACRO_LEAD_FF), where the low-power version's
# memories were 3.4 ps ahead at the hold repair against the base's 9.9 ps, and
# its routed block gives SLVT cells back to LVT, as the fast grade's does,
# since a fresh synthesis took the low-power version's SLVT from 9.3% to 19.1%.
ifeq ($(REVISION),final-lp)
override SDC_FILES := $(sort $(wildcard constraints/*.sdc constraints/layout/*.sdc))
PNR_SDC           = constraints/lp/layout/flow.sdc
CTS_MACRO_GATES   = 1
CTS_MACRO_LEAD_FF = 10
VT_RECOVER_PCT    = 12
endif

include tools/tools.mk
include tools/scan.mk
include tools/xprop.mk
include tools/bench.mk
include flow/flow.mk

include flow/back.mk
include flow/harness.mk

ifeq ($(REVISION),fast)
$(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(VIEWS_DIR)/$(DESIGN)_func_ff.lib: $(BUILD)/constraints/func.sdc
endif

# CHECKS
.PHONY: help ci-model ci-bench ci-final-bench ci-eco-bench ci-flow ci-equiv ci-early ci-floorplan ci xprop signoff \
        ci-fast-flow ci-fast-equiv ci-fast-early ci-fast-floorplan \
        ci-lp-bench ci-lp-flow ci-lp-equiv ci-lp-early ci-lp-floorplan ci-final-lp-bench ci-final-lp-early restop-sim

help:
	@echo "make ci         what CI runs (see .ci/run): model tests, bench checks, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make place      the flow through detailed placement"
	@echo "make signoff    every stage to GDS, then the whole sign-off and the project's own checks"

ci-model:
	python3 tests/test_model.py

ci-bench:
	python3 scripts/design_json.py --check
	signoff run signoff/sloc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-ci

ci-final-bench: final-rtl
	signoff run signoff/sloc_final.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-ci-final

ci-eco-bench: final-eco-rtl
	signoff run signoff/sloc_final_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-ci-eco

ci-flow: $(PNR_DIR)/8_placed.odb

ci-equiv: $(PNR_DIR)/8_placed.odb
	$(MAKE) --no-print-directory equiv-placed NETLIST=$(PNR_DIR)/8_placed.v

ci-early: $(PNR_DIR)/8_placed.odb
	signoff run signoff/sloc.toml --early $(PNR_DIR)/8_placed.def --out $(BUILD)/signoff-early

ci-floorplan: $(PNR_DIR)/floorplan_check.txt

# The fast grade has the base's RTL, so the base's bench covers it; CI takes
# its own flow to placement.
ci-fast-flow: fast-design
	$(FAST_MAKE) $(FAST_DIR)/pnr/8_placed.odb

ci-fast-equiv: ci-fast-flow
	$(FAST_MAKE) equiv-placed NETLIST=$(FAST_DIR)/pnr/8_placed.v

ci-fast-early: ci-fast-flow
	signoff run signoff/sloc_fast.toml --early $(FAST_DIR)/pnr/8_placed.def --out $(BUILD)/signoff-early-fast

ci-fast-floorplan: ci-fast-flow
	$(FAST_MAKE) $(FAST_DIR)/pnr/floorplan_check.txt

# The low-power version's bench runs its own RTL, and CI takes its flow to
# placement.
ci-lp-bench: lp-rtl
	signoff run signoff/sloc_lp.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-ci-lp

ci-lp-flow: lp-rtl
	$(LP_MAKE) $(LP_DIR)/pnr/8_placed.odb

ci-lp-equiv: ci-lp-flow
	$(LP_MAKE) equiv-placed NETLIST=$(LP_DIR)/pnr/8_placed.v

ci-lp-early: ci-lp-flow
	signoff run signoff/sloc_lp.toml --early $(LP_DIR)/pnr/8_placed.def --out $(BUILD)/signoff-early-lp

ci-lp-floorplan: ci-lp-flow
	$(LP_MAKE) $(LP_DIR)/pnr/floorplan_check.txt

# The low-power received-power revision has its bench and an early sign-off
# of its synthesized netlist. Like the final revision, it has no placed
# floorplan check here: its utilization is over the final's 55% band, a listed
# miss that make signoff judges.
ci-final-lp-bench: final-lp-rtl
	signoff run signoff/sloc_final_lp.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff-ci-final-lp

ci-final-lp-early: final-lp-rtl
	$(FINAL_LP_MAKE) synth
	signoff run signoff/sloc_final_lp.toml --early $(FINAL_LP_DIR)/synth/sloc.v --out $(BUILD)/signoff-early-final-lp

# The drain stop case of the received-power revisions, whose sign-off benches
# already hold twelve runs: the locked bench on their RTL in the simulator.
restop-sim: final-rtl final-eco-rtl final-lp-rtl
	$(FINAL_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_final
	$(ECO_REV_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_eco
	$(FINAL_LP_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_eco

ci: ci-model ci-bench ci-final-bench ci-eco-bench restop-sim ci-flow ci-equiv ci-early ci-floorplan \
    ci-fast-flow ci-fast-equiv ci-fast-early ci-fast-floorplan \
    ci-lp-bench ci-lp-flow ci-lp-equiv ci-lp-early ci-lp-floorplan \
    ci-final-lp-bench ci-final-lp-early

# OWN CHECKS OF THE ROUTED LAYOUT
FINAL_DEF = $(PNR_DIR)/12_final.def

.PHONY: check-pins check-vt check-routed own-checks
check-pins: $(FINAL_DEF)
	python3 scripts/check_pins.py --def $(FINAL_DEF) --reference signoff/sloc.pins

check-vt: $(FINAL_DEF)
	python3 scripts/check_vt.py --def $(FINAL_DEF)

check-routed: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --stage routed --def $(FINAL_DEF) --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	    --target $(UTILIZATION_TARGET)

own-checks: check-pins check-vt check-routed check-clock check-scan-enable xprop
	$(MAKE) --no-print-directory equiv-placed NETLIST=$(PNR_DIR)/12_final.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR_DIR)/12_final.v

# AREA BY CLASS
# The layouts are read as they stand in the build folder. Their files are
# checked in the recipe rather than named as prerequisites, so that this
# report never sets off a layout or synthesis stage.
AREA_DIR := $(BUILD)/area

area_report = rm -f $(AREA_DIR)/$(1).txt $(AREA_DIR)/$(1).csv; \
              for file in $(2) $(3)/12_final.def $(3)/12_final.v; do \
                  test -f $$file || { echo "area-report: $$file is missing, build the $(1) layout first"; exit 1; }; \
              done; \
              python3 scripts/area_classes.py --revision $(1) --synth $(2) --def $(3)/12_final.def \
                  --netlist $(3)/12_final.v --lef-dir $(PLATFORM_DIR)/lef --csv $(AREA_DIR)/$(1).csv \
                  > $(AREA_DIR)/$(1).txt.new || { rm -f $(AREA_DIR)/$(1).txt.new; exit 1; }; \
              mv $(AREA_DIR)/$(1).txt.new $(AREA_DIR)/$(1).txt; \
              grep -H '^Total' $(AREA_DIR)/$(1).txt

.PHONY: area-report
area-report:
	@mkdir -p $(AREA_DIR)
	@$(call area_report,base,$(SYNTH_NETLIST),$(PNR_DIR))
	@$(call area_report,final,$(FINAL_DIR)/synth/sloc.v,$(FINAL_DIR)/pnr)
	@$(call area_report,fast,$(FAST_DIR)/synth/sloc.v,$(FAST_DIR)/pnr)
	@$(call area_report,lp,$(LP_DIR)/synth/sloc.v,$(LP_DIR)/pnr)
	@$(call area_report,final-lp,$(FINAL_LP_DIR)/synth/sloc.v,$(FINAL_LP_DIR)/pnr)

# PICTURE OF THE ROUTED LAYOUT
$(PNR_DIR)/12_final.png: $(PNR_DIR)/12_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) PICTURE_STAGE=12_final \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture_final.log; exit 1; }

# The README's picture is a reduced copy of the routed layout, made by this rule.
doc/layout.png: $(PNR_DIR)/12_final.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@ 533

# The fast grade's picture beside the base's, by the same rules.
doc/layout_fast.png: scripts/shrink_png.py
	$(FAST_MAKE) $(FAST_DIR)/pnr/12_final.png
	python3 scripts/shrink_png.py $(FAST_DIR)/pnr/12_final.png $@ 533

# The low-power version's picture, by the same rules.
doc/layout_lp.png: scripts/shrink_png.py
	$(LP_MAKE) $(LP_DIR)/pnr/12_final.png
	python3 scripts/shrink_png.py $(LP_DIR)/pnr/12_final.png $@ 533

# The low-power received-power revision's picture, by the same rules.
doc/layout_final_lp.png: scripts/shrink_png.py
	$(FINAL_LP_MAKE) $(FINAL_LP_DIR)/pnr/12_final.png
	python3 scripts/shrink_png.py $(FINAL_LP_DIR)/pnr/12_final.png $@ 533

# The Specification's map of the spare cells, from the ECO revision's layout,
# by this rule.
SPARE_MAP_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

doc/spares.png: scripts/spare_map.py
	python3 scripts/spare_map.py $(BUILD)/final_eco/pnr/12_final.def --lef $(SPARE_MAP_LEFS) -o $@

# FINAL REVISION
# The base RTL plus eco/rsrp.patch, in a copy, through the same flow
# and the same frozen outline and pins, into build/final.
FINAL_DIR := $(BUILD)/final

# The patched sources are listed when the command runs, since the copy may not
# exist yet when make reads a recipe.
FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(FINAL_DIR) \
             RTL_FILES="$$(ls $(FINAL_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
             SYNTH_DIR=$(FINAL_DIR)/synth PNR_DIR=$(FINAL_DIR)/pnr ECO_DIR=$(FINAL_DIR)/pnr-eco \
             SCAN_DIR=$(FINAL_DIR)/scan XPROP_DIR=$(FINAL_DIR)/xprop

$(FINAL_DIR)/rtl.done: $(call content_stamp,final-rtl,$(RTL) eco/rsrp.patch scripts/design_json.py)
	rm -rf $(FINAL_DIR)/rtl
	mkdir -p $(FINAL_DIR)
	cp -r rtl $(FINAL_DIR)/rtl
	patch -p1 -s -d $(FINAL_DIR) < eco/rsrp.patch
	python3 scripts/design_json.py --revision final --root $(FINAL_DIR) --out $(FINAL_DIR)/design.json
	touch $@

.PHONY: final-rtl final-place final final-own-checks final-views
final-rtl: $(FINAL_DIR)/rtl.done

final-place: final-rtl
	$(FINAL_MAKE) $(FINAL_DIR)/pnr/8_placed.odb

final: final-rtl
	$(FINAL_MAKE) $(FINAL_DIR)/pnr/12_final.gds

final-views: final
	$(FINAL_MAKE) views

final-own-checks: final-views
	python3 scripts/check_pins.py --def $(FINAL_DIR)/pnr/12_final.def --reference signoff/sloc.pins
	$(FINAL_MAKE) check-vt check-routed check-clock check-scan-enable xprop
	$(FINAL_MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/pnr/12_final.v
	$(FINAL_MAKE) equiv-placed NETLIST=$(FINAL_DIR)/pnr/12_final.v

# ECO REVISION
# The final revision's sources with eco/page_filter.patch applied after
# eco/rsrp.patch, in build/final_eco.
ECO_REV_DIR := $(BUILD)/final_eco

$(ECO_REV_DIR)/rtl.done: $(call content_stamp,final-eco-rtl,$(RTL) eco/rsrp.patch eco/page_filter.patch scripts/design_json.py)
	rm -rf $(ECO_REV_DIR)/rtl
	mkdir -p $(ECO_REV_DIR)
	cp -r rtl $(ECO_REV_DIR)/rtl
	patch -p1 -s -d $(ECO_REV_DIR) < eco/rsrp.patch
	patch -p1 -s -d $(ECO_REV_DIR) < eco/page_filter.patch
	python3 scripts/design_json.py --revision final-eco --root $(ECO_REV_DIR) --out $(ECO_REV_DIR)/design.json
	touch $@

# The layout is the final revision's routed database, rewired on its spare
# cells by flow/spare_eco.tcl with the map eco/page_filter_map.tcl.
ECO_REV_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_REV_DIR) \
               RTL_FILES="$$(ls $(ECO_REV_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
               SYNTH_DIR=$(ECO_REV_DIR)/synth PNR_DIR=$(ECO_REV_DIR)/pnr ECO_DIR=$(ECO_REV_DIR)/pnr-eco \
               SCAN_DIR=$(ECO_REV_DIR)/scan XPROP_DIR=$(ECO_REV_DIR)/xprop ECO_START_DIR=$(FINAL_DIR)/pnr

# The routed netlist names the page filter's registers by their spare
# flip-flops; the equivalence check reads a copy that gives them the names that
# synthesis gives the RTL registers they hold (eco/page_filter_map.tcl).
ECO_PAIRS = spare_peer_1_ff=u_peer.rsrp_page spare_peer_2_ff=u_peer.rsrp_filter

.PHONY: final-eco-equiv-netlist
final-eco-equiv-netlist: final-eco-synth
	@mkdir -p $(ECO_REV_DIR)/equiv
	python3 tools/equiv/pair_spares.py $(ECO_REV_DIR)/pnr/12_final.v --registers $(ECO_REV_DIR)/synth/registers.tsv \
	    $(foreach pair,$(ECO_PAIRS),--pair $(pair)) -o $(ECO_REV_DIR)/equiv/12_final.v

.PHONY: final-eco-rtl final-eco-synth final-eco final-eco-views
final-eco-rtl: $(ECO_REV_DIR)/rtl.done

final-eco-synth: final-eco-rtl
	$(ECO_REV_MAKE) synth

final-eco: final final-eco-synth
	$(ECO_REV_MAKE) $(ECO_REV_DIR)/pnr/12_final.gds

final-eco-views: final-eco
	$(ECO_REV_MAKE) views

# FAST GRADE
# The base RTL at 833 ps, in the base's outline with its pins and macro
# placement, into build/fast.
FAST_DIR := $(BUILD)/fast

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) \
            SYNTH_DIR=$(FAST_DIR)/synth PNR_DIR=$(FAST_DIR)/pnr ECO_DIR=$(FAST_DIR)/pnr-eco \
            SCAN_DIR=$(FAST_DIR)/scan XPROP_DIR=$(FAST_DIR)/xprop

$(FAST_DIR)/design.json: $(call content_stamp,fast-design,$(RTL) scripts/design_json.py)
	@mkdir -p $(@D)
	python3 scripts/design_json.py --revision fast --out $@

# The synthesis copy of the fast grade's functional constraints, in any
# build folder of the fast grade.
FAST_SDC_SOURCES = constraints/fast/func.sdc constraints/drivers.sdc constraints/environment.sdc constraints/func_ports.sdc

%/constraints/func.sdc: $(call content_stamp,fast-sdc,$(FAST_SDC_SOURCES) scripts/inline_sdc.py)
	python3 scripts/inline_sdc.py constraints/fast/func.sdc --var constraints=constraints -o $@

ifeq ($(REVISION),fast)
$(SYNTH_NETLIST): $(BUILD)/constraints/func.sdc
endif

# MEASUREMENT
# The base's synthesized netlist and placed layout, as they are, timed at
# 833 ps at SS, with their failing ends grouped by class (runs/fast.rst).
MEASURE_DIR := $(FAST_DIR)/measure

.PHONY: fast-measure
fast-measure: $(SYNTH_NETLIST) $(PNR_DIR)/8_placed.odb
	@mkdir -p $(MEASURE_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(MEASURE_DIR) SDC_FILE=constraints/fast/func.sdc NETLIST=$(SYNTH_NETLIST) \
	    OUT=$(MEASURE_DIR)/synth_ends.txt $(PNR_RUN) scripts/path_classes.tcl > $(MEASURE_DIR)/synth.log 2>&1 \
	    || { tail -20 $(MEASURE_DIR)/synth.log; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(MEASURE_DIR) SDC_FILE=constraints/fast/func.sdc ODB=$(PNR_DIR)/8_placed.odb \
	    OUT=$(MEASURE_DIR)/placed_ends.txt $(PNR_RUN) scripts/path_classes.tcl > $(MEASURE_DIR)/placed.log 2>&1 \
	    || { tail -20 $(MEASURE_DIR)/placed.log; exit 1; }
	@python3 scripts/path_classes.py $(MEASURE_DIR)/synth_ends.txt > $(MEASURE_DIR)/synth.txt
	@python3 scripts/path_classes.py $(MEASURE_DIR)/placed_ends.txt > $(MEASURE_DIR)/placed.txt
	@head -n 20 $(MEASURE_DIR)/synth.txt $(MEASURE_DIR)/placed.txt

.PHONY: fast-design fast-synth fast-place fast fast-views fast-own-checks
fast-design: $(FAST_DIR)/design.json $(FAST_DIR)/constraints/func.sdc

fast-synth: fast-design
	$(FAST_MAKE) synth

fast-place: fast-design
	$(FAST_MAKE) $(FAST_DIR)/pnr/8_placed.odb

fast: fast-design
	$(FAST_MAKE) $(FAST_DIR)/pnr/12_final.gds

fast-views: fast
	$(FAST_MAKE) views

fast-own-checks: fast-views
	python3 scripts/check_pins.py --def $(FAST_DIR)/pnr/12_final.def --reference signoff/sloc.pins
	$(FAST_MAKE) check-vt check-routed check-clock check-scan-enable xprop
	$(FAST_MAKE) scan-sim SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v
	$(FAST_MAKE) scan-exit-sim SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v
	$(FAST_MAKE) scan-sim-bad SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v
	$(FAST_MAKE) equiv-placed NETLIST=$(FAST_DIR)/pnr/12_final.v
	cmp $(PNR_DIR)/views/$(DESIGN).lef $(FAST_DIR)/pnr/views/$(DESIGN).lef

# LOW-POWER VERSION
# The base RTL plus eco/lp.patch, which gates each memory's clock by its own
# access, in a copy, through the base's flow, outline, pins and macro
# placement, into build/lp.
LP_DIR := $(BUILD)/lp

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) \
          RTL_FILES="$$(ls $(LP_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
          SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_DIR)/pnr ECO_DIR=$(LP_DIR)/pnr-eco \
          SCAN_DIR=$(LP_DIR)/scan XPROP_DIR=$(LP_DIR)/xprop

$(LP_DIR)/rtl.done: $(call content_stamp,lp-rtl,$(RTL) eco/lp.patch scripts/design_json.py)
	rm -rf $(LP_DIR)/rtl
	mkdir -p $(LP_DIR)
	cp -r rtl $(LP_DIR)/rtl
	patch -p1 -s -d $(LP_DIR) < eco/lp.patch
	python3 scripts/design_json.py --revision lp --root $(LP_DIR) --out $(LP_DIR)/design.json
	touch $@

.PHONY: lp-rtl lp-synth lp-place lp lp-views lp-own-checks
lp-rtl: $(LP_DIR)/rtl.done

lp-synth: lp-rtl
	$(LP_MAKE) synth

lp-place: lp-rtl
	$(LP_MAKE) $(LP_DIR)/pnr/8_placed.odb

lp: lp-rtl
	$(LP_MAKE) $(LP_DIR)/pnr/12_final.gds

lp-views: lp
	$(LP_MAKE) views

lp-own-checks: lp-views
	python3 scripts/check_pins.py --def $(LP_DIR)/pnr/12_final.def --reference signoff/sloc.pins
	$(LP_MAKE) check-vt check-routed check-clock check-scan-enable xprop
	$(LP_MAKE) scan-sim SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v
	$(LP_MAKE) scan-exit-sim SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v
	$(LP_MAKE) scan-sim-bad SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v
	$(LP_MAKE) equiv-placed NETLIST=$(LP_DIR)/pnr/12_final.v
	cmp $(PNR_DIR)/views/$(DESIGN).lef $(LP_DIR)/pnr/views/$(DESIGN).lef

# Setup slack of the memory clock gates' enables and of the memories' ce_in,
# at placement (the planned advance as latency) and after the tree.
# Arguments: the layout folder and the stage.
gate_enables = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) SDC_FILE=constraints/lp/layout/flow.sdc \
               ODB=$(1)/$(2).odb OUT=$(1)/enables_$(2).tsv \
               $(PNR_RUN) scripts/gate_enables.tcl > $(1)/enables_$(2).log 2>&1 \
               || { tail -20 $(1)/enables_$(2).log; exit 1; }; \
               column -t $(1)/enables_$(2).tsv

.PHONY: lp-enables
lp-enables: lp-rtl
	$(LP_MAKE) $(LP_DIR)/pnr/9_cts.odb
	@$(call gate_enables,$(LP_DIR)/pnr,8_placed)
	@$(call gate_enables,$(LP_DIR)/pnr,9_cts)

# LOW-POWER VERSION OF THE RECEIVED-POWER REVISION
# The base RTL plus eco/rsrp.patch, eco/lp.patch and eco/final_lp.patch (the
# page filter beside the symbol mask, and ID as in the ECO revision), in a
# copy, through the final revision's flow, outline, pins and macro placement
# with the low-power version's gated memory clocks, into build/final_lp.
FINAL_LP_DIR := $(BUILD)/final_lp

FINAL_LP_MAKE = $(MAKE) --no-print-directory BUILD=$(FINAL_LP_DIR) \
                RTL_FILES="$$(ls $(FINAL_LP_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
                SYNTH_DIR=$(FINAL_LP_DIR)/synth PNR_DIR=$(FINAL_LP_DIR)/pnr ECO_DIR=$(FINAL_LP_DIR)/pnr-eco \
                SCAN_DIR=$(FINAL_LP_DIR)/scan XPROP_DIR=$(FINAL_LP_DIR)/xprop

$(FINAL_LP_DIR)/rtl.done: $(call content_stamp,final-lp-rtl,$(RTL) eco/rsrp.patch eco/lp.patch eco/final_lp.patch scripts/design_json.py)
	rm -rf $(FINAL_LP_DIR)/rtl
	mkdir -p $(FINAL_LP_DIR)
	cp -r rtl $(FINAL_LP_DIR)/rtl
	patch -p1 -s -d $(FINAL_LP_DIR) < eco/rsrp.patch
	patch -p1 -s --no-backup-if-mismatch -d $(FINAL_LP_DIR) < eco/lp.patch
	patch -p1 -s -d $(FINAL_LP_DIR) < eco/final_lp.patch
	python3 scripts/design_json.py --revision final-lp --root $(FINAL_LP_DIR) --out $(FINAL_LP_DIR)/design.json
	touch $@

.PHONY: final-lp-rtl final-lp-synth final-lp-place final-lp final-lp-views final-lp-own-checks final-lp-enables
final-lp-rtl: $(FINAL_LP_DIR)/rtl.done

final-lp-synth: final-lp-rtl
	$(FINAL_LP_MAKE) synth

final-lp-place: final-lp-rtl
	$(FINAL_LP_MAKE) $(FINAL_LP_DIR)/pnr/8_placed.odb

final-lp: final-lp-rtl
	$(FINAL_LP_MAKE) $(FINAL_LP_DIR)/pnr/12_final.gds

final-lp-views: final-lp
	$(FINAL_LP_MAKE) views

final-lp-own-checks: final-lp-views
	python3 scripts/check_pins.py --def $(FINAL_LP_DIR)/pnr/12_final.def --reference signoff/sloc.pins
	$(FINAL_LP_MAKE) check-vt check-routed check-clock check-scan-enable xprop
	$(FINAL_LP_MAKE) scan-sim SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v
	$(FINAL_LP_MAKE) scan-exit-sim SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v
	$(FINAL_LP_MAKE) scan-sim-bad SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v
	$(FINAL_LP_MAKE) equiv-placed NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v
	cmp $(PNR_DIR)/views/$(DESIGN).lef $(FINAL_LP_DIR)/pnr/views/$(DESIGN).lef

final-lp-enables: final-lp-rtl
	$(FINAL_LP_MAKE) $(FINAL_LP_DIR)/pnr/9_cts.odb
	@$(call gate_enables,$(FINAL_LP_DIR)/pnr,8_placed)
	@$(call gate_enables,$(FINAL_LP_DIR)/pnr,9_cts)

# WHOLE SIGN-OFF
# Every revision from this checkout to GDS, the command on each, then every own
# check. Every step runs even when an earlier one failed, and the failed steps
# are named at the end.
SIGNOFF_FLAGS ?=

signoff:
	@failed=; \
	step() { local name=$$1; shift; echo "== step $$name"; "$$@" || failed="$$failed $$name"; }; \
	step base-layout $(MAKE) --no-print-directory gds views; \
	step final-layout $(MAKE) --no-print-directory final-views; \
	step eco-layout $(MAKE) --no-print-directory final-eco-views; \
	step fast-layout $(MAKE) --no-print-directory fast-views; \
	step lp-layout $(MAKE) --no-print-directory lp-views; \
	step final-lp-layout $(MAKE) --no-print-directory final-lp-views; \
	step base-signoff signoff run signoff/sloc.toml -j 8 $(SIGNOFF_FLAGS); \
	step base-pins $(MAKE) --no-print-directory check-pins; \
	step base-vt $(MAKE) --no-print-directory check-vt; \
	step base-floorplan $(MAKE) --no-print-directory check-routed; \
	step base-clock $(MAKE) --no-print-directory check-clock; \
	step base-scan-enable $(MAKE) --no-print-directory check-scan-enable; \
	step base-xprop $(MAKE) --no-print-directory xprop; \
	step base-equivalence $(MAKE) --no-print-directory equiv-placed NETLIST=$(PNR_DIR)/12_final.v; \
	step base-scan $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PNR_DIR)/12_final.v; \
	step base-scan-exit $(MAKE) --no-print-directory scan-exit-sim SCAN_NETLIST=$(PNR_DIR)/12_final.v; \
	step base-scan-exit-bad $(MAKE) --no-print-directory scan-sim-bad SCAN_NETLIST=$(PNR_DIR)/12_final.v; \
	step final-signoff signoff run signoff/sloc_final.toml -j 8 $(SIGNOFF_FLAGS); \
	step final-restop $(FINAL_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_final; \
	step final-pins python3 scripts/check_pins.py --def $(FINAL_DIR)/pnr/12_final.def --reference signoff/sloc.pins; \
	step final-vt $(FINAL_MAKE) check-vt; \
	step final-floorplan $(FINAL_MAKE) check-routed; \
	step final-clock $(FINAL_MAKE) check-clock; \
	step final-scan-enable $(FINAL_MAKE) check-scan-enable; \
	step final-xprop $(FINAL_MAKE) xprop; \
	step final-equivalence $(FINAL_MAKE) equiv-placed NETLIST=$(FINAL_DIR)/pnr/12_final.v; \
	step final-scan $(FINAL_MAKE) scan-sim SCAN_NETLIST=$(FINAL_DIR)/pnr/12_final.v; \
	step final-scan-exit $(FINAL_MAKE) scan-exit-sim SCAN_NETLIST=$(FINAL_DIR)/pnr/12_final.v; \
	step final-scan-exit-bad $(FINAL_MAKE) scan-sim-bad SCAN_NETLIST=$(FINAL_DIR)/pnr/12_final.v; \
	step eco-signoff signoff run signoff/sloc_final_eco.toml -j 8 $(SIGNOFF_FLAGS); \
	step eco-restop $(ECO_REV_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_eco; \
	step eco-pins python3 scripts/check_pins.py --def $(ECO_REV_DIR)/pnr/12_final.def --reference signoff/sloc.pins; \
	step eco-vt $(ECO_REV_MAKE) check-vt; \
	step eco-floorplan $(ECO_REV_MAKE) check-routed; \
	step eco-clock $(ECO_REV_MAKE) check-clock; \
	step eco-scan-enable $(ECO_REV_MAKE) check-scan-enable; \
	step eco-xprop $(ECO_REV_MAKE) xprop; \
	step eco-equivalence-netlist $(MAKE) --no-print-directory final-eco-equiv-netlist; \
	step eco-equivalence timeout -s KILL 900 $(ECO_REV_MAKE) EQUIV_WALL_S=300 equiv-placed NETLIST=$(ECO_REV_DIR)/equiv/12_final.v; \
	step eco-scan $(ECO_REV_MAKE) scan-sim SCAN_NETLIST=$(ECO_REV_DIR)/pnr/12_final.v; \
	step eco-scan-exit $(ECO_REV_MAKE) scan-exit-sim SCAN_NETLIST=$(ECO_REV_DIR)/pnr/12_final.v; \
	step eco-scan-exit-bad $(ECO_REV_MAKE) scan-sim-bad SCAN_NETLIST=$(ECO_REV_DIR)/pnr/12_final.v; \
	step eco-abstract cmp $(FINAL_DIR)/pnr/views/$(DESIGN).lef $(ECO_REV_DIR)/pnr/views/$(DESIGN).lef; \
	step fast-signoff signoff run signoff/sloc_fast.toml -j 8 $(SIGNOFF_FLAGS); \
	step fast-pins python3 scripts/check_pins.py --def $(FAST_DIR)/pnr/12_final.def --reference signoff/sloc.pins; \
	step fast-vt $(FAST_MAKE) check-vt; \
	step fast-floorplan $(FAST_MAKE) check-routed; \
	step fast-clock $(FAST_MAKE) check-clock; \
	step fast-scan-enable $(FAST_MAKE) check-scan-enable; \
	step fast-xprop $(FAST_MAKE) xprop; \
	step fast-equivalence $(FAST_MAKE) equiv-placed NETLIST=$(FAST_DIR)/pnr/12_final.v; \
	step fast-scan $(FAST_MAKE) scan-sim SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v; \
	step fast-scan-exit $(FAST_MAKE) scan-exit-sim SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v; \
	step fast-scan-exit-bad $(FAST_MAKE) scan-sim-bad SCAN_NETLIST=$(FAST_DIR)/pnr/12_final.v; \
	step fast-abstract cmp $(PNR_DIR)/views/$(DESIGN).lef $(FAST_DIR)/pnr/views/$(DESIGN).lef; \
	step lp-signoff signoff run signoff/sloc_lp.toml -j 8 $(SIGNOFF_FLAGS); \
	step lp-pins python3 scripts/check_pins.py --def $(LP_DIR)/pnr/12_final.def --reference signoff/sloc.pins; \
	step lp-vt $(LP_MAKE) check-vt; \
	step lp-floorplan $(LP_MAKE) check-routed; \
	step lp-clock $(LP_MAKE) check-clock; \
	step lp-scan-enable $(LP_MAKE) check-scan-enable; \
	step lp-xprop $(LP_MAKE) xprop; \
	step lp-equivalence $(LP_MAKE) equiv-placed NETLIST=$(LP_DIR)/pnr/12_final.v; \
	step lp-scan $(LP_MAKE) scan-sim SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v; \
	step lp-scan-exit $(LP_MAKE) scan-exit-sim SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v; \
	step lp-scan-exit-bad $(LP_MAKE) scan-sim-bad SCAN_NETLIST=$(LP_DIR)/pnr/12_final.v; \
	step lp-abstract cmp $(PNR_DIR)/views/$(DESIGN).lef $(LP_DIR)/pnr/views/$(DESIGN).lef; \
	step final-lp-signoff signoff run signoff/sloc_final_lp.toml -j 8 $(SIGNOFF_FLAGS); \
	step final-lp-restop $(FINAL_LP_MAKE) bench-case BENCH_TEST=drain_restop BENCH_CASES=tests/cases_eco; \
	step final-lp-pins python3 scripts/check_pins.py --def $(FINAL_LP_DIR)/pnr/12_final.def --reference signoff/sloc.pins; \
	step final-lp-vt $(FINAL_LP_MAKE) check-vt; \
	step final-lp-floorplan $(FINAL_LP_MAKE) check-routed; \
	step final-lp-clock $(FINAL_LP_MAKE) check-clock; \
	step final-lp-scan-enable $(FINAL_LP_MAKE) check-scan-enable; \
	step final-lp-xprop $(FINAL_LP_MAKE) xprop; \
	step final-lp-equivalence $(FINAL_LP_MAKE) equiv-placed NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v; \
	step final-lp-scan $(FINAL_LP_MAKE) scan-sim SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v; \
	step final-lp-scan-exit $(FINAL_LP_MAKE) scan-exit-sim SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v; \
	step final-lp-scan-exit-bad $(FINAL_LP_MAKE) scan-sim-bad SCAN_NETLIST=$(FINAL_LP_DIR)/pnr/12_final.v; \
	step final-lp-abstract cmp $(PNR_DIR)/views/$(DESIGN).lef $(FINAL_LP_DIR)/pnr/views/$(DESIGN).lef; \
	step base-views-in-top $(MAKE) --no-print-directory check-views-base; \
	step final-views-in-top $(MAKE) --no-print-directory check-views-final; \
	step eco-views-in-top $(MAKE) --no-print-directory check-views-eco; \
	step fast-views-in-top $(MAKE) --no-print-directory check-views-fast; \
	step lp-views-in-top $(MAKE) --no-print-directory check-views-lp; \
	step final-lp-views-in-top $(MAKE) --no-print-directory check-views-final-lp; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# HAND-OFF
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff
handoff: gds views final-views final-eco-views fast-views lp-views final-lp-views
	rm -rf $(HANDOFF_DIR)
	@for revision in base:$(PNR_DIR) final:$(FINAL_DIR)/pnr final_eco:$(ECO_REV_DIR)/pnr fast:$(FAST_DIR)/pnr lp:$(LP_DIR)/pnr final_lp:$(FINAL_LP_DIR)/pnr; do \
	    name=$${revision%%:*}; layout=$${revision#*:}; \
	    mkdir -p $(HANDOFF_DIR)/$$name; \
	    cp $$layout/12_final.gds $(HANDOFF_DIR)/$$name/$(DESIGN).gds; \
	    cp $$layout/views/$(DESIGN)* $(HANDOFF_DIR)/$$name/; \
	    python3 scripts/spare_list.py $$layout/12_final.def --out $(HANDOFF_DIR)/$$name/$(DESIGN)_spares.csv || exit 1; \
	done
	@ls $(HANDOFF_DIR)/*

# CLOCK CHECK
# Limits: registers within 5% of the period of each other, macros within 10%,
# and no clock pin later than the 350 ps that the port budgets leave the tree.
# The fast grade's spreads are 5% and 10% of 833 ps, rounded down.
REGISTER_SPREAD_PS ?= $(if $(filter fast,$(REVISION)),41,47)
MACRO_SPREAD_PS    ?= $(if $(filter fast,$(REVISION)),83,94)
CLOCK_LATENCY_PS   ?= 350

.PHONY: check-clock
clock_check = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" DEF_FILE=$(FINAL_DEF) \
              SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
              REGISTER_SPREAD_PS=$(REGISTER_SPREAD_PS) REGISTER_LATENCY_PS=$(CLOCK_LATENCY_PS) \
              MACRO_SPREAD_PS=$(MACRO_SPREAD_PS) MACRO_LATENCY_PS=$(CLOCK_LATENCY_PS) \
              $(OPENROAD) -exit -no_splash scripts/check_clock.tcl > $(PNR_DIR)/clock_check_$(2).log 2>&1; \
              status=$$?; grep -v '^\[\|^Warning' $(PNR_DIR)/clock_check_$(2).log; test $$status -eq 0

check-clock: $(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(VIEWS_DIR)/$(DESIGN)_func_ff.lib
	@$(call clock_check,SS,ss)
	@$(call clock_check,FF,ff)

# SCAN ENABLE CHECK
# The final revision's layout times scan_en over three clock periods, so every
# path from it is checked here in the shift mode with scan_en left free.
# SCAN_ENABLE_DELAY_PS replaces the mode's input delay, to show a failure.
SCAN_ENABLE_DELAY_PS ?=

.PHONY: check-scan-enable
scan_enable_check = PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" DEF_FILE=$(FINAL_DEF) \
                    SDC_FILE=$(SHIFT_SDC) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(2).spef INPUT_DELAY_PS=$(SCAN_ENABLE_DELAY_PS) \
                    $(OPENROAD) -exit -no_splash scripts/check_scan_enable.tcl > $(PNR_DIR)/scan_enable_$(2).log 2>&1; \
                    status=$$?; grep -h '^scan enable' $(PNR_DIR)/scan_enable_$(2).log; \
                    test $$status -eq 0 || { grep -h 'Error' $(PNR_DIR)/scan_enable_$(2).log; exit 1; }

check-scan-enable: $(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(VIEWS_DIR)/$(DESIGN)_func_ff.lib
	@$(call scan_enable_check,SS,ss)
	@$(call scan_enable_check,FF,ff)

# WORST PATHS
# The worst setup and hold paths of each revision's last whole sign-off, for
# the release record.
.PHONY: worst-paths
worst-paths:
	@echo "base"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc/timing
	@echo "final"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc-final/timing
	@echo "final-eco"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc-final-eco/timing
	@echo "fast"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc-fast/timing
	@echo "lp"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc-lp/timing
	@echo "final-lp"; python3 scripts/worst_paths.py $(BUILD)/signoff/sloc-final-lp/timing
