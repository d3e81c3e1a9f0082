# Clock tree wires and memory clock pins
# The platform prices clock wires at 51 ohm/um, and the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder would put the memories on a macro tree of their own, clocked apart from the registers
# that feed them. Their clock pins leave the clock net here and join the register tree after it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "Memory clock pins taken off the tree: [llength $::macro_clock_pins]"
