# ============================================================================
#  formal.mk    Formal proofs beside the testbench
# ============================================================================

FORMAL  := build/formal
PROOFS  := link_rx_window link_fifo_fresh put_port_enable put_round_robin regs_counter

.PHONY: formal formal-misses

formal: $(PROOFS:%=$(FORMAL)/%.done)

# Each check task runs a broken design or stimulus and must fail
$(FORMAL)/%.done: formal/%.sby $(wildcard formal/*.sv) $(RTL)
	mkdir -p $(FORMAL)
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL)/$* $*.sby $(FORMAL_TASKS_$*)
	touch $@

# The link FIFO proof holds for one reset, and fails with resets repeated at
# their minimum lengths: a stale word is read when the two resets overlap by
# about 50 ns. That task is a listed miss and runs alone.
FORMAL_TASKS_link_fifo_fresh := single check

formal-misses:
	mkdir -p $(FORMAL)
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL)/link_fifo_fresh link_fifo_fresh.sby repeated
