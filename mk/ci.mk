# Landing checks: the bench and mutants in sign-off, the model test, the
# partition through placement with equivalence of its synthesized and placed
# netlists, the partition bench on the placed netlist, the early constraint
# runs of both levels and the floorplan check with its bad-input test

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: test signoff-bench signoff-mutants early-band early-top bench-band-placed

# The partition bench on the placed partition netlist, whose scan outputs
# the stitch gates with scan_en, and on a copy with the gates bypassed
bench-band-placed: $(BUILD)/dpd_band/netlist/dpd_band_place.v
	$(MAKE) bench-band-netlist bench-band-netlist-test CHECK_BENCH_BAND_NETLIST=$< CHECKS=$(BUILD)/checks_placed

signoff-bench:
	$(SIGNOFF) run signoff/thornback_dpd.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

signoff-mutants:
	$(SIGNOFF) run signoff/thornback_dpd.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

early-band: $(BUILD)/dpd_band/place/dpd_band.odb
	$(SIGNOFF) run signoff/dpd_band.toml --early $(BUILD)/dpd_band/place/dpd_band.def --out $(BUILD)/signoff/early_band

test: grade-period grade-period-test model-test signoff-bench signoff-mutants ci-band bench-band-placed equivalence-band equivalence-band-placed \
	equivalence-band-placed-test equivalence-band-placed-gate-test equivalence-mutant equivalence-mutant-test equivalence-mutant-read7 \
	equivalence-mutant-read8 equivalence-mutant-readback-test early-band early-top
