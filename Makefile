# Didcot-CRU build

BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. The later stages may also swap critical cells to SLVT,
# which keeps SLVT to a few percent of the cells.
ASAP7_USE_VT ?= LVT RVT
FLOW_VT ?= LVT RVT SLVT
export FLOW_HOME NUM_CORES DONT_USE_CELLS ASAP7_USE_VT FLOW_VT

OPENROAD ?= openroad
YOSYS ?= yosys
TIME = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(1)

.PHONY: synth-part floorplan-part place-part cts-part route-part final-part FORCE
FORCE:

# A stage reruns when the hash of its inputs and settings changes, whatever the files' dates.
# $(1) stamp, $(2) input files, $(3) settings
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Partition

PART := $(BUILD)/cru_part
PART_FLOW := flow/cru_part
PART_SDC := constraints/cru_part.flow.sdc
TOP_ONLY_RTL := $(addprefix rtl/,cru_top.sv ld_if.sv res_if.sv job_seq.sv combiner.sv chal_if.sv \
  tail_unit.sv ahb_regs.sv cdc_sync.sv mbist_ctrl.sv reset_sync.sv sram_128x64.sv reg_bank.sv)
PART_RTL := rtl/cru_pkg.sv $(filter-out rtl/cru_pkg.sv $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
PART_ORFS := $(abspath $(PART))/orfs
PART_RUN = PART_DIR=$(PART) PART_SDC=$(PART_SDC) $(call TIME,$(PART)/logs/$(1).time) \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(PART)/logs/$(1).log $(PART_FLOW)/$(1).tcl
SYNTH_SETTINGS := $(ASAP7_USE_VT) $(DONT_USE_CELLS) $(shell $(YOSYS) -V 2>/dev/null)
PART_SETTINGS := $(NUM_CORES) $(FLOW_VT) $(DONT_USE_CELLS) $(shell $(OPENROAD) -version 2>/dev/null)

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_3_scan.odb
place-part: $(PART)/3_place.odb
cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
final-part: $(PART)/6_final.gds

$(eval $(call stamp,$(PART)/synth.stamp,$(PART_RTL) $(PART_FLOW)/config.mk,$(SYNTH_SETTINGS)))
$(PART)/1_synth.v: $(PART)/synth.stamp
	rm -rf $(PART_ORFS)
	mkdir -p $(PART)/logs
	$(call TIME,$(PART)/logs/1_synth.time) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) WORK_HOME=$(PART_ORFS) \
	  VERILOG_FILES="$(abspath $(PART_RTL))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  do-yosys-canonicalize do-yosys > $(PART)/logs/1_synth.log 2>&1
	cp $(PART_ORFS)/reports/asap7/cru_part/base/synth_stat.txt $(PART)/1_synth.stat
	cp $(PART_ORFS)/results/asap7/cru_part/base/1_2_yosys.v $@

$(eval $(call stamp,$(PART)/floorplan.stamp,$(PART)/1_synth.v $(PART_FLOW)/floorplan.tcl $(PART_FLOW)/libraries.tcl,$(PART_SETTINGS)))
$(PART)/2_1_floorplan.odb: $(PART)/floorplan.stamp
	$(call PART_RUN,floorplan)

$(eval $(call stamp,$(PART)/pdn.stamp,$(PART)/2_1_floorplan.odb $(PART_FLOW)/pdn.tcl,$(PART_SETTINGS)))
$(PART)/2_2_pdn.odb: $(PART)/pdn.stamp
	$(call PART_RUN,pdn)

$(eval $(call stamp,$(PART)/scan.stamp,$(PART)/2_2_pdn.odb $(PART_FLOW)/scan_swap.tcl,$(PART_SETTINGS)))
$(PART)/2_3_scan.odb: $(PART)/scan.stamp
	$(call PART_RUN,scan_swap)

