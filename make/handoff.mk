# HAND-OFF
# Every view that chip integration receives, copied from the level's final build into one
# folder, with a manifest of sizes and SHA-256 sums. The views rule runs again where its
# output is missing or older than the database, or where the content of its inputs changed
# (the stamp in the Makefile's views rule); the GDS rule only where the GDS is missing.
HANDOFF_DIR ?= $(ROOT)/build/handoff

# Liberty and SPEF corners, named as the views rule names them
HANDOFF_CORNERS_lsw_port := slow typ fast
HANDOFF_CORNERS_loden_lsw := slow fast

# SDC entry files by mode, and the folders that they source from
HANDOFF_SDC_lsw_port := lsw_port_func.sdc lsw_port_shift.sdc
HANDOFF_SDC_loden_lsw := loden_lsw_func.sdc loden_lsw_shift.sdc loden_lsw_flat_func.sdc loden_lsw_flat_shift.sdc
HANDOFF_SDC_FOLDERS_lsw_port := lsw_port
HANDOFF_SDC_FOLDERS_loden_lsw := loden_lsw lsw_port flat

# EXPECTED FILES
handoff_constraints = $(HANDOFF_SDC_$(1)) \
	$(patsubst $(ROOT)/constraints/%,%,$(sort $(foreach folder,$(HANDOFF_SDC_FOLDERS_$(1)),$(wildcard $(ROOT)/constraints/$(folder)/*.sdc))))
handoff_files = $(1)/$(1).lef $(1)/$(1).gds $(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
	$(addprefix $(1)/constraints/,$(call handoff_constraints,$(1)))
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

$(addprefix $(HANDOFF_DIR)/$(1)/constraints/,$(call handoff_constraints,$(1))): \
		$(HANDOFF_DIR)/$(1)/constraints/%: $(ROOT)/constraints/%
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
handoff-manifest: handoff
	@grep -qx 'tree    clean' $(HANDOFF_DIR)/MANIFEST.txt || \
	  (echo "handoff-manifest: $(HANDOFF_DIR)/MANIFEST.txt was written from a tree with changes"; exit 1)
	cp $(HANDOFF_DIR)/MANIFEST.txt $(ROOT)/doc/handoff_manifest.txt
