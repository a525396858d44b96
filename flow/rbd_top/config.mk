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
# Two slices, the 134.784 um spine and a 6.912 um port-buffer strip on the west and east edges
# across, two slices and the 8.64 um channel up (the specification's Die section derives them).
export RBD_SPINE_WIDTH = 134.784
export RBD_PORT_STRIP = 6.912
export DIE_AREA = 0 0 376.704 388.8
export CORE_AREA = 0 0 376.704 388.8
# The spine's cells take about 28% of its area, so they are spread over all of it.
export PLACE_DENSITY = 0.35

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Buffering aims 10% under the slew limits, as in the slice.
export SLEW_MARGIN = 10
# The top keeps the slice's 10 ps of hold margin.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10
export RBD_REPAIR_ITERATIONS = 1000
export RBD_HOLD_ITERATIONS = 600
export RBD_REPAIR_PASSES = 300

# CLOCK TREE
# Trunk, slice branches and spine root by script, the tree builder below the spine root, then
# repair in the flow's mode and hold in shift (see cts_post.tcl).
export PRE_CTS_TCL = $(RBD_FLOW)/rbd_top/cts_pre.tcl
export POST_CTS_TCL = $(RBD_FLOW)/rbd_top/cts_post.tcl
# Mean register latency behind the slice's clock pin at SS, read on the extracted ECO slice
# with an ideal edge at the pin (run rbd_slice_port_drivers: 238.4 ps over its 6,177 core_clk
# registers). The slice's own SDC drives its clock pin from a BUFx4, which adds 32.4 ps (270.8
# ps); the top drives the pin itself, and flat timing on a trial top read 236.5 to 236.8 ps
# behind each slice pin.
export RBD_SLICE_INSERTION_PS = 238
export RBD_BALANCE_TOLERANCE_PS = 10
# The crossbar's lane and skid entry gates, split into groups of at most 20 registers under
# gates of their own (see cts_pre.tcl). With groups of 24, a trial tree on a placed top read
# gate depths of 34 to 59 ps and register clock slews up to 72 ps at SS on the estimate.
export RBD_GATE_SPLIT = u_spine.u_xbar.*
export RBD_GATE_MASTER = ICGx5_ASAP7_75t_L
export RBD_GATE_GROUP = 20

# PORTS
export PRE_GLOBAL_PLACE_TCL = $(RBD_FLOW)/rbd_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(RBD_FLOW)/rbd_top/place_repair.tcl

# SCAN
export RBD_SCAN_CHAINS = 23
export RBD_SCAN_FIRST = 36

# GLOBAL ROUTE
# Repair after global routing runs in the hook, with setup capped as after the tree, and adds
# hold in shift, a func check and the clock structure report.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RBD_FLOW)/rbd_top/grt_post.tcl

# ROUTE
# The first routed top ended detailed routing with no violations but with an open net, and the
# flow stopped before writing the database.
export POST_DETAIL_ROUTE_TCL = $(RBD_FLOW)/scripts/route_post.tcl
# That hook's pin-overlap wires on the abutting cluster ports stop extraction (ODB-0420), so the
# final stage takes them off again.
export PRE_FINAL_REPORT_TCL = $(RBD_FLOW)/scripts/final_pre.tcl
