# ----------------------------------------------------------------------------
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = agadir_cpm
export DESIGN_NICKNAME  = agadir_cpm

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/agadir_cpm_func.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is named first, so flops, tie cells and clock buffers come from it.
# SLVT is left to timing repair after placement.
export ASAP7_USE_VT     = LVT RVT
export CORNER           = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL is SystemVerilog with packed arrays on module ports.
export SYNTH_HDL_FRONTEND = slang

# ABC maps each kept module on its own. Flat, it relaxed every path to the
# slowest one in the design, and the accumulate loop came out as a ripple
# carry (1,227 ps against 587 ps kept apart).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map builds ripple carries, far too slow for the 40-bit
# accumulate loop. With it empty, adders go through the Kogge-Stone carry
# map, and ABC maps only once, with the Liberty.
export ADDER_MAP_FILE  :=
export SYNTH_ARGS       = -noabc

# The phasor, Gram and seed tables are constant arrays that map to logic.
# The largest holds 7,936 bits, over the stock guard against inferred RAM.
export SYNTH_MEMORY_MAX_BITS = 8192

# A kept module keeps driving output bits that its parent leaves unread (the
# peak picker's pick_delay and pick_metric, the refit FMA's out_valid, the
# top nine bits of each reciprocal seed table), through inverters or from tie
# cells through port buffers. The step that writes 1_synth.odb removes every
# gate left without a load.
export POST_SYNTH_TCL   = $(PROJECT_ROOT)/flow/scripts/synth_unloaded.tcl
