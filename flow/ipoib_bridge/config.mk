# ---------------------------------------------------------------------------
# config.mk
# Top level synthesis settings for ORFS
# ---------------------------------------------------------------------------

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# ===========================================================================
# Design
# ===========================================================================

export DESIGN_NAME     = ipoib_bridge
export DESIGN_NICKNAME = ipoib_bridge
export PLATFORM        = asap7

# The RTL list comes from the design file, passed in by flow.mk
export VERILOG_FILES      = $(RTL_ipoib_bridge)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/ipoib_bridge.func.sdc

# ===========================================================================
# Macros
# ===========================================================================

# The port partition enters as the views of its placed database, so its RTL
# is left as a black box
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/eth_port/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PARTITION_VIEWS)/eth_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PARTITION_VIEWS)/eth_port_slow.lib
export SYNTH_BLACKBOXES = eth_port
export GDS_ALLOW_EMPTY  = fake.*

# ===========================================================================
# Synthesis
# ===========================================================================

# Map at the slow corner. The stock adder map and the ABC pass inside synth
# leave the 1 GHz paths too slow on this kit, so both are dropped.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# The speed script left adders in the large flat units as ripple chains
# (segmentation field_seq 1,317 ps, 1,073 ps with this one), so the top
# maps with the other script, which maps for delay
export ABC_AREA       = 1

# Registers that share an enable are clock gated, since the kit's flops
# have no enable and a mux per bit would double the register cost
export SYNTH_SCRIPT   = $(PROJECT_ROOT)/flow/scripts/synth_gated.tcl
