# Top, with the partitions as hardened blocks

TOP := $(BUILD)/cru_top
TOP_FLOW := flow/cru_top
TOP_SDC := constraints/cru_top.flow.sdc
# cru_part comes from its Liberty, so its own file stays out. The front end checks every module
# that it reads, so the partition's units are read but not built, and the table macro's model
# only answers their lookup.
TOP_RTL := $(filter-out rtl/cru_part.sv,$(sort $(wildcard rtl/*.sv))) tb/fakeram7_64x256.sv
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_THREADS := 4
# Height of the spine between the partition rows (um)
TOP_SPINE ?= 80
# Centres of the descriptor and gathered-table memory pairs along the spine (um from the west
# edge), where the spine's horizontal traffic is lightest (runs/top_backend.rst, top-place-8)
TOP_DESC_X ?= 95
TOP_GATHER_X ?= 430
# The detailed router alone runs wider; its result repeats at this fixed count
TOP_DROUTE_THREADS := 11
# The ECO route ran at 10 threads (top-eco-3); a route repeats exactly only at its thread count
TOP_ECO_ROUTE_THREADS := 10
PART_VIEWS := $(PART)/views
TOP_RUN = TOP_DIR=$(TOP) TOP_SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS) TOP_SPINE=$(TOP_SPINE) \
  TOP_DESC_X=$(TOP_DESC_X) TOP_GATHER_X=$(TOP_GATHER_X) $(call TIME,$(TOP)/logs/$(1).time) \
  $(OPENROAD) -no_init -exit -threads $(if $(2),$(2),$(TOP_THREADS)) -log $(TOP)/logs/$(1).log \
  $(TOP_FLOW)/$(1).tcl
TOP_SYNTH_SETTINGS := $(ASAP7_USE_VT) $(DONT_USE_CELLS) $(shell $(YOSYS) -V 2>/dev/null)
TOP_SETTINGS := $(TOP_THREADS) $(TOP_DROUTE_THREADS) $(TOP_SPINE) $(TOP_DESC_X) $(TOP_GATHER_X) $(FLOW_VT) $(DONT_USE_CELLS) \
  $(shell $(OPENROAD) -version 2>/dev/null)
TOP_VIEWS := $(PART_VIEWS)/cru_part.lef $(PART_VIEWS)/cru_part_slow.lib $(PART_VIEWS)/cru_part_fast.lib

.PHONY: part-views synth-top floorplan-top place-top picture-top picture-final-top

part-views: $(TOP_VIEWS) $(PART_VIEWS)/cru_part_typical.lib
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_3_scan.odb
place-top: $(TOP)/3_place.odb
picture-top: $(TOP)/3_place.png
# The routed top; it reads the final DEF and never starts the flow.
picture-final-top:
	@test -f $(TOP)/6_final.def || { echo "picture-final-top: no $(TOP)/6_final.def"; exit 1; }
	PART_VIEWS=$(PART_VIEWS) python3 $(TOP_FLOW)/final_picture.py $(TOP)/6_final.def $(TOP)/6_final.png

# Partition views, one corner a session, from the routed partition and its extracted parasitics.
# CI names the placed database instead, with no SPEF.
PART_VIEW_DB ?= $(PART)/6_final.odb
PART_VIEW_SPEF ?= $(PART)/6_final.spef
$(PART_VIEWS)/cru_part_%.lib: $(PART_VIEW_DB) $(PART_SDC) $(TOP_FLOW)/part_views.tcl
	@mkdir -p $(PART_VIEWS)
	VIEW_CORNER=$* PART_DB=$(PART_VIEW_DB) PART_SPEF=$(PART_VIEW_SPEF) PART_SDC=$(PART_SDC) \
	  PART_VIEWS=$(PART_VIEWS) \
	  $(call TIME,$(PART_VIEWS)/$*.time) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) \
	  -log $(PART_VIEWS)/$*.log $(TOP_FLOW)/part_views.tcl

# The LEF comes with the slow view, and the sessions run one after another under make -j
$(PART_VIEWS)/cru_part.lef: $(PART_VIEWS)/cru_part_slow.lib
$(PART_VIEWS)/cru_part_typical.lib: | $(PART_VIEWS)/cru_part_slow.lib
$(PART_VIEWS)/cru_part_fast.lib: | $(PART_VIEWS)/cru_part_typical.lib

$(eval $(call stamp,$(TOP)/synth.stamp,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SDC),$(TOP_SYNTH_SETTINGS)))
# Synthesis only takes the partition's pins from its Liberty, so new views of the same
# partition leave it alone
$(TOP)/1_synth.v: $(TOP)/synth.stamp | $(TOP_VIEWS)
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP)/logs
	$(call TIME,$(TOP)/logs/1_synth.time) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_ORFS) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  PART_VIEWS=$(abspath $(PART_VIEWS)) NUM_CORES=$(TOP_THREADS) \
	  do-yosys-canonicalize do-yosys > $(TOP)/logs/1_synth.log 2>&1
	cp $(TOP_ORFS)/reports/asap7/cru_top/base/synth_stat.txt $(TOP)/1_synth.stat
	cp $(TOP_ORFS)/results/asap7/cru_top/base/1_2_yosys.v $@

$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(PART_VIEWS)/cru_part.lef,$(TOP_SETTINGS)))
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call TOP_RUN,floorplan)

$(eval $(call stamp,$(TOP)/pdn.stamp,$(TOP)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/grid.tcl,$(TOP_SETTINGS)))
$(TOP)/2_2_pdn.odb: $(TOP)/pdn.stamp
	$(call TOP_RUN,pdn)

$(eval $(call stamp,$(TOP)/scan.stamp,$(TOP)/2_2_pdn.odb $(TOP_FLOW)/scan_swap.tcl,$(TOP_SETTINGS)))
$(TOP)/2_3_scan.odb: $(TOP)/scan.stamp
	$(call TOP_RUN,scan_swap)

$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/2_3_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/port_routes.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(TOP_VIEWS),$(TOP_SETTINGS)))
$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call TOP_RUN,place)

$(TOP)/3_place.png: $(TOP)/3_place.odb $(TOP_FLOW)/picture.py
	PART_VIEWS=$(PART_VIEWS) python3 $(TOP_FLOW)/picture.py $(TOP)/3_place.def $@
include $(TOP_FLOW)/backend.mk
