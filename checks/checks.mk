PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_BUILD ?= build/checks
FUNC_SDC ?= constraints/func.sdc
CHECK_RTL := $(or $(DESIGN_RTL),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# prefix of the configuration's own case folders
CASE_PREFIX := $(if $(WIDE),wide_)

# layout inputs
CHECK_PLACED_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_FINAL_DEF ?= $(FLOW_DIR)/6_final.def
CHECK_FINAL_SPEF ?= $(FLOW_DIR)/6_final.spef
CHECK_FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v

.PHONY: checks check-vt-mix check-blend-latency check-fanout check-stage-balance check-clock-tree \
  check-floorplan check-scan-shift check-xcheck check-search-retire check-views check-views-fault check-faults scan-shift-prepare

# every check, each run to its end
CHECK_NAMES := vt-mix blend-latency fanout stage-balance clock-tree floorplan scan-shift xcheck search-retire views restart \
  reset-cases $(if $(GATED_MEMORIES),reset-cases-netlist stream-lead) scan-traffic $(if $(DROP_IN),drop-in) $(if $(SPARE_CELLS),spares spares-fault) \
  $(if $(WIDE),wb-loop luma-wrap acc-queue)

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  echo "== check-$$name"; \
	  $(CHECK_MAKE) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "every check passed"

# kit memory models with the write fixed
# The kit's fakeram models OR a write into the old word. The copies replace the word instead,
# and the grep stops the build if the kit's line has changed and the fix did not apply.
CHECK_MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_2048x39
CHECK_MACRO_MODELS := $(CHECK_MACROS:%=$(CHECK_BUILD)/models/%.v)

$(CHECK_BUILD)/models/%.v: $(PLATFORM_DIR)/verilog/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# vt mix
VT_MIX_DESIGN ?= $(CHECK_FINAL_DEF)

check-vt-mix:
	$(PYTHON) checks/vt_mix.py $(VT_MIX_DESIGN)

# blend latency
BLEND_LATENCY_DIR ?= $(CHECK_BUILD)/blend_latency
BLEND_LATENCY_RTL ?= $(CHECK_RTL)
BLEND_LATENCY_CASE ?= tests/cases/$(CASE_PREFIX)workload

sim-blend-latency: $(CHECK_MACRO_MODELS)

check-blend-latency: sim-blend-latency
	$(PYTHON) checks/blend_latency.py $(BLEND_LATENCY_DIR)/sim.log

# high-fanout registers
FANOUT_DESIGN ?= $(CHECK_FINAL_DEF)
FANOUT_DIR ?= $(CHECK_BUILD)/fanout

check-fanout:
	$(PYTHON) checks/fanout.py $(FANOUT_DESIGN) --log $(FANOUT_DIR)/openroad.log

# blend stage balance
STAGE_BALANCE_DEF ?= $(CHECK_FINAL_DEF)
STAGE_BALANCE_SPEF ?= $(CHECK_FINAL_SPEF)
STAGE_BALANCE_DIR ?= $(CHECK_BUILD)/stage_balance

check-stage-balance:
	$(PYTHON) checks/stage_balance.py $(STAGE_BALANCE_DEF) $(STAGE_BALANCE_SPEF) --sdc $(FUNC_SDC) --out $(STAGE_BALANCE_DIR)

# clock tree
CLOCK_TREE_DEF ?= $(CHECK_FINAL_DEF)
CLOCK_TREE_SPEF ?= $(CHECK_FINAL_SPEF)
CLOCK_TREE_DIR ?= $(CHECK_BUILD)/clock_tree
CLOCK_TREE_WATCH ?=

check-clock-tree:
	$(PYTHON) checks/clock_tree.py $(CLOCK_TREE_DEF) $(CLOCK_TREE_SPEF) --sdc $(FUNC_SDC) --out $(CLOCK_TREE_DIR) \
	  $(foreach pattern,$(CLOCK_TREE_WATCH),--watch '$(pattern)')

# floorplan and scan targets of the placed design
FLOORPLAN_DEF ?= $(CHECK_PLACED_DEF)
FLOORPLAN_FIELDS ?= $(FLOW_DIR)/reports/3_place_fields.txt

check-floorplan:
	$(PYTHON) checks/floorplan.py $(FLOORPLAN_DEF) --settings flow/settings.tcl --fields $(FLOORPLAN_FIELDS)

# scan shift
SCAN_SHIFT_DIR ?= $(CHECK_BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(CHECK_FINAL_NETLIST)

sim-scan-shift: $(CHECK_MACRO_MODELS) scan-shift-prepare

scan-shift-prepare:
	$(PYTHON) checks/scan_shift.py prepare --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR)

check-scan-shift: sim-scan-shift
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN_SHIFT_DIR)

