==================
Final sign-off run
==================

Release 1.2 was built and judged by one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 6711339, with 8
threads for the flow and for sign-off. The make call went through
synthesis, every layout stage to GDS and the views, the whole ``signoff
run`` with ``--record``, and the project's checks, in 71 minutes. The layout
is run 22's (the flow read the same figures at every stage as that run,
record "Clock plan: core_clk skew and the crossings"). The verdict lines and
the checks' summaries are in runs/final_signoff.txt, made from the make log
by scripts/signoff_excerpt.sh, and the recorded figures in runs/signoff.csv.
Release 1.1 (commit 3770645, run 18) is given beside it.

1. Verdict
==========

::

  SIGNOFF PASS lebrija_mcr: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

Every sign-off check passed, and the make call ended without error: every
project check in it passed, the clock check at both corners included. In
this checkout the lock check had nothing to compare with; ``signoff lock``
in the working repository gave ``LOCK PASS`` (0 of 1 locked files missing or
changed).

::

  core_clk skew slow       pass 51.3 ps, limit 60
  crossing skew slow       pass 53.9 ps over 1518 crossing paths, limit 60
  check_clocks: fast corner met
  Idle to full-load ratio: 11.5% (limit 15%)
  SLVT share: 14.9% (limit 32%)
  check_floorplan: PASS
  ir_estimate_pct   0.59 (limit 1.60) pass
  scan-check: PASS
  0 failing runs          (benches: thirteen runs, queue depth, clock gates)
  PASS  xcheck rtl, PASS  xcheck netlist

The view check is not part of ``make signoff``. Run on the same layout's
views (record "Hand-off views and power check", section 8), it agrees on
ing_ready within 1.1 ps and fails on axi_awaddr[2]'s hold requirement, which
the views give 17.2 ps (slow) and 12.4 ps (typical) too large. That item
stands in signoff/pending.

2. Figures
==========

The following table gives the main figures of the run, with release 1.1's.

=================================== ================================ ================================
Figure                              Release 1.2 (run 22)             Release 1.1 (run 18)
=================================== ================================ ================================
Synthesized cells                   84,823 (84,715 logic, 22,764     84,715 (22,764 registers)
                                    registers)
Placed cells, fill and taps aside   100,829                          100,911
Die, core                           312.336 x 196.560 um, same core  312.336 x 196.560 um
Setup slack, func SS / TT / FF      +5.5 / +96.0 / +142.6 ps         +7.3 / +90.3 / +133.4 ps
Setup slack, shift SS / TT / FF     +515.0 / +568.6 / +596.7 ps      +492.2 / +554.0 / +587.5 ps
Hold slack, worst                   +7.9 ps (func FF)                +8.9 ps (FF)
Router markers, DRC deck            0, 0                             0, 0
Static IR drop, VDD / VSS           1.84% / 1.88% (12.9 / 13.2 mV)   1.84% / 1.88%
Power in the IR analysis            177.9 mW, 145.0 mW of it macros  178.4 mW, 145.0 mW
Clock-pin slew at TT                33.9 ps (limit 60)               37.6 ps
Port-register skew, core_clk        22.2 ps SS, 19.9 TT, 22.3 FF     24.4 / 18.1 / 15.1 ps
Port-register skew, cfg_clk         39.6 ps SS, 29.0 TT, 23.4 FF     30.7 / 22.9 / 19.2 ps
                                    (limit 66.7)
Port-register skew, xlat_clk        7.1 ps SS, 6.3 TT, 5.9 FF        8.7 / 7.0 / 5.8 ps
core_clk skew, own check SS / FF    51.3 / 35.1 ps                   67.5 / 40.1 ps
Crossing skew, own check SS / FF    53.9 / 53.0 ps                   45.9 / 50.1 ps
Insertion, core / cfg / xlat (SS)   380.0 / 443.3 / 438.2 ps         381.3 / 455.4 / 438.2 ps
Idle to full-load cell power        11.5%                            11.9%
Coverage, lines / branches          99.6% / 98.9%                    99.6% / 98.9%
Mutants caught, all / control       93.3% / 90.0%                    93.3% / 90.0%
First copy, copy rate               9 cycles, 100%                   9 cycles, 100%
=================================== ================================ ================================

The worst setup path at func SS runs from div_sync into the quarter-rate
divider's second flop and carries no hold cell. div_sync's budget counts
300 ps outside the block from core_clk's mean arrival, and the divider
flops take the root's edge, so the path has about 100 ps inside::

  0.3000    0.7086 v input external delay
  0.0048    0.7134 v div_sync (in)
  0.0211    0.7345 v input11987/Y (BUFx6f_ASAP7_75t_SL)
  0.0342    0.7687 v _106532_/Y (OR2x6_ASAP7_75t_SL)
  0.0172    0.7859 ^ rebuffer14014/Y (INVx8_ASAP7_75t_SL)
  0.0161    0.8019 v rebuffer14015/Y (INVx8_ASAP7_75t_SL)
  0.0070    0.8090 v u_clock_reset.xlat_divider[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
            0.0055   slack (MET)

In release 1.1 it was ing_desc[19] into u_ingress.skid_desc[19], +7.3 ps
with five HB1 cells carrying 176 ps. No ing_desc path is among the 19 worst
setup paths of the report now (the best listed is +72.7 ps). The mutant
survivors are the four of release 1.1, with the same reasons (README,
section 3), so the changed RTL brought no new survivor.

3. Release run
==============

``signoff run --release`` on the same build, from the same checkout with
the record just written, ended::

  PASS  clocks       16 of 16 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS lebrija_mcr: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

The release bars pass: no sign-off item is open, and every recorded figure
lay within 2% of runs/signoff.csv. Release 1.1's release run gave the same
verdict on run 18.
