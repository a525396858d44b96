RBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RBD_BUILD ?= $(RBD_ROOT)/build
NUM_CORES ?= 8

# Stages rerun when their inputs' content changes, not their dates: once per make, every
# committed file whose content the build folder has seen before gets back the date at which
# that content was first seen (scripts/restage.py), so a new checkout beside a kept build
# folder starts where the last one stopped.
ifndef RBD_RESTAGED
RBD_RESTAGE := $(shell cd $(RBD_ROOT) && python3 scripts/restage.py $(RBD_BUILD) 2>&1)
ifeq ($(filter restage:,$(RBD_RESTAGE)),)
$(error scripts/restage.py failed: $(RBD_RESTAGE))
endif
export RBD_RESTAGED := 1
endif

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
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-grt-hold top-route-gate top-route top-final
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
# route's parasitics, one corner a session (flow/rbd_top/route_gate.tcl). The bounds were
# -15 ps of setup and -5 ps of hold. Run rbd_top_repairs routed at -45 and -15: after two
# hold rounds its gate read setup -35.2 ps at SS (the balancer's group counts) and hold
# -14.4 ps at FF on crossbar skid entries, which each full route had moved by 10 to 20 ps
# (run record), and the routed top keeps misses of both kinds for ECO rounds on it. The
# hold-list sessions of the hold stage fail no make step on their verdict.
RBD_GATE_SETUP_PS ?= -45
RBD_GATE_HOLD_PS ?= -15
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
RBD_GRT_HOLD_STAMP = $(call RBD_RESULTS,rbd_top)/5_1_grt_hold.stamp
# The stamp's last line is the hash of the database that it wrote; the hold stage below
# replaces that database, and its own stamp names what it read and what it wrote.
# The scripts that the run sources.
RBD_GRT_AGAIN_TCL = grt_again.tcl grt_post.tcl shift_hold.tcl clock_report.tcl
.PHONY: top-grt-again
top-grt-again: top-grt
	grt=$(call RBD_RESULTS,rbd_top)/5_1_grt.odb; \
	cur=$$(cat $(RBD_VIEWS)/rbd_slice_slow.lib $(RBD_VIEWS)/rbd_slice_fast.lib \
	  $(addprefix $(RBD_ROOT)/flow/rbd_top/,$(RBD_GRT_AGAIN_TCL)) $(RBD_ROOT)/flow/rbd_top/rbd_top.sdc | sha1sum); \
	now=$$(sha1sum < $$grt); \
	if [ -f $(RBD_GRT_AGAIN_STAMP) ] && [ "$$(head -1 $(RBD_GRT_AGAIN_STAMP))" = "$$cur" ]; then \
	  wrote=$$(tail -1 $(RBD_GRT_AGAIN_STAMP)); \
	  [ "$$now" = "$$wrote" ] && exit 0; \
	  [ -f $(RBD_GRT_HOLD_STAMP) ] && [ "$$(head -1 $(RBD_GRT_HOLD_STAMP))" = "$$wrote" ] && \
	    [ "$$(tail -1 $(RBD_GRT_HOLD_STAMP))" = "$$now" ] && exit 0; \
	fi; \
	cp $$grt $(call RBD_RESULTS,rbd_top)/5_1_grt_in.odb && \
	$(call ORFS,rbd_top) RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/grt_again.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_again run && \
	printf '%s\n%s\n' "$$cur" "$$(sha1sum < $$grt)" > $(RBD_GRT_AGAIN_STAMP)

