# Top-level testbench, every run in the simulator and in Verilator

BENCH_TOP := thornback_dpd_tb
BENCH_DIR := $(BUILD)/bench
# The top bench runs at the 133 MHz grade's period, which the layout also
# meets, and at the grade's (150 MHz) in both simulators. The partition's
# bench runs at the grade's.
BENCH_PERIOD_NS ?= 7.5
BENCH_FAST_PERIOD_NS := $(GRADE_CLK_PERIOD_NS)
BENCH_RUNS ?= workload loading swap startup core_reset reg_reset armed_write saturation scan_mode \
	offset_gaps disarm_race absent_index

SRAM_VERILOG := $(KIT)/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(KIT)/libs.ref/sg13g2_stdcell/verilog
BENCH_SRC := model/dpd_model_pkg.sv $(RTL) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_VERILOG)/sg13g2_udp.v \
	tb/handshake_checks.sv tb/thornback_dpd_tb.sv

# The cell models are read as a library, so that only the clock gate is built
BENCH_CELLS := $(CELL_VERILOG)/sg13g2_stdcell.v
BENCH_DEFINES := -DFUNCTIONAL

# Checks inside the design are built into our own RTL runs only. Sign-off
# runs the bench on netlists too, where these names are gone.
BENCH_CHECK_DEFINES := -DRTL_CHECKS

# A run is named TEST or TEST.SEED
bench_plusargs = +test=$(word 1,$(subst ., ,$(1))) $(addprefix +seed=,$(word 2,$(subst ., ,$(1)))) \
	+period_ns=$(or $(2),$(BENCH_PERIOD_NS))

# Passed: BENCH PASS is the last line, Verilator's own closing lines aside
bench_passed = ! grep -q 'BENCH FAIL' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-verilator bench-verilator-fast bench-sim bench-sim-fast
bench: bench-verilator bench-verilator-fast bench-sim bench-sim-fast
bench-verilator: $(BENCH_RUNS:%=$(BENCH_DIR)/verilator/%.pass)
bench-verilator-fast: $(BENCH_RUNS:%=$(BENCH_DIR)/verilator_fast/%.pass)
bench-sim: $(BENCH_RUNS:%=$(BENCH_DIR)/sim/%.pass)
bench-sim-fast: $(BENCH_RUNS:%=$(BENCH_DIR)/sim_fast/%.pass)

$(BENCH_DIR)/files.f: $(BENCH_SRC) $(BENCH_CELLS)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_CHECK_DEFINES) $(BENCH_SRC) -v $(BENCH_CELLS) > $@

# Registers and memories start random, drawn from BENCH_START_SEED
BENCH_START_SEED ?= 3

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_DIR)/files.f
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique --build-jobs 4 \
		-Mdir $(@D)/obj --top-module $(BENCH_TOP) -o ../$(BENCH_TOP) -f $<

$(BENCH_DIR)/verilator/%.pass: $(BENCH_DIR)/verilator/$(BENCH_TOP) mk/bench.mk
	rm -f $@
	$< $(call bench_plusargs,$*) +verilator+rand+reset+2 +verilator+seed+$(BENCH_START_SEED) +verilator+quiet \
		> $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "bench run $* failed in Verilator, see $(@:.pass=.log)"; exit 1; }
	touch $@

$(BENCH_DIR)/verilator_fast/%.pass: $(BENCH_DIR)/verilator/$(BENCH_TOP) mk/bench.mk
	mkdir -p $(@D)
	rm -f $@
	$< $(call bench_plusargs,$*,$(BENCH_FAST_PERIOD_NS)) +verilator+rand+reset+2 +verilator+seed+$(BENCH_START_SEED) \
		+verilator+quiet > $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "bench run $* at $(BENCH_FAST_PERIOD_NS) ns failed in Verilator, see $(@:.pass=.log)"; exit 1; }
	grep -q 'clk period $(BENCH_FAST_PERIOD_NS) ns' $(@:.pass=.log) || { echo "bench run $* did not run at $(BENCH_FAST_PERIOD_NS) ns"; exit 1; }
	touch $@