$(eval $(call stamp,$(PART)/place.stamp,$(PART)/2_3_scan.odb $(PART_FLOW)/place.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART)/3_place.odb: $(PART)/place.stamp
	$(call PART_RUN,place)

$(eval $(call stamp,$(PART)/cts.stamp,$(PART)/3_place.odb $(PART_FLOW)/cts.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART)/4_cts.odb: $(PART)/cts.stamp
	$(call PART_RUN,cts)

$(eval $(call stamp,$(PART)/route.stamp,$(PART)/4_cts.odb $(PART_FLOW)/route.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART)/5_route.odb: $(PART)/route.stamp
	$(call PART_RUN,route)

# The ECO on extracted parasitics is off unless PART_ECO = 1: its first run rerouted the whole
# block and did not converge in the time that a run has (runs/part_backend.rst, part-eco-1), so
# the final stage takes the routed database as it is. It runs in three sessions, as at the top:
# extraction to SPEF alone (eco_extract.tcl), the repairs (eco.tcl), and a detailed route that
# keeps the untouched wires (eco_route.tcl), run again with the nets of pins that it reports
# without access (DRT-1231) cleared, up to four times.
PART_ECO ?= 0
ifeq ($(PART_ECO),1)
$(eval $(call stamp,$(PART)/eco_extract.stamp,$(PART)/5_route.odb $(PART_FLOW)/eco_extract.tcl,$(PART_SETTINGS)))
$(PART)/5_route.spef: $(PART)/eco_extract.stamp
	$(call PART_RUN,eco_extract)

$(eval $(call stamp,$(PART)/eco.stamp,$(PART)/5_route.odb $(PART)/5_route.spef $(PART_FLOW)/eco.tcl $(PART_FLOW)/eco_wires.tcl $(PART_FLOW)/eco_clock.tcl $(PART_FLOW)/clock_balance.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART)/5_3_eco_grt.odb: $(PART)/eco.stamp
	$(call PART_RUN,eco)

# The partition's ECO route takes every net from its guides (eco_route.tcl, ECO_ROUTE_ALL)
PART_ECO_ROUTE_ALL ?= 1
$(eval $(call stamp,$(PART)/eco_route.stamp,$(PART)/5_3_eco_grt.odb $(PART_FLOW)/eco_route.tcl,$(PART_SETTINGS) $(PART_ECO_ROUTE_ALL)))
$(PART)/5_3_eco.odb: $(PART)/eco_route.stamp
	rm -f $(PART)/eco_clear_pins.txt
	for attempt in 1 2 3 4; do \
	  if ECO_ROUTE_ALL=$(PART_ECO_ROUTE_ALL) ECO_CLEAR_PINS=$(abspath $(PART))/eco_clear_pins.txt $(call PART_RUN,eco_route); then exit 0; fi; \
	  cp $(PART)/logs/eco_route.log $(PART)/logs/eco_route.$$attempt.log; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(PART)/logs/eco_route.log | sed 's/.*Pin //'); \
	  if [ -z "$$pins" ]; then exit 1; fi; \
	  echo "$$pins" >> $(PART)/eco_clear_pins.txt; \
	done; exit 1
else
$(PART)/5_3_eco.odb: $(PART)/5_route.odb
	cp $< $@
endif

# Clock ECO on the routed partition (clock_eco.tcl): the clock groups balanced again on the
# extracted parasitics. An experiment, run by hand with make clock-eco-part; the final stage does not
# take its database (runs/part_backend.rst, part-clock-eco-1).
.PHONY: clock-eco-part
clock-eco-part: $(PART)/5_4_clock_eco_grt.odb
$(eval $(call stamp,$(PART)/clock_eco.stamp,$(PART)/5_route.odb $(PART_FLOW)/clock_eco.tcl $(PART_FLOW)/clock_balance.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART)/5_4_clock_eco_grt.odb: $(PART)/clock_eco.stamp
	$(call PART_RUN,clock_eco)

# Clock tree balanced on routed arrivals (flow/cru_part/cts_cal.tcl), an experiment in a folder of
# its own (PART_CAL); the final stage does not take it. make clock-means-part writes
# flow/cru_part/clock_means.tsv (committed) from the routed partition; make route-cal-part balances
# the committed flow's 4_cts.odb again on that table and routes it with route.tcl; make
# means-cal-part extracts the result and measures its groups and slack.
PART_CAL := $(BUILD)/cru_part_cal
PART_CAL_RUN = PART_DIR=$(PART_CAL) PART_SDC=$(PART_SDC) $(call TIME,$(PART_CAL)/logs/$(1).time) \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(PART_CAL)/logs/$(1).log $(PART_FLOW)/$(1).tcl
.PHONY: clock-means-part cts-cal-part route-cal-part means-cal-part
clock-means-part:
	@test -f $(PART)/6_final.odb -a -f $(PART)/6_final.spef || { echo "clock-means-part: no $(PART)/6_final.odb or .spef"; exit 1; }
	MEANS_DB=$(PART)/6_final.odb MEANS_SPEF=$(PART)/6_final.spef MEANS_OUT=$(PART_FLOW)/clock_means.tsv \
	  PART_SDC=$(PART_SDC) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(PART)/logs/clock_means.log \
	  $(PART_FLOW)/clock_means.tcl
cts-cal-part: $(PART_CAL)/4_cts.odb
route-cal-part: $(PART_CAL)/5_route.odb
$(eval $(call stamp,$(PART_CAL)/cts.stamp,$(PART)/4_cts.odb $(PART_FLOW)/cts_cal.tcl $(PART_FLOW)/clock_balance.tcl $(PART_FLOW)/clock_means.tsv $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART_CAL)/4_cts.odb: $(PART_CAL)/cts.stamp
	mkdir -p $(PART_CAL)/logs
	CTS_DB=$(PART)/4_cts.odb CLOCK_MEANS=$(PART_FLOW)/clock_means.tsv $(call PART_CAL_RUN,cts_cal)
$(eval $(call stamp,$(PART_CAL)/route.stamp,$(PART_CAL)/4_cts.odb $(PART_FLOW)/route.tcl $(PART_FLOW)/libraries.tcl $(PART_SDC),$(PART_SETTINGS)))
$(PART_CAL)/5_route.odb: $(PART_CAL)/route.stamp
	$(call PART_CAL_RUN,route)
means-cal-part: $(PART_CAL)/5_route.odb
	$(call PART_CAL_RUN,eco_extract)
	MEANS_DB=$(PART_CAL)/5_route.odb MEANS_SPEF=$(PART_CAL)/5_route.spef MEANS_OUT=$(PART_CAL)/clock_means.tsv \
	  PART_SDC=$(PART_SDC) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(PART_CAL)/logs/clock_means.log \
	  $(PART_FLOW)/clock_means.tcl

$(eval $(call stamp,$(PART)/final.stamp,$(PART)/5_3_eco.odb $(PART_FLOW)/final.tcl,$(PART_SETTINGS)))
$(PART)/6_final.odb: $(PART)/final.stamp
	$(call PART_RUN,final)

# GDS by the flow's own KLayout merge, from the final DEF in its results folder
PART_RESULTS := $(PART_ORFS)/results/asap7/cru_part/base
$(PART)/6_final.gds: $(PART)/6_final.odb
	mkdir -p $(PART_RESULTS)
	cp $(PART)/6_final.def $(PART_RESULTS)/6_final.def
	$(call TIME,$(PART)/logs/6_gds.time) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(PART_FLOW)/config.mk) WORK_HOME=$(PART_ORFS) \
	  ASAP7_USE_VT="$(FLOW_VT)" do-gds > $(PART)/logs/6_gds.log 2>&1
	cp $(PART_RESULTS)/6_final.gds $@
include flow/cru_top/top.mk
include flow/checks.mk
include flow/signoff.mk
include flow/timing.mk
include flow/power.mk

# Landing checks, the README's test command
.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# Partition picture, from a DEF of its placed database
.PHONY: picture-part
picture-part: $(PART)/3_place.png

$(PART)/3_place.png: $(PART)/3_place.odb $(PART_FLOW)/picture.py
	echo 'read_db $(PART)/3_place.odb; write_def $(PART)/3_place.def' | $(OPENROAD) -no_init -exit > $(PART)/logs/def.log 2>&1
	python3 $(PART_FLOW)/picture.py $(PART)/3_place.def $@

# Whole sign-off: every level rebuilt from the sources, the signoff command on each (partition
# first, recorded in runs/signoff.csv), then the project's own checks. Each step runs even when an
# earlier one fails, and the make fails if any did.
.PHONY: signoff signoff-part signoff-top own-checks
SIGNOFF_JOBS ?= $(NUM_CORES)

signoff:
	mkdir -p $(BUILD)
	$(call TIME,$(BUILD)/signoff.time) sh -c '$(MAKE) -k signoff-part signoff-top; levels=$$?; \
	  $(MAKE) -k own-checks; own=$$?; exit $$((levels | own))'; \
	  status=$$?; cat $(BUILD)/signoff.time; exit $$status

signoff-part: final-part
	signoff run signoff/cru_part.toml -j $(SIGNOFF_JOBS) --record

signoff-top: final-top signoff-part
	signoff run signoff/cru_top.toml -j $(SIGNOFF_JOBS) --record

own-checks:
	$(MAKE) -k stitch-diff-top scan-shift-sim scan-inert-sim-top four-state-sim flat-timing clock-skew slvt-share ir-clock-cells \
	  idle-power
