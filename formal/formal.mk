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
	cd formal && sby -f -j $(THREADS) --prefix ../$(FORMAL)/$* $*.sby
	touch $@
