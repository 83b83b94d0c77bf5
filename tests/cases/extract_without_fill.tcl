# Bad input of the flat checks: the top's final DEF extracted after its fill
# is removed, as release 1.4's final stage did

source flow/thornback_dpd/setup.tcl
source flow/common/read.tcl
read_kit_corners
read_def $::env(BAD_DEF)
read_constraints
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
write_corner_spefs $extraction_rules $::env(BAD_OUT) {slow}
