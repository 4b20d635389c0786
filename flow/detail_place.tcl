source flow/open.tcl
read_db $build/3_3_chains.odb
source flow/timing.tcl

# the memories' read data drive at most 64 fF, and repair leaves a memory's outputs alone, so each
# output gets a buffer at its pin
set memory_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $memory_output_buffer -net [[$iterm getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name memory_out -net_name memory_out_net
    incr memory_outputs
  }
}
puts "memory outputs buffered: $memory_outputs"

# scan enable reaches every scan flop and clock gate; the placer's fanout repair left it a chain of
# small buffers with 0.5 ns slews, so it is built again as a tree of clusters of at most eight loads,
# from the flops up to the port
set block [ord::get_db_block]
set scan_net [$block findNet scan_en]
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_loads [$output getNet]]
          odb::dbNet_destroy [$output getNet]
        }
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set scan_pins [scan_loads $scan_net]
foreach iterm $scan_pins {
  if {[$iterm getNet] ne $scan_net} {
    $iterm connect $scan_net
  }
}

proc clusters {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [list $pin $x]
    lappend ys [list $pin $y]
  }
  set width [expr {[tcl::mathfunc::max {*}[lmap p $xs {lindex $p 1}]] - [tcl::mathfunc::min {*}[lmap p $xs {lindex $p 1}]]}]
  set height [expr {[tcl::mathfunc::max {*}[lmap p $ys {lindex $p 1}]] - [tcl::mathfunc::min {*}[lmap p $ys {lindex $p 1}]]}]
  set sorted [lmap p [lsort -integer -index 1 [expr {$width > $height ? $xs : $ys}]] {lindex $p 0}]
  # halves in whole clusters of eight
  set half [expr {8 * (([llength $sorted] + 15) / 16)}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

set level 0
set scan_buffers 0
while {[llength $scan_pins] > 8} {
  set cell [lindex $scan_buffer_cells [expr {min($level, [llength $scan_buffer_cells] - 1)}]]
  set drivers {}
  foreach cluster [clusters $scan_pins] {
    set sx 0
    set sy 0
    foreach pin $cluster {
      lassign [$pin getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set n [llength $cluster]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $cluster {get_pins [$pin getName]}] \
      -location [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]] \
      -buffer_name scan_en_buffer -net_name scan_en_net]
    incr scan_buffers
  }
  set scan_pins {}
  foreach iterm [$scan_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend scan_pins $iterm
    }
  }
  incr level
}
puts "scan enable tree: $scan_buffers buffers in $level levels"
estimate_parasitics -placement

# slew, load and fanout, then setup
repair_design
source flow/repair.tcl
repair_setup $place_setup_margin

detailed_placement
mirror_cells
check_placement -verbose

# cells added since the grid take their supplies
global_connect
check_supplies

save_stage 3_place