# unknown control outputs
XCHECK_DIR ?= $(CHECK_BUILD)/xcheck
XCHECK_RTL ?= $(CHECK_RTL)
XCHECK_CASE ?= tests/cases/$(CASE_PREFIX)restart
XCHECK_CYCLES ?= 10000

sim-xcheck: $(CHECK_MACRO_MODELS)

check-xcheck: sim-xcheck
	$(PYTHON) checks/xcheck.py $(XCHECK_DIR)/sim.log --cycles $(XCHECK_CYCLES)

# faults
# Each check runs once on a bad input and must fail with the message that names the fault.
# The RTL faults damage copies of one file, the layout faults damage copies of the layout.
FAULT_DIR := $(CHECK_BUILD)/faults

define expect_failure
	@mkdir -p $(FAULT_DIR); \
	if $(CHECK_MAKE) $(2) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed on its bad input"; exit 1; \
	elif grep -q -E '$(3)' $(FAULT_DIR)/$(1).log; then \
	  echo "$(1): failed as expected: $$(grep -m1 -E '$(3)' $(FAULT_DIR)/$(1).log)"; \
	else \
	  echo "$(1): failed for another reason, see $(FAULT_DIR)/$(1).log"; tail -n 5 $(FAULT_DIR)/$(1).log; exit 1; \
	fi
endef

# an output register added behind the blend
$(FAULT_DIR)/late/tde_blend.sv: rtl/tde_blend.sv
	mkdir -p $(@D)
	sed 's/^  assign pixel_valid *= stage6_valid;/  logic [6:0] late_valid;\n  always_ff @(posedge clk) late_valid <= {late_valid[5:0], stage6_valid};\n  assign pixel_valid = late_valid[6];/' $< > $@.tmp
	grep -q 'late_valid\[6\]' $@.tmp
	mv $@.tmp $@

# write-back valid without its reset
$(FAULT_DIR)/unreset/tde_stream_out.sv: rtl/tde_stream_out.sv
	mkdir -p $(@D)
	sed '/^ *wb_out_valid *<= 1.b0;/d' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(FAULT_DIR)/flipped.def: $(CHECK_PLACED_DEF) checks/faults.py
	$(PYTHON) checks/faults.py flip-macro $< $@

$(FAULT_DIR)/bare_stage.def: $(CHECK_FINAL_DEF) checks/faults.py
	$(PYTHON) checks/faults.py bare-stage $< $@ --pattern 'u_blend\.stage6_'

$(FAULT_DIR)/clock_bypass.def: $(CHECK_FINAL_DEF) checks/faults.py
	$(PYTHON) checks/faults.py clock-bypass $< $@ --pattern 'u_stream_out\.pix_out_valid\$$'

$(FAULT_DIR)/scan_enable.v: $(CHECK_FINAL_NETLIST) checks/faults.py
	$(PYTHON) checks/faults.py scan-enable $< $@

