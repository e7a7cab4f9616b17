QAI_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
QAI_BUILD ?= $(QAI_ROOT)/build
export QAI_FLOW := $(QAI_ROOT)/flow

# DESIGN
export DESIGN_NAME     = qai_slice
export DESIGN_NICKNAME = qai_slice
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(QAI_BUILD)/platform/asap7_noslvt
export ASAP7_USE_VT   ?= RVT LVT
export CORNER          = WC

export SYNTH_NETLIST_FILES ?= $(QAI_BUILD)/synth/qai_slice/qai_slice.v
export SDC_FILE            ?= $(QAI_ROOT)/constraints/qai_slice.flow.sdc

# The plane store's LEF is a run-time copy with its supply bars clear of the pins.
QAI_MACRO_LEFS ?= $(QAI_BUILD)/pd3/macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(QAI_MACRO_LEFS)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES ?= 4

# FLOORPLAN
# DIE_AREA, CORE_AREA, the macro halo and keep-out depths come from flow/floorplan.py.
QAI_FLOORPLAN_MK ?= $(QAI_BUILD)/pd2/qai_slice/floorplan.mk
include $(QAI_FLOORPLAN_MK)

export QAI_START_UTILIZATION = 52
export QAI_PIN_SIDE          = west
export QAI_PIN_LAYER         = M6
export QAI_PIN_ORDER         = $(QAI_FLOW)/qai_slice/pin_order.txt
export QAI_MACRO_ORIENT      = R0
export QAI_MACROS_ON_ROWS    = 1

export MACRO_PLACEMENT_TCL = $(QAI_FLOW)/qai_slice/macros.tcl
export TAPCELL_TCL         = $(QAI_FLOW)/tapcell.tcl
export PDN_TCL             = $(QAI_FLOW)/qai_slice/pdn.tcl
export POST_PDN_TCL        = $(QAI_FLOW)/qai_slice/post_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Every stage reads the platform's wire values with the clock on M5.
export LAYER_PARASITICS_FILE = $(QAI_FLOW)/qai_slice/wire_rc.tcl

# PLACEMENT
export QAI_SCAN_CHAINS      = 0:clk 1:clk 2:clk 3:clk
export QAI_SYNC_FIRST_STAGE = *meta_q* *stage_q?0?*

# Spare cells for later metal-only changes (flow/spares.tcl): 24 groups of 16 and a tie cell,
# about 1.5% of the slice's cells, spread over the rows around the register files in bins of
# QAI_SPARE_BIN um. The cells, their names and order are those of the base layout, which any
# change to them would move.
export QAI_SPARE_GROUPS = 24
export QAI_SPARE_BIN    = 5
export QAI_SPARE_CELLS  = inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R invl INVx2_ASAP7_75t_L \
                          buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R \
                          nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nandl NAND2x1_ASAP7_75t_L \
                          nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R \
                          aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R \
                          xor XOR2x1_ASAP7_75t_R xnor XNOR2x1_ASAP7_75t_R \
                          ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R

export POST_GLOBAL_PLACE_TCL = $(QAI_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(QAI_FLOW)/checks.tcl

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# From the tree on, both corners are loaded, so that hold is repaired at FF with the
# register files' typical view in each. Placement and its early abstract keep the slow
# corner alone, because the top reads that abstract as qai_slice_typ.lib.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifeq ($(QAI_BOTH_CORNERS),1)
export CORNERS = slow fast
endif

export PRE_CTS_TCL            = $(QAI_FLOW)/qai_slice/pre_cts.tcl
export POST_CTS_TCL           = $(QAI_FLOW)/qai_slice/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QAI_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export QAI_LAYOUT_SDC        ?= $(QAI_ROOT)/constraints/qai_slice.flow.sdc $(QAI_ROOT)/constraints/qai_slice.scan.sdc

# The register files' clocks lead the mean by about two tree levels, so that their 50 ps
# of hold is met by the launching registers' own clock-to-output.
export QAI_REGFILE_CLOCK_LEAD = 60

# Hold repair may use the kit's delay cells, which the platform's don't-use list bars.
export QAI_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Hold is repaired again on the extracted routes, so the margin covers what the flat top
# takes from hold inside a slice (up to 6 ps) and the 0.6 ps by which the routed slice's
# final report read hold better than sign-off.
export QAI_HOLD_MARGIN    = 8
export HOLD_SLACK_MARGIN  = $(QAI_HOLD_MARGIN)
export QAI_SETUP_MARGIN   = 5
export SETUP_SLACK_MARGIN = $(QAI_SETUP_MARGIN)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(QAI_FLOW)/qai_slice/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(QAI_FLOW)/qai_slice/post_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(QAI_FLOW)/report_final.tcl
