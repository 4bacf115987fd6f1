# Hand-off views of both levels, taken from each level's final database
# into VIEWS_DIR, and their read-back checks

VIEWS_DIR ?= build/views
VIEWS_SLICE := $(VIEWS_DIR)/lamar_sf_slice
VIEWS_TOP := $(VIEWS_DIR)/lamar_sf
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_GOALS := views views-slice views-top views-top-layout views-top-timing views-check views-check-rejects

.PHONY: $(VIEWS_GOALS)

# The top's final stages are built on the routed slice's views, and top-gds
# would start again from its clock tree on any other, so a run without
# SLICE_ABSTRACT starts over with those views.
ifeq ($(origin SLICE_ABSTRACT),file)
$(VIEWS_GOALS):
	@$(MAKE) --no-print-directory $@ SLICE_ABSTRACT=$(SLICE_DIR)/abstract_final
else

# The flow's own folders are brought up to date first. Other databases,
# named on the command line, are taken as they are.
ifeq ($(SLICE_DIR),build/lamar_sf_slice)
VIEWS_SLICE_FLOW := slice-gds slice-abstract-final
endif
ifeq ($(TOP_BUILD),build/lamar_sf)
VIEWS_TOP_FLOW := top-gds
endif

# Runs one group of views when the hash of its inputs differs from the one
# recorded by its last good run. Arguments: name, command, inputs, outputs.
define views_stage
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_STAMPS) $(VIEWS_SLICE) $(VIEWS_TOP)
	@set -o pipefail; hash=$$(sha256sum $(3) | sha256sum | cut -c1-64) || exit 1; \
	stamp=$(VIEWS_STAMPS)/$(1).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(4) >/dev/null 2>&1; then \
		echo "views $(1): up to date"; \
	else \
		rm -f $$stamp; \
		echo "views $(1): running, log in $(VIEWS_DIR)/logs/$(1).log"; \
		if ( $(2) ) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
			echo $$hash > $$stamp; \
		else \
			tail -n 30 $(VIEWS_DIR)/logs/$(1).log; echo "views $(1): FAILED"; exit 1; \
		fi; \
	fi
endef

VIEWS_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

views: views-slice views-top views-check

views-top: views-top-layout views-top-timing

# Slice: layout, abstract and Liberty as slice-abstract-final wrote them,
# netlists, parasitics and constraints
views-slice: $(VIEWS_SLICE_FLOW)
	$(call views_stage,slice_gds,\
		cp $(SLICE_DIR)/final.gds $(VIEWS_SLICE)/lamar_sf_slice.gds,\
		$(SLICE_DIR)/final.gds,\
		$(VIEWS_SLICE)/lamar_sf_slice.gds)
	$(call views_stage,slice_abstract,\
		cp $(SLICE_ABSTRACT)/lamar_sf_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(SLICE_ABSTRACT)/lamar_sf_slice_$(corner).lib) \
			$(VIEWS_SLICE)/,\
		$(SLICE_ABSTRACT)/lamar_sf_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(SLICE_ABSTRACT)/lamar_sf_slice_$(corner).lib),\
		$(VIEWS_SLICE)/lamar_sf_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/lamar_sf_slice_$(corner).lib))
	$(call views_stage,slice_netlist,\
		VIEWS_ODB=$(SLICE_DIR)/final.odb VIEWS_NETLIST=$(VIEWS_SLICE)/lamar_sf_slice.v \
		VIEWS_POWERED_NETLIST=$(VIEWS_SLICE)/lamar_sf_slice.pg.v $(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl,\
		$(SLICE_DIR)/final.odb flow/scripts/views_netlist.tcl,\
		$(VIEWS_SLICE)/lamar_sf_slice.v $(VIEWS_SLICE)/lamar_sf_slice.pg.v)
# ASAP7 has one set of extraction rules, so the three corners' SPEFs are the same file.
	$(call views_stage,slice_spef,\
		$(foreach corner,$(VIEWS_CORNERS),cp $(SLICE_DIR)/final.spef $(VIEWS_SLICE)/lamar_sf_slice_$(corner).spef &&) true,\
		$(SLICE_DIR)/final.spef,\
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/lamar_sf_slice_$(corner).spef))
	$(call views_stage,slice_sdc,\
		$(foreach mode,$(VIEWS_MODES),VIEWS_FLOW_VARS=$(SLICE_DIR)/flow_vars.tcl VIEWS_ODB=$(SLICE_DIR)/final.odb \
			VIEWS_SPEF=$(SLICE_DIR)/final.spef VIEWS_SDC=flow/sdc/lamar_sf_slice.$(mode).sdc \
			VIEWS_OUT=$(VIEWS_SLICE)/lamar_sf_slice.$(mode).sdc $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl &&) true,\
		$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_DIR)/flow_vars.tcl flow/scripts/views_sdc.tcl \
			$(foreach mode,$(VIEWS_MODES),flow/sdc/lamar_sf_slice.$(mode).sdc),\
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_SLICE)/lamar_sf_slice.$(mode).sdc))

