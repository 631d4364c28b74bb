====================================================
Release 1.6: translation unit mends and a new layout
====================================================

Release 1.6 mends three faults of the translation unit and builds the
layout again from the RTL, which now holds every change of releases 1.3 to
1.5. The clock check measures crossing skew over every register pair, CI
gates the delivered layout's last detailed route in both modes at both
corners, and the block's share of the IR limit is listed as missed. Runs 29
to 32 are trials from synthesis; run 34 is the release layout, built by a
whole ``make signoff`` on a clean checkout of commit 9775f03. Layout runs
were on 8 to 10 threads.

1. Faults and mends
===================

Each fault is mended in rtl/xlat_unit.sv at its cause. The bench holds a
case for each, at QUEUE_DEPTH 4 in a run that sign-off draws and at 14 in
the translation_depth14 run of tb/run.sh, and sign-off plants each fault
again from tests/faults (a patch that takes back one mend).

================================ =========================================== ==================================
Fault                            Mend                                        Case
================================ =========================================== ==================================
A completion for a request not   A tag is outstanding from the edge at which +test=protocol +seed=11,
yet transferred was applied,     its request transfers (16 bits on           early_completion
and its tag reused while         xlat_clk); only a completion taken for an
outstanding                      outstanding tag is live, frees the tag or
                                 reaches a copy
At xlat_rst_n the core side saw  The core side's copies follow the toggles   +test=resets +seed=6,
a completion for three cycles    through the reset, and no event is taken    xlat_then_cfg_reset
that never came, which delayed   after its first core edge while it lasts
the restart's and cfg_rst_n's
INVALIDATE
After xlat_rst_n a held write's  Each source's clear counts as running from  +test=resets +seed=6,
CLEAR was sent over a running    its grant until every slice engine is idle, held_write_over_walk
walk                             and guards the other source
================================ =========================================== ==================================

The cases fail on release 1.5's RTL at both depths, and pass after the
mend. The first lines they print there:

.. code-block:: text

   BENCH FAIL edge 9175 [early_completion]: descriptor 134 (handle 0086, accepted at edge 9150)
     dest 1: translated to page 03abcdef, but it came from the completion at edge 9168, whose
     tag 0 was not outstanding
   BENCH FAIL edge 23708 [xlat_then_cfg_reset phase 0 alone]: ing_ready high at edge 23661
     (X2 + 12), expected low
   %Error: xlat_unit.sv:861: Assertion failed in lebrija_mcr_tb.dut.u_xlat_unit: cfg_rst_n
     invalidation later than two cycles after the reset
   BENCH FAIL edge 47830 [held_write_over_walk 0]: held write of context 2 answered at X2 + 456

The second fault shows at the ports only as ing_ready's edge under
xlat_rst_n alone (X2 + 12 now, X2 + 13 before); under both resets the T + 2
bound rests on the RTL's assertion, since the INVALIDATE of every entry
that xlat_rst_n sends covers the same copies one cycle later. The held
write now answers at X2 + 786, after its own walk. With the first mend,
+test=ready_resets +seed=12 measures ing_ready low from X2 + 12 and the
first acceptance 277 core cycles after xlat_clk edge 1 in all four phases
(X2 + 13 and 278 before), which the specification, section 8.6, now gives.

2. Layout runs
==============

The layout is built from the RTL by the stages of release 1.2 with the
spare islands of release 1.4 added to the repaired route. Four trials
found four faults of the flow, each mended before the next.

=== ============================= ============================================= ===============================
Run Change                        Finding                                       Mend
=== ============================= ============================================= ===============================
29  Flow as release 1.4 left it   A broadcast register became a scan chain end, Partners stay within 40 ps of
                                  so its crossing partners, the xlat_clk        their clock's latest register
                                  response registers, were pulled 35 ps ahead
                                  and routing moved them 21 ps more: xlat_clk
                                  skew 62.6 ps, cfg_clk 61.8 ps at SS
