# Every name in each mode's constraints must match something

# Each mode is read in a session of its own on the floorplan database. SCAN_ENABLE_FREE is taken away,
# so that the case analysis of the sign-off modes is read too.
foreach sdc $::env(MODE_SDC_FILES) {
  puts "Checking the names in $sdc"
  exec env -u SCAN_ENABLE_FREE SDC_UNDER_CHECK=$sdc $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    $::env(FLOW_DIR)/sdc_names.tcl >@ stdout 2>@ stderr
}
