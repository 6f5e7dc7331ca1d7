# ============================================================================
#  backend.mk    Clock tree, routing, GDS and sign-off targets
# ============================================================================

PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
BACKEND     := FLOW_DIR=$(FLOW) $(OPENROAD)
BACKEND_TCL := $(FLOW_SETUP) flow/backend.tcl flow/rebuffer_chains.tcl

# The project's own checks, each a key of signoff/pending
OWN_CHECKS := clock_skew hold_area chains tm2_spacing floorplan scan_shift reset_x scan_enable ir_drop out_link antenna_gds

.PHONY: tree align cts groute route eco constants fanout finish gds route-image stage-timing group-hold signoff antenna-selftest $(addprefix check-,$(OWN_CHECKS))

# ============================================================================
#  Stages
# ============================================================================

# Clock trees, branch balance and early SRAM clocks
$(FLOW)/cts/tree.sha: $(FLOW)/place/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/cts.tcl flow/balance.tcl $(SDC) $(FLOW)/place/brecon.odb

$(FLOW)/cts/tree.odb: $(FLOW)/cts/tree.sha
	$(BACKEND) -log $(FLOW)/cts/cts.log flow/cts.tcl > /dev/null
	grep -E '^(slack|balance|sram clock)' $(FLOW)/cts/cts.log

# Shift clocks aligned at the muxes
$(FLOW)/cts/aligned.sha: $(FLOW)/cts/tree.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/align.tcl flow/balance.tcl $(SDC) $(FLOW)/cts/tree.odb

$(FLOW)/cts/aligned.odb: $(FLOW)/cts/aligned.sha
	$(BACKEND) -log $(FLOW)/cts/align.log flow/align.tcl > /dev/null
	grep -E '^(align|aligned)' $(FLOW)/cts/align.log

# Setup repair in func, hold repair in each mode and corner, then hold
# cells that fail func setup at slow replaced with both corners loaded
HOLD_STEPS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast

$(FLOW)/cts/inputs.sha: $(FLOW)/cts/aligned.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/cts_repair.tcl flow/hold.tcl flow/scan_hold.tcl flow/hold_setup.tcl $(SDC) \
	  $(FLOW)/cts/aligned.odb

