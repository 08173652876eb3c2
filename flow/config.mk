# ------------------------------------------------------------------------------
# config.mk : ORFS settings for synthesizing the converter block
# ------------------------------------------------------------------------------

export DESIGN_NAME         = udc_top
export DESIGN_NICKNAME     = udc
export PLATFORM            = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES      ?= $(RTL_FILES)
export SDC_FILE            = $(FLOW_ROOT)/flow/constraints/udc_flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

# Flops and clock buffers come from the first flavour. SLVT is kept for the
# clock tree and repair, to stay inside the leakage budget.
export ASAP7_USE_VT        = LVT RVT
export CORNER              = WC

export SRAMS               = fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS     = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock full-adder map and the quick ABC pass inside synth give slow
# carry chains at this clock, so both are left out. Multipliers are Booth
# encoded, since the plain shift-and-add array missed the core clock by
# about 300 ps in the first placement.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc -booth
export SYNTH_SCRIPT        = $(FLOW_ROOT)/flow/synth/udc_synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL  = 0

export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT    = scan_enable
