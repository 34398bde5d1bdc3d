# Parasitics of a routed DEF by OpenROAD's extractor, the one that sign-off
# uses, with the kit's rules. The router's own extraction reads some nets'
# coupling well below it (a delay cell's 126 um wire at 14.2 fF against
# 18.6), which hid a slew miss and 6 ps of hold at the grade's top.
proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_SPEF EXTRACT_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance: they take the platform's
# values, in kilohms there.
set cuts 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      fail "the platform names a cut layer $name that the LEF lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  fail "no cut resistance read from the platform"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
