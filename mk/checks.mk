# Checks that sign-off does not make, each with a bad-input test

# The checks only read what the layout flows left, and never start them, so
# a missing input fails the check rather than starting a run.

CHECKS ?= $(BUILD)/checks
CHECK_TESTS := $(CHECKS)/test
CHECK_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECK_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
CHECK_SRAM_LIB := $(KIT)/libs.ref/sg13g2_sram/lib/$(CHECK_SRAM)
CHECK_CELL_LIB := $(CHECK_PLATFORM)/lib/sg13g2_stdcell
CHECK_LIBS_slow := $(CHECK_CELL_LIB)_slow_1p08V_125C.lib $(CHECK_SRAM_LIB)_slow_1p08V_125C.lib
CHECK_LIBS_typ := $(CHECK_CELL_LIB)_typ_1p20V_25C.lib $(CHECK_SRAM_LIB)_typ_1p20V_25C.lib
CHECK_LIBS_fast := $(CHECK_CELL_LIB)_fast_1p32V_m40C.lib $(CHECK_SRAM_LIB)_fast_1p32V_m55C.lib
CHECK_RC := $(CHECK_PLATFORM)/setRC.tcl
CHECK_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef
CHECK_MODELS := $(KIT)/libs.ref/sg13g2_sram/verilog/$(CHECK_SRAM).v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_CELL_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_CORNERS := slow typ fast
CHECK_PYTHON := python3 -B

# Final views. % stands for the corner.
CHECK_TOP_NETLIST ?= $(BUILD)/thornback_dpd/final/thornback_dpd.v
CHECK_TOP_SPEF ?= $(BUILD)/thornback_dpd/final/parasitics/thornback_dpd_%.spef
CHECK_TOP_DEF ?= $(BUILD)/thornback_dpd/final/thornback_dpd.def
CHECK_BAND_NETLIST ?= $(BUILD)/dpd_band/views/dpd_band.v
CHECK_BAND_SPEF ?= $(BUILD)/dpd_band/views/dpd_band_%.spef
CHECK_BAND_LEF ?= $(BUILD)/dpd_band/views/dpd_band.lef
CHECK_BAND_DEF ?= $(BUILD)/dpd_band/final/dpd_band.def

# The top's flow extracts the slow and fast corners. Its typical SPEF comes
# with the hand-off views (make views-top-handoff).
CHECK_TOP_SPEF_typ ?= $(BUILD)/thornback_dpd/views_handoff/thornback_dpd_typ.spef

# The top read flat, with both SPEF files of the corner
check_flat = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_DESIGN=thornback_dpd \
	CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_BAND_NETLIST)" \
	CHECK_SPEF=$(or $(CHECK_TOP_SPEF_$(1)),$(subst %,$(1),$(CHECK_TOP_SPEF))) CHECK_FILL_DEF=$(CHECK_TOP_DEF) \
	CHECK_PARTITION_CELL=dpd_band CHECK_PARTITION_SPEF=$(subst %,$(1),$(CHECK_BAND_SPEF))

# The partition alone, from its views
check_band = CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_DESIGN=dpd_band \
	CHECK_NETLISTS="$(2)" CHECK_SPEF=$(subst %,$(1),$(CHECK_BAND_SPEF))

# $(call check_run,SCRIPT,REPORT,SETTINGS) runs one session and shows its
# report, or the end of its log (beside the report) where it wrote none;
# status becomes 1 on any failure
check_run = rm -f $(strip $(2)) && mkdir -p $(dir $(strip $(2))) && \
	{ env CHECK_OUT=$(strip $(2)) $(3) $(call check_session,$(1),$(basename $(strip $(2))).log) > /dev/null 2>&1 || status=1; } && \
	if [ -f $(strip $(2)) ]; then cat $(strip $(2)); else echo "$(1) wrote no report, see $(basename $(strip $(2))).log"; \
	tail -n 5 $(basename $(strip $(2))).log; status=1; fi

# $(call check_failure,BAD_REPORT,GOOD_REPORT,PATTERN): the bad input's
# report has a failure matching PATTERN that the good one has not
check_failure = grep -E -- '$(3)' $(1) > /dev/null || { echo "no failure like '$(3)' in $(1)"; exit 1; }; \
	! grep -E -- '$(3)' $(2) > /dev/null || { echo "the good input fails alike: see $(2)"; exit 1; }; \
	echo "as expected: $$(grep -E -m 1 -- '$(3)' $(1))"

.PHONY: checks checks-test

checks: grade-period clock-insertion clock-trunks flat-timing scan-enable-timing scan-shift reset-x bench-band-netlist chains-top

checks-test: grade-period-test clock-insertion-test clock-trunks-test flat-timing-test flat-timing-fill-test scan-enable-timing-test \
	scan-shift-test reset-x-test \
	bench-band-netlist-test bench-top-scan-test chains-top-test pin-table-test

# Each level's layout limit on setup slack is 5% of the grade's clk period,
# and a copy of the partition's settings with the limit written as 0.375 ns,
# 5% of the slower grade's 7.5 ns, must fail
GRADE_SETUPS := flow/dpd_band/setup.tcl flow/thornback_dpd/setup.tcl
.PHONY: grade-period grade-period-test
grade-period:
	@mkdir -p $(CHECKS)
	tclsh scripts/grade_period.tcl $(GRADE_CLK_PERIOD_NS) $(CHECKS)/grade_period.txt $(GRADE_SETUPS)

