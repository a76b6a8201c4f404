# HARNESS CHECK OF THE VIEWS
# The views and the layout are named by path and never as prerequisites, so
# that no layout stage runs from here.
HARNESS_DIR          ?= $(BUILD)/harness
HARNESS_BASE_VIEWS   ?= $(PNR_DIR)/views
HARNESS_BASE_LAYOUT  ?= $(PNR_DIR)/12_final.odb
HARNESS_FINAL_VIEWS  ?= $(FINAL_DIR)/pnr/views
HARNESS_FINAL_LAYOUT ?= $(FINAL_DIR)/pnr/12_final.odb
HARNESS_ECO_VIEWS    ?= $(ECO_REV_DIR)/pnr/views
HARNESS_ECO_LAYOUT   ?= $(ECO_REV_DIR)/pnr/12_final.odb
HARNESS_BASE_OUT     ?= $(HARNESS_DIR)/base/check
HARNESS_FINAL_OUT    ?= $(HARNESS_DIR)/final/check
HARNESS_ECO_OUT      ?= $(HARNESS_DIR)/final_eco/check
HARNESS_FAST_VIEWS   ?= $(FAST_DIR)/pnr/views
HARNESS_FAST_LAYOUT  ?= $(FAST_DIR)/pnr/12_final.odb
HARNESS_FAST_OUT     ?= $(HARNESS_DIR)/fast/check
HARNESS_LP_VIEWS     ?= $(LP_DIR)/pnr/views
HARNESS_LP_LAYOUT    ?= $(LP_DIR)/pnr/12_final.odb
HARNESS_LP_OUT       ?= $(HARNESS_DIR)/lp/check
HARNESS_FINAL_LP_VIEWS  ?= $(FINAL_LP_DIR)/pnr/views
HARNESS_FINAL_LP_LAYOUT ?= $(FINAL_LP_DIR)/pnr/12_final.odb
HARNESS_FINAL_LP_OUT    ?= $(HARNESS_DIR)/final_lp/check
HARNESS_BUS          ?= 32
HARNESS_CROSS        ?= 32
HARNESS_TOLERANCE_PS ?= 10
HARNESS_SDC_DIR      ?= constraints/harness
HARNESS_THREADS      ?= 4
HARNESS_VIEW_FILES    = $(DESIGN).lef $(DESIGN).v $(DESIGN)_ss.spef $(DESIGN)_ff.spef \
                        $(foreach mode,func shift,$(foreach corner,ss ff,$(DESIGN)_$(mode)_$(corner).lib))

harness_corner = $(call corner_libs,$(if $(filter ss,$(1)),SS,FF))

# A timing session: $(1) folder, $(2) views, $(3) layout, $(4) mode, $(5) corner
define harness_timing
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(5) MODE=$(4) HARNESS_SDC=$(HARNESS_SDC_DIR)/$(4).sdc \
	    LIB_FILES='$(call harness_corner,$(5)) $(2)/$(DESIGN)_$(4)_$(5).lib' HARNESS_ODB=$(1)/harness.odb \
	    OUT_FILE=$(1)/timing/model_$(4)_$(5).tsv \
	    $(PNR_RUN) flow/harness_timing.tcl > $(1)/timing/model_$(4)_$(5).log 2>&1 \
	    || { tail -20 $(1)/timing/model_$(4)_$(5).log; exit 1; }
	@grep -h '^wrapper' $(1)/timing/model_$(4)_$(5).log
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(5) MODE=$(4) HARNESS_SDC=$(HARNESS_SDC_DIR)/$(4).sdc \
	    LIB_FILES='$(call harness_corner,$(5))' BLOCK_ODB=$(3) SPEF_FILE=$(2)/$(DESIGN)_$(5).spef \
	    MODEL_FILE=$(1)/timing/model_$(4)_$(5).tsv OUT_FILE=$(1)/timing/block_$(4)_$(5).tsv \
	    $(PNR_RUN) flow/harness_block.tcl > $(1)/timing/block_$(4)_$(5).log 2>&1 \
	    || { tail -20 $(1)/timing/block_$(4)_$(5).log; exit 1; }
endef

# The whole check: $(1) folder, $(2) views, $(3) layout. A failed route does
# not stop the timing, and the verdict comes last.
define harness_check
	@for file in $(addprefix $(2)/,$(HARNESS_VIEW_FILES)) $(3); do \
	    test -f $$file || { echo "harness check: missing $$file (build the views, or give their folder and layout)"; exit 1; }; \
	done
	@rm -rf $(1); mkdir -p $(1)/timing $(1)/reports
	@echo "harness check of $(2) and $(3)"
	@python3 scripts/harness_top.py --netlist $(2)/$(DESIGN).v --module $(DESIGN) --bus $(HARNESS_BUS) \
	    --cross $(HARNESS_CROSS) -o $(1)/sloc_harness.v
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports HARNESS_LEF=$(2)/$(DESIGN).lef \
	    HARNESS_NETLIST=$(1)/sloc_harness.v LIB_FILES='$(call harness_corner,ss) $(2)/$(DESIGN)_func_ss.lib' \
	    $(PNR_RUN) flow/harness.tcl > $(1)/harness.log 2>&1; \
	    grep -h '^die\|^detailed route:\|^router check\|^wiring\|^shapes on\|^bus nets\|^nets across\|^harness crossing\|harness route:' $(1)/harness.log; \
	    test -f $(1)/harness.odb || { tail -20 $(1)/harness.log; exit 1; }
	$(call harness_timing,$(1),$(2),$(3),func,ss)
	$(call harness_timing,$(1),$(2),$(3),func,ff)
	$(call harness_timing,$(1),$(2),$(3),shift,ss)
	$(call harness_timing,$(1),$(2),$(3),shift,ff)
	@python3 scripts/check_views.py --timing $(1)/timing --tolerance $(HARNESS_TOLERANCE_PS) \
	    --summary $(1)/timing/summary.csv > $(1)/timing.txt; status=$$?; cat $(1)/timing.txt; \
	    failed=""; grep -q '^harness route: pass' $(1)/harness.log || failed="route"; \
	    grep -q '^harness crossing: pass' $(1)/harness.log || failed="$$failed crossing"; \
	    [ $$status -eq 0 ] || failed="$$failed timing"; \
	    if [ -z "$$failed" ]; then echo "harness check: pass"; else echo "harness check: fail ($${failed# })"; exit 1; fi
