QAI_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
QAI_BUILD ?= $(QAI_ROOT)/build
export QAI_FLOW := $(QAI_ROOT)/flow

# DESIGN
export DESIGN_NAME     = qai_top
export DESIGN_NICKNAME = qai_top
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(QAI_BUILD)/platform/asap7_noslvt
export ASAP7_USE_VT   ?= RVT LVT
export CORNER          = WC

export SYNTH_NETLIST_FILES ?= $(QAI_BUILD)/synth/qai_top/qai_top.v
export SDC_FILE            ?= $(QAI_ROOT)/constraints/qai_top.flow.sdc

# The slice enters as the abstract and timing model written from its placed database,
# an early view until the slice is routed. The routed slice's views replace them from
# QAI_SLICE_VIEWS, with a timing view for each corner and the slice's layout.
QAI_SLICE_RESULTS ?= $(QAI_BUILD)/pd2/qai_slice/results/asap7/qai_slice/base
QAI_SLICE_LEF     ?= $(QAI_SLICE_RESULTS)/qai_slice.lef
QAI_SLICE_LIB     ?= $(QAI_SLICE_RESULTS)/qai_slice_typ.lib
export ADDITIONAL_LEFS = $(QAI_SLICE_LEF)
export ADDITIONAL_LIBS = $(QAI_SLICE_LIB)
ifneq ($(QAI_SLICE_GDS),)
export ADDITIONAL_GDS  = $(QAI_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.* qai_slice
endif

export NUM_CORES ?= 4

# FLOORPLAN
# DIE_AREA, CORE_AREA, the slice size, spine, channel and band sizes come from flow/floorplan.py.
QAI_FLOORPLAN_MK ?= $(QAI_BUILD)/pd2/qai_top/floorplan.mk
include $(QAI_FLOORPLAN_MK)

export QAI_PIN_ORDER_NORTH = $(QAI_FLOW)/qai_top/pin_order_north.txt
export QAI_PIN_ORDER_SOUTH = $(QAI_FLOW)/qai_top/pin_order_south.txt
export QAI_PIN_ORDER_WEST  = $(QAI_FLOW)/qai_top/pin_order_west.txt
export QAI_PIN_LAYER_NORTH = M5
export QAI_PIN_LAYER_SOUTH = M5
export QAI_PIN_LAYER_WEST  = M6

# Units by band and stretch. Steering and the slot tracker work on each other every
# cycle, so they share the north centre with the broadcast root, between the quad pins and
# the plane pins that stand within QAI_INNER_STRETCH of the spine. The ring node and
# registers sit by the ring pins, and each port FIFO under its port.
export QAI_INNER_STRETCH = 30
export QAI_NORTH_WEST_UNITS   ?= u_ring.* u_ring_reset_sync.* u_ring_reset_core.* u_regs.*
export QAI_NORTH_CENTRE_UNITS ?= u_steer.* u_tracker.* u_bcast.north_*
export QAI_SOUTH_WEST_UNITS  ?= u_port0.* u_port1.*
export QAI_SOUTH_EAST_UNITS  ?= u_port2.* u_port3.*

# The texture stages stand in the spine at these shares of the die's height, from the south.
export QAI_TEXTURE_FIRST_UNITS   ?= u_tex_north.*
export QAI_TEXTURE_FIRST_AT      ?= 0.667
export QAI_TEXTURE_SECOND_UNITS  ?= u_tex_south.*
export QAI_TEXTURE_SECOND_AT     ?= 0.333
export QAI_TEXTURE_REGION_HEIGHT ?= 10

# The spine's copy registers, about every 170 um between the steering and the port FIFOs: the
# ddy convention on its way south and the ports' busy flag on its way north.
export QAI_SPINE_COPY_STAGES ?= {ddy_copy_q?0?* ports_busy_q?2?*} 0.70 {ddy_copy_q?1?* ports_busy_q?1?*} 0.38 \
                                {ddy_copy_q?2?* ports_busy_q?0?*} south

export MACRO_PLACEMENT_TCL = $(QAI_FLOW)/qai_top/slices.tcl
export TAPCELL_TCL         = $(QAI_FLOW)/tapcell.tcl
export PDN_TCL             = $(QAI_FLOW)/qai_top/pdn.tcl
export POST_PDN_TCL        = $(QAI_FLOW)/qai_top/post_pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export QAI_MACROS_ON_ROWS  = 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export QAI_SCAN_CHAINS      = 32:clk 33:clk 34:clk 35:ring_clk
export QAI_SYNC_FIRST_STAGE = *meta_q* *stage_q?0?*
# First and second stage of each synchronizer, placed side by side.
export QAI_SYNC_PAIRS       = u_ring_reset_core.meta_q* u_ring_reset_core.sync_q* \
                              u_ring_reset_sync.stage_q?0?* u_ring_reset_sync.stage_q?1?* \
                              u_regs.u_sync_req.meta_q* u_regs.u_sync_req.sync_q* \
                              u_ring.u_sync_ack.meta_q* u_ring.u_sync_ack.sync_q* \
                              u_ring.u_sync_ready.meta_q* u_ring.u_sync_ready.sync_q* \
                              u_reset_tree.u_sync.stage_q?0?* u_reset_tree.u_sync.stage_q?1?*

# Spare cells for later metal-only changes (flow/spares.tcl)
# Sized from the 198 spares that releases 1.2 to 1.4 used: each kind has at least twice that
# use, and the buffers 1.5 times the 70 of release 1.2's first mapping. The 22 groups of 20
# and a tie cell, with two more flip-flops in each of the 11 anchored groups, are 484 cells,
# 2.0% of the top's placed cells.
export QAI_SPARE_GROUPS = 22
export QAI_SPARE_BIN    = 5
export QAI_SPARE_CELLS  = inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R inv2 INVx2_ASAP7_75t_R \
                          inv3 INVx2_ASAP7_75t_R invl INVx2_ASAP7_75t_L \
                          buf2 BUFx2_ASAP7_75t_R buf4a BUFx4_ASAP7_75t_R buf4b BUFx4_ASAP7_75t_R \
                          buf4c BUFx4_ASAP7_75t_R buf4d BUFx4_ASAP7_75t_R \
                          nand0 NAND2x1_ASAP7_75t_R nandl NAND2x1_ASAP7_75t_L \
                          nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R \
                          aoi0 AOI21x1_ASAP7_75t_R aoi1 AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R \
                          xor XOR2x1_ASAP7_75t_R \
                          ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R
# Anchored groups by the register block, ring node, steering and port FIFOs, and four down the
# spine, where the changes took most spares and wired farthest.
export QAI_SPARE_ANCHORS      = u_regs.* u_ring.* u_steer.* u_port0.* u_port1.* u_port2.* u_port3.*
export QAI_SPARE_SPINE        = 4
export QAI_SPARE_ANCHOR_CELLS = ff2 SDFHx1_ASAP7_75t_R ff3 SDFHx1_ASAP7_75t_R
# The flip-flops of a group within 30 um of registers of both clocks (by the ring node) take
# the two clocks in turn.
export QAI_SPARE_CLOCK_REACH = 30

export POST_GLOBAL_PLACE_TCL = $(QAI_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(QAI_FLOW)/checks.tcl

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# The timed placement buffers and sizes the netlist at overflows of 0.3 and 0.18, while the
# cells still stand far from their places. On the top that left 10,300 buffers on the spine's
# long nets, about 65 um apart. The placer's netlist changes are dropped, and the repair after
# placement buffers the nets where they end up (about 6,500 buffers).
export GPL_KEEP_OVERFLOW = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(QAI_FLOW)/qai_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QAI_FLOW)/qai_top/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(QAI_FLOW)/qai_top/post_route.tcl

# CLOCK TREE
# From the tree on, both corners are loaded, each with the slice's own view.
ifeq ($(QAI_BOTH_CORNERS),1)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QAI_SLICE_VIEWS)/qai_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QAI_SLICE_VIEWS)/qai_slice_fast.lib
endif