grade-period-test:
	@mkdir -p $(CHECK_TESTS)/grade_period
	$(CHECK_PYTHON) tests/cases/bad_inputs.py slack-limit-literal --limit -0.375 flow/dpd_band/setup.tcl \
		$(CHECK_TESTS)/grade_period/setup.tcl
	@tclsh scripts/grade_period.tcl $(GRADE_CLK_PERIOD_NS) $(CHECK_TESTS)/grade_period/good.txt $(GRADE_SETUPS) > /dev/null \
		|| { cat $(CHECK_TESTS)/grade_period/good.txt; echo "the project's settings fail"; exit 1; }
	@! tclsh scripts/grade_period.tcl $(GRADE_CLK_PERIOD_NS) $(CHECK_TESTS)/grade_period/bad.txt \
		$(CHECK_TESTS)/grade_period/setup.tcl > /dev/null || { echo "a limit of -0.375 ns passed"; exit 1; }
	@$(call check_failure,$(CHECK_TESTS)/grade_period/bad.txt,$(CHECK_TESTS)/grade_period/good.txt,^FAIL dpd_band: worst_slack_limit -0.375 ns)

# Clock insertion and spread (review R7)
CLOCK_INSERTION_SETTINGS = CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_COUNT=12 CHECK_CLOCKS="clk reg_clk" \
	CHECK_SDC=constraints/thornback_dpd_func.sdc

.PHONY: clock-insertion clock-insertion-level clock-insertion-test
# The top's flow extracts its slow and fast corners only, so the flat runs
# take those two; the partition alone is measured at all three
CHECK_FLAT_CORNERS ?= slow fast

# Nominal clk latency at the registers, and the tree's tolerance on it, as
# the interface document's table of port latency gives them
NOMINAL_LATENCY_slow := 2.13
NOMINAL_LATENCY_fast := 0.87
LATENCY_TOLERANCE := 0.10

clock-insertion:
	@status=0; \
	$(foreach corner,$(CHECK_FLAT_CORNERS),$(call check_run,scripts/clock_insertion.tcl,$(CHECKS)/clock_insertion_$(corner).txt,\
		$(call check_flat,$(corner)) $(CLOCK_INSERTION_SETTINGS) CHECK_CORNER=$(corner) \
		CHECK_NOMINAL_LATENCY=$(NOMINAL_LATENCY_$(corner)) CHECK_LATENCY_TOLERANCE=$(LATENCY_TOLERANCE));) \
	exit $$status

# One level's own database with estimated wires, while no final views exist
CHECK_LEVEL_DB ?= $(BUILD)/dpd_band/final/dpd_band.odb
CHECK_LEVEL_DESIGN ?= dpd_band
CHECK_LEVEL_SRAMS ?= 3
CHECK_LEVEL_CLOCKS ?= clk
CHECK_LEVEL_SDC ?= constraints/dpd_band_func.sdc

clock-insertion-level:
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_run,scripts/clock_insertion.tcl,\
		$(CHECKS)/level/clock_insertion_$(CHECK_LEVEL_DESIGN)_$(corner).txt,\
		CHECK_LIBS="$(CHECK_LIBS_$(corner))" CHECK_DESIGN=$(CHECK_LEVEL_DESIGN) CHECK_DB=$(CHECK_LEVEL_DB) \
		CHECK_RC=$(CHECK_RC) CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_COUNT=$(CHECK_LEVEL_SRAMS) \
		CHECK_CLOCKS="$(CHECK_LEVEL_CLOCKS)" CHECK_SDC=$(CHECK_LEVEL_SDC) CHECK_CORNER=$(corner));) \
	exit $$status

# The partition's netlist with the leaf buffer of some SRAM capture
# registers turned into a delay cell must break the SRAM lead or the spread
clock-insertion-test:
	@mkdir -p $(CHECK_TESTS)/clock_insertion
	$(CHECK_PYTHON) tests/cases/bad_inputs.py slow-clock-buffer --top dpd_band $(CHECK_BAND_NETLIST) \
		$(CHECK_TESTS)/clock_insertion/slow_clock_buffer.v
	@status=0; \
	$(call check_run,scripts/clock_insertion.tcl,$(CHECK_TESTS)/clock_insertion/good.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_COUNT=3 \
		CHECK_CLOCKS=clk CHECK_SDC=constraints/dpd_band_func.sdc CHECK_CORNER=slow) > /dev/null; \
	[ $$status = 0 ] || { echo "the good partition netlist fails: see $(CHECK_TESTS)/clock_insertion/good.txt"; exit 1; }; \
	$(call check_run,scripts/clock_insertion.tcl,$(CHECK_TESTS)/clock_insertion/bad.txt,\
		$(call check_band,slow,$(CHECK_TESTS)/clock_insertion/slow_clock_buffer.v) CHECK_SRAM_CELL=$(CHECK_SRAM) \
		CHECK_SRAM_COUNT=3 CHECK_CLOCKS=clk CHECK_SDC=constraints/dpd_band_func.sdc CHECK_CORNER=slow); \
	[ $$status = 1 ] || { echo "the slow clock buffer passed"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/clock_insertion/bad.txt,$(CHECK_TESTS)/clock_insertion/good.txt,^FAIL (clk spread|clk insertion|SRAM .* leads))
	@status=0; \
	$(call check_run,scripts/clock_insertion.tcl,$(CHECK_TESTS)/clock_insertion/off_nominal.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_COUNT=3 \
		CHECK_CLOCKS=clk CHECK_SDC=constraints/dpd_band_func.sdc CHECK_CORNER=slow \
		CHECK_NOMINAL_LATENCY=9.0 CHECK_LATENCY_TOLERANCE=$(LATENCY_TOLERANCE)) > /dev/null; \
	[ $$status = 1 ] || { echo "a nominal latency of 9 ns passed"; exit 1; }; \
	grep -q '^FAIL clk mean arrival' $(CHECK_TESTS)/clock_insertion/off_nominal.txt \
		|| { echo "no mean arrival failure in $(CHECK_TESTS)/clock_insertion/off_nominal.txt"; exit 1; }

# Clock trunks on each routed level
.PHONY: clock-trunks clock-trunks-band clock-trunks-top clock-trunks-test
clock-trunks: clock-trunks-band clock-trunks-top

