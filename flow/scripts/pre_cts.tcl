# Clock tree preparation

source $::env(FLOW_SCRIPTS_DIR)/conb_padding.tcl

# Take the SRAM clock pins and the clock muxes' test inputs off clk_core for the tree builder.
# It would otherwise put them, with the four branch clock gates, on one macro tree across the
# die, and balance the register tree to that tree's 1 ns slew with eight delay buffers.
# clock_trunk.tcl gives each of them a trunk chain of its own.
set ::pinite_parked_pins {}
foreach iterm [[[ord::get_db_block] findNet clk_core] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match sky130_sram_* [$master getName]] || [string match *__mux2* [$master getName]]} {
    lappend ::pinite_parked_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::pinite_parked_pins] clk_core pins kept off the tree builder"

# Build the clk_core trunk to regional taps
source $::env(FLOW_SCRIPTS_DIR)/clock_trunk.tcl
