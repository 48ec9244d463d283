#!/bin/sh
# usage: scripts/slvt_share.tcl NETLIST.v|DATABASE.odb \
exec env SLVT_INPUT="$1" openroad -no_init -no_splash -exit "$0"

set limit 0.28
set input $::env(SLVT_INPUT)
if {$input eq "" || ![file readable $input]} {
  puts "slvt_share: cannot run: no readable netlist or database '$input'"
  exit 2
}

# masters of every instance
set masters {}
if {[string match *.odb $input]} {
  if {[catch {read_db $input} message]} {
    puts "slvt_share: cannot run: read_db $input: $message"
    exit 2
  }
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set file [open $input]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
      if {$master ni {module}} { lappend masters $master }
    }
  }
  close $file
}

# count
set total 0
set slvt 0
foreach master $masters {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> cell vt]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  incr total
  if {$vt eq "SL"} { incr slvt }
}
if {$total == 0} {
  puts "slvt_share: cannot run: no ASAP7 standard cell found in $input"
  exit 2
}

set share [expr {double($slvt) / $total}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.1f%% (limit %.0f%%), in %s" \
  $slvt $total [expr {100 * $share}] [expr {100 * $limit}] $input]
exit [expr {$share > $limit}]