clock-trunks-band:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/clock_trunks.py --def $(CHECK_BAND_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --clock clk \
		--sram $(CHECK_SRAM) --out $(CHECKS)/clock_trunks_dpd_band.txt

clock-trunks-top:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/clock_trunks.py --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_BAND_LEF)) \
		--clock clk --clock reg_clk --partition dpd_band --sram $(CHECK_SRAM) --out $(CHECKS)/clock_trunks_thornback_dpd.txt

# The partition's DEF with its longest Metal5 trunk wire moved to Metal3, and
# with its longest trunk wire at the default width
clock-trunks-test:
	@mkdir -p $(CHECK_TESTS)/clock_trunks
	@$(CHECK_PYTHON) scripts/clock_trunks.py --def $(CHECK_BAND_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --clock clk \
		--sram $(CHECK_SRAM) --out $(CHECK_TESTS)/clock_trunks/good.txt > /dev/null || true
	@for fault in on-metal3 narrowed; do \
		net=$$($(CHECK_PYTHON) tests/cases/bad_inputs.py trunk-$$fault $(CHECK_BAND_DEF) $(CHECK_TESTS)/clock_trunks/$$fault.def) \
			|| exit 1; \
		$(CHECK_PYTHON) scripts/clock_trunks.py --def $(CHECK_TESTS)/clock_trunks/$$fault.def $(addprefix --lef ,$(CHECK_LEFS)) \
			--clock clk --sram $(CHECK_SRAM) --out $(CHECK_TESTS)/clock_trunks/$$fault.txt > /dev/null \
			&& { echo "trunk $$fault passed"; exit 1; }; \
		case $$fault in on-metal3) pattern="^FAIL $$net: [0-9.]+ um on Metal3";; \
			*) pattern="^FAIL $$net: [0-9.]+ um of Metal[45] at 0.20 um wide";; esac; \
		grep -E -- "$$pattern" $(CHECK_TESTS)/clock_trunks/$$fault.txt > /dev/null \
			|| { echo "no failure like '$$pattern' in $(CHECK_TESTS)/clock_trunks/$$fault.txt"; exit 1; }; \
		! grep -E -- "$$pattern" $(CHECK_TESTS)/clock_trunks/good.txt > /dev/null \
			|| { echo "the good DEF fails alike"; exit 1; }; \
		echo "as expected ($$fault): $$(grep -E -m 1 -- "$$pattern" $(CHECK_TESTS)/clock_trunks/$$fault.txt)"; \
	done

# Flat timing in both modes: setup and hold at the slow corner, hold at the
# fast, and both at the typical corner once the hand-off views are made
FLAT_TIMING_RUNS := func:slow:setup+hold func:fast:hold shift:slow:setup+hold shift:fast:hold
FLAT_TIMING_TYP_RUNS := func:typ:setup+hold shift:typ:setup+hold

.PHONY: flat-timing flat-timing-typ flat-timing-test
flat-timing:
	@status=0; $(call flat_timing_runs,$(FLAT_TIMING_RUNS)) exit $$status

flat-timing-typ:
	@status=0; $(call flat_timing_runs,$(FLAT_TIMING_TYP_RUNS)) exit $$status

flat_timing_runs = $(foreach run,$(1),$(call flat_timing_run,$(subst :, ,$(run))) > /dev/null; \
	grep '^FAIL\|^sram hold\|^flat timing .*: \(PASS\|FAIL\)$$' \
		$(CHECKS)/flat_timing_$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).txt \
	|| echo "no report for $(run)";)

flat_timing_run = $(call check_run,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$(word 1,$(1))_$(word 2,$(1)).txt,\
	$(call check_flat,$(word 2,$(1))) CHECK_SDC=constraints/thornback_dpd_$(word 1,$(1)).sdc \
	CHECK_MODE=$(word 1,$(1)) CHECK_CORNER=$(word 2,$(1)) CHECK_PATHS="$(subst +, ,$(word 3,$(1)))" \
	CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_$(word 1,$(1))))

# The slower grade: the final layout timed flat at 7.5 ns (133 MHz), with
# every bound that follows from the clk period at its 7.5 ns value
.PHONY: flat-timing-133
flat-timing-133:
	@status=0; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_133_func_slow.txt,\
		$(call check_flat,slow) CHECK_SDC=constraints/thornback_dpd_func.sdc CHECK_CLK_PERIOD=7.5 \
		CHECK_MODE=func CHECK_CORNER=slow CHECK_PATHS="setup hold" \
		CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_func)) \
		| grep '^FAIL\|^flat timing\|^setup\|^hold\|^port' ; exit $$status

# Setup endpoints that miss, grouped by cause: flat at the top and the
# partition alone, at the slow corner. CHECK_CLK_PERIOD= times another grade.
TIMING_CLASSES := $(CHECKS)/timing_classes
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(TIMING_CLASSES); status=0; \
	$(call check_run,scripts/timing_classes.tcl,$(TIMING_CLASSES)/flat.txt,\
		$(call check_flat,slow) CHECK_SDC=constraints/thornback_dpd_func.sdc CHECK_CORNER=slow \
		CHECK_CLK_PERIOD=$(CHECK_CLK_PERIOD)) > /dev/null; \
	$(call check_run,scripts/timing_classes.tcl,$(TIMING_CLASSES)/band.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SDC=constraints/dpd_band_func.sdc CHECK_CORNER=slow \
		CHECK_CLK_PERIOD=$(CHECK_CLK_PERIOD)) > /dev/null; \
	[ $$status = 0 ] || exit 1; \
	$(CHECK_PYTHON) scripts/timing_classes.py --title "flat, top with four partitions" $(TIMING_CLASSES)/flat.txt; \
	$(CHECK_PYTHON) scripts/timing_classes.py --title "partition alone" $(TIMING_CLASSES)/band.txt

