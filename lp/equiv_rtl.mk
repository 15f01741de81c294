# Release 1.3 rtl against release 1.1 rtl, the SRAM wrappers let_sram_* as boxes on both sides.
# golden: the 1.1 rtl with the lane stages holding while their valid bit is low (lp/lane_hold.patch),
# the one difference that the specification states. candidate: the 1.3 rtl, synthesized with the
# wrappers left as boxes. The candidate takes release 1.1's wrapper files, which give only the box
# ports, and its wrapper instances lose their scan_en pins, since scan_en is held at 0 and the gate
# behind that pin is proved apart (lp-equiv-wrapper). The link job proves that netlist against the
# same 1.3 rtl, so the two jobs together compare rtl with rtl.
include tools/equiv_rtl.mk

EQUIV_RTL_DIR := $(realpath build)/equiv-rtl
EQUIV_RTL_NAMES = $(notdir $(RTL_FILES))
export equiv_rtl_synth equiv_rtl_job equiv_wrapper_job

# $(1) run folder, $(2) spoiling sed and the candidate file it edits, or nothing
define equiv_rtl_prepare
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate $(1)/main/in $(1)/link/in
	cp $(ECO1_SRC)/rtl/*.sv $(1)/golden/
	patch -s -p2 -d $(1)/golden < lp/lane_hold.patch
	cp $(LP_SRC)/rtl/*.sv $(1)/candidate/
	for file in $(1)/candidate/*.sv; do case $$file in */let_sram_*) ;; \
	  *) sed -i '/^\s*let_sram_\w* /,/);/{/^\s*\.scan_en\s*(scan_en),\s*$$/d}' $$file ;; esac; done
	@cut=$$(diff -r $(LP_SRC)/rtl $(1)/candidate | grep -c '^<\s*\.scan_en\s*(scan_en),'); \
	  test "$$cut" = 4 || { echo "equiv-rtl: $$cut wrapper scan_en pins cut, 4 expected"; exit 1; }
	cp $(addprefix $(ECO1_SRC)/rtl/,$(addsuffix .sv,$(EQUIV_RTL_WRAPPERS))) $(1)/candidate/
	$(if $(2),sed -i -f $(word 1,$(2)) $(1)/candidate/$(word 2,$(2)) && ! cmp -s $(LP_SRC)/rtl/$(word 2,$(2)) $(1)/candidate/$(word 2,$(2)))

	printf '%s\n' "$$equiv_rtl_synth" > $(1)/synth.tcl
	EQUIV_RTL_SOURCES="$(addprefix $(1)/candidate/,$(EQUIV_RTL_NAMES))" EQUIV_RTL_STAGES=$(1)/main/in/stages \
	  EQUIV_RTL_NETLIST=$(1)/synth.v $(EQUIV_RTL_SYNTH) $(1)/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E $(SYNTH_LOG_NOTES) $(1)/synth.log || true
	sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^module $(TOP)/,/);/{/^\s*scan_out,\s*$$/d;s/,\s*scan_out\s*);/);/}' \
	  $(1)/synth.v > $(1)/main/in/net.v

	$(EQUIV_RTL_REF) $(1)/main/in/ref.v $(addprefix $(1)/golden/,$(EQUIV_RTL_NAMES)) > $(1)/main/ref.log 2>&1 || { cat $(1)/main/ref.log; exit 1; }
	printf '%s\n' "$$equiv_rtl_job" > $(1)/main/job.yaml
endef

# $(1) run folder, $(2) job
define equiv_rtl_job_run
	cd $(1)/$(2) && $(EQUIV_RUN) job.yaml > run.log 2>&1; rc=$$?; \
	  grep -E $(EQUIV_RTL_VERDICT) $(1)/$(2)/run.log | cut -c 1-400 || echo "$(2): no verdict, see $(1)/$(2)/run.log"; exit $$rc
endef

