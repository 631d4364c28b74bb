==================
Final sign-off run
==================

Release 1.3 was built and judged by one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 77ba0dc, with 8
threads for the flow and 7 jobs for sign-off. The make call rebuilt release
1.2 from commit 6711339 (``make base``), took the destination enable ECO
through its change, routing and repair stages, filled the layout, wrote the
GDS and the views, ran the whole ``signoff run`` with ``--record`` and then
the project's checks, in 87 minutes, while CI ran beside it. The layout is
run 24's (the flow read the same figures at every stage, record "ECO run:
destination enable (release 1.3)"). The verdict lines and the checks'
summaries are in runs/final_signoff.txt, made from the make log by
scripts/signoff_excerpt.sh, and the recorded figures in runs/signoff.csv.
Release 1.2 (run 22) is given beside it.

1. Verdict
==========

::

  SIGNOFF PASS lebrija_mcr: 28 passed; not applicable: lock, antenna,
  rebuilt, levels, faults, record

Every sign-off check passed, the frozen check among them, which release 1.2
did not have. In this checkout the lock check had nothing to compare with;
``signoff lock`` in the working repository gave ``LOCK PASS``. Every project
check in the make call passed but one, which could not run::

  core_clk skew slow       pass 51.3 ps, limit 60
  cfg_clk skew slow        pass 56.2 ps, limit 60
  crossing skew slow       pass 54.6 ps over 1518 crossing paths, limit 60
  check_clocks: PASS
  Idle to full-load ratio: 11.5% (limit 15%)
  SLVT share: 14.9% (limit 32%)
  check_floorplan: PASS  (chains: 16 chains of 1422 to 1431 flops)
  scan-check: PASS
  0 failing runs          (benches: fourteen runs, queue depth, clock gates)
  PASS  xcheck rtl, PASS  xcheck netlist
  ir_estimate: cannot measure: [Errno 2] No such file or directory:
  'build/lebrija_mcr/reports/bumps.txt'

The IR estimate of the floorplan now reads release 1.2's floorplan, and
looked for its bump list in the ECO's build, so make ended with an error.
Commit d025530 takes the list from beside the floorplan. ``make
ir-estimate`` on the same build at that commit then gave
``ir_estimate_pct 0.59 (limit 1.60) pass``, as in release 1.2. The whole
make call was not run again at that commit.

The view check is not part of ``make signoff``. Run on the same layout's
views (record "Hand-off views and power check", section 10), every item of
the six views passed, the largest difference 1.6 ps.

2. Figures
==========

The following table gives the main figures of the run, with release 1.2's.

=================================== ================================ ================================
Figure                              Release 1.3 (run 24)             Release 1.2 (run 22)
=================================== ================================ ================================
Synthesized cells (new RTL)         84,672 (84,566 logic, 22,780     84,823 (84,715 logic, 22,764
                                    registers)                       registers)
Placed cells, fill and taps aside   100,947                          100,829
ECO against release 1.2             118 added, 0 removed, 0 resized, n/a
                                    0 moved, 242 nets rerouted
Die, core                           312.336 x 196.560 um, same core  312.336 x 196.560 um
Setup slack, func SS / TT / FF      +5.3 / +94.2 / +142.4 ps         +5.5 / +96.0 / +142.6 ps
Setup slack, shift SS / TT / FF     +515.0 / +568.6 / +596.7 ps      +515.0 / +568.6 / +596.7 ps
Hold slack, worst                   +7.7 ps (func FF)                +7.9 ps (func FF)
Router markers, DRC deck            0, 0                             0, 0
Static IR drop, VDD / VSS           1.84% / 1.88% (12.9 / 13.2 mV)   1.84% / 1.88% (12.9 / 13.2 mV)
Power in the IR analysis            177.9 mW, 145.0 mW of it macros  177.9 mW, 145.0 mW of it macros
Clock-pin slew at TT                34.0 ps (limit 60)               33.9 ps
Port-register skew, core_clk        22.1 ps SS, 19.8 TT, 22.3 FF     22.2 ps SS, 19.9 TT, 22.3 FF
Port-register skew, cfg_clk         39.3 ps SS, 28.7 TT, 23.2 FF     39.6 ps SS, 29.0 TT, 23.4 FF
                                    (limit 66.7)
Port-register skew, xlat_clk        7.1 ps SS, 6.3 TT, 5.9 FF        7.1 ps SS, 6.3 TT, 5.9 FF
Skew, own check SS (core/cfg/xlat)  51.3 / 56.2 / 10.6 ps            51.3 / 56.0 / 10.6 ps
Skew, own check FF (core/cfg/xlat)  35.2 / 34.0 / 9.8 ps             35.1 / 33.9 / 9.8 ps
Crossing skew, own check SS / FF    54.6 / 53.3 ps                   53.9 / 53.0 ps
Insertion, core / cfg / xlat (SS)   380.0 / 443.8 / 438.2 ps         380.0 / 443.3 / 438.2 ps
Insertion, core / cfg / xlat (FF)   232.8 / 281.4 / 278.5 ps         232.8 / 281.1 / 278.5 ps
New crossing paths, setup SS        +90.1 ps (flow's extraction)     n/a
Lookup through the mask, setup SS   +18.5 ps (flow's extraction)     n/a
Idle to full-load cell power        11.5%                            11.5%
Coverage, lines / branches          99.6% / 98.9%                    99.6% / 98.9%
Mutants caught, all / control       93.3% / 90.0%                    93.3% / 90.0%
First copy, copy rate               9 cycles, 100%                   9 cycles, 100%
=================================== ================================ ================================

The worst setup path at func SS is still div_sync into the quarter-rate
divider, a release 1.2 path that the ECO did not touch; it reads 0.2 ps
less than in release 1.2. The worst hold path is ing_desc[190] into
u_ingress.skid_desc[190] at FF, also a release 1.2 path. The mutant
survivors are the four of release 1.2, with the same reasons (README,
section 3), and the one mutant drawn in the new logic was caught.

3. Release run
==============

``signoff run --release`` on the same build, from the same checkout at
commit d025530 with the record just written, ended in 49 minutes::

  PASS  frozen       5 of 5 items passed
  PASS  clocks       16 of 16 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS lebrija_mcr: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults

The release bars pass: no sign-off item is open, and every recorded figure
lay within 2% of runs/signoff.csv. Release 1.2's release run gave 28
passed on run 22, without the frozen check.
