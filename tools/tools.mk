# tool commands; the rest of the build names only these variables
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# the place-and-route tool's own settings for the top, sourced by its floorplan hook
PNR_HOOK ?= $(abspath tools/pnr_hook.tcl)

# the place-and-route tool's reservation of the kit's delay cells for hold repair, sourced by
# every repair step of the top after the clock tree
PNR_HOLD_HOOK ?= $(abspath tools/hold_cells.tcl)

# coupling model of the crosstalk check and of the repair rounds on routed layouts
export CROSSTALK_MODEL ?= $(abspath tools/crosstalk_model.tcl)

# the same model with its coupling switch at 0, a bad input of the crosstalk check's self-test
CROSSTALK_MODEL_WITHOUT_TERMS = sed 's/-crosstalk_terms 1/-crosstalk_terms 0/' $(1)
