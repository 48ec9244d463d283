Sizing after placement, and the scan output alias
=================================================

Run 004 adds a sizing pass to the placement stage: ``repair_timing`` with gate sizing and pin swaps only, two
passes, followed by legalization. With buffering moves allowed, ``repair_timing`` had made no progress on the lookup
path in 300 iterations, and in a second trial it stopped on an internal assertion (``dbJournal``), so buffering is
left to ``repair_design``. The pass takes about seven minutes at this size.

==========================  =========  =========
Figure                      003        004
==========================  =========  =========
WNS at SS (ps)              -1,055.0   -902.3
TNS at SS (ns)              -1,003     -354
placed cells                78,453     78,453
==========================  =========  =========

The worst endpoints are still the lookup stage of the extractor, reached from the staging-buffer select in the
intake through the priority pick and the 32-to-1 lane multiplexer, and the replay engine's pick. Sizing alone
cannot close them.

The scan flush on run 003 showed that ``scan_out[0]`` was joined to the shared tie-low net that also drives bit 0
of ``s_axi_bresp`` and ``s_axi_rresp``. The stitch script took the port off that net, but the net kept the port's
name, and the netlist written from the database aliased it to the port, so chain 0 read unknown values wherever a
one was shifted out (129 of 336 bits). The stitch script now renames such a net, and the flush of run 004 gives:

::

  scan_flush: pass chain 22 (clk, 589 flops): 336 bits after exactly 589 shifts, inverted
  scan_flush: pass chain 23 (aclk, 88 flops): 336 bits after exactly 88 shifts
  scan_flush: PASS, 24 chains

Not run: hold, clock tree and routing on this placement.
