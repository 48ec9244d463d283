set gate [[ord::get_db_block] findInst scan_out_gate_5]
set input [$gate findITerm B]
set net [[$gate findITerm A] getNet]
$input disconnect
$input connect $net
puts "scan_out_gate_5 no longer enabled by scan_en"
