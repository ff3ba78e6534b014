# release 1.1: the dither bypass and output FIFOs of 39 words, a functional change on the routed
# block of release 1.0.1
# The frozen sources are copied to $(ECO_SOURCE) with the patches of eco/ applied in name order.
# The copy is synthesized on its own, and the stage eco/output_depth.tcl carries the changed logic
# into the final database of the release.
ifeq ($(SPARES),)
ECO_DIR ?= build/eco
ECO_CONFIG := signoff/tde_dither.toml
ECO_STAGE := eco/output_depth.tcl
ECO_VIEWS := views/dither
ECO_WATCH := *dither_off* u_stream_out.g_entry[[]3[1-7][]]* u_stream_out.*_pointer[[]5[]]*
else
# release 1.3: the same change as a metal-only ECO on the spare cells of the base
ECO_DIR ?= build/spare_eco
ECO_CONFIG := signoff/tde_spare_dither.toml
ECO_STAGE := eco/spare_dither.tcl
ECO_VIEWS := views/spare_dither
ECO_WATCH := spare_*_sdfh_*
endif
ECO_SOURCE = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/synth.v
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_CHECKS = $(ECO_DIR)/checks
# Release 1.3 keeps output FIFOs of 32 words, since its spare flip-flops cannot hold seven more
# entries.
ECO_DEPTH_PATCH := eco/30_output_depth.patch
ECO_PATCHES := $(filter-out $(if $(SPARES),$(ECO_DEPTH_PATCH)),$(sort $(wildcard eco/*.patch)))
ECO_COPIED := design.json Makefile rtl tb model tests tools constraints flow checks eco
ECO_INPUTS := $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print 2>/dev/null) $(ECO_PATCHES)

# registers and clock gates whose next state or enable the patches change, besides those they add
# With 38 entries the store's pointers take a sixth bit, so every head select and entry enable
# changes, and the credits of the blend start from 39.
ECO_CHANGED := u_blend.stage2_dither[2] u_blend.stage2_dither[3]
ifeq ($(SPARES),)
ECO_CHANGED += u_blend.credit_count u_stream_out.write_pointer u_stream_out.pix_pointer u_stream_out.wb_pointer \
  u_stream_out.write_lap u_stream_out.pix_lap u_stream_out.wb_lap u_stream_out.pix_out_valid u_stream_out.wb_out_valid \
  u_stream_out.pix_out_data u_stream_out.wb_out_data u_stream_out.g_entry[*].u_entry_gate.u_icg \
  u_stream_out.u_pix_gate.u_icg u_stream_out.u_wb_gate.u_icg
endif

.PHONY: eco-source eco-synth eco-cases eco-place eco eco-gds eco-removed-update eco-picture eco-views eco-views-update eco-checks eco-signoff eco-signoff-one eco-equiv \
  eco-power-sources eco-flow-result

eco-source: $(ECO_SOURCE)/.patched
eco-synth: $(ECO_SYNTH)
eco: $(ECO_LAYOUT)/6_final.odb
eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_SOURCE)/.patched: $(call stamps,$(ECO_INPUTS))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# cases of the patched model: the release's cases must come out unchanged
# The one exception is packets, whose first packet writes 0x06 = 0xFFF4 to show that unlisted bits
# are ignored. Bit 4 is dither_off from release 1.1 on, so its third frame's pixels change, and
# with them the luma strips built from them. Its other files must stay as they are. The same holds
# for wide_packets, its copy at 48 columns.
ECO_CHANGED_CASE_FILES := packets/pix_out.hex packets/luma_in.hex wide_packets/pix_out.hex wide_packets/luma_in.hex

eco-cases: $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) cases > $(ECO_DIR)/cases.log 2>&1 || (tail -20 $(ECO_DIR)/cases.log; exit 1)
	cd tests/cases && for file in $$(find . -type f | sort); do \
	  file=$${file#./}; \
	  if cmp -s $$file $(abspath $(ECO_SOURCE))/tests/cases/$$file; then continue; fi; \
	  case " $(ECO_CHANGED_CASE_FILES) " in *" $$file "*) echo "changed as expected: $$file";; \
	    *) echo "release case file changed: $$file"; exit 1;; esac; \
	done
	for file in $(ECO_CHANGED_CASE_FILES); do \
	  ! cmp -s tests/cases/$$file $(ECO_SOURCE)/tests/cases/$$file || (echo "$$file did not change"; exit 1); \
	done
	$(PYTHON) eco/design.py $(ECO_SOURCE) $(ECO_DIR)/design.json

$(ECO_SYNTH): $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth FLOW_DIR=$(abspath $(ECO_SYNTH_DIR))

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

$(ECO_DIR)/cones.tcl: $(call stamps,$(ECO_SYNTH) eco/cones.py checks/design_files.py $(FLOW_DIR)/6_final.v)
	$(PYTHON) eco/cones.py --netlist $(ECO_SYNTH) --start $(FLOW_DIR)/6_final.v $(addprefix --lef ,$(ECO_LEFS)) \
	  $(foreach name,$(ECO_CHANGED),--changed '$(name)') --out $@ --json $(ECO_DIR)/cones.json

# the cones mapped onto the spare types alone, for the metal-only change
SPARE_TYPES = $(shell sed -n '/^set spare_island {/,/^}/p' flow/settings.tcl | grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u)
SPARE_LIBS = $(sort $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_*.lib*)))
CONE_LIBS = $(sort $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_*.lib*)))

$(ECO_DIR)/cone.v: $(call stamps,$(ECO_DIR)/cones.tcl eco/spare_cone.py $(FLOW_DIR)/6_final.v)
	$(PYTHON) eco/spare_cone.py --cones $(ECO_DIR)/cones.json --start $(FLOW_DIR)/6_final.v \
	  $(addprefix --lib ,$(CONE_LIBS)) --verilog $@ --ports $(ECO_DIR)/cone_ports.json

$(ECO_DIR)/cone_dont_use.txt: $(call stamps,flow/settings.tcl)
	mkdir -p $(ECO_DIR)
	for lib in $(SPARE_LIBS); do zcat -f $$lib; done | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' | sort -u \
	  | grep -vxF "$$(printf '%s\n' $(SPARE_TYPES))" > $@

$(ECO_DIR)/cone_mapped.v: $(call stamps,$(ECO_DIR)/cone.v $(ECO_DIR)/cone_dont_use.txt)
	$(call map_cone,$(ECO_DIR)/cone.v,$(SPARE_LIBS),$(ECO_DIR)/cone_dont_use.txt,$@)

$(ECO_DIR)/cone_map.tcl: $(call stamps,$(ECO_DIR)/cone_mapped.v eco/spare_map.py)
	$(PYTHON) eco/spare_map.py --mapped $(ECO_DIR)/cone_mapped.v --ports $(ECO_DIR)/cone_ports.json \
	  $(addprefix --lef ,$(ECO_LEFS)) --types "$(SPARE_TYPES)" --out $@

ECO_STAGE_DATA = $(if $(SPARES),$(ECO_DIR)/cone_map.tcl,$(ECO_DIR)/cones.tcl)

# the release's rules make these when a sub-make runs them on the ECO database
ifneq ($(FLOW_DIR),$(ECO_LAYOUT))
$(ECO_LAYOUT)/6_final.odb: $(call stamps,$(FLOW_DIR)/6_final.odb $(ECO_STAGE_DATA)) $(call stage_inputs,$(ECO_STAGE))
	mkdir -p $(ECO_LAYOUT)/reports
	RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports ECO_START=$(FLOW_DIR)/6_final.odb \
	  ECO_CONES=$(ECO_STAGE_DATA) $(PNR_TOOL) -threads $(THREADS) -exit $(ECO_STAGE) \
	  > $(ECO_LAYOUT)/reports/eco.log 2>&1 || (tail -30 $(ECO_LAYOUT)/reports/eco.log; exit 1)

# the cells that the change added, in red over the start's cells
eco-picture: $(ECO_DIR)/eco.png

$(ECO_DIR)/eco.png: $(ECO_LAYOUT)/6_final.odb $(call stamps,eco/eco_picture.py)
	klayout -zz -r eco/eco_picture.py -rd start_def=$(FLOW_DIR)/6_final.def -rd def_file=$(ECO_LAYOUT)/6_final.def \
	  -rd platform=$(PLATFORM_DIR) -rd out=$@ -rd width=360 > $(ECO_DIR)/picture.log 2>&1 || (tail -20 $(ECO_DIR)/picture.log; exit 1)

# the start cells that the change removed, as the exceptions of its [frozen] table
ECO_REMOVED_LIST := signoff/tde_dither_removed.toml

$(ECO_LAYOUT)/frozen.toml: $(ECO_LAYOUT)/6_final.odb $(call stamps,eco/frozen_except.py)
	$(PYTHON) eco/frozen_except.py $(ECO_LAYOUT)/reports/eco_removed.txt --out $@

eco-removed-update: $(ECO_LAYOUT)/frozen.toml
	cp $< $(ECO_REMOVED_LIST)

# the change placed and repaired in a folder of its own, to judge it before routing, or with
# ECO_JUDGE=groute after global routing
ECO_JUDGE ?= place

eco-place: $(call stamps,$(FLOW_DIR)/6_final.odb $(ECO_STAGE_DATA)) $(call stage_inputs,$(ECO_STAGE))
	mkdir -p $(ECO_DIR)/place/reports
	RESULTS_DIR=$(ECO_DIR)/place REPORTS_DIR=$(ECO_DIR)/place/reports ECO_START=$(FLOW_DIR)/6_final.odb \
	  ECO_CONES=$(ECO_STAGE_DATA) ECO_STOP=$(ECO_JUDGE) $(PNR_TOOL) -threads $(THREADS) -exit $(ECO_STAGE) \
	  > $(ECO_DIR)/place/reports/eco.log 2>&1 || (tail -30 $(ECO_DIR)/place/reports/eco.log; exit 1)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(call stamps,flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO_LAYOUT)/reports/gds.log 2>&1 || (tail -20 $(ECO_LAYOUT)/reports/gds.log; exit 1)

$(ECO_LAYOUT)/tde.png: $(ECO_LAYOUT)/6_final.odb $(call stamps,flow/picture.tcl)
	DEF_FILE=$(ECO_LAYOUT)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT)/reports/picture.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/reports/picture.log; exit 1)
endif

# views of the changed block, made by the release's rules on the ECO database
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_LAYOUT) SYNTH_NETLIST=$(ECO_SYNTH) \
  -o $(ECO_LAYOUT)/6_final.odb -o $(ECO_LAYOUT)/6_final.gds

# The sub-make takes the ECO database as made (-o), so that it never runs the release's flow
# there, and for that reason never remakes a view from it either: the views are cleared and made
# again whenever the database changes.
$(ECO_LAYOUT)/views/.made: $(call stamps,$(ECO_LAYOUT)/6_final.odb) $(ECO_LAYOUT)/6_final.gds
	rm -rf $(ECO_LAYOUT)/views
	$(ECO_MAKE) handoff
	touch $@

eco-views: $(ECO_LAYOUT)/views/.made

eco-views-update: eco-views
	mkdir -p $(ECO_VIEWS)
	cp $(addprefix $(ECO_LAYOUT)/views/,$(HANDOFF_VIEWS)) $(ECO_VIEWS)/

eco-power-sources: $(ECO_LAYOUT)/6_final.odb flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(ECO_LAYOUT)/6_final.def $(ECO_CONFIG)

# own checks on the ECO database and the patched RTL
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)
# The lead runs of release 1.1 pass with its 39 words and hang with the 32 of its copy without
# the depth patch.
ECO_CHECK_NAMES := vt-mix blend-latency fanout stage-balance clock-tree floorplan scan-shift xcheck views restart \
  $(if $(SPARES),spares,stream-lead stream-lead-fault)

eco-checks: eco-cases
	@failed=""; \
	for name in $(ECO_CHECK_NAMES); do \
	  echo "== check-$$name"; \
	  $(ECO_MAKE) check-$$name CHECK_BUILD=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" \
	    CHECK_PLACED_DEF=$(ECO_LAYOUT)/6_final.def CLOCK_TREE_WATCH="$(ECO_WATCH)" SPARES_FLAGS=--used \
	    FLOORPLAN_FIELDS=$(FLOW_DIR)/reports/3_place_fields.txt \
	    || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; \
	echo "every eco check passed"

eco-signoff-one: eco-cases eco-views eco-power-sources $(if $(SPARES),,$(ECO_LAYOUT)/frozen.toml)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)

eco-signoff: eco-signoff-one
	$(MAKE) eco-checks

# the patched RTL against the copy's synthesis, and that against the ECO's netlist
eco-equiv: eco-cases $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory equiv FLOW_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH) -o $(ECO_SYNTH) \
	  EQUIV_LAYOUT_NETLIST=$(ECO_LAYOUT)/6_final.v -o $(ECO_LAYOUT)/6_final.v RTL_FILES="$(ECO_RTL)" \
	  $(if $(SPARES),EQUIV_PAIRS=$(ECO_LAYOUT)/reports/eco_pairs.txt EQUIV_LAYOUT_JOB=layout_enables) \
	  EQUIV_DIR=$(shell readlink -f build)/$(notdir $(ECO_DIR))_equiv

# router violations and slack of the ECO stage
eco-flow-result: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory check-flow-result FLOW_RESULT_DRC=$(ECO_LAYOUT)/reports/eco_drc.rpt \
	  FLOW_RESULT_TIMING=$(ECO_LAYOUT)/reports/6_final_timing.txt
