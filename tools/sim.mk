# simulator of the project's own checks
SIM_THREADS ?= 4
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SIM_RTL_MODELS = -v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --error-exit 0

# Each run leaves its log and the simulator's exit status beside it, and never stops make, so
# that the check itself judges a crash, a time-out or a missing line.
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
