read_db $::env(BAD_DB)
set block [ord::get_db_block]

# CORE A TENTH LOWER
set core [$block getCoreArea]
set top [expr { [$core yMin] + ([$core yMax] - [$core yMin]) * 9 / 10 }]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $smaller
puts "core top edge moved from [$core yMax] to $top"

write_db $::env(BAD_OUT)
