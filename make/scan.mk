# SCAN CHAINS
# Every chain of each level's final netlist traced from its scan input to its scan output,
# then checked against the chain plan in tests/scan. The top's trace takes the partition's
# table for the partition chains.
SCAN_DIR ?= $(ROOT)/build/scan

.PHONY: scan-chains
scan-chains:
	mkdir -p $(SCAN_DIR)/lsw_port $(SCAN_DIR)/loden_lsw
	status=0; \
	python3 $(ROOT)/scripts/scan_chains.py $(call results,lsw_port)/6_final.v \
	  --plan $(ROOT)/tests/scan/lsw_port_chains.txt --out $(SCAN_DIR)/lsw_port/chains.txt || status=1; \
	python3 $(ROOT)/scripts/scan_chains.py $(call results,loden_lsw)/6_final.v \
	  --plan $(ROOT)/tests/scan/loden_lsw_chains.txt --partition $(SCAN_DIR)/lsw_port/chains.txt \
	  --out $(SCAN_DIR)/loden_lsw/chains.txt || status=1; \
	exit $$status
