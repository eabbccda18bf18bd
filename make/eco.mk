# ECO BENCH RUNS
# rtl/ and tb/ are copied into a work folder, where the bench patches and then the RTL patches
# of eco/ apply in order. Both benches are compiled there as the sign-off command compiles them,
# and each test runs once for each seed of ECO_SEEDS. The target fails unless every run ends in
# BENCH PASS. Run with make -j4 for four simulations at a time.
#
#   make -j4 eco-run                      every RTL patch of eco/ applied (ECO_RTL=mended)
#   make -j4 eco-run ECO_RTL=released     the released RTL, with the bench patches alone
#
# ECO_RTL also names the work folder under ECO_DIR, so both builds can stand side by side.
# Other RTL patches, such as a control, go in ECO_RTL_PATCHES under a name of their own:
#   make -j4 eco-run ECO_RTL=control ECO_RTL_PATCHES=/path/to/control.patch
ECO_DIR ?= $(ROOT)/build/eco
ECO_RTL ?= mended
ECO_BENCH_PATCHES ?= $(sort $(wildcard $(ROOT)/eco/*-bench-*.patch))
ECO_RTL_PATCHES ?= $(if $(filter released,$(ECO_RTL)),,$(sort $(wildcard $(ROOT)/eco/*-rtl-*.patch)))
ECO_PORT_TESTS ?= link_return xoff_reset separator_ready
ECO_TOP_TESTS ?= word_bits core_reset_lanes bus_reset_edge lane_reset_link
ECO_WIDE_TESTS ?= word_bits
ECO_SEEDS ?= 1 2 3 4
ECO_PERIOD ?= 0.7407
ECO_TIMEOUT ?= 1200

ECO_WORK := $(ECO_DIR)/$(ECO_RTL)
ECO_SRC := $(ECO_WORK)/src
ECO_WIDE_SRC := $(ECO_WORK)/wide/src

ECO_PORT_RTL := lsw_sync lsw_reset_sync lsw_clock_gate lsw_sram_128x64 lsw_sram_64x64 lsw_row_fifo \
	lsw_lane_rx lsw_bonding lsw_lane_tx lsw_lane_side lsw_crc32 lsw_crc_check lsw_nfc_rx \
	lsw_reframer lsw_ingress lsw_rx_core lsw_egress lsw_tx_framer lsw_port
ECO_TOP_RTL := $(ECO_PORT_RTL) lsw_in_station lsw_out_station lsw_desc_queue lsw_arbiter \
	lsw_crossbar lsw_counters lsw_config_cross lsw_ahb_regs lsw_spine loden_lsw
ECO_INPUTS = $(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v) \
	$(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES)

# The simulator stops at the first $error unless its limit is raised, and a run must go on
# to list every failing trial.
ECO_RUN_FLAGS ?= +verilator+error+limit+100000

# Runs are named bench.test.seed. The wide bench is the top built with WORD_BITS at 128.
ECO_PORT_RUNS := $(foreach test,$(ECO_PORT_TESTS),$(foreach seed,$(ECO_SEEDS),port.$(test).$(seed)))
ECO_TOP_RUNS := $(foreach test,$(ECO_TOP_TESTS),$(foreach seed,$(ECO_SEEDS),top.$(test).$(seed)))
ECO_WIDE_RUNS := $(foreach test,$(ECO_WIDE_TESTS),$(foreach seed,$(ECO_SEEDS),wide.$(test).$(seed)))
ECO_RUNS := $(ECO_PORT_RUNS) $(ECO_TOP_RUNS) $(ECO_WIDE_RUNS)

.PHONY: eco-src eco-bench eco-run $(addprefix eco-run-,$(ECO_RUNS))

# SOURCES
$(ECO_WORK)/inputs.sha256: FORCE
	@$(call content_stamp,eco sources,$@,$(ECO_INPUTS))

$(ECO_SRC)/patched: $(ECO_WORK)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)
	for file in $(ECO_BENCH_PATCHES) $(ECO_RTL_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# The width is changed in the copy's top default, because the sign-off command fails a bench
# that overrides a parameter of the design.
$(ECO_WIDE_SRC)/patched: $(ECO_SRC)/patched
	rm -rf $(ECO_WIDE_SRC)
	mkdir -p $(ECO_WIDE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_WIDE_SRC)
	sed -i 's/\(parameter integer WORD_BITS *= *\)256/\1128/' $(ECO_WIDE_SRC)/rtl/loden_lsw.v
	grep -q 'parameter integer WORD_BITS *= *128' $(ECO_WIDE_SRC)/rtl/loden_lsw.v
	touch $@

eco-src: $(ECO_SRC)/patched $(ECO_WIDE_SRC)/patched

# The sign-off configurations of the ECO read their RTL and benches from a copy of their own,
# patched with every RTL patch and every bench patch but the two runs that read signals
# inside the design, since the sign-off bench must see the design at its pins alone.
ECO_PROBE_PATCHES := $(ROOT)/eco/0001-bench-link-return-run.patch $(ROOT)/eco/0002-bench-xoff-reset-run.patch
ECO_SIGNOFF_SRC := $(ECO_DIR)/signoff/src
ECO_SIGNOFF_PATCHES = $(filter-out $(ECO_PROBE_PATCHES),$(ECO_BENCH_PATCHES)) $(sort $(wildcard $(ROOT)/eco/*-rtl-*.patch))

$(ECO_DIR)/signoff/inputs.sha256: FORCE
	@$(call content_stamp,eco sign-off sources,$@,$(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v) $(ECO_SIGNOFF_PATCHES))

$(ECO_SIGNOFF_SRC)/patched: $(ECO_DIR)/signoff/inputs.sha256
	rm -rf $(ECO_SIGNOFF_SRC)
	mkdir -p $(ECO_SIGNOFF_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SIGNOFF_SRC)
	for file in $(ECO_SIGNOFF_PATCHES); do \
	  patch -p1 -d $(ECO_SIGNOFF_SRC) --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	! grep -n '\bdut\.' $(ECO_SIGNOFF_SRC)/tb/*.sv
	touch $@

.PHONY: eco-signoff-src
eco-signoff-src: $(ECO_SIGNOFF_SRC)/patched

# BENCHES
# $(1) source folder, $(2) object folder, $(3) bench top, $(4) RTL modules, $(5) bench file
define eco_compile
	rm -rf $(2)
	mkdir -p $(2)
	cd $(1) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(2) --cc --main --exe \
	  --prefix Vbench --top-module $(3) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb -Irtl -I. $(sort $(wildcard $(1)/tb/models/*.v)) \
	  $(4:%=rtl/%.v) tb/lsw_tb_pkg.sv tb/lsw_lane_model.sv tb/$(5) \
	  > $(2)/compile.log 2>&1 || (tail -20 $(2)/compile.log; exit 1)
	make -s -C $(2) -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
endef

$(ECO_WORK)/obj/port/bench: $(ECO_SRC)/patched
	$(call eco_compile,$(ECO_SRC),$(ECO_WORK)/obj/port,lsw_port_tb,$(ECO_PORT_RTL),lsw_port_tb.sv)

$(ECO_WORK)/obj/top/bench: $(ECO_SRC)/patched
	$(call eco_compile,$(ECO_SRC),$(ECO_WORK)/obj/top,loden_lsw_tb,$(ECO_TOP_RTL),loden_lsw_tb.sv)

$(ECO_WORK)/obj/wide/bench: $(ECO_WIDE_SRC)/patched
	$(call eco_compile,$(ECO_WIDE_SRC),$(ECO_WORK)/obj/wide,loden_lsw_tb,$(ECO_TOP_RTL),loden_lsw_tb.sv)

eco-bench: $(if $(ECO_PORT_RUNS),$(ECO_WORK)/obj/port/bench) \
	$(if $(ECO_TOP_RUNS),$(ECO_WORK)/obj/top/bench) $(if $(ECO_WIDE_RUNS),$(ECO_WORK)/obj/wide/bench)

# RUNS
# Each run keeps its log and exit status. A run passes only with status 0, no error line and
# BENCH PASS as its last verdict line, so a crash or a time-out fails.
# $(1) bench, $(2) test.seed
define eco_simulate
	mkdir -p $(ECO_WORK)/runs
	rm -f $(ECO_WORK)/runs/$(1).$(2).log $(ECO_WORK)/runs/$(1).$(2).rc
	cd $(ECO_WORK) && timeout $(ECO_TIMEOUT) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	  $(ECO_WORK)/obj/$(1)/bench +verilator+seed+1 +test=$(basename $(2)) +seed=$(patsubst .%,%,$(suffix $(2))) \
	  +period_ns=$(ECO_PERIOD) $(ECO_RUN_FLAGS) > $(ECO_WORK)/runs/$(1).$(2).log 2>&1; \
	  echo $$? > $(ECO_WORK)/runs/$(1).$(2).rc
endef

$(addprefix eco-run-,$(ECO_PORT_RUNS)): eco-run-port.%: $(ECO_WORK)/obj/port/bench
	$(call eco_simulate,port,$*)

$(addprefix eco-run-,$(ECO_TOP_RUNS)): eco-run-top.%: $(ECO_WORK)/obj/top/bench
	$(call eco_simulate,top,$*)

$(addprefix eco-run-,$(ECO_WIDE_RUNS)): eco-run-wide.%: $(ECO_WORK)/obj/wide/bench
	$(call eco_simulate,wide,$*)

eco-run: $(addprefix eco-run-,$(ECO_RUNS))
	@status=0; \
	echo "eco runs on the $(ECO_RTL) RTL:$(if $(ECO_RTL_PATCHES), $(notdir $(ECO_RTL_PATCHES)), no RTL patch)"; \
	for run in $(ECO_RUNS); do \
	  log=$(ECO_WORK)/runs/$$run.log; \
	  rc=$$(cat $(ECO_WORK)/runs/$$run.rc 2>/dev/null || echo missing); \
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
