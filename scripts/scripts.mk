HPXL_SCRIPTS_OUT ?= build/scripts
HPXL_SIGNOFF_OUT ?= build/signoff
HPXL_SCRIPTS_THREADS ?= 2

# cell and register file views of one corner, as the flow reads them
HPXL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
hpxl_libs = $(foreach vt,R L SL,$(addprefix $(HPXL_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
  $(addprefix $(HPXL_LIB_DIR)/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeregfile_32x46.lib)
HPXL_LIBS_slow = $(call hpxl_libs,SS)
HPXL_LIBS_fast = $(call hpxl_libs,FF)
HPXL_PART_VIEW_slow = $(HPXL_TOP_PART_SLOW_LIB)
HPXL_PART_VIEW_fast = $(HPXL_TOP_PART_FAST_LIB)

# final databases, netlists and parasitics of each level
# Sign-off's own layout and extraction are taken where a sign-off run has left
# them, and the flow's final results otherwise. The two are not mixed, because
# sign-off renames the nets whose slashes the tree builder escaped.
HPXL_FLOW_RESULTS_hpxl_part = $(HPXL_PART_RESULTS)
HPXL_FLOW_RESULTS_hpxl_top = $(HPXL_TOP_RESULTS)
hpxl_signed = $(wildcard $(HPXL_SIGNOFF_OUT)/$(1)/layout/final.odb)
hpxl_final = $(if $(call hpxl_signed,$(1)),$(HPXL_SIGNOFF_OUT)/$(1)/$(2),$(HPXL_FLOW_RESULTS_$(1))/$(3))
HPXL_FINAL_ODB_hpxl_part ?= $(call hpxl_final,hpxl_part,layout/final.odb,6_final.odb)
HPXL_FINAL_ODB_hpxl_top ?= $(call hpxl_final,hpxl_top,layout/final.odb,6_final.odb)
HPXL_FINAL_NETLIST_hpxl_part ?= $(call hpxl_final,hpxl_part,layout/final.v,6_final.v)
HPXL_FINAL_NETLIST_hpxl_top ?= $(call hpxl_final,hpxl_top,layout/final.v,6_final.v)
HPXL_FINAL_SPEF_hpxl_part_slow ?= $(call hpxl_final,hpxl_part,parasitics/SS.spef,6_final.spef)
HPXL_FINAL_SPEF_hpxl_part_fast ?= $(call hpxl_final,hpxl_part,parasitics/FF.spef,6_final.spef)
HPXL_FINAL_SPEF_hpxl_top_slow ?= $(call hpxl_final,hpxl_top,parasitics/SS.spef,6_final.spef)
HPXL_FINAL_SPEF_hpxl_top_fast ?= $(call hpxl_final,hpxl_top,parasitics/FF.spef,6_final.spef)
HPXL_FINAL_SDC_hpxl_top ?= $(HPXL_TOP_RESULTS)/6_final.sdc

HPXL_CORNERS = slow fast
HPXL_FLAT_TARGETS = $(foreach mode,func shift,$(addprefix flat-timing-$(mode)-,$(HPXL_CORNERS)))
HPXL_PART_CLOCK_TARGETS = $(addprefix clock-report-hpxl_part-,$(HPXL_CORNERS))
HPXL_TOP_CLOCK_TARGETS = $(addprefix clock-report-hpxl_top-,$(HPXL_CORNERS))
HPXL_SHARE_TARGETS = cell-share-hpxl_part cell-share-hpxl_top
HPXL_BUDGET_TARGETS = $(addprefix budgets-,$(HPXL_CORNERS))

.PHONY: target-checks target-faults flat-timing clock-report cell-share
.PHONY: flat-timing-fault clock-report-fault cell-share-fault
.PHONY: $(HPXL_FLAT_TARGETS) $(HPXL_PART_CLOCK_TARGETS) $(HPXL_TOP_CLOCK_TARGETS) $(HPXL_SHARE_TARGETS)
.PHONY: budgets budgets-fault $(HPXL_BUDGET_TARGETS)

# targets that sign-off does not measure, each run with its log
target-checks: flat-timing clock-report cell-share htree-report worst-paths

target-faults: flat-timing-fault clock-report-fault cell-share-fault budgets-fault htree-report-fault views-fault

# flat timing of both levels, one mode and corner per session, setup and
# hold at both corners
flat-timing: $(HPXL_FLAT_TARGETS)

# clock gates
# The kit's clock gates pass the rising clock edge only in a timing group
# that OpenSTA turns off once SE is held, so in the shift mode every gated
# register would lose its clock. Flat timing reads sequential views without
# the gates' 'when' condition, since a gate passes the clock whenever SE is 1.
hpxl_flat_libs = $(foreach lib,$(HPXL_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(HPXL_SCRIPTS_OUT)/flat_libs/$(notdir $(lib)),$(lib)))
HPXL_FLAT_GATE_VIEWS = $(filter $(HPXL_SCRIPTS_OUT)/flat_libs/%,$(call hpxl_flat_libs,slow) $(call hpxl_flat_libs,fast))

$(HPXL_SCRIPTS_OUT)/flat_libs/%.lib: $(HPXL_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@

# corner and mode, with the partition's own slews at its input cells
HPXL_PART_INPUT_SLEWS = $(HPXL_SCRIPTS_OUT)/part_input_slews_slow.txt
hpxl_flat_timing = HPXL_LIBS="$(call hpxl_flat_libs,$(1))" HPXL_MODE=$(2) HPXL_PART_INPUT_SLEWS=$(HPXL_PART_INPUT_SLEWS) \
  sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/flat_timing.tcl

# the slew that the partition's own timing gives the cell inputs behind each
# of its data inputs at SS, to which flat timing holds the same cell inputs
.PHONY: part-input-slews
part-input-slews:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	rm -f $(HPXL_PART_INPUT_SLEWS)
	HPXL_LIBS="$(HPXL_LIBS_slow)" HPXL_PART_NETLIST=$(HPXL_FINAL_NETLIST_hpxl_part) \
	  HPXL_PART_SPEF=$(HPXL_FINAL_SPEF_hpxl_part_slow) HPXL_PART_SDC=constraints/hpxl_part.func.sdc \
	  HPXL_PART_INPUT_SLEWS=$(HPXL_PART_INPUT_SLEWS) \
	  sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/part_input_slews.tcl \
	  2>&1 | tee $(HPXL_SCRIPTS_OUT)/part_input_slews_slow.log; exit $${PIPESTATUS[0]}

# the top's shift SDC with its references resolved on the top alone
hpxl_shift_sdc = $(HPXL_SCRIPTS_OUT)/hpxl_top_shift_$(1).sdc
hpxl_write_shift_sdc = rm -f $(call hpxl_shift_sdc,$(1)); \
  test -f "$(HPXL_PART_VIEW_$(1))" || { echo "mode_sdc: no $(1) view of hpxl_part"; exit 1; }; \
  HPXL_CORNER=$(1) HPXL_LIBS="$(call hpxl_flat_libs,$(1)) $(HPXL_PART_VIEW_$(1))" HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_top) \
  HPXL_SPEF=$(HPXL_FINAL_SPEF_hpxl_top_$(1)) HPXL_SDC=constraints/hpxl_top.shift.sdc \
  HPXL_SDC_OUT=$(call hpxl_shift_sdc,$(1)) \
  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/mode_sdc.tcl \
  2>&1 | grep -v STA-1212 > $(HPXL_SCRIPTS_OUT)/mode_sdc_shift_$(1).log; exit $${PIPESTATUS[0]}

$(addprefix flat-timing-func-,$(HPXL_CORNERS)): flat-timing-func-%: $(HPXL_FLAT_GATE_VIEWS) part-input-slews
	$(call hpxl_flat_data,$*,$(HPXL_FINAL_NETLIST_hpxl_part)) $(call hpxl_flat_timing,$*,func) \
	  2>&1 | tee $(HPXL_SCRIPTS_OUT)/flat_timing_func_$*.log; exit $${PIPESTATUS[0]}

$(addprefix flat-timing-shift-,$(HPXL_CORNERS)): flat-timing-shift-%: $(HPXL_FLAT_GATE_VIEWS)
	$(call hpxl_write_shift_sdc,$*)
	$(call hpxl_flat_data,$*,$(HPXL_FINAL_NETLIST_hpxl_part)) HPXL_TOP_SDC=$(call hpxl_shift_sdc,$*) \
	  $(call hpxl_flat_timing,$*,shift) 2>&1 | tee $(HPXL_SCRIPTS_OUT)/flat_timing_shift_$*.log; exit $${PIPESTATUS[0]}

# the three worst setup and hold paths of each level alone and of both levels
# flat, in the functional mode, one corner per session and each into a text
# file of its own: setup at SS, hold at SS and FF
HPXL_WORST_LEVELS = hpxl_part hpxl_top flat
HPXL_WORST_TARGETS = $(foreach level,$(HPXL_WORST_LEVELS),$(addprefix worst-paths-$(level)-,$(HPXL_CORNERS)))
HPXL_WORST_CHECKS_slow = setup hold
HPXL_WORST_CHECKS_fast = hold
hpxl_worst_paths = HPXL_LEVEL=$(1) HPXL_MODE=func HPXL_CORNER=$(2) HPXL_CHECKS="$(HPXL_WORST_CHECKS_$(2))" \
  HPXL_WORST_PATHS=$(HPXL_SCRIPTS_OUT)/worst_paths_$(1)_func_$(2).txt
hpxl_worst_level = $(call hpxl_worst_paths,$(1),$(2)) \
  HPXL_ODB=$(HPXL_FINAL_ODB_$(1)) HPXL_SPEF=$(HPXL_FINAL_SPEF_$(1)_$(2)) HPXL_SDC=constraints/$(1).func.sdc \
  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/worst_paths.tcl \
  2>&1 | grep -v STA-1212 | tee $(HPXL_SCRIPTS_OUT)/worst_paths_$(1)_func_$(2).log; exit $${PIPESTATUS[0]}

.PHONY: worst-paths $(HPXL_WORST_TARGETS)

worst-paths: $(HPXL_WORST_TARGETS)

$(addprefix worst-paths-hpxl_part-,$(HPXL_CORNERS)): worst-paths-hpxl_part-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_LIBS="$(HPXL_LIBS_$*)" $(call hpxl_worst_level,hpxl_part,$*)

$(addprefix worst-paths-hpxl_top-,$(HPXL_CORNERS)): worst-paths-hpxl_top-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	test -f "$(HPXL_PART_VIEW_$*)" || { echo "worst_paths: no $* view of hpxl_part"; exit 1; }
	HPXL_LIBS="$(HPXL_LIBS_$*) $(HPXL_PART_VIEW_$*)" $(call hpxl_worst_level,hpxl_top,$*)

$(addprefix worst-paths-flat-,$(HPXL_CORNERS)): worst-paths-flat-%: $(HPXL_FLAT_GATE_VIEWS)
	mkdir -p $(HPXL_SCRIPTS_OUT)
	$(call hpxl_flat_data,$*,$(HPXL_FINAL_NETLIST_hpxl_part)) HPXL_LIBS="$(call hpxl_flat_libs,$*)" \
	  $(call hpxl_worst_paths,flat,$*) sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/worst_paths.tcl \
	  2>&1 | tee $(HPXL_SCRIPTS_OUT)/worst_paths_flat_func_$*.log; exit $${PIPESTATUS[0]}

# partition port budgets from flat timing, one corner per session
hpxl_flat_data = HPXL_CORNER=$(1) HPXL_LIBS="$(HPXL_LIBS_$(1))" \
  HPXL_TOP_NETLIST=$(HPXL_FINAL_NETLIST_hpxl_top) HPXL_TOP_SPEF=$(HPXL_FINAL_SPEF_hpxl_top_$(1)) \
  HPXL_TOP_SDC=$(HPXL_FINAL_SDC_hpxl_top) \
  HPXL_PART_NETLIST=$(2) HPXL_PART_SPEF=$(HPXL_FINAL_SPEF_hpxl_part_$(1))

budgets: $(HPXL_BUDGET_TARGETS)

$(HPXL_BUDGET_TARGETS): budgets-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	$(call hpxl_flat_data,$*,$(HPXL_FINAL_NETLIST_hpxl_part)) \
	  sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/budgets.tcl \
	  2>&1 | tee $(HPXL_SCRIPTS_OUT)/budgets_$*.log; exit $${PIPESTATUS[0]}

# insertion, skew and tap spread; the top adds each partition clk pin's
# arrival to the partition's own report at the same corner
clock-report: $(HPXL_TOP_CLOCK_TARGETS)

$(HPXL_PART_CLOCK_TARGETS): clock-report-hpxl_part-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_CORNER=$* HPXL_LIBS="$(HPXL_LIBS_$*)" HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_part) \
	  HPXL_SPEF=$(HPXL_FINAL_SPEF_hpxl_part_$*) HPXL_SDC=constraints/hpxl_part.func.sdc \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/clock_report.tcl \
	  2>&1 | grep -v STA-1212 | tee $(HPXL_SCRIPTS_OUT)/clock_hpxl_part_$*.log; exit $${PIPESTATUS[0]}

$(HPXL_TOP_CLOCK_TARGETS): clock-report-hpxl_top-%: clock-report-hpxl_part-%
	test -f "$(HPXL_PART_VIEW_$*)" || { echo "clock_report: no $* view of hpxl_part"; exit 1; }
	HPXL_CORNER=$* HPXL_LIBS="$(HPXL_LIBS_$*) $(HPXL_PART_VIEW_$*)" HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_top) \
	  HPXL_SPEF=$(HPXL_FINAL_SPEF_hpxl_top_$*) HPXL_SDC=constraints/hpxl_top.func.sdc \
	  HPXL_PART_CLOCK=$(HPXL_SCRIPTS_OUT)/clock_hpxl_part_$*.log \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/clock_report.tcl \
	  2>&1 | grep -v STA-1212 | tee $(HPXL_SCRIPTS_OUT)/clock_hpxl_top_$*.log; exit $${PIPESTATUS[0]}

# SLVT share and hold-buffer area at each level
cell-share: $(HPXL_SHARE_TARGETS)

$(HPXL_SHARE_TARGETS): cell-share-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_ODB=$(HPXL_FINAL_ODB_$*) \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/cell_share.tcl \
	  2>&1 | tee $(HPXL_SCRIPTS_OUT)/cell_share_$*.log; exit $${PIPESTATUS[0]}

# Each script once more on a faulty copy of the final data, where it must
# fail for the fault's reason. The electrical check runs on the top's buffers
# from BUFx6f up cut to BUFx2, which must take pins over the kit's slew limit
# and partition inputs over the partition's own slews at their cell inputs,
# part_input_slews.tcl on a partition SPEF with nets left out, and setup at FF
# on the top's SDC with the clk period halved, where it must fail alone.
flat-timing-fault: $(HPXL_FLAT_GATE_VIEWS) part-input-slews
	tclsh tests/cases/spef_missing_nets.tcl $(HPXL_FINAL_SPEF_hpxl_part_slow) $(HPXL_SCRIPTS_OUT)/fault_missing_nets.spef
	if $(call hpxl_flat_data,slow,$(HPXL_FINAL_NETLIST_hpxl_part)) \
	  HPXL_PART_SPEF=$(HPXL_SCRIPTS_OUT)/fault_missing_nets.spef $(call hpxl_flat_timing,slow,func) \
	  > $(HPXL_SCRIPTS_OUT)/fault_flat_timing.log 2>&1; then \
	  echo "flat_timing passed a partition SPEF with nets left out"; exit 1; fi
	grep "flat_timing slow: FAIL (parasitics incomplete)" $(HPXL_SCRIPTS_OUT)/fault_flat_timing.log
	sed -f tests/cases/weak_broadcast_drivers.sed $(HPXL_FINAL_NETLIST_hpxl_top) > $(HPXL_SCRIPTS_OUT)/fault_weak_drivers.v
	if $(call hpxl_flat_data,slow,$(HPXL_FINAL_NETLIST_hpxl_part)) \
	  HPXL_TOP_NETLIST=$(HPXL_SCRIPTS_OUT)/fault_weak_drivers.v $(call hpxl_flat_timing,slow,func) \
	  > $(HPXL_SCRIPTS_OUT)/fault_flat_electrical.log 2>&1; then \
	  echo "flat_timing passed the top's buffers from BUFx6f up cut to BUFx2"; exit 1; fi
	grep "flat_timing func slow: FAIL (.*electrical)" $(HPXL_SCRIPTS_OUT)/fault_flat_electrical.log
	grep -m1 -E "^  slew .*\(BUFx2_ASAP7_75t_[LR]\)" $(HPXL_SCRIPTS_OUT)/fault_flat_electrical.log
	grep -m1 -E "^  input .*\(BUFx2_ASAP7_75t_[LR]\)" $(HPXL_SCRIPTS_OUT)/fault_flat_electrical.log
	if HPXL_LIBS="$(HPXL_LIBS_slow)" HPXL_PART_NETLIST=$(HPXL_FINAL_NETLIST_hpxl_part) \
	  HPXL_PART_SPEF=$(HPXL_SCRIPTS_OUT)/fault_missing_nets.spef HPXL_PART_SDC=constraints/hpxl_part.func.sdc \
	  HPXL_PART_INPUT_SLEWS=$(HPXL_SCRIPTS_OUT)/fault_part_input_slews.txt \
	  sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/part_input_slews.tcl \
	  > $(HPXL_SCRIPTS_OUT)/fault_part_input_slews.log 2>&1; then \
	  echo "part_input_slews passed a partition SPEF with nets left out"; exit 1; fi
	grep "part_input_slews: FAIL (parasitics incomplete" $(HPXL_SCRIPTS_OUT)/fault_part_input_slews.log
	$(call hpxl_write_shift_sdc,fast)
	sed -f tests/cases/shift_scan_en_free.sed $(call hpxl_shift_sdc,fast) > $(HPXL_SCRIPTS_OUT)/fault_scan_en_free.sdc
	if $(call hpxl_flat_data,fast,$(HPXL_FINAL_NETLIST_hpxl_part)) \
	  HPXL_TOP_SDC=$(HPXL_SCRIPTS_OUT)/fault_scan_en_free.sdc $(call hpxl_flat_timing,fast,shift) \
	  > $(HPXL_SCRIPTS_OUT)/fault_flat_shift.log 2>&1; then \
	  echo "flat_timing passed a shift mode with scan_en left free"; exit 1; fi
	grep "flat_timing shift fast: FAIL (scan_en not at 1" $(HPXL_SCRIPTS_OUT)/fault_flat_shift.log
	tclsh tests/cases/clk_period_halved.tcl $(HPXL_FINAL_SDC_hpxl_top) $(HPXL_SCRIPTS_OUT)/fault_clk_period_halved.sdc
	if $(call hpxl_flat_data,fast,$(HPXL_FINAL_NETLIST_hpxl_part)) \
	  HPXL_TOP_SDC=$(HPXL_SCRIPTS_OUT)/fault_clk_period_halved.sdc $(call hpxl_flat_timing,fast,func) \
	  > $(HPXL_SCRIPTS_OUT)/fault_flat_fast_setup.log 2>&1; then \
	  echo "flat_timing passed setup at FF with the clk period halved"; exit 1; fi
	grep "flat_timing func fast: FAIL (setup at fast)$$" $(HPXL_SCRIPTS_OUT)/fault_flat_fast_setup.log

clock-report-fault:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_part) HPXL_FAULT_ODB=$(HPXL_SCRIPTS_OUT)/fault_clock_detour.odb \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit tests/cases/clock_detour.tcl
	if HPXL_CORNER=slow HPXL_LIBS="$(HPXL_LIBS_slow)" HPXL_ODB=$(HPXL_SCRIPTS_OUT)/fault_clock_detour.odb \
	  HPXL_SPEF=placement HPXL_SDC=constraints/hpxl_part.func.sdc \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/clock_report.tcl \
	  > $(HPXL_SCRIPTS_OUT)/fault_clock_report.log 2>&1; then \
	  echo "clock_report passed a flop clocked through a detour"; exit 1; fi
	grep "clock_report hpxl_part slow: FAIL (.*skew" $(HPXL_SCRIPTS_OUT)/fault_clock_report.log