# The scan_en network in shift, flat at the top and in the partition alone
.PHONY: scan-enable-timing scan-enable-timing-test
scan-enable-timing:
	@status=0; \
	$(foreach corner,$(CHECK_FLAT_CORNERS),$(call check_run,scripts/scan_enable_timing.tcl,\
		$(CHECKS)/scan_enable_thornback_dpd_$(corner).txt,$(call check_flat,$(corner)) \
		CHECK_SDC=constraints/thornback_dpd_shift.sdc CHECK_CORNER=$(corner)) | grep '^FAIL\|worst\|scan_en network';) \
	$(foreach corner,$(CHECK_FLAT_CORNERS),$(call check_run,scripts/scan_enable_timing.tcl,\
		$(CHECKS)/scan_enable_dpd_band_$(corner).txt,$(call check_band,$(corner),$(CHECK_BAND_NETLIST)) \
		CHECK_SDC=constraints/dpd_band_shift.sdc CHECK_CORNER=$(corner)) | grep '^FAIL\|worst\|scan_en network';) \
	exit $$status

# A tester that changes scan_en 39.9 ns after the edge leaves its network no
# time, so the partition must fail setup on it
scan-enable-timing-test:
	@mkdir -p $(CHECK_TESTS)/scan_enable
	$(CHECK_PYTHON) tests/cases/bad_inputs.py scan-enable-late constraints/dpd_band_shift.sdc \
		$(CHECK_TESTS)/scan_enable/late.sdc
	@status=0; \
	$(call check_run,scripts/scan_enable_timing.tcl,$(CHECK_TESTS)/scan_enable/good.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SDC=constraints/dpd_band_shift.sdc CHECK_CORNER=slow) \
		| tail -n 1; \
	[ $$status = 0 ] || { echo "the partition's scan_en fails with its own budget: see $(CHECK_TESTS)/scan_enable/good.txt"; exit 1; }; \
	$(call check_run,scripts/scan_enable_timing.tcl,$(CHECK_TESTS)/scan_enable/late.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SDC=$(CHECK_TESTS)/scan_enable/late.sdc CHECK_CORNER=slow) \
		| tail -n 1; \
	[ $$status = 1 ] || { echo "a scan_en budget of 39.9 ns passed"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/scan_enable/late.txt,$(CHECK_TESTS)/scan_enable/good.txt,^FAIL setup slack -)

# Hold into the SRAMs. The specification's timing budget asks 0.08 ns of
# hold uncertainty at the SRAM clock pins, for the SRAM's -55 C fast view.
# The partition's SDC carries it on A_CLK. The top's SDC times the
# partitions by their views, cannot name those pins, and carries 0.05 ns on
# every clock; the flat check of the top keeps the difference as a margin on
# hold into the SRAMs, at every corner and in both modes. A margin that
# cannot be found is NONE, which the check fails on.
SRAM_HOLD_UNCERTAINTY := 0.08
sram_hold_margin = $(if $(shell grep -l A_CLK constraints/thornback_dpd_$(1).sdc),NONE,$(shell \
	sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[all_clocks\]$$/\1/p' constraints/thornback_dpd_$(1).sdc \
	| awk 'NR == 1 { value = $$1 } END { if (NR == 1) printf "%.3f", $(SRAM_HOLD_UNCERTAINTY) - value; else print "NONE" }'))
SRAM_HOLD_MARGIN_func := $(call sram_hold_margin,func)
SRAM_HOLD_MARGIN_shift := $(call sram_hold_margin,shift)
# The partition's own SDC carries the 0.08 ns on A_CLK itself
SRAM_HOLD_MARGIN_BAND := 0.0

# The partition with its clock cut to 1 ns must miss setup, a 5 ns margin on
# hold into its SRAMs must fail, and so must a hold path into an SRAM that
# keeps 0.015 ns beyond the SDC's uncertainty under the top's margin: one
# that would pass with 0.05 ns of uncertainty and fails with 0.08 ns. That
# path is made by raising the uncertainty on A_CLK until the worst path into
# an SRAM keeps 0.015 ns, and it must pass with no margin.
flat-timing-test:
	@mkdir -p $(CHECK_TESTS)/flat_timing
	$(CHECK_PYTHON) tests/cases/bad_inputs.py tight-clock constraints/dpd_band_func.sdc $(CHECK_TESTS)/flat_timing/tight_clock.sdc
	@status=0; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/good.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SDC=constraints/dpd_band_func.sdc \
		CHECK_MODE=func CHECK_CORNER=slow CHECK_PATHS=setup) | tail -n 1; \
	[ $$status = 0 ] || { echo "the good partition fails setup: see $(CHECK_TESTS)/flat_timing/good.txt"; exit 1; }; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/bad.txt,\
		$(call check_band,slow,$(CHECK_BAND_NETLIST)) CHECK_SDC=$(CHECK_TESTS)/flat_timing/tight_clock.sdc \
		CHECK_MODE=func CHECK_CORNER=slow CHECK_PATHS=setup) | tail -n 1; \
	[ $$status = 1 ] || { echo "the 1 ns clock passed"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/flat_timing/bad.txt,$(CHECK_TESTS)/flat_timing/good.txt,^FAIL setup slack -)
	@status=0; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/sram_good.txt,\
		$(call check_band,fast,$(CHECK_BAND_NETLIST)) CHECK_SDC=constraints/dpd_band_func.sdc \
		CHECK_MODE=func CHECK_CORNER=fast CHECK_PATHS=hold CHECK_SRAM_CELL=$(CHECK_SRAM) \
		CHECK_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_BAND)) | tail -n 1; \
	[ $$status = 0 ] || { echo "the partition fails hold at the fast corner: see $(CHECK_TESTS)/flat_timing/sram_good.txt"; exit 1; }; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/sram_bad.txt,\
		$(call check_band,fast,$(CHECK_BAND_NETLIST)) CHECK_SDC=constraints/dpd_band_func.sdc \
		CHECK_MODE=func CHECK_CORNER=fast CHECK_PATHS=hold CHECK_SRAM_CELL=$(CHECK_SRAM) \
		CHECK_SRAM_HOLD_MARGIN=5.0) | tail -n 1; \
	[ $$status = 1 ] || { echo "a 5 ns SRAM hold margin passed"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/flat_timing/sram_bad.txt,$(CHECK_TESTS)/flat_timing/sram_good.txt,^FAIL hold into the SRAMs)
	@slack=$$(sed -n 's/^sram hold into worst \([-0-9.]*\) ns at .*/\1/p' $(CHECK_TESTS)/flat_timing/sram_good.txt); \
	[ -n "$$slack" ] || { echo "no hold figure into the SRAMs in $(CHECK_TESTS)/flat_timing/sram_good.txt"; exit 1; }; \
	$(CHECK_PYTHON) tests/cases/bad_inputs.py sram-hold-window --slack $$slack --left 0.015 \
		constraints/dpd_band_func.sdc $(CHECK_TESTS)/flat_timing/sram_window.sdc > /dev/null || exit 1
	@status=0; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/sram_window_open.txt,\
		$(call check_band,fast,$(CHECK_BAND_NETLIST)) CHECK_SDC=$(CHECK_TESTS)/flat_timing/sram_window.sdc \
		CHECK_MODE=func CHECK_CORNER=fast CHECK_PATHS=hold CHECK_SRAM_CELL=$(CHECK_SRAM) \
		CHECK_SRAM_HOLD_MARGIN=0.0) | grep '^sram hold into\|^flat timing'; \
	[ $$status = 0 ] || { echo "the window path fails with no margin: see $(CHECK_TESTS)/flat_timing/sram_window_open.txt"; exit 1; }; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/flat_timing/sram_window.txt,\
		$(call check_band,fast,$(CHECK_BAND_NETLIST)) CHECK_SDC=$(CHECK_TESTS)/flat_timing/sram_window.sdc \
		CHECK_MODE=func CHECK_CORNER=fast CHECK_PATHS=hold CHECK_SRAM_CELL=$(CHECK_SRAM) \
		CHECK_SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN_func)) | tail -n 1; \
	[ $$status = 1 ] || { echo "a hold path into an SRAM with 0.015 ns beyond 0.05 ns passed the top's margin"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/flat_timing/sram_window.txt,$(CHECK_TESTS)/flat_timing/sram_window_open.txt,^FAIL hold into the SRAMs 0\.01)

