set block [ord::get_db_block]
set core [$block getCoreArea]
set narrowed [odb::Rect]
$narrowed init [$core xMin] [$core yMin] [expr {[$core xMax] - 540}] [$core yMax]
$block setCoreArea $narrowed
puts "core narrowed by 0.54 um"
