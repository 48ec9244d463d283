# Netlists for the physical ECO (yosys -c eco/eco_netlists.tcl)
#
# Writes into ECO_DIR:
#   frozen_generic.json, patched_generic.json
#     the frozen and the patched RTL after the generic steps of
#     flow/synth.tcl (same flop names), with enables and synchronous resets
#     unmapped into each flop's next state, for the structural comparison
#     that finds the flops whose next state changed
#   frozen_names.json, patched_names.json
#     the same before the purge, with every wire name that each bit carries,
#     so that a flop named after another wire in the patched netlist can be
#     matched with its frozen name
#   patched_mapped.json
#     the patched netlist of flow/synth.tcl (ECO_DIR/1_synth.v), whose cells
#     the patch copies
# The frozen synthesis script is not changed by the ECO, so its generic steps
# are repeated here.
source flow/common.tcl
source flow/pfs/setup.tcl
yosys -import

set eco_dir $::env(ECO_DIR)
set frozen_files $::env(FROZEN_RTL_FILES)
set patched_files $::env(PATCHED_RTL_FILES)

set logic_liberty [cell_liberty $synth_corner $logic_vt]
proc read_views {} {
  global logic_liberty synth_corner clock_gate_vt
  foreach file $logic_liberty {
    read_liberty -lib -overwrite $file
  }
  read_liberty -lib -overwrite [seq_liberty $synth_corner $clock_gate_vt]
  foreach file [macro_liberty] {
    read_liberty -lib -overwrite $file
  }
}

# the generic steps of flow/synth.tcl, up to the flop names
proc generic {files tag} {
  global design lookup_lanes eco_dir
  design -reset
  read_views
  read_slang -D SYNTHESIS --ignore-assertions --top $design -G LOOKUP_LANES=$lookup_lanes {*}$files
  hierarchy -check -top $design
  chformal -remove
  delete t:\$print
  synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
  # every wire name that a flop drives, before the purge keeps only one
  write_json $eco_dir/${tag}_names.json
  opt -purge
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
  # the enables and synchronous resets into the next state
  dffunmap
  opt_clean -purge
  write_json $eco_dir/${tag}_generic.json
}

generic $frozen_files frozen
generic $patched_files patched

# the patched netlist of flow/synth.tcl
design -reset
read_views
read_verilog $eco_dir/1_synth.v
hierarchy -top $design
write_json $eco_dir/patched_mapped.json
