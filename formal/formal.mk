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

# The link FIFO proof holds for one reset, and for resets repeated at their
# minimum lengths as long as every overlap of the two lasts three clk_bx
# cycles. A shorter overlap lets a stale word through, and the task without
# the rule is a listed miss that runs alone.
FORMAL_TASKS_link_fifo_fresh := single check sequenced_aligned sequenced_offset sequenced_short

formal-misses:
	mkdir -p $(FORMAL)
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL)/link_fifo_fresh link_fifo_fresh.sby repeated