cell-share-fault:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_part) HPXL_FAULT_ODB=$(HPXL_SCRIPTS_OUT)/fault_slvt_swap.odb \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit tests/cases/slvt_swap.tcl
	if HPXL_ODB=$(HPXL_SCRIPTS_OUT)/fault_slvt_swap.odb \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/cell_share.tcl \
	  > $(HPXL_SCRIPTS_OUT)/fault_cell_share.log 2>&1; then \
	  echo "cell_share passed two cells in five at SLVT"; exit 1; fi
	grep "cell_share hpxl_part: FAIL (SLVT share)" $(HPXL_SCRIPTS_OUT)/fault_cell_share.log

# H-tree tap report on the routed top, one corner per session
HPXL_HTREE_TARGETS = $(addprefix htree-report-,$(HPXL_CORNERS))
HPXL_HTREE_TAP_SPREAD = $(shell sed -n 's/^export HTREE_TAP_SPREAD *= *//p' flow/hpxl_top/config.mk)
hpxl_htree_corner = HPXL_CORNER=$(1) HPXL_LIBS="$(HPXL_LIBS_$(1)) $(HPXL_PART_VIEW_$(1))" \
  HPXL_SPEF=$(HPXL_FINAL_SPEF_hpxl_top_$(1)) HPXL_SDC=constraints/hpxl_top.func.sdc \
  HTREE_TAP_SPREAD=$(HPXL_HTREE_TAP_SPREAD)

