# ECO BENCH RUNS
# The partition's RTL and testbench are copied into ECO_DIR/src, where the bench patches and
# then the RTL patches of eco/ apply in order, and the bench is compiled there as the sign-off
# command compiles it. Each test of ECO_TESTS runs once for each seed, and the target fails
# unless every run ends in BENCH PASS. Run with make -j4 for four simulations at a time.
ECO_DIR ?= $(ROOT)/build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_OBJ := $(ECO_DIR)/obj
ECO_BENCH_PATCHES ?= $(sort $(wildcard $(ROOT)/eco/*-bench-*.patch))
ECO_RTL_PATCHES ?=
ECO_TESTS ?= link_return xoff_reset
ECO_SEEDS ?= 1 2 3 4
ECO_PERIOD ?= 0.7407
ECO_TIMEOUT ?= 1200

ECO_RTL := lsw_sync lsw_reset_sync lsw_clock_gate lsw_sram_128x64 lsw_sram_64x64 lsw_row_fifo \
	lsw_lane_rx lsw_bonding lsw_lane_tx lsw_lane_side lsw_crc32 lsw_crc_check lsw_nfc_rx \
	lsw_reframer lsw_ingress lsw_rx_core lsw_egress lsw_tx_framer lsw_port
ECO_INPUTS = $(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v) \
	$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES)

# The simulator stops at the first $error unless its limit is raised, and a run must go on
# to list every failing trial.
ECO_RUN_FLAGS ?= +verilator+error+limit+100000

ECO_RUNS := $(foreach test,$(ECO_TESTS),$(foreach seed,$(ECO_SEEDS),$(test).$(seed)))

.PHONY: eco-src eco-bench eco-run $(addprefix eco-run-,$(ECO_RUNS))

# SOURCES
$(ECO_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,eco sources,$@,$(ECO_INPUTS))

$(ECO_SRC)/patched: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)
	for file in $(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched

# BENCH
$(ECO_OBJ)/bench: $(ECO_SRC)/patched
	rm -rf $(ECO_OBJ)
	cd $(ECO_SRC) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ECO_OBJ) --cc --main --exe \
	  --prefix Vbench --top-module lsw_port_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb -Irtl -I. $(sort $(wildcard $(ECO_SRC)/tb/models/*.v)) \
	  $(ECO_RTL:%=rtl/%.v) tb/lsw_tb_pkg.sv tb/lsw_lane_model.sv tb/lsw_port_tb.sv \
	  > $(ECO_DIR)/compile.log 2>&1 || (tail -20 $(ECO_DIR)/compile.log; exit 1)
	make -s -C $(ECO_OBJ) -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(ECO_DIR)/build.log 2>&1 || (tail -20 $(ECO_DIR)/build.log; exit 1)

eco-bench: $(ECO_OBJ)/bench

# RUNS
# Each run keeps its log and exit status. A run passes only with status 0, no error line and
# BENCH PASS as its last verdict line, so a crash or a time-out fails.
$(addprefix eco-run-,$(ECO_RUNS)): eco-run-%: $(ECO_OBJ)/bench
	mkdir -p $(ECO_DIR)/runs
	rm -f $(ECO_DIR)/runs/$*.log $(ECO_DIR)/runs/$*.rc
	cd $(ECO_DIR) && timeout $(ECO_TIMEOUT) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	  $(ECO_OBJ)/bench +verilator+seed+1 +test=$(basename $*) +seed=$(patsubst .%,%,$(suffix $*)) \
	  +period_ns=$(ECO_PERIOD) $(ECO_RUN_FLAGS) > $(ECO_DIR)/runs/$*.log 2>&1; \
	  echo $$? > $(ECO_DIR)/runs/$*.rc

eco-run: $(addprefix eco-run-,$(ECO_RUNS))
	@status=0; \
	for run in $(ECO_RUNS); do \
	  log=$(ECO_DIR)/runs/$$run.log; \
	  rc=$$(cat $(ECO_DIR)/runs/$$run.rc 2>/dev/null || echo missing); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log 2>/dev/null | tail -1); \
	  errors=$$(grep -c "%Error" $$log 2>/dev/null); \
	  if [ "$$rc" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" = 0 ]; then \
	    echo "eco $$run: PASS"; \
	  else \
	    echo "eco $$run: FAIL (exit $$rc, $${errors:-no} error lines, verdict '$$verdict')"; \
	    grep -m 5 "%Error" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
