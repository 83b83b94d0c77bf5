# Top-level flow for thornback_dpd

TOP_NAME := thornback_dpd
TOP_DIR := $(BUILD)/$(TOP_NAME)
TOP_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/sg13g2_tech.lef
TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PLATFORM)/lef/$(TOP_SRAM).lef
TOP_SYNTH_LIBS := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/libs.ref/sg13g2_sram/lib/$(TOP_SRAM)_slow_1p08V_125C.lib

TOP_SDC := constraints/$(TOP_NAME)_func.sdc constraints/$(TOP_NAME)_shift.sdc
TOP_FLOW := flow/$(TOP_NAME)/setup.tcl

# The partition body is declared, not built: dpd_band.sv gives its ports.
TOP_RTL := rtl/dpd_config_pkg.sv rtl/clock_gate.sv rtl/dpd_band.sv $(RTL_TOP)

# $(call top_stamp,FILES,WORDS): rewritten only when its content changes
top_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-stamp-always
top-stamp-always:

# Synthesis
$(TOP_DIR)/synth/inputs.sum: top-stamp-always
	@$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_SYNTH_LIBS) $(TOP_CELL_LEFS),)

$(TOP_DIR)/synth/$(TOP_NAME).v: $(TOP_DIR)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(call synthesize_top,$(TOP_NAME),constraints/$(TOP_NAME)_func.sdc,$(@D),$(TOP_RTL),dpd_band) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

.PHONY: synth-top
synth-top: $(TOP_DIR)/synth/$(TOP_NAME).v

# Partition views for the top
# The partition's own final set in build/dpd_band/views serves once its READY
# file stands there. Until then the top makes provisional views of its own,
# in $(TOP_DIR)/views, from the partition's final database or, before that
# exists, its placed one. The partition's files are only read here, so that
# a top run never starts a partition build; TOP_BAND_REBUILD=1 lets make
# build the partition's final views first, as from a clean checkout.
TOP_BAND_VIEWS := $(BUILD)/dpd_band/views
TOP_BAND_REBUILD ?= 0
TOP_VIEW_SET ?= $(if $(or $(filter 1,$(TOP_BAND_REBUILD)),$(wildcard $(TOP_BAND_VIEWS)/READY)),final,provisional)
TOP_VIEWS := $(if $(filter final,$(TOP_VIEW_SET)),$(TOP_BAND_VIEWS),$(TOP_DIR)/views)
TOP_VIEW_FILES := $(TOP_VIEWS)/dpd_band.lef $(TOP_VIEWS)/dpd_band_layout.lef \
	$(foreach corner,slow typ fast,$(TOP_VIEWS)/dpd_band_$(corner).lib $(TOP_VIEWS)/dpd_band_$(corner).clock)
TOP_VIEW_SUM := $(TOP_DIR)/views/in_use.sum

# Provisional views
# The SDC loses its driving cells, which would be counted into every arc, and
# its scan case analysis, so that the views carry the scan arcs for shift
# mode too.
TOP_OWN_VIEWS := $(TOP_DIR)/views
TOP_BAND_DB ?= $(firstword $(wildcard $(BUILD)/dpd_band/final/dpd_band.odb) $(BUILD)/dpd_band/place/dpd_band.odb)
TOP_VIEW_CELLS := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
TOP_VIEW_SRAM := $(KIT)/libs.ref/sg13g2_sram/lib/$(TOP_SRAM)
TOP_VIEW_LIBS_slow := $(TOP_VIEW_CELLS)_slow_1p08V_125C.lib $(TOP_VIEW_SRAM)_slow_1p08V_125C.lib
TOP_VIEW_LIBS_typ := $(TOP_VIEW_CELLS)_typ_1p20V_25C.lib $(TOP_VIEW_SRAM)_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast := $(TOP_VIEW_CELLS)_fast_1p32V_m40C.lib $(TOP_VIEW_SRAM)_fast_1p32V_m55C.lib
TOP_VIEW_RC := $(TOP_PLATFORM)/setRC.tcl
TOP_VIEW_RULES := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(TOP_OWN_VIEWS)/database.sum: top-stamp-always
	@test -f $(TOP_BAND_DB) || { echo "$(TOP_BAND_DB) is missing: build the partition first"; exit 1; }
	@$(call top_stamp,$(TOP_BAND_DB),)