.PHONY: lp-equiv-rtl lp-equiv-rtl-bad lp-equiv-wrapper lp-equiv-wrapper-bad
lp-equiv-rtl: eco1-sources lp-sources
	$(call equiv_rtl_prepare,$(EQUIV_RTL_DIR)/pass)
	cp -r $(EQUIV_RTL_DIR)/pass/main/in/net.v $(EQUIV_RTL_DIR)/pass/main/in/stages $(EQUIV_RTL_DIR)/pass/link/in/
	$(EQUIV_RTL_REF) $(EQUIV_RTL_DIR)/pass/link/in/ref.v $(addprefix $(EQUIV_RTL_DIR)/pass/candidate/,$(EQUIV_RTL_NAMES)) \
	  > $(EQUIV_RTL_DIR)/pass/link/ref.log 2>&1 || { cat $(EQUIV_RTL_DIR)/pass/link/ref.log; exit 1; }
	printf '%s\n' "$$equiv_rtl_job" > $(EQUIV_RTL_DIR)/pass/link/job.yaml
	@echo "link, 1.3 rtl against its netlist:"
	@$(call equiv_rtl_job_run,$(EQUIV_RTL_DIR)/pass,link)
	@echo "main, 1.1 rtl against the 1.3 netlist:"
	@$(call equiv_rtl_job_run,$(EQUIV_RTL_DIR)/pass,main)

# one register group gate loses the clear term of its enable: the main job must find the difference
lp-equiv-rtl-bad: eco1-sources lp-sources
	$(call equiv_rtl_prepare,$(EQUIV_RTL_DIR)/bad,tests/cases/gate_enable_no_clear.sed let_status.sv)
	@cd $(EQUIV_RTL_DIR)/bad/main && $(EQUIV_RUN) job.yaml > run.log 2>&1; rc=$$?; \
	  grep -E $(EQUIV_RTL_VERDICT) run.log | cut -c 1-400; \
	  if [ $$rc = 1 ]; then echo "lp-equiv-rtl-bad: the spoiled gate enable was found, as it must be"; \
	  else echo "lp-equiv-rtl-bad: exit $$rc, not the difference that the spoiled gate enable must give"; exit 1; fi

# the 1.3 wrapper's gate in front of the macro clock, scan_en at 0
EQUIV_WRAPPER_DIR := $(EQUIV_RTL_DIR)/wrapper
EQUIV_WRAPPER_FILES = $(LP_SRC)/rtl/let_clock_gate.sv $(addprefix $(LP_SRC)/rtl/,$(addsuffix .sv,$(EQUIV_RTL_WRAPPERS)))

lp-equiv-wrapper: lp-sources
	rm -rf $(EQUIV_WRAPPER_DIR) && mkdir -p $(EQUIV_WRAPPER_DIR)/src
	cp $(EQUIV_WRAPPER_FILES) $(EQUIV_WRAPPER_DIR)/src/
	printf '%s\n' "$$equiv_wrapper_job" > $(EQUIV_WRAPPER_DIR)/job.sby
	@cd $(EQUIV_WRAPPER_DIR) && $(EQUIV_WRAPPER_RUN) job.sby > run.log 2>&1; rc=$$?; \
	  grep -E $(EQUIV_WRAPPER_VERDICT) run.log; \
	  test $$rc = 0 && test "$$(grep -c 'DONE (PASS' run.log)" = 3 || { echo "lp-equiv-wrapper: failed, see $(EQUIV_WRAPPER_DIR)/run.log"; exit 1; }

# each wrapper's gate opened by write in place of the macro enable: every task must fail
lp-equiv-wrapper-bad: lp-sources
	rm -rf $(EQUIV_WRAPPER_DIR)-bad && mkdir -p $(EQUIV_WRAPPER_DIR)-bad/src
	cp $(EQUIV_WRAPPER_FILES) $(EQUIV_WRAPPER_DIR)-bad/src/
	sed -i -f tests/cases/sram_gate_on_write.sed $(EQUIV_WRAPPER_DIR)-bad/src/let_sram_*.sv
	printf '%s\n' "$$equiv_wrapper_job" > $(EQUIV_WRAPPER_DIR)-bad/job.sby
	@cd $(EQUIV_WRAPPER_DIR)-bad && $(EQUIV_WRAPPER_RUN) job.sby > run.log 2>&1; \
	  grep -E $(EQUIV_WRAPPER_VERDICT) run.log; \
	  if [ "$$(grep -c 'DONE (FAIL' run.log)" = 3 ]; then echo "lp-equiv-wrapper-bad: the gate opened by write failed for every wrapper, as it must"; \
	  else echo "lp-equiv-wrapper-bad: the spoiled wrappers were not all refused"; exit 1; fi
