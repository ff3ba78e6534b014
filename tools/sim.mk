# simulator of the project's own checks
SIM_THREADS ?= 4
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SIM_RTL_MODELS = -v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --error-exit 0 \
  $(addprefix -D ,$(RTL_DEFINES))

# Each run leaves its log and the simulator's exit status beside it and never stops make. Errors
# of the design leave the status alone (--error-exit 0), so the check judges them from the log,
# together with a crash, a time-out or a missing line.
.PHONY: sim-blend-latency sim-xcheck sim-scan-shift

sim-blend-latency:
	mkdir -p $(BLEND_LATENCY_DIR)
	timeout 1200 $(SIM_RUN) --top blend_latency_tb $(SIM_RTL_MODELS) $(addprefix -v ,$(CHECK_MACRO_MODELS)) \
	  $(BLEND_LATENCY_RTL) checks/blend_latency_tb.sv +case=$(BLEND_LATENCY_CASE) \
	  > $(BLEND_LATENCY_DIR)/sim.log 2>&1; echo $$? > $(BLEND_LATENCY_DIR)/sim.status

sim-xcheck:
	mkdir -p $(XCHECK_DIR)
	timeout 1200 $(SIM_RUN) --top xcheck_tb $(SIM_RTL_MODELS) $(addprefix -v ,$(CHECK_MACRO_MODELS)) \
	  $(XCHECK_RTL) checks/xcheck_tb.sv +case=$(XCHECK_CASE) +cycles=$(XCHECK_CYCLES) \
	  > $(XCHECK_DIR)/sim.log 2>&1; echo $$? > $(XCHECK_DIR)/sim.status

# The netlist runs from unknown with the kit's cell models and no specify blocks.
sim-scan-shift:
	timeout 3600 $(SIM_RUN) -nospecify --top scan_shift_tb -f $(SCAN_SHIFT_DIR)/cells.f $(addprefix -v ,$(CHECK_MACRO_MODELS)) \
	  $(SCAN_SHIFT_NETLIST) checks/scan_shift_tb.sv +chains=$(SCAN_SHIFT_DIR)/chains.hex \
	  > $(SCAN_SHIFT_DIR)/sim.log 2>&1; echo $$? > $(SCAN_SHIFT_DIR)/sim.status

# One random start state of the design a run, drawn from the seed in the target's name. The
# design's own memories and registers start at random, the bench as it declares them.
RESTART_CELLS ?= $(SIM_RTL_MODELS)

sim-restart-%:
	mkdir -p $(RESTART_DIR)
	timeout 900 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --error-exit 1 --top tde_tb $(addprefix -D ,$(RTL_DEFINES)) \
	  $(RESTART_CELLS) $(addprefix -v ,$(CHECK_MACRO_MODELS)) $(RESTART_DESIGN) tb/tde_tb.sv \
	  --two-state=random:$* --two-state-module tde +test=plain +case=$(CASE_PREFIX)restart +period_ns=0.658 \
	  > $(RESTART_DIR)/seed_$*.log 2>&1; echo $$? > $(RESTART_DIR)/seed_$*.status

# $(call sim_reset_case,FOLDER,CASE,DESIGN,CELLS) runs one case of the reset testbench. CELLS is the
# cells.f of a netlist's cell models, which then runs without specify blocks, or empty for the RTL.
define sim_reset_case
	mkdir -p $(1)
	timeout $(if $(4),3600,1200) $(SIM_RUN) $(if $(4),-nospecify -f $(4),$(SIM_RTL_MODELS)) --top reset_cases_tb \
	  $(addprefix -v ,$(CHECK_MACRO_MODELS)) $(3) checks/reset_cases_tb.sv +test=$(2) $(if $(CASE_PREFIX),+case_prefix=$(CASE_PREFIX)) \
	  > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status
endef

# accumulator input looped from the write-back, at 48 columns only
.PHONY: sim-wb-loop

sim-wb-loop:
	mkdir -p $(WB_LOOP_DIR)
	timeout 1200 $(SIM_RUN) $(addprefix -D ,$(WB_LOOP_DEFINES)) --top wb_loop_tb $(SIM_RTL_MODELS) \
	  $(addprefix -v ,$(CHECK_MACRO_MODELS)) $(WB_LOOP_RTL) checks/wb_loop_tb.sv +cases=$(WB_LOOP_DIR)/cases \
	  $(WB_LOOP_PLUSARGS) > $(WB_LOOP_DIR)/sim.log 2>&1; echo $$? > $(WB_LOOP_DIR)/sim.status

# stream case testbench: a write DMA that waits for a lead, one lead a run, and a scan shift in
# mid-traffic
.PHONY: sim-scan-traffic

sim-stream-lead-%:
	mkdir -p $(STREAM_LEAD_DIR)
	timeout 300 $(SIM_RUN) --top stream_cases_tb $(SIM_RTL_MODELS) $(addprefix -v ,$(CHECK_MACRO_MODELS)) \
	  $(STREAM_LEAD_RTL) checks/stream_cases_tb.sv +test=lead +lead=$* +case=$(STREAM_LEAD_CASE) \
	  > $(STREAM_LEAD_DIR)/lead_$*.log 2>&1; echo $$? > $(STREAM_LEAD_DIR)/lead_$*.status

sim-scan-traffic:
	mkdir -p $(SCAN_TRAFFIC_DIR)
	timeout 300 $(SIM_RUN) --top stream_cases_tb $(SIM_RTL_MODELS) $(addprefix -v ,$(CHECK_MACRO_MODELS)) \
	  $(SCAN_TRAFFIC_RTL) checks/stream_cases_tb.sv +test=scan +case=$(SCAN_TRAFFIC_CASE) \
	  > $(SCAN_TRAFFIC_DIR)/scan.log 2>&1; echo $$? > $(SCAN_TRAFFIC_DIR)/scan.status
