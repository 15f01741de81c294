# clock of every flop and macro traced through the routed clock trees to its gate or port
GATE_TREE_DEF ?= build/lp/flow/final.def
GATE_TREE_MAP ?= lp/gate_map.tsv
GATE_TREE_DIR ?= build/gate-tree
GATE_TREE_RUN = GATE_TREE_MAP=$(GATE_TREE_MAP) timeout 900 openroad -threads 4 -exit -no_init -no_splash scripts/check_gate_tree.tcl
GATE_TREE_LINES := '^(gate |macro |port |tie:|clock sinks|check-gate-tree|FAIL|read:)'

.PHONY: check-gate-tree check-gate-tree-bad

# The DEF is read from a copy with its placement blockages reduced to partial, which OpenROAD's
# reader needs. It is never rebuilt from here, so a missing DEF fails.
define gate_tree_input
	@mkdir -p $(GATE_TREE_DIR)
	@test -r $(GATE_TREE_DEF) || { echo "FAIL: cannot read $(GATE_TREE_DEF)"; exit 1; }
	@sed -E 's/^( *- PLACEMENT) \+ SOFT \+ PARTIAL/\1 + PARTIAL/' $(GATE_TREE_DEF) > $(GATE_TREE_DIR)/$(1)
endef

check-gate-tree:
	$(call gate_tree_input,input.def)
	@echo "design: $(GATE_TREE_DEF)"
	@GATE_TREE_DEF=$(GATE_TREE_DIR)/input.def GATE_TREE_REPORT=$(GATE_TREE_DIR)/flops.rpt \
	  $(GATE_TREE_RUN) > $(GATE_TREE_DIR)/check.log 2>&1; status=$$?; \
	grep -E $(GATE_TREE_LINES) $(GATE_TREE_DIR)/check.log; \
	grep -q '^check-gate-tree: .* 0 failed' $(GATE_TREE_DIR)/check.log || status=1; \
	rm -f $(GATE_TREE_DIR)/input.def; \
	[ $$status -eq 0 ] || echo "check-gate-tree FAIL, see $(GATE_TREE_DIR)/check.log"; exit $$status

# One store record flop moved onto the snapshot gate's tree, and payload bank 1's gate enable
# moved onto bank 2's ce_in. Each must fail on its own fault and on nothing else.
check-gate-tree-bad:
	$(call gate_tree_input,input_bad.def)
	@failed=0; \
	spoil() { \
	  log=$(GATE_TREE_DIR)/bad_$$1.log; \
	  if GATE_TREE_DEF=$(GATE_TREE_DIR)/input_bad.def GATE_TREE_REPORT=$(GATE_TREE_DIR)/bad_$$1.rpt \
	    MUTATE=tests/cases/gate_tree_$$1.tcl $(GATE_TREE_RUN) > $$log 2>&1; then \
	    echo "$$1: check-gate-tree passed the spoiled design"; failed=1; \
	  elif ! grep -q '^mutated: ' $$log; then \
	    echo "$$1: the spoiling script did not run, see $$log"; failed=1; \
	  elif ! grep -qE "$$2" $$log; then \
	    echo "$$1: the check failed, but not on the spoiled connection, see $$log"; failed=1; \
	  elif grep '^FAIL' $$log | grep -vqE "$$3"; then \
	    echo "$$1: faults other than the spoiled connection, see $$log"; failed=1; \
	  else \
	    echo "$$1: $$(grep '^mutated: ' $$log | sed 's/^mutated: //')"; grep -E '^(FAIL|check-gate-tree)' $$log | sed 's/^/  /'; \
	  fi; \
	}; \
	spoil moved_flop '^FAIL: flop u_store\.record\[[0-9]+\][^ ]* is clocked by u_status\.u_snapshot_gate' \
	  'u_store\.u_record_gate|u_status\.u_snapshot_gate'; \
	spoil macro_enable '^FAIL: macro u_store\.g_bank\[1\]\.u_payload\.u_macro: ce_in comes from' \
	  'u_store\.g_bank\[1\]\.u_payload'; \
	rm -f $(GATE_TREE_DIR)/input_bad.def; \
	[ $$failed -eq 0 ] && echo "check-gate-tree-bad: both spoiled designs failed, as they must" || { echo "check-gate-tree-bad FAIL"; exit 1; }