$(FLOW)/cts/brecon.odb: $(FLOW)/cts/inputs.sha
	$(BACKEND) -log $(FLOW)/cts/repair.log flow/cts_repair.tcl > /dev/null
	input=setup.odb; \
	for step in $(HOLD_STEPS); do \
	  MODE=$${step%_*} CORNER=$${step#*_} HOLD_INPUT=$$input \
	    $(BACKEND) -log $(FLOW)/cts/hold_$$step.log flow/hold.tcl > /dev/null || exit 1; \
	  input=hold_$$step.odb; \
	done; \
	HOLD_INPUT=$$input $(BACKEND) -log $(FLOW)/cts/hold_setup.log flow/hold_setup.tcl > /dev/null
	cp $(FLOW)/cts/hold_setup.odb $@
	grep '^slack\|^hold setup' $(FLOW)/cts/repair.log $(FLOW)/cts/hold_*.log
	-$(PYTHON) scripts/clock_skew.py $@ --threads 1 --out $(FLOW)/cts/clock_skew.rpt

# Global route and antenna repair
$(FLOW)/route/global.sha: $(FLOW)/cts/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/groute.tcl flow/weak_drivers.tcl flow/macro_diodes.tcl $(SDC) $(FLOW)/cts/brecon.odb

$(FLOW)/route/global.odb: $(FLOW)/route/global.sha
	$(BACKEND) -log $(FLOW)/route/groute.log flow/groute.tcl > /dev/null
	grep -E '^(slack|macro diodes)|GRT-0012|Total' $(FLOW)/route/groute.log

# Detailed routing starts only from a global route without overflow, which
# global_route itself refuses, and with func setup at slow nearly met on its
# parasitics: within 0.2 ns, which the scripted ECO on the extraction closes
# (it took route-06's routed database from -0.679 to +0.086 ns). route-20
# had the floor at -0.7 ns, on route-16's extraction reading 0.26 ns better
# than its global route; route-20's read 0.21 ns worse (-1.014 there, -1.227
# routed), and its ECO did not close it.
GROUTE_FLOOR := -0.2

$(FLOW)/route/gate.done: $(FLOW)/route/global.odb
	$(PYTHON) scripts/groute_gate.py $(FLOW)/route/groute.log $(GROUTE_FLOOR)
	touch $@

# Fill cells, detailed route and extraction
$(FLOW)/route/inputs.sha: $(FLOW)/route/global.odb $(FLOW)/route/gate.done FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/route.tcl flow/extract.tcl flow/stage_timing.tcl $(SDC) $(FLOW)/route/global.odb

# Worst setup and hold of a stage's database in each mode and corner, one
# session each, all at once at two threads
define stage_reports
	for step in $(ECO_STEPS); do \
	  STAGE=$(1) MODE=$${step%_*} CORNER=$${step#*_} REPORT_THREADS=2 \
	    $(BACKEND) -log $(FLOW)/$(1)/report_$$step.log flow/stage_timing.tcl > /dev/null & \
	done; \
	wait
	grep -h '^stage' $(addprefix $(FLOW)/$(1)/report_,$(addsuffix .log,$(ECO_STEPS)))
	test $$(cat $(addprefix $(FLOW)/$(1)/report_,$(addsuffix .log,$(ECO_STEPS))) | grep -c '^stage') -eq $(words $(ECO_STEPS))
endef

# The stage's slack lines come from one session for each mode and corner,
# as sign-off times it: with two corners in one session the forwarded
# output clock reads about 4 ns short.
$(FLOW)/route/brecon.odb: $(FLOW)/route/inputs.sha
	$(BACKEND) -log $(FLOW)/route/route.log flow/route.tcl > /dev/null
	grep -E 'DRT-0199' $(FLOW)/route/route.log | tail -3
	$(call stage_reports,route)
	-$(PYTHON) scripts/clock_skew.py $@ --spef '$(FLOW)/route/brecon.{corner}.spef' \
	  --threads 1 --out $(FLOW)/route/clock_skew.rpt

# Repair on the routed database, one session for each mode and corner, then
# detailed route of the changed nets. Nets that a repair changes are timed on
# estimates until they are routed, so a second round trims the tree and
# repairs every mode again on the first round's extraction. Each mode and
# corner is reported at the end.
ECO_STEPS  := func_slow func_fast shift_slow shift_fast capture_slow capture_fast
ECO_TCL    := scripts/clock_detours.py flow/skew_trim.tcl flow/eco_repair.tcl flow/macro_diodes.tcl flow/scan_hold.tcl flow/weak_drivers.tcl flow/eco_route.tcl flow/eco_report.tcl flow/extract.tcl

$(FLOW)/eco/inputs.sha: $(FLOW)/route/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) $(ECO_TCL) $(SDC) $(FLOW)/route/brecon.odb

define eco_round
	input=$(2); \
	for step in $(3); do \
	  MODE=$${step%_*} CORNER=$${step#*_} ECO_ROUND=$(1) ECO_INPUT=$$input ECO_SPEF=$(4) $(6) \
	    $(BACKEND) -log $(FLOW)/eco/$(1)_$$step.log flow/eco_repair.tcl > /dev/null || exit 1; \
	  grep -E '^slack|^eco' $(FLOW)/eco/$(1)_$$step.log; \
	  input=eco/$(1)_$$step.odb; \
	done; \
	ECO_INPUT=$$input ECO_OUTPUT=$(5) $(BACKEND) -log $(FLOW)/eco/$(1)_route.log flow/eco_route.tcl > /dev/null
	grep -E 'DRT-0199' $(FLOW)/eco/$(1)_route.log | tail -2
endef

# Later rounds trim the tree again and repair every mode on the previous
# round's extraction, because the nets that a round changes are timed
# without wires until they are routed: on route-11 the first round's delay
# cells at the lane 0 clock mux came out 0.12 ns later once routed than the
# trim had timed them. ECO_ROUNDS sets the number of rounds, and 1 stops
# after the first.
ECO_ROUNDS ?= 2
ECO_LAST   := round$(ECO_ROUNDS)

define eco_later
	$(ODB_PY) scripts/clock_detours.py $(FLOW)/eco/round$(2).odb $(FLOW)/eco/detours$(1).txt
	TRIM_MODE=func TRIM_INPUT=eco/round$(2).odb TRIM_SPEF=eco/round$(2).spef \
	  TRIM_OUTPUT=eco/trim$(1)_func.odb \
	  $(BACKEND) -log $(FLOW)/eco/trim$(1)_func.log flow/skew_trim.tcl > /dev/null
	TRIM_MODE=shift TRIM_INPUT=eco/trim$(1)_func.odb TRIM_SPEF=eco/round$(2).spef \
	  TRIM_OUTPUT=eco/trim$(1).odb \
	  $(BACKEND) -log $(FLOW)/eco/trim$(1)_shift.log flow/skew_trim.tcl > /dev/null
	grep -hE '^trim: [a-z]' $(FLOW)/eco/trim$(1)_func.log $(FLOW)/eco/trim$(1)_shift.log
	$(call eco_round,round$(1),eco/trim$(1).odb,$(ECO_STEPS),eco/round$(2).spef,round$(1))

endef

# The routed tree's leaf buffers are trimmed against its skew first, and
# their nets are routed with the first round's.
$(FLOW)/eco/brecon.odb: $(FLOW)/eco/inputs.sha
	$(ODB_PY) scripts/clock_detours.py $(FLOW)/route/brecon.odb $(FLOW)/eco/detours.txt
	TRIM_MODE=func TRIM_OUTPUT=eco/trim_func.odb \
	  $(BACKEND) -log $(FLOW)/eco/trim_func.log flow/skew_trim.tcl > /dev/null
	TRIM_MODE=shift TRIM_INPUT=eco/trim_func.odb TRIM_OUTPUT=eco/trim.odb \
	  $(BACKEND) -log $(FLOW)/eco/trim_shift.log flow/skew_trim.tcl > /dev/null
	grep -hE '^trim: [a-z]' $(FLOW)/eco/trim_func.log $(FLOW)/eco/trim_shift.log
	$(call eco_round,round1,eco/trim.odb,$(ECO_STEPS),route/brecon.spef,round1)
	$(foreach n,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4 5),$(call eco_later,$(n),$(word $(n),0 1 2 3 4)))
	$(call eco_round,hold,eco/$(ECO_LAST).odb,$(ECO_STEPS),eco/$(ECO_LAST).spef,hold,ECO_HOLD_ONLY=1)
	for file in odb def spef slow.spef typ.spef fast.spef; do \
	  cp $(FLOW)/eco/hold.$$file $(FLOW)/eco/brecon.$$file; \
	done
	for step in $(ECO_STEPS); do \
	  MODE=$${step%_*} CORNER=$${step#*_} \
	    $(BACKEND) -log $(FLOW)/eco/report_$$step.log flow/eco_report.tcl > /dev/null & \
	done; \
	wait
	grep -h '^slack' $(addprefix $(FLOW)/eco/report_,$(addsuffix .log,$(ECO_STEPS)))

# Slew repair of the buffer trees of test_mode and scan_en, which every
# mode holds constant and the ECO's repair therefore never sees. Their
# changed nets are routed and the database extracted again; with nothing
# changed, the ECO's files pass through.
$(FLOW)/constants/inputs.sha: $(FLOW)/eco/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/constant_repair.tcl flow/constant_route.tcl flow/extract.tcl $(SDC) \
	  $(FLOW)/eco/brecon.odb

$(FLOW)/constants/brecon.odb: $(FLOW)/constants/inputs.sha
	$(BACKEND) -log $(FLOW)/constants/repair.log flow/constant_repair.tcl > /dev/null
	grep '^constants' $(FLOW)/constants/repair.log
	if grep -q '^constants: 0 cells added, 0 nets' $(FLOW)/constants/repair.log; then \
	  for file in def spef slow.spef typ.spef fast.spef odb; do \
	    cp $(FLOW)/eco/brecon.$$file $(FLOW)/constants/brecon.$$file; \
	  done; \
	else \
	  $(BACKEND) -log $(FLOW)/constants/route.log flow/constant_route.tcl > /dev/null && \
	  grep -E 'DRT-0199' $(FLOW)/constants/route.log | tail -2; \
	fi

# The fanout limit of 8, checked on the final routed database. The tree stage
# builds the clock trees within it, and the repairs keep data nets within
# it, so a net over the limit here stops the flow. The files of the
# constant-net repair pass through unchanged.
$(FLOW)/fanout/inputs.sha: $(FLOW)/constants/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/fanout.tcl flow/clock_fanout.tcl flow/macro_diodes.tcl flow/extract.tcl flow/stage_timing.tcl \
	  $(FLOW)/constants/brecon.odb

$(FLOW)/fanout/brecon.odb: $(FLOW)/fanout/inputs.sha
	FANOUT_INPUT=constants/brecon.odb $(BACKEND) -log $(FLOW)/fanout/check.log flow/fanout.tcl > /dev/null; \
	  status=$$?; grep -E '^(fanout|macro diodes)' $(FLOW)/fanout/check.log; exit $$status
	for file in def spef slow.spef typ.spef fast.spef odb; do \
	  cp $(FLOW)/constants/brecon.$$file $(FLOW)/fanout/brecon.$$file; \
	done
	$(call stage_reports,fanout)

$(FLOW)/final/inputs.sha: $(FLOW)/fanout/brecon.odb FORCE
	@$(STAMP) $@ $(BACKEND_TCL) flow/finish.tcl $(FLOW)/fanout/brecon.odb

$(FLOW)/final/brecon.odb: $(FLOW)/final/inputs.sha
	$(BACKEND) -log $(FLOW)/final/finish.log flow/finish.tcl > /dev/null

# GDS with seal ring and fill in the design's top cell
$(FLOW)/final/gds.sha: $(FLOW)/final/brecon.odb FORCE
	@$(STAMP) $@ scripts/stream_gds.py scripts/fill_metal.py scripts/fill_active.py $(FLOW)/final/brecon.odb

# The kit's seal ring script lays its width argument along y, so the die's
# height goes in as width. The fill is the project's own. The kit's metal
# fill sits on a fixed grid and left core windows under 25% on Metal1,
# Metal2, Metal4 and Metal5, and its Activ fill took over 27 minutes.
$(FLOW)/final/brecon.gds: $(FLOW)/final/gds.sha
	klayout -zz -r scripts/stream_gds.py \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	  -rd def_file=$(FLOW)/final/brecon.def -rd top=brecon_chip \
	  -rd lefs=$$(sed -n 's/^lefs //p' $(FLOW)/final/stream.txt) \
	  -rd gds_files=$$(sed -n 's/^gds_files //p' $(FLOW)/final/stream.txt) \
	  -rd out_file=$(FLOW)/final/streamed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FLOW)/final/streamed.gds \
	  -rd width=$$(sed -n 's/^height //p' $(FLOW)/final/stream.txt) \
	  -rd height=$$(sed -n 's/^width //p' $(FLOW)/final/stream.txt) \
	  -rd output=$(FLOW)/final/sealed.gds
	klayout -zz -r scripts/fill_metal.py -rd in_file=$(FLOW)/final/sealed.gds \
	  -rd out_file=$(FLOW)/final/metal.gds -rd threads=$(THREADS) > $(FLOW)/final/fill.log
	klayout -zz -r scripts/fill_active.py -rd in_file=$(FLOW)/final/metal.gds -rd out_file=$@ \
	  >> $(FLOW)/final/fill.log
	rm -f $(FLOW)/final/streamed.gds $(FLOW)/final/sealed.gds $(FLOW)/final/metal.gds

# Routed layout picture
$(FLOW)/final/brecon.png: $(FLOW)/final/brecon.odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(FLOW)/final/brecon.def -rd png_file=$@ \
	  -rd lefs=$$(sed -n 's/^lefs //p' $(FLOW)/final/stream.txt)

tree:   $(FLOW)/cts/tree.odb
align:  $(FLOW)/cts/aligned.odb
cts:    $(FLOW)/cts/brecon.odb
groute: $(FLOW)/route/global.odb
route:  $(FLOW)/route/brecon.odb
eco:    $(FLOW)/eco/brecon.odb
constants: $(FLOW)/constants/brecon.odb
fanout: $(FLOW)/fanout/brecon.odb
finish: $(FLOW)/final/brecon.odb
gds:    $(FLOW)/final/brecon.gds

route-image: $(FLOW)/final/brecon.png

# ============================================================================
#  Own checks
# ============================================================================

check-clock_skew: $(FLOW)/final/brecon.odb
	$(PYTHON) scripts/clock_skew.py $< --spef '$(FLOW)/fanout/brecon.{corner}.spef' \
	  --threads $(THREADS) --out $(FLOW)/final/clock_skew.rpt

check-hold_area: $(FLOW)/final/brecon.odb
	$(ODB_PY) scripts/hold_area.py $< $(FLOW)/final/hold_area.rpt

check-chains: $(FLOW)/final/brecon.odb
	$(PYTHON) scripts/check_chains.py $(FLOW)/place/chains.txt

check-tm2_spacing: $(FLOW)/final/brecon.odb
	$(ODB_PY) scripts/check_tm2_spacing.py $< > $(FLOW)/final/tm2_spacing.rpt; \
	  status=$$?; tail -1 $(FLOW)/final/tm2_spacing.rpt; exit $$status

check-out_link:
	$(PYTHON) scripts/out_link.py build/signoff/brecon $(FLOW)/final/out_link.rpt

# Antenna ratios on the final GDS with the SRAMs' own metal and gates, by a
# stricter copy of the kit's antenna deck (scripts/antenna_gds.py); over
# half an hour on the full chip
check-antenna_gds: $(FLOW)/final/brecon.gds
	$(PYTHON) scripts/antenna_gds.py $< brecon_chip $(FLOW)/antenna --threads $(THREADS)

# The same deck on a drawn gate under a Metal4 plate, bare and protected
antenna-selftest:
	$(PYTHON) scripts/antenna_gds.py --selftest build/antenna_selftest

check-floorplan: $(FLOW)/final/brecon.odb
	$(ODB_PY) scripts/check_floorplan.py $(FLOW)/scan/brecon.odb $< $(FLOW)/final/floorplan.rpt

# Worst setup and hold of every stage in each mode and corner, for the run
# record, four sessions at a time. It reads the databases as they stand and
# rebuilds none, since a run record describes the run that made them.
STAGE_RUNS := $(foreach stage,place cts groute route eco fanout,$(foreach step,$(ECO_STEPS),$(stage)/$(step)))

stage-timing:
	test -f $(FLOW)/fanout/brecon.odb
	printf '%s\n' $(STAGE_RUNS) | xargs -P 4 -I RUN sh -c 'run=RUN; step=$${run#*/}; \
	  STAGE=$${run%/*} MODE=$${step%_*} CORNER=$${step#*_} REPORT_THREADS=1 \
	  $(BACKEND) -log $(FLOW)/stage_$$(echo RUN | tr / _).log flow/stage_timing.tcl > /dev/null'
	grep -h '^stage' $(FLOW)/stage_*.log | sort > $(FLOW)/stage_timing.txt
	cat $(FLOW)/stage_timing.txt
	test $$(wc -l < $(FLOW)/stage_timing.txt) -eq $(words $(STAGE_RUNS))

# Worst hold between registers of different shift groups, per launch and
# capture group, in shift and capture at slow and fast, on the ECO's
# extraction. Reads the database as it stands.
GROUP_RUNS := shift_slow shift_fast capture_slow capture_fast

group-hold:
	test -f $(FLOW)/fanout/brecon.odb
	printf '%s\n' $(GROUP_RUNS) | xargs -P 4 -I RUN sh -c 'run=RUN; \
	  MODE=$${run%_*} CORNER=$${run#*_} REPORT_THREADS=1 \
	  $(BACKEND) -log $(FLOW)/group_hold_RUN.log flow/group_hold.tcl > /dev/null'
	grep -h '^group_hold' $(addprefix $(FLOW)/group_hold_,$(addsuffix .log,$(GROUP_RUNS))) > $(FLOW)/group_hold.txt
	cat $(FLOW)/group_hold.txt
	test $$(wc -l < $(FLOW)/group_hold.txt) -eq 48

# ============================================================================
#  Stage digests
# ============================================================================

# sha256 of what each stage hands on, for the run record, so that two runs
# can be compared stage by stage: make stage-digests-compare OTHER=FILE
# [THROUGH=STAGE] fails at the first stage whose files differ. It reads
# the files as they stand and rebuilds none.
.PHONY: stage-digests stage-digests-compare

stage-digests:
	test -f $(FLOW)/synth/brecon.v
	$(PYTHON) scripts/stage_digests.py write $(FLOW) $(FLOW)/stage_digests.txt

stage-digests-compare:
	test -n "$(OTHER)"
	$(PYTHON) scripts/stage_digests.py compare $(FLOW)/stage_digests.txt $(OTHER) $(if $(THROUGH),--through $(THROUGH))

# ============================================================================
#  Sign-off
# ============================================================================

# The release command is 'make signoff' with nothing on its command line: it
# writes the run's figures to runs/signoff.csv for the record.
SIGNOFF_ARGS ?= --record

# Every check runs even when one fails. An own check that fails is excused
# only by a row of signoff/pending under its key; sign-off reads its own
# rows (NAME:CHECK) itself.
signoff: $(FLOW)/final/brecon.gds
	$(MAKE) --no-print-directory stage-digests > /dev/null
	status=0; \
	signoff run signoff/brecon.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check && continue; \
	  if grep -qE "^$$check([[:space:]]|$$)" signoff/pending 2>/dev/null; then \
	    echo "$$check: failed, listed in signoff/pending"; \
	  else \
	    echo "$$check: FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status
