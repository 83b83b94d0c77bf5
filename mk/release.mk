# Sign-off of every level from a clean checkout, the hand-off views and the
# pictures of the records. None of this runs in CI.

HANDOFF ?= $(BUILD)/handoff
PICTURE_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

.PHONY: signoff signoff-band handoff pictures

# Both levels run under the release bars: nothing may be open, the figures
# stay within runs/signoff.csv, and faults marked for release run too.
# SIGNOFF_BARS= gives a working run, and --record renews runs/signoff.csv.
SIGNOFF_BARS ?= --release

# The partition's whole run comes first: the top's levels check reads it
signoff-band: final-band
	signoff run signoff/dpd_band.toml $(SIGNOFF_BARS) --out $(BUILD)/signoff/dpd_band

# The partition, then the top on its final views, then the own checks
signoff: signoff-band
	$(MAKE) final-top TOP_VIEW_SET=final
	$(MAKE) signoff-top TOP_VIEW_SET=final SIGNOFF_BARS="$(SIGNOFF_BARS)"
	$(MAKE) checks

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with the
# measured clock trunk report of each, whatever its verdict, then the
# hand-off read back as integration reads it. A metal-only change is handed
# off with HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_CHECK_VARS='$(ECO_CHECK_VARS)'.
HANDOFF_FINAL ?= $(TOP_DIR)/final
HANDOFF_CHECK_VARS ?=
HANDOFF_CHECKS = $(or $(patsubst CHECKS=%,%,$(filter CHECKS=%,$(HANDOFF_CHECK_VARS))),$(CHECKS))