$(BENCH_DIR)/sim/%.pass: $(BENCH_DIR)/files.f mk/bench.mk
	mkdir -p $(@D)
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,$*) > $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "bench run $* failed in the simulator, see $(@:.pass=.log)"; exit 1; }
	touch $@

$(BENCH_DIR)/sim_fast/%.pass: $(BENCH_DIR)/files.f mk/bench.mk
	mkdir -p $(@D)
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,$*,$(BENCH_FAST_PERIOD_NS)) \
		> $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "bench run $* at $(BENCH_FAST_PERIOD_NS) ns failed in the simulator, see $(@:.pass=.log)"; exit 1; }
	grep -q 'clk period $(BENCH_FAST_PERIOD_NS) ns' $(@:.pass=.log) || { echo "bench run $* did not run at $(BENCH_FAST_PERIOD_NS) ns"; exit 1; }
	touch $@

# The crossing check must catch holding registers that clear on reg_rst_n:
# reg_reset runs on a patched copy of the RTL and must report the check
BENCH_CHECKS_DIR := $(BUILD)/bench_checks
BENCH_CHECKS_PATCH := tests/cases/register_port_field_reset.patch
BENCH_CHECKS_MESSAGE := handshake check: fields moved under request_sync

.PHONY: bench-checks-test
bench-checks-test: $(BENCH_SRC) $(BENCH_CELLS) $(BENCH_CHECKS_PATCH)
	rm -rf $(BENCH_CHECKS_DIR)
	mkdir -p $(BENCH_CHECKS_DIR)
	cp -r rtl $(BENCH_CHECKS_DIR)/rtl
	patch -s -p1 -d $(BENCH_CHECKS_DIR) < $(BENCH_CHECKS_PATCH)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_CHECK_DEFINES) $(patsubst rtl/%,$(BENCH_CHECKS_DIR)/rtl/%,$(BENCH_SRC)) \
		-v $(BENCH_CELLS) > $(BENCH_CHECKS_DIR)/files.f
	$(SIM) $(SIM_BENCH_FLAGS) -f $(BENCH_CHECKS_DIR)/files.f $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,reg_reset) \
		> $(BENCH_CHECKS_DIR)/reg_reset.log 2>&1 || true
	grep -q '$(BENCH_CHECKS_MESSAGE)' $(BENCH_CHECKS_DIR)/reg_reset.log \
		|| { echo "the crossing check missed the reset holding registers, see $(BENCH_CHECKS_DIR)/reg_reset.log"; exit 1; }
	@echo "crossing check caught the reset holding registers"

test: bench-checks-test

# The take check must catch a register side that takes a request held across
# a reset one edge early: both reset runs on a patched copy must report it.
# The copy is built without the checks inside the design, as sign-off builds it.
BENCH_TAKE_DIR := $(BUILD)/bench_take
BENCH_TAKE_PATCH := tests/cases/register_port_early_take.patch
BENCH_TAKE_MESSAGE := held request taken before the fifth reg_clk edge
BENCH_TAKE_RUNS := core_reset reg_reset

.PHONY: bench-take-test
bench-take-test: $(BENCH_TAKE_RUNS:%=$(BENCH_TAKE_DIR)/%.caught)
	@echo "take check caught the early take in $(BENCH_TAKE_RUNS)"

$(BENCH_TAKE_DIR)/files.f: $(BENCH_SRC) $(BENCH_CELLS) $(BENCH_TAKE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(BENCH_TAKE_PATCH)
	printf '%s\n' $(BENCH_DEFINES) $(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_SRC)) -v $(BENCH_CELLS) > $@

$(BENCH_TAKE_DIR)/%.caught: $(BENCH_TAKE_DIR)/files.f
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,$*) > $(@:.caught=.log) 2>&1 || true
	grep -q '$(BENCH_TAKE_MESSAGE)' $(@:.caught=.log) \
		|| { echo "the take check missed the early take in $*, see $(@:.caught=.log)"; exit 1; }
	touch $@

test: bench-take-test

