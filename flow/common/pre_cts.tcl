set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at the M2/M3 rate, and the tree is routed on the upper layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own that arrives well before the flops.
# Their clock pins come off the clock here and are hung on the register tree after it is built.
# CTS_HANG_MASTERS names the SRAM masters. A hardened partition keeps its clock pin on the tree, whose builder
# balances it by the insertion delay that the partition's timing view gives.
set ::sram_clock_pins {}
set hang [expr { [info exists ::env(CTS_HANG_MASTERS)] ? $::env(CTS_HANG_MASTERS) : "" }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || $hang == "" || ![string match $hang [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if { $net != "NULL" && ([$mterm getSigType] == "CLOCK" || [$mterm getName] == "clk") } {
      lappend ::sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
      $iterm disconnect
      puts "Clock pin [$inst getName]/[$mterm getName] taken off [$net getName] for the tree build"
    }
  }
}
