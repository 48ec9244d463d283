# Cell mapping of the cut logic of the physical ECO (yosys -c eco/eco_cut_map.tcl)
#
# Reads CUT_DIR/cut.v, which eco/eco_cones.py writes (the patched netlist's
# cones of the cut wires over register outputs), maps it with the cells,
# views and barred cells of flow/synth.tcl, and writes CUT_DIR/cut_mapped.json.
source flow/common.tcl
source flow/pfs/setup.tcl
source flow/map_logic.tcl
yosys -import

set cut_dir $::env(CUT_DIR)
set logic_liberty [cell_liberty $synth_corner $logic_vt]
foreach file $logic_liberty {
  read_liberty -lib -overwrite $file
}
read_verilog $cut_dir/cut.v
hierarchy -check -top eco_cut
synth -top eco_cut -flatten -noabc
map_logic $cut_dir/abc.constr
insbuf -buf {*}$pass_buffer
check -assert -mapped
write_json $cut_dir/cut_mapped.json
