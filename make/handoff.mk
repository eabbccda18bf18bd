# HAND-OFF
# Every view that chip integration receives, copied from the level's final build into one
# folder, with a manifest of sizes and SHA-256 sums. The views rule runs again where its
# output is missing or older than the database, or where the content of its inputs changed
# (the stamp in the Makefile's views rule); the GDS rule only where the GDS is missing.
HANDOFF_DIR ?= $(ROOT)/build/handoff

# Liberty and SPEF corners, named as the views rule names them
HANDOFF_CORNERS_lsw_port := slow typ fast
HANDOFF_CORNERS_loden_lsw := slow fast

# PLAIN CONSTRAINTS
# Each level's SDC of each mode and corner, written out from its final layout with every
# budget's reference register named, so that the hand-off reads without the sign-off
# helper. HANDOFF_LAYOUT_* is the run record's name of the layout that these files come
# from, and changes with a new layout. The helper's branch for the router's own sessions
# ranks the registers differently, so the open STA writes these, as sign-off times them.
HANDOFF_LAYOUT_lsw_port ?= P8
HANDOFF_LAYOUT_loden_lsw ?= T11
HANDOFF_STA ?= sta
HANDOFF_STA_THREADS ?= 4
HANDOFF_WORK ?= $(ROOT)/build/handoff-work
HANDOFF_MODES := func shift
CORNER_OF_slow := SS
CORNER_OF_typ := TT
CORNER_OF_fast := FF

# The top's SDC times the partitions by their views. The flat SDC is not handed off: its
# partition files are sourced under each instance by a procedure, which a plain file
# cannot keep, and make flat-timing reads it in the project.
HANDOFF_VARIANTS := lsw_port loden_lsw
VARIANT_CORNERS_lsw_port := slow typ fast
VARIANT_CORNERS_loden_lsw := slow fast
VARIANT_NETLISTS_lsw_port = $(HANDOFF_DIR)/lsw_port/lsw_port.v
VARIANT_NETLISTS_loden_lsw = $(HANDOFF_DIR)/loden_lsw/loden_lsw.v
VARIANT_VIEWS_lsw_port =
VARIANT_VIEWS_loden_lsw = $(HANDOFF_DIR)/lsw_port/lsw_port_$(1).lib
VARIANT_SPEF = $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VARIANT_CORNERS_$(1)),$(1)_$(mode)_$(corner).sdc))
HANDOFF_SDC_INPUTS := $(ROOT)/flow/scripts/handoff_sdc.tcl $(wildcard $(ROOT)/constraints/*.sdc $(ROOT)/constraints/*/*.sdc)

# $(1) variant, $(2) mode, $(3) corner (slow, typ, fast)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_INPUTS) $(VARIANT_NETLISTS_$(1)) \
		$(call VARIANT_SPEF,$(1),$(3)) $(call VARIANT_VIEWS_$(1),$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_CORNER=$(CORNER_OF_$(3)) HANDOFF_MODE=$(2) DESIGN_NAME=$(1) \
	  LIB_FILES="$(CORNER_FILES_$(CORNER_OF_$(3))) $(MACRO_LIBS) $(call VARIANT_VIEWS_$(1),$(3))" \
	  NETLISTS="$(VARIANT_NETLISTS_$(1))" SPEF=$(call VARIANT_SPEF,$(1),$(3)) \
	  SOURCE_SDC=$(ROOT)/constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_$(1)) \
	  HANDOFF_NETLIST_SUM="$$$$(sha256sum $(VARIANT_NETLISTS_$(1)) | cut -c1-16 | tr '\n' ' ')" \
	  $(HANDOFF_STA) -threads $(HANDOFF_STA_THREADS) -exit $(ROOT)/flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 || (tail -5 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VARIANT_CORNERS_$(variant)),\
	$(eval $(call handoff_sdc_rule,$(variant),$(mode),$(corner))))))

# EXPECTED FILES
handoff_files = $(1)/$(1).lef $(1)/$(1).gds $(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
	$(addprefix $(1)/,$(call HANDOFF_SDC_FILES,$(1)))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level))) loden_lsw/loden_lsw.bumps.toml

# COPIES
# The views rule writes every corner's Liberty and the LEF in one recipe, named by its slow
# Liberty. The final netlist is the flow's, without physical-only cells. The kit has one
# extraction, so every corner's SPEF is the same file.
define handoff_rule
$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/$(1).lef: \
		$(HANDOFF_DIR)/$(1)/%: $(BUILD_$(1))/views/$(1)_slow.lib
	mkdir -p $$(@D)
	cp $(BUILD_$(1))/views/$$* $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call results,$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(call results,$(1))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# A GDS older than its database is not made again here, because the GDS rule starts from
# synthesis, which any newer source file sets off, and would delete the routed databases.
$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.odb
	@if [ -e $$@ ]; then echo "$$@ is older than the final database; run make $(1)-gds"; exit 1; fi
	$(MAKE) $(1)-gds

