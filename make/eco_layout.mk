# ECO LAYOUTS OF RELEASE 1.1
# The RTL patches of eco/ are applied to a copy of rtl/, which is synthesized as the flow
# does. scripts/eco_patch.py finds the nets to change in the released layout's netlist,
# compares the edited netlist with the new synthesis by random simulation at every
# register, macro and output, and writes the edits as an odb script. The layout tool then
# applies them to the released routed database (5_2_route.odb), legalizes the new cells
# alone, routes the changed nets again, and the flow's finishing steps write the final
# database, netlist, parasitics and GDS. Those steps read the level's constraints again,
# since the SDC that the flow wrote names a register by a name that the ECO can change, so
# their own timing report lacks the port budgets of the built tree and is not a figure of
# the layout (the flow gate's is). Each level is built under ECO_LAYOUT_DIR/LEVEL, the
# partition first, since the top reads its views and GDS. Not part of CI.
#
#   make eco-layout             both levels, then their views and final DEF
#   make eco-layout-lsw_port    the partition alone
ECO_LAYOUT_DIR ?= $(ROOT)/build/eco-layout
ECO_LAYOUT_SRC := $(ECO_LAYOUT_DIR)/src
ECO_LAYOUT_PATCHES := $(sort $(wildcard $(ROOT)/eco/*-rtl-*.patch))
ECO_LAYOUT_RTL = $(sort $(wildcard $(ECO_LAYOUT_SRC)/rtl/*.v))
ECO_PORT_VIEWS := $(ECO_LAYOUT_DIR)/lsw_port/views
eco_results = $(ECO_LAYOUT_DIR)/$(1)/results/asap7/$(1)/base

ECO_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT,$(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*))) \
	$(MACRO_LIBS)

# The top's new gates drive more than synthesis sized them for, and its first round failed
# the electrical check on their slew; the partition's new nets passed it unrepaired.
ECO_REPAIR_lsw_port := 0
ECO_REPAIR_loden_lsw := 1

orfs_eco = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ECO_LAYOUT_DIR)/$(1) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
	NUM_CORES=$(THREADS) PORT_VIEWS=$(ECO_PORT_VIEWS) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-layout eco-layout-src $(addprefix eco-layout-,$(LEVELS))

# MENDED RTL
$(ECO_LAYOUT_DIR)/src.sha256: FORCE
	@$(call content_stamp,eco layout sources,$@,$(RTL) $(ECO_LAYOUT_PATCHES))

$(ECO_LAYOUT_SRC)/patched: $(ECO_LAYOUT_DIR)/src.sha256
	rm -rf $(ECO_LAYOUT_SRC)
	mkdir -p $(ECO_LAYOUT_SRC)
	cp -r $(ROOT)/rtl $(ECO_LAYOUT_SRC)
	for file in $(ECO_LAYOUT_PATCHES); do \
	  patch -p1 -d $(ECO_LAYOUT_SRC) --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

eco-layout-src: $(ECO_LAYOUT_SRC)/patched

# EACH LEVEL
# synthesis of the mended RTL, the edits against the released netlist, the layout round,
# the flow's finishing steps and GDS, then the final DEF and the views.
define eco_layout_rule
eco-layout-$(1): $(ECO_LAYOUT_SRC)/patched
	$(MAKE) BUILD_$(1)=$(ECO_LAYOUT_DIR)/$(1) SOURCES_$(1)="$$(ECO_LAYOUT_RTL)" \
	  $(ECO_LAYOUT_DIR)/$(1)/synth/1_2_yosys.v
	python3 $(ROOT)/scripts/eco_patch.py --level $(1) \
	  --netlist $(call results,$(1))/6_final.v --synth $(ECO_LAYOUT_DIR)/$(1)/synth/1_2_yosys.v \
	  $(addprefix --lib ,$(ECO_LIBS) $(if $(filter loden_lsw,$(1)),$(PORT_VIEWS)/lsw_port_slow.lib)) \
	  --script $(ECO_LAYOUT_DIR)/$(1)/eco_edits.tcl > $(ECO_LAYOUT_DIR)/$(1)/eco_patch.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT_DIR)/$(1)/eco_patch.log; exit 1)
	tail -1 $(ECO_LAYOUT_DIR)/$(1)/eco_patch.log
	mkdir -p $(call eco_results,$(1))
	rm -f $(call eco_results,$(1))/5_route.* $(call eco_results,$(1))/6_*
	cp $(call results,$(1))/5_2_route.odb $(call eco_results,$(1))/eco_start.odb
	cp $(call results,$(1))/5_route.sdc $(call eco_results,$(1))/eco_start.sdc
	cp $(call results,$(1))/1_2_yosys.sdc $(call eco_results,$(1))/5_route.sdc
	$(call orfs_eco,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
	  ECO_EDITS=$(ECO_LAYOUT_DIR)/$(1)/eco_edits.tcl ECO_REPAIR=$(ECO_REPAIR_$(1)) > $(ECO_LAYOUT_DIR)/$(1)/eco_layout.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT_DIR)/$(1)/eco_layout.log; exit 1)
	$(call orfs_eco,$(1)) do-finish > $(ECO_LAYOUT_DIR)/$(1)/eco_finish.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT_DIR)/$(1)/eco_finish.log; exit 1)
	$(call orfs_eco,$(1)) do-gds > $(ECO_LAYOUT_DIR)/$(1)/eco_gds.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT_DIR)/$(1)/eco_gds.log; exit 1)
	$(MAKE) BUILD_$(1)=$(ECO_LAYOUT_DIR)/$(1) PORT_VIEWS=$(ECO_PORT_VIEWS) \
	  $(ECO_LAYOUT_DIR)/$(1)/final/6_final.def $(1)-views
endef
$(foreach level,$(LEVELS),$(eval $(call eco_layout_rule,$(level))))

eco-layout:
	$(MAKE) eco-layout-lsw_port
	$(MAKE) eco-layout-loden_lsw

# RESET PATHS
# No timing path may run from a reset pin to an output port of the top after the ECO
# (the released layout had two, from hresetn to ahb_hreadyout and ahb_hresp).
.PHONY: eco-reset-paths
eco-reset-paths:
	LIBERTY_FILES="$(CORNER_FILES_SS) $(MACRO_LIBS) $(ECO_PORT_VIEWS)/lsw_port_slow.lib" \
	  DATABASE=$(call eco_results,loden_lsw)/6_final.odb LEVEL_SDC=$(ROOT)/constraints/loden_lsw.sdc \
	  $(OPENROAD_EXE) -threads 2 -exit $(ROOT)/flow/scripts/reset_output_paths.tcl

# SIGN-OFF
# Both levels after the ECO, one whole run at a time; the top's levels check reads the
# partition's report in its own folder.
.PHONY: eco-signoff
eco-signoff: eco-signoff-src
	signoff run signoff/lsw_port_eco.toml -j $(SIGNOFF_THREADS_lsw_port) --record --out build/eco-signoff/lsw_port
	signoff run signoff/loden_lsw_eco.toml -j $(SIGNOFF_THREADS_loden_lsw) --record --out build/eco-signoff/loden_lsw

# HAND-OFF AND FLAT TIMING AFTER THE ECO
# The rules of make/handoff.mk and make/flat.mk, run on the ECO's layouts (P11 and T14) into
# folders of their own; the hand-off timing is set against the ECO's sign-off runs.
# make eco-handoff-manifest keeps the manifest of a clean tree in doc/handoff_manifest_eco.txt.
ECO_LEVEL_MAKE = $(MAKE) BUILD_lsw_port=$(ECO_LAYOUT_DIR)/lsw_port BUILD_loden_lsw=$(ECO_LAYOUT_DIR)/loden_lsw \
	PORT_VIEWS=$(ECO_PORT_VIEWS)
ECO_HANDOFF_MAKE = $(ECO_LEVEL_MAKE) HANDOFF_DIR=$(ROOT)/build/eco-handoff HANDOFF_WORK=$(ROOT)/build/eco-handoff-work \
	HANDOFF_LAYOUT_lsw_port=P11 HANDOFF_LAYOUT_loden_lsw=T14 HANDOFF_SIGNOFF=$(ROOT)/build/eco-signoff \
	HANDOFF_TIMING_DIR=$(ROOT)/build/eco-handoff-timing/$(HANDOFF_PARASITICS) \
	HANDOFF_MANIFEST_COPY=$(ROOT)/doc/handoff_manifest_eco.txt

.PHONY: eco-handoff eco-handoff-timing eco-handoff-manifest eco-flat-timing
eco-handoff eco-handoff-timing eco-handoff-manifest: eco-handoff%:
	$(ECO_HANDOFF_MAKE) handoff$*

eco-flat-timing:
	$(ECO_LEVEL_MAKE) FLAT_DIR=$(ROOT)/build/eco-flat flat-timing

# The idle power ratio and the scan shift of P11 and T14, by the released targets.
.PHONY: eco-idle-power eco-scan-shift
eco-idle-power:
	$(ECO_LEVEL_MAKE) IDLE_POWER_DIR=$(ROOT)/build/eco-idle-power idle-power

eco-scan-shift:
	$(ECO_LEVEL_MAKE) SCAN_DIR=$(ROOT)/build/eco-scan scan-shift

# PICTURE
# Each level's final layout after the ECO with the cells that the ECO added marked, drawn
# from its final DEF and the list of added cells in the ECO round's log.
ECO_MARK_lsw_port := 4
ECO_MARK_loden_lsw := 25
ECO_PICTURE_LEFS_lsw_port := $(MACRO_LEFS)
ECO_PICTURE_LEFS_loden_lsw := $(MACRO_LEFS) $(ECO_PORT_VIEWS)/lsw_port.lef

define eco_picture_rule
$(ROOT)/runs/eco_$(1).png: $(ECO_LAYOUT_DIR)/$(1)/final/6_final.def $(ROOT)/flow/scripts/eco_picture.tcl \
		$(ROOT)/flow/scripts/picture_layout.tcl
	mkdir -p $(ROOT)/build/eco-pictures/$(1)
	sed -n 's/^eco cell \([^ ]*\) .*/\1/p' $(ECO_LAYOUT_DIR)/$(1)/logs/asap7/$(1)/base/eco_layout.log \
	  > $(ROOT)/build/eco-pictures/$(1)/cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(ECO_PICTURE_LEFS_$(1))" \
	  DEF_FILE=$$< ECO_CELLS=$(ROOT)/build/eco-pictures/$(1)/cells.txt ECO_MARK=$(ECO_MARK_$(1)) \
	  PICTURE_SIZE=$$(PICTURE_SIZE) ECO_PICTURE=$$@ \
	  $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/eco_picture.tcl > $(ROOT)/build/eco-pictures/$(1)/picture.log 2>&1 \
	  || (tail -20 $(ROOT)/build/eco-pictures/$(1)/picture.log; rm -f $$@; exit 1)
	grep '^eco picture' $(ROOT)/build/eco-pictures/$(1)/picture.log
endef
$(foreach level,$(LEVELS),$(eval $(call eco_picture_rule,$(level))))

.PHONY: eco-pictures
eco-pictures: $(LEVELS:%=$(ROOT)/runs/eco_%.png)
