RBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RBD_BUILD ?= $(RBD_ROOT)/build
NUM_CORES ?= 8

# The platform config overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
RBD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The top merges the layout of the slice whose views it reads.
RBD_SLICE_LAYOUT = $(if $(filter eco,$(RBD_VIEW_SOURCE)),eco,base)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RBD_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(RBD_BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	RBD_SLICE_VIEWS=$(RBD_BUILD)/rbd_slice/views \
	RBD_SLICE_GDS=$(RBD_BUILD)/rbd_slice/results/asap7/rbd_slice/$(RBD_SLICE_LAYOUT)/6_final.gds \
	DONT_USE_CELLS='$(RBD_DONT_USE)'

RBD_RESULTS = $(RBD_BUILD)/$(1)/results/asap7/$(1)/base
RBD_LOGS = $(RBD_BUILD)/$(1)/logs/asap7/$(1)/base
RBD_ECO_VARIANT = eco
RBD_ECO_RESULTS = $(RBD_BUILD)/rbd_slice/results/asap7/rbd_slice/$(RBD_ECO_VARIANT)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route-gate top-route top-final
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

slice-route:
	$(call ORFS,rbd_slice) route

# Fill, extraction, the final report and the GDS.
slice-final:
	$(call ORFS,rbd_slice) finish

# Views are written one corner a session, from the SDC without drivers. They are remade only
# when the slice that they come from changes, since a new view restarts the top from synthesis.
# RBD_VIEW_SOURCE = place writes them from the placed slice with estimated parasitics and ideal
# clocks (CI and early top runs); final writes them from the routed slice with its extracted
# parasitics and built clock tree.
RBD_VIEWS = $(RBD_BUILD)/rbd_slice/views
RBD_VIEW_SOURCE ?= place
ifeq ($(RBD_VIEW_SOURCE),final)
RBD_VIEW_ODB = $(call RBD_RESULTS,rbd_slice)/6_final.odb
RBD_VIEW_ENV = RBD_SPEF=$(call RBD_RESULTS,rbd_slice)/6_final.spef
else ifeq ($(RBD_VIEW_SOURCE),eco)
RBD_VIEW_ODB = $(RBD_ECO_RESULTS)/6_final.odb
RBD_VIEW_ENV = RBD_SPEF=$(RBD_ECO_RESULTS)/6_final.spef
else
RBD_VIEW_ODB = $(call RBD_RESULTS,rbd_slice)/3_place.odb
RBD_VIEW_ENV =
endif
slice-views: $(RBD_VIEWS)/rbd_slice_typical.lib

$(RBD_VIEWS)/rbd_slice_typical.lib: $(RBD_VIEW_ODB)
	mkdir -p $(RBD_VIEWS)
	for corner in slow fast typical; do \
	  RBD_ABSTRACT=1 RBD_CORNER=$$corner RBD_VIEWS=$(RBD_VIEWS) RBD_ODB=$< $(RBD_VIEW_ENV) \
	  RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/abstract.tcl \
	    > $(RBD_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	echo $(RBD_VIEW_SOURCE) > $(RBD_VIEWS)/source.txt

$(call RBD_RESULTS,rbd_slice)/6_final.odb:
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk slice-final

$(call RBD_RESULTS,rbd_slice)/3_place.odb:
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk slice-place

# SLICE ECO
# A round on the routed slice, kept as a flow variant of its own beside the base run, so
# that the routed database it starts from stays as it is. The final report and the GDS are
# the flow's own steps, run on the variant.
.PHONY: slice-eco
slice-eco: $(RBD_ECO_RESULTS)/6_final.gds

$(RBD_ECO_RESULTS)/6_final.odb: $(RBD_ECO_RESULTS)/6_final.gds

$(RBD_ECO_RESULTS)/6_final.gds: $(call RBD_RESULTS,rbd_slice)/6_final.odb $(RBD_ROOT)/flow/scripts/eco.tcl
	mkdir -p $(RBD_ECO_RESULTS)
	for corner in SS FF; do \
	  RBD_FLOW=$(RBD_ROOT)/flow RBD_ODB=$< RBD_SPEF=$(call RBD_RESULTS,rbd_slice)/6_final.spef \
	  RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc RBD_CORNER=$$corner \
	  RBD_SHIFT_LIST=$(RBD_ECO_RESULTS)/shift_hold_$$corner.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/eco_shift_list.tcl \
	    > $(RBD_ECO_RESULTS)/shift_hold_$$corner.log 2>&1 || exit 1; \
	done
	$(call ORFS,rbd_slice) FLOW_VARIANT=$(RBD_ECO_VARIANT) \
	  RBD_SHIFT_LISTS="$(RBD_ECO_RESULTS)/shift_hold_SS.txt $(RBD_ECO_RESULTS)/shift_hold_FF.txt" \
	  RBD_ECO_SOURCE=$(call RBD_RESULTS,rbd_slice) \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call ORFS,rbd_slice) FLOW_VARIANT=$(RBD_ECO_VARIANT) do-6_report do-gds

# TOP
RBD_TOP_SYNTH = $(call RBD_RESULTS,rbd_top)/1_2_yosys.v

top-synth: slice-views
	$(call ORFS,rbd_top) synth

top-floorplan: slice-views
	$(call ORFS,rbd_top) floorplan

top-place: slice-views
	$(call ORFS,rbd_top) place

top-cts: slice-views
	$(call ORFS,rbd_top) cts

# Detailed routing waits for the route gate: the sign-off SDC of every mode on the global
# route's parasitics, one corner a session (flow/rbd_top/route_gate.tcl).
RBD_GATE_SETUP_PS ?= -15
RBD_GATE_HOLD_PS ?= -5
RBD_GATE = $(RBD_BUILD)/rbd_top/gate

# The global route's own hook repairs nothing here (RBD_GRT_REPAIR = none): the repairs run
# in top-grt-again, on a fresh read of the sign-off SDC (see grt_again.tcl).
top-grt: slice-views
	RBD_GRT_REPAIR=none $(call ORFS,rbd_top) grt

# A fresh global route and the flow's post-route hook (grt_again.tcl) on the saved global
# route: repair on a fresh read of the sign-off SDC. It runs again when the slice views or
# the hook change after the global route. The stamp holds the hash of the run's inputs and
# of the database that it wrote, so a new global route also starts it again.
RBD_GRT_AGAIN_STAMP = $(call RBD_RESULTS,rbd_top)/5_1_grt_again.stamp
.PHONY: top-grt-again
top-grt-again: top-grt
	grt=$(call RBD_RESULTS,rbd_top)/5_1_grt.odb; \
	cur=$$(cat $(RBD_VIEWS)/rbd_slice_slow.lib $(RBD_VIEWS)/rbd_slice_fast.lib \
	  $(RBD_ROOT)/flow/rbd_top/*.tcl $(RBD_ROOT)/flow/rbd_top/rbd_top.sdc | sha1sum); \
	if [ -f $(RBD_GRT_AGAIN_STAMP) ] && [ "$$(head -1 $(RBD_GRT_AGAIN_STAMP))" = "$$cur" ] && \
	  [ "$$(tail -1 $(RBD_GRT_AGAIN_STAMP))" = "$$(sha1sum < $$grt)" ]; then exit 0; fi; \
	cp $$grt $(call RBD_RESULTS,rbd_top)/5_1_grt_in.odb && \
	$(call ORFS,rbd_top) RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/grt_again.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_again run && \
	printf '%s\n%s\n' "$$cur" "$$(sha1sum < $$grt)" > $(RBD_GRT_AGAIN_STAMP)

top-route-gate: top-grt-again
	mkdir -p $(RBD_GATE)
	status=0; for mode in func bist shift; do for corner in SS FF; do \
	  RBD_FLOW=$(RBD_ROOT)/flow RBD_ODB=$(call RBD_RESULTS,rbd_top)/5_1_grt.odb \
	  RBD_SPEF=$(call RBD_RESULTS,rbd_top)/5_1_grt.spef RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc \
	  RBD_SLICE_VIEWS=$(RBD_VIEWS) SIGNOFF_MODE=$$mode RBD_CORNER=$$corner \
	  RBD_GATE_SETUP_PS=$(RBD_GATE_SETUP_PS) RBD_GATE_HOLD_PS=$(RBD_GATE_HOLD_PS) \
	  openroad -exit -no_init -threads 2 $(RBD_ROOT)/flow/rbd_top/route_gate.tcl \
	    > $(RBD_GATE)/$${mode}_$$corner.log 2>&1 & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; done; \
	grep -h '^GATE\|^FAIL' $(RBD_GATE)/*.log; \
	[ $$(grep -l '^GATE PASS' $(RBD_GATE)/*.log | wc -l) -eq 6 ] && [ $$status -eq 0 ]

top-route: top-route-gate
	$(call ORFS,rbd_top) route

top-final: top-route
	$(call ORFS,rbd_top) finish

# TOP ECO
# A round on the routed top, as a flow variant beside the base run, in three stages, each with
# its database: repair under the func constraints (slew, setup, hold), hold repair under the
# shift constraints, and the incremental route of what the two changed.
RBD_TOP_ECO_RESULTS = $(RBD_BUILD)/rbd_top/results/asap7/rbd_top/$(RBD_ECO_VARIANT)
RBD_TOP_ECO = $(call ORFS,rbd_top) FLOW_VARIANT=$(RBD_ECO_VARIANT) \
	RBD_ECO_SOURCE=$(call RBD_RESULTS,rbd_top) RBD_ECO_TNS_PERCENT=50 RBD_ECO_HOLD_MARGIN=5 \
	RBD_ECO_CLOCK_SLEW=75 RBD_ECO_HALO=0
.PHONY: top-eco
top-eco: $(RBD_TOP_ECO_RESULTS)/6_final.gds

$(RBD_TOP_ECO_RESULTS)/5_4_eco_func.odb: $(call RBD_RESULTS,rbd_top)/6_final.odb $(RBD_ROOT)/flow/rbd_top/eco_repair.tcl
	$(RBD_TOP_ECO) RBD_ECO_MODE=func RBD_ECO_INPUT=$< RBD_ECO_OUTPUT=$@ \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_func run

$(RBD_TOP_ECO_RESULTS)/5_4_eco_shift.odb: $(RBD_TOP_ECO_RESULTS)/5_4_eco_func.odb
	$(RBD_TOP_ECO) RBD_ECO_MODE=shift RBD_ECO_INPUT=$< RBD_ECO_OUTPUT=$@ \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_shift run

$(RBD_TOP_ECO_RESULTS)/6_final.gds: $(RBD_TOP_ECO_RESULTS)/5_4_eco_shift.odb $(RBD_ROOT)/flow/rbd_top/eco_route.tcl
	$(RBD_TOP_ECO) RBD_ECO_INPUT=$< \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(RBD_TOP_ECO) do-6_report do-gds

# CI
# The slice is built from scratch through placement and held to its constraints in every
# mode. The top is not placed in CI, so its early sign-off reads the synthesized netlist and
# the floorplan check reads its settings.
.PHONY: early-slice early-top check-floorplan-top-placed ci-slice-checks ci-top-checks
.PHONY: pictures picture-slice picture-top picture-slice-routed picture-top-routed
RBD_MODES = func bist shift
RBD_SLICE_PLACED = $(call RBD_RESULTS,rbd_slice)/3_place.odb
RBD_TOP_PLACED = $(call RBD_RESULTS,rbd_top)/3_place.odb
RBD_CHECKS = $(RBD_BUILD)/checks

ci-slice-place:
	rm -rf $(RBD_BUILD)/rbd_slice
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk slice-place
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk ci-slice-checks

ci-slice-checks: $(RBD_SLICE_PLACED)
	mkdir -p $(RBD_CHECKS)
	for mode in $(RBD_MODES); do \
	  RBD_ODB=$(RBD_SLICE_PLACED) RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc SIGNOFF_MODE=$$mode \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/ci_check.tcl \
	    > $(RBD_CHECKS)/rbd_slice_$$mode.log 2>&1 || { tail -20 $(RBD_CHECKS)/rbd_slice_$$mode.log; exit 1; }; \
	  tail -1 $(RBD_CHECKS)/rbd_slice_$$mode.log; \
	done

ci-top-checks: $(RBD_TOP_PLACED)
	mkdir -p $(RBD_CHECKS)
	for mode in $(RBD_MODES); do \
	  RBD_ODB=$(RBD_TOP_PLACED) RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc SIGNOFF_MODE=$$mode \
	  RBD_EXTRA_LIBS=$(RBD_VIEWS)/rbd_slice_slow.lib \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/ci_check.tcl \
	    > $(RBD_CHECKS)/rbd_top_$$mode.log 2>&1 || { tail -20 $(RBD_CHECKS)/rbd_top_$$mode.log; exit 1; }; \
	  tail -1 $(RBD_CHECKS)/rbd_top_$$mode.log; \
	done

$(RBD_TOP_PLACED):
	$(MAKE) -f $(RBD_ROOT)/flow/flow.mk top-place

# EARLY SIGNOFF
# The slice views that the top's configuration names follow the build folder.
RBD_SIGNOFF = signoff run -j $(NUM_CORES) -D build=$(RBD_BUILD)

early-slice: $(RBD_SLICE_PLACED)
	cd $(RBD_ROOT) && $(RBD_SIGNOFF) signoff/rbd_slice.toml --early $(RBD_SLICE_PLACED) --out $(RBD_BUILD)/signoff-early/rbd_slice

early-top: top-synth
	cd $(RBD_ROOT) && $(RBD_SIGNOFF) signoff/rbd_top.toml --early $(RBD_TOP_SYNTH) --out $(RBD_BUILD)/signoff-early/rbd_top

signoff-early: early-slice early-top

# FLOORPLAN CHECKS
check-floorplan: $(RBD_SLICE_PLACED)
	mkdir -p $(RBD_CHECKS)
	cd $(RBD_ROOT) && RBD_LEVEL=rbd_slice RBD_ODB=$(RBD_SLICE_PLACED) RBD_CHAINS_OUT=$(RBD_CHECKS)/rbd_slice_chains.txt \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(RBD_CHECKS)/rbd_slice_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(RBD_CHECKS)/rbd_slice_floorplan.log; exit $$status
	cd $(RBD_ROOT) && RBD_LEVEL=rbd_top \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(RBD_CHECKS)/rbd_top_settings.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(RBD_CHECKS)/rbd_top_settings.log; exit $$status

check-floorplan-top-placed: check-floorplan $(RBD_TOP_PLACED)
	cd $(RBD_ROOT) && RBD_LEVEL=rbd_top RBD_ODB=$(RBD_TOP_PLACED) RBD_OTHER_CHAINS=$(RBD_CHECKS)/rbd_slice_chains.txt \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(RBD_CHECKS)/rbd_top_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(RBD_CHECKS)/rbd_top_floorplan.log; exit $$status

# CHECK SELF-TEST
# A placed slice with a turned and overlapping macro, a pin on the wrong edge, a broken chain
# and an open supply, an SDC with a name that matches nothing and missing output delays, and
# top settings off the grid, above the layer limit and with a chain short. Every check must
# fail on them with its own message.
RBD_SELFTEST = $(RBD_CHECKS)/selftest

check-floorplan-selftest: $(RBD_SLICE_PLACED)
	rm -rf $(RBD_SELFTEST)
	mkdir -p $(RBD_SELFTEST)
	RBD_ODB=$(RBD_SLICE_PLACED) RBD_BAD_ODB=$(RBD_SELFTEST)/bad.odb \
	  openroad -exit -no_init -threads 1 $(RBD_ROOT)/flow/tests/corrupt_placement.tcl > $(RBD_SELFTEST)/corrupt.log 2>&1
	sed -e '/cluster_outputs$$/d' $(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc > $(RBD_SELFTEST)/bad.sdc
	echo 'set_input_delay 0 -clock core_clk [get_ports no_such_port]' >> $(RBD_SELFTEST)/bad.sdc
	sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' \
	  -e 's/^export RBD_SCAN_CHAINS = .*/export RBD_SCAN_CHAINS = 20/' \
	  -e 's/^export \(DIE\|CORE\)_AREA = .*/export \1_AREA = 0 0 283.4 371.52/' \
	  $(RBD_ROOT)/flow/rbd_top/config.mk > $(RBD_SELFTEST)/bad_top.mk
	cd $(RBD_ROOT) && ! RBD_LEVEL=rbd_slice RBD_ODB=$(RBD_SELFTEST)/bad.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(RBD_SELFTEST)/floorplan.log 2>&1
	for message in 'wanted MY flush west south' 'pins clu_\* misplaced' 'does not end on scan_out' 'FLOORPLAN CHECK FAILED'; do \
	  grep -q "$$message" $(RBD_SELFTEST)/floorplan.log || { echo "floorplan check missed: $$message"; exit 1; }; \
	done
	cd $(RBD_ROOT) && ! RBD_LEVEL=rbd_top RBD_CONFIG=$(RBD_SELFTEST)/bad_top.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(RBD_SELFTEST)/settings.log 2>&1
	for message in 'off the 1.728 x 8.64 um grid\|planned 376.704' 'routes up to M8' 'the package wants' 'FLOORPLAN CHECK FAILED'; do \
	  grep -q "$$message" $(RBD_SELFTEST)/settings.log || { echo "settings check missed: $$message"; exit 1; }; \
	done
	! RBD_ODB=$(RBD_SELFTEST)/bad.odb RBD_SDC=$(RBD_SELFTEST)/bad.sdc SIGNOFF_MODE=func \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/flow/scripts/ci_check.tcl > $(RBD_SELFTEST)/ci.log 2>&1
	for message in 'SDC names nothing' 'unconstrained endpoints' 'overlaps' 'supply pin .* is unconnected' 'check_power_grid VDD'; do \
	  grep -q "$$message" $(RBD_SELFTEST)/ci.log || { echo "CI check missed: $$message"; exit 1; }; \
	done
	@echo 'CHECK SELF-TEST PASSED: every check failed on its fault'

# LAYOUT PICTURES
RBD_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

# $(1) level, $(2) extra LEF files, $(3) height over width
# Arguments: level, extra LEFs, aspect, stage database, picture name.
define RBD_PICTURE
	mkdir -p $(RBD_CHECKS)
	echo 'read_db $(call RBD_RESULTS,$(1))/$(4).odb; write_def $(RBD_CHECKS)/$(1)_$(5).def' > $(RBD_CHECKS)/$(1)_$(5)_def.tcl
	openroad -exit -no_init $(RBD_CHECKS)/$(1)_$(5)_def.tcl > $(RBD_CHECKS)/$(1)_$(5)_def.log 2>&1
	klayout -zz -r $(RBD_ROOT)/flow/scripts/layout_image.py -rd def=$(RBD_CHECKS)/$(1)_$(5).def \
	  -rd lefs="$(RBD_LEFS) $(2)" -rd png=$(RBD_ROOT)/runs/$(1)_$(5).png -rd aspect=$(3)
endef

pictures: picture-slice picture-top

picture-slice:
	$(call RBD_PICTURE,rbd_slice,,1.69,3_place,placed)

picture-top:
	$(call RBD_PICTURE,rbd_top,$(RBD_VIEWS)/rbd_slice.lef,1.05,3_place,placed)

picture-slice-routed:
	$(call RBD_PICTURE,rbd_slice,,1.69,6_final,routed)

picture-top-routed:
	$(call RBD_PICTURE,rbd_top,$(RBD_VIEWS)/rbd_slice.lef,1.05,6_final,routed)

# BUMP SOURCES
# Prints the [power] sources of signoff/rbd_top.toml from the top's floorplan.
.PHONY: top-sources
top-sources:
	RBD_ODB=$(call RBD_RESULTS,rbd_top)/2_floorplan.odb \
	  openroad -exit -no_init $(RBD_ROOT)/scripts/bump_sources.tcl | sed -n '/^# Generated/,$$p'
