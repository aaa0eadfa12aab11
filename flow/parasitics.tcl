# OPENROAD'S EXTRACTION
# A routed DEF extracted with the kit's rules and the vias at the
# platform's resistances, which gives the wire loads that sign-off reads.
# The router's own extraction reads long nets up to 8% lighter, and a path
# on such nets missed sign-off by 8 ps where it read +14 ps there (plan,
# Speed grade 1.25 GHz).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# The platform gives each via layer's resistance in kOhm.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  puts "parasitics: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PARASITICS_OUT)

# The date line is cleared, because the stages that stamp this SPEF would
# otherwise be redone after every extraction.
set file [open $::env(PARASITICS_OUT)]
set text [read $file]
close $file
regsub {\n\*DATE "[^"]*"} $text "\n*DATE \"\"" text
set file [open $::env(PARASITICS_OUT) w]
puts -nonewline $file $text
close $file
puts "parasitics: $vias via layers, written to $::env(PARASITICS_OUT)"
