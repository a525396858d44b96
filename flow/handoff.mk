# HAND-OFF VIEWS
# Both levels' views come from the delivered layouts named by RBD_FINAL_SLICE and
# RBD_FINAL_TOP. Each Liberty corner is written in a session of its own, because with
# several corners loaded every view got the slow clock-to-output. The top's views read the
# slice's Liberty of the same corner from this hand-off. The constraints are the sign-off
# SDCs of the checkout unless HANDOFF_SLICE_SDC and HANDOFF_TOP_SDC name others.
RBD_HANDOFF ?= $(RBD_BUILD)/handoff
RBD_HANDOFF_THREADS ?= 2
HANDOFF_SLICE = $(RBD_HANDOFF)/rbd_slice
HANDOFF_TOP = $(RBD_HANDOFF)/rbd_top
HANDOFF_CHECKS = $(RBD_HANDOFF)/checks
HANDOFF_LOGS = $(RBD_HANDOFF)/logs
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func bist shift
HANDOFF_OPENROAD = nice -n 10 openroad -exit -no_init -threads $(RBD_HANDOFF_THREADS)
HANDOFF_STA = nice -n 10 sta -no_init -exit -threads $(RBD_HANDOFF_THREADS)
HANDOFF_SLICE_SDC = $(RBD_ROOT)/flow/rbd_slice/rbd_slice.sdc
HANDOFF_TOP_SDC = $(RBD_ROOT)/flow/rbd_top/rbd_top.sdc

HANDOFF_FILES = $(foreach level,rbd_slice rbd_top,\
	$(addprefix $(RBD_HANDOFF)/$(level)/$(level),.gds .lef .v .spef \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff handoff-views handoff-check handoff-selftest
.PHONY: handoff-check-lef handoff-check-gds handoff-check-liberty handoff-check-sdc

handoff: handoff-views handoff-check

handoff-views: $(HANDOFF_FILES) $(RBD_HANDOFF)/manifest.txt

# LAYOUT, NETLIST AND PARASITICS
# The flow extracts once, with the kit's only rule set, so one SPEF serves every corner.
$(HANDOFF_SLICE)/rbd_slice.%: $(RBD_FINAL_SLICE)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rbd_top.%: $(RBD_FINAL_TOP)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# ABSTRACTS
$(HANDOFF_SLICE)/rbd_slice.lef: $(RBD_FINAL_SLICE)/6_final.odb $(RBD_ROOT)/scripts/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_ODB=$< RBD_LEF=$@ $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/rbd_slice_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_slice_lef.log; exit 1; }

$(HANDOFF_TOP)/rbd_top.lef: $(RBD_FINAL_TOP)/6_final.odb $(RBD_ROOT)/scripts/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_ODB=$< RBD_LEF=$@ $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/rbd_top_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_top_lef.log; exit 1; }

# LIBERTY
$(HANDOFF_SLICE)/rbd_slice_%.lib: $(RBD_FINAL_SLICE)/6_final.odb $(RBD_FINAL_SLICE)/6_final.spef \
	  $(HANDOFF_SLICE_SDC) $(RBD_ROOT)/scripts/handoff_liberty.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_DESIGN=rbd_slice RBD_CORNER=$* RBD_ODB=$< RBD_SPEF=$(word 2,$^) RBD_SDC=$(HANDOFF_SLICE_SDC) RBD_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/rbd_slice_$*_lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_slice_$*_lib.log; exit 1; }

$(HANDOFF_TOP)/rbd_top_%.lib: $(RBD_FINAL_TOP)/6_final.odb $(RBD_FINAL_TOP)/6_final.spef \
	  $(HANDOFF_SLICE)/rbd_slice_%.lib $(HANDOFF_TOP_SDC) $(RBD_ROOT)/scripts/handoff_liberty.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_DESIGN=rbd_top RBD_CORNER=$* RBD_ODB=$< RBD_SPEF=$(word 2,$^) RBD_SLICE_LIB=$(word 3,$^) \
	  RBD_SDC=$(HANDOFF_TOP_SDC) RBD_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/rbd_top_$*_lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_top_$*_lib.log; exit 1; }

