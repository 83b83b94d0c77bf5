# Tool commands of the flow. Everything that names a tool or carries its
# options stays in this folder.

# Synthesis: $(call synthesize,TOP,SDC,OUT,RTL) with libraries in SYNTH_LIBS,
# SYNTH_TECH_LEF and SYNTH_LEFS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_CLOCK_GATING ?= -min_bits 8
synthesize = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_RTL="$(4)" \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CLOCK_GATING="$(SYNTH_CLOCK_GATING)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_LEFS="$(SYNTH_LEFS)" \
	$(GATESYN) tools/synth.tcl

# Place and route: $(call place_route,SCRIPT,LOG) runs one stage script, with
# the steps that take laypnr's own options in LAYOUT_HOOKS
LAYPNR ?= laypnr
PNR_THREADS ?= 8
place_route = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# Equivalence of a partition netlist with its RTL:
# $(call equivalence_reference,TOP,OUT,RTL,REMOVED_PORTS) writes the reference,
# $(call equivalence,DIR) proves DIR/in/netlist.v against it with DIR/job.yaml
EQCHECK ?= eqcheck
equivalence_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(2)/findings.txt -o $(2)/reference.v $(3)
equivalence = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml
# $(call equivalence_differs,DIR) passes only on a proven difference (exit 1).
# A pass, no answer (2) or a refused input (3 to 5) fails it.
equivalence_differs = status=0; ( $(call equivalence,$(1)) ) > $(1)/run.log 2>&1 || status=$$?; \
	tail -1 $(1)/run.log; [ $$status = 1 ] || { echo "exit $$status, not a proven difference"; exit 1; }

# Synthesis of one small module for an equivalence proof:
# $(call synthesize_module,TOP,NETLIST,RTL) with the libraries of synthesize.
# Registers keep their power-up, because one that no reset sets would else
# turn into a constant that a proof from reset does not take.
synthesize_module = $(GATESYN) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(foreach lef,$(SYNTH_TECH_LEF) $(SYNTH_LEFS),--lef $(lef)) --threads $(SYNTH_THREADS) \
	--same-polarity --registers keep --keep-power-up --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dlygate4sd*' \
	-o $(2) $(3)

# Top-level synthesis with the partitions left as black boxes:
# $(call synthesize_top,TOP,SDC,OUT,RTL,BLACKBOXES) with libraries in
# TOP_SYNTH_LIBS, TOP_TECH_LEF and TOP_CELL_LEFS
synthesize_top = SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_RTL="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_TECH_LEF=$(TOP_TECH_LEF) SYNTH_LEFS="$(TOP_CELL_LEFS)" \
	$(GATESYN) tools/synth_top.tcl

# Simulation: $(SIM) FILES $(SIM_TOP) TOP compiles and runs in one step
SIM ?= poppy sim --threads 4
SIM_TOP ?= --top

# Equivalence jobs of the partition, synthesized and placed
EQUIVALENCE_JOB_BAND := tools/eqcheck_dpd_band.yaml
EQUIVALENCE_JOB_BAND_PLACED := tools/eqcheck_dpd_band_placed.yaml

# Equivalence job of the coefficient loader, from reset
EQUIVALENCE_JOB_LOADER := tools/eqcheck_coefficient_loader.yaml

# The four tools must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Testbench runs: $(SIM) $(SIM_BENCH_FLAGS) -f LIST $(SIM_TOP) TOP +PLUSARGS
SIM_BENCH_FLAGS ?= --timescale 1ns/1ps

# Place and route of the top, on fewer threads beside the partition's runs:
# $(call place_route_top,SCRIPT,LOG)
TOP_PNR_THREADS ?= 6
place_route_top = $(LAYPNR) -exit -no_splash -threads $(TOP_PNR_THREADS) -log $(2) $(1)

# Project checks in the router's timer: $(call check_session,SCRIPT,LOG)
CHECK_THREADS ?= 4
check_session = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) -log $(2) $(1)

# Netlists in the simulator, with the kit's cell models and no specify blocks
SIM_NETLIST_FLAGS ?= --timescale 1ns/10ps -nospecify
# Hooks that the top's stage scripts source for the router's own commands
TOP_PNR_HOOKS ?= tools/pnr_hooks_top.tcl

# Combinational equivalence of two cone modules named cone, register by
# register: $(call equivalence_cones,DIR,LIBS) proves DIR/layout.v against
# DIR/reference.v
equivalence_cones = cd "$$(realpath $(1))" && $(EQCHECK) reference.v layout.v --top cone --paired \
	$(foreach lib,$(2),--lib $(lib)) --report report.json --log eqcheck.log --threads 4
