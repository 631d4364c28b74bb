=============================================
Metal-only change: FAULT_INFO overflow (1.5)
=============================================

Release 1.5 adds FAULT_INFO bit 30, overflow (interface specification,
section 5), to release 1.4's final layout in metal alone: spares of one
island are wired into the set logic, the flop, its scan multiplexer and the
read-data term, and every cell, fill included, keeps its master, place and
orientation. The RTL and bench change stand as patches in eco/, and the
patched RTL is the reference of the equivalence checks and the source of
the bench. Run 27 gathers the trials of section 4, each a metal stage on run
26's final database with the working tree of its time; run 28 is the release
layout, built by a whole ``make signoff`` on a clean checkout. Layout runs
were on 4 to 8 threads, which gave the same DEF.

1. Plan
=======

The change was placed from release 1.4's final netlist and DEF. The record
(u_status_counters.record_valid), the egress capture register
(u_egress.fault_capture), the clear register (u_config_regs.fault_clear) and
the read-data logic of bit 30 all lie within 15 um of island spare_c10r04,
and no other island is within 15 um of them, so every spare comes from it.
The netlist already holds each term that the new logic needs:

======================== =========================================================
Net                      Function in release 1.4
======================== =========================================================
_022445_                 fault_capture, inverted (its QN)
_022443_                 record valid, inverted (its QN)
_057771_                 record clear, core reset or fault_clear, a term of the
                         record gate's enable
net7508                  FAULT_INFO not selected, or cfg reset, a term of bit 31
_083500_                 read-data bit 30 of the other registers, inverted, into
                         INVx1 _145164_
_083501_                 that inverter's output, into the hold mux of read_data[30]
======================== =========================================================

The flop holds its state through D, since the record's gate is closed while
valid is set: next = not clear and (overflow or capture while valid), built
as NOR2(OA21(~capture, ~valid, ~overflow), clear) from the flop's QN. Read
bit 30 becomes OAI21(not selected, ~overflow, _083500_), which takes the
inverter's place on _083501_. The plan was checked by equivalence, which is
what shows the edit list right.

2. Edit list
============

eco/fault_overflow.edits holds 35 edits in five groups, with 7 new nets.

================= ======================================================= =====
Group             Spares and joins                                        Edits
================= ======================================================= =====
Flop and clock    dff_0 on clknet_leaf_58__025223_ through inv_1 and        7
                  inv_2; QN is fault_overflow_n
Next state        oa21_0 on _022445_, _022443_ and QN; nor2_0 with           7
                  _057771_
Scan multiplexer  ao32_0 and inv_0 on scan enable net502; chain pin on       9
                  _014596_; fault_vaddr[46]/SI onto QN
Read data         _145164_/Y off _083501_; oai21_0 on net7508, QN and        5
                  _083500_, driving _083501_
New nets          fault_overflow_clk_n, _clk, _n, _hold_n, _next, _d,        7
                  _scan_enable_n
================= ======================================================= =====

The spares in use, all in spare_c10r04, by type: one each of DFFHQNx1 (L),
OA21x2 (L), NOR2x1 (L), AO32x1 (L), OAI21x1 (L), INVx1 (L), INVx1 (SL) and
INVx2 (L), eight of the island's 18. The island keeps its other ten spares
and all its tie cells, and the other 58 islands are untouched. Release 1.4's
INVx1 _145164_ keeps its input and drives nothing.

The stage touched 19 nets: the 7 new ones, the 9 existing nets above with
clknet_leaf_58__025223_, net502 and _014596_, and three tie nets of the
island that lost pins. Their routed wire grew from 101.7 um to 197.5 um, and
every signal net together by 95.8 um, so no other net changed length. The
router reported no violation.

3. Equivalence and tests
========================

