# ============================================================================
#  ir.mk    Static supply drop check in func and shift modes
# ============================================================================

# The extracted parasitics belong to the final database only
IR_DB      ?= $(FLOW)/final/brecon.odb
IR_SPEF    ?= $(if $(filter $(FLOW)/final/brecon.odb,$(IR_DB)),$(wildcard $(FLOW)/fanout/brecon.spef))
IR_OUT     ?= build/ir
IR_OPTIONS ?=

.PHONY: check-ir_drop

check-ir_drop: $(IR_DB)
	$(PYTHON) scripts/ir_drop.py $(IR_DB) --out $(IR_OUT) --threads $(THREADS) \
	  $(if $(IR_SPEF),--spef $(IR_SPEF)) $(IR_OPTIONS)
