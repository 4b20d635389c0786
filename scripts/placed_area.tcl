set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]

# groups by the instance names that synthesis, the resizer, clock tree synthesis, the antenna repair and
# the filler placement give, and by master, the first match winning
set groups {
  memories    {block 1}
  fill        {type CORE_SPACER}
  taps        {type {CORE_WELLTAP ENDCAP}}
  antenna     {master sg13g2_antenna*}
  ties        {master sg13g2_tie*}
  clock_tree  {name {clkbuf_* clkload* delaybuf_*}}
  hold_cells  {name hold*}
  scan_enable {name scan_en_buffer*}
  memory_out  {name memory_out*}
  repair      {name {place* fanout* input* output* wire* rebuffer* load_slew* split* max_length* max_cap*}}
  flops       {master sg13g2_*df*}
  clock_gates {master sg13g2_slgcp_*}
  logic       {name {_*_ u_*}}
}
set labels {
  logic       "logic (combinational cells from synthesis)"
  flops       "flops (scan flops, register clones included)"
  clock_gates "clock gates"
  ties        "tie cells"
  repair      "repair buffers (design and setup repair)"
  hold_cells  "hold cells"
  scan_enable "scan enable tree buffers"
  memory_out  "SRAM output buffers"
  clock_tree  "clock tree (buffers and dummy loads)"
  antenna     "antenna diodes"
  taps        "tap cells"
  memories    "SRAMs"
  fill        "fill cells"
}

proc matches {patterns value} {
  foreach pattern $patterns {
    if {[string match $pattern $value]} {
      return 1
    }
  }
  return 0
}

# every rule of a group must hold
proc group_of {inst} {
  global groups
  set master [$inst getMaster]
  dict for {group rules} $groups {
    set hit 1
    foreach {key patterns} $rules {
      switch $key {
        block { set found [$master isBlock] }
        type { set found [expr {[$master getType] in $patterns}] }
        name { set found [matches $patterns [$inst getName]] }
        master { set found [matches $patterns [$master getName]] }
      }
      if {!$found} {
        set hit 0
        break
      }
    }
    if {$hit} {
      return $group
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set count {}
set area {}
dict for {group rules} $groups {
  dict set count $group 0
  dict set area $group 0.0
}
set clones 0
set unknown {}
foreach inst [$block getInsts] {
  set group [group_of $inst]
  if {$group eq ""} {
    regsub {[0-9]+$} [$inst getName] {} prefix
    dict incr unknown "$prefix [[$inst getMaster] getName]"
    continue
  }
  set master [$inst getMaster]
  dict incr count $group
  dict set area $group [expr {[dict get $area $group] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match *_clone* [$inst getName]]} {
    incr clones
  }
}
if {[dict size $unknown]} {
  dict for {key number} $unknown {
    puts "unmatched: $number of $key"
  }
  error "[dict size $unknown] kinds of instance match no group"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/$stage.placed_area.txt w]
puts $report [format "%-48s %8s %12s %8s" group cells "area um2" "of core"]
set cells 0
set used 0.0
foreach group {logic flops clock_gates ties repair hold_cells scan_enable memory_out clock_tree antenna taps memories fill} {
  set number [dict get $count $group]
  set size [dict get $area $group]
  puts $report [format "%-48s %8d %12.0f %7.1f%%" [dict get $labels $group] $number $size [expr {100 * $size / $core_area}]]
  if {$group ni {memories fill}} {
    incr cells $number
    set used [expr {$used + $size}]
  }
}
puts $report [format "%-48s %8d %12.0f %7.1f%%" "standard cells without fill" $cells $used [expr {100 * $used / $core_area}]]
set memory_area [dict get $area memories]
puts $report [format "utilisation %.1f%% of a core of %.0f um2, SRAMs included" [expr {100 * ($used + $memory_area) / $core_area}] $core_area]
puts $report "register clones among the flops: $clones"
close $report
