# Extracts a saved layout database at the slow and fast corners, with the
# cut layers' resistance either as the technology LEF gives it (what every
# stage and sign-off use) or as the flow platform's RC settings leave it (2
# ohm or less). The difference between the two is the share of the via
# resistance in a timing figure. A diagnosis for scripts/clock_breakdown.tcl.
#   EXTRACT_LEVEL   dpd_band or thornback_dpd (its setup gives rules and scale)
#   EXTRACT_DB      the database
#   EXTRACT_CUTS    lef or platform
#   EXTRACT_OUT     folder for <design>_<corner>.spef

foreach name {EXTRACT_LEVEL EXTRACT_DB EXTRACT_CUTS EXTRACT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source flow/$::env(EXTRACT_LEVEL)/setup.tcl
source flow/common/read.tcl
read_db $::env(EXTRACT_DB)
source $rc_settings
switch $::env(EXTRACT_CUTS) {
  lef { restore_cut_resistance $tech_lef }
  platform {}
  default { error "EXTRACT_CUTS is lef or platform, not $::env(EXTRACT_CUTS)" }
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "%s: %.2f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}
write_corner_spefs $extraction_rules $::env(EXTRACT_OUT) {slow fast}