# Top: the merged layout, then netlists, parasitics and constraints, timed
# with the slice's Liberty at SS
views-top-layout: $(VIEWS_TOP_FLOW)
	$(call views_stage,top_gds,\
		cp $(TOP_BUILD)/final.gds $(VIEWS_TOP)/lamar_sf.gds,\
		$(TOP_BUILD)/final.gds,\
		$(VIEWS_TOP)/lamar_sf.gds)

views-top-timing: $(VIEWS_TOP_FLOW)
	$(call views_stage,top_netlist,\
		VIEWS_ODB=$(TOP_BUILD)/final.odb VIEWS_NETLIST=$(VIEWS_TOP)/lamar_sf.v \
		VIEWS_POWERED_NETLIST=$(VIEWS_TOP)/lamar_sf.pg.v $(VIEWS_OPENROAD) flow/scripts/views_netlist.tcl,\
		$(TOP_BUILD)/final.odb flow/scripts/views_netlist.tcl,\
		$(VIEWS_TOP)/lamar_sf.v $(VIEWS_TOP)/lamar_sf.pg.v)
# One set of extraction rules, as for the slice: the three SPEFs are equal.
	$(call views_stage,top_spef,\
		$(foreach corner,$(VIEWS_CORNERS),cp $(TOP_BUILD)/final.spef $(VIEWS_TOP)/lamar_sf_$(corner).spef &&) true,\
		$(TOP_BUILD)/final.spef,\
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/lamar_sf_$(corner).spef))
	$(call views_stage,top_sdc,\
		$(foreach mode,$(VIEWS_MODES),VIEWS_LIBS="$(TOP_LIBS) $(SLICE_ABSTRACT)/lamar_sf_slice_ss.lib" \
			VIEWS_ODB=$(TOP_BUILD)/final.odb VIEWS_SPEF=$(TOP_BUILD)/final.spef \
			VIEWS_SDC=flow/sdc/lamar_sf.$(mode).sdc VIEWS_OUT=$(VIEWS_TOP)/lamar_sf.$(mode).sdc \
			$(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl &&) true,\
		$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(SLICE_ABSTRACT)/lamar_sf_slice_ss.lib \
			flow/scripts/views_sdc.tcl $(foreach mode,$(VIEWS_MODES),flow/sdc/lamar_sf.$(mode).sdc),\
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/lamar_sf.$(mode).sdc))

# Read-back of the slice's abstract against its DEF, and of its Liberty at
# SS against the extracted netlist in OpenSTA
VIEWS_CHECK := python3 flow/scripts/views_check.py
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_LEF_CHECK = $(VIEWS_CHECK) lef $(1) $(SLICE_DIR)/final.def --supply VDD POWER M5 --supply VSS GROUND M5
VIEWS_LIBERTY_CHECK = FLOW_HOME=$(FLOW_HOME) $(VIEWS_CHECK) liberty $(1) --netlist $(VIEWS_SLICE)/lamar_sf_slice.v \
	--spef $(VIEWS_SLICE)/lamar_sf_slice_ss.spef --sdc $(SLICE_SDC) --flow-vars $(SLICE_DIR)/flow_vars.tcl \
	--threads $(THREADS) --work $(2)

