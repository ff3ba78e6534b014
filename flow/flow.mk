FLOW_DIR ?= build/tde
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v

ifndef PNR_TOOL
include tools/tools.mk
endif

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
LAYOUT_SDC ?= constraints/layout.sdc
export SDC_FILE = $(LAYOUT_SDC)
export CORE_OUTLINE ?= 176.580 285.120
export PIN_PLACES
export GRADE
export SPARES
export LOW_POWER
export WIDE

# hooks that the scripts call
hooks = $(wildcard $(patsubst %,$(FLOW_HOOKS)/%.tcl,$(shell sed -n 's/^ *flow_hook \([a-z_]*\).*/\1/p' $(1) 2>/dev/null)))

FLOW_SCRIPTS := $(call sourced,flow/setup.tcl) $(call sourced,$(SDC_FILE))
FLOW_SCRIPTS += $(call hooks,$(FLOW_SCRIPTS))

# stamps of a stage script with what it sources and calls, and of the variables that change its result
stage_inputs = $(call stamps,$(sort $(call sourced,$(1)) $(call hooks,$(call sourced,$(1))) $(FLOW_SCRIPTS))) \
  $(call value_stamps,$(2) THREADS PLATFORM_DIR GRADE SPARES $(if $(LOW_POWER),LOW_POWER) $(if $(WIDE),WIDE))

.PHONY: synth floorplan place cts groute route eco finish gds picture place-picture spare-picture power-sources power-estimate power-breakdown

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
picture: $(FLOW_DIR)/tde.png

$(FLOW_DIR)/2_floorplan.odb: $(call stamps,$(SYNTH_NETLIST) $(PIN_PLACES)) $(call stage_inputs,flow/floorplan.tcl,SYNTH_NETLIST CORE_OUTLINE PIN_PLACES) | $(SYNTH_NETLIST)
	$(call run_stage,floorplan,SYNTH_NETLIST=$(SYNTH_NETLIST))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(call stage_inputs,flow/place.tcl,PLACEMENT_SEED)
	$(call run_stage,place)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(call stage_inputs,flow/cts.tcl)
	$(call run_stage,cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(call stage_inputs,flow/groute.tcl)
	$(call run_stage,groute)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb $(call stage_inputs,flow/route.tcl)
	$(call run_stage,route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb $(call stage_inputs,flow/eco.tcl)
	$(call run_stage,eco)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(call stage_inputs,flow/finish.tcl)
	$(call run_stage,finish)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(call stamps,flow/gds.py) $(call value_stamps,PLATFORM_DIR)
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(REPORTS_DIR)/gds.log 2>&1 || (tail -20 $(REPORTS_DIR)/gds.log; exit 1)

$(FLOW_DIR)/tde.png: $(FLOW_DIR)/6_final.odb $(call stamps,flow/picture.tcl) $(call value_stamps,PLATFORM_DIR)
	DEF_FILE=$(FLOW_DIR)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(REPORTS_DIR)/picture.log 2>&1 \
	  || (tail -20 $(REPORTS_DIR)/picture.log; exit 1)

# placement with its memories, fields and pins, which the routed picture hides
place-picture: $(FLOW_DIR)/tde_place.png

$(FLOW_DIR)/tde_place.png: $(FLOW_DIR)/3_place.odb $(call stamps,flow/place_picture.py) $(call value_stamps,PLATFORM_DIR)
	klayout -zz -r flow/place_picture.py -rd def_file=$(FLOW_DIR)/3_place.def -rd fields_report=$(REPORTS_DIR)/3_place_fields.txt \
	  -rd platform=$(PLATFORM_DIR) -rd out=$@ > $(REPORTS_DIR)/place_picture.log 2>&1 || (tail -20 $(REPORTS_DIR)/place_picture.log; exit 1)

# map of the spare islands among the memories, for the integration notes
spare-picture: $(FLOW_DIR)/spares.png

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/6_final.odb $(call stamps,flow/spare_picture.py)
	klayout -zz -r flow/spare_picture.py -rd def_file=$(FLOW_DIR)/6_final.def -rd platform=$(PLATFORM_DIR) -rd out=$@ \
	  > $(REPORTS_DIR)/spare_picture.log 2>&1 || (tail -20 $(REPORTS_DIR)/spare_picture.log; exit 1)

# supply feed points of the sign-off configuration, from the straps of the final layout
power-sources: $(FLOW_DIR)/6_final.odb flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(FLOW_DIR)/6_final.def $(CONFIG)

# the flow's power estimate of a stage at SS, on the activity of a workload run
# The activity file is a sign-off run's (activity/activity.tcl); the memories' given power comes
# from the limits.
ESTIMATE_STAGE ?= 3_place
ESTIMATE_ACTIVITY ?= build/signoff/$(notdir $(FLOW_DIR))/activity/activity.tcl
ESTIMATE_PARASITICS ?= $(if $(filter 6_final 5_route 5_3_eco,$(ESTIMATE_STAGE)),$(FLOW_DIR)/$(ESTIMATE_STAGE).spef,$(if $(filter 5_1_grt,$(ESTIMATE_STAGE)),global_route,placement))
ESTIMATE_MACRO_MW = $(shell sed -n '/^\[power.macro_mw\]/,/^\[/s/^\([a-z0-9_]*\) *= *\([0-9.]*\)/\1 \2/p' signoff/tde.limits.toml)

power-estimate:
	test -f $(ESTIMATE_ACTIVITY) || (echo "no activity file $(ESTIMATE_ACTIVITY)"; exit 1)
	$(call run_stage,power_estimate,VIEW_CORNER=slow ESTIMATE_DB=$(FLOW_DIR)/$(ESTIMATE_STAGE).odb \
	  ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_MACRO_MW="$(ESTIMATE_MACRO_MW)" ESTIMATE_REPORT=$(REPORTS_DIR)/$(ESTIMATE_STAGE)_power.txt,_$(ESTIMATE_STAGE))
	grep -h "^estimate:" $(REPORTS_DIR)/power_estimate_$(ESTIMATE_STAGE).log

# power of the configuration's sign-off run summed by unit
POWER_RUN ?= build/signoff/$(basename $(notdir $(CONFIG)))

power-breakdown:
	$(PYTHON) flow/power_breakdown.py $(POWER_RUN) --netlist $(FLOW_DIR)/6_final.v \
	  --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' --lef '$(PLATFORM_DIR)/lef/fakeram*.lef' \
	  --json $(REPORTS_DIR)/power_breakdown.json