handoff: final-band
	$(MAKE) final-top TOP_VIEW_SET=final
	$(MAKE) $(HANDOFF_FINAL)/$(TOP_NAME).gds TOP_VIEW_SET=final
	$(MAKE) views-top-handoff views-band-handoff
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dpd_band $(HANDOFF)/thornback_dpd
	cp $(BUILD)/dpd_band/final/dpd_band.gds $(BUILD)/dpd_band/views/dpd_band.lef \
		$(BUILD)/dpd_band/views/dpd_band_*.lib $(BUILD)/dpd_band/views/dpd_band.v \
		$(BUILD)/dpd_band/views/dpd_band_*.spef $(BAND_HANDOFF_SDC_FILES) $(HANDOFF)/dpd_band/
	cp $(HANDOFF_FINAL)/thornback_dpd.gds $(HANDOFF_FINAL)/thornback_dpd.v \
		$(HANDOFF_FINAL)/parasitics/thornback_dpd_slow.spef $(HANDOFF_FINAL)/parasitics/thornback_dpd_fast.spef \
		$(TOP_HANDOFF_FILES) $(HANDOFF)/thornback_dpd/
	$(MAKE) -k clock-trunks $(HANDOFF_CHECK_VARS) || true
	cp $(HANDOFF_CHECKS)/clock_trunks_dpd_band.txt $(HANDOFF)/dpd_band/
	cp $(HANDOFF_CHECKS)/clock_trunks_thornback_dpd.txt $(HANDOFF)/thornback_dpd/
	$(MAKE) flat-timing-typ $(HANDOFF_CHECK_VARS)
	$(MAKE) handoff-check handoff-check-test abstract-compare abstract-compare-test
	$(MAKE) density
	cp $(DENSITY)/dpd_band.txt $(HANDOFF)/dpd_band/density_dpd_band.txt
	cp $(DENSITY)/thornback_dpd.txt $(HANDOFF)/thornback_dpd/density_thornback_dpd.txt
	ls -l $(HANDOFF)/*

# The partition's constraints of both modes for the hand-off, with the port
# references written in, found on its final layout
BAND_HANDOFF_VIEWS := $(BUILD)/dpd_band/views_handoff
BAND_HANDOFF_SDC_FILES := $(BAND_HANDOFF_VIEWS)/dpd_band_func.sdc $(BAND_HANDOFF_VIEWS)/dpd_band_shift.sdc

$(BAND_HANDOFF_VIEWS)/dpd_band_%.sdc: constraints/dpd_band_%.sdc $(BUILD)/dpd_band/views/READY \
		flow/dpd_band/handoff_sdc.tcl flow/views/resolve_sdc.tcl $(BAND_FLOW)
	mkdir -p $(@D)
	VIEW_MODE=$* VIEW_SDC=$< VIEW_OUT=$@ $(call place_route,flow/dpd_band/handoff_sdc.tcl,$(@D)/sdc_$*.log) > /dev/null \
		|| { tail -20 $(@D)/sdc_$*.log; exit 1; }
	grep '^handoff sdc' $(@D)/sdc_$*.log

.PHONY: views-band-handoff
views-band-handoff: $(BAND_HANDOFF_SDC_FILES)

# Views of the top for the hand-off, from its final database: the
# abstract, Liberty at three corners with the partitions' own views, the
# typical SPEF, and the constraints of both modes with the port references
# written in. They are only read from the layout, never started from here.
TOP_HANDOFF_VIEWS ?= $(dir $(HANDOFF_FINAL))views_handoff
TOP_HANDOFF_CORNERS := slow typ fast
TOP_HANDOFF_LIBS_slow := $(CHECK_CELL_LIB)_slow_1p08V_125C.lib $(TOP_BAND_VIEWS)/dpd_band_slow.lib
TOP_HANDOFF_LIBS_typ := $(CHECK_CELL_LIB)_typ_1p20V_25C.lib $(TOP_BAND_VIEWS)/dpd_band_typ.lib
TOP_HANDOFF_LIBS_fast := $(CHECK_CELL_LIB)_fast_1p32V_m40C.lib $(TOP_BAND_VIEWS)/dpd_band_fast.lib
TOP_HANDOFF_SPEF_slow := $(HANDOFF_FINAL)/parasitics/thornback_dpd_slow.spef
TOP_HANDOFF_SPEF_typ := $(TOP_HANDOFF_VIEWS)/thornback_dpd_typ.spef
TOP_HANDOFF_SPEF_fast := $(HANDOFF_FINAL)/parasitics/thornback_dpd_fast.spef
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF_VIEWS)/thornback_dpd,.lef _slow.lib _typ.lib _fast.lib _typ.spef \
	_func.sdc _shift.sdc)
TOP_HANDOFF_BLOATS := 1 2 3 5 10

$(TOP_HANDOFF_VIEWS)/database.sum: top-stamp-always
	@test -f $(HANDOFF_FINAL)/$(TOP_NAME).odb || { echo "$(HANDOFF_FINAL)/$(TOP_NAME).odb is missing: make its layout first"; exit 1; }
	@$(call top_stamp,$(HANDOFF_FINAL)/$(TOP_NAME).odb $(TOP_HANDOFF_SPEF_slow) $(TOP_HANDOFF_SPEF_fast) \
		$(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF_LIBS_$(corner))),)

$(TOP_HANDOFF_VIEWS)/timing_model.sdc: constraints/$(TOP_NAME)_func.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

# The timing model at each corner, and its clock tree paths set to the mean
# arrival at the registers, flat through the partitions. The slow session
# writes the abstracts too, and the typical one the SPEF.
$(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_%.lib: $(TOP_HANDOFF_VIEWS)/database.sum $(TOP_HANDOFF_VIEWS)/timing_model.sdc \
		flow/$(TOP_NAME)/views.tcl $(TOP_LAYOUT_SCRIPTS)
	VIEW_CORNER=$* VIEW_FINAL=$(HANDOFF_FINAL) VIEW_FOLDER=$(TOP_HANDOFF_VIEWS) VIEW_LIBS="$(TOP_HANDOFF_LIBS_$*)" \
		VIEW_SDC=$(TOP_HANDOFF_VIEWS)/timing_model.sdc \
		$(call top_layout,flow/$(TOP_NAME)/views.tcl,$(TOP_HANDOFF_VIEWS)/views_$*.log) > /dev/null \
		|| { tail -20 $(TOP_HANDOFF_VIEWS)/views_$*.log; exit 1; }
	grep '^views ' $(TOP_HANDOFF_VIEWS)/views_$*.log

$(TOP_HANDOFF_SPEF_typ): $(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_typ.lib
	@test -f $@

$(TOP_HANDOFF_VIEWS)/model/latency_%.txt: $(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_%.lib flow/$(TOP_NAME)/view_latency.tcl
	@status=0; $(call check_run,flow/$(TOP_NAME)/view_latency.tcl,$@,CHECK_LIBS="$(CHECK_LIBS_$*)" \
		CHECK_DESIGN=$(TOP_NAME) CHECK_NETLISTS="$(HANDOFF_FINAL)/$(TOP_NAME).v $(TOP_BAND_VIEWS)/dpd_band.v" \
		CHECK_SPEF=$(TOP_HANDOFF_SPEF_$*) CHECK_PARTITION_CELL=dpd_band \
		CHECK_PARTITION_SPEF=$(TOP_BAND_VIEWS)/dpd_band_$*.spef \
		CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SDC=$(TOP_HANDOFF_VIEWS)/timing_model.sdc CHECK_CORNER=$*); \
	exit $$status

$(TOP_HANDOFF_VIEWS)/$(TOP_NAME)_%.lib: $(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_%.lib $(TOP_HANDOFF_VIEWS)/model/latency_%.txt \
		scripts/handoff_compare.py
	python3 scripts/handoff_compare.py latency --liberty $< --cell $(TOP_NAME) --means $(@D)/model/latency_$*.txt --out $@

$(TOP_HANDOFF_VIEWS)/$(TOP_NAME).lef: $(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_slow.lib scripts/abstract_tracks.py
	python3 scripts/abstract_tracks.py compose --tech $(TOP_TECH_LEF) \
		--shapes $(@D)/abstract/$(TOP_NAME)_bloat0.lef \
		$(foreach factor,$(TOP_HANDOFF_BLOATS),--candidate $(factor)=$(@D)/abstract/$(TOP_NAME)_bloat$(factor).lef) \
		--out $@ --report $(@D)/abstract_tracks.txt

$(TOP_HANDOFF_VIEWS)/$(TOP_NAME)_%.sdc: constraints/$(TOP_NAME)_%.sdc $(TOP_HANDOFF_VIEWS)/database.sum \
		$(TOP_HANDOFF_SPEF_typ) flow/$(TOP_NAME)/handoff_sdc.tcl flow/views/resolve_sdc.tcl $(TOP_LAYOUT_SCRIPTS)
	VIEW_MODE=$* VIEW_FINAL=$(HANDOFF_FINAL) VIEW_SDC=$< VIEW_OUT=$@ \
		$(foreach corner,$(TOP_HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(TOP_HANDOFF_LIBS_$(corner))" \
		VIEW_SPEF_$(corner)=$(TOP_HANDOFF_SPEF_$(corner))) \
		$(call top_layout,flow/$(TOP_NAME)/handoff_sdc.tcl,$(@D)/sdc_$*.log) > /dev/null \
		|| { tail -20 $(@D)/sdc_$*.log; exit 1; }
	grep '^handoff sdc' $(@D)/sdc_$*.log

.SECONDARY: $(foreach corner,$(TOP_HANDOFF_CORNERS),$(TOP_HANDOFF_VIEWS)/model/$(TOP_NAME)_$(corner).lib \
	$(TOP_HANDOFF_VIEWS)/model/latency_$(corner).txt)

.PHONY: views-top-handoff
views-top-handoff: $(TOP_HANDOFF_FILES)

# The hand-off read back: the abstract and each Liberty under an empty
# wrapper, the netlists with their SPEF under the same port constraints,
# each level under each mode's SDC, read in a session of its own with no
# file outside it, then the port timing of the Liberty against the flat
# timing in a table. Only the hand-off folder and the kit are read,
# but for the exact shapes that the abstract is judged against.
HANDOFF_TOP := $(HANDOFF)/thornback_dpd
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CORNERS := slow typ fast
# A model's delay takes the cell derate whole, where flat timing derates its
# nets by less, and its tables round: 0.05 ns is left for both.
HANDOFF_PORT_LIMIT := 0.05
HANDOFF_FLAT = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_DESIGN=thornback_dpd \
	CHECK_NETLISTS="$(HANDOFF_TOP)/thornback_dpd.v $(HANDOFF)/dpd_band/dpd_band.v" \
	CHECK_SPEF=$(HANDOFF_TOP)/thornback_dpd_$(1).spef CHECK_PARTITION_CELL=dpd_band \
	CHECK_PARTITION_SPEF=$(HANDOFF)/dpd_band/dpd_band_$(1).spef
HANDOFF_BAND := $(HANDOFF)/dpd_band
HANDOFF_BAND_READ = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_DESIGN=dpd_band \
	CHECK_NETLISTS=$(HANDOFF_BAND)/dpd_band.v CHECK_SPEF=$(HANDOFF_BAND)/dpd_band_$(1).spef
HANDOFF_MODEL = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_DESIGN=thornback_dpd_wrapper \
	CHECK_TECH_LEF=$(TOP_TECH_LEF) CHECK_LEF=$(HANDOFF_TOP)/thornback_dpd.lef \
	CHECK_MODEL=$(2) CHECK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v
HANDOFF_COMPARE = python3 scripts/handoff_compare.py compare --liberty-dir $(1) --figures $(2) \
	--corners $(HANDOFF_CORNERS) --nominal slow=$(NOMINAL_LATENCY_slow) fast=$(NOMINAL_LATENCY_fast) \
	--tolerance $(LATENCY_TOLERANCE) --limit $(HANDOFF_PORT_LIMIT) --out $(3)

.PHONY: handoff-check handoff-check-test
handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	python3 scripts/handoff_compare.py wrapper --liberty $(HANDOFF_TOP)/thornback_dpd_slow.lib \
		--cell thornback_dpd --out $(HANDOFF_CHECK)/wrapper.v
	python3 scripts/abstract_tracks.py check --tech $(TOP_TECH_LEF) \
		--shapes $(TOP_HANDOFF_VIEWS)/abstract/thornback_dpd_bloat0.lef --abstract $(HANDOFF_TOP)/thornback_dpd.lef \
		--report $(HANDOFF_CHECK)/abstract_tracks.txt > /dev/null || { cat $(HANDOFF_CHECK)/abstract_tracks.txt; exit 1; }
	tail -n 1 $(HANDOFF_CHECK)/abstract_tracks.txt
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),\
		$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_CHECK)/read_model_$(corner).txt,\
			$(call HANDOFF_MODEL,$(corner),$(HANDOFF_TOP)/thornback_dpd_$(corner).lib) CHECK_KIND=model \
			CHECK_CORNER=$(corner) CHECK_SDC=$(HANDOFF_TOP)/thornback_dpd_func.sdc); \
		$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_CHECK)/read_flat_$(corner).txt,\
			$(call HANDOFF_FLAT,$(corner)) CHECK_KIND=flat CHECK_CORNER=$(corner) \
			CHECK_SDC=$(HANDOFF_TOP)/thornback_dpd_func.sdc);) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
		$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_CHECK)/read_sdc_$(mode)_$(corner).txt,\
			$(call HANDOFF_FLAT,$(corner)) CHECK_KIND=sdc CHECK_CORNER=$(corner) \
			CHECK_SDC=$(HANDOFF_TOP)/thornback_dpd_$(mode).sdc);)) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
		$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_CHECK)/read_band_sdc_$(mode)_$(corner).txt,\
			$(call HANDOFF_BAND_READ,$(corner)) CHECK_KIND=sdc CHECK_CORNER=$(corner) \
			CHECK_SDC=$(HANDOFF_BAND)/dpd_band_$(mode).sdc);)) \
	$(call HANDOFF_COMPARE,$(HANDOFF_TOP),$(HANDOFF_CHECK),$(HANDOFF_CHECK)/port_timing.txt) || status=1; \
	exit $$status

# The same comparison on a timing model whose slow corner lost the setup
# arc of in_chain0_valid, and on one cut off halfway, the track check on an
# abstract with a block over all of TopMetal2, and the partition read under
# its project SDC, which sources the sign-off installation's budget script,
# must each fail (make handoff-check first)
HANDOFF_TEST := $(HANDOFF_CHECK)/test
HANDOFF_BAD := python3 tests/cases/bad_inputs.py

handoff-check-test:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/arc $(HANDOFF_TEST)/cut
	@for folder in arc cut; do \
		cp $(HANDOFF_TOP)/thornback_dpd_*.lib $(HANDOFF_CHECK)/flat_*.txt $(HANDOFF_CHECK)/model_*.txt $(HANDOFF_TEST)/$$folder/; \
	done
	$(HANDOFF_BAD) liberty-arc-removed --port in_chain0_valid --type setup_rising \
		$(HANDOFF_TOP)/thornback_dpd_slow.lib $(HANDOFF_TEST)/arc/thornback_dpd_slow.lib
	@status=0; \
	$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_TEST)/arc/read_model_slow.txt,\
		$(call HANDOFF_MODEL,slow,$(HANDOFF_TEST)/arc/thornback_dpd_slow.lib) CHECK_KIND=model \
		CHECK_CORNER=slow CHECK_SDC=$(HANDOFF_TOP)/thornback_dpd_func.sdc) > /dev/null; \
	$(call HANDOFF_COMPARE,$(HANDOFF_TEST)/arc,$(HANDOFF_TEST)/arc,$(HANDOFF_TEST)/arc/port_timing.txt) > /dev/null \
		&& { echo "a model without the setup arc of in_chain0_valid passed"; exit 1; }; \
	for pattern in '^FAIL slow: in_chain0_valid has no setup_rising arc on clk' \
		'^FAIL slow: in_chain0_valid setup has no arc in the timer'; do \
		grep -q "$$pattern" $(HANDOFF_TEST)/arc/port_timing.txt \
			|| { echo "no failure like '$$pattern' in $(HANDOFF_TEST)/arc/port_timing.txt"; exit 1; }; \
	done; \
	echo "as expected: $$(grep -m 1 '^FAIL' $(HANDOFF_TEST)/arc/port_timing.txt)"
	$(HANDOFF_BAD) file-cut $(HANDOFF_TOP)/thornback_dpd_typ.lib $(HANDOFF_TEST)/cut/thornback_dpd_typ.lib
	@$(call HANDOFF_COMPARE,$(HANDOFF_TEST)/cut,$(HANDOFF_TEST)/cut,$(HANDOFF_TEST)/cut/port_timing.txt) \
		> $(HANDOFF_TEST)/cut/compare.txt 2>&1 \
		&& { echo "a model cut off halfway passed"; exit 1; }; \
	grep -q '^handoff: .*/thornback_dpd_typ.lib: ' $(HANDOFF_TEST)/cut/compare.txt \
		|| { cat $(HANDOFF_TEST)/cut/compare.txt; echo "the cut model did not fail on reading"; exit 1; }; \
	echo "as expected: $$(tail -n 1 $(HANDOFF_TEST)/cut/compare.txt)"
	$(HANDOFF_BAD) abstract-blanket --layer TopMetal2 $(HANDOFF_TOP)/thornback_dpd.lef $(HANDOFF_TEST)/blanket.lef
	@python3 scripts/abstract_tracks.py check --tech $(TOP_TECH_LEF) \
		--shapes $(TOP_HANDOFF_VIEWS)/abstract/thornback_dpd_bloat0.lef --abstract $(HANDOFF_TEST)/blanket.lef \
		--report $(HANDOFF_TEST)/blanket_tracks.txt > /dev/null \
		&& { echo "an abstract with a blanket over TopMetal2 passed"; exit 1; }; \
	grep -q '^FAIL TopMetal2: [0-9]* of [0-9]* free tracks closed' $(HANDOFF_TEST)/blanket_tracks.txt \
		|| { echo "no closed TopMetal2 tracks in $(HANDOFF_TEST)/blanket_tracks.txt"; exit 1; }; \
	echo "as expected: $$(grep -m 1 '^FAIL' $(HANDOFF_TEST)/blanket_tracks.txt)"
	@test -f $(HANDOFF_CHECK)/read_band_sdc_func_slow.txt || { echo "no hand-off read of the partition: run make handoff-check first"; exit 1; }
	@status=0; \
	$(call check_run,scripts/handoff_read.tcl,$(HANDOFF_TEST)/band_sdc/read_sdc_func_slow.txt,\
		$(call HANDOFF_BAND_READ,slow) CHECK_KIND=sdc CHECK_CORNER=slow CHECK_SDC=constraints/dpd_band_func.sdc) \
		> /dev/null; \
	[ $$status = 1 ] || { echo "the partition's project SDC passed as a hand-off file"; exit 1; }; \
	$(call check_failure,$(HANDOFF_TEST)/band_sdc/read_sdc_func_slow.txt,$(HANDOFF_CHECK)/read_band_sdc_func_slow.txt,^FAIL dpd_band_func.sdc cannot be read on its own: .* source )