.PHONY: htree-report htree-report-fault $(HPXL_HTREE_TARGETS)

htree-report: $(HPXL_HTREE_TARGETS)

$(HPXL_HTREE_TARGETS): htree-report-%:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	test -f "$(HPXL_PART_VIEW_$*)" || { echo "htree_report: no $* view of hpxl_part"; exit 1; }
	$(call hpxl_htree_corner,$*) HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_top) \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/htree_report.tcl \
	  2>&1 | grep -v STA-1212 | tee $(HPXL_SCRIPTS_OUT)/htree_report_$*.log; exit $${PIPESTATUS[0]}

# The buffer that drives u_part0's clk pin is swapped for a hold buffer on a
# copy of the routed top, which must fail on the tap spread.
htree-report-fault:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	HPXL_ODB=$(HPXL_FINAL_ODB_hpxl_top) HPXL_FAULT_ODB=$(HPXL_SCRIPTS_OUT)/fault_htree_slow_leaf.odb \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit tests/cases/htree_slow_leaf.tcl
	if $(call hpxl_htree_corner,slow) HPXL_ODB=$(HPXL_SCRIPTS_OUT)/fault_htree_slow_leaf.odb \
	  openroad -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/htree_report.tcl \
	  > $(HPXL_SCRIPTS_OUT)/fault_htree_report.log 2>&1; then \
	  echo "htree_report passed a tap behind a hold buffer"; exit 1; fi
	grep "htree_report slow: FAIL (tap spread" $(HPXL_SCRIPTS_OUT)/fault_htree_report.log

budgets-fault:
	mkdir -p $(HPXL_SCRIPTS_OUT)
	sed -f tests/cases/retire_unconnected.sed $(HPXL_FINAL_NETLIST_hpxl_part) > $(HPXL_SCRIPTS_OUT)/fault_retire_unconnected.v
	if $(call hpxl_flat_data,slow,$(HPXL_SCRIPTS_OUT)/fault_retire_unconnected.v) \
	  sta -no_splash -threads $(HPXL_SCRIPTS_THREADS) -exit scripts/budgets.tcl \
	  > $(HPXL_SCRIPTS_OUT)/fault_budgets.log 2>&1; then \
	  echo "budgets passed a partition whose retire input reaches no cell"; exit 1; fi
	grep "budgets slow: FAIL (no path through u_part0/retire)" $(HPXL_SCRIPTS_OUT)/fault_budgets.log
