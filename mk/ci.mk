# Landing checks: the bench and mutants in sign-off, those of release 1.4's
# patched RTL and bench too, the model test, the
# partition through placement with equivalence of its synthesized and placed
# netlists, the early constraint runs of both levels and the floorplan check
# with its bad-input test

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: test signoff-bench signoff-mutants early-band early-top

signoff-bench:
	$(SIGNOFF) run signoff/thornback_dpd.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

signoff-mutants:
	$(SIGNOFF) run signoff/thornback_dpd.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

early-band: $(BUILD)/dpd_band/place/dpd_band.odb
	$(SIGNOFF) run signoff/dpd_band.toml --early $(BUILD)/dpd_band/place/dpd_band.def --out $(BUILD)/signoff/early_band

test: model-test signoff-bench signoff-mutants eco-bench eco-bench-base-test signoff-bench-eco signoff-mutants-eco equivalence-mutant-eco ci-band equivalence-band equivalence-band-placed \
	equivalence-band-placed-test equivalence-mutant equivalence-mutant-test equivalence-mutant-read7 \
	equivalence-mutant-read8 equivalence-mutant-readback-test early-band early-top