export LAYER_PARASITICS_FILE  = $(QAI_FLOW)/qai_top/wire_rc.tcl
export PRE_CTS_TCL            = $(QAI_FLOW)/qai_top/trunk.tcl
export POST_CTS_TCL           = $(QAI_FLOW)/qai_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QAI_LAYOUT_SDC        ?= $(QAI_ROOT)/constraints/qai_top.flow.sdc $(QAI_ROOT)/constraints/qai_top.scan.sdc

export QAI_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export QAI_TRUNK_STEP   = 80

# Register groups of the tree are padded to within the tolerance (ps) of the latest, at SS and at FF.
export QAI_PAD_BUFFER        = BUFx4_ASAP7_75t_R
export QAI_BALANCE_ROUNDS    = 12
export QAI_BALANCE_TOLERANCE = 12
export QAI_BALANCE_FAST_TOLERANCE = 7
export QAI_BALANCE_TARGET = clk_slice_row*

# The routed tree is balanced again with smaller buffers, one a round.
export QAI_ROUTED_PAD_BUFFER      = BUFx2_ASAP7_75t_R
export QAI_ROUTED_BALANCE_ROUNDS  = 4
export QAI_SLICE_ROW_TOLERANCE    = 6

# Hold is repaired once, on the extracted routes after the routed balance. Repaired on the tree
# step's estimates as well, the top took 4,411 hold cells there for skews that the routed balance
# then changed, and 4,423 in all; repaired on the routes alone it took 2,780 (runs r20-a, r20-d).
export QAI_EARLY_HOLD = 0

# Hold repair may use the kit's delay cells, which the platform's don't-use list bars.
export QAI_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The flat view reads hold on the ports' input paths about 4 ps worse than sign-off's timer, and
# that timer up to 2 ps worse than the router's (attr1_ready into u_port1.attr_last: sign-off
# +3.2 ps, flat -1.0 ps, after repair to 5 ps), so the margin keeps both and about 4 ps more.
export QAI_HOLD_MARGIN    = 10
export HOLD_SLACK_MARGIN  = $(QAI_HOLD_MARGIN)
export QAI_SETUP_MARGIN   = 5
export SETUP_SLACK_MARGIN = $(QAI_SETUP_MARGIN)

# FINISH
export PRE_FINAL_REPORT_TCL  = $(QAI_FLOW)/qai_top/wire_rc.tcl
export POST_FINAL_REPORT_TCL = $(QAI_FLOW)/qai_top/report_final.tcl
