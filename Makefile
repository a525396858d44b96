SHELL := /bin/bash
.DEFAULT_GOAL := test
NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: test model model-test cases-check bench params restage-selftest
.PHONY: signoff-ci-top signoff-ci-slice

# CI SUITE
# Sequences run side by side, each on its own share of the cores, 15 in all at any time. The
# slice placement has two followers: the top's early check, which reads the placed slice's
# views, and the slice's own checks, which also wait for the function sequence to take its cores.
CI_FUNCTION = model-test cases-check restage-selftest signoff-ci-slice params
CI_TOP = signoff-ci-top
CI_SLICE = ci-slice-place
CI_EARLY_TOP = early-top
CI_SLICE_CHECKS = early-slice check-floorplan check-floorplan-selftest view-check-placed view-check-selftest

test:
	scripts/run_groups.sh "NUM_CORES=4 SIGNOFF_JOBS=4 $(CI_FUNCTION)" "SIGNOFF_JOBS=7 $(CI_TOP)" \
	  "NUM_CORES=4 $(CI_SLICE)" "AFTER=3 NUM_CORES=4 $(CI_EARLY_TOP)" \
	  "AFTER=1,3 NUM_CORES=4 SIGNOFF_JOBS=4 $(CI_SLICE_CHECKS)"

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model all

# REFERENCE MODEL
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases-check:
	python3 model/gen_cases.py --check

# The content-dated stages (flow/flow.mk): a file whose content was seen gets its first date
# back, a changed one keeps its own, a record that does not match restores nothing.
restage-selftest:
	python3 scripts/restage.py --selftest

# BENCH
bench:
	scripts/run_bench.sh

params:
	scripts/check_params.sh

# SIGNOFF, FUNCTION
signoff-ci-top:
	signoff run signoff/rbd_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-ci/rbd_top

signoff-ci-slice:
	signoff run signoff/rbd_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-ci/rbd_slice

# FULL BUILD AND SIGN-OFF
# Both levels from RTL to GDS, signoff at both levels, then the project's own checks of what
# signoff does not measure. signoff's verdicts are in build/signoff/<level>/report.json.
# The slice is the ECO round on its routed base run, and the top ECO round rep2 on round rep1
# on its routed base run. The top's ECO rounds 1 to 12 in flow/flow.mk belong to the layout
# of the RTL before commit 6cb74d0 and are left out of this chain.
RBD_FINAL_SLICE = $(RBD_BUILD)/rbd_slice/results/asap7/rbd_slice/eco
RBD_FINAL_TOP = $(RBD_BUILD)/rbd_top/results/asap7/rbd_top/rep2
RBD_OWN = $(RBD_BUILD)/checks-own

.PHONY: signoff layouts signoff-runs own-checks flat-timing flat-timing-selftest layout-check ir-sum scan-shift reset-x
.PHONY: scan-isolation scan-isolation-selftest view-check view-check-placed view-check-selftest

signoff:
	scripts/run_steps.sh layouts signoff-runs flat-timing flat-timing-selftest layout-check ir-sum \
	  scan-shift reset-x scan-isolation view-check

layouts:
	$(MAKE) -f flow/flow.mk slice-final
	$(MAKE) -f flow/flow.mk slice-eco
	$(MAKE) -f flow/flow.mk slice-views RBD_VIEW_SOURCE=eco
	$(MAKE) -f flow/flow.mk top-final RBD_VIEW_SOURCE=eco
	$(MAKE) -f flow/flow.mk top-rep-2 RBD_VIEW_SOURCE=eco

