# Wires of the patched RTL at which the ECO cuts (read by eco/eco_cones.py).
#
# These are the page table's outputs to the request unit at one lookup lane:
# in the frozen design each is a page-table register's output, and the late
# change puts a select in front of the request unit (interface specification,
# the late change's section: a slot queued again is offered on the
# fresh-slot port). A register whose next state changes only through these
# wires keeps its logic: the new value is made once, from the patched
# netlist's cone of the wire, and the frozen logic that reads the register
# for that register's next state is moved onto it.
queued_fresh
queued_fresh_valid
queued_fresh_key
