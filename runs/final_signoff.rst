==================
Final sign-off run
==================

The release layout was built and judged by one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 3770645, with 8
threads for the flow and for sign-off. The make call went through
synthesis, every layout stage to GDS and the views, the whole ``signoff
run`` with ``--record``, and the project's checks, in 67 minutes. The layout
is run 18's (the flow read the same figures at every stage as that run,
record "Closure runs 12 to 18"). The verdict lines and the checks' summaries
are in runs/final_signoff.txt, made from the make log by
scripts/signoff_excerpt.sh, and the recorded figures in runs/signoff.csv.

1. Verdict
==========

::

  SIGNOFF PASS lebrija_mcr: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

Every sign-off check passed. In this checkout the lock check had nothing to
compare with; ``signoff lock`` in the working repository gave ``LOCK PASS``
(no locked file missing or changed). The project's checks passed but the
clock check's core_clk skew at the slow corner, which stands in
signoff/pending with its four attempts:

::

  core_clk skew slow       FAIL 67.5 ps, limit 60
  crossing skew slow       pass 45.9 ps over 1526 crossing paths, limit 60
  check_clocks: fast corner met
  Idle to full-load ratio: 11.9% (limit 15%)
  SLVT share: 15.1% (limit 32%)
  check_floorplan: PASS
  ir_estimate_pct   0.59 (limit 1.60) pass
  scan-check: PASS
  0 failing runs          (benches: twelve runs, queue depth, clock gates)
  PASS  xcheck rtl, PASS  xcheck netlist

The make call itself ends with an error, since it fails on any failing
project check.

2. Figures
==========

The following table gives the main figures of the run.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Synthesized cells                   84,715 (22,764 registers)
Placed cells, fill and taps aside   100,911
Die, core                           312.336 x 196.560 um, 310.176 x 194.400 um
Setup slack, func SS / TT / FF      +7.3 / +90.3 / +133.4 ps
Setup slack, shift SS / TT / FF     +492.2 / +554.0 / +587.5 ps
Hold slack, worst (func and shift)  +8.9 ps (FF), +14.9 (TT), +25.6 (SS)
Router markers, DRC deck            0, 0
Static IR drop, VDD / VSS           1.84% / 1.88% (12.9 / 13.2 mV)
Power in the IR analysis            178.4 mW, 145.0 mW of it macros
Clock-pin slew at TT                37.6 ps (limit 60)
Port-register skew, core_clk        24.4 ps SS, 18.1 ps TT, 15.1 ps FF (33.3)
Port-register skew, cfg_clk         30.7 ps SS, 22.9 ps TT, 19.2 ps FF (66.7)
Port-register skew, xlat_clk        8.7 ps SS, 7.0 ps TT, 5.8 ps FF (133.3)
Insertion, core / cfg / xlat (SS)   381.3 / 455.4 / 438.2 ps (own check)
Idle and full-load cell power       4.037 and 34.014 mW, 11.9%
Coverage, lines / branches          99.6% / 98.9%
Mutants caught, all / control       93.3% / 90.0%
First copy, copy rate               9 cycles, 100%
=================================== ==========================================

The worst setup path at func SS runs from ing_desc[19] into
u_ingress.skid_desc[19], the ingress input class that run 17 missed by
5.1 ps. The routed ECO stage took spare hold cells off this class (140 in
all); this path still carries five HB1 cells (176 ps at SS) and meets by
7.3 ps::

  0.2700    0.6824 ^ input external delay
  0.0030    0.6855 ^ ing_desc[19] (in)
  0.0473    0.7328 ^ rebuffer10184/Y (BUFx4_ASAP7_75t_R)
  0.0440    0.7767 ^ hold18580/Y (HB1xp67_ASAP7_75t_R)
  0.0456    0.8223 ^ rebuffer14232/Y (BUFx2_ASAP7_75t_L)
  0.0474    0.8698 ^ hold19546/Y (HB1xp67_ASAP7_75t_R)
  0.0286    0.8983 ^ hold19782/Y (HB1xp67_ASAP7_75t_R)
  0.0273    0.9256 ^ hold21188/Y (HB1xp67_ASAP7_75t_R)
  0.0290    0.9546 ^ hold20657/Y (HB1xp67_ASAP7_75t_R)
  0.0000    0.9546 ^ u_ingress.skid_desc[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            0.0073   slack (MET)

3. Release run
==============

``signoff run --release`` on the same build, from the same checkout with
the record just written, ended::

  PASS  clocks       16 of 16 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS lebrija_mcr: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

The release bars pass: nothing is open, and every recorded figure lay
within 2% of runs/signoff.csv.
