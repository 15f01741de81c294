# release 1.3 rtl against release 1.1 rtl, with the sram wrappers as boxes on both sides

EQUIV_RTL_THREADS := 4
EQUIV_RTL_BUDGET_S := 1500
EQUIV_RTL_WRAPPERS := let_sram_256x128 let_sram_64x256 let_sram_64x28

EQUIV_RTL_REF = $(SYNTH) ref --top $(TOP) --remove-port scan_out $(addprefix --blackbox ,$(EQUIV_RTL_WRAPPERS)) \
  $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),--lib $(lib)) -o
EQUIV_RTL_SYNTH = $(SYNTH)

# candidate synthesis: the flow's register rules, the wrappers left as boxes
define equiv_rtl_synth
foreach lib {$(SLOW_LIB_FILES) $(MACRO_LIBS)} { read_liberty $$lib }
set_dont_use {$(SYNTH_DONT_USE)}
set_thread_count $(EQUIV_RTL_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $(TOP) $(addprefix -blackbox ,$(EQUIV_RTL_WRAPPERS)) $$::env(EQUIV_RTL_SOURCES)
read_sdc -read_dir $(SYNTH_SDC_DIR) $(abspath constraints/func.sdc)
synthesize -stages $$::env(EQUIV_RTL_STAGES)
write_netlist $$::env(EQUIV_RTL_NETLIST)
endef

# both jobs take the gates as enables and hold scan_en at 0; the boxes file of the golden
# serves both sides
define equiv_rtl_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $(EQUIV_RTL_THREADS)
budget_wall_s: $(EQUIV_RTL_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# wrapper proof, open tools: the kit's gate cells are read as their function, a latch and an AND
EQUIV_WRAPPER_RUN = sby -f

define equiv_wrapper_job
[tasks]
sram_256x128
sram_64x256
sram_64x28

[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
sram_256x128: read_verilog -sv -formal -DWRAPPER=let_sram_256x128 sram_gate_check.sv
sram_64x256: read_verilog -sv -formal -DWRAPPER=let_sram_64x256 sram_gate_check.sv
sram_64x28: read_verilog -sv -formal -DWRAPPER=let_sram_64x28 sram_gate_check.sv
read_verilog -sv -formal let_clock_gate.sv let_sram_256x128.sv let_sram_64x256.sv let_sram_64x28.sv
sram_256x128: chparam -set ADDR_BITS 8 -set DATA_BITS 128 sram_gate_check
sram_64x256: chparam -set ADDR_BITS 6 -set DATA_BITS 256 sram_gate_check
prep -top sram_gate_check

[files]
sram_gate_check.sv $(abspath lp/sram_gate_check.sv)
let_clock_gate.sv src/let_clock_gate.sv
let_sram_256x128.sv src/let_sram_256x128.sv
let_sram_64x256.sv src/let_sram_64x256.sv
let_sram_64x28.sv src/let_sram_64x28.sv
endef

# verdict lines of the two tools
EQUIV_RTL_VERDICT := 'Verdict: '
EQUIV_WRAPPER_VERDICT := 'DONE \(|failed assertion'
