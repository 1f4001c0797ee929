# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, but trunks are routed on M5 at 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own; flow/clock_taps.tcl taps them from
# the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_nets [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "Pre CTS: [llength $::sram_clock_nets] SRAM clock pins taken off the tree"
