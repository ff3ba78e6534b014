PYTHON ?= python3
SIGNOFF ?= signoff

# speed grade: empty for release 1.0.1 at 1.52 GHz, 1600 for the grade of 1.60 GHz
GRADE ?=
# SPARES=1: the base of release 1.3, release 1.0.1 laid out again with spare cells
SPARES ?=
# LOW_POWER=1: release 1.4, the base of release 1.3 with its power recovered
LOW_POWER ?=
# WIDE=1: release 1.5, release 1.4 with 48 SAD columns in an outline of its own
WIDE ?=
ifneq ($(word 2,$(GRADE) $(SPARES) $(LOW_POWER) $(WIDE)),)
$(error GRADE, SPARES, LOW_POWER and WIDE name different configurations: give one)
endif
VARIANT := $(if $(GRADE),_$(GRADE))$(if $(SPARES),_spare)$(if $(LOW_POWER),_low_power)$(if $(WIDE),_wide)
# blocks with spare cells, and blocks whose memories have clock gates of their own
SPARE_CELLS := $(or $(SPARES),$(LOW_POWER),$(WIDE))
GATED_MEMORIES := $(or $(LOW_POWER),$(WIDE))
CONFIG := signoff/tde$(VARIANT).toml
FLOW_DIR ?= build/tde$(VARIANT)
ifneq ($(origin SYNTH_NETLIST),command line)
SYNTH_NETLIST := $(FLOW_DIR)/synth.v
endif
CHECK_BUILD ?= build/checks$(VARIANT)
FUNC_SDC := constraints/func$(if $(GRADE),_$(GRADE)).sdc
LAYOUT_SDC := constraints/layout$(if $(GRADE),_$(GRADE)).sdc
VIEWS_REPOSITORY := views$(if $(VARIANT),/tde$(VARIANT))
# the grade's design description names its own constraints and period, that of release 1.4 its
# own RTL files, and that of release 1.5 also its column count and its own cases
DESIGN_JSON := $(if $(or $(GRADE),$(GATED_MEMORIES)),$(FLOW_DIR)/design.json,design.json)
# RTL of the configuration: the frozen files of release 1.0.1, with those of low_power/ in place of
# their namesakes in releases 1.4 and 1.5
RELEASE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LOW_POWER_RTL := $(wildcard low_power/*.sv)
DESIGN_RTL := $(foreach file,$(RELEASE_RTL),$(if $(and $(GATED_MEMORIES),$(filter low_power/$(notdir $(file)),$(LOW_POWER_RTL))),low_power/$(notdir $(file)),$(file)))
# The column count and the output depth are defines of the top, so every configuration reads the
# same RTL files. Releases 1.4 and 1.5 take the depth at which either output stream can run 32
# words ahead of the other from every state.
RTL_DEFINES := $(strip $(if $(GATED_MEMORIES),TDE_OUTPUT_DEPTH=39) $(if $(WIDE),TDE_SAD_COLUMNS=48))
export RTL_DEFINES
# the drop-in configurations take the pins of release 1.0.1; release 1.5 places its own
DROP_IN := $(if $(WIDE),,$(VARIANT))
PIN_PLACES := $(if $(DROP_IN),views/tde_pins.txt)
# core of release 1.5 from its trial synthesis (15,808 um2 of cells, 29,543 um2 of memories) at
# 66%, with the aspect of 1.6 on the die: core 206.280 x 332.640 um, die 210.600 x 336.960 um
WIDE_OUTLINE := 206.280 332.640
# Set here and not by default, since a make that calls this one for release 1.5 exports the
# outline of the 32-column releases.
ifneq ($(WIDE),)
export CORE_OUTLINE := $(WIDE_OUTLINE)
endif

.PHONY: all cases model-test bench function early checks signoff ci ci-function ci-layout ci-layout-wide ci-checks \
  ci-checks-wide clean

all: gds

include flow/stamps.mk
include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
include eco/eco.mk

# case sets: the committed block at 32 columns and release 1.5 at 48 (folders wide_NAME)
CASE_COLUMNS ?= 32 48

cases:
	for columns in $(CASE_COLUMNS); do $(PYTHON) model/gen_cases.py --columns $$columns || exit 1; done

model-test:
	$(PYTHON) -m pytest -q model

# The derivative's bench is the testbench with the change of tb/reset_cases.patch applied (no fuzz),
# until the locked copy of the testbench carries it.
WIDE_BENCH := $(FLOW_DIR)/bench/tde_tb.sv

$(FLOW_DIR)/design.json: design.json flow/design.py $(FUNC_SDC) $(if $(GATED_MEMORIES),$(LOW_POWER_RTL)) $(if $(WIDE),$(WIDE_BENCH))
	mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/design.py design.json --sdc $(FUNC_SDC) $(if $(GATED_MEMORIES),--replace low_power) \
	  $(addprefix --define ,$(RTL_DEFINES)) $(if $(WIDE),--case-prefix wide_ --bench $(WIDE_BENCH)) --out $@

$(WIDE_BENCH): tb/tde_tb.sv tb/reset_cases.patch
	mkdir -p $(dir $@)
	rm -f $@
	patch --fuzz=0 --no-backup-if-mismatch --quiet -r - -o - tb/tde_tb.sv < tb/reset_cases.patch > $@.part
	mv $@.part $@

bench: $(DESIGN_JSON)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench$(subst _,-,$(VARIANT))

function: $(DESIGN_JSON)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place $(DESIGN_JSON)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early-$(notdir $(FLOW_DIR))

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# Without a configuration this judges release 1.0.1, release 1.1, the grade of 1.60 GHz, the base
# of release 1.3 with its metal-only change, release 1.4 and release 1.5. Their sign-off runs follow one
# another, since one takes most of the memory, and each configuration's own checks run beside the
# next one's layout and sign-off. Each of them runs as it does alone (-j1).
signoff-one: handoff power-sources $(DESIGN_JSON)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)

# A configuration whose sign-off or checks fail is noted in SIGNOFF_FAILED, and the next ones
# still run, so that one run judges every configuration; the run fails at the end if any did.
SIGNOFF_FAILED = build/signoff_failed.txt
release_step = $(1) || echo '$(1)' >> $(SIGNOFF_FAILED)

ifeq ($(VARIANT),)
signoff:
	mkdir -p build && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -k -j2 --output-sync=target release-checks-tde release-checks-dither release-checks-1600 \
	  release-checks-spare release-checks-spare-dither release-checks-low-power release-checks-wide
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off steps that failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
else
signoff: signoff-one
	$(MAKE) checks
ifneq ($(SPARES),)
	$(MAKE) eco-signoff
endif
endif

.PHONY: signoff-one release-signoff-tde release-signoff-dither release-signoff-1600 release-signoff-spare \
  release-signoff-spare-dither release-signoff-low-power release-signoff-wide release-checks-tde \
  release-checks-dither release-checks-1600 release-checks-spare release-checks-spare-dither \
  release-checks-low-power release-checks-wide

release-signoff-tde:
	$(call release_step,$(MAKE) -j1 signoff-one)
release-signoff-dither: release-signoff-tde
	$(call release_step,$(MAKE) -j1 eco-signoff-one)
release-signoff-1600: release-signoff-dither
	$(call release_step,$(MAKE) -j1 signoff-one GRADE=1600)
release-signoff-spare: release-signoff-1600
	$(call release_step,$(MAKE) -j1 signoff-one SPARES=1)
release-signoff-spare-dither: release-signoff-spare
	$(call release_step,$(MAKE) -j1 eco-signoff-one SPARES=1)
release-signoff-low-power: release-signoff-spare-dither
	$(call release_step,$(MAKE) -j1 signoff-one LOW_POWER=1)
release-signoff-wide: release-signoff-low-power
	$(call release_step,$(MAKE) -j1 signoff-one WIDE=1)

release-checks-tde: release-signoff-tde
	$(call release_step,$(MAKE) -j1 checks)
release-checks-dither: release-signoff-dither
	$(call release_step,$(MAKE) -j1 eco-checks)
release-checks-1600: release-signoff-1600
	$(call release_step,$(MAKE) -j1 checks GRADE=1600)
release-checks-spare: release-signoff-spare
	$(call release_step,$(MAKE) -j1 checks SPARES=1)
release-checks-spare-dither: release-signoff-spare-dither
	$(call release_step,$(MAKE) -j1 eco-checks SPARES=1)
release-checks-low-power: release-signoff-low-power
	$(call release_step,$(MAKE) -j1 checks LOW_POWER=1)
release-checks-wide: release-signoff-wide
	$(call release_step,$(MAKE) -j1 checks WIDE=1)

# continuous integration: the function checks run beside the flow
# The flow of release 1.5 and its checks run beside those of the 32-column releases. A failing
# step is noted in CI_FAILED and the later steps still run, so that one CI run shows every
# failure; the run fails at the end if any step did.
CI_FAILED = build/ci_failed.txt
comma := ,
ci_step = $(1) || echo '$(1)' >> $(CI_FAILED)

ci:
	mkdir -p build && rm -f $(CI_FAILED)
	$(call ci_step,$(MAKE) model-test)
	$(call ci_step,$(MAKE) -k -j3 ci-function ci-layout ci-layout-wide)
	$(call ci_step,$(MAKE) -k -j2 ci-checks ci-checks-wide)
	@if [ -s $(CI_FAILED) ]; then echo "CI steps that failed:"; cat $(CI_FAILED); exit 1; fi
	@echo "CI passed"

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

ci-layout:
	$(MAKE) finish THREADS=8
	$(MAKE) eco THREADS=8
	$(MAKE) finish GRADE=1600 THREADS=8
	$(MAKE) finish SPARES=1 THREADS=8
	$(MAKE) eco SPARES=1 THREADS=8
	$(MAKE) finish LOW_POWER=1 THREADS=8

ci-layout-wide:
	$(MAKE) finish WIDE=1 THREADS=4

# a failing floorplan check passes here only while signoff/pending lists it
ci-checks:
	$(call ci_step,$(MAKE) early)
	$(call ci_step,$(MAKE) check-floorplan || grep -q "^floorplan " signoff/pending)
	$(call ci_step,$(MAKE) check-flow-result check-flow-result-fault check-blend-latency check-xcheck check-restart check-restart-fault)
	$(call ci_step,$(MAKE) equiv)
	$(call ci_step,$(MAKE) eco-flow-result eco-equiv)
	$(call ci_step,$(SIGNOFF) run $(ECO_CONFIG) --only lock$(comma)design$(comma)bench --out build/signoff/ci-eco)
	$(call ci_step,$(MAKE) early GRADE=1600)
	$(call ci_step,$(MAKE) check-flow-result GRADE=1600)
	$(call ci_step,$(MAKE) early SPARES=1)
	$(call ci_step,$(MAKE) check-flow-result SPARES=1)
	$(call ci_step,$(MAKE) eco-flow-result eco-equiv SPARES=1)
	$(call ci_step,$(MAKE) early LOW_POWER=1)
	$(call ci_step,$(MAKE) check-flow-result LOW_POWER=1)
	$(call ci_step,$(MAKE) equiv LOW_POWER=1)

ci-checks-wide:
	$(call ci_step,$(MAKE) early WIDE=1)
	$(call ci_step,$(MAKE) bench WIDE=1)
	$(call ci_step,$(MAKE) check-flow-result WIDE=1)
	$(call ci_step,$(MAKE) equiv WIDE=1)

clean:
	rm -rf build/tde build/tde_1600 build/tde_spare build/tde_low_power build/tde_wide build/eco build/spare_eco build/signoff