``make equiv-metal`` proved the metal netlist equal to the patched RTL in
24 s, with the patched RTL's synthesis stages as hints and the spare flop
named u_status_counters.record_overflow in the checked copy. Sign-off's own
equiv (against the patched RTL's synthesis, 84,965 cells) and rtl checks
paired the registers by themselves. A copy with oai21_0 given an AOI21 did
not pass (``make equiv-metal-bad``, exit 2, no relation found); a difference
behind registers ends so in this checker, not in a counterexample.

The bench patch adds the record's outcomes to the axi run (seed 4): first,
second and third error, writes that must not clear, a clear with overflow
set, a sweep of a beat against a clear over six edges, a read against a
capture over five edges, a core reset sweep and a core reset under traffic
with reads from its release, and cfg_rst_n alone with overflow set. The
release 1.4 RTL fails it at the first overflow read (39 checks with
+keep_going). The six mutants of eco/mutants were each caught by that run,
and sign-off's mutants and coverage ran on the patched sources (section 6).
Sign-off's draw holds no mutant in the new lines, so eco/mutants stands for
them.

The bench's model reads FAULT_INFO as the record after the core_clk edge
that coincides with rvalid's cfg_clk edge, which is what a simulation without
clock delays gives; the layout's timing gives the edge before. The
specification allows either, as for a counter. Because of that, the record
after a clear's first edge is never read in simulation, and the clear's win
over a capture at that edge is seen in one core-reset trial only.

4. Trials
=========

The first trial put the flop straight on leaf clknet_leaf_58__025223_, the
nearest core_clk leaf behind no clock gate. Its timing met, but the clock
check failed: the flop's clock arrived at 385.9 ps at SS, 67.1 ps before
fault_clear (453.0 ps) and 66.3 ps before read_data[30], over the 60 ps
crossing limit. The record's registers meet it through delay buffers on
their clocks, behind the record gate. The cause was the leaf's early
arrival, so the fix went on the flop's clock within metal.

==================================== ======== ======== =========== ==============
Flop clock                           SS ps    FF ps    Core skew   Crossing, flop
                                                       SS / FF     SS / FF
==================================== ======== ======== =========== ==============
On the leaf                          385.9    239.2    51.3 / 35.2 67.1 / 49.3
Behind the island's BUFx4 (L)        418.2    257.1    54.9 / 38.3 35.0 / 31.6
Behind inv_1 (SL) and inv_2 (L)      407.6    250.9    51.3 / 35.2 45.4 / 37.6
==================================== ======== ======== =========== ==============

The BUFx4 made the flop the latest core_clk register and took 3.6 ps of
core skew; the two inverters put it inside the domain's spread, and were
kept. The clock check also counted only the start of each endpoint's latest
crossing path until this change, which could miss a new crossing register:
it now counts every core_clk register in the fan-in of a cfg_clk register
that reads core state. The name map of section 3 came from a first
equivalence run without it, which found no relation in 653 s.

5. Timing and clocks
====================

The worst paths of the block did not change. Through the new logic, from
reports/8_metal.paths.rpt:

========================================== ========== ========== ========== ==========
Path                                       Setup SS   Hold SS    Setup FF   Hold FF
========================================== ========== ========== ========== ==========
Capture and clear into the flop, func      +287.7     +103.9     +445.8     +47.3
Flop into read_data[30] (cfg_clk), func    +366.4     +95.4      +508.7     +22.1
Read-data term into read_data[30], func    +176.0     +95.4      +422.5     +22.1
Chain into the flop, shift                 +9564.7    +78.9      +9633.6    +29.3
Flop into fault_vaddr[46]/SI, shift        +9395.2    +67.9      +9545.5    +30.8
========================================== ========== ========== ========== ==========

=============================== =========================== ===========================
Figure                          Release 1.4 (run 26)        Release 1.5 (run 28)
=============================== =========================== ===========================
Setup, func SS (sign-off)       +3.0 ps                     +3.0 ps
Hold, func FF (sign-off)        +7.0 ps                     +7.9 ps
Insertion SS core/cfg/xlat      380.0 / 443.9 / 438.3 ps    380.0 / 443.9 / 438.3 ps
Insertion FF core/cfg/xlat      232.8 / 281.5 / 278.5 ps    232.8 / 281.5 / 278.5 ps
Skew SS core/cfg/xlat           51.3 / 56.2 / 10.6 ps       51.3 / 56.2 / 10.6 ps
Skew FF core/cfg/xlat           35.1 / 34.0 / 9.8 ps        35.2 / 34.0 / 9.8 ps
Crossing skew SS / FF           54.6 / 53.4 ps              54.6 / 53.4 ps
core_clk registers              21,134                      21,135
Leaf 58 sinks, SS               383.0 to 383.4 ps           384.9 to 385.3 ps
=============================== =========================== ===========================

The clock figures are the project's clock check with the crossing count of
section 4 on both layouts. Hold at FF is a port path on both (ing_desc),
whose reference register sign-off picks near the mean arrival. The leaf's
extra load, the first inverter and 7 um of wire, delays its 18 other sinks
by 1.9 ps at SS. The overflow flop arrives at 407.6 ps at SS and 250.9 ps at
FF, 44.6 and 45.4 ps from read_data[30] and fault_clear at SS and 37.0 and
37.6 ps at FF.

6. Scan, spares and sign-off
============================

The flop is on scan chain 12, between u_egress.fault_handle[15] and
u_egress.fault_vaddr[46], both on its leaf; the chain grew from 1,422 to
1,423 stages and now inverts. The scan check takes the spares in use and the
multiplexer from the stage's lists, traces 22,781 functional flops all on
chains, and the shift simulation passes. Without the lists the same netlist
fails, broken after fault_handle[15]. The spare check counts 1,062 spares in
59 islands, 8 of them in use, and passes with the list; without it the
metal DEF fails tie-off.

Sign-off (signoff/lebrija_mcr_metal.toml) judged run 28 with frozen against
release 1.4's final DEF: base_layers with no change, cells added, removed,
resized and moved 0, nets rerouted 19, the touched nets. The function checks
on the patched sources caught 28 of 30 mutants (93.3%) and 18 of 20 in
control logic (90.0%), with the survivors of release 1.4, and covered 99.6%
of lines and 98.9% of branches. Sign-off's verdict and figures are in the
README and in runs/final_signoff.txt.

7. What was not checked
=======================

The flop's functional input through the scan multiplexer is proved by the
equivalence checks in functional mode, and its shift path by the shift
simulation, but no capture-mode test exercises the multiplexer. The clock
inverters are timed only as clock path. The equivalence checker's bad input
ended in exit 2, not a counterexample. The bench's read edge is the
zero-delay one (section 3).
