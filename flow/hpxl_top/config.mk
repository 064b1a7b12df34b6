export DESIGN_NAME = hpxl_top
export DESIGN_NICKNAME = hpxl_top
export PLATFORM = asap7

HPXL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export HPXL_ROOT ?= $(abspath $(HPXL_FLOW)/../..)

# the Makefile fragment top.mk passes the RTL, SDC and partition views
ifeq ($(wildcard $(PART_LEF)),)
$(error PART_LEF names no partition abstract: run the top through flow/hpxl_top/top.mk)
endif

export HPXL_SDC = $(SDC_FILE)
export PART_SLOW_LIB PART_FAST_LIB
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = hpxl_part

# the stock full-adder map and ABC's area script give ripple adders in the aligner
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
# The spine is 30 um wide and placed at half density. At 24 um and 0.75 the
# north end, where the rasterizer's inputs turn into the spine beside the
# aligner, overflowed global routing 1,128 times (run T4).
export SPINE_WIDTH = 30
export EDGE_CHANNEL = 8
export MIDDLE_CHANNEL = 12
export CLOCK_CORRIDOR = 4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(HPXL_FLOW)/die.tcl
export POST_FLOORPLAN_TCL = $(HPXL_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(HPXL_FLOW)/pins.tcl

# power grid
export PDN_TCL = $(HPXL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HPXL_FLOW)/pdn_open.tcl

# global placement
export PRE_GLOBAL_PLACE_TCL = $(HPXL_FLOW)/spine.tcl
export PLACE_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(HPXL_FLOW)/scan_stitch.tcl
export HPXL_SCAN_CHAINS = 8
export HPXL_SCAN_MAX = 1000
export HPXL_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export HPXL_SCAN_APB_PORT = 32

# resizing
# Repair works to 30% under the slew limit. On run T6 the routed slews of the
# spine's broadcast came out up to 1.7 times the global-route estimate, from
# coupling between its parallel wires on M7, and 48 pins went over the limit.
export SLEW_MARGIN = 30
# clock tree
# The H-tree is built in PRE_CTS_TCL, and clock_tree_synthesis then builds
# only below its roots. Timing is repaired in POST_CTS_TCL, once the SDC has
# been read again with the tree's arrivals.
export PRE_CTS_TCL = $(HPXL_FLOW)/htree.tcl
export POST_CTS_TCL = $(HPXL_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers throughout, because the H-tree and the partition's own
# tree share the insertion budget of 595 ps
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export HTREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export HTREE_TAP_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export HTREE_PAD_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# The stages are sized for 30 ps of slew, not the clock's limit, because the
# H-tree's delay and the partition's tree share the insertion budget.
export HTREE_SLEW = 30
export HTREE_SEGMENT = 60
export HTREE_TAP_SPREAD = 15
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# routing
# The detailed route stops after 30 passes, because T12's sat at one marker
# from its 22nd pass to past its 49th, with single passes of over half an
# hour.
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_GLOBAL_ROUTE_TCL = $(HPXL_FLOW)/route_pre.tcl
# Drivers of nets over 55% of a pin's slew limit on the final global routes
# take a stronger size before detailed routing (grt_resize.tcl). On the
# routed wires of T16 to T19, 43 nets of the fanout buffers that the repair
# inserts stood over 85% and 14 pins over their limits. On the 1.0 rebuild
# the routed slew was at most 1.33 times the estimate (nets of the aligner),
# and the one net over 85% as routed that stood under 75% on the estimate
# stood at 68% there.
export POST_GLOBAL_ROUTE_TCL = $(HPXL_FLOW)/grt_resize.tcl
export HPXL_GRT_RESIZE_MARGIN = 45
# the cells' default_max_transition; the partition's pins take theirs from its view
export HPXL_ECO_SLEW_LIMIT = 320

# slew eco
# Drivers of nets still over 85% of a pin's slew limit on the extracted routed
# wires take a stronger size, and the top is routed again.
export HPXL_ECO_RESIZE_MARGIN = 15

# final report
# The timing ECO of threshold-voltage swaps runs as in the partition, with its
# targets and margins, after eco_slew_guard.tcl has set the swaps' slew test
# to the cells' own limit, eco_taps.tcl has balanced the H-tree's taps on the
# routed wires, eco_hold_flops.tcl has slowed the flops that launch hold
# paths without a gate, and eco_slew.tcl has given the driver of each net still
# over a slew limit a faster threshold voltage. After the gate swaps, the
# launching flops of hold paths still under the margin take a slower voltage
# (eco_swap.tcl of the top).
export PRE_FINAL_REPORT_TCL = $(HPXL_FLOW)/final_pre.tcl
export HPXL_ECO_STEPS = $(HPXL_FLOW)/eco_slew_guard.tcl $(HPXL_FLOW)/eco_taps.tcl \
  $(HPXL_FLOW)/eco_hold_flops.tcl $(HPXL_FLOW)/eco_slew.tcl
export HPXL_ECO_SETUP_TARGET = 0
export HPXL_ECO_HOLD_MARGIN = 8
export HPXL_ECO_SETUP_MARGIN = 5
export HPXL_ECO_SLEW_MARGIN = 10
export POST_FINAL_REPORT_TCL = $(HPXL_FLOW)/final_post.tcl
export ADDITIONAL_GDS = $(PART_GDS)
