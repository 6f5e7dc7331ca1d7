# ============================================================================
#  handoff.mk    Hand-off views of the final layout
# ============================================================================

HANDOFF        := build/handoff
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_RUN    := HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD)
HANDOFF_CORNERS := slow typ fast

FINAL_ODB   := $(FLOW)/final/brecon.odb
FINAL_GDS   := $(FLOW)/final/brecon.gds
FINAL_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(FLOW)/fanout/brecon.$(corner).spef)

HANDOFF_VIEWS := brecon_chip.gds brecon_chip.lef $(foreach corner,$(HANDOFF_CORNERS),brecon_chip_$(corner).lib) \
                 brecon_chip.v brecon_chip.physical.v $(foreach corner,$(HANDOFF_CORNERS),brecon_chip.$(corner).spef) \
                 $(foreach mode,$(MODES),brecon_chip.$(mode).sdc) scan_chains.def.txt

.PHONY: handoff handoff-inputs handoff-check handoff-selftest
.PRECIOUS: $(HANDOFF_WORK)/spef_%.sha $(HANDOFF_WORK)/model_%.sha

# ============================================================================
#  Inputs
# ============================================================================

# The views are taken from the final layout as it stands. Its files are
# never prerequisites here, so that no flow stage reruns for a hand-off.
handoff-inputs:
	@for file in $(FINAL_ODB) $(FINAL_GDS) $(FINAL_SPEF); do \
	  test -f $$file || { echo "handoff: $$file is missing, build the final layout first (make gds)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)

$(HANDOFF_WORK)/layout.sha: handoff-inputs
	@$(STAMP) $@ $(FLOW_SETUP) flow/handoff/abstract.tcl flow/handoff/netlist.tcl $(FINAL_ODB)

$(HANDOFF_WORK)/gds.sha: handoff-inputs
	@$(STAMP) $@ $(FINAL_GDS)

$(HANDOFF_WORK)/spef_%.sha: handoff-inputs
	@$(STAMP) $@ $(FLOW)/fanout/brecon.$*.spef

$(HANDOFF_WORK)/sdc.sha: handoff-inputs
	@$(STAMP) $@ scripts/handoff_sdc.py $(SDC)

$(HANDOFF_WORK)/model_%.sha: handoff-inputs
	@$(STAMP) $@ $(FLOW_SETUP) flow/handoff/timing_model.tcl scripts/handoff_sdc.py $(SDC) \
	  $(FINAL_ODB) $(FLOW)/fanout/brecon.$*.spef

# ============================================================================
#  Views
# ============================================================================

$(HANDOFF)/brecon_chip.gds: $(HANDOFF_WORK)/gds.sha
	cp $(FINAL_GDS) $@

$(HANDOFF)/brecon_chip.lef: $(HANDOFF_WORK)/layout.sha
	$(HANDOFF_RUN) -log $(HANDOFF_WORK)/abstract.log flow/handoff/abstract.tcl > /dev/null

$(HANDOFF)/brecon_chip.v $(HANDOFF)/brecon_chip.physical.v $(HANDOFF_WORK)/netlist_counts.txt &: \
    $(HANDOFF_WORK)/layout.sha
	$(HANDOFF_RUN) -log $(HANDOFF_WORK)/netlist.log flow/handoff/netlist.tcl > /dev/null

# The extraction's date is left out, so that a rebuild of the same layout
# repeats the view byte for byte
$(HANDOFF)/brecon_chip.%.spef: $(HANDOFF_WORK)/spef_%.sha
	sed -e '1,10s/^\*DATE .*/*DATE ""/' $(FLOW)/fanout/brecon.$*.spef > $@

$(HANDOFF)/brecon_chip.%.sdc: $(HANDOFF_WORK)/sdc.sha
	$(PYTHON) scripts/handoff_sdc.py flow/sdc/$*.sdc $@

$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_WORK)/sdc.sha
	$(PYTHON) scripts/handoff_sdc.py flow/sdc/func.sdc $@ --model

# One session per corner, so that no model takes another corner's delays
# or nominal conditions
$(HANDOFF)/brecon_chip_%.lib: $(HANDOFF_WORK)/model_%.sha $(HANDOFF_WORK)/func_model.sdc
	CORNER=$* $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_$*.log flow/handoff/timing_model.tcl > /dev/null

# Chains traced through the final database, and compared with the chain
# file of the stitching flop for flop
$(HANDOFF)/scan_chains.def.txt: $(HANDOFF_WORK)/layout.sha $(FLOW)/place/chains.txt scripts/scan_chain_defs.py
	$(ODB_PY) scripts/scan_chain_defs.py $(FINAL_ODB) --chains $(FLOW)/place/chains.txt --out $@

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) FORCE
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(FINAL_ODB) $(HANDOFF_VIEWS)

# ============================================================================
#  Targets
# ============================================================================

handoff: $(HANDOFF)/manifest.txt
	@$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff_check.py all --dir $(HANDOFF)

# Each check on a damaged copy of its view, where it must fail
handoff-selftest:
	$(HANDOFF_PYTHON) scripts/handoff_selftest.py --dir $(HANDOFF)
