read_db $::env(SOURCE)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]

# The first scan flop found takes its clock from the port net.
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $port_net
  puts "bypass: [$inst getName] is clocked from the port"
  break
}
write_db $::env(RESULT)