# Pictures of the final layouts for the README (doc/images, committed with
# this rule as their generator)
pictures: doc/images/dpd_band.png doc/images/thornback_dpd.png

doc/images/dpd_band.png: $(BUILD)/dpd_band/final/dpd_band.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 \
		PICTURE_LEFS="$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef $(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef $(PICTURE_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/dpd_band/final/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/dpd_band/final/picture.log; exit 1; }

doc/images/thornback_dpd.png: $(BUILD)/thornback_dpd/final/thornback_dpd.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=360 \
		PICTURE_LEFS="$(PICTURE_PLATFORM)/lef/sg13g2_tech.lef $(PICTURE_PLATFORM)/lef/sg13g2_stdcell.lef $(PICTURE_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(BUILD)/dpd_band/views/dpd_band.lef" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/thornback_dpd/final/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/thornback_dpd/final/picture.log; exit 1; }

# Density of each level's filled GDS by the kit's density deck, layer by
# layer, for the integration notes. Sign-off judges the same rules; this
# fails only when the deck does not complete.
DENSITY := $(BUILD)/density
DENSITY_DECK := $(KIT)/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
DENSITY_THREADS ?= 4

.PHONY: density
density: $(DENSITY)/dpd_band.txt $(DENSITY)/thornback_dpd.txt
	cat $^