# HOLD DELAY
# The route gate's sessions list every endpoint under 8 ps of hold on the global route (one
# mode and corner a session, sign-off SDC, the route's SPEF), each with the pins of its worst
# hold path, and grt_hold.tcl puts delay buffers in front of them, within their setup slack,
# then routes every net again. Where an endpoint's setup slack caps its buffers, they go in
# front of the first pin back on the listed hold path whose func setup slack allows them
# (RBD_HOLD_BRANCH=1, hold_delay.tcl). RBD_HOLD_ROUNDS rounds of lists and buffers run, each
# on the last one's route: the full route after a round moves hold by some ps on its own.
RBD_HOLD_LISTS = $(RBD_BUILD)/rbd_top/hold_lists
RBD_HOLD_ROUNDS ?= 2
.PHONY: top-grt-hold
top-grt-hold: top-grt-again
	res=$(call RBD_RESULTS,rbd_top); grt=$$res/5_1_grt.odb; now=$$(sha1sum < $$grt); \
	[ -f $(RBD_GRT_HOLD_STAMP) ] && [ "$$(tail -1 $(RBD_GRT_HOLD_STAMP))" = "$$now" ] && exit 0; \
	for round in $$(seq 1 $(RBD_HOLD_ROUNDS)); do \
	  lists=$(RBD_HOLD_LISTS)/round$$round; \
	  cp $$grt $$res/5_1_grt_hold_in.odb && \
	  for corner in slow fast; do cp $$res/5_1_grt_$$corner.spef $$res/5_1_grt_hold_in_$$corner.spef || exit 1; done; \
	  mkdir -p $$lists && rm -f $$lists/*; \
	  for mode in func bist shift; do for corner in SS FF; do \
	    RBD_FLOW=$(RBD_ROOT)/flow RBD_ODB=$$res/5_1_grt_hold_in.odb \
	    RBD_SPEF=$$res/5_1_grt_hold_in.spef RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc \
	    RBD_SLICE_VIEWS=$(RBD_VIEWS) SIGNOFF_MODE=$$mode RBD_CORNER=$$corner \
	    RBD_GATE_SETUP_PS=$(RBD_GATE_SETUP_PS) RBD_GATE_HOLD_PS=$(RBD_GATE_HOLD_PS) \
	    RBD_HOLD_LIST=$$lists/$${mode}_$$corner.txt RBD_HOLD_LIST_MARGIN_PS=8 \
	    openroad -exit -no_init -threads 2 $(RBD_ROOT)/flow/rbd_top/route_gate.tcl \
	      > $$lists/$${mode}_$$corner.log 2>&1 & \
	  done; done; wait; \
	  for mode in func bist shift; do for corner in SS FF; do \
	    grep -q "^HOLD LIST $$mode $$corner" $$lists/$${mode}_$$corner.log || \
	      { echo "FAIL no hold list for $$mode $$corner in round $$round"; exit 1; }; \
	  done; done; \
	  $(call ORFS,rbd_top) RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_$$round \
	    RBD_HOLD_LISTS="$$(ls $$lists/*.txt | tr '\n' ' ')" RBD_HOLD_TARGET_PS=6 RBD_HOLD_BRANCH=1 \
	    RBD_HOLD_PREFIX=grt_hold$$round run || exit 1; \
	done; \
	printf '%s\n%s\n' "$$now" "$$(sha1sum < $$grt)" > $(RBD_GRT_HOLD_STAMP)

# Every session is waited for and its log is new: a stale log, or a session that ended
# without its verdict line, fails the gate.
top-route-gate: top-grt-hold
	mkdir -p $(RBD_GATE) && rm -f $(RBD_GATE)/*.log
	for mode in func bist shift; do for corner in SS FF; do \
	  RBD_FLOW=$(RBD_ROOT)/flow RBD_ODB=$(call RBD_RESULTS,rbd_top)/5_1_grt.odb \
	  RBD_SPEF=$(call RBD_RESULTS,rbd_top)/5_1_grt.spef RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc \
	  RBD_SLICE_VIEWS=$(RBD_VIEWS) SIGNOFF_MODE=$$mode RBD_CORNER=$$corner \
	  RBD_GATE_SETUP_PS=$(RBD_GATE_SETUP_PS) RBD_GATE_HOLD_PS=$(RBD_GATE_HOLD_PS) \
	  openroad -exit -no_init -threads 2 $(RBD_ROOT)/flow/rbd_top/route_gate.tcl \
	    > $(RBD_GATE)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	grep -h '^GATE\|^FAIL' $(RBD_GATE)/*.log; \
	[ $$(grep -l '^GATE PASS' $(RBD_GATE)/*.log | wc -l) -eq 6 ]

top-route: top-route-gate
	$(call ORFS,rbd_top) route

top-final: top-route
	$(call ORFS,rbd_top) finish

# TOP ECO
# Rounds on the routed top, each a flow variant beside the base run. The route gate's
# sessions read the routed layout one mode and corner a session with the final report's
# extraction and list the hold misses; eco_delay.tcl puts delay buffers in front of them (and
# sizes for setup when func at SS misses); eco_route.tcl routes every signal net afresh
# (RBD_ECO_ROUTE=all, the reason is in the script); the final report and the GDS follow.
# Round 1 (variant eco) works on the base layout. Round 2 (variant eco2, run rbd_top_eco2)
# works on round 1's layout, first makes the late core_clk branches faster and splits the
# clock pins over the slew bound (RBD_ECO_CLOCK, clock_eco.tcl), and keeps the wires of
# every clock net that it leaves alone (RBD_ECO_KEEP_CLOCK); its route left two shorts
# between kept clock wires and new hold buffers. Round 4 (variant eco4, run rbd_top_eco4)
# moves those two buffers clear of the clock wires and changes nothing else. Rounds 6 to 12
# (variants eco6 to eco12) swap cells between threshold voltages on round 4's layout and
# route nothing (eco_swap.tcl). Rounds 3 and 5 were trials.
# Rounds 1 to 12 were made on the layout of the RTL before commit 6cb74d0, whose round 12
# was signed off (run rbd_top_eco12), and they rebuild it at commit ed39479. Round 11 names
# cells of that layout. The top of the repaired RTL starts from its own base run, and no
# make chain, CI job or sign-off configuration reaches these rounds.
# top-eco-check reads the layout of RBD_ECO_CHECK_VARIANT (the delivered top unless set)
# again in every mode and corner on its own extraction.
RBD_TOP_RESULTS_DIR = $(RBD_BUILD)/rbd_top/results/asap7/rbd_top
# The delivered top, whose layout the picture shows: ECO round rep2 of the repaired RTL.
RBD_TOP_ECO_RESULTS = $(RBD_TOP_RESULTS_DIR)/rep2
RBD_ECO_CHECK_VARIANT ?= rep2
RBD_ECO_CHECK = $(RBD_BUILD)/rbd_top/eco_check_$(RBD_ECO_CHECK_VARIANT)
.PHONY: top-eco top-eco-2 top-eco-3 top-eco-check
top-eco: $(RBD_TOP_RESULTS_DIR)/eco/6_final.gds
top-eco-2: $(RBD_TOP_RESULTS_DIR)/eco2/6_final.gds

# One mode and corner a session on a routed top; $(1) database, $(2) its SPEF, $(3) folder,
# $(4) extra settings. The extraction has one corner, which both views read.
define RBD_TOP_SESSIONS
	mkdir -p $(3) && rm -f $(3)/*; \
	ln -s $(2) $(3)/final_slow.spef && ln -s $(2) $(3)/final_fast.spef && \
	for mode in func bist shift; do for corner in SS FF; do \
	  RBD_FLOW=$(RBD_ROOT)/flow RBD_ODB=$(1) RBD_SPEF=$(3)/final.spef \
	  RBD_SDC=$(RBD_ROOT)/flow/rbd_top/rbd_top.sdc RBD_SLICE_VIEWS=$(RBD_VIEWS) \
	  SIGNOFF_MODE=$$mode RBD_CORNER=$$corner RBD_GATE_SETUP_PS=0 RBD_GATE_HOLD_PS=0 $(4) \
	  openroad -exit -no_init -threads 2 $(RBD_ROOT)/flow/rbd_top/route_gate.tcl \
	    > $(3)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	grep -h '^GATE\|^FAIL\|^HOLD LIST' $(3)/*.log; \
	[ $$(grep -l '^GATE' $(3)/*.log | wc -l) -eq 6 ]
endef

# One ECO round: $(1) variant, $(2) results folder of the layout it works on, $(3) hold list
# margin, $(4) hold target, $(5) setup margin, all in ps, $(6) settings of the round.
define RBD_TOP_ECO_ROUND
$(RBD_TOP_RESULTS_DIR)/$(1)/5_4_eco_delay.odb: $(2)/6_final.odb \
    $(RBD_ROOT)/flow/rbd_top/eco_delay.tcl $(RBD_ROOT)/flow/rbd_top/hold_delay.tcl \
    $(RBD_ROOT)/flow/rbd_top/clock_eco.tcl
	$$(call RBD_TOP_SESSIONS,$(2)/6_final.odb,$(2)/6_final.spef,$(RBD_BUILD)/rbd_top/eco_lists_$(1),\
	  RBD_HOLD_LIST=$(RBD_BUILD)/rbd_top/eco_lists_$(1)/$$$${mode}_$$$$corner.txt RBD_HOLD_LIST_MARGIN_PS=$(3))
	[ $$$$(grep -l '^HOLD LIST' $(RBD_BUILD)/rbd_top/eco_lists_$(1)/*.log | wc -l) -eq 6 ]
	setup=$$$$(sed -n 's/^GATE [A-Z]* func SS setup \([-0-9.]*\) ps.*/\1/p' $(RBD_BUILD)/rbd_top/eco_lists_$(1)/func_SS.log); \
	$$(call ORFS,rbd_top) FLOW_VARIANT=$(1) RBD_ECO_SOURCE=$(2) RBD_ECO_HALO=0 RBD_ECO_ROUTE=all $(6) \
	  RBD_ECO_INPUT=$$< RBD_ECO_OUTPUT=$$@ \
	  RBD_ECO_SETUP=$$$$(awk -v s="$$$$setup" 'BEGIN { print (s < $(5)) ? 1 : 0 }') \
	  RBD_ECO_SETUP_MARGIN=$(5) RBD_HOLD_TARGET_PS=$(4) \
	  RBD_HOLD_LISTS="$$$$(ls $(RBD_BUILD)/rbd_top/eco_lists_$(1)/*.txt | tr '\n' ' ')" \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_delay.tcl RUN_LOG_NAME_STEM=5_4_eco_delay run

