Trial synthesis and the choice of LEVELS
=========================================

Run: synthesis of the whole RTL at commit 7b2c03e, SS corner, LVT and SLVT, registers kept, 3 threads, once for
each even ``LEVELS`` from 12 to 18 (the package constant edited in a scratch copy). Cells are the synthesis
count with registers, clock gates and the macros; area includes the macros.

The first synthesis at ``LEVELS`` = 16, before the order store was reworked, gave 82,274 cells. The store alone
was 40,173 cells, because each of its four macros had an 8-deep queue of whole 128-bit records and the live bits
were read through two 1,024:1 multiplexers. After the rework (commit 7b2c03e) the store is 16,859 cells.

======== ======== =========== ============ ===================== ==================
LEVELS   cells    registers   area (um2)   logic area (um2)      estimated slack
======== ======== =========== ============ ===================== ==================
12       53,488   14,006      22,696       7,949                 +2 ps
14       55,241   14,652      24,474       8,322                 +23 ps
16       59,434   15,298      26,351       8,795                 +1 ps
18       64,315   15,944      28,296       9,336                 +9 ps
======== ======== =========== ============ ===================== ==================

We set ``LEVELS`` to 12, the setting nearest the planned 46,000 cells. The design is still 16% above that figure
at 12, so the planned size is corrected to about 53,500 cells, with six ladder macros and eleven macros in all.
Logic area at 16 levels matches the plan's 8,600 um2 within 2%, so the plan's cell count, not its area, was
low: about 14,000 of the cells are registers (the last-print table alone is 4,224), and ASAP7 maps the compare
and shift into many small cells.

The estimated slack is the synthesis tool's estimate of the layout, which trades spare time for area. Before
repair, with ideal wires, the worst path at every setting runs from a bypass-select copy in the ladder engine
into the write-back register (-60 to -97 ps), as planned for the longest path.
