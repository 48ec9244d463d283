First synthesis and the lookup width
====================================

The first synthesis of the full RTL was run at all three lookup widths, with the flow's Yosys script (LVT cells,
every flip-flop mapped to ``DFFHQNx1``, the memories as black boxes). Area is the Liberty area and includes
24,370 um2 of memories.

=====  =======  ==========  ==========  ===========================
L      Cells    Flip-flops  Area (um2)  Check-point rate (cycles)
=====  =======  ==========  ==========  ===========================
1      73,333   13,651      33,645      32
2      81,965   13,878      34,772      16
4      98,459   14,135      36,649      8
=====  =======  ==========  ==========  ===========================

Every width is over the planned 50,000 cells, and L = 1 comes nearest, so ``LOOKUP_LANES`` is set to 1. The
check-point goal (cycles times lanes at most 32) is met at every width, at L = 1 with no margin. About 6,500 of the
cells are buffers that ABC adds for fanout at its delay target. The largest units by a separate synthesis of each
at L = 2 were the waiter tracker (23,200 cells, most of them in the 256 open-page counters), the page table (14,100)
and the replay buffer's write and skid multiplexers (8,100).

The flip-flop count is close to the plan's 14,000, so the plan's outline estimate stands. The standard-cell area,
9,300 um2 at L = 1, is above the plan's 8,000 um2 estimate, and the core grows with it (54% starting utilization).

After the change of width, the same script on the RTL of this commit gave 71,835 cells, 13,651 flip-flops and
33,604 um2 at L = 1.

The counts above at L = 2 and L = 4 come from the RTL before the last fixes in the page table and replay units;
they were not repeated.