signoff-runs:
	signoff run signoff/rbd_slice.toml -D build=$(RBD_BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/rbd_slice
	signoff run signoff/rbd_top.toml -D build=$(RBD_BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/rbd_top

own-checks: flat-timing flat-timing-selftest layout-check ir-sum scan-shift reset-x scan-isolation view-check

flat-timing:
	mkdir -p $(RBD_OWN)/flat
	RBD_TOP_NETLIST=$(RBD_FINAL_TOP)/6_final.v RBD_SLICE_NETLIST=$(RBD_FINAL_SLICE)/6_final.v \
	  RBD_TOP_SPEF=$(RBD_FINAL_TOP)/6_final.spef RBD_SLICE_SPEF=$(RBD_FINAL_SLICE)/6_final.spef \
	  RBD_OUT=$(RBD_OWN)/flat sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl

# The shift session with scan_en held on the port leaves the registers behind every clock gate
# without a clock, and must fail.
flat-timing-selftest:
	mkdir -p $(RBD_OWN)/flat_selftest
	! RBD_SHIFT_CASE=ports RBD_MODES=shift RBD_CORNERS=SS \
	  RBD_TOP_NETLIST=$(RBD_FINAL_TOP)/6_final.v RBD_SLICE_NETLIST=$(RBD_FINAL_SLICE)/6_final.v \
	  RBD_TOP_SPEF=$(RBD_FINAL_TOP)/6_final.spef RBD_SLICE_SPEF=$(RBD_FINAL_SLICE)/6_final.spef \
	  RBD_OUT=$(RBD_OWN)/flat_selftest sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl
	grep -q "registers without a clock" $(RBD_OWN)/flat_selftest/flat_shift_SS.log

layout-check:
	RBD_OUT=$(RBD_OWN)/layout RBD_SLICE_ODB=$(RBD_FINAL_SLICE)/6_final.odb \
	  RBD_SLICE_SPEF=$(RBD_FINAL_SLICE)/6_final.spef RBD_TOP_ODB=$(RBD_FINAL_TOP)/6_final.odb \
	  RBD_FLAT_OUT=$(RBD_OWN)/flat openroad -exit -no_init -threads 1 scripts/check_layout.tcl

ir-sum:
	python3 scripts/ir_sum.py build/signoff/rbd_top/report.json build/signoff/rbd_slice/report.json

scan-shift:
	scripts/scan_shift.sh rbd_slice $(RBD_FINAL_SLICE)/6_final.v
	scripts/scan_shift.sh rbd_top $(RBD_FINAL_TOP)/6_final.v $(RBD_FINAL_SLICE)/6_final.v

scan-isolation:
	python3 scripts/check_scan_isolation.py $(RBD_FINAL_SLICE)/6_final.v --top rbd_slice
	python3 scripts/check_scan_isolation.py $(RBD_FINAL_TOP)/6_final.v --top rbd_top

# One functional input moved onto a scan input, and one scan enable moved onto a scan input.
scan-isolation-selftest:
	mkdir -p $(RBD_OWN)/scan_isolation
	sed '0,/\.D(\([^)]*\))/s//.D(scan_in[0])/' $(RBD_FINAL_SLICE)/6_final.v > $(RBD_OWN)/scan_isolation/bad_d.v
	! python3 scripts/check_scan_isolation.py $(RBD_OWN)/scan_isolation/bad_d.v --top rbd_slice
	sed '0,/\.SE(\([^)]*\))/s//.SE(scan_in[1])/' $(RBD_FINAL_SLICE)/6_final.v > $(RBD_OWN)/scan_isolation/bad_se.v
	! python3 scripts/check_scan_isolation.py $(RBD_OWN)/scan_isolation/bad_se.v --top rbd_slice

# SLICE VIEW CHECK
# The slice's timing view against the slice itself with a load on every output
# (scripts/view_check.tcl): the delivered slice at SS and FF with its extraction, and in CI the
# placed slice with the placement estimate. The self test moves scan_out[7]'s driver 110 um
# from its pin on the placed slice, and the check must fail on that output.
define RBD_VIEW_CHECK
mkdir -p $(2) && { RBD_ODB=$(1) $(3) RBD_SDC=$(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc RBD_CORNER=$(4) RBD_OUT=$(2) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(RBD_ROOT)/scripts/view_check.tcl > $(2)/check_$(4).log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^view' $(2)/check_$(4).log; exit $$status; }
endef

view-check:
	$(call RBD_VIEW_CHECK,$(RBD_FINAL_SLICE)/6_final.odb,$(RBD_OWN)/view,RBD_SPEF=$(RBD_FINAL_SLICE)/6_final.spef,slow)
	$(call RBD_VIEW_CHECK,$(RBD_FINAL_SLICE)/6_final.odb,$(RBD_OWN)/view,RBD_SPEF=$(RBD_FINAL_SLICE)/6_final.spef,fast)

view-check-placed: $(RBD_SLICE_PLACED)
	$(call RBD_VIEW_CHECK,$(RBD_SLICE_PLACED),$(RBD_CHECKS)/view,,slow)

view-check-selftest: $(RBD_SLICE_PLACED)
	! ( $(call RBD_VIEW_CHECK,$(RBD_SLICE_PLACED),$(RBD_CHECKS)/view_selftest,RBD_VIEW_MOVE='scan_out[7] 110',slow) )
	grep -q '^FAIL scan_out\[7\]: the view' $(RBD_CHECKS)/view_selftest/view_slow.log
	@echo 'VIEW CHECK SELF-TEST PASSED: the check failed on the moved driver'

reset-x:
	scripts/reset_x.sh rbd_slice $(RBD_FINAL_SLICE)/6_final.v
	scripts/reset_x.sh rbd_top $(RBD_FINAL_TOP)/6_final.v $(RBD_FINAL_SLICE)/6_final.v

include flow/handoff.mk

# RING BIST AND BANK CAPTURE
# Netlists can be named on the command line, for a slice layout newer than the delivered one.
RBD_BIST_SLICE_NETLIST ?= $(RBD_FINAL_SLICE)/6_final.v
RBD_BIST_TOP_NETLIST ?= $(RBD_FINAL_TOP)/6_final.v

.PHONY: bist-ring-rtl bist-ring-gates bank-capture

bist-ring-rtl:
	scripts/bist_ring.sh rbd_slice
	scripts/bist_ring.sh rbd_top

bist-ring-gates:
	scripts/bist_ring.sh rbd_slice $(RBD_BIST_SLICE_NETLIST)
	scripts/bist_ring.sh rbd_top $(RBD_BIST_TOP_NETLIST) $(RBD_BIST_SLICE_NETLIST)

bank-capture:
	scripts/bank_capture.sh $(RBD_BIST_SLICE_NETLIST)
