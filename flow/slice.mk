# lamar_sf_slice: ORFS synthesis, then the project's own OpenROAD stages
# through detailed placement and the placement-level abstract.

SLICE_DIR    ?= build/lamar_sf_slice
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
	SLICE_CANONICALIZE_TCL=$(abspath $(SLICE_CANONICALIZE)) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" NUM_CORES=$(THREADS)

SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/lamar_sf_slice/base
SLICE_ORFS_OBJECTS := $(SLICE_ORFS)/objects/asap7/lamar_sf_slice/base

SLICE_COMMON := flow/scripts/slice_setup.tcl
SLICE_CANONICALIZE := flow/scripts/slice_synth_canonicalize.tcl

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
		$(SLICE_CONFIG) $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CANONICALIZE),\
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

# The fast view is for hold at the top, the typical one for its power.
slice-abstract: slice-place
	$(call slice_stage,abstract,\
		ABSTRACT_CORNER=ss $(SLICE_OPENROAD) flow/scripts/write_abstract.tcl && \
		ABSTRACT_CORNER=tt $(SLICE_OPENROAD) flow/scripts/write_abstract.tcl && \
		ABSTRACT_CORNER=ff $(SLICE_OPENROAD) flow/scripts/write_abstract.tcl,\
		$(SLICE_DIR)/6_dpl.odb $(SLICE_COMMON) $(SLICE_SDC) flow/scripts/write_abstract.tcl flow/scripts/view_derate.tcl,\
		$(SLICE_DIR)/abstract/lamar_sf_slice.lef $(SLICE_DIR)/abstract/lamar_sf_slice_ss.lib \
			$(SLICE_DIR)/abstract/lamar_sf_slice_tt.lib $(SLICE_DIR)/abstract/lamar_sf_slice_ff.lib)

slice-check: slice-place
	python3 scripts/check_floorplan.py $(SLICE_DIR)/6_dpl.odb

# Clock tree to GDS, the final views and sign-off. Stages 7 to 10 load the
# slow and fast corners together.
SLICE_LATE := flow/scripts/slice_setup.tcl flow/scripts/slice_corners.tcl

.PHONY: slice-cts slice-grt slice-route slice-eco slice-vt slice-final slice-gds slice-abstract-final slice-signoff

slice-cts: slice-place
	$(call slice_stage,cts,\
		$(SLICE_OPENROAD) flow/scripts/slice_cts.tcl,\
		$(SLICE_DIR)/6_dpl.odb $(SLICE_LATE) $(SLICE_SDC) flow/scripts/slice_cts.tcl,\
		$(SLICE_DIR)/7_cts.odb)
	@grep -hE "^cts: " $(SLICE_DIR)/reports/cts_clock.txt $(SLICE_DIR)/reports/cts_timing.txt

slice-grt: slice-cts
	$(call slice_stage,grt,\
		$(SLICE_OPENROAD) flow/scripts/slice_grt.tcl,\
		$(SLICE_DIR)/7_cts.odb $(SLICE_LATE) $(SLICE_SDC) flow/scripts/slice_grt.tcl,\
		$(SLICE_DIR)/8_grt.odb)
	@grep -hE "^grt: " $(SLICE_DIR)/reports/grt_clock.txt $(SLICE_DIR)/reports/grt_timing.txt

slice-route: slice-grt
	$(call slice_stage,route,\
		$(SLICE_OPENROAD) flow/scripts/slice_route.tcl,\
		$(SLICE_DIR)/8_grt.odb $(SLICE_COMMON) flow/scripts/slice_route.tcl,\
		$(SLICE_DIR)/9_route.odb)
	@grep -h "^route: " $(SLICE_DIR)/logs/route.log

# Repair on the extracted parasitics and an incremental route
slice-eco: slice-route
	$(call slice_stage,eco,\
		$(SLICE_OPENROAD) flow/scripts/slice_eco.tcl && rm -f lamar_sf_slice.totCap,\
		$(SLICE_DIR)/9_route.odb $(SLICE_LATE) $(SLICE_SDC) flow/scripts/slice_eco.tcl,\
		$(SLICE_DIR)/9_eco.odb)
	@grep -hE "^eco(_before|_after)?: " $(SLICE_DIR)/logs/eco.log

# Threshold-voltage swaps for the last violations, with every wire kept
slice-vt: slice-eco
	$(call slice_stage,vt,\
		VT_PHASE=setup $(SLICE_OPENROAD) flow/scripts/slice_vt.tcl && \
		VT_PHASE=hold $(SLICE_OPENROAD) flow/scripts/slice_vt.tcl && rm -f lamar_sf_slice.totCap,\
		$(SLICE_DIR)/9_eco.odb $(SLICE_DIR)/9_eco.spef $(SLICE_LATE) $(SLICE_SDC) flow/scripts/slice_vt.tcl flow/scripts/vt_swap.tcl,\
		$(SLICE_DIR)/9_vt.odb)
	@grep -hE "^vt(_before|_after)?: " $(SLICE_DIR)/logs/vt.log

slice-final: slice-vt
	$(call slice_stage,final,\
		$(SLICE_OPENROAD) flow/scripts/slice_final.tcl && rm -f lamar_sf_slice.totCap,\
		$(SLICE_DIR)/9_vt.odb $(SLICE_LATE) $(SLICE_SDC) flow/scripts/slice_final.tcl,\
		$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef)
	@grep -hE "^final: " $(SLICE_DIR)/reports/final_clock.txt $(SLICE_DIR)/reports/final_timing.txt

