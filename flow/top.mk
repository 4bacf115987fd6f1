# Top level lamar_sf: ORFS synthesis of the spine, then our own OpenROAD stages
# through detailed placement with the slice abstract in its eight sites

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

TOP_BUILD ?= build/lamar_sf
TOP_VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
SLICE_ABSTRACT ?= build/lamar_sf_slice/abstract
SLICE_LEF ?= $(SLICE_ABSTRACT)/lamar_sf_slice.lef
SLICE_LIB ?= $(SLICE_ABSTRACT)/lamar_sf_slice_ss.lib
SLICE_FAST_LIB ?= $(SLICE_ABSTRACT)/lamar_sf_slice_ff.lib
SLICE_GDS ?= build/lamar_sf_slice/final.gds
# The placement-level views time the slice from an ideal clock at its pin,
# the views of the globally routed and the routed slice from its pin
# through its tree.
SLICE_VIEW_CLOCK ?= $(if $(or $(findstring abstract_final,$(SLICE_ABSTRACT)),$(findstring abstract_grt,$(SLICE_ABSTRACT))),propagated,ideal)
SCAN_SWAP_TCL ?= flow/scripts/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scripts/scan_stitch.tcl
TOP_SCAN_MAX_LENGTH ?= 1000

# Views at the slow corner, LVT first so that it gives the flops and clock buffers
TOP_VTS := LVT RVT SLVT
TOP_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIBS := $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/lamar_sf/config.mk \
    WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
    PROJECT_DIR=$(CURDIR) \
    TOP_VERILOG_FILES="$(abspath $(TOP_VERILOG_FILES))" \
    DONT_USE_CELLS="$(TOP_DONT_USE)" \
    NUM_CORES=$(THREADS) \
    TMPDIR=/tmp

export FLOW_HOME TOP_BUILD SLICE_LEF SLICE_LIB SLICE_FAST_LIB SLICE_VIEW_CLOCK SCAN_SWAP_TCL SCAN_STITCH_TCL TOP_SCAN_MAX_LENGTH
export TOP_LEFS_LIST = $(TOP_LEFS) $(SLICE_LEF)
export TOP_LIBS_LIST = $(TOP_LIBS) $(SLICE_LIB)
export TOP_FAST_LIBS_LIST = $(subst _SS_,_FF_,$(TOP_LIBS)) $(SLICE_FAST_LIB)

TOP_OPENROAD = set -o pipefail; mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports; \
    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Each stage reruns when the content of its inputs changes, not their times
.PHONY: top-force
top-force:

define top_inputs
$(TOP_BUILD)/.$(1).sum: $(2) top-force
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_COMMON := flow/scripts/top_load.tcl flow/sdc/lamar_sf.func.sdc $(SLICE_LEF) $(SLICE_LIB)

# The placement-level abstract comes from the slice flow, which reruns only
# on a change. The routed slice's views are made by slice-abstract-final.
ifeq ($(SLICE_LEF),build/lamar_sf_slice/abstract/lamar_sf_slice.lef)
$(SLICE_LEF) $(SLICE_LIB): slice-abstract
endif

$(eval $(call top_inputs,synth,$(TOP_VERILOG_FILES) flow/lamar_sf/config.mk flow/scripts/top_synth_canonicalize.tcl flow/sdc/lamar_sf.func.sdc,$(THREADS) $(TOP_DONT_USE)))
$(eval $(call top_inputs,floorplan,$(TOP_BUILD)/1_synth.v flow/scripts/top_floorplan.tcl $(TOP_COMMON),))
$(eval $(call top_inputs,pdn,$(TOP_BUILD)/2_floorplan.odb flow/scripts/top_pdn.tcl $(TOP_COMMON),))
$(eval $(call top_inputs,scan,$(TOP_BUILD)/3_pdn.odb flow/scripts/top_scan.tcl $(SCAN_SWAP_TCL) $(TOP_COMMON),))
$(eval $(call top_inputs,gpl,$(TOP_BUILD)/4_scan.odb flow/scripts/top_gpl.tcl $(SCAN_STITCH_TCL) $(TOP_COMMON),$(THREADS) $(TOP_SCAN_MAX_LENGTH)))
$(eval $(call top_inputs,place,$(TOP_BUILD)/5_gpl.odb flow/scripts/top_place.tcl $(TOP_COMMON),))

