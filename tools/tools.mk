SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
THREADS ?= 8
export THREADS
export FLOW_HOOKS = tools/hooks
FLOW_DIR ?= build/tde
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v

RTL_FILES = $(or $(DESIGN_RTL),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
LAYOUT_SDC ?= constraints/layout.sdc
SYNTH_CONSTRAINTS = $(LAYOUT_SDC)

SYNTH_INPUTS = $(RTL_FILES) $(call sourced,$(SYNTH_CONSTRAINTS)) tools/synth.tcl

$(SYNTH_NETLIST): $(call stamps,$(SYNTH_INPUTS)) $(call value_stamps,RTL_FILES THREADS PLATFORM_DIR $(if $(RTL_DEFINES),RTL_DEFINES))
	mkdir -p $(FLOW_DIR)/reports
	TOP=tde SYNTH_DIR=$(FLOW_DIR) SDC=$(SYNTH_CONSTRAINTS) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" \
	  MEMORIES="fakeram7_256x256 fakeram_256x128 fakeram7_2048x39" \
	  $(SYNTH_TOOL) --run-record $(FLOW_DIR)/synth.run.json tools/synth.tcl > $(FLOW_DIR)/reports/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/reports/1_synth.log; exit 1)
	grep -h "FLOW-040" $(FLOW_DIR)/reports/1_synth.log

# one layout stage: the stage's script, then optional variables for it and a suffix for its log
define run_stage
	mkdir -p $(FLOW_DIR)/reports
	$(2) $(PNR_TOOL) -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_DIR)/reports/$(1)$(3).log 2>&1 \
	  || (tail -30 $(FLOW_DIR)/reports/$(1)$(3).log; exit 1)
endef

# a cone mapped by synthesis onto the cells that a list leaves free: source, libraries, list of
# cells not to use, netlist
define map_cone
	$(SYNTH_TOOL) --top eco_cone $(addprefix --lib ,$(2)) $$(sed 's/^/--dont-use /' $(3)) --same-polarity \
	  -o $(4) $(1) > $(4:.v=.log) 2>&1 || (tail -20 $(4:.v=.log); exit 1)
	grep -h "FLOW-040" $(4:.v=.log)
endef
