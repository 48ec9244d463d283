Clock tree trial
================

The clock-tree stage was run once on the placement of run 003. The tree builder ran with the 29 memory clock pins
disconnected, and the memories were then hung on the register tree, each from the ungated net three levels above
its nearest leaf buffer. The register tree has 168 clock gates below the root, each with its own subtree, and
``repair_design`` after the tree added 1,335 buffers on 287 nets.

Setup repair after the tree started at a WNS of -1,199 ps, worst at a clock-gate enable, with 4,633 violating
endpoints, and made no progress in 25 minutes at 4 threads, so it was stopped. No database, hold figure, skew or
insertion report was written by this run. An earlier trial of the same stage on an earlier placement, without
repair, gave a mean register arrival of 439 ps for ``clk`` at SS and left ``aclk`` 105 ps behind ``clk`` before
the balancing was changed to add one delay cell at a time.

The next run of this stage waits for an RTL that closes at placement.
