# ============================================================================
#  formal.mk    Formal proofs beside the testbench
# ============================================================================

FORMAL  := build/formal
PROOFS  := link_rx_window link_fifo_fresh put_port_enable put_round_robin regs_counter clock_gates_open

.PHONY: formal fifo-mutants

formal: $(PROOFS:%=$(FORMAL)/%.done)

# Each check task runs a broken design or stimulus and must fail
$(FORMAL)/%.done: formal/%.sby $(wildcard formal/*.sv) $(RTL)
	mkdir -p $(FORMAL)
	cd formal && sby -f -j $(THREADS) --prefix $(abspath $(FORMAL))/$* $*.sby $(FORMAL_TASKS_$*)
	touch $@

# The link FIFO proof holds for resets in any order and with any overlap,
# at their minimum lengths: from any start for one reset (single), from a
# cleared start for repeated resets at the two clock phases (aligned,
# offset), from any start at any phase (repeated, by k-induction with the
# invariants of link_fifo_invariants.sv), and with releases shorter than the
# synchronizers (glitch). Tasks broken and repeated_broken run the link FIFO
# of release 1.0 and must fail. The cover tasks show words delivered with
# the checks armed after the power-up reset alone (cover_single), and at
# both phases after an overlap shorter than 75 ns, after resets with no
# overlap, and after each reset alone (cover_aligned, cover_offset).
FORMAL_TASKS_link_fifo_fresh := single aligned offset glitch broken repeated repeated_broken \
                                cover_single cover_aligned cover_offset

# Hand-written mutants of the link FIFO clear handshake against the proof,
# four runs at a time
fifo-mutants:
	$(PYTHON) scripts/fifo_mutants.py --out $(abspath $(FORMAL))/mutants -j 4
