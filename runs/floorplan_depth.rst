==================================
Floorplan at QUEUE_DEPTH 4 and 12
==================================

Design review R13 found that eight cache pairs of 38 um fill a 304 um core
exactly, so a smaller netlist would not fit them in the edge rows. The
floorplan script now derives the core from the synthesized netlist (63%
utilization with every flop at the SDFHx1 area, 1.6:1) and places in each
edge row as many pairs as fit, the rest at the ends of the centre band.

The following table gives the floorplan's own record at the two depths that
were laid out.

=========== ========= ======= ================= ============== ==========================
QUEUE_DEPTH Cells     Flops   Core (um)         Pairs per row  Centre band
=========== ========= ======= ================= ============== ==========================
12          167,624   34,739  354.24 x 222.48   8              none
4           82,748    21,838  308.88 x 192.24   7              slice 7 east, slice 8 west
=========== ========= ======= ================= ============== ==========================

The depth-12 row is run 1 of the run table; the depth-4 row is runs 4 and 5.
At depth 4 the floorplan check passed on run 5's placement (utilization
63.24%, macros, keep-outs, pins and chains). The check was not run on the
depth-12 floorplan, which predates it.
