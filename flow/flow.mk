# LAYOUT
# Each stage reads the database of the one before and writes its own .odb and
# .def into PNR_DIR.
PNR_DIR      ?= build/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_NETLIST  ?= $(SYNTH_NETLIST)
PNR_SDC      ?= constraints/layout/flow.sdc
# Share of overflow below which timing-driven placement keeps its buffers and
# sizes (-keep_resize_below_overflow); empty for the placer's default. With 0
# none are kept, which took 55 um2 off the base at global route.
PLACE_KEEP_RESIZE ?= 0
PNR_FUNC_SDC ?= constraints/func.sdc
OPENROAD     ?= openroad
PNR_COMMON   := flow/common.tcl flow/settings.tcl
# Constraint files by content, with the layout SDC outside constraints/*.sdc
PNR_SDC_FILES = $(SDC_FILES) $(filter-out $(SDC_FILES),$(PNR_SDC))

# Spare groups of each unit (name, register pattern, count), by revision in the Makefile
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) \
          NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) FUNC_SDC_FILE=$(PNR_FUNC_SDC) PLACE_KEEP_RESIZE=$(PLACE_KEEP_RESIZE) \
          SPARE_UNITS='$(SPARE_UNITS)'

# A stage: name, script, previous database, further inputs by content
define pnr_stage
$(PNR_DIR)/$(1).odb: $(3) $$(call content_stamp,pnr-$(1),$(2) $(PNR_COMMON) $(4),$(PLACE_KEEP_RESIZE)$(5))
	@mkdir -p $$(@D)
	@echo "layout stage $(1)"
	@$$(PNR_ENV) $$(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -h 'utilization\|placed cells\|^wns\|^tns\|chain [0-9]\|swapped\|spare groups' $(PNR_DIR)/$(1).log || true
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_pins,flow/pins.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_macros,flow/macros.tcl,$(PNR_DIR)/2_pins.odb))
$(eval $(call pnr_stage,4_pdn,flow/pdn.tcl,$(PNR_DIR)/3_macros.odb))
$(eval $(call pnr_stage,5_scan,flow/scan_swap.tcl,$(PNR_DIR)/4_pdn.odb))
$(eval $(call pnr_stage,6_global,flow/place.tcl,$(PNR_DIR)/5_scan.odb,$(PNR_SDC_FILES)))
$(eval $(call pnr_stage,6_spares,flow/spares.tcl,$(PNR_DIR)/6_global.odb,,$(SPARE_UNITS)))
$(eval $(call pnr_stage,7_stitched,flow/scan_stitch.tcl,$(PNR_DIR)/6_spares.odb))
$(eval $(call pnr_stage,8_placed,flow/detail_place.tcl,$(PNR_DIR)/7_stitched.odb,$(PNR_SDC_FILES)))

# PICTURE
$(PNR_DIR)/8_placed.png: $(PNR_DIR)/8_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) PICTURE_STAGE=8_placed \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# FLOORPLAN CHECK
$(PNR_DIR)/floorplan_check.txt: $(PNR_DIR)/8_placed.odb scripts/check_floorplan.py flow/settings.tcl
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/8_placed.def --settings flow/settings.tcl \
	    --lef-dir $(PLATFORM_DIR)/lef > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: floorplan global-place place picture check-floorplan
floorplan: $(PNR_DIR)/4_pdn.odb
global-place: $(PNR_DIR)/6_global.odb
place: $(PNR_DIR)/8_placed.odb
picture: $(PNR_DIR)/8_placed.png
check-floorplan: $(PNR_DIR)/floorplan_check.txt

# SUPPLY DROP
$(PNR_DIR)/ir_drop.log: $(PNR_DIR)/8_placed.odb flow/ir_drop.tcl $(PNR_COMMON)
	@$(PNR_ENV) $(PNR_RUN) flow/ir_drop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h 'Net  \|Worstcase IR\|Percentage' $@

.PHONY: ir-drop
ir-drop: $(PNR_DIR)/ir_drop.log
