# Before the clock tree

# Take the macros' clock pins off the clock net. The tree builder would give
# them a macro tree of their own, clocked well ahead of the registers, so they
# are hung on the register tree once it is built.
set block [ord::get_db_block]
set unhooked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_pre: [$inst getName] has no connected clk pin"
  }
  if {[[$pin getNet] getName] ne "clk"} {
    error "cts_pre: [$inst getName]/clk is on [[$pin getNet] getName], not clk"
  }
  $pin disconnect
  incr unhooked
}
puts "cts_pre: $unhooked macro clock pins taken off clk"
