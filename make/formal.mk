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
