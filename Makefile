# Thornback-DPD build
#
# `make` rebuilds every result from the committed files. Tool names and
# their options live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2
export PDK_ROOT
# Layout stages read BUILD to find their folders.
export BUILD

RTL_BAND := rtl/dpd_config_pkg.sv rtl/sram_256x48.sv rtl/clock_gate.sv rtl/tap_delay_line.sv \
	rtl/basis_generator.sv rtl/coefficient_store.sv rtl/tap_multiplier.sv \
	rtl/tap_accumulator.sv rtl/dpd_band.sv
RTL_TOP := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/magnitude_estimator.sv \
	rtl/region_quantizer.sv rtl/coefficient_loader.sv rtl/register_port.sv \
	rtl/thornback_dpd.sv
RTL := $(RTL_BAND) $(RTL_TOP)

# The grade's clk period, as the functional constraints set it. Every bound
# that follows from the period is derived from it or from the SDC.
GRADE_CLK_PERIOD_NS := $(shell sed -n 's/^ *set ::clk_period \([0-9.]*\) *$$/\1/p' constraints/thornback_dpd_func.sdc)
ifeq ($(words $(GRADE_CLK_PERIOD_NS)),0)
$(error constraints/thornback_dpd_func.sdc sets no clk_period)
endif

include tools/tools.mk
include mk/model.mk mk/bench.mk mk/flow.mk mk/flow_top.mk mk/checks.mk mk/eco.mk mk/release.mk mk/ci.mk

.PHONY: all
all: test