# Synthesis
.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/.synth.sum
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ORFS) $(abspath $(TOP_BUILD))/orfs/results/asap7/lamar_sf/base/1_2_yosys.v
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	cp $(TOP_BUILD)/orfs/logs/asap7/lamar_sf/base/1_2_yosys.log $(TOP_BUILD)/logs/1_synth.log
	cp $(TOP_BUILD)/orfs/reports/asap7/lamar_sf/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	cp $(TOP_BUILD)/orfs/results/asap7/lamar_sf/base/1_2_yosys.v $@

# Floorplan: die, slice sites, pins, taps
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/.floorplan.sum
	$(TOP_OPENROAD) flow/scripts/top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

# Power grid
top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/.pdn.sum
	$(TOP_OPENROAD) flow/scripts/top_pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_pdn.log

# Scan flops in the spine
top-scan: $(TOP_BUILD)/4_scan.odb

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/.scan.sum
	$(TOP_OPENROAD) flow/scripts/top_scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_scan.log

# Global placement and chain stitching
top-gpl: $(TOP_BUILD)/5_gpl.odb

$(TOP_BUILD)/5_gpl.odb: $(TOP_BUILD)/.gpl.sum
	$(TOP_OPENROAD) flow/scripts/top_gpl.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_gpl.log

# Detailed placement, repair, reports and picture. The small picture is
# averaged down from the large one, where the spine's cells still show.
top-place: $(TOP_BUILD)/6_place.odb

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/.place.sum
	$(TOP_OPENROAD) flow/scripts/top_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_place.log
	convert $(TOP_BUILD)/reports/6_place.png -filter Box -resize 800x $(TOP_BUILD)/reports/6_place_small.png

# Constraints of the top against its limits, on the synthesised netlist
.PHONY: top-early
top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/lamar_sf.toml -j $(THREADS) --early $(TOP_BUILD)/1_synth.v \
	    --out build/signoff/lamar_sf_early

# Placed top against its floorplan, pin and scan targets
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --level top $(TOP_BUILD)/6_place.odb

# Clock tree to GDS. Stages 7 to 10 load ss and ff together, each slice by
# the view of its corner.
TOP_LATE := flow/scripts/top_corners.tcl flow/sdc/lamar_sf.func.sdc $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB)

