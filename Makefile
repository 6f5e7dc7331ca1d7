# ============================================================================
#  Makefile    Flow targets from synthesis to placement
# ============================================================================

# Threads of sign-off, checks and proofs. The flow stages run at the fixed
# count of flow/setup.tcl whatever this is.
THREADS ?= 10
PYTHON  ?= python3
FLOW    := build/flow
export THREADS

# Scan scripts, replaceable on the command line for trials
SCAN_REPLACE ?= flow/scan_replace.tcl
SCAN_STITCH  ?= flow/scan_stitch.tcl
export SCAN_REPLACE SCAN_STITCH

OPENROAD := openroad -no_init -exit
ODB_PY   := openroad -python -no_init -exit
STAMP    := $(PYTHON) scripts/stamp.py write
MODES    := func shift capture

RTL        := $(shell $(PYTHON) scripts/stamp.py rtl)
SDC        := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
FLOW_SETUP := flow/setup.tcl flow/common.tcl flow/wire_rc.tcl

.DELETE_ON_ERROR:
.PRECIOUS: $(FLOW)/%/report.sha $(FLOW)/%/check.sha
.PHONY: all ci ci-model ci-bench ci-formal ci-flow reset-random synth floorplan scan pdn global place report check \
        early place-report place-check image record clean-flow FORCE

all: place

# ============================================================================
#  Stages
# ============================================================================

# Each stage depends on a stamp of its inputs' contents, rewritten only when
# they change, because a fresh checkout dates every file anew.

# Synthesis
$(FLOW)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/synth.tcl scripts/synth_report.py $(RTL)

$(FLOW)/synth/brecon.v: $(FLOW)/synth/inputs.sha
	printf '%s\n' $(RTL) > $(FLOW)/synth/rtl_files.txt
	yosys -q -c flow/synth.tcl -l $(FLOW)/synth/synth.log
	$(PYTHON) scripts/synth_report.py $(FLOW)/synth

# Floorplan and pad ring
$(FLOW)/floorplan/inputs.sha: $(FLOW)/synth/brecon.v FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/floorplan.tcl $(FLOW)/synth/brecon.v

$(FLOW)/floorplan/brecon.odb: $(FLOW)/floorplan/inputs.sha
	$(OPENROAD) -log $(FLOW)/floorplan/floorplan.log flow/floorplan.tcl > /dev/null
	cat $(FLOW)/floorplan/floorplan.rpt

# Scan replacement, ahead of the grid
$(FLOW)/scan/inputs.sha: $(FLOW)/floorplan/brecon.odb FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/scan.tcl $(SCAN_REPLACE) $(FLOW)/floorplan/brecon.odb

$(FLOW)/scan/brecon.odb: $(FLOW)/scan/inputs.sha
	$(OPENROAD) -log $(FLOW)/scan/scan.log flow/scan.tcl > /dev/null

# Power grid
$(FLOW)/pdn/inputs.sha: $(FLOW)/scan/brecon.odb FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/pdn.tcl scripts/check_tm2_spacing.py $(FLOW)/scan/brecon.odb

$(FLOW)/pdn/brecon.odb: $(FLOW)/pdn/inputs.sha
	$(OPENROAD) -log $(FLOW)/pdn/pdn.log flow/pdn.tcl > /dev/null
	$(ODB_PY) scripts/check_tm2_spacing.py $@ | tee $(FLOW)/pdn/tm2_spacing.rpt | tail -1
	grep -q ', 0 violations' $(FLOW)/pdn/tm2_spacing.rpt

# Global placement and scan stitching
$(FLOW)/global/inputs.sha: $(FLOW)/pdn/brecon.odb FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/global_place.tcl $(SCAN_STITCH) $(SDC) $(FLOW)/pdn/brecon.odb

$(FLOW)/global/brecon.odb: $(FLOW)/global/inputs.sha
	rm -f $(FLOW)/global/fallback.txt
	$(OPENROAD) -log $(FLOW)/global/global.log flow/global_place.tcl > /dev/null || { \
	  echo "WARNING: timing-driven global placement aborted, placing routability-driven only" \
	    | tee $(FLOW)/global/fallback.txt; \
	  PLACE_MODE=routability $(OPENROAD) -log $(FLOW)/global/global_routability.log \
	    flow/global_place.tcl > /dev/null; }

# Repair and legalization
$(FLOW)/place/inputs.sha: $(FLOW)/global/brecon.odb FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/place.tcl flow/mirror.tcl flow/rebuffer_chains.tcl $(SDC) $(FLOW)/global/brecon.odb

