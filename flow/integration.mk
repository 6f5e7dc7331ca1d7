# ============================================================================
#  integration.mk    Scan chain definitions and unit report
# ============================================================================

# Final database and the sign-off run folder that timed and powered it
FINAL_DB    ?= $(FLOW)/final/brecon.odb
SIGNOFF_DIR ?= build/signoff/brecon
UNIT_OUT    ?= build/units
RUN_NAME    ?= route-05

.PHONY: scan-defs capture-power unit-report

# ============================================================================
#  Scan chain definitions
# ============================================================================

# Traced through SCD and SCE on the final database and compared with the
# chain file of the stitching, flop for flop. The final database is taken
# as it stands and is never a prerequisite, so that no stage reruns.
scan-defs:
	test -f $(FINAL_DB)
	$(ODB_PY) scripts/scan_chain_defs.py $(FINAL_DB) --chains $(FLOW)/place/chains.txt \
	  --out $(FLOW)/final/scan_chains.def.txt

# ============================================================================
#  Cells, area and power by unit
# ============================================================================

# Capture mode takes its activity from a simulation of the final netlist:
# chains loaded with random patterns, then the four capture edges, dumped
# over the 40 ns from the first of them
CAPTURE_OUT      ?= build/power/capture
CAPTURE_PATTERNS ?= 8

capture-power:
	test -f $(FINAL_DB) -a -f $(FLOW)/place/chains.txt
	$(PYTHON) scripts/capture_power.py $(FINAL_DB) --chains $(FLOW)/place/chains.txt \
	  --signoff $(SIGNOFF_DIR) --out $(CAPTURE_OUT) --patterns $(CAPTURE_PATTERNS) --seed 1 --selftest

unit-report:
	test -f $(FINAL_DB) -a -f $(FLOW)/synth/brecon.v
	$(PYTHON) scripts/unit_report.py --db $(FINAL_DB) --netlist $(FLOW)/synth/brecon.v \
	  --signoff $(SIGNOFF_DIR) --out $(UNIT_OUT) --run $(RUN_NAME) --threads $(THREADS) \
	  --capture-activity $(CAPTURE_OUT)/seed_*/capture.vcd
