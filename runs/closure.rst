=====================
Closure runs 12 to 18
=====================

These runs burn down what run 11 (commit 5ebf3ed, record "Second full pass
and whole sign-off") left open: setup at func SS, the clock checks, the
static IR drop and the project's own clock skew check. Each run took its
commit through every stage to GDS on 8 threads, and was then judged by
sign-off runs of single checks (``--only slack,electrical``, ``--only ir``,
and for runs 12 and 17 ``--only clocks``) and by the project's clock check on
the routed layout. None of runs 12 to 17 had a whole sign-off run; run 18's
layout is the one that a whole ``make signoff`` built and judged (record
"Final sign-off run").

1. Run 12, commit 71386d0
=========================

1.1 Changes
-----------

Three RTL changes, each for a finding of run 11: each cache macro clocked
through a gate of its own enabled by its access (IR drop), the copy port
register behind a leaf clock gate whose enable is the load decision (setup),
and the per-destination credit counters removed (they never limited). The
clock tree step leaves a gated macro on its gate, the crossing and port delay
buffers drive at most three clock pins as BUFx4, and port registers on
crossing paths stay within 14 ps of core_clk's mean. The outline is now set
to the frozen core instead of being derived from the netlist.

1.2 Results
-----------

Synthesis gave 84,656 cells. Routing ended with no router markers.

::

  OPEN  slack        34 of 36 items passed
        fail setup/func/SS: -0.14431 ns (at least 0), copy_ready to
        u_egress.body_write_pointer[0]$_DFFE_PP_/D; 25 of 48581 endpoints miss,
        by 1.185 ns in all
        fail output_setup/func/SS: -0.006562 ns (at least 0),
        u_clock_reset.u_core_reset_sync.stage2$_DFF_P_/QN to copy_valid
  PASS  electrical   13 of 13 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.3063 % (at most 2), 16.1 mV at
        u_header_store.u_header_ram.g_macro[1].u_macro (172.65, 98.4)
        fail drop/VSS: 2.1603 % (at most 2), 15.1 mV at
        u_header_store.u_header_ram.g_macro[1].u_macro (172.65, 98.016)

1.3 Diagnosis
-------------

The worst setup path ran from copy_ready through 169 ps of hold buffers
(HB2xp67 72.6 ps, HB3xp67 96.4 ps at SS) into the FIFO control registers.
The copy port register's new gate also missed its enable check by 111.7 ps:
the check is 51 ps, and the gate stands at the top of the egress branch, so
its edge comes about 150 ps before the registers behind it. The gate was
taken out again (commit 1b6f743).

Sign-off's fast corner read 51.1 to 62.4 ps of hold slack on the paths
through those buffers, and 48.8 ps on run 11's paths through its 103 ps
HB4xp67, so sign-off needed none of them. The layout tool read the same
final layout at -241.1 ps of setup and 6.1 ps of hold on the same paths.
Its default timing aim adds coupling, a 4% share on late data and port
delays that grow with a missed clock, for a sign-off timer that models
crosstalk. This project's sign-off times by the Liberty tables on one
extraction. With the table-only aim (``-placed``), the tool read -131.2 ps
and 41.7 ps on run 12's final layout, within 13 ps of sign-off. The hold
buffers on copy_ready's fan-out therefore came from the fast corner's hold
check of func mode as the layout tool overstated it, and repair paid for
them at the slow corner. The same gap explains why the flow's final WNS read
-219.3 ps in run 11 against sign-off's -109.4 ps.

Gating the cache macros took the IR analysis' total power from 301 to 179 mW
and the mean drop from 3.2 to 2.2 mV, but the worst point moved by only
0.4 mV. The cells beside the centre header macro read 12.5 mV, the macro's
own pins 16.1 mV. The macro takes its current from 45 M4 bars, 96 nm by
8.3 um, which the core's M5 straps at a 5.4 um pitch crossed once or twice,
so the rest of the drop builds along the bars. The header macros' write
clock could not be gated as the cache macros' were: the write enable met the
macro's own pin by 21.7 ps only, and a gate's enable check comes some 50 ps
earlier.

The project's clock check read core_clk skew 70.2 ps at SS (was 84.9) and
crossing skew 47.9 ps (was 64.3, now passing), after the delay buffers were
split.

2. Run 13, commit 0c2137d
=========================

2.1 Changes
-----------

The layout tool's timing aim is ``-placed`` (tools/ hooks), the copy port
register is back on its data select, and the header macros have a grid of
their own with five M5 straps per rail across each macro, joined to the
core's M6 straps, and no halo.

2.2 Results
-----------

Synthesis gave 84,750 cells. The flow's own reading came close to
sign-off's: placement -17.3 ps, final -66.8 ps, hold +8.9 ps, with no router
markers.

::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.072021 ns (at least 0), div_sync to
        u_clock_reset.xlat_divider[1]$_DFF_P_/D; 3 of 48580 endpoints miss,
        by 0.2085 ns in all

::

  FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row lebrija_mcr:ir:
        remove the row

The static drop passes: 1.84% on VDD (12.9 mV) and 1.88% on VSS (13.1 mV),
still worst at the centre header macro, whose pins now read 12.9 mV against
16.1 mV in run 12. Total power in the analysis was 178 mW.

Every copy_ready path now meets setup at SS. The next path class is div_sync into the three divider
flops. It was there in runs 11 and 12 as well (-81.3 and -53.3 ps in the
sign-off timer's slack table), behind the worse copy_ready paths. The
divider flops take the root's edge, 263 ps before the tree's mean from which
div_sync's 300 ps budget counts, which leaves 63 ps for about 100 ps of path
from the north pin to the root.

The project's clock check read core_clk skew 84.6 ps at SS (lookup3 of
slice 0 at 348.9 ps, a crossing register of the ingress at 433.4 ps),
crossing skew 60.8 ps and xlat_clk insertion 424.9 ps against 450 +- 20 ps.
The fast corner met every item.

3. Run 14, commit 09d59b0
=========================

3.1 Changes
-----------

The divided clocks' pad buffers stand ahead of the divider flops instead of
after the test muxes, so the divider flops take their clock about 70 ps
later and div_sync keeps its inside time. After the tree is built, every
core_clk leaf net whose registers lie more than 15 ps before the mean gets a
copy of its driver ahead of them (32 and then 5 leaf nets, 505 registers).
A first start of this run was stopped in its clock tree stage: behind their
pads, the divider flops were taken for port and crossing registers, and each
delay buffer put ahead of them moved their divided clocks and raised the
floors again (854 delay buffers in four passes). The trims now leave them
out.

3.2 Results
-----------

The flow read +0.8 ps of setup and -16.5 ps of hold at its end, with no
router markers.

::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.002388 ns (at least 0), ing_desc[132] to
        u_ingress.skid_desc[132]$_DFF_P_/D; 8 of 48580 endpoints miss, by
        0.006975 ns in all
        fail hold/func/SS: -0.014064 ns (at least 0),
        u_clock_reset.cfg_divider$_DFF_P_/QN to
        u_clock_reset.xlat_divider[0]$_DFF_P_/SI
        (the same path fails hold in func and shift at SS, TT and FF, by up
        to 16.8 ps)

div_sync now meets setup. Each divided clock had its own pad chain, and the
path from the cfg_clk divider into the xlat_clk divider (the scan path
between them, and the restart logic in the layout tool's reading) lost hold
to xlat_clk's longer chain. The ingress skid register missed by 2.4 ps where
the layout tool read +0.8 ps.

The project's clock check read core_clk skew 72.3 ps at SS, from the core
reset synchronizer at 368.6 ps to a crossing register of the ingress at
440.8 ps, and crossing skew 62.9 ps. Insertion met its targets (core_clk
387.1, cfg_clk 452.1, xlat_clk 434.1 ps), and the fast corner met every item.

4. Run 15, commit 307df01
=========================

4.1 Changes
-----------

All divider flops share one pad chain, grown until the first divided clock
reaches its target, and the other clock takes the rest at its mux. The
routed repair rounds aim at 5 ps of setup slack, for the gap between the
layout tool's extraction and sign-off's.

4.2 Results
-----------

The flow read +3.7 ps of setup and +9.8 ps of hold at its end, with no
router markers.

::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.003906 ns (at least 0), div_sync to
        u_clock_reset.xlat_divider[0]$_DFF_P_/D; 2 of 48580 endpoints miss,
        by 0.004073 ns in all

Hold meets everywhere, in both modes at every corner. The shared chain
stopped 5 ps short of cfg_clk's target, within the slack that the muxes
allow, and div_sync lost the rest. The chain now grows to the target itself.

The project's clock check read core_clk skew 75.3 ps at SS (the core reset
synchronizer's first stage at 363.6 ps, the same ingress crossing register
at 438.9 ps), crossing skew 51.8 ps, and insertion of 381.6, 442.0 and
439.0 ps. The fast corner met every item.

5. Run 16, commit 15ca885
=========================

The divider chain now grows to the first divided clock's target itself
(seven pad buffers, one more than in run 15). The flow read +5.5 ps of setup
and +10.0 ps of hold at its end, with no router markers.

::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row
        lebrija_mcr:slack: remove the row

Setup and hold meet in both modes at every corner. The following table gives
the worst slack of each.

=============== ============ ============
Mode, corner    Setup (ps)   Hold (ps)
=============== ============ ============
func SS         +4.7         +27.1
func TT         +89.4        +14.9
func FF         +134.9       +9.9
shift SS        +499.6       +27.1
shift TT        +558.6       +14.9
shift FF        +590.4       +9.9
=============== ============ ============

The worst setup path at func SS is copy_ready into u_egress.copy_desc[35],
the path class that run 11 missed by 109.4 ps. It now carries one buffer
from hold repair (BUFx2, 55.7 ps) in place of 137 ps of hold delay cells.

6. Run 17, commit 205ae3a
=========================

6.1 Diagnosis
-------------

Run 16's five late port registers (u_ingress.skid_valid, ready_q,
main_valid, clock_enable and event_descriptor, 38.9 to 41.5 ps after
core_clk's mean of 374.9 ps at SS on the layout tool's extraction) sit
behind crossing delay buffers (BUFx4, 30.6 ps). Four of them have one
crossing partner, the cfg_clk reset synchronizer's output
(u_clock_reset.u_cfg_reset_sync.stage2, at 455.0 ps), which also gates
ing_ready; the same query found none for main_valid. The
crossing trim lifted them towards cfg_clk's mean less 48 ps, capped at
core_clk's mean plus 14 ps, but one 28 ps delay buffer took each from about
the mean to the cap and beyond, and routing added about 25 ps more.

