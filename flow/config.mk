# DESIGN
export DESIGN_NAME     = wcb
export DESIGN_NICKNAME = wcb
export PLATFORM        = asap7

# The flow runs from the checkout's root on the run-time copy of the kit that
# flow/setup_platform.sh makes, never on the installed platform.
export PLATFORM_DIR = build/platform/asap7

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE      ?= constraints/wcb_flow.sdc

# MACROS
# Typical-only view, listed in both timing corners; flow/macro_derate.tcl
# gives it the 10% derate.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# THRESHOLD VOLTAGES
# The first flavour gives the flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT

include flow/synth.mk
include flow/scan.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/final.mk
