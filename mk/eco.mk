# Metal-only change of the top on the released base layers
#
# A change lives in ECO_DIR: rtl.patch and tb.patch, applied to a copy of
# the sources in $(ECO)/src so that rtl/ and tb/ keep the release and `make`
# still rebuilds it, gate_patch.tsv, which rewires spare gates on the
# release's final database, and settings.mk with what the checks below need
# of the change (ECO_NEW_RUNS, ECO_BASE_MESSAGES, ECO_CONE_NETS,
# ECO_PICTURE_AREA). Only the nets whose pins changed are routed again, on
# ECO_LAYERS, and every other wire, cell and fill shape of the release
# stays. A change brings its sign-off configuration,
# signoff/thornback_dpd_eco.toml, with [frozen] against the release's final
# DEF, as release 1.4's did at commit deb9993. Release 1.5 has no change.

ECO_DIR ?= eco
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := $(ECO_DIR)/rtl.patch
ECO_TB_PATCH := $(ECO_DIR)/tb.patch
ECO_GATE_PATCH := $(ECO_DIR)/gate_patch.tsv
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LAYERS := Metal1-Metal3
ECO_MASKS := Metal1,Via1,Metal2,Via2,Metal3
ECO_FILL_KEEP := 0.6
ECO_NEW_RUNS :=
-include $(ECO_DIR)/settings.mk
ECO_BASE_DB := $(TOP_DIR)/final/$(TOP_NAME).odb
ECO_BASE_DEF := $(TOP_DIR)/final/$(TOP_NAME).def
ECO_BASE_GDS := $(TOP_DIR)/final/$(TOP_NAME).gds
ECO_PATCH_DIR := $(ECO)/patch
ECO_FINAL := $(ECO)/final

.PHONY: eco-sources eco-synth eco-bench eco-bench-base-test eco-layout eco-cones eco-cones-test \
	eco-masks eco-masks-test eco-checks signoff-eco signoff-bench-eco signoff-mutants-eco

# Patched copy of the sources
$(ECO_SRC)/inputs.sum: top-stamp-always
	@$(call top_stamp,$(RTL) tb/thornback_dpd_tb.sv tb/handshake_checks.sv model/dpd_model_pkg.sv design.json \
		$(ECO_RTL_PATCH) $(ECO_TB_PATCH) scripts/eco_design.py,)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sum
	@test -f $(ECO_RTL_PATCH) -a -f $(ECO_TB_PATCH) -a -f $(ECO_GATE_PATCH) \
		|| { echo "no metal-only change in $(ECO_DIR): it needs rtl.patch, tb.patch and gate_patch.tsv"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -s -p1 -d $(ECO_SRC) < $(ECO_TB_PATCH)
	python3 scripts/eco_design.py --design design.json --sources $(ECO_SRC) $(addprefix --test ,$(ECO_NEW_RUNS)) \
		--output $@

$(ECO_TOP_RTL): $(ECO_SRC)/design.json
	@test -f $@

eco-sources: $(ECO_SRC)/design.json

# The patched bench on the patched RTL, every run in the simulator
ECO_BENCH_DIR := $(ECO)/bench
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS)
ECO_BENCH_SRC = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_SRC)))

$(ECO_BENCH_DIR)/files.f: $(ECO_SRC)/design.json $(BENCH_CELLS)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_CHECK_DEFINES) $(ECO_BENCH_SRC) -v $(BENCH_CELLS) > $@

$(ECO_BENCH_DIR)/%.pass: $(ECO_BENCH_DIR)/files.f mk/eco.mk
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,$*) > $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "bench run $* failed in the simulator, see $(@:.pass=.log)"; exit 1; }
	touch $@

eco-bench: $(ECO_BENCH_RUNS:%=$(ECO_BENCH_DIR)/%.pass)

# The change's new checks must fail on the release's RTL, each with its
# message in ECO_BASE_MESSAGES, in the runs of ECO_NEW_RUNS
ECO_BASE_BENCH_DIR := $(ECO)/bench_base

$(ECO_BASE_BENCH_DIR)/files.f: $(ECO_SRC)/design.json $(BENCH_CELLS) $(RTL)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_CHECK_DEFINES) $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_SRC)) \
		-v $(BENCH_CELLS) > $@

