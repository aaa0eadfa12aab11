read_db $::env(SOURCE)
set block [ord::get_db_block]
set weak_master [[ord::get_db] findMaster $::env(WEAK_CELL)]

# LEAF WITH THE MOST REGISTERS
set best ""
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$best eq "" || $registers > [lindex $best 0]} {
    set best [list $registers $inst]
  }
}
lassign $best registers inst

# WEAK DRIVER
# The cell keeps its place and its routed wires. The weaker cell is smaller,
# so nothing overlaps.
set strong [[$inst getMaster] getName]
$inst swapMaster $weak_master
puts "weak clock buffer: [$inst getName] drives $registers registers, $strong is now [$weak_master getName]"
write_db $::env(RESULT)