views-check: views-slice
	$(call VIEWS_LEF_CHECK,$(VIEWS_SLICE)/lamar_sf_slice.lef)
	$(call VIEWS_LIBERTY_CHECK,$(VIEWS_SLICE)/lamar_sf_slice_ss.lib,$(VIEWS_CHECK_DIR))

# Each check once on a copy with one fault, where it must fail with status 1
VIEWS_REJECTS := $(VIEWS_DIR)/rejects
define views_reject
	@status=0; $(1) > $(VIEWS_REJECTS)/$(2).log 2>&1 || status=$$?; \
	grep -h "^views" $(VIEWS_REJECTS)/$(2).log | tail -n 3; \
	if [ $$status -eq 1 ]; then echo "the views check rejected $(3)"; \
	else echo "the views check returned $$status on $(3), expected 1"; exit 1; fi
endef

views-check-rejects: views-slice
	@mkdir -p $(VIEWS_REJECTS)
	sed '/^  PIN clk$$/,/^  END clk$$/d' $(VIEWS_SLICE)/lamar_sf_slice.lef > $(VIEWS_REJECTS)/no_clk.lef
	! cmp -s $(VIEWS_SLICE)/lamar_sf_slice.lef $(VIEWS_REJECTS)/no_clk.lef
	$(call views_reject,$(call VIEWS_LEF_CHECK,$(VIEWS_REJECTS)/no_clk.lef),no_clk,the LEF without clk)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(VIEWS_SLICE)/lamar_sf_slice.lef > $(VIEWS_REJECTS)/no_vdd.lef
	! cmp -s $(VIEWS_SLICE)/lamar_sf_slice.lef $(VIEWS_REJECTS)/no_vdd.lef
	$(call views_reject,$(call VIEWS_LEF_CHECK,$(VIEWS_REJECTS)/no_vdd.lef),no_vdd,the LEF without VDD)
	sed '/^    pin("spn_rst_n") {$$/,/^    }$$/d' $(VIEWS_SLICE)/lamar_sf_slice_ss.lib > $(VIEWS_REJECTS)/no_rst.lib
	! cmp -s $(VIEWS_SLICE)/lamar_sf_slice_ss.lib $(VIEWS_REJECTS)/no_rst.lib
	$(call views_reject,$(call VIEWS_LIBERTY_CHECK,$(VIEWS_REJECTS)/no_rst.lib,$(VIEWS_REJECTS)/no_rst),no_rst,the Liberty without spn_rst_n)
	head -c -2000 $(VIEWS_SLICE)/lamar_sf_slice_ss.lib > $(VIEWS_REJECTS)/cut.lib
	$(call views_reject,$(call VIEWS_LIBERTY_CHECK,$(VIEWS_REJECTS)/cut.lib,$(VIEWS_REJECTS)/cut),cut,the Liberty cut short)
	perl -0pe 's/(pin\("spn_rst_n"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 50)/se' \
		$(VIEWS_SLICE)/lamar_sf_slice_ss.lib > $(VIEWS_REJECTS)/late_rst.lib
	! cmp -s $(VIEWS_SLICE)/lamar_sf_slice_ss.lib $(VIEWS_REJECTS)/late_rst.lib
	$(call views_reject,$(call VIEWS_LIBERTY_CHECK,$(VIEWS_REJECTS)/late_rst.lib,$(VIEWS_REJECTS)/late_rst),late_rst,the Liberty with 50 ps more setup on spn_rst_n)
# 15 ps lies just past the bound: the written model differs from the
# netlist by 3.5 ps at this input (release run r5's slice).
	perl -0pe 's/(pin\("spn_prb_valid"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)/$$1 . ($$2 + 15)/se' \
		$(VIEWS_SLICE)/lamar_sf_slice_ss.lib > $(VIEWS_REJECTS)/late_prb.lib
	! cmp -s $(VIEWS_SLICE)/lamar_sf_slice_ss.lib $(VIEWS_REJECTS)/late_prb.lib
	$(call views_reject,$(call VIEWS_LIBERTY_CHECK,$(VIEWS_REJECTS)/late_prb.lib,$(VIEWS_REJECTS)/late_prb),late_prb,the Liberty with 15 ps more setup on spn_prb_valid)

endif