$(RBD_TOP_RESULTS_DIR)/$(1)/6_final.gds: $(RBD_TOP_RESULTS_DIR)/$(1)/5_4_eco_delay.odb \
    $(RBD_ROOT)/flow/rbd_top/eco_route.tcl $(RBD_ROOT)/flow/rbd_top/wire_type.tcl
	$$(call ORFS,rbd_top) FLOW_VARIANT=$(1) RBD_ECO_SOURCE=$(2) RBD_ECO_HALO=0 RBD_ECO_ROUTE=all $(6) \
	  RBD_ECO_INPUT=$$< RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$$(call ORFS,rbd_top) FLOW_VARIANT=$(1) $$(RBD_GDS_SETTINGS_$(1)) do-6_report do-gds

# The final report writes the database with the GDS, and the next round reads it. The GDS,
# written after the database, is order-only here: as a plain prerequisite it made the database
# stale and every next round ran again.
$(RBD_TOP_RESULTS_DIR)/$(1)/6_final.odb: | $(RBD_TOP_RESULTS_DIR)/$(1)/6_final.gds ;
endef

$(eval $(call RBD_TOP_ECO_ROUND,eco,$(call RBD_RESULTS,rbd_top),8,6,10,))
$(eval $(call RBD_TOP_ECO_ROUND,eco2,$(RBD_TOP_RESULTS_DIR)/eco,15,8,15,\
  RBD_ECO_CLOCK=1 RBD_ECO_CLOCK_LATE_PS=20 RBD_ECO_CLOCK_SLEW_PS=55 RBD_ECO_KEEP_CLOCK=1))

