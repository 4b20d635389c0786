# setup repair can string dozens of rebuffer cells, one after another, on a path that it then fails to
# mend (22 in a row on a lane's rotator in route 03, 2.2 ns); such chains are taken out and the repair
# is made again by sizing alone
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* $driver] || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]])} {
      lappend chained [$inst getName]
    }
  }
  puts "repair: [llength $chained] rebuffer cells in chains removed"
  # with no names remove_buffers would take out every buffer, the clock tree's too
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
  }
}

# cells flipped about their vertical axis where that shortens their nets, in place of optimize_mirroring,
# whose choices follow the order of its objects in memory: the same database gave two placements 16 um of
# wire apart with only the size of the environment changed. Cells go in name order, each net counts its
# pins' x extent, and nets of more than mirror_max_pins pins are left out
proc mirror_cells {} {
  set block [ord::get_db_block]
  set pins [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells || [$inst isFixed]} continue
    lappend cells [list [$inst getName] $inst]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$count < 2 || $count > $::mirror_max_pins} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs [list [[$iterm getInst] getName] $x]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs [list "" $x]
    }
    dict set pins [$net getName] $xs
  }

  set flipped 0
  set gained 0
  foreach cell [lsort -index 0 $cells] {
    lassign $cell name inst
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set axis [expr {$left + [$box xMax]}]
    set delta 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $pins [$net getName]]} continue
      dict set nets [$net getName] 1
    }
    dict for {net _} $nets {
      set low {}
      set high {}
      set own {}
      foreach pin [dict get $pins $net] {
        lassign $pin owner x
        if {$owner eq $name} {
          lappend own $x
        } else {
          if {$low eq "" || $x < $low} { set low $x }
          if {$high eq "" || $x > $high} { set high $x }
        }
      }
      if {$low eq ""} continue
      set now [expr {[tcl::mathfunc::max $high {*}$own] - [tcl::mathfunc::min $low {*}$own]}]
      set mirrored {}
      foreach x $own {
        lappend mirrored [expr {$axis - $x}]
      }
      set then [expr {[tcl::mathfunc::max $high {*}$mirrored] - [tcl::mathfunc::min $low {*}$mirrored]}]
      incr delta [expr {$then - $now}]
    }
    if {$delta >= 0} continue

    # the flip keeps the origin, so the cell goes back onto its own sites
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $left $bottom
    incr flipped
    incr gained [expr {-$delta}]
    dict for {net _} $nets {
      set moved {}
      foreach pin [dict get $pins $net] {
        lassign $pin owner x
        if {$owner eq $name} {
          set x [expr {$axis - $x}]
        }
        lappend moved [list $owner $x]
      }
      dict set pins $net $moved
    }
  }
  puts "mirror_cells: $flipped cells flipped, [format %.1f [expr {$gained / double([$block getDbUnitsPerMicron])}]] um of net extent saved"
}

# registers that still miss setup after repair, where the paths that they launch have time to spare,
# take their clock later by buffers at the clock pin (useful skew), one at a time until the register
# meets the margin and its own paths keep the reserve; the lanes' R2 to R3 paths run through about 45
# levels of logic, which sizing and buffering left 0.37 ns short
proc delay_endpoints {margin reserve} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[string match sg13g2_*dfrbp* [get_property $cell ref_name]]} {
      lappend registers [get_full_name $cell]
    }
  }
  set added 0
  foreach name [lsort -unique $registers] {
    set count 0
    while {$count < 8 && [get_property [get_pins $name/D] slack_max] < $margin} {
      set spare [get_property [get_pins $name/Q] slack_max]
      if {$spare < $reserve} break
      lassign [[[sta::sta_to_db_pin [get_pins $name/CLK]] getInst] getLocation] x y
      insert_buffer -buffer_cell $::tree_leaf_buffer -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_skew -net_name clknet_skew
      estimate_parasitics -placement
      incr count
    }
    incr added $count
    puts [format "skew: %s, %d buffers, setup %.3f ns, launched paths %.3f ns" $name $count \
      [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/Q] slack_max]]
  }
  puts "skew: [llength [lsort -unique $registers]] registers, $added buffers"
  return $added
}