check-faults: $(FAULT_DIR)/late/tde_blend.sv $(FAULT_DIR)/unreset/tde_stream_out.sv $(FAULT_DIR)/flipped.def \
  $(FAULT_DIR)/bare_stage.def $(FAULT_DIR)/clock_bypass.def $(FAULT_DIR)/scan_enable.v
	$(call expect_failure,vt_mix,check-vt-mix VT_MIX_DESIGN=tests/cases/checks/vt_mix_slvt_heavy.v,SLVT share .* is over 35%)
	$(call expect_failure,blend_latency,check-blend-latency BLEND_LATENCY_DIR=$(FAULT_DIR)/blend_latency \
	  BLEND_LATENCY_RTL="$(subst rtl/tde_blend.sv,$(FAULT_DIR)/late/tde_blend.sv,$(CHECK_RTL))",L\+7 = 21 is over 20)
	$(call expect_failure,fanout,check-fanout FANOUT_DESIGN=tests/cases/checks/fanout_buffered.v \
	  FANOUT_DIR=$(FAULT_DIR)/fanout,1 register outputs drive more than 32 loads)
	$(call expect_failure,stage_balance,check-stage-balance STAGE_BALANCE_DEF=$(FAULT_DIR)/bare_stage.def \
	  STAGE_BALANCE_DIR=$(FAULT_DIR)/stage_balance,stage 6: worst path uses)
	$(call expect_failure,clock_tree,check-clock-tree CLOCK_TREE_DEF=$(FAULT_DIR)/clock_bypass.def \
	  CLOCK_TREE_DIR=$(FAULT_DIR)/clock_tree,from the mean arrival .* at u_stream_out.pix_out_valid)
	$(call expect_failure,floorplan,check-floorplan FLOORPLAN_DEF=$(FAULT_DIR)/flipped.def,does not have its pins on its east edge)
	$(call expect_failure,floorplan_fields,check-floorplan FLOORPLAN_FIELDS=tests/cases/checks/fields_crowded.txt,is 74.6% full)
	$(call expect_failure,scan_shift,check-scan-shift SCAN_SHIFT_NETLIST=$(FAULT_DIR)/scan_enable.v \
	  SCAN_SHIFT_DIR=$(FAULT_DIR)/scan_shift,chain [0-9]+: (broken|shifts in|inverted))
	$(call expect_failure,xcheck,check-xcheck XCHECK_DIR=$(FAULT_DIR)/xcheck \
	  XCHECK_RTL="$(subst rtl/tde_stream_out.sv,$(FAULT_DIR)/unreset/tde_stream_out.sv,$(CHECK_RTL))",wb_out_valid unknown on)
	$(CHECK_MAKE) check-search-retire-fault
	$(CHECK_MAKE) check-views-fault
	$(if $(WIDE),,$(CHECK_MAKE) check-drop-in-fault)
	$(CHECK_MAKE) check-restart-fault
	$(CHECK_MAKE) check-reset-cases-fault
	$(if $(GATED_MEMORIES),$(CHECK_MAKE) check-stream-lead-fault)
	$(CHECK_MAKE) check-scan-traffic-fault
	$(if $(WIDE),$(CHECK_MAKE) check-wb-loop-fault)
	$(if $(WIDE),$(CHECK_MAKE) check-luma-wrap-fault)
	$(if $(WIDE),$(CHECK_MAKE) check-acc-queue-fault)
	@echo "every check failed on its bad input"

# hand-off views against the routed block, at both corners
VIEWS_CHECK_BUILT ?= $(FLOW_DIR)/views
VIEWS_CHECK_LEF ?= $(VIEWS_CHECK_BUILT)/tde.lef
VIEWS_CHECK_LIB_SLOW ?= $(VIEWS_CHECK_BUILT)/tde_slow.lib
VIEWS_CHECK_LIB_FAST ?= $(VIEWS_CHECK_BUILT)/tde_fast.lib
VIEWS_CHECK_DIR ?= $(CHECK_BUILD)/views

check-views:
	$(PYTHON) checks/views.py --lef $(VIEWS_CHECK_LEF) --lib-slow $(VIEWS_CHECK_LIB_SLOW) --lib-fast $(VIEWS_CHECK_LIB_FAST) \
	  --def $(CHECK_FINAL_DEF) --spef-slow $(VIEWS_CHECK_BUILT)/tde_slow.spef --spef-fast $(VIEWS_CHECK_BUILT)/tde_fast.spef \
	  --sdc $(VIEWS_CHECK_BUILT)/constraints/$(notdir $(FUNC_SDC)) --out $(VIEWS_CHECK_DIR)