# The .lyt names its LEFs relative to the DEF's folder.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/fakeram_256x128.lef
SLICE_GDS_CELLS := $(SLICE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

# The platform has no layout of fakeram_256x128, which stays an empty
# black box in the stream.
slice-gds: slice-final
	$(call slice_stage,gds,\
		$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
			--template $(SLICE_PLATFORM)/KLayout/asap7.lyt --output $(SLICE_DIR)/final.lyt \
			--lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE_DIR) && \
		GDS_ALLOW_EMPTY="fakeram_256x128" klayout -zz -rd design_name=lamar_sf_slice \
			-rd in_def=$(SLICE_DIR)/final.def -rd in_files="$(SLICE_GDS_CELLS)" \
			-rd seal_file="" -rd out_file=$(SLICE_DIR)/final.gds \
			-rd tech_file=$(SLICE_DIR)/final.lyt -rd layer_map="" \
			-r $(FLOW_HOME)/util/def2stream.py && \
		$(PYTHON_EXE) flow/scripts/slice_gds_check.py $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.def \
			lamar_sf_slice fakeram_256x128,\
		$(SLICE_DIR)/final.def flow/scripts/slice_gds_check.py,\
		$(SLICE_DIR)/final.gds)
	@grep -h "^gds: " $(SLICE_DIR)/logs/gds.log

# Early views from the globally routed slice, one corner a session, so that
# the top's clock tree can start while the slice routes
SLICE_GRT_VIEW_DIR := $(SLICE_DIR)/grt_view
SLICE_GRT_VIEW_OPENROAD = QT_QPA_PLATFORM=offscreen SLICE_DIR=$(SLICE_GRT_VIEW_DIR) SLICE_SDC=$(SLICE_SDC) \
	openroad -no_init -no_splash -exit -threads $(THREADS)
.PHONY: slice-abstract-grt
slice-abstract-grt: slice-grt
	$(call slice_stage,abstract_grt,\
		mkdir -p $(SLICE_GRT_VIEW_DIR)/reports $(SLICE_DIR)/abstract_grt && \
		ln -sfn ../flow_vars.tcl $(SLICE_GRT_VIEW_DIR)/flow_vars.tcl && \
		ln -sfn ../8_grt.odb $(SLICE_GRT_VIEW_DIR)/6_dpl.odb && \
		ln -sfn ../abstract_grt $(SLICE_GRT_VIEW_DIR)/abstract && \
		for corner in ss tt ff; do \
			ABSTRACT_CORNER=$$corner $(SLICE_GRT_VIEW_OPENROAD) flow/scripts/slice_abstract_grt.tcl || exit 1; \
		done,\
		$(SLICE_DIR)/8_grt.odb $(SLICE_COMMON) $(SLICE_SDC) \
			flow/scripts/write_abstract.tcl flow/scripts/view_derate.tcl flow/scripts/slice_abstract_grt.tcl,\
		$(SLICE_DIR)/abstract_grt/lamar_sf_slice.lef $(SLICE_DIR)/abstract_grt/lamar_sf_slice_ss.lib \
			$(SLICE_DIR)/abstract_grt/lamar_sf_slice_tt.lib $(SLICE_DIR)/abstract_grt/lamar_sf_slice_ff.lib)

# Views for the top from the routed slice, one corner a session
SLICE_VIEW_DIR := $(SLICE_DIR)/final_view
SLICE_VIEW_OPENROAD = QT_QPA_PLATFORM=offscreen SLICE_DIR=$(SLICE_VIEW_DIR) SLICE_SDC=$(SLICE_SDC) \
	openroad -no_init -no_splash -exit -threads $(THREADS)
slice-abstract-final: slice-final
	$(call slice_stage,abstract_final,\
		mkdir -p $(SLICE_VIEW_DIR)/reports $(SLICE_DIR)/abstract_final && \
		ln -sfn ../flow_vars.tcl $(SLICE_VIEW_DIR)/flow_vars.tcl && \
		ln -sfn ../final.odb $(SLICE_VIEW_DIR)/6_dpl.odb && \
		ln -sfn ../abstract_final $(SLICE_VIEW_DIR)/abstract && \
		for corner in ss tt ff; do \
			ABSTRACT_CORNER=$$corner ABSTRACT_SPEF=$(SLICE_DIR)/final.spef \
			$(SLICE_VIEW_OPENROAD) flow/scripts/slice_abstract_final.tcl || exit 1; \
		done,\
		$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_COMMON) $(SLICE_SDC) \
			flow/scripts/write_abstract.tcl flow/scripts/view_derate.tcl flow/scripts/slice_abstract_final.tcl,\
		$(SLICE_DIR)/abstract_final/lamar_sf_slice.lef $(SLICE_DIR)/abstract_final/lamar_sf_slice_ss.lib \
			$(SLICE_DIR)/abstract_final/lamar_sf_slice_tt.lib $(SLICE_DIR)/abstract_final/lamar_sf_slice_ff.lib)

# Sign-off of the routed slice. It takes long, so its own output is kept
# in the log and the verdict printed.
SLICE_SIGNOFF_DIR := build/signoff/lamar_sf_slice
slice-signoff: slice-gds
	$(call slice_stage,signoff,\
		signoff run signoff/lamar_sf_slice.toml -j $(THREADS) --out $(SLICE_SIGNOFF_DIR),\
		$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/1_synth.v \
			signoff/lamar_sf_slice.toml signoff/lamar_sf_slice.limits.toml $(SLICE_SDC) $(SLICE_SHIFT_SDC),\
		$(SLICE_SIGNOFF_DIR)/report.json)
