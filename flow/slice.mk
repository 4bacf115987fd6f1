# lamar_sf_slice: ORFS synthesis, then the project's own OpenROAD stages
# through detailed placement and the placement-level abstract.

SLICE_DIR    := build/lamar_sf_slice
SLICE_CONFIG := flow/lamar_sf_slice/config.mk
# Every RTL file but the top's own
SLICE_RTL    ?= $(filter-out rtl/lamar_sf.v rtl/lamar_spine_%.v rtl/lamar_reset_sync.v,$(wildcard rtl/*.v))
SLICE_SDC    := flow/sdc/lamar_sf_slice.func.sdc
SLICE_SHIFT_SDC := flow/sdc/lamar_sf_slice.shift.sdc
SLICE_ORFS   := $(SLICE_DIR)/orfs
SLICE_STAMPS := $(SLICE_DIR)/stamps

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin and must never be mapped.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS_MAKE = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	SLICE_VERILOG="$(abspath $(SLICE_RTL))" SLICE_SDC=$(abspath $(SLICE_SDC)) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" NUM_CORES=$(THREADS)

SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/lamar_sf_slice/base
SLICE_ORFS_OBJECTS := $(SLICE_ORFS)/objects/asap7/lamar_sf_slice/base

SLICE_COMMON := flow/scripts/slice_setup.tcl

# Flops in a scan chain. The limit is the specification's. A trial run may
# raise it to get past the stitch, and scripts/check_floorplan.py still
# holds every chain to 1,000.
SLICE_SCAN_MAX_LENGTH ?= 1000

# Runs one stage when the hash of its inputs differs from the one recorded
# by its last good run. Arguments: stage name, command, input files, outputs,
# settings that count as inputs.
define slice_stage
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports $(SLICE_STAMPS)
	@hash=$$( (sha256sum $(3); echo "$(THREADS) $(5)") | sha256sum | cut -c1-64); \
	stamp=$(SLICE_STAMPS)/$(1).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(4) >/dev/null 2>&1; then \
		echo "slice $(1): up to date"; \
	else \
		rm -f $$stamp; \
		echo "slice $(1): running, log in $(SLICE_DIR)/logs/$(1).log"; \
		if ( $(2) ) > $(SLICE_DIR)/logs/$(1).log 2>&1; then \
			echo $$hash > $$stamp; \
		else \
			tail -n 30 $(SLICE_DIR)/logs/$(1).log; echo "slice $(1): FAILED"; exit 1; \
		fi; \
	fi
endef

SLICE_OPENROAD = QT_QPA_PLATFORM=offscreen SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
	SLICE_SHIFT_SDC=$(SLICE_SHIFT_SDC) SCAN_MAX_LENGTH=$(SLICE_SCAN_MAX_LENGTH) \
	openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-place slice-abstract slice-check

# Synthesis. The stage scripts take the kit's files from ORFS's own variable
# dump, so they read exactly what synthesis read.
slice-synth:
	$(call slice_stage,synth,\
		$(SLICE_ORFS_MAKE) do-yosys-canonicalize do-yosys vars && \
		cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v && \
		cp $(SLICE_ORFS_OBJECTS)/vars.tcl $(SLICE_DIR)/flow_vars.tcl && \
		cp $(SLICE_ORFS)/reports/asap7/lamar_sf_slice/base/synth_stat.txt $(SLICE_DIR)/reports/synth_stat.txt && \
		grep -E "Number of cells|Chip area" $(SLICE_DIR)/reports/synth_stat.txt,\
		$(SLICE_CONFIG) $(SLICE_RTL) $(SLICE_SDC),\
		$(SLICE_DIR)/1_synth.v $(SLICE_DIR)/flow_vars.tcl,\
		$(SLICE_RTL) $(SLICE_DONT_USE))
	@grep -E "cells$$|Chip area" $(SLICE_DIR)/reports/synth_stat.txt | head -3

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,\
		$(SLICE_OPENROAD) flow/scripts/slice_floorplan.tcl,\
		$(SLICE_DIR)/1_synth.v $(SLICE_DIR)/flow_vars.tcl $(SLICE_COMMON) $(SLICE_SDC) \
			flow/scripts/slice_floorplan.tcl flow/scripts/slice_pins.tcl,\
		$(SLICE_DIR)/2_floorplan.odb)

slice-pdn: slice-floorplan
	$(call slice_stage,pdn,\
		$(SLICE_OPENROAD) flow/scripts/slice_pdn.tcl,\
		$(SLICE_DIR)/2_floorplan.odb $(SLICE_COMMON) $(SLICE_SDC) flow/scripts/slice_pdn.tcl,\
		$(SLICE_DIR)/3_pdn.odb)

slice-scan: slice-pdn
	$(call slice_stage,scan,\
		$(SLICE_OPENROAD) flow/scripts/slice_scan.tcl,\
		$(SLICE_DIR)/3_pdn.odb $(SLICE_COMMON) $(SLICE_SDC) flow/scripts/slice_scan.tcl \
			flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl,\
		$(SLICE_DIR)/4_scan.odb,\
		$(SLICE_SCAN_MAX_LENGTH))

slice-gpl: slice-scan
	$(call slice_stage,gpl,\
		$(SLICE_OPENROAD) flow/scripts/slice_gpl.tcl && \
		$(SLICE_OPENROAD) flow/scripts/slice_shift.tcl,\
		$(SLICE_DIR)/4_scan.odb $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_SHIFT_SDC) \
			flow/scripts/slice_gpl.tcl flow/scripts/slice_shift.tcl \
			flow/scripts/scan_stitch.tcl flow/scripts/report_stage.tcl,\
		$(SLICE_DIR)/5_gpl.odb,\
		$(SLICE_SCAN_MAX_LENGTH))
	@grep -E "^gpl: (utilization|WNS)" $(SLICE_DIR)/reports/gpl_timing.txt

slice-place: slice-gpl
	$(call slice_stage,dpl,\
		$(SLICE_OPENROAD) flow/scripts/slice_dpl.tcl,\
		$(SLICE_DIR)/5_gpl.odb $(SLICE_COMMON) $(SLICE_SDC) flow/scripts/slice_dpl.tcl \
			flow/scripts/report_stage.tcl,\
		$(SLICE_DIR)/6_dpl.odb $(SLICE_DIR)/6_dpl.def)
	@grep -E "^dpl: (utilization|WNS)" $(SLICE_DIR)/reports/dpl_timing.txt

# The fast view is for hold at the top.
slice-abstract: slice-place
	$(call slice_stage,abstract,\
		ABSTRACT_CORNER=ss $(SLICE_OPENROAD) flow/scripts/write_abstract.tcl && \
		ABSTRACT_CORNER=ff $(SLICE_OPENROAD) flow/scripts/write_abstract.tcl,\
		$(SLICE_DIR)/6_dpl.odb $(SLICE_COMMON) $(SLICE_SDC) flow/scripts/write_abstract.tcl,\
		$(SLICE_DIR)/abstract/lamar_sf_slice.lef $(SLICE_DIR)/abstract/lamar_sf_slice_ss.lib \
			$(SLICE_DIR)/abstract/lamar_sf_slice_ff.lib)

slice-check: slice-place
	python3 scripts/check_floorplan.py $(SLICE_DIR)/6_dpl.odb