# The top's final DEF extracted without its fill must fail the flat check
# that the same layout with its fill passes (make flat-timing first)
.PHONY: flat-timing-fill-test
flat-timing-fill-test:
	@test -f $(CHECKS)/flat_timing_func_slow.txt || { echo "no flat timing report: run make flat-timing first"; exit 1; }
	rm -rf $(CHECK_TESTS)/no_fill && mkdir -p $(CHECK_TESTS)/no_fill
	BAD_DEF=$(CHECK_TOP_DEF) BAD_OUT=$(CHECK_TESTS)/no_fill PARTITION_VIEWS=$(patsubst %/,%,$(dir $(CHECK_BAND_LEF))) \
		$(call check_session,tests/cases/extract_without_fill.tcl,$(CHECK_TESTS)/no_fill/extract.log) > /dev/null \
		|| { tail -5 $(CHECK_TESTS)/no_fill/extract.log; exit 1; }
	@status=0; \
	$(call check_run,scripts/flat_timing.tcl,$(CHECK_TESTS)/no_fill/flat_timing.txt,\
		$(call check_flat,slow) CHECK_SPEF=$(CHECK_TESTS)/no_fill/thornback_dpd_slow.spef \
		CHECK_SDC=constraints/thornback_dpd_func.sdc CHECK_MODE=func CHECK_CORNER=slow CHECK_PATHS=setup \
		CHECK_SRAM_CELL=$(CHECK_SRAM)) | tail -n 1; \
	[ $$status = 1 ] || { echo "the extraction without fill passed"; exit 1; }; \
	$(call check_failure,$(CHECK_TESTS)/no_fill/flat_timing.txt,$(CHECKS)/flat_timing_func_slow.txt,^FAIL parasitics extracted with 0 fill shapes)

# The partition bench on a partition netlist in the simulator, scan_en low:
# scan_out must stay low outside shift, as the bench checks. The same runs
# must fail on a copy whose scan output gates are buffers, as releases up
# to 1.4 had them.
CHECK_BENCH_BAND_NETLIST ?= $(CHECK_BAND_NETLIST)
CHECK_BENCH_BAND := $(CHECKS)/bench_band
CHECK_BENCH_BAND_SRC := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_VERILOG)/sg13g2_udp.v tb/dpd_band_tb.sv

# $(call bench_band_netlist,OUT,NETLIST): status becomes 1 where a run fails
bench_band_netlist = mkdir -p $(1) && \
	printf '%s\n' $(BENCH_DEFINES) $(2) $(CHECK_BENCH_BAND_SRC) -v $(BENCH_CELLS) > $(1)/files.f && \
	$(foreach run,$(BAND_BENCH_RUNS),{ $(SIM) $(SIM_NETLIST_FLAGS) -f $(1)/files.f $(SIM_TOP) dpd_band_tb +test=$(run) \
		+period_ns=$(GRADE_CLK_PERIOD_NS) > $(1)/$(run).log 2>&1; $(call bench_passed,$(1)/$(run).log) \
		&& echo "partition bench $(run) on $(2): BENCH PASS" \
		|| { echo "partition bench $(run) on $(2): failed, see $(1)/$(run).log"; status=1; }; };)

