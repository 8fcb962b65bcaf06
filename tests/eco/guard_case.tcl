# Test driver: loads tests/cases/eco/tiny.def with the kit's LEFs, writes its cells, makes the edit that LPM_GUARD_CASE names, and runs the ECO cell guard
source [file join [file dirname [info script]] .. .. flow eco cell_guard.tcl]
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def [file join [file dirname [info script]] .. cases eco tiny.def]
set block [ord::get_db_block]
set cells [file join $::env(LPM_GUARD_DIR) cells.txt]
eco_write_cells $cells
set inv [$block findInst u_inv]
set sized {}
switch $::env(LPM_GUARD_CASE) {
  none {}
  move { $inv setLocation 4320 1080 }
  add { odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_new }
  remove { odb::dbInst_destroy $inv }
  resize { $inv swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R] }
  resize_listed {
    $inv swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    set sized {u_inv}
  }
}
eco_check_cells $cells test $sized
puts "guard passed"
