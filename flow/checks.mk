# Own checks on the placed databases. They read what is built and never rebuild it, so a
# missing database fails the check.

CHECK_THREADS ?= 4
CHECK_TOP := $(BUILD)/cru_top

# $(1) level directory, $(2) flow directory, $(3) SDC, $(4) check
define run_check
	@test -f $(1)/3_place.odb || { echo "$(4): no $(1)/3_place.odb"; exit 1; }
	@mkdir -p $(1)/logs
	CHECK_DB=$(1)/3_place.odb CHECK_FLOW=$(2) CHECK_SDC=$(3) CHECK_CHAINS=$(1)/scan_chains.txt \
	  PART_VIEWS=$(PART)/views $(call TIME,$(1)/logs/$(4).time) \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) -log $(1)/logs/$(4).log scripts/$(4).tcl
endef

.PHONY: check-placed-part check-floorplan-part check-placed-top check-floorplan-top

check-placed-part:
	$(call run_check,$(PART),$(PART_FLOW),$(PART_SDC),check_placed)

check-floorplan-part:
	$(call run_check,$(PART),$(PART_FLOW),$(PART_SDC),check_floorplan)

check-placed-top:
	$(call run_check,$(CHECK_TOP),flow/cru_top,constraints/cru_top.flow.sdc,check_placed)

check-floorplan-top:
	$(call run_check,$(CHECK_TOP),flow/cru_top,constraints/cru_top.flow.sdc,check_floorplan)