Two more findings came out of the same reading. The database escapes the
brackets of a register's name and the timer does not, so indexed port
registers were never held to the port room and indexed crossing registers
were not kept out of the leaf trims. And the search for crossing partners,
at four paths an endpoint, named 86 of the 334 core_clk registers that
launch into the divided clocks on a trial layout (1,024 paths an endpoint
named 331).

A partial sign-off of run 16's layout with -v gave the port bands by clock:
33.3 ps on core_clk, 66.7 ps on cfg_clk and 133.3 ps on xlat_clk, 5% of each
clock's own period.

6.2 Changes
-----------

- A port register is never delayed beyond core_clk's mean plus 14 ps; its
  crossing floor counts from its partners' own arrivals (up to 1,024 paths
  an endpoint).
- The divided-clock registers at the far end of port registers' crossing
  paths (the cfg_clk reset synchronizer's output and
  u_config_regs.control_hold) are taken 35 ps ahead of their clock's mean,
  onto a net higher up their own branch, behind the same gates. The port
  trims leave them there.
- On the routed database, before the repair rounds, each port register
  later than 20 ps after its clock's mean has the first cell of its clock
  path that is not SLVT swapped to SLVT, which changes no wire.
- Register names are compared in the timer's form.

Three trials on the run-16 placement had gone before, and were not judged
by sign-off. Pulling every divided-clock register that launches into 16 or
more core_clk registers, with the partners' arrivals standing for the
divided clocks' means for every core_clk register, put core_clk skew at
87.4 to 102.3 ps and crossing skew at 73.5 to 85.1 ps in the project's
clock check, since a core_clk register that launches into a divided
register then lost its floor, and the port trims delayed the translation
response registers (port registers of xlat_clk) back after they had been
pulled. Only port registers now take their floors from their partners, and
only port registers' partners are pulled.

