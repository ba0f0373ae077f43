BUILD := build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.PHONY: all FORCE

include tools/tools.mk

# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call stamp,NAME,FILES) names a file that changes only when FILES change
define stamp_rule
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
stamp = $(BUILD)/stamps/$(1).sha

RTL_PKG := rtl/grebe_pkg.sv
RTL_COMMON := rtl/grebe_clock_gate.sv rtl/grebe_sram.sv
TILE_RTL = $(RTL_PKG) $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL = $(RTL_PKG) $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SRAM_MODEL := macros/fakeram7_64x256.sv

-include tools/synth.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