DENSITY_GDS_dpd_band := $(BUILD)/dpd_band/final/dpd_band.gds
DENSITY_GDS_thornback_dpd ?= $(HANDOFF_FINAL)/thornback_dpd.gds

define density_rule
$(DENSITY)/$(1).txt: $(DENSITY_GDS_$(1)) scripts/density_summary.py
	rm -rf $(DENSITY)/$(1) && mkdir -p $(DENSITY)/$(1)
	cd $(dir $(DENSITY_DECK)) && $(DENSITY_PYTHON) run_drc.py --path=$$(abspath $$<) --topcell=$(1) \
		--density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(DENSITY)/$(1)) \
		> $(abspath $(DENSITY)/$(1).log) 2>&1 || true
	python3 scripts/density_summary.py $(DENSITY)/$(1).log --level $(1) > $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,dpd_band thornback_dpd,$(eval $(call density_rule,$(level))))


# Release 1.5 took release 1.4's change into rtl/: the difference between
# rtl/ and release 1.4's patched sources, as make built them at its commit
FOLD_BASE := deb9993
FOLD := $(BUILD)/fold

.PHONY: fold-diff
fold-diff:
	rm -rf $(FOLD) && mkdir -p $(FOLD)/base
	git archive $(FOLD_BASE) rtl eco | tar -x -C $(FOLD)/base
	patch -s -p1 -d $(FOLD)/base < $(FOLD)/base/eco/rtl.patch
	mkdir -p $(FOLD)/fold && cp -r rtl $(FOLD)/fold/rtl
	cd $(FOLD) && diff -ru base/rtl fold/rtl | sed -E 's/\t[0-9]{4}-.*$$//' > rtl.diff; [ $${PIPESTATUS[0]} -le 1 ]
	cat $(FOLD)/rtl.diff
	@echo "files changed: $$(grep -c '^+++ ' $(FOLD)/rtl.diff)"