# a pin moved in the abstract, a clock-to-output arc slowed in the slow model
# The copies are made in the recipe, so that the fault run never remakes the views or the layout.
check-views-fault:
	$(PYTHON) checks/faults.py moved-pin $(VIEWS_CHECK_LEF) $(FAULT_DIR)/views/tde.lef --pattern tile_in_valid
	$(PYTHON) checks/faults.py slower-arc $(VIEWS_CHECK_LIB_SLOW) $(FAULT_DIR)/views/tde_slow.lib --pattern pix_out_valid
	$(call expect_failure,views_pin,check-views VIEWS_CHECK_LEF=$(FAULT_DIR)/views/tde.lef \
	  VIEWS_CHECK_DIR=$(FAULT_DIR)/views_pin,pin tile_in_valid differs)
	$(call expect_failure,views_arc,check-views VIEWS_CHECK_LIB_SLOW=$(FAULT_DIR)/views/tde_slow.lib \
	  VIEWS_CHECK_DIR=$(FAULT_DIR)/views_arc,slow: setup through pix_out_valid is .* apart)
	@echo "the view check failed on both bad views"

# a grade's abstract and pin order against the committed views of release 1.0.1
DROP_IN_LEF ?= $(VIEWS_CHECK_LEF)
DROP_IN_PINS ?= $(VIEWS_CHECK_BUILT)/tde_pins.txt

# spare islands: their mix, free pins and reach
SPARES_DEF ?= $(CHECK_FINAL_DEF)
SPARE_REACH ?= 35
SPARES_FLAGS ?=
SPARES_LIST ?= $(CHECK_BUILD)/spares.txt

.PHONY: check-spares check-spares-fault

check-spares:
	mkdir -p $(dir $(SPARES_LIST))
	$(PYTHON) checks/spares.py $(SPARES_DEF) --reach $(SPARE_REACH) $(SPARES_FLAGS) --list $(SPARES_LIST)

$(FAULT_DIR)/dropped_spare.def: $(CHECK_FINAL_DEF) checks/faults.py
	$(PYTHON) checks/faults.py drop-spare $< $@ --pattern 'spare_*_nand2_1'

check-spares-fault: $(FAULT_DIR)/dropped_spare.def
	$(call expect_failure,spares,check-spares SPARES_DEF=$(FAULT_DIR)/dropped_spare.def,mix differs)
	@echo "the spare check failed on its bad layout"

.PHONY: check-drop-in check-drop-in-fault

check-drop-in:
	$(PYTHON) checks/drop_in.py --lef $(DROP_IN_LEF) --pins $(DROP_IN_PINS) --release-lef views/tde.lef --release-pins views/tde_pins.txt

check-drop-in-fault:
	$(PYTHON) checks/faults.py moved-pin $(DROP_IN_LEF) $(FAULT_DIR)/drop_in/tde.lef --pattern tile_in_valid
	$(PYTHON) checks/faults.py swapped-pins $(DROP_IN_PINS) $(FAULT_DIR)/drop_in/tde_pins.txt --pattern tile_in_valid
	$(call expect_failure,drop_in_pin,check-drop-in DROP_IN_LEF=$(FAULT_DIR)/drop_in/tde.lef,pin tile_in_valid differs)
	$(call expect_failure,drop_in_order,check-drop-in DROP_IN_PINS=$(FAULT_DIR)/drop_in/tde_pins.txt,pin order differs at entry)
	@echo "the drop-in check failed on both bad views"

# router violations and slack of the last stage, each miss listed under flow_* in signoff/pending
FLOW_RESULT_DRC ?= $(FLOW_DIR)/reports/5_3_eco_drc.rpt
FLOW_RESULT_TIMING ?= $(FLOW_DIR)/reports/6_final_timing.txt

check-flow-result:
	$(PYTHON) checks/flow_result.py --drc $(FLOW_RESULT_DRC) --timing $(FLOW_RESULT_TIMING)

check-flow-result-fault:
	! $(PYTHON) checks/flow_result.py --drc tests/cases/checks/route_short.rpt --timing $(FLOW_RESULT_TIMING) --pending /dev/null | grep -q "^PASS"

# retirement of the search unit from sub-block buffer 1 only
# The fault run states the loader's buffer as bit 1 of the sub-block number and must find a trace.
SEARCH_RETIRE_DIR ?= $(CHECK_BUILD)/search_retire
# the search at the configuration's column count
SEARCH_RETIRE_TASK ?= $(if $(WIDE),prove48,prove)
SEARCH_RETIRE_LOG = $(SEARCH_RETIRE_DIR)/$(SEARCH_RETIRE_TASK).log

