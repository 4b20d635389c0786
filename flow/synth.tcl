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
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run :check
opt_clean -purge

# flops keep their register names, one bit each, to ease equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops to the kit
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt -purge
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
