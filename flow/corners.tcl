set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
# func constraints of the level being built
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
file mkdir $report_dir

# kit and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

# slow and fast corners; the macros have a typical view only, which serves both
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

set_thread_count 8