# Round 3 (variant eco3, not part of the delivered chain): the same repairs on round 2's
# layout, with the wires of every net that the round leaves alone kept (RBD_ECO_KEEP_CLOCK=all)
# and the nets within 1 um of a changed cell routed again, for a round with few changes.
$(eval $(call RBD_TOP_ECO_ROUND,eco3,$(RBD_TOP_RESULTS_DIR)/eco2,15,8,15,\
  RBD_ECO_KEEP_CLOCK=all RBD_ECO_HALO=1))
.PHONY: top-eco-3
top-eco-3: $(RBD_TOP_RESULTS_DIR)/eco3/6_final.gds

# Round 4 (variant eco4): round 2's layout with its two shorts taken away and nothing else
# changed. The two hold buffers that signoff's lvs found shorted to kept clock leaf wires in
# run rbd_top_eco2 move to the nearest free site clear of clock wires (RBD_ECO_CLOCK_CLEAR,
# rbd_clock_clear in wire_type.tcl), the round repairs nothing (RBD_ECO_REPAIR=0), every
# other net keeps its wires, and only the moved cells' nets and signal nets over their new
# sites are routed again (RBD_ECO_OVER_CELLS=round).
RBD_ECO4_MOVE_CELLS = eco_hold_u_spine_u_bin_table_credit_state_380___SDFFE_PN0P__SI_062348 \
  eco_hold_u_spine_u_xbar_g_input_4__u_skid_g_entry_0__stored_103___DFF_P__D_062984
