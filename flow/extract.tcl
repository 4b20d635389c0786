source flow/settings.tcl
source flow/open.tcl
read_db $::env(DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF).spef

# one file for each corner, with the capacitance unit scaled as sign-off scales it
set nominal [open $::env(SPEF).spef]
set text [read $nominal]
close $nominal
# the writer's date goes, so that two extractions of one database give the same file
if {![regsub {\*DATE "[^"]*"} $text {*DATE "not recorded"} text]} {
  error "no date line in $::env(SPEF).spef"
}
foreach corner {slow typ fast} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $wire_cap_scale($corner) PF" scaled]} {
    error "no capacitance unit in $::env(SPEF).spef"
  }
  set file [open $::env(SPEF)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $::env(SPEF).spef
