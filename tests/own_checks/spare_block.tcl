# A block for the spare distance check: two flops at the west and east ends of a 100 x 20 um die, and clusters of
# two spare NAND2 gates at the x positions in SPARE_BLOCK_CLUSTERS (um, empty for none).
set lef [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] spares]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect x 0 0 [expr {100 * $dbu}] [expr {20 * $dbu}]]
$block setCoreArea [odb::Rect x 0 0 [expr {100 * $dbu}] [expr {20 * $dbu}]]

proc place {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
place west_flop DFFHQNx1_ASAP7_75t_R 2 10
place east_flop DFFHQNx1_ASAP7_75t_R 95 10
set cluster 0
foreach x $::env(SPARE_BLOCK_CLUSTERS) {
  place spare_c${cluster}_0 NAND2x1_ASAP7_75t_R $x 5
  place spare_c${cluster}_1 NAND2x1_ASAP7_75t_R $x 5.27
  incr cluster
}
write_db $::env(SPARE_BLOCK_DATABASE)