eco-bench-base-test: $(ECO_BASE_BENCH_DIR)/files.f
	@test -n "$(ECO_NEW_RUNS)" -a -n "$(ECO_BASE_MESSAGES)" || { echo "$(ECO_DIR)/settings.mk names no new run or message"; exit 1; }
	for run in $(ECO_NEW_RUNS); do \
	  $(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) +test=$$run +period_ns=$(GRADE_CLK_PERIOD_NS) \
	    > $(ECO_BASE_BENCH_DIR)/$$run.log 2>&1 || true; \
	  if $(call bench_passed,$(ECO_BASE_BENCH_DIR)/$$run.log); then \
	    echo "$$run passed on the release's RTL"; exit 1; fi; \
	done
	for message in $(ECO_BASE_MESSAGES); do \
	  cat $(ECO_NEW_RUNS:%=$(ECO_BASE_BENCH_DIR)/%.log) | grep -q "BENCH FAIL.*$$message" \
	    || { echo "the new runs on the release's RTL did not report: $$message"; exit 1; }; \
	done
	@echo "the new runs fail on the release's RTL: $$(cat $(ECO_NEW_RUNS:%=$(ECO_BASE_BENCH_DIR)/%.log) | grep -c 'BENCH FAIL') failures"

# Synthesis of the patched RTL: the reference of the equivalence checks
$(ECO)/synth/inputs.sum: top-stamp-always | $(ECO_SRC)/design.json
	@$(call top_stamp,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_SYNTH_LIBS) $(TOP_CELL_LEFS),)

$(ECO)/synth/$(TOP_NAME).v: $(ECO)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(call synthesize_top,$(TOP_NAME),constraints/$(TOP_NAME)_func.sdc,$(@D),$(ECO_TOP_RTL),dpd_band) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

eco-synth: $(ECO)/synth/$(TOP_NAME).v

# Gate patch on the release's final database, then the scratch route of the
# changed nets and their wires spliced into the patched DEF
ECO_SCRIPTS := $(TOP_FLOW) flow/common/read.tcl flow/common/save.tcl flow/$(TOP_NAME)/report.tcl

$(ECO_PATCH_DIR)/inputs.sum: top-stamp-always | $(ECO_BASE_DB)
	@$(call top_stamp,$(ECO_BASE_DB) $(ECO_GATE_PATCH) $(ECO_SCRIPTS) flow/$(TOP_NAME)/metal_patch.tcl \
		flow/$(TOP_NAME)/metal_route.tcl scripts/eco_splice.py $(TOP_VIEW_SUM),$(ECO_LAYERS))