# The absent_index run must catch each of these faults of the loader and the
# register side, each on its own patched copy of the RTL, with the messages
# of the checks that the fault breaks. Built without the checks inside the
# design, as sign-off builds it.
BENCH_ABSENT_DIR := $(BUILD)/bench_absent
BENCH_ABSENT_FAULTS := coefficient_loader_flag_at_take coefficient_loader_gap_after_cut \
	coefficient_loader_absent_shortcut coefficient_loader_absent_clamped \
	coefficient_loader_absent_index_kept register_port_partial_reset coefficient_loader_swap_unflagged \
	coefficient_loader_refused_advance coefficient_loader_refused_disarm coefficient_loader_refusal_in_gap \
	coefficient_loader_refused_cut_advance coefficient_loader_refused_cut_write

# A write cut by reg_rst_n
BENCH_ABSENT_MESSAGES_coefficient_loader_flag_at_take := 'cut by reg_rst_n .*: error bit set, COEF_ADDR left'
BENCH_ABSENT_MESSAGES_coefficient_loader_gap_after_cut := 'with no gap on its chain: performed while waiting for a gap'
BENCH_ABSENT_MESSAGES_coefficient_loader_absent_shortcut := 'dropped, though acknowledged before the reset' \
	'absent-index writes cut by reg_rst_n did not end both dropped and performed'
BENCH_ABSENT_MESSAGES_register_port_partial_reset := 'STATUS read in the first reg_clk cycle after reg_rst_n rose gives' \
	'COEF_DATA write in the first reg_clk cycle after reg_rst_n rose acknowledged .*not as failed'

# Both cases
BENCH_ABSENT_MESSAGES_coefficient_loader_absent_clamped := 'reads [0-9a-f]* after absent-index writes cut by reg_rst_n' \
	'reads [0-9a-f]* after a performed absent-index write'
BENCH_ABSENT_MESSAGES_coefficient_loader_absent_index_kept := 'cut by reg_rst_n .*COEF_ADDR moved elsewhere' \
	'after a performed absent-index write .*not by one step'

# A write against the marker that takes the swap
BENCH_ABSENT_MESSAGES_coefficient_loader_swap_unflagged := 'after a refused absent-index write .*expected error bit 1[23] alone'
BENCH_ABSENT_MESSAGES_coefficient_loader_refused_advance := 'while STATUS [0-9a-f]* still shows the chain armed'
BENCH_ABSENT_MESSAGES_coefficient_loader_refused_disarm := 'disarmed without its swap'
BENCH_ABSENT_MESSAGES_coefficient_loader_refusal_in_gap := 'absent-index writes against the swap of chain [01] out of order'

# A write to an armed chain cut by reg_rst_n
BENCH_ABSENT_MESSAGES_coefficient_loader_refused_cut_advance := \
	'of armed partition [0-3] cut by reg_rst_n .*: error bits [01]*, COEF_ADDR one step on'
BENCH_ABSENT_MESSAGES_coefficient_loader_refused_cut_write := \
	'reads [0-9a-f]* after refused writes to idle armed chain [01] cut by reg_rst_n'

.PHONY: bench-absent-test
bench-absent-test: $(BENCH_ABSENT_FAULTS:%=$(BENCH_ABSENT_DIR)/%.caught)
	@echo "absent_index caught all $(words $(BENCH_ABSENT_FAULTS)) faults"

.PRECIOUS: $(BENCH_ABSENT_DIR)/%/files.f
$(BENCH_ABSENT_DIR)/%/files.f: tests/cases/%.patch $(BENCH_SRC) $(BENCH_CELLS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	! diff -rq rtl $(@D)/rtl > /dev/null
	printf '%s\n' $(BENCH_DEFINES) $(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_SRC)) -v $(BENCH_CELLS) > $@