30  Partner floor                 xlat_clk insertion 427.2 ps (band 430 to      xlat_clk aimed at 462 ps in the
                                  470); the routed trees came 9 to 17 ps        placement estimate
                                  earlier than the placement estimate
31  core_clk 388, xlat_clk 462 ps Clock check met; sign-off setup -3.3 ps on    core_clk aimed at 380 ps,
                                  div_sync into the quarter-rate divider, whose crossing reach 46 ps
                                  budget counts from core_clk's mean
32  core_clk 380, reach 46 ps     Slack met; 13 scan enable pins at 326 ps      Slew and load repaired with 5%
                                  against the 320 ps slew limit in sign-off     in hand, scan_en's case
                                                                                analysis lifted
=== ============================= ============================================= ===============================

Every spare route of runs 29 to 32 left two M2 markers between
spare_c11r07_dffr_0's pin and the wire of clknet_leaf_4, which the router
could not mend while clock nets were held fixed. The clock nets named in
the markers are now routed once more with the rest: on run 32's islands one
pass left none.

3. Clock check over every pair
==============================

The clock check kept one path per end register in each direction and added
the whole fan-in only for core_clk registers read by cfg_clk registers. It
now takes, for every register of the capturing clock that a path from the
launching clock reaches, every register of that clock in its structural
fan-in, in all four directions, and checks the list against the timed
paths. Scan inputs and clock gate enables are noted, not held to the limit.
The following table gives both checks on release 1.5's layout (run 28,
rebuilt) and the new one on run 34, in ps.

========= ========= ===================== ======================= =======================
Corner    Direction Old check, run 28     New check, run 28       New check, run 34
========= ========= ===================== ======================= =======================
SS        core>cfg  (in the whole figure) 51.5, 271 pairs         53.0, 271 pairs
SS        cfg>core                        54.6, 5,905 pairs       58.0, 5,909 pairs
SS        core>xlat                       52.2, 125 pairs         53.9, 125 pairs
SS        xlat>core                       51.6, 1,680 pairs       54.0, 1,922 pairs
SS        all       54.6, 1,337 pairs     54.6, 7,981 pairs       58.0, 8,227 pairs
FF        core>cfg                        45.4                    50.8
FF        cfg>core                        53.4                    53.5
FF        core>xlat                       44.3                    46.9
FF        xlat>core                       47.2                    48.1
FF        all       53.4, 1,342 pairs     53.4, 7,981 pairs       53.5, 8,227 pairs
========= ========= ===================== ======================= =======================

On release 1.5's layout no pair is over 60 ps, and the worst pair is the one
the old check found. The new check took 592 s for both corners there (old:
496 s). ``make check-clocks-bad`` gives it two bad inputs, xlat_clk's source
latency set to 100 ps and the leaf buffer above a crossing register
disabled; it fails both (the first with 203.8 and 205.2 ps in the xlat
directions, the second as unable to measure), where the old check passed
the second with 54.6 ps over 1,331 pairs. Clock gate enables driven by
another clock read up to 143.4 ps (cfg>core) and 167.3 ps (xlat>core) at SS
on release 1.5's layout, gate clock pin against launching register; the
timer checks their gating at the gate's own arrival. The one xlat_clk to
cfg_clk path, invalidation_active into read_data[2], read 14.9 ps (SS) and
11.2 ps (FF) there and is not in the check.

4. IR drop and the block's share
================================

Run 34's sign-off reads 1.84% and 1.89% on VDD and VSS against the 2% limit, and so
misses the 1.6% that the integration notes, section 4.2, give the block.
On run 34 the worst points are the centre header macro's own pins, and the
cells beside it read 1.83% (VDD) and 1.52% (VSS). Release 1.5 read 1.84%
and 1.88%. On release 1.5's layout the worst points
were the header macros' own pins at the centre, 1.84% (VDD) and 1.88% (VSS),
with the cells beside them at 1.72% and 1.38%; on VDD the general drop at
the centre is over the share already. The M8 and M9 straps are 2 um wide
every 6.25 um, the widest that M8 allows, so a larger cut needs another
grid, and each trial of one needs sign-off's workload power (30 minutes)
and drop analysis (40 minutes). None was tried in this release. The miss is
listed in signoff/pending under ir_share.

