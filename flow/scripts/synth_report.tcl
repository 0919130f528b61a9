# ----------------------------------------------------------------------------
# synth_report.tcl: cell mix and slack of the synthesized netlist
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
source flow/scripts/libraries.tcl

read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

source flow/scripts/reports.tcl