$(TOP_OWN_VIEWS)/dpd_band_views.sdc: constraints/dpd_band_func.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

$(TOP_OWN_VIEWS)/dpd_band.lef: flow/views/abstract.tcl $(TOP_OWN_VIEWS)/database.sum scripts/abstract_lanes.py \
		flow/dpd_band/fill.toml
	VIEW_DATABASE=$(TOP_BAND_DB) VIEW_OUT=$@.blanket \
		$(call place_route_top,flow/views/abstract.tcl,$(@D)/abstract.log) > /dev/null \
		|| { tail -20 $(@D)/abstract.log; exit 1; }
	python3 scripts/abstract_lanes.py --lef $@.blanket --macro dpd_band --settings flow/dpd_band/fill.toml \
		--output $@ --layout-output $(@D)/dpd_band_layout.lef

$(TOP_OWN_VIEWS)/dpd_band_layout.lef: $(TOP_OWN_VIEWS)/dpd_band.lef
	@test -f $@

$(TOP_OWN_VIEWS)/dpd_band_%.clock: $(TOP_OWN_VIEWS)/dpd_band_%.lib
	@test -f $@

$(TOP_OWN_VIEWS)/dpd_band_%.lib: flow/views/timing.tcl flow/views/clock_mean.tcl flow/common/read.tcl $(TOP_OWN_VIEWS)/database.sum \
		$(TOP_OWN_VIEWS)/dpd_band_views.sdc
	VIEW_CORNER=$* VIEW_DATABASE=$(TOP_BAND_DB) VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" \
		VIEW_SDC=$(TOP_OWN_VIEWS)/dpd_band_views.sdc VIEW_RC=$(TOP_VIEW_RC) VIEW_TECH_LEF=$(TOP_TECH_LEF) \
		VIEW_RULES=$(TOP_VIEW_RULES) \
		VIEW_OUT=$@ $(call place_route_top,flow/views/timing.tcl,$(@D)/timing_$*.log) > /dev/null \
		|| { tail -20 $(@D)/timing_$*.log; exit 1; }

# The set in use, by content
ifeq ($(TOP_VIEW_SET),final)
ifeq ($(TOP_BAND_REBUILD),1)
$(TOP_VIEW_SUM): $(TOP_BAND_VIEWS)/READY
endif
$(TOP_VIEW_SUM): top-stamp-always
	@test -f $(TOP_BAND_VIEWS)/READY || { echo "$(TOP_BAND_VIEWS)/READY is missing"; exit 1; }
	@$(call top_stamp,$(TOP_VIEW_FILES),final)
else
$(TOP_VIEW_SUM): top-stamp-always | $(TOP_VIEW_FILES)
	@$(call top_stamp,$(TOP_VIEW_FILES),provisional)
endif

.PHONY: views-band
views-band: $(TOP_VIEW_SUM)
	@echo "partition views: $(TOP_VIEW_SET), $(TOP_VIEWS)"

# Every stage script reads the views from here
top_layout = PARTITION_VIEWS=$(TOP_VIEWS) PNR_HOOKS=$(TOP_PNR_HOOKS) $(call place_route_top,$(1),$(2))

