Size parameter at the first synthesis
=====================================

The plan sets ``LANES`` to 4 and accepts 3 if that comes nearer the planned
32,000 placed cells. We synthesized the full RTL at both values at the slow
corner, and placed the LANES = 4 netlist through detailed placement.

=======  ==========================  ==========  =====================  ======================
LANES    Synthesized cells (macros)  Registers   Area (um2, macros in)  Placed standard cells
=======  ==========================  ==========  =====================  ======================
4        29,485 (12)                 4,180       1,319,704              35,302 instances
3        23,640 (11)                 3,563       1,145,248              not placed
=======  ==========================  ==========  =====================  ======================

Placement adds about a fifth to the synthesized count (repair buffers, the
scan_en tree and resized cells), so LANES = 3 would place about 28,000 cells,
3,700 short of the plan, against 3,300 over it at 4. LANES = 4 is the nearer,
and it is also the only value that meets the specification's throughput of
560 Mpixel/s (420 at 3). ``LANES`` stays 4.

The figures come from the first placed run on the integrated RTL, before
commit 31c597c put the top under version control. At the RTL of commit
60153f1 the synthesized count is 29,795 cells and the placed design holds
35,595 standard cells and the 12 macros.