$(ECO_PATCH_DIR)/spliced.def: $(ECO_PATCH_DIR)/inputs.sum
	rm -f $(@D)/*.def $(@D)/*.odb
	ECO_OUT=$(@D) ECO_START=$(ECO_BASE_DB) ECO_PATCH=$(ECO_GATE_PATCH) \
		$(call top_layout,flow/$(TOP_NAME)/metal_patch.tcl,$(@D)/patch.log) > /dev/null \
		|| { tail -20 $(@D)/patch.log; exit 1; }
	grep '^patch:' $(@D)/patch.log
	ECO_OUT=$(@D) ECO_LAYERS=$(ECO_LAYERS) \
		$(call top_layout,flow/$(TOP_NAME)/metal_route.tcl,$(@D)/route.log) > /dev/null \
		|| { tail -20 $(@D)/route.log; exit 1; }
	grep '^held:\|DRT-0199\|^route:' $(@D)/route.log | tail -3
	@test ! -s $(@D)/route_drc.rpt || { echo "the change's route left violations, see $(@D)/route_drc.rpt"; exit 1; }
	python3 scripts/eco_splice.py --patched $(@D)/$(TOP_NAME).def --routed $(@D)/routed_scratch.def \
		--nets $(@D)/changed_nets.txt --output $@

# Final database: fill cleared off the new wires, checks, timing and clocks
$(ECO_FINAL)/inputs.sum: top-stamp-always | $(ECO_PATCH_DIR)/spliced.def
	@$(call top_stamp,$(ECO_PATCH_DIR)/spliced.def $(ECO_PATCH_DIR)/changed_nets.txt $(ECO_SCRIPTS) \
		flow/$(TOP_NAME)/metal_final.tcl $(TOP_SDC) $(TOP_VIEW_SUM),$(ECO_FILL_KEEP))

$(ECO_FINAL)/$(TOP_NAME).odb: $(ECO_FINAL)/inputs.sum
	ECO_FINAL=$(@D) ECO_DEF=$(ECO_PATCH_DIR)/spliced.def ECO_NETS=$(ECO_PATCH_DIR)/changed_nets.txt \
		ECO_FILL_KEEP=$(ECO_FILL_KEEP) $(call top_layout,flow/$(TOP_NAME)/metal_final.tcl,$(@D)/final.log) \
		> /dev/null || { tail -20 $(@D)/final.log; exit 1; }
	grep '^fill:\|^router markers\|^final' $(@D)/final.log
	@grep -qx 'findings 0' $(@D)/summary.txt || { echo "the change's final layout has findings, see $(@D)/final.log"; exit 1; }

$(ECO_FINAL)/$(TOP_NAME).def $(ECO_FINAL)/$(TOP_NAME).v: $(ECO_FINAL)/$(TOP_NAME).odb
	@test -f $@

# GDS: the change's own stream with the release's fill, less the removed shapes
$(ECO_FINAL)/gds.sum: top-stamp-always | $(ECO_FINAL)/$(TOP_NAME).odb
	@test -f $(TOP_BAND_GDS) || { echo "$(TOP_BAND_GDS) is missing: the partition has no GDS yet"; exit 1; }
	@$(call top_stamp,$(ECO_FINAL)/$(TOP_NAME)_unfilled.def $(ECO_FINAL)/fill_removed.txt $(ECO_BASE_GDS) \
		$(TOP_CELL_GDS) $(TOP_STREAM_LEFS) flow/common/stream_gds.py flow/common/eco_gds.py flow/$(TOP_NAME)/fill.toml,)

$(ECO_FINAL)/$(TOP_NAME).gds: $(ECO_FINAL)/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd tech=$(TOP_PLATFORM)/sg13g2.lyt \
		-rd lefs="$(TOP_STREAM_LEFS)" -rd cells="$(TOP_CELL_GDS)" \
		-rd def=$(@D)/$(TOP_NAME)_unfilled.def -rd out=$(@D)/unfilled.gds > $(@D)/stream.log 2>&1 \
		|| { tail -20 $(@D)/stream.log; exit 1; }
	klayout -zz -r flow/common/eco_gds.py -rd settings=flow/$(TOP_NAME)/fill.toml -rd gds=$(@D)/unfilled.gds \
		-rd base=$(ECO_BASE_GDS) -rd removed=$(@D)/fill_removed.txt -rd out=$(@D)/partial.gds \
		> $(@D)/fill_gds.log 2>&1 || { tail -20 $(@D)/fill_gds.log; exit 1; }
	rm $(@D)/unfilled.gds
	mv $(@D)/partial.gds $@
	tail -1 $(@D)/fill_gds.log

eco-layout: $(ECO_FINAL)/$(TOP_NAME).gds

# The changed registers' fan-in cones (ECO_CONE_NETS, as --net
# NAME=@REGISTER:PIN), in the layout's netlist against the synthesized
# patched RTL. The release's netlist must fail the same check.

# $(call eco_cone_job,DIR,NETLIST) writes both cones into DIR
define eco_cone_job
rm -rf $(1) && mkdir -p $(1)
python3 scripts/eco_cones.py $(ECO)/synth/$(TOP_NAME).v $(ECO_CONE_NETS) --output $(1)/reference.v > $(1)/reference.txt
python3 scripts/eco_cones.py $(2) $(ECO_CONE_NETS) --union $(1)/reference.v --output $(1)/layout.v > $(1)/layout.txt
python3 scripts/eco_cones.py $(ECO)/synth/$(TOP_NAME).v $(ECO_CONE_NETS) --union $(1)/layout.v \
	--output $(1)/reference.v > $(1)/reference.txt
endef

eco-cones: $(ECO_FINAL)/$(TOP_NAME).v $(ECO)/synth/$(TOP_NAME).v
	$(call eco_cone_job,$(ECO)/cones,$(ECO_FINAL)/$(TOP_NAME).v)
	( $(call equivalence_cones,$(ECO)/cones,$(CELL_LIB_SLOW)) ) \
		> $(ECO)/cones/run.log 2>&1 || { cat $(ECO)/cones/run.log; exit 1; }
	head -1 $(ECO)/cones/layout.txt
	grep -m1 EQUIVALENT $(ECO)/cones/run.log

eco-cones-test: $(ECO_BASE_DB) $(ECO)/synth/$(TOP_NAME).v
	$(call eco_cone_job,$(ECO)/cones_base,$(TOP_DIR)/final/$(TOP_NAME).v)
	status=0; ( $(call equivalence_cones,$(ECO)/cones_base,$(CELL_LIB_SLOW)) ) \
		> $(ECO)/cones_base/run.log 2>&1 || status=$$?; \
	[ $$status = 1 ] || { echo "the release's cones were not told apart (exit $$status)"; exit 1; }
	grep -m1 'NOT-EQUIVALENT' $(ECO)/cones_base/run.log
	@echo "the cone check told the release's netlist from the patched RTL"

# Masks: only ECO_MASKS differ from the release, and only on the changed
# nets
eco-masks: $(ECO_FINAL)/$(TOP_NAME).def
	python3 scripts/eco_masks.py $(ECO_BASE_DEF) $< --layers $(ECO_MASKS) --nets $(ECO_PATCH_DIR)/changed_nets.txt \
		| tee $(ECO_FINAL)/masks.txt

# A Metal4 wire moved by 1 nm must fail it
eco-masks-test: $(ECO_FINAL)/$(TOP_NAME).def
	awk 'done == 0 && /NEW Metal4 \( [0-9]+ / { sub(/NEW Metal4 \( [0-9]+/, "&1"); done = 1 } { print }' $< \
		> $(ECO_FINAL)/moved_metal4.def
	! python3 scripts/eco_masks.py $(ECO_BASE_DEF) $(ECO_FINAL)/moved_metal4.def --layers $(ECO_MASKS) \
		--nets $(ECO_PATCH_DIR)/changed_nets.txt > $(ECO_FINAL)/moved_metal4.txt
	tail -1 $(ECO_FINAL)/moved_metal4.txt
	rm $(ECO_FINAL)/moved_metal4.def

eco-checks: eco-cones eco-cones-test eco-masks eco-masks-test

# Sign-off of the change: its own configuration, with [frozen] against
# the release's final DEF. The partition's run comes first, as for the top.
signoff-eco: eco-layout $(ECO)/synth/$(TOP_NAME).v eco-sources
	@if pgrep -af "[s]ignoff run" | grep -v -e ' --only ' -e ' --early '; then \
		echo "a whole sign-off run is going, and only one runs at a time"; exit 1; fi
	signoff run signoff/$(TOP_NAME)_eco.toml -D views=$(TOP_VIEWS) -D eco=$(ECO) $(SIGNOFF_BARS) \
		--out $(BUILD)/signoff/$(TOP_NAME)_eco

# Landing checks of the change: its bench and mutants in sign-off
signoff-bench-eco: eco-sources
	$(SIGNOFF) run signoff/$(TOP_NAME)_eco.toml -D eco=$(ECO) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/bench_eco

signoff-mutants-eco: eco-sources
	$(SIGNOFF) run signoff/$(TOP_NAME)_eco.toml -D eco=$(ECO) --only mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/mutants_eco

# The project's own checks on the change: the flat checks read its final
# layout, reset X its patched RTL and synthesized netlist
ECO_CHECK_VARS = CHECKS=$(ECO)/checks CHECK_TOP_NETLIST=$(ECO_FINAL)/$(TOP_NAME).v \
	CHECK_TOP_SPEF=$(ECO_FINAL)/parasitics/$(TOP_NAME)_%.spef CHECK_TOP_DEF=$(ECO_FINAL)/$(TOP_NAME).def \
	CHECK_TOP_SPEF_typ=$(ECO)/views_handoff/$(TOP_NAME)_typ.spef CHECK_RESET_TOP_NETLIST=$(ECO)/synth/$(TOP_NAME).v \
	CHECK_RESET_RTL="$(addprefix $(ECO_SRC)/,$(RTL))"

.PHONY: checks-eco
checks-eco: eco-layout eco-synth
	$(MAKE) checks $(ECO_CHECK_VARS)
	$(MAKE) eco-checks

# The patch area (ECO_PICTURE_AREA) with the changed nets alone, for the
# run record
.PHONY: eco-picture
eco-picture: doc/images/thornback_dpd_eco_patch.png

doc/images/thornback_dpd_eco_patch.png: $(ECO_FINAL)/$(TOP_NAME).def scripts/layout_picture.tcl scripts/def_nets_only.py
	mkdir -p $(@D)
	python3 scripts/def_nets_only.py $< --nets $(ECO_PATCH_DIR)/changed_nets.txt --output $(ECO_FINAL)/patch_nets.def
	PICTURE_DEF=$(ECO_FINAL)/patch_nets.def PICTURE_PNG=$@ PICTURE_WIDTH=420 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
		PICTURE_LEFS="$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef $(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef $(PICTURE_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(BUILD)/dpd_band/views/dpd_band.lef" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
		|| { tail -5 $(ECO_FINAL)/picture.log; exit 1; }
