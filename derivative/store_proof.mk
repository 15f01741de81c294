# Release 2.0 store proof (formal/store): let_store with its macros cut to the word that holds one
# free node address, proved by k-induction. Task proof must end PASS by induction, and task cover
# must reach a record and a payload read of either half and a zero odd half. Task midload starts
# in a load a few beats below address 256 and must pass its bounded check, and task
# midload_cover must reach the write index and a write at 256 or above from that start.
STORE_PROOF_DIR = $(abspath $(DERIVATIVE_DIR)/store-proof)
STORE_PROOF_RUN = sby -j 2 -f
STORE_PROOF_UNITS := let_pkg let_clock_gate let_sram_256x256 let_store
STORE_PROOF_LINES := '\] DONE \(|returned|failed assertion|counterexample trace|reached cover|successful proof|Elapsed clock'

# Spoiled stores, each a sed on let_store.sv, with the tasks that must fail on it. Each task names
# what its counterexample (the base case's, in task proof) must show: any failed assertion, a
# failed read (record_read or payload_read_data), or the named assertion with no read beside it.
STORE_PROOF_BAD := half_swapped even_last_dropped gate_every_beat odd_half_kept write_bank_low
STORE_PROOF_BAD_half_swapped := tests/cases/store_half_swapped.sed
STORE_PROOF_FAILS_half_swapped := proof:any reads:read
STORE_PROOF_BAD_even_last_dropped := tests/cases/store_even_last_dropped.sed
STORE_PROOF_FAILS_even_last_dropped := proof:any reads:read
STORE_PROOF_BAD_gate_every_beat := tests/cases/store_gate_every_beat.sed
STORE_PROOF_FAILS_gate_every_beat := proof:access_rule
STORE_PROOF_BAD_odd_half_kept := tests/cases/store_odd_half_kept.sed
STORE_PROOF_FAILS_odd_half_kept := proof:odd_zero
STORE_PROOF_BAD_write_bank_low := tests/cases/store_2k_write_bank_low.sed
STORE_PROOF_FAILS_write_bank_low := midload:access_rule

# $(1) run folder, $(2) spoiling sed or nothing
define store_proof_prepare
	rm -rf $(1) && mkdir -p $(1)
	cp $(foreach unit,$(STORE_PROOF_UNITS),$(DERIVATIVE_SRC)/rtl/$(unit).sv) formal/pack/cells.sv formal/store/*.sv formal/store/store.sby $(1)/
	$(if $(2),sed -i -f $(2) $(1)/let_store.sv && ! cmp -s $(DERIVATIVE_SRC)/rtl/let_store.sv $(1)/let_store.sv)
endef

.PHONY: derivative-store-proof derivative-store-proof-bad
derivative-store-proof: derivative-sources
	$(call store_proof_prepare,$(STORE_PROOF_DIR)/pass)
	@cd $(STORE_PROOF_DIR)/pass && $(STORE_PROOF_RUN) store.sby midload proof cover midload_cover > run.log 2>&1; rc=$$?; \
	  grep -E $(STORE_PROOF_LINES) run.log; \
	  covered=$$(grep -c '\[store_cover\] summary: *reached cover statement' run.log); \
	  covered_load=$$(grep -c '\[store_midload_cover\] summary: *reached cover statement' run.log); \
	  if [ $$rc = 0 ] && grep -q '\[store_proof\] DONE (PASS' run.log && grep -q '\[store_proof\] summary: successful proof by k-induction' run.log \
	    && grep -q '\[store_cover\] DONE (PASS' run.log && [ "$$covered" = 5 ] \
	    && grep -q '\[store_midload\] DONE (PASS' run.log \
	    && grep -q '\[store_midload_cover\] DONE (PASS' run.log && [ "$$covered_load" = 2 ]; then \
	    echo "derivative-store-proof: store proved by induction, all 4 reads and the zero odd half covered, midload passed with writes at 256 and above covered"; \
	  else echo "derivative-store-proof: no proof, see $(STORE_PROOF_DIR)/pass/run.log"; exit 1; fi

define store_proof_newline


endef

# $(1) spoiled case. The failed assertions of a task are those of its first counterexample, the
# base case's in task proof.
define store_proof_bad_case
	$(call store_proof_prepare,$(STORE_PROOF_DIR)/bad/$(1),$(STORE_PROOF_BAD_$(1)))
	@cd $(STORE_PROOF_DIR)/bad/$(1) && $(STORE_PROOF_RUN) store.sby $(foreach check,$(STORE_PROOF_FAILS_$(1)),$(firstword $(subst :, ,$(check)))) > run.log 2>&1; \
	  echo "$(1): $(notdir $(STORE_PROOF_BAD_$(1))) on let_store.sv"; \
	  grep -E $(STORE_PROOF_LINES) run.log | sed 's/^/  /'; \
	  verdict=caught; \
	  for check in $(STORE_PROOF_FAILS_$(1)); do \
	    task=$${check%%:*}; want=$${check#*:}; \
	    failed=$$(awk -v head="[store_$$task] summary: counterexample trace" -v line="[store_$$task] summary:   failed assertion " \
	      'index($$0, head) { on = index($$0, head ": ") || index($$0, head " [basecase]: "); next } \
	       on && index($$0, line) { split(substr($$0, index($$0, line) + length(line)), name, " "); print name[1] }' run.log); \
	    reads=$$(echo "$$failed" | grep -cE '^store_proof\.(record_read|payload_read_data)$$'); \
	    case $$want in \
	      any) [ -n "$$failed" ] ;; \
	      read) [ "$$reads" != 0 ] ;; \
	      *) echo "$$failed" | grep -qx "store_proof\.$$want" && [ "$$reads" = 0 ] ;; \
	    esac && grep -q "\[store_$$task\] DONE (FAIL" run.log \
	      || { echo "$(1): task $$task did not fail with a counterexample on $$want"; verdict=missed; }; \
	  done; \
	  echo "$(1) $$verdict" >> $(STORE_PROOF_DIR)/bad/summary.txt
endef

derivative-store-proof-bad: derivative-sources
	@rm -rf $(STORE_PROOF_DIR)/bad && mkdir -p $(STORE_PROOF_DIR)/bad
	$(foreach case,$(STORE_PROOF_BAD),$(call store_proof_bad_case,$(case))$(store_proof_newline))
	@caught=$$(grep -c ' caught$$' $(STORE_PROOF_DIR)/bad/summary.txt); \
	  if [ "$$caught" = $(words $(STORE_PROOF_BAD)) ]; then echo "derivative-store-proof-bad: every spoiled store failed with the counterexample it must give"; \
	  else echo "derivative-store-proof-bad: $$caught of $(words $(STORE_PROOF_BAD)) spoiled stores caught"; exit 1; fi
