# PICTURES
# Placement by unit, the router's global route congestion and the signal routing of each
# level, drawn from the final DEF in one viewer session. The congestion map is taken from
# the router's global route database first, since the viewer cannot read it.
PICTURE_DIR ?= $(ROOT)/build/pictures
PICTURE_OUT ?= $(ROOT)/runs
PICTURE_SIZE := 1800
PICTURE_SCRIPTS := $(ROOT)/flow/scripts/save_picture.tcl $(ROOT)/flow/scripts/picture_units.tcl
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
