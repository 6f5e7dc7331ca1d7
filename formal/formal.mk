# ============================================================================
#  formal.mk    Formal proofs beside the testbench
# ============================================================================

FORMAL  := build/formal
PROOFS  := link_rx_window link_fifo_fresh put_port_enable put_round_robin regs_counter

.PHONY: formal

formal: $(PROOFS:%=$(FORMAL)/%.done)

# Each check task runs a broken design or stimulus and must fail
$(FORMAL)/%.done: formal/%.sby $(wildcard formal/*.sv) $(RTL)
	mkdir -p $(FORMAL)
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL)/$* $*.sby $(FORMAL_TASKS_$*)
	touch $@

# The link FIFO proof holds for resets in any order and with any overlap,
# at their minimum lengths: from any start for one reset (single) and for
# repeated resets at any clock phase (repeated), from a cleared start at the
# two clock phases (aligned, offset), and with releases shorter than the
# synchronizers (glitch). Task broken runs the link FIFO of release 1.0 and
# must fail.
FORMAL_TASKS_link_fifo_fresh := single repeated aligned offset glitch broken
