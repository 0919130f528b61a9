# ----------------------------------------------------------------------------
# final.tcl: fill check, supplies, final database, netlist and GDS
# ----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)

set prefix $::env(FINAL_PREFIX)
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Rows were filled ahead of detailed routing. This pass only closes a gap
# that a late repair may have left, and every row must then be full.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set fill 0
set taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "final: $fill fill and decap cells, $taps taps, $unplaced unplaced instances"
if {$taps == 0 || $unplaced > 0} {
  error "final: taps missing or instances unplaced"
}

# ============================================================================
# Database, netlist and DEF
# ============================================================================

write_db $::env(STAGE_OUTPUT)
write_db $prefix.odb
write_verilog $prefix.v
write_def $prefix.def

# ============================================================================
# GDS
# ============================================================================

# LEF paths are given whole, because the technology file finds its own
# relative to the DEF's folder and would drop the vias
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF)]
exec klayout -zz -rd design=$::env(DESIGN_NAME) \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join $lefs " "] \
  -rd gds_files=[join $::env(CELL_GDS) " "] \
  -rd def_file=$prefix.def \
  -rd out_file=$prefix.tmp.gds \
  -r flow/scripts/stream.py >@ stdout 2>@ stderr
file rename -force $prefix.tmp.gds $prefix.gds
puts "final: $prefix.gds written"