5. CI on the delivered layout
=============================

CI timed the spare route's flow reading (func setup at SS, func hold at FF)
and did not gate the metal stage that built release 1.5's layout. It now
gates the last detailed route of the layout that is handed over, the stage
that the finish stage takes, in four sessions (func and shift at SS and FF)
on the stage's own extraction, and fails on any negative slack or router
marker that signoff/pending does not list, and on a missing or cut report.
On release 1.5's spare route the gate read func SS +4.6 / +29.6 ps (setup
/ hold), FF +143.1 / +9.3, shift SS +508.5 / +29.6, FF +594.2 / +9.4; sign-off on
the same wires read +3.0 / +29.3 and +141.7 / +7.0 in func. On the metal
stage of release 1.5 the gate also passed (SS +4.6, FF hold +9.4, 0
markers). ``make ci-timing-bad`` feeds it an added marker, a negative hold
and a cut report, and each fails for its own reason. A fresh extraction in
openroad read the div_sync path about 9 ps easier than sign-off, so the gate
reads the route's own parasitics instead.

6. Release run
==============

Run 34 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 9775f03, whose RTL and flow the later commits leave as they are. It
rebuilt the layout from synthesis and ran sign-off beside the project's
checks. The function checks ran again on commit dfad7d6's bench in a
checkout of their own (``signoff run --only
lock,design,bench,coverage,mutants,faults``), since that commit came after
the layout's RTL; the bench, coverage, mutant and fault figures below are
theirs.

Sign-off gave ``SIGNOFF PASS lebrija_mcr: 29 passed``; frozen, antenna (the kit has no
antenna rules), rebuilt, levels and record were not applicable, and
--record wrote 24 figures to runs/signoff.csv. runs/signoff_run34.txt
holds the run's result lines. Every project check in the run passed: the floorplan check, the IR
estimate (0.59%), the clock check at both corners, the SLVT share, the
idle ratio, the scan check (16 chains of 1,425 to 1,426 flops), the spare
check, every bench run of tb/run.sh, the four-state check and the cell
models. The run took 138 minutes from synthesis, 66 of them beside CI.
The function checks on commit dfad7d6 gave ``SIGNOFF PARTIAL`` with lock, design, bench
(16 of 16), coverage, mutants and faults (3 of 3) passed.

The following table gives the figures of run 34 beside release 1.5's (run
28), in ps unless stated.

=============================== ======================= =======================
Figure                          Run 28 (release 1.5)    Run 34 (release 1.6)
=============================== ======================= =======================
Setup, func SS                  +3.0 (div_sync)         +8.4 (div_sync)
Setup, func FF / TT             +141.7 / +95.2          +138.3 / +94.6
Setup, shift SS                 +515                    +538.2
Hold, worst (FF)                +7.9                    +10.5
Hold, SS                        +29.3                   +27.8
core_clk insertion, skew SS     380.0, 51.3             371.5, 50.0
cfg_clk insertion, skew SS      443.9, 56.2             441.7, 34.5
xlat_clk insertion, skew SS     438.3, 10.6             438.3, 35.5
Skew FF (core, cfg, xlat)       35.2, 34.0, 9.8         34.2, 20.5, 21.4
Crossing skew SS, FF            54.6, 53.4              58.0, 53.5
Crossing pairs                  7,981 (new check)       8,227
IR drop VDD, VSS                1.84%, 1.88%            1.84%, 1.89%
Idle to full-load ratio         11.5%                   12.1%
SLVT share                      14.9%                   14.6%
Spare cells, islands            1,062, 59 (8 in use)    1,062, 59 (none in use)
Scan chains                     16, 1,422 to 1,423      16, 1,425 to 1,426
Coverage, lines / branches      99.6% / 98.9%           99.6% / 99.0%
Mutants, all / control          93.3% / 90.0%           90.0% / 90.0%
Planted faults caught           n/a                     3 of 3
=============================== ======================= =======================