# CONSTRAINTS
# One file a mode, from the sign-off SDC read on the final database with its parasitics.
$(HANDOFF_SLICE)/rbd_slice_%.sdc: $(RBD_FINAL_SLICE)/6_final.odb $(RBD_FINAL_SLICE)/6_final.spef \
	  $(HANDOFF_SLICE_SDC) $(RBD_ROOT)/scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_DESIGN=rbd_slice RBD_MODE=$* RBD_ODB=$< RBD_SPEF=$(word 2,$^) RBD_SDC=$(HANDOFF_SLICE_SDC) RBD_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/rbd_slice_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_slice_$*_sdc.log; exit 1; }

$(HANDOFF_TOP)/rbd_top_%.sdc: $(RBD_FINAL_TOP)/6_final.odb $(RBD_FINAL_TOP)/6_final.spef \
	  $(HANDOFF_SLICE)/rbd_slice_SS.lib $(HANDOFF_SLICE)/rbd_slice_FF.lib $(HANDOFF_TOP_SDC) \
	  $(RBD_ROOT)/scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	RBD_DESIGN=rbd_top RBD_MODE=$* RBD_ODB=$< RBD_SPEF=$(word 2,$^) RBD_SLICE_LIBS="$(word 3,$^) $(word 4,$^)" \
	  RBD_SDC=$(HANDOFF_TOP_SDC) RBD_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/rbd_top_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rbd_top_$*_sdc.log; exit 1; }