$(BENCH_ABSENT_DIR)/%.caught: $(BENCH_ABSENT_DIR)/%/files.f mk/bench.mk
	rm -f $@
	$(if $(BENCH_ABSENT_MESSAGES_$*),,$(error no messages listed for the fault $*))
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,absent_index) \
		> $(@:.caught=.log) 2>&1 || true
	if $(call bench_passed,$(@:.caught=.log)); then echo "absent_index passed with $*, see $(@:.caught=.log)"; exit 1; fi
	for message in $(BENCH_ABSENT_MESSAGES_$*); do \
	  grep -q "BENCH FAIL.*$$message" $(@:.caught=.log) \
	    || { echo "absent_index with $* did not report: $$message, see $(@:.caught=.log)"; exit 1; }; \
	done
	touch $@

test: bench-absent-test

# The swap run must catch a quantizer that chooses the shadow bank of a
# threshold read on the edge that takes the request: it passes on the RTL,
# and on a patched copy it must report the read whose swap lands on that
# edge, at both clock periods. Built without the checks inside the design,
# as sign-off builds it.
BENCH_SWAP_READ_DIR := $(BUILD)/bench_swap_read
BENCH_SWAP_READ_PATCH := tests/cases/region_quantizer_read_bank_at_take.patch
BENCH_SWAP_READ_MESSAGE := BENCH FAIL.*threshold read at [0-9a-f]* of armed chain [01], swap on the take edge: reads
BENCH_SWAP_READ_PERIODS := $(BENCH_PERIOD_NS) $(BENCH_FAST_PERIOD_NS)
BENCH_SWAP_READ_CAUGHT := $(BENCH_SWAP_READ_PERIODS:%=$(BENCH_SWAP_READ_DIR)/swap_%.caught)

.PHONY: bench-swap-read-test
bench-swap-read-test: $(BENCH_DIR)/sim/swap.pass $(BENCH_SWAP_READ_CAUGHT)
	@echo "bench run swap passes on the RTL and catches the shadow bank chosen at the take at $(BENCH_SWAP_READ_PERIODS) ns"

$(BENCH_SWAP_READ_DIR)/files.f: $(BENCH_SRC) $(BENCH_CELLS) $(BENCH_SWAP_READ_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(BENCH_SWAP_READ_PATCH)
	! diff -rq rtl $(@D)/rtl > /dev/null
	printf '%s\n' $(BENCH_DEFINES) $(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_SRC)) -v $(BENCH_CELLS) > $@

$(BENCH_SWAP_READ_CAUGHT): $(BENCH_SWAP_READ_DIR)/swap_%.caught: $(BENCH_SWAP_READ_DIR)/files.f mk/bench.mk
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,swap,$*) > $(@:.caught=.log) 2>&1 || true
	if $(call bench_passed,$(@:.caught=.log)); then echo "swap at $* ns passed with the shadow bank chosen at the take, see $(@:.caught=.log)"; exit 1; fi
	grep -q '$(BENCH_SWAP_READ_MESSAGE)' $(@:.caught=.log) \
		|| { echo "swap at $* ns missed the shadow bank chosen at the take, see $(@:.caught=.log)"; exit 1; }
	touch $@

test: bench-swap-read-test

# The core_reset run must catch a delay line whose Q taps keep their samples
# through a core reset: it passes on the RTL, and on a patched copy it must
# report the first outputs after the reset, at both clock periods. Built
# without the checks inside the design, as sign-off builds it.
BENCH_TAPS_DIR := $(BUILD)/bench_taps
BENCH_TAPS_PATCH := tests/cases/mutant_tap_x_q_reset.patch
BENCH_TAPS_MESSAGE := BENCH FAIL.*outputs after a core reset differ from taps that the reset cleared
BENCH_TAPS_PERIODS := $(BENCH_PERIOD_NS) $(BENCH_FAST_PERIOD_NS)
BENCH_TAPS_CAUGHT := $(BENCH_TAPS_PERIODS:%=$(BENCH_TAPS_DIR)/core_reset_%.caught)

.PHONY: bench-taps-test
bench-taps-test: $(BENCH_DIR)/sim/core_reset.pass $(BENCH_DIR)/sim_fast/core_reset.pass $(BENCH_TAPS_CAUGHT)
	@echo "bench run core_reset passes on the RTL and catches the Q taps kept through a core reset at $(BENCH_TAPS_PERIODS) ns"

