include tools/sim.mk

# idle power of a routed level, release 1.1 unless told otherwise
IDLE_NETLIST ?= build/eco1/final.v
IDLE_DEF ?= build/eco1/final.def
IDLE_LIMITS ?= signoff/let_builder_eco1.limits.toml
IDLE_DIR ?= build/idle/$(notdir $(patsubst %/,%,$(dir $(IDLE_DEF))))
IDLE_TIME := timeout 1800
IDLE_OPENROAD = $(IDLE_TIME) openroad -threads 4 -exit -no_init -no_splash
IDLE_SIM_FILES = tests/idle_tb.sv $(IDLE_DIR)/netlist.v $(MACRO_MODELS) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
IDLE_POWER = IDLE_DEF=$(IDLE_DIR)/input.def IDLE_SPEF=$(IDLE_DIR)/extracted.spef IDLE_VCD=$(IDLE_DIR)/idle.vcd \
  IDLE_LIBS="$(call LIBS_AT,TT)" IDLE_LIMITS=$(IDLE_LIMITS) $(IDLE_OPENROAD) scripts/idle_power.tcl

.PHONY: idle-power idle-power-bad

# The level's files are read, never named as prerequisites, so that make leaves the layout
# alone; each copy is replaced only when its content changes, which keeps the later steps.
define idle_copy
@mkdir -p $(@D)
@test -r $(1) || { echo "FAIL: cannot read $(1)"; exit 1; }
@sed -E $(2) $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD's DEF reader refuses blockages that are both soft and partial; keep the partial density
$(IDLE_DIR)/input.def: FORCE
	$(call idle_copy,$(IDLE_DEF),'s/^( *- PLACEMENT) \+ SOFT \+ PARTIAL/\1 + PARTIAL/')

$(IDLE_DIR)/extracted.spef: $(IDLE_DIR)/input.def scripts/extract.tcl
	@CHECK_DEF=$< CHECK_SPEF=$@ $(IDLE_OPENROAD) scripts/extract.tcl > $(IDLE_DIR)/extract.log 2>&1 || \
	  { rm -f $@; echo "FAIL: extraction, see $(IDLE_DIR)/extract.log"; exit 1; }

# the kit's models are RVT only and serve every Vt; fill and decap cells have no pins
$(IDLE_DIR)/netlist.v: FORCE
	$(call idle_copy,$(IDLE_NETLIST),-e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' -e '/^ *(TAPCELL|FILLER|DECAP)\w* +\S+ *\(\);$$/d')

$(IDLE_DIR)/idle.vcd: $(IDLE_SIM_FILES)
	@rm -f $@ $@.part
	@$(IDLE_TIME) $(SIM_RUN) idle_tb $(IDLE_SIM_FILES) +vcd=$@.part > $(IDLE_DIR)/sim.log 2>&1 && \
	  grep -q '^idle window end' $(IDLE_DIR)/sim.log && [ -s $@.part ] || \
	  { echo "FAIL: idle run of $(IDLE_NETLIST), see $(IDLE_DIR)/sim.log"; exit 1; }
	@mv $@.part $@

idle-power: $(IDLE_DIR)/extracted.spef $(IDLE_DIR)/idle.vcd
	@IDLE_SCOPE=idle_tb/dut $(IDLE_POWER) > $(IDLE_DIR)/power.log 2>&1; status=$$?; \
	echo "idle power of $(IDLE_DEF) at TT"; \
	sed -n 's/^idle window start \(.*\) ns$$/\1/p; s/^idle window end \(.*\) ns, \(.*\)$$/\1 \2/p' $(IDLE_DIR)/sim.log | \
	  awk 'NR == 1 { start = $$1 } NR == 2 { printf "window: %.1f to %.1f ns (%.1f ns), %d core cycles\n", start, $$1, $$1 - start, $$2 }'; \
	grep -E '^(annotated|TT |  [a-z]+ |macro allowance|FAIL)' $(IDLE_DIR)/power.log; \
	[ $$status -eq 0 ] && grep -q '^TT power with the allowance' $(IDLE_DIR)/power.log || \
	  { echo "idle-power FAIL: exit $$status, see $(IDLE_DIR)/power.log"; exit 1; }

# a scope that names no instance of the run annotates no pin
idle-power-bad: $(IDLE_DIR)/extracted.spef $(IDLE_DIR)/idle.vcd
	@if IDLE_SCOPE=idle_tb/nobody $(IDLE_POWER) > $(IDLE_DIR)/power_bad.log 2>&1; then \
	  echo "idle-power passed an activity file read under the wrong scope"; exit 1; fi
	@grep '^annotated: 0 of' $(IDLE_DIR)/power_bad.log && grep '^FAIL: the activity annotates' $(IDLE_DIR)/power_bad.log || \
	  { echo "the power script failed, but not on the annotation, see $(IDLE_DIR)/power_bad.log"; exit 1; }
	@echo "idle-power failed the wrong scope, as it must"