# MANIFEST
# The sources, the commit and a checksum of every view and of the constraints read.
$(RBD_HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	{ echo "slice layout: $(RBD_FINAL_SLICE)"; \
	  echo "top layout: $(RBD_FINAL_TOP)"; \
	  echo "commit: $$(git -C $(RBD_ROOT) rev-parse --short HEAD)"; \
	  git -C $(RBD_ROOT) status --porcelain -- flow/handoff.mk 'scripts/handoff_*' | sed 's/^/not committed: /'; \
	  sha256sum $(HANDOFF_SLICE_SDC) $(HANDOFF_TOP_SDC); \
	  cd $(RBD_HANDOFF) && sha256sum $(patsubst $(RBD_HANDOFF)/%,%,$(HANDOFF_FILES)); } > $@

# CHECKS
# Each check reads a view back with another tool than the one that wrote it where it can,
# and compares it with the database or the layout that it stands for.
HANDOFF_SLICE_PORTS = clu_ray_ready clu_ray_valid clu_pkt_data[7] xbar_tx_valid xbar_tx_ready \
	xbar_rx_data[3] ring_out_valid ring_in_valid scan_out[0] scan_in[0]
HANDOFF_TOP_PORTS = clu0_ray_ready clu0_ray_valid clu3_pkt_data[7] clu2_pkt_credit spill_awvalid \
	spill_awready spill_rdata[0] ring_out_valid ring_in_valid scan_out[40]
HANDOFF_TOLERANCE_PS = 5

# Every check runs even when one before it fails. The GDS check runs the LEF check first.
handoff-check:
	status=0; \
	for check in gds liberty sdc; do \
	  $(MAKE) --no-print-directory handoff-check-$$check || status=1; \
	done; \
	exit $$status

# The abstract against the database: outline, every pin's direction, use and shapes, and the
# keep-out left open. It also writes the facts that the GDS check reads.
handoff-check-lef: $(HANDOFF_SLICE)/rbd_slice.lef $(HANDOFF_TOP)/rbd_top.lef
	mkdir -p $(HANDOFF_CHECKS)
	RBD_ODB=$(RBD_FINAL_SLICE)/6_final.odb RBD_LEF=$(HANDOFF_SLICE)/rbd_slice.lef RBD_FACTS=$(HANDOFF_CHECKS)/rbd_slice_facts.txt \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef_check.tcl > $(HANDOFF_CHECKS)/rbd_slice_lef.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(HANDOFF_CHECKS)/rbd_slice_lef.log; exit $$status
	RBD_ODB=$(RBD_FINAL_TOP)/6_final.odb RBD_LEF=$(HANDOFF_TOP)/rbd_top.lef RBD_FACTS=$(HANDOFF_CHECKS)/rbd_top_facts.txt \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef_check.tcl > $(HANDOFF_CHECKS)/rbd_top_lef.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(HANDOFF_CHECKS)/rbd_top_lef.log; exit $$status

# The top's GDS must hold the slice's GDS as delivered, four times where the database places
# it, and nothing below M6 in the keep-out. The banks' fakeram cells have no layout.
handoff-check-gds: handoff-check-lef $(HANDOFF_SLICE)/rbd_slice.gds $(HANDOFF_TOP)/rbd_top.gds
	klayout -b -r $(RBD_ROOT)/scripts/handoff_gds_check.py -rd design=rbd_slice -rd gds=$(HANDOFF_SLICE)/rbd_slice.gds \
	  -rd facts=$(HANDOFF_CHECKS)/rbd_slice_facts.txt -rd empty=fakeram7_64x256 | tee $(HANDOFF_CHECKS)/rbd_slice_gds.log; \
	  exit $${PIPESTATUS[0]}
	klayout -b -r $(RBD_ROOT)/scripts/handoff_gds_check.py -rd design=rbd_top -rd gds=$(HANDOFF_TOP)/rbd_top.gds \
	  -rd facts=$(HANDOFF_CHECKS)/rbd_top_facts.txt -rd empty=fakeram7_64x256 \
	  -rd merged=rbd_slice=$(HANDOFF_SLICE)/rbd_slice.gds | tee $(HANDOFF_CHECKS)/rbd_top_gds.log; \
	  exit $${PIPESTATUS[0]}

# Each level's Liberty against its own timing (routed netlist, SPEF, and at the top the
# slice's Liberty) on a few port paths, at every corner. The top's views are written in func,
# where the scan inputs have no path, so its ports leave them out.
# Arguments: level, SDC, ports, further settings of the flat role.
define HANDOFF_LIBERTY_CHECK
for corner in $(HANDOFF_CORNERS); do \
	  common="RBD_DESIGN=$(1) RBD_NETLIST=$(RBD_HANDOFF)/$(1)/$(1).v RBD_SDC=$(2) RBD_CORNER=$$corner \
	    RBD_FIGURES=$(HANDOFF_CHECKS)/$(1)_$${corner}_flat.txt RBD_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)"; \
	  env $$common RBD_PORTS="$(3)" RBD_ROLE=flat RBD_SPEF=$(RBD_HANDOFF)/$(1)/$(1).spef $(4) \
	    $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_liberty_check.tcl > $(HANDOFF_CHECKS)/$(1)_$${corner}_flat.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECKS)/$(1)_$${corner}_flat.log; failed=1; continue; }; \
	  env $$common RBD_PORTS="$(3)" RBD_ROLE=model RBD_LIB=$(RBD_HANDOFF)/$(1)/$(1)_$$corner.lib \
	    $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_liberty_check.tcl > $(HANDOFF_CHECKS)/$(1)_$${corner}_liberty.log 2>&1 \
	    || failed=1; \
	  sed -n '/^setting/,$$p' $(HANDOFF_CHECKS)/$(1)_$${corner}_liberty.log; \
	done;
endef

HANDOFF_LIBERTY_ENV = RBD_DESIGN=rbd_top RBD_NETLIST=$(HANDOFF_TOP)/rbd_top.v RBD_SDC=$(HANDOFF_TOP_SDC) \
	RBD_PORTS="$(HANDOFF_TOP_PORTS)" RBD_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS)

handoff-check-liberty: $(foreach level,rbd_slice rbd_top,$(foreach corner,$(HANDOFF_CORNERS),$(RBD_HANDOFF)/$(level)/$(level)_$(corner).lib) \
	  $(RBD_HANDOFF)/$(level)/$(level).v $(RBD_HANDOFF)/$(level)/$(level).spef)
	mkdir -p $(HANDOFF_CHECKS)
	failed=0; \
	$(call HANDOFF_LIBERTY_CHECK,rbd_slice,$(HANDOFF_SLICE_SDC),$(HANDOFF_SLICE_PORTS),) \
	$(call HANDOFF_LIBERTY_CHECK,rbd_top,$(HANDOFF_TOP_SDC),$(HANDOFF_TOP_PORTS),RBD_SLICE_LIB=$(HANDOFF_SLICE)/rbd_slice_$$corner.lib) \
	exit $$failed

