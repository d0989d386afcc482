yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir $::env(OUT_DIR)
set logic_top $::env(ECO_TOP)
set cell_lib [lindex $slow_libs 0]
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]

# The new logic is mapped with the cells, driver, load and period of the
# full synthesis. Its ABC constraints have a file of their own, because that
# synthesis may run beside this one in the same folder.
set constraint_file $out_dir/logic_abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $handle

# synthesis
read_liberty -lib $cell_lib
read_slang --top $logic_top {*}$::env(ECO_RTL)
hierarchy -check -top $logic_top
synth -flatten -top $logic_top
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraint_file -D $abc_period_ps
splitnets
opt_clean -purge
autoname
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# checks
file mkdir $out_dir/reports
tee -o $out_dir/reports/logic_check.txt check -assert
tee -o $out_dir/reports/logic_stat.txt stat -liberty $cell_lib
set handle [open $out_dir/reports/logic_stat.txt a]
foreach {label pattern} {flops t:sg13g2_df* buffers t:sg13g2_buf_* cells t:sg13g2_*} {
  regexp {\d+} [tee -q -s result.string select -count $pattern] count
  puts $handle "$label $count"
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_NETLIST)
