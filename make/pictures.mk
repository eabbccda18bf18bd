# PICTURES
# Placement by unit, the router's global route congestion and the signal routing of each
# level, drawn from the final DEF in one viewer session. The congestion map is taken from
# the router's global route database first, since the viewer cannot read it.
PICTURE_DIR ?= $(ROOT)/build/pictures
PICTURE_OUT ?= $(ROOT)/runs
PICTURE_SIZE := 1800
PICTURE_SCRIPTS := $(ROOT)/flow/scripts/save_picture.tcl $(ROOT)/flow/scripts/picture_units.tcl \
	$(ROOT)/flow/scripts/picture_layout.tcl
PICTURE_KINDS := place congestion route

define picture_rule
$(PICTURE_DIR)/$(1)/congestion.map: $(call results,$(1))/5_1_grt.odb $(ROOT)/flow/scripts/write_congestion.tcl
	mkdir -p $$(@D)
	DATABASE=$$< CONGESTION_MAP=$$@ $(OPENROAD_EXE) -exit $(ROOT)/flow/scripts/write_congestion.tcl \
	  > $$(@D)/congestion.log 2>&1 || (tail -20 $$(@D)/congestion.log; rm -f $$@; exit 1)

$(PICTURE_KINDS:%=$(PICTURE_OUT)/$(1)_%.png) &: $(BUILD_$(1))/final/6_final.def \
		$(PICTURE_DIR)/$(1)/congestion.map $(PICTURE_SCRIPTS)
	mkdir -p $(PICTURE_OUT)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(MACRO_LEFS_$(1))" \
	  DEF_FILE=$(BUILD_$(1))/final/6_final.def CONGESTION_MAP=$(PICTURE_DIR)/$(1)/congestion.map \
	  PLACE_PICTURE=$(PICTURE_OUT)/$(1)_place.png ROUTE_PICTURE=$(PICTURE_OUT)/$(1)_route.png \
	  CONGESTION_PICTURE=$(PICTURE_OUT)/$(1)_congestion.png PICTURE_SIZE=$(PICTURE_SIZE) \
	  $(PICTURE_TOOL) -exit $(ROOT)/flow/scripts/save_picture.tcl > $(PICTURE_DIR)/$(1)/picture.log 2>&1 \
	  || (tail -20 $(PICTURE_DIR)/$(1)/picture.log; rm -f $(PICTURE_KINDS:%=$(PICTURE_OUT)/$(1)_%.png); exit 1)
	grep '^unit\|^congestion map' $(PICTURE_DIR)/$(1)/picture.log

.PHONY: $(1)-pictures
$(1)-pictures: $(PICTURE_KINDS:%=$(PICTURE_OUT)/$(1)_%.png)
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

.PHONY: pictures
pictures: $(addsuffix -pictures,$(LEVELS))

# CONGESTION SUMMARY
# The overflow that each global route of the route stage left, the five windows of each
# congestion report with the most of it, and the final layout's cell density in the same
# windows (tools/congestion_summary.py). The partition is read in 20 x 10 um windows, the
# top in 50 x 50 um, with the partition's size from its abstract.
CONGESTION_WINDOW_lsw_port := 20 10
CONGESTION_WINDOW_loden_lsw := 50 50
CONGESTION_PORT_LEF_loden_lsw := --port-lef $(PORT_VIEWS)/lsw_port.lef

define congestion_rule
.PHONY: $(1)-congestion
$(1)-congestion: $(BUILD_$(1))/final/6_final.def
	python3 $(TOOLS_DIR)/congestion_summary.py \
	  --log $(BUILD_$(1))/logs/asap7/$(1)/base/5_1_grt.log \
	  --report main=$(BUILD_$(1))/reports/asap7/$(1)/base/congestion.rpt \
	  --report after_repair_design=$(BUILD_$(1))/reports/asap7/$(1)/base/congestion_post_repair_design.rpt \
	  --report last=$(BUILD_$(1))/reports/asap7/$(1)/base/congestion_post_recover_power.rpt \
	  --def $$< $(CONGESTION_PORT_LEF_$(1)) --window $(CONGESTION_WINDOW_$(1)) --top 5 \
	  > $(BUILD_$(1))/congestion_summary.txt
	cat $(BUILD_$(1))/congestion_summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call congestion_rule,$(level))))

.PHONY: congestion
congestion: $(addsuffix -congestion,$(LEVELS))