# Every written SDC read back by OpenSTA on its level's netlist, without a message.
handoff-check-sdc: $(foreach level,rbd_slice rbd_top,$(foreach mode,$(HANDOFF_MODES),$(RBD_HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	  $(HANDOFF_SLICE)/rbd_slice.v $(HANDOFF_TOP)/rbd_top.v
	mkdir -p $(HANDOFF_CHECKS)
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  RBD_DESIGN=rbd_slice RBD_NETLIST=$(HANDOFF_SLICE)/rbd_slice.v RBD_SDC=$(HANDOFF_SLICE)/rbd_slice_$$mode.sdc \
	    $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECKS)/rbd_slice_$${mode}_sdc.log 2>&1 || failed=1; \
	  grep 'SDC CHECK\|^FAIL' $(HANDOFF_CHECKS)/rbd_slice_$${mode}_sdc.log; \
	  RBD_DESIGN=rbd_top RBD_NETLIST=$(HANDOFF_TOP)/rbd_top.v RBD_SDC=$(HANDOFF_TOP)/rbd_top_$$mode.sdc \
	    RBD_SLICE_LIB=$(HANDOFF_SLICE)/rbd_slice_SS.lib \
	    $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECKS)/rbd_top_$${mode}_sdc.log 2>&1 || failed=1; \
	  grep 'SDC CHECK\|^FAIL' $(HANDOFF_CHECKS)/rbd_top_$${mode}_sdc.log; \
	done; \
	exit $$failed

# CHECK SELF-TEST
# A slice abstract without one pin, a slice layout with one M2 shape taken out, facts that
# place u_slice2 R0, the top's FF Liberty in place of its SS one, and a top SDC that names a
# port it does not have; then each check with one of its files missing. Every check must fail
# on each. It reads the facts and the flat SS figures that make handoff-check leaves.
HANDOFF_SELFTEST = $(HANDOFF_CHECKS)/selftest
HANDOFF_MISSING = $(HANDOFF_SELFTEST)/missing

handoff-selftest: handoff-check-lef $(HANDOFF_CHECKS)/rbd_top_SS_flat.txt
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	sed '/^  PIN xbar_tx_valid$$/,/^  END xbar_tx_valid$$/d' $(HANDOFF_SLICE)/rbd_slice.lef > $(HANDOFF_SELFTEST)/bad.lef
	! RBD_ODB=$(RBD_FINAL_SLICE)/6_final.odb RBD_LEF=$(HANDOFF_SELFTEST)/bad.lef RBD_FACTS=$(HANDOFF_SELFTEST)/facts.txt \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef_check.tcl > $(HANDOFF_SELFTEST)/lef.log 2>&1
	grep -q 'port xbar_tx_valid has no pin' $(HANDOFF_SELFTEST)/lef.log || { echo 'LEF check missed the lost pin'; exit 1; }
	klayout -b -r $(RBD_ROOT)/scripts/handoff_corrupt_gds.py -rd gds=$(HANDOFF_SLICE)/rbd_slice.gds \
	  -rd out=$(HANDOFF_SELFTEST)/bad_slice.gds > $(HANDOFF_SELFTEST)/corrupt.log 2>&1
	! klayout -b -r $(RBD_ROOT)/scripts/handoff_gds_check.py -rd design=rbd_top -rd gds=$(HANDOFF_TOP)/rbd_top.gds \
	  -rd facts=$(HANDOFF_CHECKS)/rbd_top_facts.txt -rd empty=fakeram7_64x256 \
	  -rd merged=rbd_slice=$(HANDOFF_SELFTEST)/bad_slice.gds > $(HANDOFF_SELFTEST)/gds.log 2>&1
	grep -q 'rbd_slice: 1 x .* only in the merged cell' $(HANDOFF_SELFTEST)/gds.log || { echo 'GDS check missed the lost shape'; exit 1; }
	sed 's/^\(block u_slice2 rbd_slice\) MY /\1 R0 /' $(HANDOFF_CHECKS)/rbd_top_facts.txt > $(HANDOFF_SELFTEST)/turned_facts.txt
	! klayout -b -r $(RBD_ROOT)/scripts/handoff_gds_check.py -rd design=rbd_top -rd gds=$(HANDOFF_TOP)/rbd_top.gds \
	  -rd facts=$(HANDOFF_SELFTEST)/turned_facts.txt -rd empty=fakeram7_64x256 > $(HANDOFF_SELFTEST)/gds_turned.log 2>&1
	grep -q 'u_slice2 (rbd_slice, R0 .* placed 0 times' $(HANDOFF_SELFTEST)/gds_turned.log || { echo 'GDS check missed the turned slice'; exit 1; }
	! $(HANDOFF_LIBERTY_ENV) RBD_ROLE=model RBD_CORNER=SS RBD_LIB=$(HANDOFF_TOP)/rbd_top_FF.lib \
	  RBD_FIGURES=$(HANDOFF_CHECKS)/rbd_top_SS_flat.txt \
	  $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_liberty_check.tcl > $(HANDOFF_SELFTEST)/liberty.log 2>&1
	grep -q 'LIBERTY CHECK FAILED' $(HANDOFF_SELFTEST)/liberty.log || { echo 'Liberty check missed the wrong corner'; exit 1; }
	cp $(HANDOFF_TOP)/rbd_top_func.sdc $(HANDOFF_SELFTEST)/bad.sdc
	echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]' >> $(HANDOFF_SELFTEST)/bad.sdc
	! RBD_DESIGN=rbd_top RBD_NETLIST=$(HANDOFF_TOP)/rbd_top.v RBD_SDC=$(HANDOFF_SELFTEST)/bad.sdc \
	  RBD_SLICE_LIB=$(HANDOFF_SLICE)/rbd_slice_SS.lib \
	  $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_sdc_check.tcl > $(HANDOFF_SELFTEST)/sdc.log 2>&1
	grep -q 'no_such_port' $(HANDOFF_SELFTEST)/sdc.log || { echo 'SDC check missed the unknown port'; exit 1; }
	! RBD_ODB=$(RBD_FINAL_SLICE)/6_final.odb RBD_LEF=$(HANDOFF_MISSING).lef RBD_FACTS=$(HANDOFF_SELFTEST)/facts.txt \
	  $(HANDOFF_OPENROAD) $(RBD_ROOT)/scripts/handoff_lef_check.tcl > $(HANDOFF_SELFTEST)/lef_missing.log 2>&1
	! klayout -b -r $(RBD_ROOT)/scripts/handoff_gds_check.py -rd design=rbd_top -rd gds=$(HANDOFF_MISSING).gds \
	  -rd facts=$(HANDOFF_CHECKS)/rbd_top_facts.txt > $(HANDOFF_SELFTEST)/gds_missing.log 2>&1
	! $(HANDOFF_LIBERTY_ENV) RBD_ROLE=model RBD_CORNER=SS RBD_LIB=$(HANDOFF_MISSING).lib \
	  RBD_FIGURES=$(HANDOFF_CHECKS)/rbd_top_SS_flat.txt \
	  $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_liberty_check.tcl > $(HANDOFF_SELFTEST)/liberty_missing.log 2>&1
	! RBD_DESIGN=rbd_top RBD_NETLIST=$(HANDOFF_TOP)/rbd_top.v RBD_SDC=$(HANDOFF_MISSING).sdc \
	  $(HANDOFF_STA) $(RBD_ROOT)/scripts/handoff_sdc_check.tcl > $(HANDOFF_SELFTEST)/sdc_missing.log 2>&1
	for log in lef_missing gds_missing liberty_missing sdc_missing; do \
	  grep -q "cannot read .*missing" $(HANDOFF_SELFTEST)/$$log.log || { echo "$$log: no missing-file message"; exit 1; }; \
	done
	@echo 'HANDOFF SELF-TEST PASSED: every check failed on its bad input and on a missing file'
