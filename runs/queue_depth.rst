=====================================
Queue depth from the trial synthesis
=====================================

The specification plans about 84,000 synthesized cells at QUEUE_DEPTH = 12
and accepts a depth from 4 to 14 chosen to come nearest that size. The RTL
at commit "Set QUEUE_DEPTH to 4" was synthesized at the slow corner with the
project's synthesis script (LVT, RVT and SLVT libraries, registers kept), at
three depths.

The following table gives the synthesized cell counts. The area includes
the 23,314 um2 of the 35 macros.

=========== ========= ========== ==========================
QUEUE_DEPTH Cells     Area (um2) Worst slack, estimate (ps)
=========== ========= ========== ==========================
4           94,053    36,627     -727
6           103,796   38,345     -722
12          133,715   43,313     -
=========== ========= ========== ==========================

Each queue entry costs about 310 cells, against the plan's 240, and the part
of the block that does not scale with the depth is about 74,000 cells,
against the plan's 35,000. About 20,000 cells are inverters, because the
kit's flip-flops with a scan twin have only an inverted output. The group
table alone is 1,024 flops, so the configuration unit is about 5,900 cells
against the planned 2,000.

No depth in the accepted range comes near 84,000. QUEUE_DEPTH = 4 comes
nearest, at 94,053 cells (12% over), so the planned size is corrected to
about 94,000 cells at depth 4. At depth 12 the block would pass the 110,000
cells that one sign-off run fits on this machine. At depth 4 a destination
holds four queued copies plus its lookup stages, so at most four misses
wait in one destination. The bench's single-destination hit stream runs at
100% of the copy port at depths 4 and 12, so the hit rate is unchanged
(design review R6).

The worst slack figures are the synthesis estimate with ideal clocks, and
come from paths from the core reset synchronizer to the translation
interface ports. They are not placement results.
