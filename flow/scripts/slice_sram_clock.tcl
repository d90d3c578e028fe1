# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from the registers that feed and read them. Their clock pins are taken
# off clk here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ::sram_clock_pins $pin
  }
}
utl::info FLW 904 "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off the tree build"