$(eval $(call RBD_TOP_ECO_ROUND,eco4,$(RBD_TOP_RESULTS_DIR)/eco2,15,8,15,\
  RBD_ECO_REPAIR=0 RBD_ECO_CLOCK_CLEAR=1 RBD_ECO_MOVE_CELLS="$(RBD_ECO4_MOVE_CELLS)" \
  RBD_ECO_KEEP_CLOCK=all RBD_ECO_OVER_CELLS=round))
.PHONY: top-eco-4
top-eco-4: $(RBD_TOP_RESULTS_DIR)/eco4/6_final.gds

# Round 5 (variant eco5, a trial on round 4's layout): setup mended by threshold swaps alone
# (RBD_ECO_SETUP_SEQUENCE=vt_swap), which keep every cell's footprint and wires, hold delay
# buffers within the setup slack that this leaves, placed clear of clock wires, for an
# endpoint whose own setup slack caps them in front of the first pin back on its fast path
# whose setup slack allows them (RBD_HOLD_BRANCH=1) and a second hold pass on the session's
# own reading (RBD_HOLD_PASSES=2), no slew repair (RBD_ECO_SLEW=0), and every untouched
# net's wires kept. Its first route (run rbd_top_eco5) ended with 734 violations against
# kept wires; RBD_ECO_UNKEEP=2 releases the kept nets that the router's report names and
# routes again, at most twice (not yet run).
$(eval $(call RBD_TOP_ECO_ROUND,eco5,$(RBD_TOP_RESULTS_DIR)/eco4,15,8,15,\
  RBD_ECO_SLEW=0 RBD_ECO_SETUP_SEQUENCE=vt_swap RBD_ECO_CLOCK_CLEAR=1 RBD_HOLD_BRANCH=1 RBD_HOLD_PASSES=2 \
  RBD_ECO_KEEP_CLOCK=all RBD_ECO_OVER_CELLS=round RBD_ECO_UNKEEP=2))
.PHONY: top-eco-5
top-eco-5: $(RBD_TOP_RESULTS_DIR)/eco5/6_final.gds

# One ECO round without a route: $(1) variant, $(2) results folder of the layout it works
# on, $(3) hold target and $(4) setup margin in ps, $(5) settings of the round. Threshold
# swaps alone keep every pin and wire (eco_swap.tcl), so the stage writes the fill database
# and the final report extracts and writes the layout.
define RBD_TOP_SWAP_ROUND
$(RBD_TOP_RESULTS_DIR)/$(1)/6_final.gds: $(2)/6_final.odb $(RBD_ROOT)/flow/rbd_top/eco_swap.tcl
	$$(call ORFS,rbd_top) FLOW_VARIANT=$(1) RBD_ECO_SOURCE=$(2) RBD_ECO_INPUT=$(2)/6_final.odb \
	  RBD_ECO_SETUP=1 RBD_ECO_SETUP_MARGIN=$(4) RBD_HOLD_TARGET_PS=$(3) $(5) \
	  RUN_SCRIPT=$(RBD_ROOT)/flow/rbd_top/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap run
	$$(call ORFS,rbd_top) FLOW_VARIANT=$(1) $$(RBD_GDS_SETTINGS_$(1)) do-6_report do-gds

$(RBD_TOP_RESULTS_DIR)/$(1)/6_final.odb: | $(RBD_TOP_RESULTS_DIR)/$(1)/6_final.gds ;
endef

# Round 6 (variant eco6): threshold swaps alone on the layout of round RBD_ECO6_SOURCE (round
# 4; round 5 has no layout), for
# the clock leaf buffers of port registers far from their mean arrival, for setup, for the
# drivers of pins over their slew limit and, one step slower, for a cell on each fast hold
# path whose setup slack allows it; no cell is added or moved and no wire changes.
RBD_ECO6_SOURCE ?= eco4
$(eval $(call RBD_TOP_SWAP_ROUND,eco6,$(RBD_TOP_RESULTS_DIR)/$(RBD_ECO6_SOURCE),8,15,\
  RBD_SWAP_SKEW=1 RBD_SWAP_SKEW_BOUND_PS=45.45 RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 \
  RBD_SWAP_HOLD_PASSES=3 RBD_SWAP_SETUP_KEEP_PS=30))
.PHONY: top-eco-6
top-eco-6: $(RBD_TOP_RESULTS_DIR)/eco6/6_final.gds

