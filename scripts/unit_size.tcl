yosys -import
source flow/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set slow_libs $corner_libs(slow)

foreach file $slow_libs {
  read_liberty -lib $file
}

# read_slang flattens the design unless told to keep its modules
read_slang --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)
chformal -remove

# the flow's synthesis with the hierarchy kept, so every cell stays in the module it came from
synth -top $::env(DESIGN) -booth -noabc -extra-map +/choices/sklansky.v -run :check
opt_clean -purge

splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt -purge
setundef -zero

set constraints [open $out/unit_size.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set liberty {}
foreach file $slow_libs {
  lappend liberty -liberty $file
}
abc -script flow/abc.script -D $synth_period_ps -constr $out/unit_size.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -q -o $reports/unit_size_stat.txt stat {*}$liberty -top $::env(DESIGN)
tee -q -o $reports/unit_size_stat.json stat -json {*}$liberty -top $::env(DESIGN)

# cell areas and flops from the libraries
set cell_area {}
set cell_flop {}
foreach file $slow_libs {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set bounds {}
  foreach {whole name} [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend bounds [lindex $whole 0] [string range $text {*}$name]
  }
  lappend bounds [string length $text] {}
  foreach {start name} [lrange $bounds 0 end-2] {next unused} [lrange $bounds 2 end] {
    set body [string range $text $start [expr {$next - 1}]]
    if {![regexp {\n\s*area\s*:\s*([0-9.eE+-]+)} $body -> area]} {
      error "no area for cell $name in $file"
    }
    dict set cell_area $name $area
    dict set cell_flop $name [regexp {\n\s*(ff|latch)\s*\(} $body]
  }
}

# local cell counts of every module, from the statistics
set handle [open $reports/unit_size_stat.json]
set json [read $handle]
close $handle
set modules {}
foreach {whole name body} [regexp -all -inline {"\\\\([^"]+)":\s*\{[^{}]*"num_cells_by_type":\s*\{([^{}]*)\}} $json] {
  set types {}
  foreach {pair type count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $body] {
    dict set types [string trimleft $type "\\"] $count
  }
  dict set modules $name $types
}
set top $::env(DESIGN)
if {![dict exists $modules $top]} {
  error "no statistics for the top module $top"
}

# logic cells, flops, buffers, ties, memories and logic area of a module, with its submodules unless local
proc module_totals {name {local 0}} {
  global modules cell_area cell_flop sram_master
  set totals {0 0 0 0 0 0.0}
  dict for {type count} [dict get $modules $name] {
    if {[dict exists $modules $type]} {
      if {$local} continue
      set part [module_totals $type]
    } elseif {$type eq $sram_master} {
      set part {0 0 0 0 1 0.0}
    } elseif {![dict exists $cell_area $type]} {
      error "cell type $type of module $name is in no library"
    } elseif {[string match sg13g2_buf_* $type]} {
      set part {0 0 1 0 0 0.0}
    } elseif {[string match sg13g2_tie* $type]} {
      set part {0 0 0 1 0 0.0}
    } else {
      set part [list 1 [dict get $cell_flop $type] 0 0 0 [dict get $cell_area $type]]
    }
    set sum {}
    foreach total $totals value $part {
      lappend sum [expr {$total + $count * $value}]
    }
    set totals $sum
  }
  return $totals
}

# instance path of a module elaborated for one instance, as module$top.path
proc instance_label {module} {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> name path]} {
    return "$path ($name)"
  }
  return $module
}

# a line for each instance at the top, then one for each of its submodules of more than 100 cells
set rows [list [list "(top level)" 1 [module_totals $top 1]]]
dict for {type count} [dict get $modules $top] {
  if {![dict exists $modules $type]} continue
  lappend rows [list [instance_label $type] $count [module_totals $type]]
  dict for {part number} [dict get $modules $type] {
    if {![dict exists $modules $part]} continue
    set totals [module_totals $part]
    if {[lindex $totals 0] > 100} {
      lappend rows [list "  [instance_label $part]" [expr {$count * $number}] $totals sub]
    }
  }
}

set report [open $reports/unit_size.txt w]
puts $report [format "%-44s %9s %8s %7s %8s %5s %10s" instance instances cells flops buffers ties "area um2"]
set grand {0 0 0 0 0 0.0}
foreach row $rows {
  lassign $row label count totals sub
  set scaled {}
  foreach value $totals {
    lappend scaled [expr {$count * $value}]
  }
  lassign $scaled cells flops buffers ties memories area
  puts $report [format "%-44s %9d %8d %7d %8d %5d %10.0f" $label $count $cells $flops $buffers $ties $area]
  if {$sub eq "sub"} continue
  set sum {}
  foreach total $grand value $scaled {
    lappend sum [expr {$total + $value}]
  }
  set grand $sum
}
lassign $grand cells flops buffers ties memories area
puts $report [format "%-44s %9s %8d %7d %8d %5d %10.0f" total "" $cells $flops $buffers $ties $area]
puts $report "cells leave out buffers, ties and the $memories $sram_master, and the area is that of the cells"
puts $report "submodules are indented and already counted in the line above them"
close $report