.PHONY: check-search-retire check-search-retire-fault

check-search-retire:
	@mkdir -p $(SEARCH_RETIRE_DIR)
	@status=0; \
	sby -f -d $(SEARCH_RETIRE_DIR)/$(SEARCH_RETIRE_TASK) checks/search_retire/search_retire.sby $(SEARCH_RETIRE_TASK) \
	  > $(SEARCH_RETIRE_LOG) 2>&1 || status=$$?; \
	sed -n 's/^.*\] summary: *//p' $(SEARCH_RETIRE_LOG); \
	grep -o 'DONE (.*)$$' $(SEARCH_RETIRE_LOG) || echo "no result line in $(SEARCH_RETIRE_LOG)"; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)$$' $(SEARCH_RETIRE_LOG); then \
	  echo PASS; \
	else \
	  echo "proof exit code $$status, log in $(SEARCH_RETIRE_LOG)"; echo FAIL; exit 1; \
	fi

check-search-retire-fault:
	$(call expect_failure,search_retire,check-search-retire SEARCH_RETIRE_TASK=fault,failed assertion .*loader_parity at .* step [0-9]+)
	@echo "search_retire: the proof failed on its bad input"

# restart run from random start states of the design
# Seeds 21, 22 and 23 stopped the run at its first edge while the RTL's checks were armed by the
# registered reset alone. The netlist runs take about four minutes each, so they are not in checks.
RESTART_SEEDS := 7 21 22 23 101 102 103 104 105 106 107 108 109 110 111 112
RESTART_DIR ?= $(CHECK_BUILD)/restart
RESTART_DESIGN ?= $(CHECK_RTL)
RESTART_JOBS ?= 8

.PHONY: check-restart check-restart-netlist check-restart-fault

check-restart: $(CHECK_MACRO_MODELS)
	rm -rf $(RESTART_DIR)
	$(CHECK_MAKE) -j $(RESTART_JOBS) $(addprefix sim-restart-,$(RESTART_SEEDS)) RESTART_DIR=$(RESTART_DIR)
	$(PYTHON) checks/restart_seeds.py judge $(RESTART_DIR) --seeds "$(RESTART_SEEDS)"

check-restart-netlist: $(CHECK_MACRO_MODELS)
	rm -rf $(CHECK_BUILD)/restart_netlist
	$(PYTHON) checks/restart_seeds.py models $(CHECK_BUILD)/restart_netlist/models --netlist $(SYNTH_NETLIST)
	$(CHECK_MAKE) check-restart RESTART_DIR=$(CHECK_BUILD)/restart_netlist/runs RESTART_DESIGN=$(SYNTH_NETLIST) \
	  RESTART_CELLS="-nospecify -f $(CHECK_BUILD)/restart_netlist/models/cells.f"

# the search unit's checks armed by its registered reset alone
$(FAULT_DIR)/unarmed/tde_search.sv: rtl/tde_search.sv
	mkdir -p $(@D)
	sed 's/ || !checks_armed)/)/' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

check-restart-fault: $(FAULT_DIR)/unarmed/tde_search.sv
	$(call expect_failure,restart,check-restart RESTART_DIR=$(FAULT_DIR)/restart \
	  RESTART_DESIGN="$(subst rtl/tde_search.sv,$(FAULT_DIR)/unarmed/tde_search.sv,$(CHECK_RTL))",seed [0-9]+: .*search of the tile)

# resets that cut a luma_in transfer, and a packet while the frame before is still in the block
RESET_CASES := luma_cut packet_cut
RESET_CASES_DIR ?= $(CHECK_BUILD)/reset_cases
RESET_CASES_DESIGN ?= $(CHECK_RTL)
RESET_CASES_CELLS ?=

.PHONY: check-reset-cases check-reset-cases-netlist check-reset-cases-fault

sim-reset-case-%: $(CHECK_MACRO_MODELS)
	$(call sim_reset_case,$(RESET_CASES_DIR),$*,$(RESET_CASES_DESIGN),$(RESET_CASES_CELLS))

