# CUT RESISTANCE
# The kit's LEF gives its cuts no resistance, so the extraction of routed
# wires took every via for a short. The kit's RC script gives the estimates
# a resistance for each cut, and sign-off's extraction counts the same. The
# database takes those values (kilohms there, ohms here) ahead of every
# extraction of the routed layout.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_script
