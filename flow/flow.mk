FLOW_DIR ?= build/tde
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v

ifndef PNR_TOOL
include tools/tools.mk
endif

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export SDC_FILE = constraints/layout.sdc
export CORE_OUTLINE ?= 178.848 285.120
export SYNTH_NETLIST

FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl constraints/layout.sdc constraints/clock.sdc constraints/streams.sdc

.PHONY: synth floorplan place cts groute route eco finish gds views picture power-sources

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/views/tde.lef $(FLOW_DIR)/views/tde_slow.lib $(FLOW_DIR)/views/tde_fast.lib
picture: $(FLOW_DIR)/tde.png

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(call run_stage,floorplan)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/clone.tcl flow/port_registers.tcl flow/scan_stitch.tcl
	$(call run_stage,place)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clone.tcl
	$(call run_stage,cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/groute.tcl flow/clone_inputs.tcl
	$(call run_stage,groute)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/route.tcl
	$(call run_stage,route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/clone_inputs.tcl
	$(call run_stage,eco)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb flow/finish.tcl
	$(call run_stage,finish)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(REPORTS_DIR)/gds.log 2>&1 || (tail -20 $(REPORTS_DIR)/gds.log; exit 1)

$(FLOW_DIR)/tde.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	DEF_FILE=$(FLOW_DIR)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(REPORTS_DIR)/picture.log 2>&1 \
	  || (tail -20 $(REPORTS_DIR)/picture.log; exit 1)

$(FLOW_DIR)/views/tde.lef $(FLOW_DIR)/views/tde_slow.lib $(FLOW_DIR)/views/tde_fast.lib &: $(FLOW_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(FLOW_DIR)/views
	$(call run_stage,views,VIEW_CORNER=slow,_slow)
	$(call run_stage,views,VIEW_CORNER=fast,_fast)

# supply feed points of the sign-off configuration, from the straps of the final layout
power-sources: $(FLOW_DIR)/6_final.odb flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(FLOW_DIR)/6_final.def signoff/tde.toml