check-reset-cases: $(CHECK_MACRO_MODELS)
	rm -rf $(RESET_CASES_DIR)
	$(CHECK_MAKE) -j 2 $(addprefix sim-reset-case-,$(RESET_CASES)) RESET_CASES_DIR=$(RESET_CASES_DIR)
	$(PYTHON) checks/reset_cases.py judge $(RESET_CASES_DIR) --cases "$(RESET_CASES)"

check-reset-cases-netlist: $(CHECK_MACRO_MODELS)
	rm -rf $(CHECK_BUILD)/reset_cases_netlist
	$(PYTHON) checks/reset_cases.py models $(CHECK_BUILD)/reset_cases_netlist/models --netlist $(CHECK_FINAL_NETLIST)
	$(CHECK_MAKE) check-reset-cases RESET_CASES_DIR=$(CHECK_BUILD)/reset_cases_netlist/runs \
	  RESET_CASES_DESIGN=$(CHECK_FINAL_NETLIST) RESET_CASES_CELLS=$(CHECK_BUILD)/reset_cases_netlist/models/cells.f

# a luma window whose port register fills in a reset after the first and stays full
# Both faults leave the first reset as it is, because the run starts from unknown and a register
# without its reset would fail the check on an unknown output instead of on the cut.
$(FAULT_DIR)/luma_kept/tde_luma_window.sv: rtl/tde_luma_window.sv
	mkdir -p $(@D)
	sed 's/^\( *\)port_full *<= 1.b0;/\1port_full <= checks_armed \&\& (port_full || transfer);/' $< > $@.tmp
	grep -q 'port_full <= checks_armed' $@.tmp
	mv $@.tmp $@

# a configuration that keeps its bank flags through every reset after the first
$(FAULT_DIR)/bank_kept/tde_config.sv: rtl/tde_config.sv
	mkdir -p $(@D)
	sed "s/^\( *\)bank_free *<= 2'b11;/\1bank_free <= checks_armed ? bank_free : 2'b11;/" $< > $@.tmp
	grep -q 'bank_free <= checks_armed' $@.tmp
	mv $@.tmp $@

check-reset-cases-fault: $(FAULT_DIR)/luma_kept/tde_luma_window.sv $(FAULT_DIR)/bank_kept/tde_config.sv
	$(call expect_failure,reset_luma,check-reset-cases RESET_CASES=luma_cut RESET_CASES_DIR=$(FAULT_DIR)/reset_luma \
	  RESET_CASES_DESIGN="$(subst rtl/tde_luma_window.sv,$(FAULT_DIR)/luma_kept/tde_luma_window.sv,$(CHECK_RTL))",luma_cut: FAIL.*no output transfer for [0-9]+ cycles)
	$(call expect_failure,reset_packet,check-reset-cases RESET_CASES=packet_cut RESET_CASES_DIR=$(FAULT_DIR)/reset_packet \
	  RESET_CASES_DESIGN="$(subst rtl/tde_config.sv,$(FAULT_DIR)/bank_kept/tde_config.sv,$(CHECK_RTL))",packet_cut: FAIL.*no output transfer for [0-9]+ cycles)
	@echo "the reset cases failed on both bad copies"

# output streams served in turn by a write DMA that waits for a lead, and a scan shift in mid-traffic
# The lead runs belong to releases 1.4 and 1.5 alone, because with the 32 words of the frozen
# releases a stream can run ahead by only 32 less the other's count modulo eight.
STREAM_LEADS := 27 31
STREAM_LEAD_DIR ?= $(CHECK_BUILD)/stream_lead
STREAM_LEAD_RTL ?= $(CHECK_RTL)
STREAM_LEAD_CASE ?= $(CASE_PREFIX)reset_last
SCAN_TRAFFIC_DIR ?= $(CHECK_BUILD)/scan_traffic
SCAN_TRAFFIC_RTL ?= $(CHECK_RTL)
SCAN_TRAFFIC_CASE ?= $(CASE_PREFIX)scan_frame

.PHONY: check-stream-lead check-stream-lead-fault check-scan-traffic check-scan-traffic-fault

check-stream-lead: $(CHECK_MACRO_MODELS)
	rm -rf $(STREAM_LEAD_DIR)
	$(CHECK_MAKE) $(addprefix sim-stream-lead-,$(STREAM_LEADS)) STREAM_LEAD_DIR=$(STREAM_LEAD_DIR)
	$(PYTHON) checks/stream_cases.py $(STREAM_LEAD_DIR) --runs "$(addprefix lead_,$(STREAM_LEADS))"

