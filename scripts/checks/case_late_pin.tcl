# ==============================================================================
# case_late_pin.tcl       Database copy with one register clocked late
# ==============================================================================

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Twelve BUFx2 in front of one core register's clock pin
set register NULL
foreach inst [$block getInsts] {
  if {[string first {u_bridge.access_rdata[0]} [string map {\\ {}} [$inst getName]]] == 0} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "case_late_pin: no register u_bridge.access_rdata\[0\]"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [$db findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master case_late_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_late_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_pin disconnect
$clock_pin connect $net
puts "case_late_pin: [$register getName] clocked through 12 buffers"
write_db $::env(CASE_OUT)
