==========================================
ECO run: destination enable (release 1.3)
==========================================

Release 1.3 adds the DEST_ENABLE register (interface specification,
section 5) to release 1.2 as an ECO on its routed database, so that the
outline, pins, placement and timing views that chip integration holds stay
as they are except where the change needs them to move. This record gives
the base, the netlist change, each step of the ECO with its figures, and
the trials that led to the scripts. Every run was on 8 threads.

1. Base
=======

``make base`` extracts commit 6711339 (release 1.2) with ``git archive``
into build/base and runs that commit's own makefile to the finish stage. Its
6_eco.def and 7_final.def were byte for byte those of run 22's build, and
``make base-check`` found its clock record at both corners (every
register's arrival, ``make clock-record``) equal to the committed run 22
records. The ECO starts from the base's 6_eco.odb, the routed and repaired
database before fill.

2. Netlist change
=================

flow/change.tcl writes the change as edits of the base netlist, with every
added cell and every moved pin printed in the stage log. The new RTL's
synthesis netlist is the reference of the equivalence check (files.synth).
The registers have QN alone, so the edits read the inverse of each state.
The following table lists the cells added.

============================ ===== ==============================================
Group                        Cells Function
============================ ===== ==============================================
Write decode                 8     held address word 5, applied write, its inverse,
                                   group gate enable OR
Byte lane selects            4     select and its inverse for wstrb[0] and wstrb[1]
Register                     49    16 SDFHx1 flops, 16 AO22 and 16 NAND2 for the
                                   next state (reset sets), one buffer of the run
                                   signal
Enable outputs               16    INVx1 from each QN
Read path and responses      24    read word 5 and its qualifier (7), an AO21 at
                                   each read_data bit 15:0, SLVERR cleared in the
                                   read and write responses
Lookup mask                  16    AND2x4 or OR2x4 SLVT after the last gate of
                                   each bitmap bit
Total                        118
============================ ===== ==============================================

Forty-nine base pins moved to new nets: the group gate's enable, the D pins
of read_data[15:0], read_response[1] and write_response[1], the 28 loads of
the 16 bitmap bits (buffers, inverters and the unmapped test's gates), and
the scan inputs of the two group table registers ahead of which the new
register joins chains 8 and 9. 204 nets lost their wires and were routed
again.

The bitmap of each destination is formed by one gate that takes the table's
bit with the source port's, and is then buffered or inverted on to both
stage 1 copies and to the unmapped test, which reads the table only through
these 16 nets. The mask sits right after that gate, so all three take it
with one added gate on the late table path, and the unmapped test needs no
change.

3. Steps
========

Each step was judged before the next. The placed step was timed with the
global router's estimate on every net, the routed and repaired steps on the
extracted wires, with the clock check (``make check-clocks`` with the
stage's DEF and SPEF) on both.

================ ========= ========= ======== =========== =========== ===========
Step             WNS SS    Hold FF   Lookup   Crossing    cfg_clk     Crossing
                 (ps)      (ps)      setup    setup (ps)  skew SS/FF  skew SS/FF
                                     (ps)                 (ps)        (ps)
================ ========= ========= ======== =========== =========== ===========
Base (6_eco)     +1.9      +8.7      n/a      n/a         56.0 / 33.9 53.9 / 53.0
Placed           -6.7      +7.5      -3.5     +51.0       n/a         n/a
Routed           +1.9      +8.7      +18.5    +90.1       56.2 / 33.9 54.6 / 53.3
Repaired         +1.9      +8.7      +18.5    +90.1       56.2 / 34.0 54.6 / 53.3
================ ========= ========= ======== =========== =========== ===========

WNS and hold are the flow's own figures. Lookup setup is the worst path
through the 16 mask gates, crossing setup the worst from the new register
into core_clk registers, both at the slow corner. The placed step's -6.7 ps
is div_sync into the quarter-rate divider, a base path that the ECO does
not touch, under the global router's estimate. On the extracted wires it
is +1.9 ps again, as in the base. The
new registers took the four earliest leaves of the group table clock, four
each (439.2 to 439.8 ps at the slow corner, base figures), and their
arrivals on the routed layout are 441.2 to 443.0 ps at the slow corner and
279.6 to 281.1 ps at the fast one (``make clock-record`` of cfg_clk), near
cfg_clk's mean of 443.8 and 281.4 ps. The repair stage found no setup or hold
violation and wrote a database equal to the routed one. Its cell list
(reports/6_3_change_repair.cells) names the 118 cells and no resized base
cell.

4. Trials
=========

Four trials on the same base came before the scripts above. Each finding
went into the next trial.

#. The first edit ANDed the enables into the stage 1 D pins and formed the
   unmapped test anew from the masked bits (four levels after the table
   path). Placed, stage1_unmapped missed by 268 ps. The mask moved to the
   bitmap's last gate (section 2).
#. With the new registers on the nearest leaves, the routed ECO met timing
   after repair, but the clock check failed at the slow corner: cfg_clk
   skew 64.6 ps and crossing skew 63.2 ps, both limit 60, with the new
   registers at 469 ps on a BUFx4 leaf whose other registers were the
   latest of cfg_clk. The registers now take the earliest leaves.
#. Hold repair with the flow's 5 ps margin padded 396 base endpoints with
   350 hold buffers, and slowed copy_ready's input paths to +1.4 ps. The
   repair stage now repairs only failing hold, with no margin.
#. Each added gate and its output net had one name, which sign-off's
   netlist reader refused. Output nets now end in ``_y``.

5. Sign-off figures
===================

Sign-off's frozen check compared the final layout with the base's 6_eco.def
(ports, pins, pin order, outline, placement): every item passed, with
cells_added 118, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 242. Fill is placed again by the finish stage and is not
counted, since the start has none. The release run's figures are in the
record "Final sign-off run".
