# the sink pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# the tree builder expects more delay below a clock gate than the gated branch has, so the correlator's
# and the loop unit's registers ran 0.2 to 0.35 ns ahead of the others at sign-off, and their gates' clock
# pins so early that the enables missed the gating check; each gate's clock pin takes buffers until the
# mean arrival of its registers meets that of the ungated sinks of its clock. With estimate set, the
# wires are estimated again after each buffer; on extracted wires, which cannot be estimated, the count
# comes from the step of one buffer
proc balance_gates {clock estimate} {
  set gates {}
  set plain {}
  foreach iterm [tree_sinks [[ord::get_db_block] findNet $clock]] {
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend plain $iterm
    }
  }
  set target [mean_arrival $plain]
  puts [format "gates: %s, %d ungated sinks at %.3f ns on average" $clock [llength $plain] $target]
  set added 0
  foreach gate $gates {
    set name [$gate getName]
    set registers [tree_sinks [[$gate findITerm GCLK] getNet]]
    set start [mean_arrival $registers]
    set step $::gate_buffer_step
    set count 0
    set wanted [expr {$estimate ? 8 : min(8, int(($target - $start) / $step + 0.5))}]
    while {$count < $wanted && (!$estimate || [set early [expr {$target - [mean_arrival $registers]}]] > $step / 2)} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $::tree_root_buffer -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate -net_name clknet_gate
      if {$estimate} {
        estimate_parasitics -placement
        set step [expr {$early - ($target - [mean_arrival $registers])}]
      }
      incr count
    }
    incr added $count
    puts [format "gates: %s, %d registers at %.3f ns, %d buffers" $name [llength $registers] $start $count]
  }
  return $added
}
