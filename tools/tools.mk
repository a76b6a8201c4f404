# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

THREADS       ?= 8
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1800

# A flow stage is one Tcl script run by the router; the flow appends the script.
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)
SIM_RUN = $(POPPY) sim
EQUIV_RUN = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tools/equiv/run.sh --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

# SOURCES
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC  ?= constraints/func.sdc
NTAPS      ?= 2
SYNTH_SLVT ?= 1
SYNTH_EFFORT ?= medium
SYNTH_GOAL   ?= balanced
SYNTH_TRIES  ?= 1

# SYNTHESIS
# build/synth holds the design's NTAPS of 2; other values go to build/synth/ntapsN.
SYNTH_DIR     = build/synth$(if $(filter 2,$(NTAPS)),,/ntaps$(NTAPS))
SYNTH_NETLIST = $(SYNTH_DIR)/sloc.v

$(SYNTH_NETLIST): $(call content_stamp,synth-ntaps$(NTAPS),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,slvt=$(SYNTH_SLVT)$(if $(filter-out medium,$(SYNTH_EFFORT)), effort=$(SYNTH_EFFORT))$(if $(filter-out balanced,$(SYNTH_GOAL)), goal=$(SYNTH_GOAL))$(if $(filter-out 1,$(SYNTH_TRIES)), tries=$(SYNTH_TRIES)))
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/sloc.f
	$(GATESYN) tools/synth.tcl -ntaps $(NTAPS) -threads $(SYNTH_THREADS) -slvt $(SYNTH_SLVT) -effort $(SYNTH_EFFORT) -goal $(SYNTH_GOAL) -tries $(SYNTH_TRIES) \
	    -files $(@D)/sloc.f -sdc $(SYNTH_SDC) -out $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-04[0-2]\|SDC-00' $(@D)/synth.log || true
	@cat $(@D)/summary.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The netlist is a prerequisite by date, since it is rewritten only when its own inputs change.
$(SYNTH_DIR)/equiv/verdict.txt: $(SYNTH_NETLIST) $(call content_stamp,equiv-tools,tools/equiv/run.sh tools/equiv/job.yaml.in)
	$(EQUIV_RUN) --ntaps $(NTAPS) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --files $(SYNTH_DIR)/sloc.f --libs $(SYNTH_DIR)/libs.txt --work $(@D) > $(@D).log 2>&1 \
	    || { cat $(@D).log; exit 1; }
	@cp $(@D).log $@
	@cat $@

.PHONY: equiv-synth equiv-placed
equiv-synth: $(SYNTH_DIR)/equiv/verdict.txt

# A placed netlist has scan: shift is held off and the chains' outputs are not compared.
equiv-placed: $(SYNTH_NETLIST)
	@test -n "$(NETLIST)" || { echo "equiv-placed: give NETLIST=path"; exit 1; }
	$(EQUIV_RUN) --scan --ntaps $(NTAPS) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	    --files $(SYNTH_DIR)/sloc.f --libs $(SYNTH_DIR)/libs.txt --work $(SYNTH_DIR)/equiv-placed