$(FLOW)/place/brecon.odb: $(FLOW)/place/inputs.sha
	$(OPENROAD) -log $(FLOW)/place/place.log flow/place.tcl > /dev/null
	cp $(FLOW)/global/chains.txt $(FLOW)/place/chains.txt

# Timing of every mode at the slow corner, with the constraint checks
$(FLOW)/%/report.sha: $(FLOW)/%/brecon.odb FORCE
	@$(STAMP) $@ $(FLOW_SETUP) flow/report.tcl scripts/flow_report.py scripts/pending.py $(SDC) \
	  $(wildcard signoff/pending) $(FLOW)/$*/brecon.odb

$(FLOW)/%/timing.done: $(FLOW)/%/report.sha
	for mode in $(MODES); do \
	  MODE=$$mode STAGE=$* $(OPENROAD) -log $(FLOW)/$*/report_$$mode.log flow/report.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/flow_report.py timing $(FLOW)/$*
	touch $@

# Floorplan and scan targets on the placed design
$(FLOW)/%/check.sha: $(FLOW)/%/brecon.odb FORCE
	@$(STAMP) $@ scripts/check_floorplan.py scripts/check_chains.py scripts/pending.py flow/setup.tcl \
	  $(wildcard signoff/pending) $(FLOW)/synth/brecon.v $(FLOW)/$*/brecon.odb

$(FLOW)/%/check.done: $(FLOW)/%/check.sha
	status=0; \
	$(ODB_PY) scripts/check_floorplan.py $(FLOW)/scan/brecon.odb $(FLOW)/$*/brecon.odb \
	  $(FLOW)/$*/check.rpt $(filter global,$*) || status=1; \
	$(PYTHON) scripts/check_chains.py $(FLOW)/$*/chains.txt --netlist $(FLOW)/synth/brecon.v || status=1; \
	exit $$status
	touch $@

synth:        $(FLOW)/synth/brecon.v
floorplan:    $(FLOW)/floorplan/brecon.odb
scan:         $(FLOW)/scan/brecon.odb
pdn:          $(FLOW)/pdn/brecon.odb
global:       $(FLOW)/global/brecon.odb
place:        $(FLOW)/place/brecon.odb
report:       $(FLOW)/global/timing.done
check:        $(FLOW)/global/check.done
place-report: $(FLOW)/place/timing.done
place-check:  $(FLOW)/place/check.done

# ============================================================================
#  Sign-off constraints before routing
# ============================================================================

early: $(FLOW)/global/brecon.odb
	test -f signoff/brecon.toml
	signoff run signoff/brecon.toml -j $(THREADS) --early $(FLOW)/global/brecon.odb --out $(FLOW)/early

# ============================================================================
#  Continuous integration
# ============================================================================

ci-bench:
	signoff run signoff/brecon.toml -j $(THREADS) --only lock,design,bench,mutants,coverage

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# The reset runs again with every flop of the RTL starting at a random value
reset-random:
	$(PYTHON) scripts/reset_random.py --threads $(THREADS) --out build/reset_random

# The flow stops at global placement. Every check then runs even when one
# fails, so that one landing shows them all.
ci-flow:
	$(MAKE) --no-print-directory global
	status=0; \
	for target in report check early antenna-selftest; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The proofs, three at a time
ci-formal:
	$(MAKE) --no-print-directory -j 3 formal THREADS=4

ci: ci-model ci-bench reset-random ci-formal ci-flow

# ============================================================================
#  Layout picture and run table
# ============================================================================

image: $(FLOW)/place/brecon.odb
	$(OPENROAD) -log $(FLOW)/place/image.log flow/image.tcl > /dev/null
	cd $(FLOW)/place && klayout -zz -r $(CURDIR)/scripts/layout_image.py \
	  -rd def_file=brecon.def -rd png_file=brecon.png -rd lefs="$$(cat image_lefs.txt)"

record:
	test -n "$(RUN)"
	$(PYTHON) scripts/flow_report.py row $(RUN) $(or $(STAGE),place) >> runs/runs.csv
	tail -1 runs/runs.csv

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/scan $(FLOW)/pdn $(FLOW)/global $(FLOW)/place $(FLOW)/early

FORCE:

-include model/model.mk
-include flow/backend.mk
-include flow/gate.mk
-include flow/ir.mk
-include flow/integration.mk
-include flow/handoff.mk
-include formal/formal.mk
