# Two LVT cells in every five become their SLVT twins, which puts the share near 40%.
set db [ord::get_db]
set position 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  if {[incr position] % 5 >= 2} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "case: $swapped cells swapped to SLVT"
