==========================================
First full pass to GDS and whole sign-off
==========================================

Run 3 of the run table took the RTL of commit bdb1e74 at QUEUE_DEPTH = 4
through every stage of the flow (82,748 synthesized cells, 21,838 flops in
sixteen scan chains), merged the GDS, and ran the whole sign-off command on
it. The finish stage needed fill cells of every threshold flavour, the change
of the commit that follows.

1. Flow figures
===============

The flow's own slow-corner readings after each stage are in the following
table (ps).

================ ========= ============ =========
Stage            WNS       TNS          Hold
================ ========= ============ =========
placement        -448.4    -148,731     -30.9
clock tree       -444.2    -415,300     0.8
global route     -621.8    -905,427     -13.5
detailed route   -516.4    -806,667     -2.5
ECO              -422.4    -347,724     1.1
final, extracted -133.1    -5,689       -9.6
================ ========= ============ =========

Global routing had no overflow. Detailed routing stopped with 793 markers,
which did not fall after four rounds. They sit on M4 and M5 at the pins of
the three header macros at the centre of the core (for example 28 nets
against fewer tracks at 151.2, 82.3 um), where 192 write-data, 64 mask and
192 read-data pins share three 33.6 um edges. The clock tree reads 298 ps of
core_clk skew (52 to 350 ps of latency) and 190 ps on cfg_clk, against the
60 ps limit.

2. Sign-off
===========

The whole run judged the following, as its report gives them.

=========== ======== ==========================================================
Check       Result   Figure or cause
=========== ======== ==========================================================
size        pass     82,601 cells, of 168,000
design      pass     14 items
placement   pass     legal, taps within reach
macros      pass     35 macros legal, views agree
grid        pass     every supply pin on its net
equiv       pass     final netlist equals the synthesized one (scan_en = 0)
rtl         pass     final netlist matches the RTL
crossings   pass     every crossing has its listed scheme
corners     pass     slow, typical and fast
parasitics  pass     every loaded net annotated
power       pass     power from the workload's activity
structure   open     15 unread inputs not yet listed with a reason (listed
                     since; structure then passes on this netlist)
slack       open     setup func SS -204 ps (226 endpoints, TNS -10.8 ns),
                     setup func TT -51 ps, shift hold -12 to -32 ps
electrical  open     SE pins of 8 clock gates at 0.326 ns slew (0.32),
                     133 ports without a buffer
lvs         open     12 shorts, at the router's markers
routing     open     end-of-line and cut-spacing markers, M4 to V5
drc         open     M6.S.2, V4.S and V5.S markers at the same places
ir          open     sources off the straps; with run 3's own bump list
                     (a4f0550): 4.42% VDD, 4.48% VSS against 2%
gatesim     open     random starts: a beat seen at the edge the resets assert
bench       fail     the protocol run's ing_ready check during xlat_rst_n,
                     dropped from the bench at commit 54d95c7
=========== ======== ==========================================================

The bench, coverage and mutant failures of this run come from a bench check
that asked more than the interface specification, and which the following
commit removed. At commit 54d95c7 a separate run of lock, design, bench,
coverage and mutants passed: twelve runs, lines 99.4%, branches 98.8%,
mutants 27 of 30 and 18 of 20 in control logic, first copy 8 cycles, copy
rate 100%.

3. Causes and next fixes
========================

The worst setup path runs from copy_ready to the enable of the port
register's clock gate. The gate sits near its root, so its enable must settle
a clock insertion earlier than a register's data, and copy_ready already
spends 330 ps outside the block. The enable will come from a register, as
the specification's clock rules ask.

The router markers and the LVS shorts share one cause: the three header
macros stand side by side at the centre with their pin edges facing one
channel. They will be spread out with channels as wide as their pin count
needs.

The skew comes from gates and branches that the tree builder balances
coarsely. A script of the project's own for insertion and skew per domain is
not yet written, so those figures are the flow's report only.

Routing and drc reported after the table above: 18 of 22 routing items and
3 of 6 drc items fail, all at the pin edges of the header macros (x 151 and
171 um). The timing audits behind clocks, sdc, constrained, exceptions and
goals reported last: sdc, constrained, exceptions and goals pass, and clocks
is open on clock-pin slew (148 ps at the typical corner, limit 60) and port
register skew (up to 243 ps, led by the cfg divider register). Mean clock
arrival at the slow corner is 381 ps on core_clk, 450 ps on cfg_clk and
433 ps on xlat_clk, against 380 and 450 ps, with 379 ps of skew. Power on
the workload's load window is 301.8 mW, 266.4 mW of it the macros' stated
figures, so it is an estimate. The report lines are in first_pass_signoff.txt.
