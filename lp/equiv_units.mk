# Each 1.3 unit is synthesized with the SRAM wrappers as boxes and proved against its own rtl
# (link) and against the 1.1 unit with the lane stages held (main). The 1.1 unit takes scan_en as
# an unread input, since the 1.3 unit has that port and the jobs hold it at 0. A run name past a
# dot names a variant of its unit.
include tools/equiv_units.mk

EQUIV_UNITS_DIR := $(realpath build)/equiv-units
EQUIV_UNITS := let_clock_gate let_clock_gate.x2 let_status let_stack let_store let_regs let_lane \
  let_walker let_pack let_pack.entries let_builder
EQUIV_UNITS_SPOILED := $(filter-out let_pack.entries,$(EQUIV_UNITS))

# parameters as the top sets them
EQUIV_UNIT_PARAMETERS_let_stack := WIDTH=19
EQUIV_UNIT_PARAMETERS_let_regs := LANES=6
EQUIV_UNIT_PARAMETERS_let_walker := LANES=6
EQUIV_UNIT_PARAMETERS_let_pack := LANES=6
EQUIV_UNIT_PARAMETERS_let_pack.entries := LANES=6
EQUIV_UNIT_CANDIDATE_PARAMETERS_let_clock_gate.x2 := LOAD_FF=20

# The 1.1 result entries written as one register set an entry, as 1.3 has them. That golden is
# not itself proved against the 1.1 pack, so this run only narrows down where let_pack stalls.
EQUIV_UNIT_GOLDEN_PATCH_let_pack.entries := lp/pack_entries.patch

EQUIV_UNIT_CLOCKS_let_builder := core_clk fabric_clk
EQUIV_UNIT_BOXES_let_builder := let_store let_walker let_lane let_pack let_status let_regs

# spoiled case of each run: the sed, then the 1.3 file it edits
EQUIV_UNIT_BAD_let_clock_gate := tests/cases/unit_clock_gate_open.sed let_clock_gate.sv
EQUIV_UNIT_BAD_let_clock_gate.x2 := tests/cases/unit_clock_gate_open.sed let_clock_gate.sv
EQUIV_UNIT_BAD_let_status := tests/cases/gate_enable_no_clear.sed let_status.sv
EQUIV_UNIT_BAD_let_stack := tests/cases/unit_stack_gate_no_clear.sed let_stack.sv
EQUIV_UNIT_BAD_let_store := tests/cases/unit_store_gate_no_load.sed let_store.sv
EQUIV_UNIT_BAD_let_regs := tests/cases/unit_regs_gate_no_core_reset.sed let_regs.sv
EQUIV_UNIT_BAD_let_lane := tests/cases/unit_lane_gate_early_square.sed let_lane.sv
EQUIV_UNIT_BAD_let_walker := tests/cases/unit_walker_lane_valid_shifted.sed let_walker.sv
EQUIV_UNIT_BAD_let_pack := tests/cases/unit_pack_gate_no_bypass.sed let_pack.sv
EQUIV_UNIT_BAD_let_builder := tests/cases/unit_builder_lane_valid_crossed.sed let_builder.sv

equiv_unit_top = $(basename $(1))
equiv_unit_clocks = $(or $(EQUIV_UNIT_CLOCKS_$(1)),clk)
equiv_unit_boxes = $(or $(EQUIV_UNIT_BOXES_$(1)),$(EQUIV_RTL_WRAPPERS))
equiv_unit_box_pattern = ^\s*\($(subst $(eval) ,\|,$(call equiv_unit_boxes,$(1)))\)\s

# $(1) golden unit file: scan_en goes in after clk
equiv_unit_scan_port = sed -i '0,/^\(\s*\)input\(\s\+\)logic\(\s\+\)clk,$$/s//&\n\1input\2logic\3scan_en,/' $(1) && \
  grep -q '^\s*input\s\+logic\s\+scan_en,' $(1) &&

define newline


endef

