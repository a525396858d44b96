RBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RBD_BUILD = $(RBD_ROOT)/build
NUM_CORES ?= 8

# The platform config overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
RBD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RBD_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(RBD_BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(RBD_DONT_USE)'

RBD_RESULTS = $(RBD_BUILD)/$(1)/results/asap7/$(1)/base
RBD_LOGS = $(RBD_BUILD)/$(1)/logs/asap7/$(1)/base

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-views
.PHONY: top-synth top-floorplan top-place
.PHONY: ci-slice-place signoff-early check-floorplan check-floorplan-selftest

# SLICE
slice-synth:
	$(call ORFS,rbd_slice) synth

slice-floorplan:
	$(call ORFS,rbd_slice) floorplan

slice-place:
	$(call ORFS,rbd_slice) place

slice-cts:
	$(call ORFS,rbd_slice) cts

# Views are written one corner a session, from the SDC without drivers. They are remade only
# when the placed slice changes, since a new view restarts the top from synthesis.
RBD_VIEWS = $(RBD_BUILD)/rbd_slice/views
slice-views: $(RBD_VIEWS)/rbd_slice_fast.lib

$(RBD_VIEWS)/rbd_slice_fast.lib: $(call RBD_RESULTS,rbd_slice)/3_place.odb
	mkdir -p $(RBD_VIEWS)
	for corner in slow fast; do \
	  RBD_ABSTRACT=1 RBD_CORNER=$$corner RBD_VIEWS=$(RBD_VIEWS) RBD_ODB=$< \
	  RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/abstract.tcl \
	    > $(RBD_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(call RBD_RESULTS,rbd_slice)/3_place.odb:
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk slice-place

# TOP
top-synth: slice-views
	$(call ORFS,rbd_top) synth

top-floorplan: slice-views
	$(call ORFS,rbd_top) floorplan

top-place: slice-views
	$(call ORFS,rbd_top) place

# CI
# The slice is built from scratch through global placement and detailed placement, then held
# to its constraints in every mode and to its floorplan. Each step stops make on a fault.
RBD_MODES = func bist shift
RBD_SLICE_PLACED = $(call RBD_RESULTS,rbd_slice)/3_place.odb
RBD_TOP_PLACED = $(call RBD_RESULTS,rbd_top)/3_place.odb
RBD_CHECKS = $(RBD_BUILD)/checks

ci-slice-place:
	rm -rf $(RBD_BUILD)/rbd_slice
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk slice-place
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk ci-slice-checks check-floorplan-slice

ci-slice-checks:
	mkdir -p $(RBD_CHECKS)
	for mode in $(RBD_MODES); do \
	  RBD_ODB=$(RBD_SLICE_PLACED) RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc SIGNOFF_MODE=$$mode \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/ci_check.tcl \
	    > $(RBD_CHECKS)/rbd_slice_$$mode.log 2>&1 || { tail -20 $(RBD_CHECKS)/rbd_slice_$$mode.log; exit 1; }; \
	  tail -1 $(RBD_CHECKS)/rbd_slice_$$mode.log; \
	done

ci-top-checks:
	mkdir -p $(RBD_CHECKS)
	for mode in $(RBD_MODES); do \
	  RBD_ODB=$(RBD_TOP_PLACED) RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc SIGNOFF_MODE=$$mode \
	  RBD_EXTRA_LIBS=$(RBD_BUILD)/rbd_slice/views/rbd_slice_slow.lib \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/ci_check.tcl \
	    > $(RBD_CHECKS)/rbd_top_$$mode.log 2>&1 || { tail -20 $(RBD_CHECKS)/rbd_top_$$mode.log; exit 1; }; \
	  tail -1 $(RBD_CHECKS)/rbd_top_$$mode.log; \
	done

# FLOORPLAN CHECKS
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	mkdir -p $(RBD_CHECKS)
	cd $(RBD_ROOT) && RBD_LEVEL=rbd_slice RBD_ODB=$(RBD_SLICE_PLACED) RBD_CHAINS_OUT=$(RBD_CHECKS)/rbd_slice_chains.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl | tee $(RBD_CHECKS)/rbd_slice_floorplan.log | grep -v '^\[INFO'
	grep -q 'FLOORPLAN CHECK PASSED' $(RBD_CHECKS)/rbd_slice_floorplan.log

check-floorplan-top: check-floorplan-slice
	cd $(RBD_ROOT) && RBD_LEVEL=rbd_top RBD_ODB=$(RBD_TOP_PLACED) RBD_OTHER_CHAINS=$(RBD_CHECKS)/rbd_slice_chains.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl | tee $(RBD_CHECKS)/rbd_top_floorplan.log | grep -v '^\[INFO'
	grep -q 'FLOORPLAN CHECK PASSED' $(RBD_CHECKS)/rbd_top_floorplan.log

# CHECK SELF-TEST
# A placed slice with a turned and overlapping macro, a pin on the wrong edge, a broken chain
# and an open supply, and an SDC with a name that matches nothing and missing output delays.
# Every check must fail on them with its own message.
RBD_SELFTEST = $(RBD_BUILD)/checks/selftest

check-selftest:
	mkdir -p $(RBD_SELFTEST)
	RBD_ODB=$(RBD_SLICE_PLACED) RBD_BAD_ODB=$(RBD_SELFTEST)/bad.odb \
	  openroad -exit -no_init $(RBD_ROOT)/flow/tests/corrupt_placement.tcl > $(RBD_SELFTEST)/corrupt.log 2>&1
	sed -e '/cluster_outputs$$/d' $(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc > $(RBD_SELFTEST)/bad.sdc
	echo 'set_input_delay 0 -clock core_clk [get_ports no_such_port]' >> $(RBD_SELFTEST)/bad.sdc
	cd $(RBD_ROOT) && ! RBD_LEVEL=rbd_slice RBD_ODB=$(RBD_SELFTEST)/bad.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(RBD_SELFTEST)/floorplan.log 2>&1
	for message in 'wanted MY flush west south' 'pins clu_\* misplaced' 'does not end on scan_out' 'FLOORPLAN CHECK FAILED'; do \
	  grep -q "$$message" $(RBD_SELFTEST)/floorplan.log || { echo "floorplan check missed: $$message"; exit 1; }; \
	done
	! RBD_ODB=$(RBD_SELFTEST)/bad.odb RBD_SDC=$(RBD_SELFTEST)/bad.sdc SIGNOFF_MODE=func \
	  openroad -exit -no_init $(RBD_ROOT)/flow/scripts/ci_check.tcl > $(RBD_SELFTEST)/ci.log 2>&1
	for message in 'SDC names nothing' 'unconstrained endpoints' 'overlaps' 'supply pin .* is unconnected' 'check_power_grid VDD'; do \
	  grep -q "$$message" $(RBD_SELFTEST)/ci.log || { echo "CI check missed: $$message"; exit 1; }; \
	done
	@echo 'CHECK SELF-TEST PASSED: every check failed on its fault'

# EARLY SIGNOFF
signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice:
	cd $(RBD_ROOT) && signoff run signoff/rbd_slice.toml --early $(RBD_SLICE_PLACED) --out build/signoff-early/rbd_slice

signoff-early-top:
	cd $(RBD_ROOT) && signoff run signoff/rbd_top.toml --early $(if $(wildcard $(RBD_TOP_PLACED)),$(RBD_TOP_PLACED),$(call RBD_RESULTS,rbd_top)/1_2_yosys.v) --out build/signoff-early/rbd_top

# LAYOUT PICTURES
RBD_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

# $(1) level, $(2) extra LEF files, $(3) height over width
define RBD_PICTURE
	mkdir -p $(RBD_CHECKS)
	echo 'read_db $(call RBD_RESULTS,$(1))/3_place.odb; write_def $(RBD_CHECKS)/$(1)_placed.def' > $(RBD_CHECKS)/$(1)_def.tcl
	openroad -exit -no_init $(RBD_CHECKS)/$(1)_def.tcl > $(RBD_CHECKS)/$(1)_def.log 2>&1
	klayout -zz -r $(RBD_ROOT)/flow/scripts/layout_image.py -rd def=$(RBD_CHECKS)/$(1)_placed.def \
	  -rd lefs="$(RBD_LEFS) $(2)" -rd png=$(RBD_ROOT)/runs/$(1)_placed.png -rd aspect=$(3)
endef

pictures:
	$(call RBD_PICTURE,rbd_slice,,1.69)
	$(call RBD_PICTURE,rbd_top,$(RBD_BUILD)/rbd_slice/views/rbd_slice.lef,1.31)