$(BENCH_TAPS_DIR)/files.f: $(BENCH_SRC) $(BENCH_CELLS) $(BENCH_TAPS_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(BENCH_TAPS_PATCH)
	! diff -rq rtl $(@D)/rtl > /dev/null
	printf '%s\n' $(BENCH_DEFINES) $(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_SRC)) -v $(BENCH_CELLS) > $@

$(BENCH_TAPS_CAUGHT): $(BENCH_TAPS_DIR)/core_reset_%.caught: $(BENCH_TAPS_DIR)/files.f mk/bench.mk
	rm -f $@
	$(SIM) $(SIM_BENCH_FLAGS) -f $< $(SIM_TOP) $(BENCH_TOP) $(call bench_plusargs,core_reset,$*) > $(@:.caught=.log) 2>&1 || true
	if $(call bench_passed,$(@:.caught=.log)); then echo "core_reset at $* ns passed with the Q taps kept through a core reset, see $(@:.caught=.log)"; exit 1; fi
	grep -q '$(BENCH_TAPS_MESSAGE)' $(@:.caught=.log) \
		|| { echo "core_reset at $* ns missed the Q taps kept through a core reset, see $(@:.caught=.log)"; exit 1; }
	touch $@

test: bench-taps-test

# Mutant 21 of the top's mutation run, which no bench can catch, proved equal
# to the original loader from reset. The mutant's synthesized netlist is
# proved against the mutated RTL and then against the original.
LOADER_RTL := rtl/dpd_config_pkg.sv rtl/sync_2ff.sv rtl/coefficient_loader.sv
MUTANT_DIR := $(BUILD)/mutant_read_count
MUTANT_PATCH ?= tests/cases/mutant_read_count.patch
MUTANT_BAD_DIR := $(BUILD)/mutant_read_count_bit0
MUTANT_BAD_PATCH := tests/cases/mutant_read_count_bit0.patch

# $(call loader_equivalence_job,DIR,RTL,NETLIST)
define loader_equivalence_job
mkdir -p $(1)/in
$(call equivalence_reference,coefficient_loader,$(1)/in,$(2),) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
cp $(3) $(1)/in/netlist.v
cp $(CELL_LIB_SLOW) $(1)/in/cells.lib
cp $(EQUIVALENCE_JOB_LOADER) $(1)/job.yaml
endef

# $(call mutant_jobs,DIR,PATCH) patches a copy of the loader, synthesizes it,
# proves the netlist against the copy and leaves the job against the original
define mutant_jobs
rm -rf $(1) && mkdir -p $(1)/rtl
cp $(LOADER_RTL) $(1)/rtl/
patch -s -p1 -d $(1) < $(2)
! cmp -s rtl/coefficient_loader.sv $(1)/rtl/coefficient_loader.sv
$(call synthesize_module,coefficient_loader,$(1)/netlist.v,$(addprefix $(1)/,$(LOADER_RTL))) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }
$(call loader_equivalence_job,$(1)/mutant,$(addprefix $(1)/,$(LOADER_RTL)),$(1)/netlist.v)
$(call loader_equivalence_job,$(1)/original,$(LOADER_RTL),$(1)/netlist.v)
$(call equivalence,$(1)/mutant)
endef

.PHONY: equivalence-mutant equivalence-mutant-test
equivalence-mutant: $(MUTANT_PATCH) $(LOADER_RTL)
	$(call mutant_jobs,$(MUTANT_DIR),$(MUTANT_PATCH))
	$(call equivalence,$(MUTANT_DIR)/original)

# Inverting bit 0 instead must be told apart from the original
equivalence-mutant-test: $(MUTANT_BAD_PATCH) $(LOADER_RTL)
	$(call mutant_jobs,$(MUTANT_BAD_DIR),$(MUTANT_BAD_PATCH))
	$(call equivalence_differs,$(MUTANT_BAD_DIR)/original)
	@echo "the equivalence check told the bit 0 mutant from the original"

