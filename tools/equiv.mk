EQUIV_TOOL = eqcheck
EQUIV_THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/tde
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v
EQUIV_LAYOUT_NETLIST ?= $(FLOW_DIR)/6_final.v
# Releases 1.4 and 1.5 pair the routed netlist with clock gates as enables: with gates as cells the job ends
# without an answer, 1,069 registers (the free spares and copies of clock gates) finding no partner.
EQUIV_LAYOUT_JOB ?= $(if $(GATED_MEMORIES),layout_enables,layout)

# the checker refuses paths through a symbolic link, so the jobs run in the real build folder.
EQUIV_DIR = $(shell readlink -f build)/equiv/$(notdir $(FLOW_DIR))

EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_MEMORIES = fakeram7_256x256 fakeram_256x128 fakeram7_2048x39
EQUIV_LIBERTY = $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*)) \
  $(EQUIV_MEMORIES:%=$(EQUIV_LIB_DIR)/%.lib)
EQUIV_REF_LIBERTY = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2[12]*.lib) \
  $(EQUIV_MEMORIES:%=$(EQUIV_LIB_DIR)/%.lib)

.PHONY: equiv equiv-synth equiv-layout

equiv: equiv-synth equiv-layout

# job file and check
define equiv_job
	libs=$$(printf "'%s', " $(EQUIV_LIBERTY)); \
	sed -e "s|@liberty@|$${libs%, }|" -e "s|@threads@|$(EQUIV_THREADS)|" \
	  tools/equiv/$(or $(2),$(1)).yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && timeout 900 $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || (grep -v 'search is at work' run.log | tail -8; exit 1)
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/run.log
endef

# rtl against the synthesized netlist
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(SYNTH_TOOL) ref --top tde $(addprefix --lib ,$(EQUIV_REF_LIBERTY)) -o $(EQUIV_DIR)/synth/in/ref.v \
	  --findings $(EQUIV_DIR)/synth/in/findings.txt $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) > $(EQUIV_DIR)/synth/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/synth/ref.log; exit 1)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(FLOW_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,synth)

# synthesized against layout netlist
equiv-layout: equiv-synth $(EQUIV_LAYOUT_NETLIST)
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	$(PYTHON) tools/equiv/pair_layout.py --remove-port scan_out --spares 'spare_*' $(if $(EQUIV_PAIRS),--pairs $(EQUIV_PAIRS)) \
	  $(SYNTH_NETLIST) $(EQUIV_LAYOUT_NETLIST) \
	  $(EQUIV_DIR)/layout/in/golden.v $(EQUIV_DIR)/layout/in/net.v
	$(call equiv_job,layout,$(EQUIV_LAYOUT_JOB))