The mutant survivors are the four of release 1.5's draw and one new: the
stale bit kept on a live completion. A stale bit counts only while its tag
is busy, which the same completion clears, and allocation clears the stale
bit, so by the RTL's reasoning no input tells that mutant from the design;
no test was added for it. Neither ``signoff run --release`` nor the view
check was run on release 1.6.

CI (``make -k ci`` by .ci/run on a clean checkout of commit fcf271a, with an
empty HOME) passed in 66 minutes, at lower priority beside run 34: the
function checks (lock, design, bench, coverage, mutants), the six
hand-drawn mutants of the overflow logic (6 of 6 caught), every bench run
including translation_depth14, the layout through the spare route with the
early sign-off, the gates (func SS +10.3 / +27.9 ps, FF +136.9 / +10.5,
shift SS +533.7 / +27.9, FF +606.3 / +10.5, 0 markers) and their bad
inputs, the spare and scan checks with theirs, and the equivalence of the
route's netlist with the RTL (32.6 s).

7. Bench case of the replacement bit
====================================

A one-line fault of rtl/dest_slice.sv that drops the registered replacing
fill, so that a slice's replacement bit never flips, passed every test in
CI on commit aea6282. No case filled a third page into a set and
then asked which pages hit, and the bit shows at the ports only in that
way: a copy whose page is held sends no translation request.

Commit 3a2f72d adds the case replacement_bit to +test=caches. Destinations
0, 6, 9 and 15 each fill two sets of their own, one page a round, and the
case counts requests. Two fills of new pages leave a set full from any
start, so every later new page replaces a valid entry, and two replacing
fills in a row in one slice take different ways whatever the bit held
before. The expected counts follow in the following table.

==================================================== ===================== ========
Check, in each of the four destinations              Requests expected     Mutant
==================================================== ===================== ========
Pages of two replacing fills in a row                0                     fails
The set's two older pages after them                 2                     fails
Last of three replacing fills (S, T, S)              0                     passes
First page of that set after them                    1                     passes
Replacing fills of S around a fill of T's invalid    0                     fails
way (made by a page invalidation)
==================================================== ===================== ========

The third and fourth checks catch a bit kept for each set, and the fifth a
bit that flips on every fill; both were tried as throwaway mutants and
failed the run, and neither is kept. With the committed fault the run
stops at its first check: "BENCH FAIL edge 30485 [replacement_bit]:
destination 0 set a0, pages of two replacing fills in a row: 1 translation
requests, expected 0". The run grows from about 30,130 to 31,420 core
edges. Commit d381242 adds the fault to tests/mutants, and ``make
hand-mutants`` runs +test=caches +seed=10 beside +test=axi +seed=4.

The RTL and layout are release 1.6's. On the bench of commit 3a2f72d
every run of tb/run.sh passed (17 runs), ``make hand-mutants`` caught 7 of
7, and sign-off's function checks (lock, design, bench, coverage, mutants,
faults) gave SIGNOFF PARTIAL with 6 passed: bench 16 of 16, coverage 99.6%
of lines and 99.0% of branches, mutants 90.0% / 90.0% with the same five
survivors, faults 3 of 3. CI (``make -k ci`` by .ci/run on a clean
checkout of commit d381242, with an empty HOME) passed in 38 minutes, the
machine otherwise idle: the hand-drawn mutants 7 of 7, every bench run, and
the layout built again from synthesis with the same gate figures as in
section 6 (func SS +10.3 / +27.9 ps, FF +136.9 / +10.5, 0 markers).

Reading the RTL for the case showed that a fill whose write cycle is the
cycle at which a clear takes over from it still writes its way but leaves
the bit, and the specification, section 3.1, now says so. No run reaches
that timing, and none checks which way a fill takes in a set with both
ways invalid.