.PHONY: bench-band-netlist bench-band-netlist-test
bench-band-netlist:
	@test -f $(CHECK_BENCH_BAND_NETLIST) || { echo "$(CHECK_BENCH_BAND_NETLIST) is missing"; exit 1; }
	@status=0; $(call bench_band_netlist,$(CHECK_BENCH_BAND)/good,$(CHECK_BENCH_BAND_NETLIST)) exit $$status

bench-band-netlist-test:
	@test -f $(CHECK_BENCH_BAND_NETLIST) || { echo "$(CHECK_BENCH_BAND_NETLIST) is missing"; exit 1; }
	mkdir -p $(CHECK_BENCH_BAND)/bypassed
	$(CHECK_PYTHON) tests/cases/bad_inputs.py scan-gate-bypassed --top dpd_band $(CHECK_BENCH_BAND_NETLIST) \
		$(CHECK_BENCH_BAND)/bypassed/dpd_band.v
	@status=0; $(call bench_band_netlist,$(CHECK_BENCH_BAND)/bypassed,$(CHECK_BENCH_BAND)/bypassed/dpd_band.v) \
	[ $$status = 1 ] || { echo "the partition bench passed with the scan output gates bypassed"; exit 1; }; \
	grep -h -m 1 'BENCH FAIL.*scan_out is .* outside shift' $(CHECK_BENCH_BAND)/bypassed/*.log \
		|| { echo "no scan_out failure in $(CHECK_BENCH_BAND)/bypassed"; exit 1; }

# The top bench's scan_mode run on the top's final netlist, whose scan_out
# stays low with scan_en low (sign-off runs it on the same netlist), and on
# the same netlist with the partitions' scan output gates bypassed, where
# the bench must report scan_out
CHECK_BENCH_TOP := $(CHECKS)/bench_top
CHECK_BENCH_TOP_SRC := model/dpd_model_pkg.sv $(CHECK_TOP_NETLIST)

# $(call bench_top_netlist,OUT,PARTITION_NETLIST): status becomes 1 where the run fails
bench_top_netlist = mkdir -p $(1) && \
	printf '%s\n' $(BENCH_DEFINES) $(CHECK_BENCH_TOP_SRC) $(2) $(filter-out tb/dpd_band_tb.sv,$(CHECK_BENCH_BAND_SRC)) \
		tb/thornback_dpd_tb.sv -v $(BENCH_CELLS) > $(1)/files.f && \
	{ $(SIM) $(SIM_NETLIST_FLAGS) -f $(1)/files.f $(SIM_TOP) thornback_dpd_tb +test=scan_mode \
		+period_ns=$(GRADE_CLK_PERIOD_NS) > $(1)/scan_mode.log 2>&1; $(call bench_passed,$(1)/scan_mode.log) \
		&& echo "top bench scan_mode on $(CHECK_TOP_NETLIST) and $(2): BENCH PASS" \
		|| { echo "top bench scan_mode on $(CHECK_TOP_NETLIST) and $(2): failed, see $(1)/scan_mode.log"; status=1; }; }

.PHONY: bench-top-scan-test
bench-top-scan-test:
	@test -f $(CHECK_TOP_NETLIST) -a -f $(CHECK_BENCH_BAND_NETLIST) || { echo "a final netlist is missing"; exit 1; }
	@status=0; $(call bench_top_netlist,$(CHECK_BENCH_TOP)/good,$(CHECK_BENCH_BAND_NETLIST)); \
	[ $$status = 0 ] || exit 1
	mkdir -p $(CHECK_BENCH_TOP)/bypassed
	$(CHECK_PYTHON) tests/cases/bad_inputs.py scan-gate-bypassed --top dpd_band $(CHECK_BENCH_BAND_NETLIST) \
		$(CHECK_BENCH_TOP)/bypassed/dpd_band.v
	@status=0; $(call bench_top_netlist,$(CHECK_BENCH_TOP)/bypassed,$(CHECK_BENCH_TOP)/bypassed/dpd_band.v); \
	[ $$status = 1 ] || { echo "the top bench passed with the partitions' scan output gates bypassed"; exit 1; }; \
	grep -m 1 'BENCH FAIL.*scan_out is .* while scan_en is low' $(CHECK_BENCH_TOP)/bypassed/scan_mode.log \
		|| { echo "no scan_out failure in $(CHECK_BENCH_TOP)/bypassed"; exit 1; }

# Scan shift (reviews R2 and R6): trace, then shift three patterns through
# every chain with the partitions' resets watched
CHECK_SCAN_NETLIST ?= $(CHECK_TOP_NETLIST)
CHECK_SCAN_BAND_NETLIST ?= $(CHECK_BAND_NETLIST)

# $(call scan_shift,OUT,TOP,NETLISTS,OPTIONS): status becomes 1 on any failure
scan_shift = mkdir -p $(1) && rm -f $(1)/sim.log && \
	{ $(CHECK_PYTHON) scripts/scan_shift/scan_shift.py --top $(2) $(addprefix --netlist ,$(3)) $(4) \
		--cells $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS)) --out $(1) || status=1; } && \
	if [ $$status = 0 ]; then \
		$(SIM) $(SIM_NETLIST_FLAGS) -f $(1)/files.f $(SIM_TOP) scan_shift_tb > $(1)/sim.log 2>&1 || status=1; \
		grep '^chain \|SCAN SHIFT' $(1)/sim.log; \
		grep -q 'SCAN SHIFT PASS' $(1)/sim.log && ! grep -q 'SCAN SHIFT FAIL' $(1)/sim.log || status=1; \
	fi

# A chain may pass from clk to reg_clk once, behind a lockup latch
SCAN_TOP_OPTIONS := --partition dpd_band --clock clk --clock reg_clk --high scan_en --high scan_mode \
	--high rst_n --high reg_rst_n --clock-order "clk reg_clk"
SCAN_BAND_OPTIONS := --clock clk --high scan_en --high rst_n --clock-order clk

.PHONY: scan-shift scan-shift-band scan-shift-test
scan-shift:
	@status=0; \
	$(call scan_shift,$(CHECKS)/scan_shift/thornback_dpd,thornback_dpd,$(CHECK_SCAN_NETLIST) $(CHECK_SCAN_BAND_NETLIST),$(SCAN_TOP_OPTIONS)); \
	exit $$status

scan-shift-band:
	@status=0; \
	$(call scan_shift,$(CHECKS)/scan_shift/dpd_band,dpd_band,$(CHECK_SCAN_BAND_NETLIST),$(SCAN_BAND_OPTIONS)); \
	exit $$status

# The partition's netlist with one scan flop's SCD tied low must break its
# chain in the trace, and with one SCE tied low must fail the shift
scan-shift-test:
	@mkdir -p $(CHECK_TESTS)/scan_shift
	@status=0; \
	{ $(call scan_shift,$(CHECK_TESTS)/scan_shift/good,dpd_band,$(CHECK_SCAN_BAND_NETLIST),$(SCAN_BAND_OPTIONS)); } > /dev/null; \
	[ $$status = 0 ] || { echo "the good partition netlist fails: see $(CHECK_TESTS)/scan_shift/good"; exit 1; }; \
	flop=$$($(CHECK_PYTHON) tests/cases/bad_inputs.py scan-data-tied --top dpd_band $(CHECK_SCAN_BAND_NETLIST) \
		$(CHECK_TESTS)/scan_shift/scan_data_tied.v) || exit 1; \
	$(call scan_shift,$(CHECK_TESTS)/scan_shift/data_tied,dpd_band,$(CHECK_TESTS)/scan_shift/scan_data_tied.v,$(SCAN_BAND_OPTIONS)); \
	[ $$status = 1 ] || { echo "a chain with $$flop's SCD tied low passed"; exit 1; }; \
	grep -E '^FAIL scan_in\[[0-9]+\]: chain broken after' $(CHECK_TESTS)/scan_shift/data_tied/chains.txt > /dev/null \
		|| { echo "the trace of a chain with $$flop's SCD tied low does not break"; exit 1; }; \
	echo "as expected: $$flop with SCD tied low breaks its chain"; \
	status=0; \
	flop=$$($(CHECK_PYTHON) tests/cases/bad_inputs.py scan-enable-tied --top dpd_band $(CHECK_SCAN_BAND_NETLIST) \
		$(CHECK_TESTS)/scan_shift/scan_enable_tied.v) || exit 1; \
	$(call scan_shift,$(CHECK_TESTS)/scan_shift/enable_tied,dpd_band,$(CHECK_TESTS)/scan_shift/scan_enable_tied.v,$(SCAN_BAND_OPTIONS)); \
	[ $$status = 1 ] || { echo "a chain with $$flop's SCE tied low passed"; exit 1; }; \
	grep -q 'SCAN SHIFT FAIL: chain' $(CHECK_TESTS)/scan_shift/enable_tied/sim.log \
		|| { echo "the shift with $$flop's SCE tied low did not fail on a chain"; exit 1; }; \
	echo "as expected: $$flop with SCE tied low fails the shift"; \
	status=0; \
	gate=$$($(CHECK_PYTHON) tests/cases/bad_inputs.py scan-gate-misfed --top dpd_band --port rst_n \
		$(CHECK_SCAN_BAND_NETLIST) $(CHECK_TESTS)/scan_shift/scan_gate_misfed.v) || exit 1; \
	$(call scan_shift,$(CHECK_TESTS)/scan_shift/gate_misfed,dpd_band,$(CHECK_TESTS)/scan_shift/scan_gate_misfed.v,$(SCAN_BAND_OPTIONS)); \
	[ $$status = 1 ] || { echo "a scan output gate $$gate fed by rst_n passed"; exit 1; }; \
	grep -E '^FAIL scan_in\[[0-9]+\]: chain broken after' $(CHECK_TESTS)/scan_shift/gate_misfed/chains.txt > /dev/null \
		|| { echo "the trace through $$gate fed by rst_n does not break"; exit 1; }; \
	echo "as expected: the scan output gate $$gate fed by rst_n breaks its chain"

# Four-state reset from all-X on the RTL and on the synthesized netlists
CHECK_RESET_RTL ?= $(RTL)
CHECK_RESET_TOP_NETLIST ?= $(BUILD)/thornback_dpd/synth/thornback_dpd.v
CHECK_RESET_BAND_NETLIST ?= $(BUILD)/dpd_band/synth/dpd_band.v

# $(call reset_x,OUT,FLAGS,SOURCES[,PERIOD]): status becomes 1 on any
# failure, and on a run whose clk period is not the grade's. PERIOD (ns)
# stands in for the grade's in the check's own test.
reset_x = mkdir -p $(1) && \
	printf '%s\n' scripts/reset_x_check/reset_x_tb.sv $(3) $(CHECK_MODELS) -v $(CHECK_CELL_MODELS) > $(1)/files.f && \
	for file in $(3); do [ -f $$file ] || { echo "missing file: $$file"; status=1; }; done; \
	if [ $$status = 0 ]; then \
		$(SIM) $(2) -f $(1)/files.f $(SIM_TOP) reset_x_tb +period_ns=$(or $(4),$(GRADE_CLK_PERIOD_NS)) \
			> $(1)/sim.log 2>&1 || status=1; \
		grep 'RESET X' $(1)/sim.log; \
		grep -q 'RESET X PASS' $(1)/sim.log && ! grep -q 'RESET X FAIL' $(1)/sim.log || status=1; \
		awk -v grade=$(GRADE_CLK_PERIOD_NS) '/^RESET X clk period / { found = 1; if ($$5 + 0 != grade + 0) off = 1 } \
			END { exit !(found && !off) }' $(1)/sim.log \
			|| { echo "RESET X FAIL: not run at the grade's clk period of $(GRADE_CLK_PERIOD_NS) ns"; status=1; }; \
	fi

.PHONY: reset-x reset-x-rtl reset-x-synth reset-x-test
reset-x: reset-x-rtl reset-x-synth

reset-x-rtl:
	@status=0; $(call reset_x,$(CHECKS)/reset_x/rtl,$(SIM_BENCH_FLAGS),$(CHECK_RESET_RTL)); exit $$status

reset-x-synth:
	@status=0; \
	$(call reset_x,$(CHECKS)/reset_x/synth,$(SIM_NETLIST_FLAGS),$(CHECK_RESET_TOP_NETLIST) $(CHECK_RESET_BAND_NETLIST)); \
	exit $$status

# The synthesized top with the flop behind reg_ack left without its reset,
# and the good netlists run at 7.5 ns, the slower grade's period, must fail
reset-x-test:
	@mkdir -p $(CHECK_TESTS)/reset_x
	@status=0; \
	{ $(call reset_x,$(CHECK_TESTS)/reset_x/good,$(SIM_NETLIST_FLAGS),$(CHECK_RESET_TOP_NETLIST) $(CHECK_RESET_BAND_NETLIST)); } \
		> /dev/null; \
	[ $$status = 0 ] || { echo "the good netlists fail: see $(CHECK_TESTS)/reset_x/good"; exit 1; }; \
	flop=$$($(CHECK_PYTHON) tests/cases/bad_inputs.py unreset-output --top thornback_dpd --port reg_ack \
		$(CHECK_RESET_TOP_NETLIST) $(CHECK_TESTS)/reset_x/unreset_output.v) || exit 1; \
	$(call reset_x,$(CHECK_TESTS)/reset_x/bad,$(SIM_NETLIST_FLAGS),$(CHECK_TESTS)/reset_x/unreset_output.v $(CHECK_RESET_BAND_NETLIST)); \
	[ $$status = 1 ] || { echo "reg_ack behind the unreset $$flop passed"; exit 1; }; \
	grep -q 'RESET X FAIL: reg_ack ' $(CHECK_TESTS)/reset_x/bad/sim.log \
		|| { echo "the failure does not name reg_ack"; exit 1; }; \
	echo "as expected: reg_ack is unknown behind $$flop"
	@status=0; \
	{ $(call reset_x,$(CHECK_TESTS)/reset_x/slow_grade,$(SIM_NETLIST_FLAGS),$(CHECK_RESET_TOP_NETLIST) \
		$(CHECK_RESET_BAND_NETLIST),7.5); } > $(CHECK_TESTS)/reset_x/slow_grade.txt; \
	[ $$status = 1 ] || { echo "a run at 7.5 ns passed as the grade's"; exit 1; }; \
	grep -q "^RESET X FAIL: not run at the grade's clk period" $(CHECK_TESTS)/reset_x/slow_grade.txt \
		|| { cat $(CHECK_TESTS)/reset_x/slow_grade.txt; echo "the run at 7.5 ns failed for another reason"; exit 1; }; \
	echo "as expected: $$(grep -m 1 "^RESET X FAIL: not run" $(CHECK_TESTS)/reset_x/slow_grade.txt)"

# The clk arrival by stage (a diagnosis, not a check). CHECK_BREAKDOWN_LABEL
# names the run in the table; the SPEF variables may point at other
# extractions of the same layout.
CHECK_BREAKDOWN_LABEL ?= final
.PHONY: clock-breakdown
clock-breakdown:
	@status=0; \
	$(foreach corner,$(CHECK_FLAT_CORNERS),$(call check_run,scripts/clock_breakdown.tcl,\
		$(CHECKS)/breakdown/$(CHECK_BREAKDOWN_LABEL)_$(corner).txt,\
		$(call check_flat,$(corner)) CHECK_SRAM_CELL=$(CHECK_SRAM) CHECK_SDC=constraints/thornback_dpd_func.sdc \
		CHECK_CORNER=$(corner) CHECK_LABEL=$(CHECK_BREAKDOWN_LABEL));) \
	exit $$status

# The table above, and beside it the same layout extracted with the flow
# platform's cut resistance (2 ohm or less), which gives the vias' share
CHECK_CUTS := $(CHECKS)/breakdown/platform_cuts
.PHONY: clock-breakdown-cuts
clock-breakdown-cuts:
	mkdir -p $(CHECK_CUTS)
	EXTRACT_LEVEL=thornback_dpd EXTRACT_DB=$(BUILD)/thornback_dpd/final/thornback_dpd.odb EXTRACT_CUTS=platform \
		EXTRACT_OUT=$(CHECK_CUTS)/thornback_dpd $(call check_session,scripts/extract_cuts.tcl,$(CHECK_CUTS)/thornback_dpd.log) > /dev/null
	EXTRACT_LEVEL=dpd_band EXTRACT_DB=$(BUILD)/dpd_band/final/dpd_band.odb EXTRACT_CUTS=platform \
		EXTRACT_OUT=$(CHECK_CUTS)/dpd_band $(call check_session,scripts/extract_cuts.tcl,$(CHECK_CUTS)/dpd_band.log) > /dev/null
	$(MAKE) --no-print-directory clock-breakdown > /dev/null
	$(MAKE) --no-print-directory clock-breakdown CHECK_BREAKDOWN_LABEL=platform_cuts \
		CHECK_TOP_SPEF=$(CHECK_CUTS)/thornback_dpd/thornback_dpd_%.spef CHECK_BAND_SPEF=$(CHECK_CUTS)/dpd_band/dpd_band_%.spef
	python3 scripts/breakdown_summary.py $(foreach run,$(CHECK_BREAKDOWN_LABEL) platform_cuts,\
		$(foreach corner,$(CHECK_FLAT_CORNERS),$(CHECKS)/breakdown/$(run)_$(corner).txt.csv))
