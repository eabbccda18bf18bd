include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
ROOT := $(CURDIR)
LEVELS := lsw_port loden_lsw
STAGES := floorplan place cts route final

# BUILD FOLDERS
BUILD_lsw_port ?= $(ROOT)/build/lsw_port
BUILD_loden_lsw ?= $(ROOT)/build/loden_lsw
results = $(BUILD_$(1))/results/asap7/$(1)/base

# SOURCES
RTL := $(sort $(wildcard $(ROOT)/rtl/*.v))
SOURCES_lsw_port ?= $(RTL)
SOURCES_loden_lsw ?= $(RTL)
MACRO_LIBS := $(LIBRARY_DIR)/fakeregfile_128x64.lib $(LIBRARY_DIR)/fakeregfile_64x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The top sees the partition through its slow view and its abstract.
PORT_VIEWS := $(BUILD_lsw_port)/views
MACRO_LIBS_lsw_port := $(MACRO_LIBS)
MACRO_LEFS_lsw_port := $(MACRO_LEFS)
BLACKBOXES_lsw_port :=
MACRO_LIBS_loden_lsw := $(MACRO_LIBS) $(PORT_VIEWS)/lsw_port_slow.lib
MACRO_LEFS_loden_lsw := $(MACRO_LEFS) $(PORT_VIEWS)/lsw_port.lef
BLACKBOXES_loden_lsw := lsw_port

# Fixed thread count, so that runs repeat.
THREADS := 8

# Stock dont-use list plus DFFHQx4, which has no scan twin. The platform overwrites the
# variable, so it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_$(1)) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE) \
	NUM_CORES=$(THREADS) PORT_VIEWS=$(PORT_VIEWS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

.PHONY: all synth views check-floorplan $(STAGES) \
	$(foreach level,$(LEVELS),$(level)-synth $(level)-views $(level)-gds $(level)-def $(addprefix $(level)-,$(STAGES)))

all: final

# CONTENT STAMPS
# A rule that depends on a stamp runs again when the content of the stamp's files changes,
# not their dates, which every new checkout renews (scripts/content_stamp.sh).
.PHONY: FORCE
FORCE:
content_stamp = cd $(ROOT) && scripts/content_stamp.sh "$(1)" $(2) $(patsubst $(ROOT)/%,%,$(3))

# SYNTHESIS
# A new netlist replaces the flow's copy and drops every database made from the old one, so
# it is made only when the content of its inputs changes: the RTL, the level's constraints,
# the synthesis script, and the macros' views (at the top, the partition's slow view and LEF).
SYNTH_INPUTS = $(SOURCES_$(1)) $(ROOT)/constraints/$(1).sdc $(sort $(wildcard $(ROOT)/constraints/$(1)/*.sdc)) \
	$(TOOLS_DIR)/synth.tcl $(filter %.lib,$(MACRO_LIBS_$(1))) $(MACRO_LEFS_$(1))

define synth_rule
$(1)-synth: $(call results,$(1))/1_2_yosys.v

$(BUILD_$(1))/synth/inputs.sha256: FORCE $(filter $(PORT_VIEWS)/%,$(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)))
	@$$(call content_stamp,$(1) synthesis,$$@,$$(call SYNTH_INPUTS,$(1)))

$(BUILD_$(1))/synth/1_2_yosys.v: $(BUILD_$(1))/synth/inputs.sha256
	mkdir -p $(BUILD_$(1))/synth
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) NUM_CORES=$(THREADS) \
	SYNTH_RESULTS=$(BUILD_$(1))/synth SYNTH_REPORTS=$(BUILD_$(1))/synth \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" VERILOG_FILES="$(SOURCES_$(1))" \
	SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	$(SYNTH_COMMAND) > $(BUILD_$(1))/synth/synth.log 2>&1 || (tail -20 $(BUILD_$(1))/synth/synth.log; exit 1)

$(call results,$(1))/1_2_yosys.v: $(BUILD_$(1))/synth/1_2_yosys.v
	mkdir -p $(call results,$(1))
	rm -f $(call results,$(1))/1_synth.* $(call results,$(1))/2_* $(call results,$(1))/3_* \
		$(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*
	cp $$< $$@
	echo "source $(ROOT)/constraints/$(1).sdc" > $(call results,$(1))/1_2_yosys.sdc
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# LAYOUT STAGES
# The flow keeps a database after every step and remakes only what is older than its
# inputs, so a stage runs again from the first step whose input changed. Its own
# configuration and hook scripts are not among those inputs: after a change there, remove
# the database of the first stage that reads it.
define stage_rule
$(1)-$(2): $(1)-synth
	$(call orfs,$(1)) $(if $(filter final,$(2)),finish,$(2))
	$(if $(filter final,$(2)),$(MAKE) $(BUILD_$(1))/final/6_final.def)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# FINAL DEF
# Sign-off reads the final layout as DEF, written from the layout tool's own database.
define final_def_rule
$(1)-def: $(BUILD_$(1))/final/6_final.def

$(BUILD_$(1))/final/6_final.def: $(call results,$(1))/6_final.odb
	mkdir -p $(BUILD_$(1))/final
	DATABASE=$$< DEF_FILE=$$@ $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/write_def.tcl \
	  > $(BUILD_$(1))/final/write_def.log 2>&1 || (tail -20 $(BUILD_$(1))/final/write_def.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call final_def_rule,$(level))))

define gds_rule
$(1)-gds: $(1)-final
	$(call orfs,$(1)) gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

loden_lsw-floorplan: lsw_port-views

synth: $(addsuffix -synth,$(LEVELS))
$(STAGES): %: $(addsuffix -%,$(LEVELS))

# HAND-OFF VIEWS
# One corner a session, from the SDC without driving cells. The top's views read the
# partition's view of the same corner, so that paths through the partitions stay in them. VIEW_STAGE picks the database
# (6_final by default, 3_place or 4_1_cts for an early top).
VIEW_STAGE ?= 6_final
CORNER_FILES_SS := $(foreach vt,RVT LVT,$(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CORNER_FILES_TT := $(subst _SS_,_TT_,$(CORNER_FILES_SS))
CORNER_FILES_FF := $(subst _SS_,_FF_,$(CORNER_FILES_SS))
VIEW_NAME_SS := slow
VIEW_NAME_TT := typ
VIEW_NAME_FF := fast

# The views are written again when the database is newer, or when the content of a file
# that they are written from changes: the script, the views SDC and the level's constraint
# files, the libraries, and at the top the partition's views (a content stamp).
VIEW_INPUTS = $(ROOT)/flow/scripts/write_views.tcl $(ROOT)/flow/scripts/layer_rc.tcl \
	$(ROOT)/constraints/$(1)_views.sdc $(sort $(wildcard $(ROOT)/constraints/$(1)/*.sdc)) \
	$(CORNER_FILES_SS) $(CORNER_FILES_TT) $(CORNER_FILES_FF) $(filter-out $(PORT_VIEWS)/%,$(MACRO_LIBS_$(1))) \
	$(if $(BLACKBOXES_$(1)),$(foreach corner,slow typ fast,$(PORT_VIEWS)/lsw_port_$(corner).lib))

define views_rule
$(1)-views: $(BUILD_$(1))/views/$(1)_slow.lib

$(BUILD_$(1))/views/inputs.sha256: FORCE $(if $(BLACKBOXES_$(1)),$(PORT_VIEWS)/lsw_port_slow.lib)
	@$$(call content_stamp,$(1) views,$$@,$$(call VIEW_INPUTS,$(1)))

$(BUILD_$(1))/views/$(1)_slow.lib $(BUILD_$(1))/views/$(1).lef: $(call results,$(1))/$(VIEW_STAGE).odb \
		$(BUILD_$(1))/views/inputs.sha256
	mkdir -p $(BUILD_$(1))/views
	$$(foreach corner,SS TT FF,\
	  LIBERTY_FILES="$$(CORNER_FILES_$$(corner)) $(filter-out $(PORT_VIEWS)/%,$(MACRO_LIBS_$(1))) \
	    $(if $(BLACKBOXES_$(1)),$(PORT_VIEWS)/lsw_port_$$(VIEW_NAME_$$(corner)).lib)" \
	  VIEW_CORNER=$$(VIEW_NAME_$$(corner)) VIEW_DATABASE=$$< VIEW_DIR=$(BUILD_$(1))/views \
	  VIEW_SDC=$(ROOT)/constraints/$(1)_views.sdc DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_RC=$(ROOT)/flow/scripts/layer_rc.tcl \
	  $(OPENROAD_EXE) -threads $(THREADS) -exit $(ROOT)/flow/scripts/write_views.tcl \
	  > $(BUILD_$(1))/views/$$(VIEW_NAME_$$(corner)).log 2>&1 || exit 1;)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

$(call results,lsw_port)/%.odb:
	$(call orfs,lsw_port) $(call results,lsw_port)/$*.odb

# The flow writes the final database in its report step, which has no target of its own.
$(foreach level,$(LEVELS),$(eval $(call results,$(level))/6_final.odb: ; $$(call orfs,$(level)) finish))

views: $(addsuffix -views,$(LEVELS))

# FLOORPLAN CHECK
# The placed database as DEF, then the project's own check of floorplan and scan targets.
define check_rule
check-floorplan-$(1): $(call results,$(1))/3_place.odb
	mkdir -p $(BUILD_$(1))/check
	DATABASE=$$< DEF_FILE=$(BUILD_$(1))/check/3_place.def \
	  $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/write_def.tcl > $(BUILD_$(1))/check/write_def.log 2>&1
	python3 $(ROOT)/scripts/check_floorplan.py --level $(1) --build $(BUILD_$(1)) --config $(ROOT)/flow/$(1)/config.mk \
	  --port-lef $(PORT_VIEWS)/lsw_port.lef
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# OWN CHECKS
# Measurements that the sign-off command does not make.
.PHONY: netlist-check-tests reset-sim-rtl reset-sim latency-sim gated-share vt-share idle-power
netlist-check-tests:
	tests/netlist/run_checks.sh

gated-share: lsw_port-synth loden_lsw-synth
	python3 scripts/gated_share.py $(BUILD_loden_lsw)/synth/1_2_yosys.v $(BUILD_lsw_port)/synth/1_2_yosys.v --clock core_clk --min 95

vt-share: lsw_port-synth loden_lsw-synth
	python3 scripts/vt_share.py $(BUILD_lsw_port)/synth/1_2_yosys.v --max-slvt 28
	python3 scripts/vt_share.py $(BUILD_loden_lsw)/synth/1_2_yosys.v --max-slvt 28

reset-sim-rtl:
	tools/reset_sim.sh --rtl-only

reset-sim: lsw_port-synth loden_lsw-synth
	tools/reset_sim.sh

latency-sim:
	tools/latency_sim.sh

# Standard-cell power with the links idle against full load, over both levels' final
# netlists (limit 18%).
IDLE_POWER_DIR ?= $(ROOT)/build/idle_power
idle-power:
	IDLE_POWER_OUT=$(IDLE_POWER_DIR) \
	  PORT_NETLIST=$(call results,lsw_port)/6_final.v PORT_SPEF=$(call results,lsw_port)/6_final.spef \
	  PORT_VIEW=$(PORT_VIEWS)/lsw_port_slow.lib \
	  TOP_NETLIST=$(call results,loden_lsw)/6_final.v TOP_SPEF=$(call results,loden_lsw)/6_final.spef \
	  tools/idle_power.sh

# PROTOCOL MODELS
# Run outside CI; needs the rumur package.
.PHONY: model
model:
	$(MAKE) -C model all

# EQUIVALENCE
# The netlist is made again with its synthesis stages kept, which the proof against the RTL
# needs, and must equal the flow's. The final netlist is then proved equal to it, register
# by register.
EQCHECK_DIR ?= $(ROOT)/build/eqcheck
EQCHECK_RTL ?= $(ROOT)/rtl

define eqcheck_rule
$(EQCHECK_DIR)/$(1)_synth/1_2_yosys.v: $(SOURCES_$(1)) $(ROOT)/constraints/$(1).sdc $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_hints.tcl \
		$(filter %.lib,$(MACRO_LIBS_$(1)))
	mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) NUM_CORES=$(THREADS) \
	SYNTH_RESULTS=$$(@D) SYNTH_REPORTS=$$(@D) SYNTH_HINTS=$$(@D)/hints \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" VERILOG_FILES="$(SOURCES_$(1))" \
	SDC_FILE=$(ROOT)/constraints/$(1).sdc \
	$(SYNTH_HINTS_COMMAND) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)

.PHONY: eqcheck-$(1)
eqcheck-$(1): $(EQCHECK_DIR)/$(1)_synth/1_2_yosys.v
	EQCHECK_DIR=$(EQCHECK_DIR) EQCHECK_RTL=$(EQCHECK_RTL) tools/eqcheck.sh $(1) $(EQCHECK_DIR)/$(1)_synth/1_2_yosys.v
	cmp $(EQCHECK_DIR)/$(1)_synth/1_2_yosys.v $(BUILD_$(1))/synth/1_2_yosys.v
	EQCHECK_DIR=$(EQCHECK_DIR) EQCHECK_RTL=$(EQCHECK_RTL) tools/eqcheck.sh $(1) $(call results,$(1))/6_final.v $(BUILD_$(1))/synth/1_2_yosys.v
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_rule,$(level))))

# FLOW GATE
# The furthest database of a level against the pending list, which may waive negative
# slack and router DRC violations up to the figure that it gives (rows flow/LEVEL/CHECK).
PENDING ?= $(ROOT)/signoff/pending
FLOW_GATE_DIR ?= $(ROOT)/build/flowgate
FLOW_GATE_THREADS := 4
FLOW_DATABASES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
FLOW_SLOW_LIBS_lsw_port := $(CORNER_FILES_SS) $(MACRO_LIBS)
FLOW_FAST_LIBS_lsw_port := $(CORNER_FILES_FF) $(MACRO_LIBS)
FLOW_SLOW_LIBS_loden_lsw := $(CORNER_FILES_SS) $(PORT_VIEWS)/lsw_port_slow.lib
FLOW_FAST_LIBS_loden_lsw := $(CORNER_FILES_FF) $(PORT_VIEWS)/lsw_port_fast.lib
FLOW_LAYER_RC_lsw_port := $(ROOT)/flow/scripts/layer_rc.tcl
FLOW_LAYER_RC_loden_lsw := $(ROOT)/flow/scripts/layer_rc_top.tcl

define flow_gate_rule
.PHONY: flow-gate-$(1)
flow-gate-$(1): FLOW_DATABASE = $$(lastword $$(wildcard $$(FLOW_DATABASES:%=$(call results,$(1))/%.odb)))
flow-gate-$(1):
	@test -n "$$(FLOW_DATABASE)" || (echo "flow gate $(1): no database in $(call results,$(1))"; exit 1)
	mkdir -p $(FLOW_GATE_DIR)/$(1)
	rm -f $(FLOW_GATE_DIR)/$(1)/report.txt
	DATABASE=$$(FLOW_DATABASE) DESIGN_NAME=$(1) LEVEL_SDC=$(ROOT)/constraints/$(1).sdc \
	  SLOW_LIB_FILES="$(FLOW_SLOW_LIBS_$(1))" FAST_LIB_FILES="$(FLOW_FAST_LIBS_$(1))" \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=$(FLOW_LAYER_RC_$(1)) \
	  DRC_REPORT=$(BUILD_$(1))/reports/asap7/$(1)/base/5_route_drc.rpt \
	  FLOW_REPORT=$(FLOW_GATE_DIR)/$(1)/report.txt \
	  $(OPENROAD_EXE) -threads $(FLOW_GATE_THREADS) -exit $(ROOT)/flow/scripts/flow_report.tcl \
	  > $(FLOW_GATE_DIR)/$(1)/report.log 2>&1 || (tail -20 $(FLOW_GATE_DIR)/$(1)/report.log; exit 1)
	python3 $(ROOT)/scripts/flow_gate.py --level $(1) --report $(FLOW_GATE_DIR)/$(1)/report.txt --pending $(PENDING)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_gate_rule,$(level))))

.PHONY: flow-gate
flow-gate: $(addprefix flow-gate-,$(LEVELS))

# CONTINUOUS INTEGRATION
# Every step runs, each with its own log in build/ci; the last line counts them.
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Both levels from synthesis to GDS and views, a whole run of the sign-off command at each
# level, then the project's own measurements. The top's layout is built while the
# partition's sign-off runs, and the own checks run beside the top's sign-off; the top's
# sign-off starts after the partition's, since it reads that report. Every step runs once
# its inputs are built, and the target fails if any step failed (build/make-signoff/*.rc).
# Run with make -j3 for the overlap; each step itself runs one job at a time.
SIGNOFF_THREADS_lsw_port := 4
SIGNOFF_THREADS_loden_lsw := 8
SIGNOFF_STATUS := $(ROOT)/build/make-signoff
signoff_step = mkdir -p $(SIGNOFF_STATUS); ($(2)); echo $$? > $(SIGNOFF_STATUS)/$(1).rc
.PHONY: signoff own-checks signoff-layout-lsw_port signoff-layout-loden_lsw \
	signoff-run-lsw_port signoff-run-loden_lsw signoff-own
signoff-layout-lsw_port:
	rm -rf $(SIGNOFF_STATUS)
	$(call signoff_step,layout-lsw_port,$(MAKE) -j1 lsw_port-gds lsw_port-views lsw_port-def)
signoff-layout-loden_lsw: signoff-layout-lsw_port
	$(call signoff_step,layout-loden_lsw,$(MAKE) -j1 loden_lsw-gds loden_lsw-def loden_lsw-views)
signoff-run-lsw_port: signoff-layout-lsw_port
	$(call signoff_step,run-lsw_port,signoff run signoff/lsw_port.toml -j $(SIGNOFF_THREADS_lsw_port) --record)
signoff-run-loden_lsw: signoff-run-lsw_port signoff-layout-loden_lsw
	$(call signoff_step,run-loden_lsw,signoff run signoff/loden_lsw.toml -j $(SIGNOFF_THREADS_loden_lsw) --record)
signoff-own: signoff-layout-loden_lsw
	$(call signoff_step,own-checks,$(MAKE) -j1 -k own-checks)
signoff: signoff-run-loden_lsw signoff-own
	@status=0; for step in layout-lsw_port layout-loden_lsw run-lsw_port run-loden_lsw own-checks; do \
	  rc=$$(cat $(SIGNOFF_STATUS)/$$step.rc 2>/dev/null || echo missing); \
	  echo "make signoff: $$step exit $$rc"; test "$$rc" = 0 || status=1; done; exit $$status

# RELEASE
# The release bars at both levels, on the layouts that make signoff built and recorded:
# a release run compares its figures with the record in runs/signoff.csv, so it writes
# none of its own. Each level's run has its own folder, so that the partition's report
# under build/signoff, which the top's levels check reads, stays as it is.
.PHONY: release
release:
	status=0; \
	signoff run signoff/lsw_port.toml -j $(SIGNOFF_THREADS_lsw_port) --release --out build/release/lsw_port || status=1; \
	signoff run signoff/loden_lsw.toml -j $(SIGNOFF_THREADS_loden_lsw) --release --out build/release/loden_lsw || status=1; \
	exit $$status

# The five worst setup paths at SS and hold paths at FF of each level's release run.
.PHONY: worst-paths
worst-paths:
	python3 $(ROOT)/scripts/worst_paths.py $(ROOT)/build/release/lsw_port
	python3 $(ROOT)/scripts/worst_paths.py $(ROOT)/build/release/loden_lsw

OWN_CHECKS := check-floorplan flow-gate flat-timing gated-share vt-share latency-sim reset-sim \
	eqcheck-lsw_port eqcheck-loden_lsw scan-shift idle-power
own-checks: $(OWN_CHECKS)

# FRAGMENTS
# Targets kept in files of their own under make/.
include $(sort $(wildcard $(ROOT)/make/*.mk))
