set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
read_db $build_dir/3_2_detail_place.odb
set inst [[ord::get_db_block] findInst u_fwd_sram.u_macro_1]
if {$inst eq "NULL"} {
  error "no u_fwd_sram.u_macro_1"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $build_dir/bad_macro_orient.odb
