# DEF and netlists of a saved stage, the second without the ports that only layout drives
source [file dirname [info script]]/load_stage.tcl
set name $::env(STAGE_VIEW)
write_def $name.def
write_verilog -remove_cells {TAPCELL*} $name.v

set block [ord::get_db_block]
foreach pattern $::env(STAGE_LAYOUT_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL*} ${name}_functional.v