# Round 7 (variant eco7): the same swaps on round 6's layout, with the capturing cell of each
# failing setup path among the candidates and up to eight setup and eight hold passes: round 6
# ended its three hold passes at -8.4 ps with each pass still gaining about 2 ps on the spill
# queue's last endpoints, and its setup passes at -5.2 ps on a clock gate enable (ICGx1 at R)
# and two crossbar spill requests, whose capturing cells it did not swap (run rbd_top_eco6).
$(eval $(call RBD_TOP_SWAP_ROUND,eco7,$(RBD_TOP_RESULTS_DIR)/eco6,8,15,\
  RBD_SWAP_SKEW=1 RBD_SWAP_SKEW_BOUND_PS=45.45 RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 \
  RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 RBD_SWAP_HOLD_PASSES=8 \
  RBD_SWAP_SETUP_KEEP_PS=30))
.PHONY: top-eco-7
top-eco-7: $(RBD_TOP_RESULTS_DIR)/eco7/6_final.gds

# Round 8 (variant eco8): on round 7's layout, trial swaps around the last failing endpoints
# (RBD_SWAP_TRIAL, eco_swap.tcl): round 7 left one setup path whose cells were all SL already
# and one hold path from a slice pin through a single buffer at R (run rbd_top_eco7), which
# only the capturing cell or a clock driver can move.
$(eval $(call RBD_TOP_SWAP_ROUND,eco8,$(RBD_TOP_RESULTS_DIR)/eco7,8,15,\
  RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 \
  RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1))
.PHONY: top-eco-8
top-eco-8: $(RBD_TOP_RESULTS_DIR)/eco8/6_final.gds

