source flow/open.tcl
source flow/view_settings.tcl
set mode $::env(MODE)
read_db $build/6_final.odb
set sdc constraints/$::env(DESIGN)_$mode.sdc
source flow/view_timing.tcl
set file $build/views/$::env(DESIGN)_$mode.sdc
write_sdc -no_timestamp $file

# each reference pin is the register that the settings name for its clock
foreach {clock pin} $view_reference {
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "the reference register $pin of $clock is not in the design"
  }
}
set in [open $file]
set lines [split [read $in] \n]
close $in
set replaced 0
set written {}
set chosen {}
foreach line $lines {
  if {[regexp {^(.* -clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{)([^\}]+)(\}\].*)$} $line -> head clock pin tail]} {
    if {![dict exists $view_reference $clock]} {
      error "no reference register for $clock in '$line'"
    }
    set line $head[dict get $view_reference $clock]$tail
    incr replaced
    dict set chosen $clock $pin
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unread reference pin in '$line'"
  }
  lappend written $line
}
set out [open $file w]
puts -nonewline $out [join $written \n]
close $out
dict for {clock pin} $chosen {
  puts "view_sdc: $clock, the constraints take $pin, the view [dict get $view_reference $clock]"
}
puts "view_sdc: $replaced port delays against the registers of view_reference"