$(eval $(call top_inputs,cts,$(TOP_BUILD)/6_place.odb flow/scripts/top_cts.tcl $(TOP_LATE),$(SLICE_VIEW_CLOCK)))
$(eval $(call top_inputs,grt,$(TOP_BUILD)/7_cts.odb flow/scripts/top_grt.tcl $(TOP_LATE),))
$(eval $(call top_inputs,route,$(TOP_BUILD)/8_grt.odb flow/scripts/top_route.tcl $(TOP_LATE),))
$(eval $(call top_inputs,eco,$(TOP_BUILD)/9_route.odb flow/scripts/top_eco.tcl flow/scripts/top_extract.tcl $(TOP_LATE),))
$(eval $(call top_inputs,vt,$(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/9_eco.spef flow/scripts/top_vt.tcl flow/scripts/vt_swap.tcl $(TOP_LATE),))
$(eval $(call top_inputs,final,$(TOP_BUILD)/9_vt.odb flow/scripts/top_final.tcl $(TOP_LATE),))
$(eval $(call top_inputs,gds,$(TOP_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) flow/scripts/top_gds_check.py flow/scripts/slice_gds_check.py,))

.PHONY: top-cts top-grt top-route top-eco top-vt top-final top-gds

# Clock tree, balance against the slices' views, repair
top-cts: $(TOP_BUILD)/7_cts.odb
	@grep -hE "^cts: " $(TOP_BUILD)/reports/cts_clock.txt $(TOP_BUILD)/reports/cts_timing.txt

$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/.cts.sum
	$(TOP_OPENROAD) flow/scripts/top_cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_cts.log

# Global route and repair on its parasitics
top-grt: $(TOP_BUILD)/8_grt.odb
	@grep -hE "^grt: " $(TOP_BUILD)/reports/grt_clock.txt $(TOP_BUILD)/reports/grt_timing.txt

$(TOP_BUILD)/8_grt.odb: $(TOP_BUILD)/.grt.sum
	$(TOP_OPENROAD) flow/scripts/top_grt.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_grt.log

# Detailed route and antenna repair
top-route: $(TOP_BUILD)/9_route.odb
	@grep -h "^route: " $(TOP_BUILD)/logs/9_route.log

$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/.route.sum
	$(TOP_OPENROAD) flow/scripts/top_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/9_route.log

# Repair on extracted parasitics and an incremental route
top-eco: $(TOP_BUILD)/9_eco.odb
	@grep -hE "^eco(_before|_after[0-9]*)?: " $(TOP_BUILD)/logs/9_eco.log

# One round a session (see the script), up to the round that writes
# eco.end. A stopped round leaves no 9_eco.odb, so the stage runs again.
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/.eco.sum
	@rm -f $@ $(TOP_BUILD)/eco.end $(TOP_BUILD)/logs/9_eco.log
	@set -o pipefail; round=1; while [ ! -f $(TOP_BUILD)/eco.end ]; do \
		if [ $$round -gt 4 ]; then echo "eco: no round wrote eco.end"; rm -f $@; exit 1; fi; \
		echo "eco: session for round $$round"; \
		( export ECO_ROUND=$$round; $(TOP_OPENROAD) flow/scripts/top_eco.tcl ) 2>&1 | tee -a $(TOP_BUILD)/logs/9_eco.log \
			|| { rm -f $@; exit 1; }; \
		round=$$((round + 1)); \
	done

# Flavour swaps for what the ECO leaves over the slew limit, then for hold
top-vt: $(TOP_BUILD)/9_vt.odb
	@grep -hE "^vt(_before|_after)?: " $(TOP_BUILD)/logs/9_vt.log

$(TOP_BUILD)/9_eco.spef: $(TOP_BUILD)/9_eco.odb

$(TOP_BUILD)/9_vt.odb: $(TOP_BUILD)/.vt.sum
	set -o pipefail; mkdir -p $(TOP_BUILD)/logs; rm -f $(TOP_BUILD)/9_vt_slew.odb; \
	( export QT_QPA_PLATFORM=offscreen && \
	  VT_PHASE=slew openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/top_vt.tcl && \
	  VT_PHASE=hold openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/top_vt.tcl ) \
	  2>&1 | tee $(TOP_BUILD)/logs/9_vt.log

# Fill, final database, netlist, extraction and timing
TOP_FINAL := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef
top-final: $(TOP_FINAL)
	@grep -hE "^final: " $(TOP_BUILD)/reports/final_clock.txt $(TOP_BUILD)/reports/final_timing.txt

$(TOP_FINAL) &: $(TOP_BUILD)/.final.sum
	$(TOP_OPENROAD) flow/scripts/top_final.tcl 2>&1 | tee $(TOP_BUILD)/logs/final.log

# Stream with the slice's layout in each of its eight places. The .lyt names
# its LEFs relative to the DEF's folder. The platform has no layout of the
# slice's SRAM, which stays an empty cell inside the slice's own stream.
TOP_GDS_LEFS := $(TOP_LEFS) $(abspath $(SLICE_LEF))
TOP_GDS_CELLS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(SLICE_GDS))
PYTHON_EXE ?= python3

top-gds: $(TOP_BUILD)/final.gds
	@grep -h "^gds: " $(TOP_BUILD)/logs/gds.log

$(SLICE_GDS):
	@echo "top-gds: no slice layout at $@; run make slice-gds first" >&2; exit 1

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/.gds.sum
	set -o pipefail; ( $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(TOP_BUILD)/final.lyt \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD) && \
	  GDS_ALLOW_EMPTY="fakeram_256x128" klayout -zz -rd design_name=lamar_sf \
	    -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_GDS_CELLS)" \
	    -rd seal_file="" -rd out_file=$(TOP_BUILD)/final_unchecked.gds \
	    -rd tech_file=$(TOP_BUILD)/final.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  $(PYTHON_EXE) flow/scripts/top_gds_check.py $(TOP_BUILD)/final_unchecked.gds $(TOP_BUILD)/final.def \
	    lamar_sf lamar_sf_slice ) 2>&1 | tee $(TOP_BUILD)/logs/gds.log
	mv $(TOP_BUILD)/final_unchecked.gds $@
