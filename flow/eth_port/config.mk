# ---------------------------------------------------------------------------
# config.mk
# Port partition synthesis settings for ORFS
# ---------------------------------------------------------------------------

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# ===========================================================================
# Design
# ===========================================================================

export DESIGN_NAME     = eth_port
export DESIGN_NICKNAME = eth_port
export PLATFORM        = asap7

# The RTL list comes from the design file, passed in by flow.mk
export VERILOG_FILES      = $(RTL_eth_port)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/eth_port.func.sdc

# ===========================================================================
# Macros
# ===========================================================================

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export GDS_ALLOW_EMPTY = fake.*

# ===========================================================================
# Synthesis
# ===========================================================================

# Map at the slow corner. The stock adder map and the ABC pass inside synth
# leave the 1 GHz paths too slow on this kit, so both are dropped.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# Registers that share an enable are clock gated, since the kit's flops
# have no enable and a mux per bit would double the register cost
export SYNTH_SCRIPT   = $(PROJECT_ROOT)/flow/scripts/synth_gated.tcl
