# Waxwing-OE synthesis settings for OpenROAD-flow-scripts (every later stage is flow/*.tcl)

export DESIGN_NAME = waxwing
export DESIGN_NICKNAME = waxwing
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
# The macro's own simulation model stays out, so that synthesis takes the cell from its Liberty view.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Library
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The port driver of the constraints (BUFx4_ASAP7_75t_R) needs the RVT buffer view. Its cells are never
# mapped, because the make command line bars *_ASAP7_75t_R.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Mapping
# The stock adder map gives slow ripple cells at this clock, and Yosys's own ABC pass before mapping only
# adds delay, so both are left out.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
