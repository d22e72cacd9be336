# MEMORY CLOCKS
# The tree builder would give the 14 memories a tree of their own and clock
# them well ahead of the flip-flops. Their clock pins are taken off here and
# hung on the leaves of the register tree once it is built.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::memory_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 941 "pre_cts: [llength $::memory_clocks] memory clock pins held back from the tree"
