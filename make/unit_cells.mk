# CELLS BY UNIT
# Each level's synthesized netlist counted by unit into a table that the plan includes. The
# totals must equal the size figures of a sign-off report made from the same netlist. After
# a new synthesis, run the size check alone into a folder of its own (signoff run
# signoff/LEVEL.toml --only size --out DIR) and set UNIT_CELLS_REPORT_LEVEL to
# DIR/report.json. The netlists and views are not made here, so that a missing one fails
# instead of starting the flow.
UNIT_CELLS_REPORT_lsw_port ?= $(ROOT)/build/signoff/lsw_port/report.json
UNIT_CELLS_REPORT_loden_lsw ?= $(ROOT)/build/signoff/loden_lsw/report.json
UNIT_CELLS_SPLIT_lsw_port := --split u_rx_core.u_reframer
UNIT_CELLS_SPLIT_loden_lsw :=

define unit_cells_command
python3 $(ROOT)/scripts/unit_cells.py $(BUILD_$(1))/synth/1_2_yosys.v \
	  --liberty $(CORNER_FILES_SS) --macro-liberty $(MACRO_LIBS_$(1)) $(UNIT_CELLS_SPLIT_$(1)) \
	  --report $(UNIT_CELLS_REPORT_$(1)) --out $(ROOT)/doc/unit_cells_$(1).rst || status=1;
endef

.PHONY: unit-cells
unit-cells:
	status=0; \
	$(foreach level,$(LEVELS),$(call unit_cells_command,$(level))) \
	exit $$status
