# SCAN CHAINS
# Every chain of each level's final netlist traced from its scan input to its scan output,
# then checked against the chain plan in tests/scan. The top's trace takes the partition's
# table for the partition chains.
SCAN_DIR ?= $(ROOT)/build/scan
SCAN_THREADS ?= 4

.PHONY: scan-chains scan-shift
scan-chains:
	mkdir -p $(SCAN_DIR)/lsw_port $(SCAN_DIR)/loden_lsw
	status=0; \
	python3 $(ROOT)/scripts/scan_chains.py $(call results,lsw_port)/6_final.v \
	  --plan $(ROOT)/tests/scan/lsw_port_chains.txt --out $(SCAN_DIR)/lsw_port/chains.txt || status=1; \
	python3 $(ROOT)/scripts/scan_chains.py $(call results,loden_lsw)/6_final.v \
	  --plan $(ROOT)/tests/scan/loden_lsw_chains.txt --partition $(SCAN_DIR)/lsw_port/chains.txt \
	  --out $(SCAN_DIR)/loden_lsw/chains.txt || status=1; \
	exit $$status

# SCAN SHIFT
# Every chain of both levels flushed at the shift period against its trace, the top with a
# model of the partition's chains (about 16 and 11 minutes, so it runs outside CI).
scan-shift:
	SCAN_OUT=$(SCAN_DIR) THREADS=$(SCAN_THREADS) \
	  PORT_NETLIST=$(call results,lsw_port)/6_final.v TOP_NETLIST=$(call results,loden_lsw)/6_final.v \
	  $(ROOT)/scripts/scan_shift.sh lsw_port loden_lsw