# Mutants 105 and 110 of the partition's mutation run let coef_rdata follow
# every SRAM read. The loader samples it one edge after the read-back lands,
# so no port shows them, and they are proved equal to the original at the top,
# from a common power-up in reset with every input free. The equivalence
# checker found no relation between the registers for them (inconclusive
# after 844 s), so Yosys and ABC stand in. The datapath and the register side
# stay boxes, as do the kit's SRAMs and clock gates: their inputs are
# compared, and their outputs are inputs shared by both copies.
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc
MITER_SECONDS ?= 120
MITER_BOXES := tests/cases/mutant_top_boxes.sv
MITER_BOXED := rtl/magnitude_estimator.sv rtl/basis_generator.sv rtl/tap_delay_line.sv \
	rtl/tap_multiplier.sv rtl/tap_accumulator.sv rtl/register_port.sv
MITER_RTL := $(filter-out $(MITER_BOXED),$(RTL))

# $(call miter_design,RTL,NAME) reads one copy of the top and stashes it as NAME
miter_design = read_liberty -lib $(CELL_LIB_SLOW); read_liberty -lib $(SRAM_LIB_SLOW); \
	read_slang $(1) $(MITER_BOXES); hierarchy -top thornback_dpd; \
	proc; flatten; opt -mux_undef; \
	select -set boxes thornback_dpd/c:* thornback_dpd/t:$$* %d; expose -evert @boxes; \
	rename thornback_dpd $(2); design -stash $(2)

# $(call miter_script,DIR,OUT): the original against the copy in DIR. Every
# clock and clear stays an input (clk2fflogic), so that clock gates and both
# clock domains act as in the chip.
miter_script = $(call miter_design,$(MITER_RTL),gold); \
	$(call miter_design,$(addprefix $(1)/,$(MITER_RTL)),gate); \
	design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	miter -equiv -flatten gold gate miter; hierarchy -top miter; delete t:$$scopeinfo; \
	clk2fflogic; techmap; opt -fast; dffunmap; aigmap; \
	setundef -undriven -anyseq; opt_clean; select -assert-none t:$$anyseq; \
	setundef -init -zero; write_aiger -zinit $(2)

$(BUILD)/mutant_%/miter.aig: tests/cases/mutant_%.patch $(MITER_RTL) $(MITER_BOXES) mk/bench.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	! diff -rq rtl $(@D)/rtl > /dev/null
	$(YOSYS) -q -l $(@D)/miter.log -p '$(call miter_script,$(@D),$@)' > /dev/null || { tail -20 $(@D)/miter.log; exit 1; }

# Proved: no input sequence tells the copies apart. An undecided search fails.
$(BUILD)/mutant_%/proved: $(BUILD)/mutant_%/miter.aig
	rm -f $@
	$(YOSYS_ABC) -c 'read_aiger $<; strash; &get; &scorr; &put; pdr -T $(MITER_SECONDS)' > $(@D)/proof.log 2>&1 || true
	tail -n 1 $(@D)/proof.log
	grep -q '^Property proved' $(@D)/proof.log || { echo "mutant $* not proved equal, see $(@D)/proof.log"; exit 1; }
	touch $@

# Differs: a run that tells the copies apart was found
$(BUILD)/mutant_%/differs: $(BUILD)/mutant_%/miter.aig
	rm -f $@
	$(YOSYS_ABC) -c 'read_aiger $<; strash; &get; &scorr; &put; pdr -T $(MITER_SECONDS)' > $(@D)/proof.log 2>&1 || true
	tail -n 1 $(@D)/proof.log
	grep -q 'was asserted in frame' $(@D)/proof.log || { echo "no difference found for $*, see $(@D)/proof.log"; exit 1; }
	touch $@

.PRECIOUS: $(BUILD)/mutant_%/miter.aig
.PHONY: equivalence-mutant-read7 equivalence-mutant-read8 equivalence-mutant-readback-test
equivalence-mutant-read7: $(BUILD)/mutant_read_7_stuck/proved
equivalence-mutant-read8: $(BUILD)/mutant_read_8_enable/proved

