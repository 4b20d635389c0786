yosys -import
source flow/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set slow_libs $corner_libs(slow)

# kit cells and the memory as black boxes
foreach file $slow_libs {
  read_liberty -lib $file
}

read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)
chformal -remove

# generic synthesis
# Sklansky carry networks have the depth of Kogge-Stone ones and came out of ABC with 3,500 fewer cells, which
# keeps the netlist within the size limit
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/sklansky.v -run :check
opt_clean -purge

# flops keep their register names, one bit each, to ease equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# a clock gate for each load enable of at least clock_gate_registers flops, since most of the loop
# unit's and the correlator's registers hold on most cycles while their clock runs. The test enable is
# scan_en, so the chains shift through the gate. A gate below one of the design's own gates takes that
# gate's clock and the product of both enables instead, because the tree builder delays every ungated
# register to match a gate that drives another gate
read_verilog flow/clock_gate.v
select -set ungated t:$clock_gate_cell
# A set of registers whose enable depends on one of its own registers keeps its load enable: with its gate,
# an unknown value in those registers (the loop unit's CORDIC takes the correlator's sums of history words
# that were never written) made the gated clock unknown in the timing simulation of the final netlist, where
# the multiplexer of the load enable keeps the clock known. A trial run of the gates finds such sets, and the
# gates are then made again without them, from the design as it was before the trial.
set flops {$dff $dffe $adff $adffe $aldff $aldffe $sdff $sdffe $sdffce $dffsr $dffsre $dlatch $adlatch}
design -save ungated_design
clockgate -pos scr_enable_gate GATE:CLK:GCLK -min_net_size $clock_gate_registers
set own_enables {}
foreach path [lsort [split [string trim [tee -q -s result.string select -list $::env(DESIGN)/t:scr_enable_gate]] \n]] {
  select -set gated $path %co1:+\[GCLK\] %co1:+\[C\] t:*DFF* %i
  set outputs [split [string trim [tee -q -s result.string select -list @gated %co1:+\[Q\] w:* %i]] \n]
  set cone [split [string trim [tee -q -s result.string select -list $path %ci1:+\[GATE\] \
    %ci*:-[join $flops ,]:-scr_enable_gate:-$clock_gate_cell w:* %i]] \n]
  set shared [lmap wire $outputs {expr {$wire in $cone ? $wire : [continue]}}]
  if {[llength $shared]} {
    set registers [split [string trim [tee -q -s result.string select -list @gated]] \n]
    puts "clock gate left out: [llength $registers] registers, whose enable reads [lindex $shared 0]"
    foreach register $registers {
      lappend own_enables [string map {[ \\[ ] \\] * \\* ? \\?} $register]
    }
  }
}
design -load ungated_design
select -set ungated t:$clock_gate_cell
# clockgate takes no partial selection, so those registers' load enables become multiplexers first
if {[llength $own_enables]} {
  select -set own_enables {*}$own_enables
  dffunmap -ce-only @own_enables
}
clockgate -pos scr_enable_gate GATE:CLK:GCLK -min_net_size $clock_gate_registers
set gates {}
foreach path [lsort [split [string trim [tee -q -s result.string select -list $::env(DESIGN)/t:scr_enable_gate]] \n]] {
  set registers [lsort [split [string trim [tee -q -s result.string select -list $path %co1:+\[GCLK\] %co1:+\[C\] t:*DFF* %i]] \n]]
  set clock [string trim [tee -q -s result.string select -list $path %co1:+\[GCLK\] w:* %i]]
  set input [lindex [lsort [split [string trim [tee -q -s result.string select -list $path %ci1:+\[CLK\] w:* %i]] \n]] 0]
  set upper [string trim [tee -q -s result.string select -list $input %ci1:+\[GCLK\] t:$clock_gate_cell %i]]
  set upper_clock ""
  set upper_enable ""
  if {$upper ne ""} {
    set upper_clock [lindex [lsort [split [string trim [tee -q -s result.string select -list $upper %ci1:+\[CLK\] w:* %i]] \n]] 0]
    set upper_enable [lindex [lsort [split [string trim [tee -q -s result.string select -list $upper %ci1:+\[GATE\] w:* %i]] \n]] 0]
  }
  regsub {(\[\d+\])?_reg$} [lindex [split [lindex $registers 0] /] end] {} stem
  lappend gates [list $stem [lindex [split $path /] end] [lindex [split $clock /] end] [llength $registers] \
    [lindex [split $upper_clock /] end] [lindex [split $upper_enable /] end]]
}
set names {}
yosys cd $::env(DESIGN)
foreach gate [lsort -index 0 $gates] {
  lassign $gate stem cell clock count upper_clock upper_enable
  set suffix ""
  for {set number 1} {"${stem}_gate$suffix" in $names} {incr number} {
    set suffix $number
  }
  lappend names ${stem}_gate$suffix
  connect -port $cell SCE scan_en
  if {$upper_clock ne ""} {
    connect -port $cell CLK $upper_clock
    connect -port $cell UPPER $upper_enable
  } else {
    connect -port $cell UPPER 1'b1
  }
  yosys rename $clock ${stem}_clock$suffix
  yosys rename $cell ${stem}_gate$suffix
  puts "clock gate ${stem}_gate$suffix: $count registers[expr {$upper_clock eq "" ? "" : ", on $upper_clock with $upper_enable"}]"
}
yosys cd ..
flatten
hierarchy -top $::env(DESIGN)
techmap
opt -fast
opt_clean -purge

# flops to the kit
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt -purge
# the flops whose load enables stayed multiplexers come out of opt's enable merging with generated names,
# and take their register names again
yosys rename -wire -suffix _reg t:sg13g2_df*
setundef -zero

# logic mapped for delay at the core period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set liberty {}
foreach file $slow_libs {
  lappend liberty -liberty $file
}
abc -script flow/abc.script -D $synth_period_ps -constr $out/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty
tee -o $reports/synth_stat_unbuffered.txt stat {*}$liberty t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
