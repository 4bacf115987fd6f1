# ORFS synthesis of the spine; the eight slices stay black boxes

export DESIGN_NAME = lamar_sf
export DESIGN_NICKNAME = lamar_sf
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/lamar_sf.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lamar_sf_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_synth_canonicalize.tcl

# The slices' SRAM is read only so that their RTL elaborates around the black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, mapped for the 1111 ps clock from the first run
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
