# FORMAL
# Reset ordering of the row FIFOs, proved on both FIFOs of a partition with its reset wiring.
# The solver places the clock edges and the resets and resolves each synchronizer in two or
# three edges. Every task must end in PASS, so a failed, undecided or timed-out proof fails.
FORMAL_DIR ?= $(ROOT)/build/formal
FORMAL_FIFO_TASKS := rx tx cover

.PHONY: formal-fifo
formal-fifo:
	rm -rf $(FORMAL_DIR)/row_fifo_reset $(FORMAL_DIR)/row_fifo_reset_*
	mkdir -p $(FORMAL_DIR)
	cd $(ROOT)/tests/formal && sby -f -j 2 --prefix $(FORMAL_DIR)/row_fifo_reset row_fifo_reset.sby \
	  $(FORMAL_FIFO_TASKS) > $(FORMAL_DIR)/row_fifo_reset.log 2>&1 \
	  || (grep -E "summary|DONE|ERROR" $(FORMAL_DIR)/row_fifo_reset.log; exit 1)
	for task in $(FORMAL_FIFO_TASKS); do \
	  test -f $(FORMAL_DIR)/row_fifo_reset_$$task/PASS \
	    || { echo "formal-fifo: task $$task did not pass"; exit 1; }; \
	done
	@echo "formal-fifo: $(FORMAL_FIFO_TASKS) passed"

# Survivor 26 of the partition's mutation draw inverts bit 1 of close_first after its store
# in the full-word branch of the reframer's walk, in one of the three unrolled iterations.
# Each iteration's copy is proved equal to the reframer at its word outputs from reset. The
# control task inverts bit 0 instead and must fail, so a proof that passes on anything fails.
# Control survivor 111 holds ring_last[tail] at 1 inside the drained word's write enable,
# which leaves only the count test. It is proved equal the same way; its control holds the
# whole last-word term at 1, which writes a frame's CRC-only last word, and must fail.
REFRAMER_PROOF_DIR := $(FORMAL_DIR)/reframer_close_first
REFRAMER_PROOF_TASKS := iteration0 iteration1 iteration2 write_last_held

.PHONY: formal-reframer
formal-reframer:
	rm -rf $(REFRAMER_PROOF_DIR)
	mkdir -p $(REFRAMER_PROOF_DIR)
	cp $(ROOT)/tests/formal/reframer_close_first.sby $(ROOT)/tests/formal/reframer_close_first.sv \
	  $(ROOT)/rtl/lsw_crc_check.v $(ROOT)/rtl/lsw_crc32.v $(ROOT)/rtl/lsw_reframer.v $(REFRAMER_PROOF_DIR)
	for iteration in 0 1 2; do \
	  python3 $(ROOT)/tests/formal/mutate_reframer.py $(ROOT)/rtl/lsw_reframer.v \
	    $(REFRAMER_PROOF_DIR)/bit1_iteration$$iteration.v --bit 1 --iteration $$iteration || exit 1; \
	done
	python3 $(ROOT)/tests/formal/mutate_reframer.py $(ROOT)/rtl/lsw_reframer.v \
	  $(REFRAMER_PROOF_DIR)/bit0_iteration1.v --bit 0 --iteration 1
	python3 $(ROOT)/tests/formal/mutate_reframer.py $(ROOT)/rtl/lsw_reframer.v \
	  $(REFRAMER_PROOF_DIR)/write_last_held.v --write-held last
	python3 $(ROOT)/tests/formal/mutate_reframer.py $(ROOT)/rtl/lsw_reframer.v \
	  $(REFRAMER_PROOF_DIR)/write_term_held.v --write-held term
	cd $(REFRAMER_PROOF_DIR) && sby -f -j 4 reframer_close_first.sby $(REFRAMER_PROOF_TASKS) control write_control \
	  > run.log 2>&1; true
	for task in $(REFRAMER_PROOF_TASKS); do \
	  test -f $(REFRAMER_PROOF_DIR)/reframer_close_first_$$task/PASS \
	    || { echo "formal-reframer: task $$task did not pass"; grep -h "summary\|DONE" $(REFRAMER_PROOF_DIR)/run.log; exit 1; }; \
	done
	for task in control write_control; do \
	  test -f $(REFRAMER_PROOF_DIR)/reframer_close_first_$$task/FAIL \
	    || { echo "formal-reframer: the control task $$task did not fail"; exit 1; }; \
	done
	@echo "formal-reframer: $(REFRAMER_PROOF_TASKS) proved equivalent, both controls failed as they must"

# Control survivor 107 of the top's mutation draw loads the transmit CRC's data stage in
# every cycle instead of only with valid input. The CRC unit with that load is proved equal
# to the unit from reset, both copies starting from the same register values: out_valid in
# every cycle and out_crc whenever out_valid is set, the only time that the transmit framer
# loads it. The control loads the state loop in every cycle instead and must fail on an
# output.
CRC_PROOF_DIR := $(FORMAL_DIR)/crc_data_stage

.PHONY: formal-crc
formal-crc:
	rm -rf $(CRC_PROOF_DIR)
	mkdir -p $(CRC_PROOF_DIR)
	cp $(ROOT)/tests/formal/crc_data_stage.sby $(ROOT)/tests/formal/crc_data_stage.sv $(ROOT)/rtl/lsw_crc32.v \
	  $(CRC_PROOF_DIR)
	python3 $(ROOT)/tests/formal/mutate_crc32.py $(ROOT)/rtl/lsw_crc32.v $(CRC_PROOF_DIR)/data_held.v --stage data
	python3 $(ROOT)/tests/formal/mutate_crc32.py $(ROOT)/rtl/lsw_crc32.v $(CRC_PROOF_DIR)/state_held.v --stage state
	cd $(CRC_PROOF_DIR) && sby -f -j 2 crc_data_stage.sby data_held control > run.log 2>&1; true
	test -f $(CRC_PROOF_DIR)/crc_data_stage_data_held/PASS \
	  || { echo "formal-crc: task data_held did not pass"; grep -h "summary\|DONE" $(CRC_PROOF_DIR)/run.log; exit 1; }
	test -f $(CRC_PROOF_DIR)/crc_data_stage_control/FAIL \
	  || { echo "formal-crc: the control task did not fail"; exit 1; }
	grep -q "failed assertion crc_data_stage.crc_equal " $(CRC_PROOF_DIR)/run.log \
	  || { echo "formal-crc: the control task did not fail on out_crc"; exit 1; }
	@echo "formal-crc: data_held proved equivalent, the control failed on out_crc as it must"