6.3 Results
-----------

The flow read -23.2 ps after the clock tree, +5.7 ps after the ECO stage and
+3.6 ps of setup and +9.6 ps of hold at its end, with no router markers. The
routed ECO swapped one cell, the ingress main gate (ICGx2, RVT to SLVT), whose
registers had come out 23.2 ps after the mean. A partial sign-off
(``--only clocks,slack,electrical``) gave:

::

  PASS  electrical   13 of 13 items passed, 315 s
  FAIL  slack        35 of 36 items passed, 317 s
        fail setup/func/SS: -0.005113 ns (at least 0), ing_desc[59] to
        u_ingress.skid_desc[59]$_DFF_P_/D; 19 of 48580 endpoints miss, by
        0.04523 ns in all
  FAIL  clocks       16 of 17 items passed, 2037 s
        fail pending/*: nothing fails under the pending row
        lebrija_mcr:clocks: remove the row

Every clock item passed. On the layout tool's extraction the core_clk port
registers lay between -15.3 and +13.0 ps of the mean (run 16: up to
+41.5 ps), and the pulled cfg_clk reset synchronizer 30.4 ps before
cfg_clk's mean, within its 66.7 ps band. The project's clock check read
core_clk skew 67.5 ps at SS (the core reset synchronizer's first stage at
363.8 ps, u_ingress.stage1_bitmap[5] at 431.3 ps), crossing skew 45.9 ps at
SS and 50.1 ps at FF, and insertion 381.2, 455.4 and 438.2 ps.

The setup miss is the ingress input class that run 14 missed by 2.4 ps. The
failing path carries four hold cells (244 ps at SS) and had 75.7 ps of hold
slack left at FF; the ingress main gate's swap to SLVT also took about
10 ps of setup off ing_desc into main_desc.

7. Run 18, commit 119527c
=========================

7.1 Changes
-----------

The routed ECO stage removes, from each endpoint within 25 ps of setup at
SS, the hold cells with a single load that its worst hold slack over every
scene can spare, keeping 15 ps, before the repair rounds. The late port
registers' band goes from 20 to 25 ps, so that the ingress main gate, whose
registers lie at +23.2 ps, keeps its RVT cell and its input paths their
setup. The clock tree and routing stages are run 17's (the flow read the
same figures up to the ECO stage's start).

7.2 Results
-----------

The ECO stage removed 140 hold cells and swapped no clock cell. The flow
read +17.3 ps of setup and +9.7 ps of hold at its end, with no router
markers. The whole ``make signoff`` of record "Final sign-off run" rebuilt
this layout from synthesis on, at commit 3770645 (run 18's flow, with the
clock check's pending row removed), and gave ``SIGNOFF PASS lebrija_mcr: 27
passed``:

::

  PASS  slack        36 of 36 items passed, 450 s
        pass setup/func/SS: 0.007289 ns (at least 0), ing_desc[19] to
        u_ingress.skid_desc[19]$_DFF_P_/D
  PASS  clocks       16 of 16 items passed, 2404 s
        pass port_skew/func/SS/core_clk: 0.024429 ns (at most 0.033334),
        u_ingress.main_group_high[0]$_DFF_P_/CLK at 0.4068, mean 0.3824; 0
        of 647 port registers over
        pass port_skew/func/SS/cfg_clk: 0.030698 ns (at most 0.066668),
        u_clock_reset.u_cfg_reset_sync.stage2$_DFF_P_/CLK at 0.4233, mean
        0.454; 0 of 89 port registers over

Setup meets by 7.3 ps at func SS and hold by 8.9 ps at FF. The project's
clock check read core_clk skew 67.5 ps at SS, crossing skew 45.9 ps at SS
and 50.1 ps at FF, and insertion 381.3, 455.4 and 438.2 ps, as in run 17.

8. Summary of classes
=====================

The following table gives each class of run 11's open items before and
after these runs. The figures after are those of the whole sign-off run of
run 18's layout (record "Final sign-off run").

=============================== ======================== ========================
Item                            Run 11                   Run 18
=============================== ======================== ========================
Setup, func SS                  -109.4 ps, 173 endpoints +7.3 ps
Hold, worst of both modes       +8.7 ps                  +8.9 ps
div_sync into the dividers      -81.3 ps (masked)        met
Static IR drop, VDD / VSS       2.356% / 2.173%          1.84% / 1.88%
Clock-pin slew at TT            72.8 ps on 4 pins        37.6 ps
Port-register skew, core_clk    34.1 ps (limit 33.3)     24.4 ps
core_clk skew at SS (own)       84.9 ps                  67.5 ps
Crossing skew at SS (own)       64.3 ps                  45.9 ps
=============================== ======================== ========================
