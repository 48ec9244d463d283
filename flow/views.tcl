source flow/common.tcl
source flow/pfs/setup.tcl
set_thread_count $thread_count
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb

# abstract
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# timing model, one corner a session
# With several corners loaded, the fast model got the slow corner's clock to
# output, which hides hold misses at the top. The model's SDC leaves out
# set_driving_cell, which write_timing_model would count into every arc from
# the clock port.
set corner $::env(VIEW)
read_timing_views [list $corner] $place_vts
set file [open $sdc_file]
set constraints [read $file]
close $file
# one constraint file for each corner, outside the views, so that sessions
# run side by side never read each other's
set model_sdc $build_dir/timing_model_[string tolower $corner].sdc
set file [open $model_sdc w]
puts $file [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $file
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $build_dir/6_final.spef
set_clock_latency -source 0 [all_clocks]
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $view_dir/${design}_$name.lib

# early model, for hold at the top
# write_timing_model gives each clock-to-output arc the latest arrival only,
# and the block's earliest is up to 55 ps sooner at SS on run 026's views, so
# a top that read hold from that model would be optimistic by as much. The
# early model is the same model with each output's clock-to-output delays
# moved by the difference between the earliest and the latest arrival at
# the port, for each clock and edge, with no load beyond the block's own net;
# the top reads it with read_liberty -min. Both paths end in the port's
# buffer, so the difference holds across the table's loads.
set_load 0 [all_outputs]
# the models carry no derate (the top applies its own), and the latest arcs
# equal the block's underated timing, so the earliest is read without one too
unset_timing_derate
set seconds_to_ps 1e12
set shift [dict create]
set arrival [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 4] {
        # paths launched by a register only: an input port's path to an
        # output is a combinational arc of the model
        if {[[get_property $end startpoint] is_top_level_port]} {
          continue
        }
        set port [get_full_name [get_property $end endpoint]]
        set time [expr {[$end data_arrival_time] * $seconds_to_ps}]
        set key $clock_name,$edge,$side,$port
        if {![dict exists $arrival $key]} {
          dict set arrival $key $time
        }
      }
    }
    foreach port [all_outputs] {
      set port_name [get_full_name $port]
      set key $clock_name,$edge
      if {[dict exists $arrival $key,max,$port_name] && [dict exists $arrival $key,min,$port_name]} {
        set difference [expr {[dict get $arrival $key,min,$port_name] - [dict get $arrival $key,max,$port_name]}]
        if {$difference > 0} {
          utl::error FLW 90 "early model: earliest arrival after the latest at $port_name ($key)"
        }
        dict set shift $port_name,$clock_name,$edge $difference
      }
    }
  }
}
if {[dict size $shift] == 0} {
  utl::error FLW 91 "early model: no clock-to-output path found"
}
set file [open $view_dir/${design}_$name.lib]
set lines [split [read $file] \n]
close $file
set early {}
set pin ""
set related ""
set kind ""
set table ""
set moved 0
foreach line $lines {
  if {[regexp {^\s*library\s*\(\s*(\S+?)\s*\)} $line -> library]} {
    set line [string map [list $library ${library}_early] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set kind ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
  } elseif {$kind eq "rising_edge" && ($table eq "cell_rise" || $table eq "cell_fall")
            && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set edge [string range $table 5 end]
    if {![dict exists $shift $pin,$related,$edge]} {
      utl::error FLW 92 "early model: no earliest arrival for $pin $edge from $related"
    }
    set difference [dict get $shift $pin,$related,$edge]
    set values_new {}
    foreach value [split $values ,] {
      lappend values_new [format %.5f [expr {[string trim $value] + $difference}]]
    }
    set line "$head[join $values_new ,]$tail"
    incr moved
  }
  lappend early $line
}
if {$moved == 0} {
  utl::error FLW 93 "early model: no clock-to-output table in the model"
}
set file [open $view_dir/${design}_${name}_early.lib w]
puts -nonewline $file [join $early \n]
close $file
puts "early model: $moved clock-to-output tables moved, [dict size $shift] port edges"