# coef_rdata enabled by read_7, a word early, must be told apart
equivalence-mutant-readback-test: $(BUILD)/mutant_read_7_enable/differs
	@echo "the read-back proof told the early enable from the original"

# Mutant 24, coef_read_6 never reset, is not proved equal at the top:
# $(BUILD)/mutant_coef_read_reset/proved fails, because where rst_n falls in
# the cycle after a read-back strobe the mutant still reads the SRAMs at the
# first edge of the reset. That read changes no port. The partition bench
# kills it instead (bench-band-mutant-test below): a read presented at the
# last edge of a reset is taken by the mutant as the reset ends and moves
# coef_rdata with no read taken after the release. The top never drives that
# sequence, since its loader takes no request until well after the
# partitions leave reset.

# The partition's own bench, in Verilator
BAND_BENCH_TOP := dpd_band_tb
BAND_BENCH_RUNS := readback reset_assertion
BAND_BENCH_SRC := $(RTL_BAND) \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_VERILOG)/sg13g2_udp.v tb/dpd_band_tb.sv

.PHONY: bench-band
bench-band: $(BAND_BENCH_RUNS:%=$(BENCH_DIR)/band/%.pass)

$(BENCH_DIR)/band/$(BAND_BENCH_TOP): $(BAND_BENCH_SRC) $(BENCH_CELLS)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BENCH_DEFINES) --build-jobs 4 \
		-Mdir $(@D)/obj --top-module $(BAND_BENCH_TOP) -o ../$(BAND_BENCH_TOP) $(BAND_BENCH_SRC) -v $(BENCH_CELLS)

$(BENCH_DIR)/band/%.pass: $(BENCH_DIR)/band/$(BAND_BENCH_TOP) mk/bench.mk
	rm -f $@
	$< +test=$* +period_ns=$(GRADE_CLK_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true
	$(call bench_passed,$(@:.pass=.log)) || { echo "partition bench run $* failed, see $(@:.pass=.log)"; exit 1; }
	touch $@

# The reset_assertion run must kill mutant 24, whose coef_read_6 is never
# reset: it passes on the RTL and must report the read-back after reset on a
# patched copy
BAND_MUTANT_DIR := $(BUILD)/bench_band_mutant
BAND_MUTANT_PATCH := tests/cases/mutant_coef_read_reset.patch
BAND_MUTANT_RUN := reset_assertion
BAND_MUTANT_MESSAGE := BENCH FAIL.*read-back after reset

.PHONY: bench-band-mutant-test
bench-band-mutant-test: $(BENCH_DIR)/band/$(BAND_MUTANT_RUN).pass $(BAND_MUTANT_DIR)/$(BAND_MUTANT_RUN).caught
	@echo "partition bench run $(BAND_MUTANT_RUN) passes on the RTL and kills the coef_read_6 reset mutant"

$(BAND_MUTANT_DIR)/$(BAND_BENCH_TOP): $(BAND_BENCH_SRC) $(BENCH_CELLS) $(BAND_MUTANT_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(BAND_MUTANT_PATCH)
	! diff -rq rtl $(@D)/rtl > /dev/null
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BENCH_DEFINES) --build-jobs 4 \
		-Mdir $(@D)/obj --top-module $(BAND_BENCH_TOP) -o ../$(BAND_BENCH_TOP) \
		$(patsubst rtl/%,$(@D)/rtl/%,$(BAND_BENCH_SRC)) -v $(BENCH_CELLS)

$(BAND_MUTANT_DIR)/%.caught: $(BAND_MUTANT_DIR)/$(BAND_BENCH_TOP) mk/bench.mk
	rm -f $@
	$< +test=$* +period_ns=$(GRADE_CLK_PERIOD_NS) > $(@:.caught=.log) 2>&1 || true
	grep -q '$(BAND_MUTANT_MESSAGE)' $(@:.caught=.log) \
		|| { echo "partition bench run $* missed the coef_read_6 reset mutant, see $(@:.caught=.log)"; exit 1; }
	touch $@

test: bench-band-mutant-test
