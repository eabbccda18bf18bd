# PIN TABLE AND PIN ALIGNMENT
# The partition's pins with their budgets, written into the integration notes, and the
# partitions' pins in the top held level across each mirrored pair and with the lane ports.
PINS_DIR ?= $(ROOT)/build/pins
PINS_PORT_DEF ?= $(BUILD_lsw_port)/final/6_final.def
PINS_TOP_DEF ?= $(BUILD_loden_lsw)/final/6_final.def
PINS_PORT_LEF ?= $(PORT_VIEWS)/lsw_port.lef
PIN_TABLE := $(ROOT)/doc/pin_table_lsw_port.rst

.PHONY: pin-table pin-check pin-check-tests
pin-table:
	python3 $(ROOT)/scripts/pin_table.py table --def $(PINS_PORT_DEF) \
	  --sdc func=$(ROOT)/constraints/lsw_port_func.sdc --sdc shift=$(ROOT)/constraints/lsw_port_shift.sdc \
	  --sdc-folder $(ROOT)/constraints/lsw_port --out $(PIN_TABLE)

# The DEFs are not made here, so that a missing one fails instead of starting the flow.
pin-check:
	mkdir -p $(PINS_DIR)
	python3 $(ROOT)/scripts/pin_table.py check --port-def $(PINS_PORT_DEF) --port-lef $(PINS_PORT_LEF) \
	  --top-def $(PINS_TOP_DEF) > $(PINS_DIR)/check.txt 2>&1; status=$$?; cat $(PINS_DIR)/check.txt; exit $$status

# The small cases, then the partition's real DEF with two neighbouring lane pins swapped,
# which must fail on both pins in every instance.
pin-check-tests:
	$(ROOT)/tests/pins/run_checks.sh
	mkdir -p $(PINS_DIR)
	@test -s $(PINS_PORT_DEF) || (echo "pin check tests: no DEF $(PINS_PORT_DEF)"; exit 2)
	sed -e 's/^\(    - \)phy_rx_data\[3\] + NET phy_rx_data\[3\] /\1SWAPPED /' \
	  -e 's/^\(    - \)phy_rx_data\[4\] + NET phy_rx_data\[4\] /\1phy_rx_data[3] + NET phy_rx_data[3] /' \
	  -e 's/^\(    - \)SWAPPED /\1phy_rx_data[4] + NET phy_rx_data[4] /' \
	  $(PINS_PORT_DEF) > $(PINS_DIR)/swapped.def
	python3 $(ROOT)/scripts/pin_table.py check --port-def $(PINS_DIR)/swapped.def --port-lef $(PINS_PORT_LEF) \
	  --top-def $(PINS_TOP_DEF) > $(PINS_DIR)/swapped.txt 2>&1; test $$? -eq 1
	test $$(grep -c '^abstract: phy_rx_data\[[34]\] differs' $(PINS_DIR)/swapped.txt) -eq 2
	test $$(grep -c '^lane phy[0-7]_rx_data\[[34]\]: top y' $(PINS_DIR)/swapped.txt) -eq 16
	grep -h 'pin check' $(PINS_DIR)/swapped.txt
	rm -f $(PINS_DIR)/swapped.def
