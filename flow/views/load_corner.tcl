read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# LIBERTY OF ONE CORNER
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typ { set libraries $::env(TYP_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "views: unknown corner $corner" }
}
if {[llength $libraries] == 0} {
  error "views: no Liberty files for the $corner corner"
}
foreach lib $libraries {
  read_liberty $lib
}
