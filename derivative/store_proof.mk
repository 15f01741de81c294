# Release 2.0 store proof (formal/store): let_store with its macros cut to the word that holds one
# free node address, proved by k-induction. Task proof must end PASS by induction, and task cover
# must reach a record and a payload read of either half.
STORE_PROOF_DIR = $(abspath $(DERIVATIVE_DIR)/store-proof)
STORE_PROOF_RUN = sby -j 2 -f
STORE_PROOF_UNITS := let_pkg let_clock_gate let_sram_256x256 let_store
STORE_PROOF_LINES := '\] DONE \(|returned|failed assertion|counterexample trace|reached cover|successful proof|Elapsed clock'

# spoiled stores, each a sed on let_store.sv
STORE_PROOF_BAD := half_swapped even_last_dropped
STORE_PROOF_BAD_half_swapped := tests/cases/store_half_swapped.sed
STORE_PROOF_BAD_even_last_dropped := tests/cases/store_even_last_dropped.sed

# $(1) run folder, $(2) spoiling sed or nothing
define store_proof_prepare
	rm -rf $(1) && mkdir -p $(1)
	cp $(foreach unit,$(STORE_PROOF_UNITS),$(DERIVATIVE_SRC)/rtl/$(unit).sv) formal/pack/cells.sv formal/store/*.sv formal/store/store.sby $(1)/
	$(if $(2),sed -i -f $(2) $(1)/let_store.sv && ! cmp -s $(DERIVATIVE_SRC)/rtl/let_store.sv $(1)/let_store.sv)
endef

.PHONY: derivative-store-proof derivative-store-proof-bad
derivative-store-proof: derivative-sources
	$(call store_proof_prepare,$(STORE_PROOF_DIR)/pass)
	@cd $(STORE_PROOF_DIR)/pass && $(STORE_PROOF_RUN) store.sby proof cover > run.log 2>&1; rc=$$?; \
	  grep -E $(STORE_PROOF_LINES) run.log; \
	  covered=$$(grep -c '\[store_cover\] summary: *reached cover statement' run.log); \
	  if [ $$rc = 0 ] && grep -q '\[store_proof\] DONE (PASS' run.log && grep -q '\[store_proof\] summary: successful proof by k-induction' run.log \
	    && grep -q '\[store_cover\] DONE (PASS' run.log && [ "$$covered" = 4 ]; then \
	    echo "derivative-store-proof: store proved by induction, all 4 reads covered"; \
	  else echo "derivative-store-proof: no proof, see $(STORE_PROOF_DIR)/pass/run.log"; exit 1; fi

define store_proof_newline


endef

# $(1) spoiled case. The proof must fail with a counterexample, and the bounded check of the reads
# alone (task reads) must fail on a read, so that the fault is seen to reach an output.
define store_proof_bad_case
	$(call store_proof_prepare,$(STORE_PROOF_DIR)/bad/$(1),$(STORE_PROOF_BAD_$(1)))
	@cd $(STORE_PROOF_DIR)/bad/$(1) && $(STORE_PROOF_RUN) store.sby proof reads > run.log 2>&1; \
	  echo "$(1): $(notdir $(STORE_PROOF_BAD_$(1))) on let_store.sv"; \
	  grep -E $(STORE_PROOF_LINES) run.log | sed 's/^/  /'; \
	  verdict=caught; \
	  for task in proof reads; do \
	    grep -q "\[store_$$task\] DONE (FAIL" run.log && grep -q "\[store_$$task\] summary: *counterexample trace" run.log \
	      || { echo "$(1): task $$task did not fail with a counterexample"; verdict=missed; }; \
	  done; \
	  grep -qE '\[store_reads\] summary: *failed assertion store_proof\.(record_read|payload_read_data) ' run.log \
	    || { echo "$(1): no read fails in the bounded check"; verdict=missed; }; \
	  echo "$(1) $$verdict" >> $(STORE_PROOF_DIR)/bad/summary.txt
endef

derivative-store-proof-bad: derivative-sources
	@rm -rf $(STORE_PROOF_DIR)/bad && mkdir -p $(STORE_PROOF_DIR)/bad
	$(foreach case,$(STORE_PROOF_BAD),$(call store_proof_bad_case,$(case))$(store_proof_newline))
	@caught=$$(grep -c ' caught$$' $(STORE_PROOF_DIR)/bad/summary.txt); \
	  if [ "$$caught" = $(words $(STORE_PROOF_BAD)) ]; then echo "derivative-store-proof-bad: every spoiled store failed with a counterexample, as it must"; \
	  else echo "derivative-store-proof-bad: $$caught of $(words $(STORE_PROOF_BAD)) spoiled stores caught"; exit 1; fi
