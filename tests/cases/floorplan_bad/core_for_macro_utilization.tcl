# Core sized so that cells and macros fill 52% of it, the flow's own utilization, at the same aspect.
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set scale [expr {sqrt($area / 0.52 / (double([$core dx]) * [$core dy]))}]
set width [expr {round([$core dx] * $scale)}]
set height [expr {round([$core dy] * $scale)}]
odb::Rect large_die 0 0 [expr {$width + 2 * [$core xMin]}] [expr {$height + 2 * [$core yMin]}]
odb::Rect large_core [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]
$block setDieArea large_die
$block setCoreArea large_core
