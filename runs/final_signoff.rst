==================
Final sign-off run
==================

Release 1.5 was built and judged by one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 34fe7a0, with 8
threads for the flow and 7 jobs for sign-off, at a lowered priority while
CI finished beside it. The make call rebuilt release 1.2 from commit 6711339
(``make base``), took release 1.3's stages and release 1.4's islands to
release 1.4's final database, whose DEF was byte for byte run 26's, ran the
metal stage, wrote the GDS and the views from its result, ran the whole
``signoff run`` of signoff/lebrija_mcr_metal.toml with ``--record`` and
then the project's checks and the metal netlist's equivalence with the
patched RTL, in 115 minutes. The layout is run 28's, the same DEF as the
last trial of run 27 (record "Metal-only change: FAULT_INFO overflow
(1.5)"). The verdict lines and the checks' summaries are in
runs/final_signoff.txt, made from the make log by scripts/signoff_excerpt.sh,
and the recorded figures in runs/signoff.csv under lebrija_mcr_metal.
Release 1.4 (run 26) is given beside it.

1. Verdict
==========

::

  SIGNOFF PASS lebrija_mcr_metal: 28 passed; not applicable: lock, antenna,
  rebuilt, levels, faults, record

Every sign-off check passed, the frozen check among them, now against
release 1.4's final DEF with base_layers kept. In this checkout the lock
check had nothing to compare with; ``signoff lock`` in the working
repository gave ``LOCK PASS``. Every project check in the make call
passed::

  check_floorplan: PASS
  ir_estimate_pct   0.59 (limit 1.60) pass
  core_clk skew slow       pass 51.3 ps, limit 60
  cfg_clk skew slow        pass 56.2 ps, limit 60
  crossing skew slow       pass 54.6 ps over 1337 crossing pairs, limit 60
  crossing skew fast       pass 53.4 ps over 1342 crossing pairs, limit 60
  check_clocks: PASS
  SLVT share: 14.9% (limit 32%)
  Idle to full-load ratio: 11.5% (limit 15%)
  SCAN flops 22898, functional 22781, on chains 22781, unchained 0
  SCAN muxes 1, in chains 1 (spare_c10r04_ao32_0/A2 to spare_c10r04_dff_0, chain 12)
  scan-check: PASS
  PASS    in-use     8 spares in use, each with the listed master and a pin off the tie nets
  spare check: PASS
  0 failing runs          (benches of the patched sources: fourteen runs, queue depth, clock gates)
  PASS  xcheck rtl, PASS  xcheck netlist
  equiv: passed           (make equiv-metal, metal netlist against the patched RTL)

The view check is not part of ``make signoff``. Run on the metal layout's
views (views_metal/), every item of the six views passed, the largest
difference 1.6 ps (axi_awaddr[2] hold at SS), as in release 1.4.

2. Figures
==========

The following table gives the main figures of the run, with release 1.4's.

=================================== ================================ ================================
Figure                              Release 1.5 (run 28)             Release 1.4 (run 26)
=================================== ================================ ================================
Synthesized cells (files.synth)     84,965 of the patched RTL        84,672 of release 1.3's RTL
                                    (84,844 logic, 22,781 registers) (84,566 logic, 22,780 registers)
Placed cells, fill and taps aside   102,304, 8 spares in use         102,304 (1,062 spares, 295 ties)
Change against the release before   base layers unchanged; 0 added,  1,357 added, 0 removed, 0
                                    removed, resized or moved; 19    resized, 0 moved, 325 nets
                                    nets rerouted, +95.8 um of wire  rerouted
Setup slack, func SS / TT / FF      +3.0 / +95.4 / +142.7 ps         +3.0 / +95.2 / +141.7 ps
Setup slack, shift SS / TT / FF     +515.0 / +568.6 / +596.7 ps      +515.0 / +568.6 / +596.7 ps
Hold slack, worst                   +7.9 ps (func FF)                +7.0 ps (func FF)
Router markers, DRC deck            0, 0                             0, 0
Static IR drop, worst rail          1.88% (13.2 mV)                  1.88% (13.2 mV)
Power in the IR analysis            177.9 mW                         177.9 mW
Skew, own check SS (core/cfg/xlat)  51.3 / 56.2 / 10.6 ps            51.3 / 56.2 / 10.6 ps
Skew, own check FF (core/cfg/xlat)  35.2 / 34.0 / 9.8 ps             35.1 / 34.0 / 9.8 ps
Crossing skew, own check SS / FF    54.6 / 53.4 ps                   54.6 / 53.4 ps
Insertion, core / cfg / xlat (SS)   380.0 / 443.9 / 438.3 ps         380.0 / 443.9 / 438.3 ps
Insertion, core / cfg / xlat (FF)   232.8 / 281.5 / 278.5 ps         232.8 / 281.5 / 278.5 ps
Scan chains                         16, 22,781 flops, chain 12 1,423 16, 22,780 flops
SLVT share of cells                 14.9%                            14.9% (15,279 of 102,304)
Idle to full-load cell power        11.5%                            11.5%
Coverage, lines / branches          99.6% / 98.9%                    99.6% / 98.9%
Mutants caught, all / control       93.3% / 90.0%                    93.3% / 90.0%
Mutants of the new logic            6 of 6 (make eco-mutants)        none
First copy, copy rate               9 cycles, 100%                   9 cycles, 100%
=================================== ================================ ================================

The worst setup path at func SS is still div_sync into the quarter-rate
divider, and the worst hold path at FF a port path into the skid register,
both release 1.2 port paths; hold gained 0.9 ps through the port budgets'
reference register. The mutant survivors are the four of release 1.2, with
the same reasons (README, section 3).

3. Release run
==============

``signoff run --release`` on the same build, from the same checkout with
the record just written, ended in 70 minutes, the first 37 of them beside
the make call's own checks::

  PASS  frozen       4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  record       26 of 26 items passed
  SIGNOFF PASS lebrija_mcr_metal: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults

The release bars pass: no sign-off item is open, and every recorded figure
lay within 2% of runs/signoff.csv. Release 1.4's release run also gave 29
passed, on run 26.