# written by the flow's report step with the final database
$(call results,$(1))/6_final.v $(call results,$(1))/6_final.spef: $(call results,$(1))/6_final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

$(HANDOFF_DIR)/loden_lsw/loden_lsw.bumps.toml: $(ROOT)/signoff/loden_lsw.bumps.toml
	mkdir -p $(@D)
	cp $< $@

# MANIFEST
# The check runs every time, since the commit and the state of the tree change without any
# file here changing.
.PHONY: handoff handoff-manifest
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) lsw_port-def loden_lsw-def
	python3 $(ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --repo $(ROOT) $(HANDOFF_FILES)

# Only a manifest from a clean tree names a commit that holds every source.
HANDOFF_MANIFEST_COPY ?= $(ROOT)/doc/handoff_manifest.txt
handoff-manifest: handoff
	@grep -qx 'tree    clean' $(HANDOFF_DIR)/MANIFEST.txt || \
	  (echo "handoff-manifest: $(HANDOFF_DIR)/MANIFEST.txt was written from a tree with changes"; exit 1)
	cp $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_MANIFEST_COPY)

# HAND-OFF TIMING
# Each plain SDC read with only the hand-off's netlist, views and SPEF and the kit's Liberty,
# at the slow and the fast corner. Each must give the figures that the same session gives
# with the project's own constraints, and its worst slacks are set against the sign-off
# runs. With HANDOFF_PARASITICS=signoff the same sessions read the sign-off runs' own
# extraction instead, which tells apart what the parasitics give from what the SDC gives.
HANDOFF_PARASITICS ?= handoff
HANDOFF_TIMING_DIR ?= $(ROOT)/build/handoff-timing/$(HANDOFF_PARASITICS)
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_SIGNOFF ?= $(ROOT)/build/signoff
SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(CORNER_OF_$(2)).spef
TIMING_SPEF = $(if $(filter signoff,$(HANDOFF_PARASITICS)),$(call SIGNOFF_SPEF,$(1),$(2)),$(call VARIANT_SPEF,$(1),$(2)))

# $(1) variant, $(2) mode, $(3) corner, $(4) report, $(5) SDC, $(6) set for the project's own
# constraints, which the same session must read to the same figures
define handoff_timing_rule
$(4): $(5) $(ROOT)/flow/scripts/handoff_timing.tcl $(VARIANT_NETLISTS_$(1)) $(call VARIANT_SPEF,$(1),$(3))
	mkdir -p $$(@D)
	rm -f $$@
	HANDOFF_CORNER=$(CORNER_OF_$(3)) HANDOFF_MODE=$(2) DESIGN_NAME=$(1) \
	  LIB_FILES="$(CORNER_FILES_$(CORNER_OF_$(3))) $(MACRO_LIBS) $(call VARIANT_VIEWS_$(1),$(3))" \
	  NETLISTS="$(VARIANT_NETLISTS_$(1))" SPEF=$(call TIMING_SPEF,$(1),$(3)) \
	  HANDOFF_SDC=$(strip $(5)) HANDOFF_REPORT=$$@ $(if $(6),SOURCE_CONSTRAINTS=1) \
	  $(HANDOFF_STA) -threads $(HANDOFF_STA_THREADS) -exit $(ROOT)/flow/scripts/handoff_timing.tcl \
	  > $$(@:.txt=.log) 2>&1 || (tail -5 $$(@:.txt=.log); exit 1)
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(eval $(call handoff_timing_rule,$(variant),$(mode),$(corner),$(HANDOFF_TIMING_DIR)/$(variant)_$(mode)_$(corner).txt,\
	  $(HANDOFF_DIR)/$(variant)/$(variant)_$(mode)_$(corner).sdc,)) \
	$(eval $(call handoff_timing_rule,$(variant),$(mode),$(corner),$(HANDOFF_TIMING_DIR)/source/$(variant)_$(mode)_$(corner).txt,\
	  $(ROOT)/constraints/$(variant)_$(mode).sdc,source)))))

HANDOFF_TIMING_REPORTS := $(foreach variant,$(HANDOFF_VARIANTS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(HANDOFF_TIMING_DIR)/$(variant)_$(mode)_$(corner).txt)))

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TIMING_REPORTS) $(addprefix $(HANDOFF_TIMING_DIR)/source/,$(notdir $(HANDOFF_TIMING_REPORTS)))
	python3 $(ROOT)/scripts/handoff_timing.py --dir $(HANDOFF_TIMING_DIR) --handoff $(HANDOFF_DIR) \
	  --signoff $(HANDOFF_SIGNOFF) --kit $(PLATFORM_DIR) \
	  $(if $(filter signoff,$(HANDOFF_PARASITICS)),--also $(HANDOFF_SIGNOFF)) $(HANDOFF_TIMING_REPORTS)
