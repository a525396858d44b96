# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked the banks well ahead of
# their registers. The bank clock pins are taken off before the tree and hung on the register
# tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
