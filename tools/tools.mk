# Tools of each step, for the root Makefile. Only this folder names them.

export OPENROAD_EXE := /usr/local/bin/laypnr
export YOSYS_EXE := /usr/local/bin/yosys
SYNTH_TOOL := /usr/local/bin/gatesyn
PICTURE_TOOL := /usr/local/bin/openroad

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis of one level: environment set by the caller, see the Makefile
SYNTH_COMMAND = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# synthesis with its stages and hints, for the equivalence check
SYNTH_HINTS_COMMAND = $(SYNTH_TOOL) $(TOOLS_DIR)/synth_hints.tcl

# EQUIVALENCE AFTER THE ECO
# The mended RTL (the ECO's copy) against its synthesis, which must equal the one that the
# ECO round read, and against the level's final netlist after the ECO (P11, T14), into
# build/eco-eqcheck. The final netlist is proved against the RTL, not register by register
# against the synthesis as in eqcheck-LEVEL: it keeps the released layout's clock gates,
# and synthesis of the mended RTL makes four more in the partition, which leave registers
# without a partner. Outside CI.
ECO_EQCHECK_DIR = $(ROOT)/build/eco-eqcheck
ECO_EQCHECK = EQCHECK_RTL=$(ECO_LAYOUT_SRC)/rtl EQCHECK_HINTS=$(ECO_EQCHECK_DIR)/$*_synth/hints tools/eqcheck.sh

.PHONY: eco-eqcheck-lsw_port eco-eqcheck-loden_lsw
eco-eqcheck-lsw_port eco-eqcheck-loden_lsw: eco-eqcheck-%: eco-layout-src
	$(MAKE) BUILD_$*=$(ECO_LAYOUT_DIR)/$* SOURCES_$*="$(ECO_LAYOUT_RTL)" EQCHECK_DIR=$(ECO_EQCHECK_DIR) \
	  $(ECO_EQCHECK_DIR)/$*_synth/1_2_yosys.v
	EQCHECK_DIR=$(ECO_EQCHECK_DIR)/synth $(ECO_EQCHECK) $* $(ECO_EQCHECK_DIR)/$*_synth/1_2_yosys.v
	cmp $(ECO_EQCHECK_DIR)/$*_synth/1_2_yosys.v $(ECO_LAYOUT_DIR)/$*/synth/1_2_yosys.v
	EQCHECK_DIR=$(ECO_EQCHECK_DIR)/final $(ECO_EQCHECK) $* $(ECO_LAYOUT_DIR)/$*/results/asap7/$*/base/6_final.v