endef

.PHONY: check-views check-views-base check-views-final check-views-eco check-views-fast check-views-lp check-views-final-lp check-views-bad
check-views check-views-base check-views-final check-views-eco check-views-fast check-views-lp check-views-final-lp check-views-bad: THREADS = $(HARNESS_THREADS)

check-views: check-views-base check-views-final check-views-eco check-views-fast check-views-lp check-views-final-lp

check-views-base:
	$(call harness_check,$(HARNESS_BASE_OUT),$(HARNESS_BASE_VIEWS),$(HARNESS_BASE_LAYOUT))

check-views-final:
	$(call harness_check,$(HARNESS_FINAL_OUT),$(HARNESS_FINAL_VIEWS),$(HARNESS_FINAL_LAYOUT))

check-views-eco:
	$(call harness_check,$(HARNESS_ECO_OUT),$(HARNESS_ECO_VIEWS),$(HARNESS_ECO_LAYOUT))

# The fast grade's harness runs at its own clock.
check-views-fast: HARNESS_SDC_DIR = constraints/fast/harness
check-views-fast:
	$(call harness_check,$(HARNESS_FAST_OUT),$(HARNESS_FAST_VIEWS),$(HARNESS_FAST_LAYOUT))

check-views-lp:
	$(call harness_check,$(HARNESS_LP_OUT),$(HARNESS_LP_VIEWS),$(HARNESS_LP_LAYOUT))

check-views-final-lp:
	$(call harness_check,$(HARNESS_FINAL_LP_OUT),$(HARNESS_FINAL_LP_VIEWS),$(HARNESS_FINAL_LP_LAYOUT))

# NEGATIVE CASES
# Each runs the whole check on a copy of the base views with one fault, and
# passes only if the check fails for that fault.
HARNESS_BAD_DIR = $(HARNESS_DIR)/base/negative
HARNESS_BAD_PIN ?= in_a0[5]
# Layer, and the heights in um of a gap across the block's cover
HARNESS_BAD_BAND ?= M4 76.0 78.0

check-views-bad:
	@rm -rf $(HARNESS_BAD_DIR); mkdir -p $(HARNESS_BAD_DIR)
	@python3 scripts/harness_bad_views.py --views $(HARNESS_BASE_VIEWS) --out $(HARNESS_BAD_DIR)/arc/views \
	    --drop-arc $(DESIGN)_func_ss.lib '$(HARNESS_BAD_PIN)' setup_rising
	@if $(MAKE) --no-print-directory check-views-base HARNESS_BASE_OUT=$(HARNESS_BAD_DIR)/arc/check \
	        HARNESS_BASE_VIEWS=$(HARNESS_BAD_DIR)/arc/views > $(HARNESS_BAD_DIR)/arc.log 2>&1; then \
	    echo "negative case arc: the check passed"; exit 1; fi
	@grep -F 'fault: func ss: $(HARNESS_BAD_PIN) setup' $(HARNESS_BAD_DIR)/arc.log | grep 'no arc in the model' \
	    || { tail -20 $(HARNESS_BAD_DIR)/arc.log; echo "negative case arc: failed for another reason"; exit 1; }
	@echo "negative case arc: the check failed on the missing arc"
	@python3 scripts/harness_bad_views.py --views $(HARNESS_BASE_VIEWS) --out $(HARNESS_BAD_DIR)/abstract/views \
	    --fill-m7 1.08
	@if $(MAKE) --no-print-directory check-views-base HARNESS_BASE_OUT=$(HARNESS_BAD_DIR)/abstract/check \
	        HARNESS_BASE_VIEWS=$(HARNESS_BAD_DIR)/abstract/views > $(HARNESS_BAD_DIR)/abstract.log 2>&1; then \
	    echo "negative case abstract: the check passed"; exit 1; fi
	@grep 'harness route: .*bus nets not over the block on reserved M7 tracks' $(HARNESS_BAD_DIR)/abstract/check/harness.log \
	    || { tail -20 $(HARNESS_BAD_DIR)/abstract.log; echo "negative case abstract: failed for another reason"; exit 1; }
	@echo "negative case abstract: the check failed on the bus over the block"
	@python3 scripts/harness_bad_views.py --views $(HARNESS_BASE_VIEWS) --out $(HARNESS_BAD_DIR)/cover/views \
	    --open-band $(HARNESS_BAD_BAND)
	@if $(MAKE) --no-print-directory check-views-base HARNESS_BASE_OUT=$(HARNESS_BAD_DIR)/cover/check \
	        HARNESS_BASE_VIEWS=$(HARNESS_BAD_DIR)/cover/views > $(HARNESS_BAD_DIR)/cover.log 2>&1; then \
	    echo "negative case cover: the check passed"; exit 1; fi
	@grep 'harness crossing: fail (.*inside the block outline' $(HARNESS_BAD_DIR)/cover/check/harness.log \
	    || { tail -20 $(HARNESS_BAD_DIR)/cover.log; echo "negative case cover: failed for another reason"; exit 1; }
	@echo "negative case cover: the check failed on nets across the block"