# $(1) run folder, $(2) run, $(3) spoiling sed and the file it edits, or nothing
define equiv_unit_prepare
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate $(1)/main/in $(1)/link/in && \
	cp $(ECO1_SRC)/rtl/*.sv $(1)/golden/ && \
	patch -s -p2 -d $(1)/golden < lp/lane_hold.patch && \
	$(if $(EQUIV_UNIT_GOLDEN_PATCH_$(2)),patch -s -p2 -d $(1)/golden < $(EQUIV_UNIT_GOLDEN_PATCH_$(2)) && ) \
	$(if $(filter-out let_builder let_clock_gate,$(call equiv_unit_top,$(2))),$(call equiv_unit_scan_port,$(1)/golden/$(call equiv_unit_top,$(2)).sv)) \
	cp $(LP_SRC)/rtl/*.sv $(1)/candidate/ && \
	instances=0 && for file in $(1)/candidate/*.sv; do \
	  instances=$$((instances + $$(grep -c '$(call equiv_unit_box_pattern,$(2))' $$file))); \
	  sed -i '/$(call equiv_unit_box_pattern,$(2))/,/);/{/^\s*\.scan_en\s*(scan_en),\s*$$/d}' $$file; done && \
	cut=$$(diff -r $(LP_SRC)/rtl $(1)/candidate | grep -c '^<\s*\.scan_en\s*(scan_en),' || true) && \
	{ test "$$cut" = "$$instances" || { echo "$$cut box scan_en pins cut, $$instances expected"; false; }; } && \
	cp $(addprefix $(1)/golden/,$(addsuffix .sv,$(call equiv_unit_boxes,$(2)))) $(1)/candidate/ && \
	$(if $(3),sed -i -f $(word 1,$(3)) $(1)/candidate/$(word 2,$(3)) && \
	  ! cmp -s $(LP_SRC)/rtl/$(word 2,$(3)) $(1)/candidate/$(word 2,$(3)) && ) \
	printf '%s\n' "$$equiv_units_synth" > $(1)/synth.tcl && \
	EQUIV_UNIT_TOP=$(call equiv_unit_top,$(2)) \
	  EQUIV_UNIT_PARAMETERS="$(EQUIV_UNIT_PARAMETERS_$(2)) $(EQUIV_UNIT_CANDIDATE_PARAMETERS_$(2))" \
	  EQUIV_UNIT_BOXES="$(call equiv_unit_boxes,$(2))" \
	  EQUIV_UNIT_SOURCES="$(addprefix $(1)/candidate/,$(EQUIV_RTL_NAMES))" \
	  EQUIV_UNIT_STAGES=$(1)/main/in/stages EQUIV_UNIT_NETLIST=$(1)/main/in/net.v \
	  $(EQUIV_UNITS_SYNTH) $(1)/synth.tcl > $(1)/synth.log 2>&1 && \
	cp -r $(1)/main/in/net.v $(1)/main/in/stages $(1)/link/in/ && \
	$(call equiv_units_ref,$(call equiv_unit_top,$(2)),$(EQUIV_UNIT_PARAMETERS_$(2)),$(call equiv_unit_boxes,$(2)),$(1)/main/in/ref.v) \
	  $(addprefix $(1)/golden/,$(EQUIV_RTL_NAMES)) > $(1)/main/ref.log 2>&1 && \
	$(call equiv_units_ref,$(call equiv_unit_top,$(2)),$(EQUIV_UNIT_PARAMETERS_$(2)) $(EQUIV_UNIT_CANDIDATE_PARAMETERS_$(2)),$(call equiv_unit_boxes,$(2)),$(1)/link/in/ref.v) \
	  $(addprefix $(1)/candidate/,$(EQUIV_RTL_NAMES)) > $(1)/link/ref.log 2>&1 && \
	printf '%s\n' $(call equiv_units_job,$(call equiv_unit_top,$(2)),$(call equiv_unit_clocks,$(2))) > $(1)/main/job.yaml && \
	cp $(1)/main/job.yaml $(1)/link/job.yaml
endef

# $(1) run folder, $(2) job; sets $(2)_verdict and $(2)_seconds
define equiv_unit_job
	start=$$(date +%s.%N); (cd $(1)/$(2) && $(EQUIV_RUN) job.yaml > run.log 2>&1); rc=$$?; \
	$(2)_seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f", $$1 - $$2 }'); \
	$(2)_verdict=$(call equiv_units_verdict,$$rc)
endef

# $(1) run
define equiv_unit_pass
	@summary=$(EQUIV_UNITS_DIR)/pass/summary.txt; \
	{ $(call equiv_unit_prepare,$(EQUIV_UNITS_DIR)/pass/$(1),$(1)); } > $(EQUIV_UNITS_DIR)/pass/$(1).log 2>&1; \
	if [ $$? != 0 ]; then line="$(1)  FAILED before the proof, see $(EQUIV_UNITS_DIR)/pass/$(1).log"; else \
	  $(call equiv_unit_job,$(EQUIV_UNITS_DIR)/pass/$(1),link); \
	  $(call equiv_unit_job,$(EQUIV_UNITS_DIR)/pass/$(1),main); \
	  line=$$(printf '%-18s link %-14s %6s s   main %-14s %6s s' $(1) $$link_verdict $$link_seconds $$main_verdict $$main_seconds); fi; \
	echo "$$line" | tee -a $$summary
endef

# $(1) run
define equiv_unit_bad
	@summary=$(EQUIV_UNITS_DIR)/bad/summary.txt; \
	{ $(call equiv_unit_prepare,$(EQUIV_UNITS_DIR)/bad/$(1),$(1),$(EQUIV_UNIT_BAD_$(1))); } > $(EQUIV_UNITS_DIR)/bad/$(1).log 2>&1; \
	if [ $$? != 0 ]; then line="$(1)  FAILED before the proof, see $(EQUIV_UNITS_DIR)/bad/$(1).log"; else \
	  $(call equiv_unit_job,$(EQUIV_UNITS_DIR)/bad/$(1),main); \
	  line=$$(printf '%-18s main %-14s %6s s   %s' $(1) $$main_verdict $$main_seconds $(notdir $(word 1,$(EQUIV_UNIT_BAD_$(1))))); fi; \
	echo "$$line" | tee -a $$summary
endef

.PHONY: lp-equiv-units lp-equiv-units-bad
lp-equiv-units: eco1-sources lp-sources
	@rm -rf $(EQUIV_UNITS_DIR)/pass && mkdir -p $(EQUIV_UNITS_DIR)/pass
	$(foreach run,$(EQUIV_UNITS),$(call equiv_unit_pass,$(run))$(newline))
	@proved=$$(grep -c 'link EQUIVALENT .* main EQUIVALENT ' $(EQUIV_UNITS_DIR)/pass/summary.txt); \
	echo "lp-equiv-units: $$proved of $(words $(EQUIV_UNITS)) runs EQUIVALENT in link and main"; \
	test "$$proved" = $(words $(EQUIV_UNITS))

# every spoiled unit must be found different, an undecided run counts as missed
lp-equiv-units-bad: eco1-sources lp-sources
	@rm -rf $(EQUIV_UNITS_DIR)/bad && mkdir -p $(EQUIV_UNITS_DIR)/bad
	$(foreach run,$(EQUIV_UNITS_SPOILED),$(call equiv_unit_bad,$(run))$(newline))
	@found=$$(grep -c ' main NOT-EQUIVALENT ' $(EQUIV_UNITS_DIR)/bad/summary.txt); \
	echo "lp-equiv-units-bad: $$found of $(words $(EQUIV_UNITS_SPOILED)) spoiled runs NOT-EQUIVALENT"; \
	test "$$found" = $(words $(EQUIV_UNITS_SPOILED))
