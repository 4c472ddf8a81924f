# Fault for the abstract's route check: the LEF abstract of the final block
# written with the writer's default bloat (no edge detail), as the views'
# first abstract was, into FAULT_LEF_OUT. It has no shape in the notch.
source flow/common.tcl
read_kit slow
read_db $build/final.odb
set block [ord::get_db_block]
set box [$block getDieArea]
$block setDieArea [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
write_abstract_lef $::env(FAULT_LEF_OUT)
