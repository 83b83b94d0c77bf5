# Partition dpd_band, synthesis through placement

BAND := $(BUILD)/dpd_band
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
CELL_LIB_SLOW := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT)/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
# Every step of both levels reads the flow platform's LEF files, which
# sign-off reads too. The kit's technology LEF differs from it (TopMetal1
# pitch, a TopMetal2 spacing table, the top via rules).
BAND_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TECH_LEF := $(BAND_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(BAND_PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(BAND_PLATFORM)/lef/$(SRAM).lef

SYNTH_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_TECH_LEF := $(TECH_LEF)
SYNTH_LEFS := $(CELL_LEF) $(SRAM_LEF)

BAND_SDC := constraints/dpd_band_func.sdc constraints/dpd_band_shift.sdc
BAND_FLOW := flow/dpd_band/setup.tcl $(sort $(wildcard flow/common/*.tcl))

# $(call content_stamp,FILES,WORDS) keeps the sums of a stage's inputs in
# inputs.sum and rewrites it only when one of them changes, so that a stage
# reruns on a change of content and not of date.
content_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis
$(BAND)/synth/inputs.sum: FORCE
	@$(call content_stamp,$(RTL_BAND) $(BAND_SDC) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_CLOCK_GATING))

$(BAND)/synth/dpd_band.v: $(BAND)/synth/inputs.sum
	rm -rf $(@D)/stages
	$(call synthesize,dpd_band,constraints/dpd_band_func.sdc,$(@D),$(RTL_BAND)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

.PHONY: synth-band
synth-band: $(BAND)/synth/dpd_band.v

# Memory depth 3, from a patched copy of the RTL
BAND_DEPTH3 := $(BAND)/depth3
RTL_BAND_DEPTH3 := $(addprefix $(BAND_DEPTH3)/,$(RTL_BAND))

$(BAND_DEPTH3)/rtl/dpd_config_pkg.sv: rtl/dpd_config_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(MEMORY_DEPTH[[:space:]]*=[[:space:]]*)2/\13/' $< > $@
	grep -Eq 'MEMORY_DEPTH[[:space:]]*=[[:space:]]*3' $@

$(BAND_DEPTH3)/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

$(BAND_DEPTH3)/synth/dpd_band.v: $(RTL_BAND_DEPTH3) $(BAND_SDC) tools/synth.tcl
	rm -rf $(@D)/stages && mkdir -p $(@D)
	$(call synthesize,dpd_band,constraints/dpd_band_func.sdc,$(@D),$(RTL_BAND_DEPTH3)) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

.PHONY: synth-band-depth3
synth-band-depth3: $(BAND_DEPTH3)/synth/dpd_band.v

# Equivalence of the synthesized netlist with the RTL
BAND_EQ := $(BAND)/equivalence

# $(call band_equivalence_job,DIR,NETLIST,JOB) lays out a job in DIR: the
# reference and a copy of NETLIST, the synthesis stages as hints, the
# libraries and JOB. The scan outputs are compared too: the RTL ties them
# low, and the layout gates each chain's end with scan_en.
define band_equivalence_job
rm -rf $(1) && mkdir -p $(1)/in
$(call equivalence_reference,dpd_band,$(1)/in,$(RTL_BAND),) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
cp $(2) $(1)/in/netlist.v
cp -r $(BAND)/synth/stages $(1)/in/stages
cp $(CELL_LIB_SLOW) $(1)/in/cells.lib
cp $(SRAM_LIB_SLOW) $(1)/in/sram.lib
cp $(3) $(1)/job.yaml
endef

.PHONY: equivalence-band
equivalence-band: $(BAND)/synth/dpd_band.v
	$(call band_equivalence_job,$(BAND_EQ),$<,$(EQUIVALENCE_JOB_BAND))
	$(call equivalence,$(BAND_EQ))

# Floorplan: outline, SRAMs, pins, scan swap and power grid
$(BAND)/floorplan/inputs.sum: FORCE | $(BAND)/synth/dpd_band.v
	@$(call content_stamp,$(BAND)/synth/dpd_band.v $(BAND_SDC) $(BAND_FLOW) flow/dpd_band/floorplan.tcl,)

$(BAND)/floorplan/dpd_band.odb: $(BAND)/floorplan/inputs.sum
	$(call place_route,flow/dpd_band/floorplan.tcl,$(@D)/floorplan.log) > /dev/null \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }

.PHONY: floorplan-band
floorplan-band: $(BAND)/floorplan/dpd_band.odb

# Placement: global placement, repair, spares, detailed placement
$(BAND)/place/inputs.sum: FORCE | $(BAND)/floorplan/dpd_band.odb
	@$(call content_stamp,$(BAND)/floorplan/dpd_band.odb $(BAND_SDC) $(BAND_FLOW) flow/dpd_band/place.tcl,)

$(BAND)/place/dpd_band.odb: $(BAND)/place/inputs.sum
	$(call place_route,flow/dpd_band/place.tcl,$(@D)/place.log) > /dev/null \
		|| { tail -20 $(@D)/place.log; exit 1; }

.PHONY: place-band
place-band: $(BAND)/place/dpd_band.odb

# Logic netlist of a stage's database, physical-only cells left out
$(BAND)/netlist/dpd_band_%.v: $(BAND)/%/dpd_band.odb flow/dpd_band/netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(call place_route,flow/dpd_band/netlist.tcl,$(@D)/$*.log) > /dev/null \
		|| { tail -20 $(@D)/$*.log; exit 1; }

# Equivalence of the placed netlist with the RTL, scan held off. It holds
# the port buffers, the repair and the stitched chains, and the same check
# must reject a copy with one gate changed.
BAND_EQ_PLACED := $(BAND)/equivalence_placed
BAND_EQ_SWAPPED := $(BAND)/equivalence_swapped

.PHONY: equivalence-band-placed equivalence-band-placed-test
equivalence-band-placed: $(BAND)/netlist/dpd_band_place.v $(BAND)/synth/dpd_band.v
	$(call band_equivalence_job,$(BAND_EQ_PLACED),$<,$(EQUIVALENCE_JOB_BAND_PLACED))
	$(call equivalence,$(BAND_EQ_PLACED))

equivalence-band-placed-test: equivalence-band-placed
	rm -rf $(BAND_EQ_SWAPPED) && mkdir -p $(BAND_EQ_SWAPPED)
	cp -r $(BAND_EQ_PLACED)/in $(BAND_EQ_PLACED)/job.yaml $(BAND_EQ_SWAPPED)/
	python3 tests/cases/bad_inputs.py cell-swapped --top dpd_band $(BAND_EQ_PLACED)/in/netlist.v \
		$(BAND_EQ_SWAPPED)/in/netlist.v > $(BAND_EQ_SWAPPED)/swapped.txt
	$(call equivalence_differs,$(BAND_EQ_SWAPPED))
	@echo "the equivalence check caught $$(cat $(BAND_EQ_SWAPPED)/swapped.txt) swapped"

# The same check must reject a copy whose scan output gates are buffers
BAND_EQ_BYPASSED := $(BAND)/equivalence_bypassed

.PHONY: equivalence-band-placed-gate-test
equivalence-band-placed-gate-test: equivalence-band-placed
	rm -rf $(BAND_EQ_BYPASSED) && mkdir -p $(BAND_EQ_BYPASSED)
	cp -r $(BAND_EQ_PLACED)/in $(BAND_EQ_PLACED)/job.yaml $(BAND_EQ_BYPASSED)/
	python3 tests/cases/bad_inputs.py scan-gate-bypassed --top dpd_band $(BAND_EQ_PLACED)/in/netlist.v \
		$(BAND_EQ_BYPASSED)/in/netlist.v > $(BAND_EQ_BYPASSED)/bypassed.txt
	$(call equivalence_differs,$(BAND_EQ_BYPASSED))
	@echo "the equivalence check caught the scan output gates $$(cat $(BAND_EQ_BYPASSED)/bypassed.txt) bypassed"

# Both modes' constraints on the placed design: every query matches and
# every endpoint is constrained
.PHONY: sdc-band
sdc-band: $(BAND)/place/dpd_band.odb
	for sdc in $(BAND_SDC); do \
		SDC_FILE=$$sdc $(call place_route,scripts/check_band_sdc.tcl,$(BAND)/place/$$(basename $$sdc .sdc).log) \
			> /dev/null || { tail -20 $(BAND)/place/$$(basename $$sdc .sdc).log; exit 1; }; \
	done

# Floorplan and scan targets on the placed design, and the same check seen
# to fail on a copy with SRAM 2 turned the wrong way
.PHONY: check-band check-band-test
check-band: $(BAND)/place/dpd_band.odb
	python3 scripts/check_band_floorplan.py --build $(BAND)

check-band-test: $(BAND)/place/dpd_band.odb
	mkdir -p $(BAND)/check && python3 scripts/check_band_floorplan.py --build $(BAND) --self-test > $(BAND)/check/self_test.txt \
		|| { cat $(BAND)/check/self_test.txt; exit 1; }
	grep -v '^pass' $(BAND)/check/self_test.txt

# Cell counts and areas with scan, at memory depths 2 and 3
.PHONY: sizing-band
sizing-band: $(BAND)/synth/dpd_band.v $(BAND_DEPTH3)/synth/dpd_band.v
	for netlist in $^; do \
		SIZING_NETLIST=$$netlist $(call place_route,scripts/band_sizing.tcl,$$(dirname $$netlist)/sizing.log) \
			| grep -v '^read \|generated-by\|INFO' | tee $$(dirname $$netlist)/sizing.txt; \
	done

# CI: synthesis, floorplan and placement, each stage failing on its own
# checks, then both modes' constraints and the floorplan targets
.PHONY: ci-band
# Scan chains of the placed partition, traced from port to port, and the
# same check seen to fail on two flops swapped in a copy
BAND_CHAIN_CHECK := python3 scripts/check_band_layout.py --def $(BAND)/place/dpd_band.def \
	--chains $(BAND)/place/chains.txt --scan-only

.PHONY: check-chains-band
check-chains-band: $(BAND)/place/dpd_band.odb
	mkdir -p $(BAND)/check
	$(BAND_CHAIN_CHECK) > $(BAND)/check/chains.txt || { cat $(BAND)/check/chains.txt; exit 1; }
	$(BAND_CHAIN_CHECK) --self-test > $(BAND)/check/chains_self_test.txt \
		|| { cat $(BAND)/check/chains_self_test.txt; exit 1; }
	cat $(BAND)/check/chains.txt
	tail -1 $(BAND)/check/chains_self_test.txt

ci-band: place-band sdc-band check-band check-band-test check-chains-band

# Clock tree: SRAMs on their capture branches, trunk rule, setup and hold
# repair at both corners
$(BAND)/clock/inputs.sum: FORCE | $(BAND)/place/dpd_band.odb
	@$(call content_stamp,$(BAND)/place/dpd_band.odb $(BAND_SDC) $(BAND_FLOW) flow/dpd_band/clock.tcl,)

$(BAND)/clock/dpd_band.odb: $(BAND)/clock/inputs.sum
	$(call place_route,flow/dpd_band/clock.tcl,$(@D)/clock.log) > /dev/null \
		|| { tail -20 $(@D)/clock.log; exit 1; }

.PHONY: clock-band
clock-band: $(BAND)/clock/dpd_band.odb

# Routing: input diodes, global route, repair, detailed route, antennas, fill
$(BAND)/route/inputs.sum: FORCE | $(BAND)/clock/dpd_band.odb
	@$(call content_stamp,$(BAND)/clock/dpd_band.odb $(BAND_SDC) $(BAND_FLOW) flow/dpd_band/route.tcl,)

$(BAND)/route/dpd_band.odb: $(BAND)/route/inputs.sum
	$(call place_route,flow/dpd_band/route.tcl,$(@D)/route.log) > /dev/null \
		|| { tail -20 $(@D)/route.log; exit 1; }

.PHONY: route-band
route-band: $(BAND)/route/dpd_band.odb

# Closing changes on extracted wires
$(BAND)/eco/inputs.sum: FORCE | $(BAND)/route/dpd_band.odb
	@$(call content_stamp,$(BAND)/route/dpd_band.odb $(BAND_SDC) $(BAND_FLOW) flow/dpd_band/eco.tcl,)

$(BAND)/eco/dpd_band.odb: $(BAND)/eco/inputs.sum
	$(call place_route,flow/dpd_band/eco.tcl,$(BAND)/eco/eco.log) > /dev/null \
		|| { tail -20 $(BAND)/eco/eco.log; exit 1; }

.PHONY: eco-band
eco-band: $(BAND)/eco/dpd_band.odb

# GDS of the routed layout, with the kit's cell and SRAM layouts merged in
# by KLayout
BAND_STREAM_LEFS := $(BAND_PLATFORM)/lef/sg13g2_tech.lef $(BAND_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(BAND_PLATFORM)/lef/$(SRAM).lef
BAND_CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_sram/gds/$(SRAM).gds

$(BAND)/eco/dpd_band.gds: $(BAND)/eco/dpd_band.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd tech=$(BAND_PLATFORM)/sg13g2.lyt \
		-rd lefs="$(BAND_STREAM_LEFS)" -rd cells="$(BAND_CELL_GDS)" \
		-rd def=$(BAND)/eco/dpd_band.def -rd out=$(@D)/partial.gds > $(@D)/stream.log 2>&1 \
		|| { tail -20 $(@D)/stream.log; exit 1; }
	mv $(@D)/partial.gds $@
	tail -1 $(@D)/stream.log

# Fill: the shapes and the final GDS from the routed GDS, then the final
# database with the same metal fill
$(BAND)/final/fill.txt: $(BAND)/eco/dpd_band.gds flow/common/fill.py flow/dpd_band/fill.toml
	mkdir -p $(@D)
	klayout -zz -r flow/common/fill.py -rd settings=flow/dpd_band/fill.toml -rd gds=$< \
		-rd def=$(BAND)/eco/dpd_band.def -rd out=$(@D)/partial.gds -rd shapes=$(@D)/fill_shapes.txt \
		-rd report=$(@D)/fill.partial > $(@D)/fill_gds.log 2>&1 || { tail -20 $(@D)/fill_gds.log; exit 1; }
	mv $(@D)/partial.gds $(@D)/dpd_band.gds
	mv $(@D)/fill.partial $@
	cat $@

$(BAND)/final/dpd_band.gds: $(BAND)/final/fill.txt
	@test -f $@

$(BAND)/final/dpd_band.odb: $(BAND)/final/fill.txt $(BAND)/eco/dpd_band.odb flow/dpd_band/fill.tcl
	FILL_SHAPES=$(@D)/fill_shapes.txt $(call place_route,flow/dpd_band/fill.tcl,$(@D)/fill.log) > /dev/null \
		|| { tail -20 $(@D)/fill.log; exit 1; }
	grep '^fill:' $(@D)/fill.log

.PHONY: gds-band
gds-band: $(BAND)/final/dpd_band.gds

# Views for the top from the final database: abstract, netlist, and Liberty
# and SPEF per corner, each corner in a session of its own. READY gets its
# line once the whole set is there.
BAND_VIEWS := $(BAND)/views
BAND_VIEW_SDC := $(BAND)/final/dpd_band_views.sdc

$(BAND_VIEW_SDC): constraints/dpd_band_func.sdc | $(BAND)/final/dpd_band.odb
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

$(BAND_VIEWS)/READY: $(BAND)/final/dpd_band.odb $(BAND_VIEW_SDC) flow/dpd_band/views.tcl flow/views/clock_mean.tcl $(BAND_FLOW) \
		scripts/abstract_lanes.py flow/dpd_band/fill.toml
	mkdir -p $(@D) && rm -f $@
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_SDC=$(BAND_VIEW_SDC) \
			$(call place_route,flow/dpd_band/views.tcl,$(@D)/views_$$corner.log) > /dev/null \
			|| { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/abstract_lanes.py --lef $(@D)/dpd_band.lef --macro dpd_band \
		--settings flow/dpd_band/fill.toml --output $(@D)/dpd_band.lef.lanes \
		--layout-output $(@D)/dpd_band_layout.lef
	mv $(@D)/dpd_band.lef.lanes $(@D)/dpd_band.lef
	cd $(@D) && ls dpd_band.lef dpd_band_layout.lef dpd_band.v dpd_band_slow.lib dpd_band_typ.lib dpd_band_fast.lib \
		dpd_band_slow.clock dpd_band_typ.clock dpd_band_fast.clock \
		dpd_band_slow.spef dpd_band_typ.spef dpd_band_fast.spef > /dev/null
	echo "dpd_band views from the final database of $$(date -u +%Y-%m-%dT%H:%M:%SZ)," \
		"final.odb sha256 $$(sha256sum $(BAND)/final/dpd_band.odb | cut -c1-16)" > $@

.PHONY: final-views-band
final-views-band: $(BAND_VIEWS)/READY

# Everything from the netlist to the final layout, its views and checks
.PHONY: final-band
final-band: $(BAND)/final/dpd_band.gds $(BAND_VIEWS)/READY check-layout-band

# Scan chains and clock trunk routing on the final layout, and the same
# check seen to fail on faults made in a copy
BAND_LAYOUT_CHECK := python3 scripts/check_band_layout.py --def $(BAND)/final/dpd_band.def \
	--chains $(BAND)/place/chains.txt --macro-lef $(BAND_PLATFORM)/lef/$(SRAM).lef

.PHONY: check-layout-band
check-layout-band: $(BAND)/final/dpd_band.odb
	mkdir -p $(BAND)/check
	$(BAND_LAYOUT_CHECK) > $(BAND)/check/layout.txt || { cat $(BAND)/check/layout.txt; exit 1; }
	$(BAND_LAYOUT_CHECK) --self-test > $(BAND)/check/layout_self_test.txt \
		|| { cat $(BAND)/check/layout_self_test.txt; exit 1; }
	cat $(BAND)/check/layout.txt
	tail -1 $(BAND)/check/layout_self_test.txt