sim-scan-traffic: $(CHECK_MACRO_MODELS)

check-scan-traffic:
	rm -rf $(SCAN_TRAFFIC_DIR)
	$(CHECK_MAKE) sim-scan-traffic SCAN_TRAFFIC_DIR=$(SCAN_TRAFFIC_DIR)
	$(PYTHON) checks/stream_cases.py $(SCAN_TRAFFIC_DIR) --runs scan

# the frozen output depth, each lead alone
FROZEN_DEPTH_DEFINES := $(filter-out TDE_OUTPUT_DEPTH=%,$(RTL_DEFINES)) TDE_OUTPUT_DEPTH=32

check-stream-lead-fault:
	$(call expect_failure,stream_lead_27,check-stream-lead STREAM_LEADS=27 STREAM_LEAD_DIR=$(FAULT_DIR)/stream_lead_27 \
	  RTL_DEFINES="$(FROZEN_DEPTH_DEFINES)",lead_27: FAIL.*hang: no transfer on any port)
	$(call expect_failure,stream_lead_31,check-stream-lead STREAM_LEADS=31 STREAM_LEAD_DIR=$(FAULT_DIR)/stream_lead_31 \
	  RTL_DEFINES="$(FROZEN_DEPTH_DEFINES)",lead_31: FAIL.*hang: no transfer on any port)
	@echo "the lead runs hung at the frozen depth"

# units whose checks stay armed through a scan shift, as before the checks disarmed in it
ARMED_UNITS := tde_config tde_detect tde_tile_buffer tde_luma_window tde_search tde_acc_window tde_gain tde_blend \
  tde_stream_out
ARMED_RTL := $(foreach file,$(CHECK_RTL),$(if $(filter $(ARMED_UNITS:%=rtl/%.sv),$(file)),$(FAULT_DIR)/armed/$(notdir $(file)),$(file)))

$(FAULT_DIR)/armed/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -e "/The checks arm one cycle after a reset/,/checks_armed <=/{" -e "/^ *if (scan_en !== 1.b0)$$/d" \
	  -e "/^ *reset_seen <= 1.b0;$$/d" -e "s/^\( *\)else if (reset_n_q === 1.b0)$$/\1if (reset_n_q === 1'b0)/" \
	  -e "s/^\( *checks_armed <= reset_seen\) && scan_en === 1.b0;$$/\1;/" -e "}" $< > $@.tmp
	grep -q -x " *checks_armed <= reset_seen;" $@.tmp
	grep -q -x " *if (reset_n_q === 1.b0)" $@.tmp
	! grep -q "scan_en !== 1.b0" $@.tmp
	mv $@.tmp $@

# a check that fired inside the shift while the checks stayed armed through it
SCAN_TRAFFIC_FIRED := $(if $(WIDE),u_acc_window.read_complete,u_gain.result_order)

check-scan-traffic-fault: $(filter $(FAULT_DIR)/armed/%,$(ARMED_RTL))
	$(call expect_failure,scan_traffic,check-scan-traffic SCAN_TRAFFIC_DIR=$(FAULT_DIR)/scan_traffic \
	  SCAN_TRAFFIC_RTL="$(ARMED_RTL)",scan: FAIL.*checks fired: .*$(SCAN_TRAFFIC_FIRED) \([0-9]+\))
	@echo "the scan run failed on the units armed through a shift"

# accumulator input looped from the write-back, at 48 columns
WB_LOOP_DIR ?= $(CHECK_BUILD)/wb_loop
WB_LOOP_RTL ?= $(CHECK_RTL)
WB_LOOP_DEFINES ?=
WB_LOOP_PLUSARGS ?=

.PHONY: check-wb-loop check-wb-loop-fault

$(WB_LOOP_DIR)/cases/cases.txt: checks/wb_loop_cases.py model/tde_model.py
	rm -rf $(@D)
	$(PYTHON) checks/wb_loop_cases.py --out $(@D)

sim-wb-loop: $(CHECK_MACRO_MODELS) $(WB_LOOP_DIR)/cases/cases.txt

