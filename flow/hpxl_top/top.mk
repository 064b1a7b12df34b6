HPXL_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HPXL_TOP_ROOT := $(abspath $(HPXL_TOP_FLOW)/../..)
HPXL_TOP_WORK ?= $(HPXL_TOP_ROOT)/build/hpxl_top
HPXL_TOP_RESULTS := $(HPXL_TOP_WORK)/results/asap7/hpxl_top/base
HPXL_TOP_STAMPS := $(HPXL_TOP_RESULTS)/stamps

# inputs
HPXL_TOP_RTL ?= $(HPXL_TOP_ROOT)/rtl/hpxl_pkg.sv \
  $(filter-out $(addprefix $(HPXL_TOP_ROOT)/rtl/,hpxl_pkg.sv hpxl_part.sv part_%.sv hpxl_rf_%.sv), \
    $(sort $(wildcard $(HPXL_TOP_ROOT)/rtl/*.sv)))
HPXL_TOP_SDC ?= $(HPXL_TOP_ROOT)/constraints/hpxl_top.func.sdc
HPXL_TOP_PART_VIEWS ?= $(HPXL_TOP_ROOT)/build/hpxl_part/views
HPXL_TOP_PART_LEF ?= $(HPXL_TOP_PART_VIEWS)/hpxl_part.lef
HPXL_TOP_PART_SLOW_LIB ?= $(wildcard $(HPXL_TOP_PART_VIEWS)/hpxl_part_slow.lib)
HPXL_TOP_PART_FAST_LIB ?= $(wildcard $(HPXL_TOP_PART_VIEWS)/hpxl_part_fast.lib)
HPXL_TOP_PART_GDS ?= $(HPXL_TOP_ROOT)/build/hpxl_part/results/asap7/hpxl_part/base/6_final.gds
HPXL_TOP_PORTS := $(HPXL_TOP_WORK)/hpxl_part_ports.sv

# From the clock tree on, the top reads copies of the partition views in which
# a placed partition's clk pin has the load of its clock tree root.
HPXL_TOP_PART_CLOCK_ROOT ?= BUFx12_ASAP7_75t_L
HPXL_TOP_CLOCK_VIEWS := $(HPXL_TOP_WORK)/clock_views
HPXL_TOP_CELL_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HPXL_TOP_CLOCKED := PART_SLOW_LIB=$(HPXL_TOP_CLOCK_VIEWS)/hpxl_part_slow.lib \
  PART_FAST_LIB=$(HPXL_TOP_CLOCK_VIEWS)/hpxl_part_fast.lib
HPXL_TOP_CORES ?= 12

# DFFHQx4 has no scan twin, and synthesis maps to LVT alone, so that RVT and
# SLVT come only from recovery and repair. The platform sets DONT_USE_CELLS
# after the design's config.mk, so the lists go on the command line.
HPXL_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
HPXL_TOP_SYNTH_DONT_USE := $(HPXL_TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

HPXL_TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(HPXL_TOP_FLOW)/config.mk WORK_HOME=$(HPXL_TOP_WORK) \
  NUM_CORES=$(HPXL_TOP_CORES) VERILOG_FILES="$(HPXL_TOP_RTL) $(HPXL_TOP_PORTS)" \
  SDC_FILE=$(HPXL_TOP_SDC) PART_LEF=$(HPXL_TOP_PART_LEF) \
  PART_SLOW_LIB=$(HPXL_TOP_PART_SLOW_LIB) PART_FAST_LIB=$(HPXL_TOP_PART_FAST_LIB) \
  PART_GDS=$(HPXL_TOP_PART_GDS)

# A stage's key hashes the key of the stage before it, the settings in its
# sections of config.mk and the contents of its input files. Its stamp is
# named by the key, so a stage runs again exactly when the content of an input
# changes, and the stages after it follow because their keys contain its key.
HPXL_TOP_SECTIONS := common:corners:routing layers:synthesis:floorplan
HPXL_TOP_SECTIONS := $(HPXL_TOP_SECTIONS):power grid:global placement:resizing:detailed placement
HPXL_TOP_SECTIONS := $(HPXL_TOP_SECTIONS):clock tree:routing:slew eco:final report
hpxl_top_key = $(shell { echo '$(1) $(4)'; \
  awk -v all='$(HPXL_TOP_SECTIONS)' -v wanted='$(2)' \
    'BEGIN { current = "common" } \
     /^\# / && index(":" all ":", ":" substr($$0, 3) ":") { current = substr($$0, 3) } \
     NF && !/^\#/ && index(":" wanted ":", ":" current ":")' $(HPXL_TOP_FLOW)/config.mk; \
  cat $(wildcard $(3)) /dev/null; } | sha1sum | cut -c1-16)

HPXL_TOP_KEY_netlist := $(call hpxl_top_key,,common:corners:routing layers:synthesis, \
  $(HPXL_TOP_RTL) $(HPXL_TOP_SDC) $(HPXL_TOP_PART_LEF) $(HPXL_TOP_PART_SLOW_LIB) \
  $(HPXL_TOP_PART_FAST_LIB) $(HPXL_TOP_FLOW)/part_ports.tcl,$(HPXL_TOP_SYNTH_DONT_USE))
HPXL_TOP_KEY_synth := $(call hpxl_top_key,$(HPXL_TOP_KEY_netlist),,,$(HPXL_TOP_DONT_USE))
HPXL_TOP_KEY_floorplan := $(call hpxl_top_key,$(HPXL_TOP_KEY_synth),floorplan, \
  $(addprefix $(HPXL_TOP_FLOW)/,die.tcl floorplan.tcl pins.tcl scan_swap.tcl) \
  $(addprefix $(HPXL_TOP_ROOT)/,flow/common/checks.tcl scripts/scan.tcl))
HPXL_TOP_KEY_pdn := $(call hpxl_top_key,$(HPXL_TOP_KEY_floorplan),power grid, \
  $(addprefix $(HPXL_TOP_FLOW)/,pdn.tcl pdn_open.tcl) \
  $(HPXL_TOP_ROOT)/flow/common/checks.tcl)
HPXL_TOP_KEY_global_place := $(call hpxl_top_key,$(HPXL_TOP_KEY_pdn),global placement, \
  $(addprefix $(HPXL_TOP_FLOW)/,spine.tcl scan_stitch.tcl) \
  $(addprefix $(HPXL_TOP_ROOT)/,flow/common/checks.tcl scripts/scan.tcl))
HPXL_TOP_KEY_resize := $(call hpxl_top_key,$(HPXL_TOP_KEY_global_place),resizing,)
HPXL_TOP_KEY_place := $(call hpxl_top_key,$(HPXL_TOP_KEY_resize),detailed placement,)
HPXL_TOP_KEY_cts := $(call hpxl_top_key,$(HPXL_TOP_KEY_place),clock tree, \
  $(addprefix $(HPXL_TOP_FLOW)/,htree.tcl taps.tcl cts_post.tcl gated_leaves.tcl clock_view.py) \
  $(addprefix $(HPXL_TOP_ROOT)/scripts/,htree_report.tcl clock_corner.tcl annotation.tcl) \
  $(HPXL_TOP_ROOT)/flow/common/checks.tcl,$(HPXL_TOP_PART_CLOCK_ROOT))
HPXL_TOP_KEY_route := $(call hpxl_top_key,$(HPXL_TOP_KEY_cts),routing, \
  $(addprefix $(HPXL_TOP_FLOW)/,route_pre.tcl grt_resize.tcl) \
  $(HPXL_TOP_ROOT)/flow/common/view_limits.tcl)
HPXL_TOP_KEY_eco := $(call hpxl_top_key,$(HPXL_TOP_KEY_route),slew eco, \
  $(addprefix $(HPXL_TOP_ROOT)/flow/common/,eco_resize.tcl eco_parasitics.tcl view_limits.tcl eco_route.tcl net_names.tcl))
HPXL_TOP_KEY_report := $(call hpxl_top_key,$(HPXL_TOP_KEY_eco),final report, \
  $(addprefix $(HPXL_TOP_FLOW)/,final_pre.tcl taps.tcl eco_swap.tcl eco_slew_guard.tcl eco_taps.tcl eco_hold_flops.tcl \
    eco_slew.tcl final_post.tcl) \
  $(addprefix $(HPXL_TOP_ROOT)/flow/common/,eco_swap.tcl eco_parasitics.tcl eco_apply.tcl net_names.tcl))
HPXL_TOP_KEY_gds := $(call hpxl_top_key,$(HPXL_TOP_KEY_report),,$(HPXL_TOP_PART_GDS),$(HPXL_TOP_PART_GDS))

# synthesis against a port view of the partition abstract
$(HPXL_TOP_STAMPS)/netlist.$(HPXL_TOP_KEY_netlist):
	test -f "$(HPXL_TOP_PART_LEF)" || { echo "hpxl_top: no abstract $(HPXL_TOP_PART_LEF)"; exit 1; }
	test -f "$(HPXL_TOP_SDC)" || { echo "hpxl_top: no constraints $(HPXL_TOP_SDC)"; exit 1; }
	rm -f $(HPXL_TOP_STAMPS)/netlist.*
	mkdir -p $(HPXL_TOP_WORK)
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef PART_LEF=$(HPXL_TOP_PART_LEF) \
	  PORTS_FILE=$(HPXL_TOP_PORTS) openroad -no_init -no_splash -exit $(HPXL_TOP_FLOW)/part_ports.tcl
	$(HPXL_TOP_ORFS) DONT_USE_CELLS="$(HPXL_TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	mkdir -p $(HPXL_TOP_STAMPS)
	touch $@

# $(1) stage, $(2) stage before it, $(3) ORFS steps, $(4) further files it
# needs, $(5) further settings
define hpxl_top_stage
$(HPXL_TOP_STAMPS)/$(1).$(HPXL_TOP_KEY_$(1)): | $(HPXL_TOP_STAMPS)/$(2).$(HPXL_TOP_KEY_$(2)) $(4)
	rm -f $(HPXL_TOP_STAMPS)/$(1).*
	$(HPXL_TOP_ORFS) DONT_USE_CELLS="$(HPXL_TOP_DONT_USE)" $(5) $(3)
	touch $$@
endef

$(HPXL_TOP_CLOCK_VIEWS)/hpxl_part_%.lib: $(HPXL_TOP_PART_VIEWS)/hpxl_part_%.lib $(HPXL_TOP_FLOW)/clock_view.py
	mkdir -p $(@D)
	python3 $(HPXL_TOP_FLOW)/clock_view.py $< \
	  $(wildcard $(HPXL_TOP_CELL_LIBS)/*INVBUF_*_$(if $(filter slow,$*),SS,FF)_nldm_*) \
	  $(HPXL_TOP_PART_CLOCK_ROOT) $@

$(eval $(call hpxl_top_stage,synth,netlist,do-1_synth))
$(eval $(call hpxl_top_stage,floorplan,synth, \
  do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell))
$(eval $(call hpxl_top_stage,pdn,floorplan,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call hpxl_top_stage,global_place,pdn, \
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call hpxl_top_stage,resize,global_place,do-3_4_place_resized))
$(eval $(call hpxl_top_stage,place,resize,do-3_5_place_dp do-3_place do-3_place.sdc))
HPXL_TOP_CLOCK_FILES := $(addprefix $(HPXL_TOP_CLOCK_VIEWS)/hpxl_part_,slow.lib fast.lib)
$(eval $(call hpxl_top_stage,cts,place,do-4_1_cts do-4_cts,$(HPXL_TOP_CLOCK_FILES),$(HPXL_TOP_CLOCKED)))
$(eval $(call hpxl_top_stage,route,cts, \
  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(HPXL_TOP_CLOCK_FILES),$(HPXL_TOP_CLOCKED)))

# Slew check on the routed wires. The routing stage has sized drivers on its
# global routes (grt_resize.tcl), so that the routed wires normally leave
# nothing here, and the routing stage's 5_route.odb stands. Otherwise
# eco_resize.tcl chooses driver sizes and net splits on extracted parasitics,
# and eco_route.tcl applies them to the routed database, routes it again and
# writes it as 5_route.odb. Both read 5_3_fillcell.odb, so the stage can run
# again without routing again.
$(HPXL_TOP_STAMPS)/eco.$(HPXL_TOP_KEY_eco): | $(HPXL_TOP_STAMPS)/route.$(HPXL_TOP_KEY_route) $(HPXL_TOP_CLOCK_FILES)
	rm -f $(HPXL_TOP_STAMPS)/eco.*
	$(HPXL_TOP_ORFS) DONT_USE_CELLS="$(HPXL_TOP_DONT_USE)" $(HPXL_TOP_CLOCKED) \
	  RUN_SCRIPT=$(HPXL_TOP_ROOT)/flow/common/eco_resize.tcl RUN_LOG_NAME_STEM=5_4_eco_resize run
	if grep -q -e '^replace_cell' -e '^split_net' $(HPXL_TOP_RESULTS)/5_eco_resize.tcl || \
	  test -s $(HPXL_TOP_WORK)/reports/asap7/hpxl_top/base/5_route_drc.rpt; then \
	  $(HPXL_TOP_ORFS) DONT_USE_CELLS="$(HPXL_TOP_DONT_USE)" $(HPXL_TOP_CLOCKED) \
	    RUN_SCRIPT=$(HPXL_TOP_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run; \
	else \
	  echo "hpxl_top: no driver to resize, no net to split and no marker, so the routed database stands"; \
	fi
	touch $@

HPXL_TOP_ECO := RUN_SCRIPT=$(HPXL_TOP_FLOW)/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap
$(eval $(call hpxl_top_stage,report,eco, \
  do-6_1_fill do-6_1_fill.sdc run do-6_final.sdc do-6_report,$(HPXL_TOP_CLOCK_FILES),$(HPXL_TOP_CLOCKED) $(HPXL_TOP_ECO)))

# GDS, merged with the partition's own, in which the register files are
# abstracts without layout as in the partition's merge
$(HPXL_TOP_STAMPS)/gds.$(HPXL_TOP_KEY_gds): | $(HPXL_TOP_STAMPS)/report.$(HPXL_TOP_KEY_report)
	test -f "$(HPXL_TOP_PART_GDS)" || { echo "hpxl_top: no partition GDS $(HPXL_TOP_PART_GDS)"; exit 1; }
	rm -f $(HPXL_TOP_STAMPS)/gds.*
	$(HPXL_TOP_ORFS) DONT_USE_CELLS="$(HPXL_TOP_DONT_USE)" $(HPXL_TOP_CLOCKED) GDS_ALLOW_EMPTY='fake.*' do-gds
	touch $@

.PHONY: hpxl_top-synth hpxl_top-floorplan hpxl_top-pdn hpxl_top-global-place
.PHONY: hpxl_top-resize hpxl_top-place hpxl_top-cts hpxl_top-route hpxl_top-eco hpxl_top-report
.PHONY: hpxl_top-finish hpxl_top-clean
hpxl_top-synth: $(HPXL_TOP_STAMPS)/synth.$(HPXL_TOP_KEY_synth)
hpxl_top-floorplan: $(HPXL_TOP_STAMPS)/floorplan.$(HPXL_TOP_KEY_floorplan)
hpxl_top-pdn: $(HPXL_TOP_STAMPS)/pdn.$(HPXL_TOP_KEY_pdn)
hpxl_top-global-place: $(HPXL_TOP_STAMPS)/global_place.$(HPXL_TOP_KEY_global_place)
hpxl_top-resize: $(HPXL_TOP_STAMPS)/resize.$(HPXL_TOP_KEY_resize)
hpxl_top-place: $(HPXL_TOP_STAMPS)/place.$(HPXL_TOP_KEY_place)
hpxl_top-cts: $(HPXL_TOP_STAMPS)/cts.$(HPXL_TOP_KEY_cts)
hpxl_top-route: $(HPXL_TOP_STAMPS)/route.$(HPXL_TOP_KEY_route)
hpxl_top-eco: $(HPXL_TOP_STAMPS)/eco.$(HPXL_TOP_KEY_eco)
hpxl_top-report: $(HPXL_TOP_STAMPS)/report.$(HPXL_TOP_KEY_report)
hpxl_top-finish: $(HPXL_TOP_STAMPS)/gds.$(HPXL_TOP_KEY_gds)

hpxl_top-clean:
	rm -rf $(HPXL_TOP_WORK)

# Feed points of the top's drop analysis, from the routed database: the
# package's bumps at a 50 um pitch, VDD and VSS alternating, 16 um pads.
HPXL_TOP_BUMP_PITCH ?= 50
HPXL_TOP_BUMP_PAD ?= 16
.PHONY: hpxl_top-bumps
hpxl_top-bumps: hpxl_top-finish
	BUMP_PITCH=$(HPXL_TOP_BUMP_PITCH) BUMP_PAD=$(HPXL_TOP_BUMP_PAD) HPXL_ODB=$(HPXL_TOP_RESULTS)/6_final.odb \
	  BUMPS_TOML=$(HPXL_TOP_ROOT)/signoff/hpxl_top.bumps.toml openroad -exit -no_splash $(HPXL_TOP_ROOT)/scripts/bumps.tcl
