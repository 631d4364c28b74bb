=====================================
Divided clocks and insertion delay
=====================================

The first clock tree of the full design (the RTL of commit f742464 at
QUEUE_DEPTH = 12, about 167,000 cells) needed 30,654 hold buffers and left
cfg_clk and xlat_clk registers some 300 ps later than core_clk registers.
This record gives the cause and the clock-root stage of the flow that
followed, which the later runs use.

1. Cause
========

The tree builder treated the divider flops as early sinks of the core_clk
tree (it reported core_clk reaching a divider 169 ps before its last
register) and built each divided tree from its test mux alone. The divided
path then added, in series, the core tree up to the divider, the divider's
clock-to-output, an inverter that repair had sized to INVxp33 (104 to 143 ps
on its own), the test mux and the divided tree:

====================================== ==========
Part of the cfg_clk path (slow corner) Delay (ps)
====================================== ==========
core_clk port to core test mux         140
divider flop, clock to QN              122
inverter behind the divider            104
cfg test mux                           42
cfg tree, three levels                 91
total, at a cfg register               499
====================================== ==========

Every crossing from core_clk to cfg_clk or xlat_clk then needed hold
buffers, and most setup paths the other way lost the same time.

2. Fix
======

The flow now does the following, in flow/clock_root.tcl after global
placement and flow/clock_balance.tcl after the tree is built:

* The core test mux, both divided test muxes, the divider flops and the
  inverters between them stand together below the header macros, on the
  centroid of the head registers.
* After the tree is built, each divider flop, and the other flops of its
  counter (the quarter-rate clock is a two-flop Johnson counter), take their
  clock straight from the core mux output, and the divider path is sized up
  to SDFHx4, INVx6 and BUFx6f (SLVT).
* Whole buffers are then added at the core_clk port until core_clk reaches
  380 ps, and at each divided mux until its clock reaches 450 ps, measured
  as the constraints' port budgets count arrival (the mean over the
  registers, midway between early and late).
* The layout libraries bar the xp sizes but for the HB delay cells, so
  repair no longer puts an INVxp33 on a clock.

Moving only the flop that feeds the xlat mux left its partner on the tree,
and the counter's own path missed hold by 131 ps at the fast corner; the
partner now moves with it.

3. Before and after
===================

The following table compares the clock tree stage before the fix with run 5
of the run table (RTL after commit 20c4071, QUEUE_DEPTH = 4). Insertion is
the flow's own figure on estimated wires: before the fix, the tree builder's
latency from the core mux and the path of section 1; after it, the mean
arrival from the core_clk port.

======================== ======================= =================
Figure                   Before                  After
======================== ======================= =================
core_clk insertion       325 to 349 ps past mux  395.2 ps
cfg_clk insertion        499 ps at a register    449.1 ps
xlat_clk insertion       about 500 ps            446.9 ps
hold buffers at the tree 30,654                  9,014
hold after the ECO       not reached             2.4 ps
======================== ======================= =================

On the routed and extracted layout of run 4 the project's clock check
(scripts/check_clocks.tcl) read 387.1 ps on core_clk and 437.9 ps on
cfg_clk, both inside their 20 ps bands,, but 417.4 ps on xlat_clk, 107.5 ps
of skew among core_clk registers (led by u_ingress.stage1_abort at 469.9 ps)
and 77.8 ps between the registers of a crossing, so it failed. The
balancing works on estimated wires, and routing made the small xlat tree
faster; setup repair after the tree also moved clock arrivals, which the
flow now forbids (repair_timing -skip_last_gasp). Both remain open: the
balance is not repeated on extracted wires yet.
