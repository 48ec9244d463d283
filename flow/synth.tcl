source flow/common.tcl
source flow/pfs/setup.tcl
source flow/map_logic.tcl
yosys -import

# views
set logic_liberty [cell_liberty $synth_corner $logic_vt]
foreach file $logic_liberty {
  read_liberty -lib -overwrite $file
}
read_liberty -lib -overwrite [seq_liberty $synth_corner $clock_gate_vt]
foreach file [macro_liberty] {
  read_liberty -lib -overwrite $file
}

# elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $design -G LOOKUP_LANES=$lookup_lanes {*}$rtl_files
hierarchy -check -top $design
chformal -remove
delete t:\$print

# generic synthesis
# The full-adder map is left out and ABC maps the carry chains itself, since
# the kit's FAx1 and HAxp5 chains were too slow for 1 GHz.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flop names
# Each flop takes the name of the register bit that it drives, as
# register_reg[bit], before mapping moves its output behind an inverter.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
set flops [tee -q -s result.string select -list t:\$_*DFF*]
yosys cd $design
foreach line [split $flops \n] {
  if {[regexp {^[^/]+/(.*)\[(\d+)\]_reg$} [string trim $line] -> register bit]} {
    yosys rename "\\$register\[$bit\]_reg" "\\${register}_reg\[$bit\]"
  }
}
yosys cd ..

# clock gates
# Every register group with a common enable gets its own gate, so that late
# enables such as the lookup fire reach a gate pin rather than a multiplexer
# in front of each flop. SE is tied low here and taken to scan_en with the
# scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops
set dont_use_args {}
foreach pattern $dont_use_flops {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_liberty $synth_corner $logic_vt] {*}$dont_use_args
opt

# logic
setundef -zero
map_logic $build_dir/abc.constr

# ties and pass-through wires
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# report
set area_args {}
foreach file [concat $logic_liberty [list [seq_liberty $synth_corner $clock_gate_vt]] [macro_liberty]] {
  lappend area_args -liberty $file
}
tee -q -o $report_dir/synth_stat.txt stat {*}$area_args
set stat [tee -q -s result.string stat {*}$area_args]
regexp -line {^\s*(\d+)\s+\S+\s+cells$} $stat -> cell_count
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> area
set flop_count [tee -q -s result.string select -count t:$flop_cell]
regexp {(\d+)} $flop_count -> flop_count
set macro_count [tee -q -s result.string select -count t:fakeram* t:fakeregfile*]
regexp {(\d+)} $macro_count -> macro_count
set file [open $report_dir/synth_stat.txt a]
puts $file "\nLOOKUP_LANES $lookup_lanes"
puts $file "cells $cell_count"
puts $file "flops $flop_count"
puts $file "macros $macro_count"
puts $file "area_um2 $area"
close $file

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
