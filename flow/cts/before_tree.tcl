# Before the tree: clock wire model, buffers and the SRAM clock pins

# The tree's wires run on M5 and above, whose resistance is well under the
# platform's clock estimate, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# BUFx12 drives the trunk and the large leaf clusters over the macro strips.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops beside them. Their clock pins leave the clock net
# here and join the nearest leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 942 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets until the tree is built."