# The hand-off abstracts against release 1.3's: size, class, every pin's
# shapes and the pin order must be equal. The tables were written from
# release 1.3's hand-off by scripts/abstract_table.py.
ABSTRACT_TABLES := tests/cases/abstract_dpd_band_1_3.txt tests/cases/abstract_thornback_dpd_1_3.txt
ABSTRACT_TEST := $(HANDOFF)/check/abstract_test

.PHONY: abstract-compare abstract-compare-test
abstract-compare:
	python3 scripts/abstract_table.py --lef $(HANDOFF)/dpd_band/dpd_band.lef --macro dpd_band \
		--against tests/cases/abstract_dpd_band_1_3.txt
	python3 scripts/abstract_table.py --lef $(HANDOFF)/thornback_dpd/thornback_dpd.lef --macro thornback_dpd \
		--against tests/cases/abstract_thornback_dpd_1_3.txt

# The same comparison with the clk pin moved by one track must fail
abstract-compare-test:
	mkdir -p $(ABSTRACT_TEST)
	awk '/^  PIN clk$$/ { inside = 1 } inside && $$1 == "RECT" && !done { $$2 += 0.48; $$4 += 0.48; done = 1 } \
		/^  END clk$$/ { inside = 0 } { print }' $(HANDOFF)/thornback_dpd/thornback_dpd.lef > $(ABSTRACT_TEST)/moved_clk.lef
	! cmp -s $(HANDOFF)/thornback_dpd/thornback_dpd.lef $(ABSTRACT_TEST)/moved_clk.lef
	! python3 scripts/abstract_table.py --lef $(ABSTRACT_TEST)/moved_clk.lef --macro thornback_dpd \
		--against tests/cases/abstract_thornback_dpd_1_3.txt > $(ABSTRACT_TEST)/moved_clk.txt
	grep -m 1 '^FAIL' $(ABSTRACT_TEST)/moved_clk.txt