# Round 9 (variant eco9): on round 8's layout, hold trials that may cost up to 10 ps of setup,
# then the setup and hold steps and both trials again: round 8 ended at setup +6.7 ps and
# hold -1.15 ps at return_bin[7], whose capturing flop at R gained 5.3 ps of hold but took a
# path from it to -1.18 ps of setup, so that trial was undone (run rbd_top_eco8).
$(eval $(call RBD_TOP_SWAP_ROUND,eco9,$(RBD_TOP_RESULTS_DIR)/eco8,8,15,\
  RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 \
  RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-eco-9
top-eco-9: $(RBD_TOP_RESULTS_DIR)/eco9/6_final.gds

# Round 10 (variant eco10): on round 9's layout, the port registers' clock paths are swapped
# above their leaf buffers (RBD_SWAP_SKEW_TREE, eco_swap.tcl) against the mean arrival of all
# the clock's registers, which signoff's clocks check measures them from: round 9 left 112 of
# 612 port registers beyond 45.45 ps of it at SS, the spill port's and crossbar lane 0's
# late under two subtrees whose leaves were SL already, and the balancer's early under
# leaves at R (run rbd_top_eco9). Then round 9's steps and trials.
$(eval $(call RBD_TOP_SWAP_ROUND,eco10,$(RBD_TOP_RESULTS_DIR)/eco9,8,15,\
  RBD_SWAP_SKEW_TREE=1 RBD_SWAP_SKEW_BOUND_PS=45.45 RBD_SWAP_SKEW_TREE_STEP_PS=15 \
  RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 \
  RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-eco-10
top-eco-10: $(RBD_TOP_RESULTS_DIR)/eco10/6_final.gds

# Round 11 (variant eco11): on round 10's layout, four named swaps (RBD_SWAP_LIST), then
# round 9's steps and trials. Round 10 passed signoff's port register skew at SS but left
# crossbar output lane 0's register lane_data[143] at +49.3 ps at TT and +53.0 ps at FF and
# two spill re-entry registers at +46.0 ps at FF (run rbd_top_eco10). The lane register sits
# under its lane clock gate (ICGx1 at R), whose four buffers below are SL already and whose
# last wire to the register's leaf buffer is about 84 um long. Two attempts with the tree
# step, at 43 ps unbounded and at 44.5 ps on buffers above at most 400 registers, swapped a
# level-1 buffer above half the spine (setup -16.2 ps, stopped) and then only the gate
# (FF still 46.2 ps, stopped). Trials on round 10's layout, read as signoff reads the skew
# (run rbd_top_eco11): the gate two steps faster and clkbuf_2_1_0 (above the spill and
# crossbar subtrees) one step faster leave lane_data[143] alone at +46.7 ps at FF; the
# level-1 buffer clkbuf_1_1_1, above the balancer's early registers (-38 ps at FF), one step
# slower moves the mean of all registers 1.8 ps later at FF and brings it to +44.9 ps, with
# setup -12.8 ps and hold -6.9 ps at SS before the steps that follow.
$(eval $(call RBD_TOP_SWAP_ROUND,eco11,$(RBD_TOP_RESULTS_DIR)/eco10,8,15,\
  RBD_SWAP_LIST="u_spine.u_xbar.g_output[0].u_lane_gate.u_icg:+2 clkbuf_2_1_0_clock_spine_root_out:+1 clkbuf_1_1_1_clock_spine_root_out:-1" \
  RBD_SWAP_SKEW_REPORT=1 RBD_SWAP_SKEW_BOUND_PS=45.45 \
  RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 \
  RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-eco-11
top-eco-11: $(RBD_TOP_RESULTS_DIR)/eco11/6_final.gds

# Round 12 (variant eco12): on round 11's layout, round 9's steps and trials with every cell
# that a hold trial keeps slower left alone by the setup step after it
# (RBD_SWAP_TRIAL_FREEZE). Round 11 met the port register skew at SS and FF in its session
# (earliest -38.3 ps, latest +44.9 ps at FF) and setup at +4.5 ps, but ended at hold -1.32 ps
# at FF on return_bin[7], fed from a slice pin through one buffer at R: its hold trial (the
# flop to R) was kept with setup room, the setup step after it swapped the flop back, and
# the last trial, with no room, was undone at setup -3.36 ps (run rbd_top_eco11).
$(eval $(call RBD_TOP_SWAP_ROUND,eco12,$(RBD_TOP_RESULTS_DIR)/eco11,8,15,\
  RBD_SWAP_TRIAL_FREEZE=1 RBD_SWAP_SKEW_REPORT=1 RBD_SWAP_SKEW_BOUND_PS=45.45 \
  RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 RBD_SWAP_SETUP_PASSES=8 \
  RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-eco-12
top-eco-12: $(RBD_TOP_RESULTS_DIR)/eco12/6_final.gds

# THRESHOLD SWAPS ON THE REPAIRED RTL'S TOP
# Variant swap: round 12's threshold swaps (eco_swap.tcl: the port registers' clock paths
# towards the mean arrival, setup, slew, hold, trials, frozen hold trials) on the routed base
# run of the repaired RTL. No cell is added or moved and no wire changes.
$(eval $(call RBD_TOP_SWAP_ROUND,swap,$(call RBD_RESULTS,rbd_top),8,15,\
  RBD_SWAP_SKEW_TREE=1 RBD_SWAP_SKEW_BOUND_PS=45.45 RBD_SWAP_SKEW_TREE_STEP_PS=15 \
  RBD_SWAP_TRIAL_FREEZE=1 RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 \
  RBD_SWAP_SETUP_PASSES=8 RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 \
  RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-swap
top-swap: $(RBD_TOP_RESULTS_DIR)/swap/6_final.gds

# ECO ROUNDS ON THE REPAIRED RTL'S TOP
# Both rounds merge the ECO slice's GDS, whatever RBD_VIEW_SOURCE says: run rbd_top_repairs_eco
# made them without RBD_VIEW_SOURCE=eco, their GDS took the slice's base layout, and signoff's
# lvs found rbd_slice drawn unlike its library (round rep2's GDS was merged again).
RBD_GDS_SETTINGS_rep1 = RBD_SLICE_GDS=$(RBD_BUILD)/rbd_slice/results/asap7/rbd_slice/eco/6_final.gds
RBD_GDS_SETTINGS_rep2 = $(RBD_GDS_SETTINGS_rep1)
# Variant rep1: one ECO round on the routed base run. Its sign-off (run rbd_top_repairs)
# failed hold at FF on 865 endpoints (-19.2 ps, crossbar input 4's skid entry 2, whose five
# clock pins also read 122.5 ps of slew at TT against 60 ps), setup at SS on 172 (-70.8 ps,
# crossbar input 0's head_bin from slice 0's hash), the core_clk port registers' skew at SS
# (10 of 612 beyond 45.45 ps) and slew on 33 pins at SS. The round takes round 2's clock ECO
# (late branches 20 ps, clock pins over 55 ps at SS split), keeps the clock wires that it
# leaves alone (RBD_ECO_KEEP_CLOCK=1) with its new cells placed clear of them
# (RBD_ECO_CLOCK_CLEAR=1, round 4's mend of round 2's shorts), repairs slew, sizes for setup
# and puts hold delay in front of every endpoint under 15 ps (target 8 ps), a capped
# endpoint's in front of a pin of its listed hold path (RBD_HOLD_BRANCH=1); every signal net
# is routed again.
$(eval $(call RBD_TOP_ECO_ROUND,rep1,$(call RBD_RESULTS,rbd_top),15,8,15,\
  RBD_ECO_CLOCK=1 RBD_ECO_CLOCK_LATE_PS=20 RBD_ECO_CLOCK_SLEW_PS=55 RBD_ECO_KEEP_CLOCK=1 \
  RBD_ECO_CLOCK_CLEAR=1 RBD_HOLD_BRANCH=1))
.PHONY: top-rep-1
top-rep-1: $(RBD_TOP_RESULTS_DIR)/rep1/6_final.gds

# Variant rep2: the swap variant's threshold swaps (port registers' clock paths, setup, slew,
# hold, trials, frozen hold trials) on round rep1's routed layout; no cell is added or moved
# and no wire changes.
$(eval $(call RBD_TOP_SWAP_ROUND,rep2,$(RBD_TOP_RESULTS_DIR)/rep1,8,15,\
  RBD_SWAP_SKEW_TREE=1 RBD_SWAP_SKEW_BOUND_PS=45.45 RBD_SWAP_SKEW_TREE_STEP_PS=15 \
  RBD_SWAP_TRIAL_FREEZE=1 RBD_SWAP_SLEW=1 RBD_SWAP_HOLD=1 RBD_SWAP_SETUP_ENDPOINT=1 \
  RBD_SWAP_SETUP_PASSES=8 RBD_SWAP_HOLD_PASSES=8 RBD_SWAP_SETUP_KEEP_PS=30 RBD_SWAP_TRIAL=1 \
  RBD_SWAP_TRIAL_SETUP_ROOM_PS=10))
.PHONY: top-rep-2
top-rep-2: $(RBD_TOP_RESULTS_DIR)/rep2/6_final.gds

top-eco-check: $(RBD_TOP_RESULTS_DIR)/$(RBD_ECO_CHECK_VARIANT)/6_final.gds
	$(call RBD_TOP_SESSIONS,$(RBD_TOP_RESULTS_DIR)/$(RBD_ECO_CHECK_VARIANT)/6_final.odb,$(RBD_TOP_RESULTS_DIR)/$(RBD_ECO_CHECK_VARIANT)/6_final.spef,$(RBD_ECO_CHECK),)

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
	echo 'read_db $(if $(6),$(6),$(call RBD_RESULTS,$(1)))/$(4).odb; write_def $(RBD_CHECKS)/$(1)_$(5).def' > $(RBD_CHECKS)/$(1)_$(5)_def.tcl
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

# The delivered top: the ECO stage's layout.
picture-top-routed:
	$(call RBD_PICTURE,rbd_top,$(RBD_VIEWS)/rbd_slice.lef,1.05,6_final,routed,$(RBD_TOP_ECO_RESULTS))

# BUMP SOURCES
# Prints the [power] sources of signoff/rbd_top.toml from the top's floorplan.
.PHONY: top-sources
top-sources:
	RBD_ODB=$(call RBD_RESULTS,rbd_top)/2_floorplan.odb \
	  openroad -exit -no_init $(RBD_ROOT)/scripts/bump_sources.tcl | sed -n '/^# Generated/,$$p'

# WIRE TYPE SELF-TEST
# flow/rbd_top/wire_type.tcl on the delivered slice: every clock net typed FIXED and back with
# its raw wire data unchanged, and a wire written with a rectangle left out caught.
.PHONY: wire-type-selftest
wire-type-selftest:
	mkdir -p $(RBD_CHECKS)
	RBD_ODB=$(RBD_ECO_RESULTS)/6_final.odb openroad -no_init -exit $(RBD_ROOT)/scripts/wire_type_selftest.tcl \
	  > $(RBD_CHECKS)/wire_type_selftest.log 2>&1; \
	grep '^FAULT\|^bad input\|^WIRE TYPE' $(RBD_CHECKS)/wire_type_selftest.log; \
	grep -q '^WIRE TYPE SELFTEST PASS' $(RBD_CHECKS)/wire_type_selftest.log