check-wb-loop:
	@if [ -z "$(WIDE)" ]; then echo "the loop runs at 48 columns only (WIDE=1)"; echo FAIL; exit 1; fi
	$(CHECK_MAKE) sim-wb-loop
	$(PYTHON) checks/wb_loop.py $(WB_LOOP_DIR)/sim.log --cases $(WB_LOOP_DIR)/cases/cases.txt

# one looped accumulator word corrupted in the bench
check-wb-loop-fault:
	$(call expect_failure,wb_loop,check-wb-loop WB_LOOP_DIR=$(FAULT_DIR)/wb_loop WB_LOOP_DEFINES=WB_LOOP_FAULT,one: [0-9]+ mismatches)

# window macro of the luma retirement at 48 columns
# The fault run compares the wrap of retire_macro + 1 with macro 4, which the macro reaches, and
# must find a trace where the constant with bit 2 inverted gives another answer.
LUMA_WRAP_DIR ?= $(CHECK_BUILD)/luma_wrap
LUMA_WRAP_TASK ?= prove48
LUMA_WRAP_LOG = $(LUMA_WRAP_DIR)/$(LUMA_WRAP_TASK).log

.PHONY: check-luma-wrap check-luma-wrap-fault

check-luma-wrap:
	@mkdir -p $(LUMA_WRAP_DIR)
	@status=0; \
	sby -f -d $(LUMA_WRAP_DIR)/$(LUMA_WRAP_TASK) checks/luma_wrap/luma_wrap.sby $(LUMA_WRAP_TASK) \
	  > $(LUMA_WRAP_LOG) 2>&1 || status=$$?; \
	sed -n 's/^.*\] summary: *//p' $(LUMA_WRAP_LOG); \
	grep -o 'DONE (.*)$$' $(LUMA_WRAP_LOG) || echo "no result line in $(LUMA_WRAP_LOG)"; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)$$' $(LUMA_WRAP_LOG); then \
	  echo PASS; \
	else \
	  echo "proof exit code $$status, log in $(LUMA_WRAP_LOG)"; echo FAIL; exit 1; \
	fi

check-luma-wrap-fault:
	$(call expect_failure,luma_wrap,check-luma-wrap LUMA_WRAP_TASK=fault LUMA_WRAP_DIR=$(FAULT_DIR)/luma_wrap,failed assertion .*group1_unchanged at .* step [0-9]+)
	@echo "luma_wrap: the proof failed on its bad input"

# accumulator write registers against the blend's reads, at 48 columns
# The blend never reads one macro in two cycles running, so the write register of macro 2 never
# holds two pairs and always has room. reach shows a pair waiting for a read. The fault run claims
# the same for reads two cycles apart, which a strip boundary breaks.
ACC_QUEUE_DIR ?= $(CHECK_BUILD)/acc_queue
ACC_QUEUE_TASKS ?= prove48 reach

.PHONY: check-acc-queue check-acc-queue-fault

check-acc-queue:
	@mkdir -p $(ACC_QUEUE_DIR)
	@failed=""; \
	for task in $(ACC_QUEUE_TASKS); do \
	  log=$(ACC_QUEUE_DIR)/$$task.log; status=0; \
	  sby -f -d $(ACC_QUEUE_DIR)/$$task checks/acc_queue/acc_queue.sby $$task > $$log 2>&1 || status=$$?; \
	  sed -n 's/^.*\] summary: *//p' $$log; \
	  grep -o 'DONE (.*)$$' $$log || echo "no result line in $$log"; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)$$' $$log; then \
	    echo "$$task: proof exit code $$status, log in $$log"; failed="$$failed $$task"; \
	  elif [ $$task = reach ] && ! grep -q 'reached cover statement' $$log; then \
	    echo "reach: no trace reaches the cover, log in $$log"; failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; echo FAIL; exit 1; fi; \
	echo PASS

check-acc-queue-fault:
	$(call expect_failure,acc_queue,check-acc-queue ACC_QUEUE_TASKS=fault ACC_QUEUE_DIR=$(FAULT_DIR)/acc_queue,failed assertion .*read_macro_moves at .* step [0-9]+)
	@echo "acc_queue: the proof failed on its bad input"
