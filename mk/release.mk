# Sign-off of every level from a clean checkout, the hand-off views and the
# pictures of the records. None of this runs in CI.

HANDOFF := $(BUILD)/handoff
PICTURE_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

.PHONY: signoff signoff-band handoff pictures

# Both levels run under the release bars: nothing may be open, the figures
# stay within runs/signoff.csv, and faults marked for release run too.
# SIGNOFF_BARS= gives a working run, and --record renews runs/signoff.csv.
SIGNOFF_BARS ?= --release

# The partition's whole run comes first: the top's levels check reads it
signoff-band: final-band
	signoff run signoff/dpd_band.toml $(SIGNOFF_BARS) --out $(BUILD)/signoff/dpd_band

signoff: signoff-band
	$(MAKE) final-top TOP_VIEW_SET=final
	$(MAKE) signoff-top TOP_VIEW_SET=final SIGNOFF_BARS="$(SIGNOFF_BARS)"
	$(MAKE) checks

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with the
# measured clock trunk report of each, whatever its verdict
handoff: final-band
	$(MAKE) final-top TOP_VIEW_SET=final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dpd_band $(HANDOFF)/thornback_dpd
	cp $(BUILD)/dpd_band/final/dpd_band.gds $(BUILD)/dpd_band/views/dpd_band.lef \
		$(BUILD)/dpd_band/views/dpd_band_*.lib $(BUILD)/dpd_band/views/dpd_band.v \
		$(BUILD)/dpd_band/views/dpd_band_*.spef constraints/dpd_band_*.sdc $(HANDOFF)/dpd_band/
	cp $(BUILD)/thornback_dpd/final/thornback_dpd.gds $(BUILD)/thornback_dpd/final/thornback_dpd.v \
		$(BUILD)/thornback_dpd/final/parasitics/thornback_dpd_*.spef constraints/thornback_dpd_*.sdc \
		$(HANDOFF)/thornback_dpd/
	$(MAKE) -k clock-trunks || true
	cp $(BUILD)/checks/clock_trunks_dpd_band.txt $(HANDOFF)/dpd_band/
	cp $(BUILD)/checks/clock_trunks_thornback_dpd.txt $(HANDOFF)/thornback_dpd/
	ls -l $(HANDOFF)/*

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
