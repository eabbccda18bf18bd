# FLAT TIMING
# Both levels as one netlist, each partition instance with its own copy of the partition's
# parasitics, in each sign-off mode at the slow and the fast corner. The flat SDC of a mode
# reads the top's constraints and the partition's own under each instance. The gate judges
# the reports against the pending list (rows flat/CHECK).
FLAT_DIR ?= $(ROOT)/build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS := 4
FLAT_INPUTS = $(foreach level,$(LEVELS),$(call results,$(level))/6_final.v $(call results,$(level))/6_final.spef)
FLAT_CONSTRAINTS = $(ROOT)/constraints/loden_lsw_flat_$(1).sdc $(ROOT)/constraints/loden_lsw_$(1).sdc \
	$(wildcard $(ROOT)/constraints/flat/*.sdc $(ROOT)/constraints/loden_lsw/*.sdc $(ROOT)/constraints/lsw_port/*.sdc)

define flat_rule
$(FLAT_DIR)/$(1)/$(2)/report.txt: $(FLAT_INPUTS) $(call FLAT_CONSTRAINTS,$(1)) $(ROOT)/flow/scripts/flat_timing.tcl
	mkdir -p $$(@D)
	rm -f $$@
	DESIGN_NAME=loden_lsw PARTITION_NAME=lsw_port FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  LIB_FILES="$(CORNER_FILES_$(2)) $(MACRO_LIBS)" \
	  TOP_NETLIST=$(call results,loden_lsw)/6_final.v TOP_SPEF=$(call results,loden_lsw)/6_final.spef \
	  PARTITION_NETLIST=$(call results,lsw_port)/6_final.v PARTITION_SPEF=$(call results,lsw_port)/6_final.spef \
	  FLAT_SDC=$(ROOT)/constraints/loden_lsw_flat_$(1).sdc FLAT_REPORT=$$@ \
	  $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit $(ROOT)/flow/scripts/flat_timing.tcl \
	  > $$(@D)/report.log 2>&1 || (tail -20 $$(@D)/report.log; exit 1)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)/report.txt))
	python3 $(ROOT)/scripts/flat_gate.py --dir $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --design loden_lsw --pending $(PENDING)
