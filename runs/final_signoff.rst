==================
Final sign-off run
==================

The release layout was built and judged by one ``make signoff`` on a clean
checkout of commit be8e6ba, with 8 threads for the flow and for sign-off.
The make call went through synthesis, every layout stage to GDS and the
views (51 minutes in all with the checks), then the whole ``signoff run``
with ``--record`` and the project's checks. A first call with
``--release --record`` had built the layout and the views, and stopped at
sign-off, which takes the record and the release bars in separate runs. The
second call rebuilt nothing, since every stage's inputs were unchanged, and
ran sign-off and every check. The layout is the same as run 16's (the flow
read the same figures at every stage). The verdict lines and the checks'
summaries are in runs/final_signoff.txt, and the recorded figures in
runs/signoff.csv.

1. Verdict
==========

::

  SIGNOFF OPEN lebrija_mcr (not signed off): 27 passed; open: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.039622 ns (at most 0.033334),
        u_ingress.skid_valid$_DFF_P_/CLK at 0.4157, mean 0.3761; 5 of 647
        port registers over

Every other check passed, slack, IR, DRC and LVS among them. The project's
checks passed but the clock check's core_clk skew at the slow corner:

::

  core_clk skew slow       FAIL 72.0 ps, limit 60
  crossing skew slow       pass 51.3 ps over 1526 crossing paths, limit 60
  check_clocks: fast corner met
  Idle to full-load ratio: 11.9% (limit 15%)
  SLVT share: 14.5% (limit 32%)
  check_floorplan: PASS
  ir_estimate_pct   0.59 (limit 1.60) pass
  scan-check: PASS
  0 failing runs          (benches: twelve runs, queue depth, clock gates)
  PASS  xcheck rtl, PASS  xcheck netlist

2. Figures
==========

The following table gives the main figures of the run.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Synthesized cells                   84,715 (22,764 registers)
Placed cells, fill and taps aside   101,204
Die, core                           312.336 x 196.560 um, 310.176 x 194.400 um
Setup slack, func SS / TT / FF      +4.7 / +89.4 / +134.9 ps
Setup slack, shift SS / TT / FF     +499.6 / +558.6 / +590.4 ps
Hold slack, worst (func and shift)  +9.9 ps (FF), +14.9 (TT), +27.1 (SS)
Router markers, DRC deck            0, 0
Static IR drop, VDD / VSS           1.84% / 1.88% (12.9 / 13.2 mV)
Power in the IR analysis            178.4 mW, 145.0 mW of it macros
Clock-pin slew at TT                35.1 ps (limit 60)
Port-register skew, core_clk        39.6 ps SS, 28.7 ps TT, 23.2 ps FF
Insertion, core / cfg / xlat (SS)   374.9 / 456.0 / 435.5 ps (own check)
Idle and full-load cell power       4.030 and 34.001 mW, 11.9%
Coverage, lines / branches          99.6% / 98.9%
Mutants caught, all / control       93.3% / 90.0%
First copy, copy rate               9 cycles, 100%
=================================== ==========================================

The worst setup path at func SS runs from copy_ready into
u_egress.copy_desc[35], the path class that run 11 missed by 109.4 ps through
137 ps of hold delay cells. It now carries one buffer from hold repair
(BUFx2, 55.7 ps) and meets by 4.7 ps::

  0.3300    0.7364 ^ input external delay
  0.0058    0.7422 ^ copy_ready (in)
  0.0201    0.7622 ^ input12698/Y (BUFx6f_ASAP7_75t_SL)
  0.0325    0.7948 ^ remap15262/Y (OA21x2_ASAP7_75t_SL)
  0.0116    0.8063 v rebuffer15113/Y (INVx6_ASAP7_75t_SL)
  0.0201    0.8264 ^ rebuffer15120/Y (INVx8_ASAP7_75t_SL)
  0.0263    0.8527 ^ rebuffer15103/Y (BUFx6f_ASAP7_75t_SL)
  0.0214    0.8741 ^ rebuffer15148/Y (BUFx6f_ASAP7_75t_SL)
  0.0557    0.9298 ^ hold21635/Y (BUFx2_ASAP7_75t_R)
  0.0469    0.9767 ^ _140454_/Y (AO332x1_ASAP7_75t_L)
  0.0000    0.9767 ^ u_egress.copy_desc[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
            0.0047   slack (MET)

3. Release run
==============

``signoff run --release`` on the same build, from the same checkout with
the record just written, ended::

  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.039622 ns (at most 0.033334)
  PASS  record       26 of 26 items passed
  SIGNOFF FAIL lebrija_mcr (not signed off): 28 passed; failed: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail the open item, as they must. Every other check
passed, and every recorded figure lay within 2% of runs/signoff.csv.
