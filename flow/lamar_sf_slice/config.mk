# ORFS synthesis settings for lamar_sf_slice

export PLATFORM         = asap7
export DESIGN_NAME      = lamar_sf_slice
export DESIGN_NICKNAME  = lamar_sf_slice

# Sources and clock come from flow/slice.mk
export VERILOG_FILES    = $(SLICE_VERILOG)
export SDC_FILE         = $(SLICE_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(SLICE_CANONICALIZE_TCL)

# Synthesis is timed at the slow corner. LVT comes first, so flops and
# clock buffers are LVT, and the mapper may pick RVT or SLVT elsewhere.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this period, and skipping
# Yosys's own ABC pass leaves the mapping to the delay-driven ABC script.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan and routing targets, read by the project's own stages and by
# scripts/check_floorplan.py. Utilization counts cells and SRAMs over the
# core at placement, and the aspect ratio is height over width.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.625
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