# Floorplan: outline, partitions, pins, regions, scan swap and power grid
TOP_LAYOUT_SCRIPTS := $(TOP_FLOW) flow/$(TOP_NAME)/report.tcl $(sort $(wildcard flow/common/*.tcl)) $(TOP_PNR_HOOKS)

$(TOP_DIR)/floorplan/inputs.sum: top-stamp-always | $(TOP_DIR)/synth/$(TOP_NAME).v $(TOP_VIEW_SUM)
	@$(call top_stamp,$(TOP_DIR)/synth/$(TOP_NAME).v $(TOP_VIEW_SUM) $(TOP_SDC) $(TOP_LAYOUT_SCRIPTS) \
		flow/$(TOP_NAME)/floorplan.tcl,)

$(TOP_DIR)/floorplan/$(TOP_NAME).odb: $(TOP_DIR)/floorplan/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/floorplan.tcl,$(@D)/floorplan.log) > /dev/null \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }

.PHONY: floorplan-top
floorplan-top: $(TOP_DIR)/floorplan/$(TOP_NAME).odb

# Placement: global placement, scan stitch, port buffers, repair, spares,
# detailed placement
$(TOP_DIR)/place/inputs.sum: top-stamp-always | $(TOP_DIR)/floorplan/$(TOP_NAME).odb
	@$(call top_stamp,$(TOP_DIR)/floorplan/$(TOP_NAME).odb $(TOP_VIEW_SUM) $(TOP_SDC) \
		$(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/place.tcl,)

$(TOP_DIR)/place/$(TOP_NAME).odb: $(TOP_DIR)/place/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/place.tcl,$(@D)/place.log) > /dev/null \
		|| { tail -20 $(@D)/place.log; exit 1; }

$(TOP_DIR)/place/$(TOP_NAME).def: $(TOP_DIR)/place/$(TOP_NAME).odb
	@test -f $@

# The floorplan's check that the pins stand where the pin table puts them,
# seen to fail against a table of a die 1.44 um narrower
.PHONY: pin-table-test
pin-table-test: $(TOP_DIR)/floorplan/$(TOP_NAME).odb
	$(call top_layout,scripts/pin_table_test.tcl,$(TOP_DIR)/floorplan/pin_table_test.log) > /dev/null \
		|| { grep 'FAIL\|Error' $(TOP_DIR)/floorplan/pin_table_test.log; exit 1; }
	grep '^outline as built\|^table of a die\|^pin table check' $(TOP_DIR)/floorplan/pin_table_test.log

# The floorplan's lane check, seen to fail on lanes moved 1 um
.PHONY: lanes-check-test
lanes-check-test: $(TOP_DIR)/floorplan/$(TOP_NAME).odb
	$(call top_layout,scripts/lane_straps_test.tcl,$(TOP_DIR)/floorplan/lanes_test.log) > /dev/null \
		|| { grep 'FAIL\|Error' $(TOP_DIR)/floorplan/lanes_test.log; exit 1; }
	grep '^true lanes\|^lanes moved\|^lane check' $(TOP_DIR)/floorplan/lanes_test.log

.PHONY: place-top
place-top: $(TOP_DIR)/place/$(TOP_NAME).odb

# Clock trees, trunk rule, setup and hold repair at both corners
$(TOP_DIR)/clock/inputs.sum: top-stamp-always | $(TOP_DIR)/place/$(TOP_NAME).odb
	@$(call top_stamp,$(TOP_DIR)/place/$(TOP_NAME).odb $(TOP_VIEW_SUM) $(TOP_SDC) \
		$(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/clock.tcl,)

$(TOP_DIR)/clock/$(TOP_NAME).odb: $(TOP_DIR)/clock/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/clock.tcl,$(@D)/clock.log) > /dev/null \
		|| { tail -20 $(@D)/clock.log; exit 1; }

.PHONY: clock-top
clock-top: $(TOP_DIR)/clock/$(TOP_NAME).odb

# Routing: diodes at the partitions' outputs, global route, repair, detailed
# route, antennas, fill
$(TOP_DIR)/route/inputs.sum: top-stamp-always | $(TOP_DIR)/clock/$(TOP_NAME).odb
	@$(call top_stamp,$(TOP_DIR)/clock/$(TOP_NAME).odb $(TOP_VIEW_SUM) $(TOP_SDC) \
		$(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/route.tcl,)

$(TOP_DIR)/route/$(TOP_NAME).odb: $(TOP_DIR)/route/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/route.tcl,$(@D)/route.log) > /dev/null \
		|| { tail -20 $(@D)/route.log; exit 1; }

.PHONY: route-top
route-top: $(TOP_DIR)/route/$(TOP_NAME).odb

# Floorplan trial: global route of the placed tree with overflow allowed,
# its guides and the strip's demand by net group (scripts/strip_demand.py)
.PHONY: route-trial-top
route-trial-top: $(TOP_DIR)/clock/$(TOP_NAME).odb
	mkdir -p $(TOP_DIR)/route_trial
	ROUTE_TRIAL=1 $(call top_layout,flow/$(TOP_NAME)/route.tcl,$(TOP_DIR)/route_trial/route_trial.log) > /dev/null \
		|| { tail -20 $(TOP_DIR)/route_trial/route_trial.log; exit 1; }
	grep -A12 'Final congestion report' $(TOP_DIR)/route_trial/route_trial.log | tail -11
	grep 'GRT-9010\|GRT-9012' $(TOP_DIR)/route_trial/route_trial.log | cut -c1-160
	python3 scripts/strip_demand.py $(TOP_DIR)/route_trial/$(TOP_NAME).def $(STRIP_DEMAND_INPUTS) \
		--guide $(TOP_DIR)/route_trial/$(TOP_NAME).guide --congestion $(TOP_DIR)/route_trial/congestion.rpt \
		--label route-trial --csv $(TOP_DIR)/route_trial/strip_demand.csv > $(TOP_DIR)/route_trial/strip_demand.txt
	sed -n '/^Vertical wire length/,$$p' $(TOP_DIR)/route_trial/strip_demand.txt

# The strip's demand by net group on the routed layout
STRIP_DEMAND_INPUTS = --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(TOP_VIEWS)/dpd_band_layout.lef \
	--floorplan-log $(TOP_DIR)/floorplan/floorplan.log

.PHONY: strip-demand-top
strip-demand-top: $(TOP_DIR)/route/$(TOP_NAME).odb
	python3 scripts/strip_demand.py $(TOP_DIR)/route/$(TOP_NAME).def $(STRIP_DEMAND_INPUTS) \
		--label route --csv $(TOP_DIR)/route/strip_demand.csv > $(TOP_DIR)/route/strip_demand.txt
	sed -n '/^Every cut/,/^Cut y/p' $(TOP_DIR)/route/strip_demand.txt | sort -k3 -n -r | head -5

# Closing changes on extracted wires
$(TOP_DIR)/eco/inputs.sum: top-stamp-always | $(TOP_DIR)/route/$(TOP_NAME).odb
	@$(call top_stamp,$(TOP_DIR)/route/$(TOP_NAME).odb $(TOP_VIEW_SUM) $(TOP_SDC) \
		$(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/eco.tcl,)

$(TOP_DIR)/eco/$(TOP_NAME).odb: $(TOP_DIR)/eco/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/eco.tcl,$(@D)/eco.log) > /dev/null \
		|| { tail -20 $(@D)/eco.log; exit 1; }

.PHONY: eco-top
eco-top: $(TOP_DIR)/eco/$(TOP_NAME).odb

# GDS of the routed layout: the cells', the SRAM's and the partition's
# layouts merged in by KLayout. The partition's GDS is only read, like its
# views.
TOP_STREAM_LEFS := $(TOP_TECH_LEF) $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_VIEWS)/dpd_band.lef
TOP_BAND_GDS := $(BUILD)/dpd_band/final/dpd_band.gds
TOP_CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/libs.ref/sg13g2_sram/gds/$(TOP_SRAM).gds $(TOP_BAND_GDS)

ifeq ($(TOP_BAND_REBUILD),1)
$(TOP_DIR)/eco/gds.sum: $(TOP_BAND_GDS)
endif
$(TOP_DIR)/eco/gds.sum: top-stamp-always | $(TOP_DIR)/eco/$(TOP_NAME).odb
	@test -f $(TOP_BAND_GDS) || { echo "$(TOP_BAND_GDS) is missing: the partition has no GDS yet"; exit 1; }
	@$(call top_stamp,$(TOP_DIR)/eco/$(TOP_NAME).def $(TOP_CELL_GDS) $(TOP_STREAM_LEFS) flow/common/stream_gds.py,)

$(TOP_DIR)/eco/$(TOP_NAME).gds: $(TOP_DIR)/eco/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd tech=$(TOP_PLATFORM)/sg13g2.lyt \
		-rd lefs="$(TOP_STREAM_LEFS)" -rd cells="$(TOP_CELL_GDS)" \
		-rd def=$(@D)/$(TOP_NAME).def -rd out=$(@D)/partial.gds > $(@D)/stream.log 2>&1 \
		|| { tail -20 $(@D)/stream.log; exit 1; }
	mv $(@D)/partial.gds $@
	tail -1 $(@D)/stream.log

# Fill of the top's own area: the shapes and the filled GDS from the routed
# GDS, then the database with the same metal fill
$(TOP_DIR)/fill/inputs.sum: top-stamp-always | $(TOP_DIR)/eco/$(TOP_NAME).gds
	@$(call top_stamp,$(TOP_DIR)/eco/$(TOP_NAME).gds $(TOP_DIR)/eco/$(TOP_NAME).odb flow/common/fill.py \
		flow/$(TOP_NAME)/fill.toml $(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/fill.tcl,)

$(TOP_DIR)/fill/$(TOP_NAME).odb: $(TOP_DIR)/fill/inputs.sum
	klayout -zz -r flow/common/fill.py -rd settings=flow/$(TOP_NAME)/fill.toml -rd gds=$(TOP_DIR)/eco/$(TOP_NAME).gds \
		-rd def=$(TOP_DIR)/eco/$(TOP_NAME).def -rd out=$(@D)/partial.gds -rd shapes=$(@D)/fill_shapes.txt \
		-rd report=$(@D)/fill.txt > $(@D)/fill_gds.log 2>&1 || { tail -20 $(@D)/fill_gds.log; exit 1; }
	mv $(@D)/partial.gds $(@D)/$(TOP_NAME).gds
	cat $(@D)/fill.txt
	FILL_SHAPES=$(@D)/fill_shapes.txt $(call top_layout,flow/$(TOP_NAME)/fill.tcl,$(@D)/fill.log) > /dev/null \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	grep '^fill:' $(@D)/fill.log

.PHONY: fill-top
fill-top: $(TOP_DIR)/fill/$(TOP_NAME).odb

# Final database: checks on the layout, timing and clock reports
$(TOP_DIR)/final/inputs.sum: top-stamp-always | $(TOP_DIR)/fill/$(TOP_NAME).odb
	@$(call top_stamp,$(TOP_DIR)/fill/$(TOP_NAME).odb $(TOP_VIEW_SUM) $(TOP_SDC) \
		$(TOP_LAYOUT_SCRIPTS) flow/$(TOP_NAME)/finish.tcl,)

$(TOP_DIR)/final/$(TOP_NAME).odb: $(TOP_DIR)/final/inputs.sum
	$(call top_layout,flow/$(TOP_NAME)/finish.tcl,$(@D)/finish.log) > /dev/null \
		|| { tail -20 $(@D)/finish.log; exit 1; }

$(TOP_DIR)/final/$(TOP_NAME).def: $(TOP_DIR)/final/$(TOP_NAME).odb
	@test -f $@

# The final stage only checks and reports, so its GDS is the filled one
$(TOP_DIR)/final/$(TOP_NAME).gds: $(TOP_DIR)/final/$(TOP_NAME).odb $(TOP_DIR)/fill/$(TOP_NAME).odb
	cp $(TOP_DIR)/fill/$(TOP_NAME).gds $@

.PHONY: gds-top final-top
gds-top: $(TOP_DIR)/final/$(TOP_NAME).gds
final-top: $(TOP_DIR)/final/$(TOP_NAME).gds

# Scan chains of the final layout, traced from port to port against the
# order that placement wrote
.PHONY: chains-top
chains-top: $(TOP_DIR)/final/$(TOP_NAME).odb
	CHAIN_DB=$< CHAIN_ORDER=$(TOP_DIR)/place/chains.txt \
		$(call top_layout,scripts/check_top_chains.tcl,$(TOP_DIR)/final/chains.log) > /dev/null \
		|| { grep FAIL $(TOP_DIR)/final/chains.log | head -20; exit 1; }
	grep '^chain\|^scan chains' $(TOP_DIR)/final/chains.log

# The same check against a written order with two flops of chain 0 swapped
.PHONY: chains-top-test
chains-top-test: $(TOP_DIR)/final/$(TOP_NAME).odb
	awk '$$1 == 0 && $$2 == 1 { held = $$0; next } $$1 == 0 && $$2 == 2 { print; sub(/ 1 /, " 2 ", held); \
		print held; next } { print }' $(TOP_DIR)/place/chains.txt > $(TOP_DIR)/final/chains_swapped.txt
	! cmp -s $(TOP_DIR)/place/chains.txt $(TOP_DIR)/final/chains_swapped.txt
	CHAIN_DB=$< CHAIN_ORDER=$(TOP_DIR)/final/chains_swapped.txt \
		$(call top_layout,scripts/check_top_chains.tcl,$(TOP_DIR)/final/chains_swapped.log) > /dev/null \
		&& { echo "the chain check passed a swapped order"; exit 1; } || true
	grep -m 1 'FAIL.*chain 0 differs from the written order' $(TOP_DIR)/final/chains_swapped.log

# Clock nets above the leaves on Metal4 and Metal5 in the final DEF
.PHONY: clock-layers-top
clock-layers-top: $(TOP_DIR)/final/$(TOP_NAME).def
	python3 scripts/check_clock_layers.py $< --rule clock_trunk --layers Metal4,Metal5

# Clock insertion and spread over every register and SRAM clock pin, flat
# through the partitions, on extracted wires at both corners
TOP_FLAT_LIBS_slow := $(TOP_VIEW_LIBS_slow)
TOP_FLAT_LIBS_fast := $(TOP_VIEW_LIBS_fast)

.PHONY: clock-flat-top
clock-flat-top: clock-flat-top-slow clock-flat-top-fast

clock-flat-top-%: $(TOP_DIR)/final/$(TOP_NAME).odb
	CHECK_CORNER=$* CHECK_OUT=$(TOP_DIR)/final/clock_flat_$*.txt \
		CHECK_SRAM_CELL=$(TOP_SRAM) CHECK_SRAM_COUNT=12 CHECK_LIBS="$(TOP_FLAT_LIBS_$*)" \
		CHECK_DESIGN=$(TOP_NAME) CHECK_NETLISTS="$(TOP_DIR)/final/$(TOP_NAME).v $(TOP_VIEWS)/dpd_band.v" \
		CHECK_SPEF=$(TOP_DIR)/final/parasitics/$(TOP_NAME)_$*.spef CHECK_PARTITION_CELL=dpd_band \
		CHECK_PARTITION_SPEF=$(TOP_VIEWS)/dpd_band_$*.spef CHECK_SDC=constraints/$(TOP_NAME)_func.sdc \
		$(call place_route_top,scripts/clock_insertion.tcl,$(TOP_DIR)/final/clock_flat_$*.log) > /dev/null \
		|| { tail -20 $(TOP_DIR)/final/clock_flat_$*.txt; exit 1; }
	tail -1 $(TOP_DIR)/final/clock_flat_$*.txt

# Sign-off of the top: slack and limits between layouts, and the whole run.
# Only one whole run goes at a time on this machine. The views in use are
# passed on, so that provisional ones are judged against their own layout.
TOP_SIGNOFF_VIEWS := -D views=$(TOP_VIEWS)

.PHONY: slack-top signoff-top
slack-top: $(TOP_DIR)/final/$(TOP_NAME).def
	signoff run signoff/$(TOP_NAME).toml $(TOP_SIGNOFF_VIEWS) --only slack,electrical --out $(BUILD)/signoff/top_slack

# The top's supply straps are fed at both ends in sign-off, at the points
# that signoff/thornback_dpd.sources.toml lists. They follow the floorplan's
# grid, and must equal what the final layout gives.
TOP_SOURCES := signoff/$(TOP_NAME).sources.toml
STRAP_SOURCES = python3 scripts/strap_sources.py $(TOP_DIR)/final/$(TOP_NAME).def

.PHONY: strap-sources strap-sources-check
strap-sources: $(TOP_DIR)/final/$(TOP_NAME).def
	$(STRAP_SOURCES) --output $(TOP_SOURCES)

strap-sources-check: $(TOP_DIR)/final/$(TOP_NAME).def
	$(STRAP_SOURCES) --output $(TOP_DIR)/final/sources.toml
	cmp -s $(TOP_DIR)/final/sources.toml $(TOP_SOURCES) \
		|| { echo "$(TOP_SOURCES) differs from the final layout's straps: run make strap-sources"; exit 1; }

# The partition's sign-off feeds its TopMetal1 supply pins where the top's
# TopMetal2 straps cross them, at the points that
# signoff/dpd_band.sources.toml lists. These too must equal what the top's
# final layout gives, in every copy of the partition.
BAND_SOURCES := signoff/dpd_band.sources.toml
PARTITION_SOURCES = python3 scripts/partition_sources.py --def $(TOP_DIR)/final/$(TOP_NAME).def \
	--lef $(TOP_VIEWS)/dpd_band.lef --macro dpd_band

.PHONY: partition-sources partition-sources-check
partition-sources: $(TOP_DIR)/final/$(TOP_NAME).def
	$(PARTITION_SOURCES) --output $(BAND_SOURCES)

partition-sources-check: $(TOP_DIR)/final/$(TOP_NAME).def
	$(PARTITION_SOURCES) --output $(TOP_DIR)/final/partition_sources.toml
	cmp -s $(TOP_DIR)/final/partition_sources.toml $(BAND_SOURCES) \
		|| { echo "$(BAND_SOURCES) differs from the top's final layout: run make partition-sources"; exit 1; }

signoff-top: $(TOP_DIR)/final/$(TOP_NAME).gds strap-sources-check partition-sources-check
	@if pgrep -af "[s]ignoff run" | grep -v -e ' --only ' -e ' --early '; then \
		echo "a whole sign-off run is going, and only one runs at a time"; exit 1; fi
	signoff run signoff/$(TOP_NAME).toml $(TOP_SIGNOFF_VIEWS) $(SIGNOFF_BARS) --out $(BUILD)/signoff/$(TOP_NAME)

# Constraints and taps before routing ('signoff help early'). The netlist
# serves by default; TOP_EARLY=$(TOP_DIR)/place/$(TOP_NAME).def judges the
# placed layout.
TOP_EARLY ?= $(TOP_DIR)/synth/$(TOP_NAME).v

.PHONY: early-top
early-top: $(TOP_EARLY)
	signoff run signoff/$(TOP_NAME).toml --early $< --out $(TOP_DIR)/early
