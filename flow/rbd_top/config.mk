export DESIGN_NAME = rbd_top
export DESIGN_NICKNAME = rbd_top

include $(dir $(DESIGN_CONFIG))/../settings.mk

# The slice enters as its Liberty view, so its own RTL stays out.
export VERILOG_FILES ?= $(RBD_ROOT)/rtl/rbd_pkg.sv $(filter-out %/rbd_pkg.sv %/rbd_slice.sv,$(sort $(wildcard $(RBD_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RBD_FLOW)/rbd_top/rbd_top.sdc

# SLICE VIEWS
export RBD_SLICE_VIEWS ?= $(RBD_ROOT)/build/rbd_slice/views
export ADDITIONAL_LEFS += $(RBD_SLICE_VIEWS)/rbd_slice.lef
export ADDITIONAL_LIBS += $(RBD_SLICE_VIEWS)/rbd_slice_slow.lib
export ADDITIONAL_GDS += $(RBD_SLICE_GDS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(RBD_SLICE_VIEWS)/rbd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(RBD_SLICE_VIEWS)/rbd_slice_fast.lib

# OUTLINE
# Two slices and the 138.24 um spine across, two slices and the 8.64 um channel up. At
# 69.12 um the spine's global route overflowed about 45 um into the slices on both sides.
export DIE_AREA = 0 0 352.512 371.52
export CORE_AREA = 0 0 352.512 371.52
# The spine's cells take about 28% of its area, so they are spread over all of it.
export PLACE_DENSITY = 0.35

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Timing repair runs once, after the tree, on the worst tenth of the failing endpoints and with
# -max_passes 300. Over all 1,918 of them it managed about one endpoint every six seconds, and
# over the worst tenth alone it ran past 30 minutes, stalled at -109 ps. The global route stage
# routes without a second round.
export SKIP_INCREMENTAL_REPAIR = 1
# The top keeps the slice's 10 ps of hold margin. After the tree about 3,900 endpoints miss hold,
# most of them 256-bit crossbar and re-entry paths, and each margin picosecond is paid on all.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10
export RBD_REPAIR_PASSES = 300
# Setup is repaired at placement. After the tree only hold is repaired: over the whole
# design, setup repair after the tree stalled for hours (run rbd_top_second_route).
export RBD_CTS_REPAIR ?= hold

# PORTS
export PRE_GLOBAL_PLACE_TCL = $(RBD_FLOW)/rbd_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(RBD_FLOW)/rbd_top/place_repair.tcl

# SCAN
export RBD_SCAN_CHAINS = 23
export RBD_SCAN_FIRST = 36

# ROUTE
# The first routed top ended detailed routing with no violations but with an open net, and the
# flow stopped before writing the database.
export POST_DETAIL_ROUTE_TCL = $(RBD_FLOW)/scripts/route_post.tcl
# That hook's pin-overlap wires on the abutting cluster ports stop extraction (ODB-0420), so the
# final stage takes them off again.
export PRE_FINAL_REPORT_TCL = $(RBD_FLOW)/scripts/final_pre.tcl
