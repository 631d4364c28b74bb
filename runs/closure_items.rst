==============================================
Port buffers, shift hold, SLVT share and clocks
==============================================

Run 5 reached GDS with no router markers, but a partial sign-off of its
final layout (slack, electrical and clocks) and the project's SLVT count
showed five layout faults. This record gives their causes, the changes that
run 7 carried, and the figures of both runs. Run 7 used the RTL of the
working tree after commit 5384008 as it stood at the start of the run
(84,416 synthesized cells, 22,346 registers, QUEUE_DEPTH = 4).

1. Causes
=========

**Ports without a buffer.** Sign-off's electrical check found 125 ports
that meet logic with no buffer between::

  fail port_buffers: 125 ports meet logic with no buffer or pad between:
  axi_araddr[10], axi_araddr[11], axi_araddr[3], ...

The layout tool's sign-off aim leaves a port unbuffered when the
constraints state its outside delay, and placement called no port
buffering. Placement now buffers every input and output at its pin with a
named BUFx2 (left to itself, buffer_ports picked the HB1xp67 delay cell,
as run 6 showed), and the hook of the placement stage keeps those buffers
through later repair. scan_en and test_mode, held by case analysis, get a
buffer each by hand, and repair builds their trees behind it. Each scan
output buffer now stands at its port: placed beside the last flop, it left
the long wire to the south edge on a net that repair could not touch, and
scan_out[2] missed its functional output budget by 107.9 ps at SS.

**Shift-mode hold.** The flow timed the functional mode alone, so no hold
buffer was ever placed for scan_clk. In shift the divided trees are clocked
through their test muxes about 60 ps after the mean arrival from which the
port budgets count, and the AXI and translation inputs missed hold::

  fail hold/shift/FF: -0.058876 ns, xlat_rsp_fault to
  u_xlat_unit.response_fault$_DFFE_PP_/D; 156 of 46663 endpoints miss

From the clock tree on, every stage now loads the shift constraints as a
second mode with its own slow and fast scenes, so hold repair covers both
modes. The scenes are defined before the shift constraints are read,
because the port budgets take their reference pin from the arrivals of
scan_clk in those scenes; read the other way round, every shift input
counted from a zero clock arrival and showed -547 ps.

**SLVT share.** Run 5's final layout held 59.9% SLVT cells (74,959 of
125,225) against the specification's 32%. Setup repair at the clock tree
swapped 53,460 cells to another threshold, almost all of them to SLVT,
since some 16,000 endpoints missed. After each setup repair the flow now
turns the SLVT cells with the most slack back to LVT, which is unrestricted,
until SLVT is at most 30% of the standard cells (clock cells keep theirs).
The routed ECO's threshold swaps are capped the same way; swapping flavours
needs no new wires.

**div_sync.** The divider flops take core_clk from the root on purpose, some
280 ps ahead of the registers' mean at SS, and the budget of div_sync counted
from that mean with 400 ps outside. Setup at FF then missed by 5.7 ps, and
the three divider flops led the port-register skew (276 ps at SS against
33 ps). The outside budget is now 45% of the period (300 ps), and the
divider flops are listed as registers clocked apart for pin timing, with
that reason.

**Clock-pin slew.** Sign-off read 186 ps at TT (limit 60 ps) on 299 clock
pins, led by u_ingress.stage1_abort. The clock stage hangs each macro's
clock pin on the leaf net of the nearest flop, and the three header macros
had joined one BUFx4 leaf with two ingress flops. That load also made
those flops the latest of the tree (476 ps at SS). Each macro clock pin
now gets a buffer of its own, fed from the net ahead of that leaf buffer.
In run 7 the worst clock pin read 78.2 ps at TT (u_ingress.main_desc[124]),
on 77 pins, still over the 60 ps limit.

The clock stage also measures every register on a port path against its
clock's mean arrival and gives the early ones of each leaf net a buffer
ahead of their clock pins. On estimated wires only 5 to 8 of 886 port
registers lay more than 15 ps early, and a first try that also moved late
registers up the tree did not settle, so late ones are only reported.

2. Figures
==========

The following table compares sign-off's partial runs on the final layouts
of runs 5 and 7 (slack, electrical and clocks, with extracted parasitics)
and the project's SLVT count. Slack is in ps.

============================== ========================= ==========================
Item                           Run 5                     Run 7
============================== ========================= ==========================
setup func SS                  -244.0 (359 endpoints)    -132.3 (232 endpoints)
setup func TT                  -70.7                     -1.8
setup func FF                  -5.7 (div_sync)           +63.1
scan_out setup func SS         -107.9                    met
hold func SS, TT, FF           +26.4, +19.3, +11.8       +36.6, +22.3, +13.5
hold shift SS, TT, FF          -55.3, -55.0, -58.9       met
ports without buffer           125                       0
electrical, other items        pass                      pass
clock-pin slew TT              186 ps on 299 pins        78.2 ps on 77 pins
port-register skew SS          276 ps (7 registers)      no port_skew item failed
SLVT share                     59.9%                     26.3%
============================== ========================= ==========================

Both setup misses of run 7 at SS and TT run from copy_ready into the
egress (u_egress.body_read_pointer[1] at SS), a path of the RTL that is
being shortened. The flow's own figures of run 7 are in the run table.

3. The project's checks on run 7
================================

The project's own checks ran on run 7's routed netlist, DEF and extracted
parasitics, as the following table gives.

================ ======== =========================================================
Check            Result   Figures
================ ======== =========================================================
SLVT share       pass     31,892 of 121,235 cells, 26.3% (limit 32%)
scan shift       pass     22,346 flops on 16 chains of 1,396 to 1,397, none
                          unchained, every chain shifted
clock insertion  fail     core_clk 385.8 ps (pass), cfg_clk 403.5 ps and xlat_clk
                          392.6 ps against 450 +- 20 at SS
clock skew       pass     core_clk 59.8 ps at SS and 35.2 ps at FF, cfg_clk 12.9
                          and 11.9 ps, xlat_clk 12.1 and 10.2 ps
crossing skew    fail     36.4 ps at SS, 111.9 ps at FF (limit 60), worst from
                          u_clock_reset.u_cfg_reset_sync.stage2 into u_xlat_unit
views            written  LEF, netlist, SPEF, an SDC for each mode, and a Liberty
                          view for each of func and shift at slow, fast and
                          typical, each in a session of its own
================ ======== =========================================================

The divided clocks are balanced to 450 ps on estimated wires (451.0 and
447.5 ps at the clock stage) and come out 45 to 55 ps earlier on the
extracted layout, a larger loss than run 5's 9 and 27 ps. At FF the divided
registers then trail core_clk's by about 100 ps, since the LVT insertion
buffers behind each divided mux slow less from SS to FF than the SLVT tree.
Both need the balance repeated on extracted wires, with insertion buffers of
the tree's own flavour, which the flow does not do yet.

4. Not run or not finished
==========================

The clocks check of run 7's partial sign-off spends most of its time in the
constraint audit (48 minutes on run 5). Sign-off's IR check could not
measure run 7's grid: its workload failed on run 7's final netlist before
any power was taken::

  error run: the workload test=workload fails on the final netlist: BENCH FAIL
  edge 1410: first copy of an all-hit write into an idle block left 9 cycles
  after acceptance

The netlist was synthesized from the RTL at the start of run 7 and the
bench was read as it stood an hour later, so this failure belongs to the
RTL and bench, not to the grid. The feed points in the sign-off
configuration are those of run 7's floorplan (core 309.744 x 194.400 um),
and the project's estimate of that grid reads 0.60% (VSS) at the plan's
power, against 0.58% for run 5. The static drop therefore stays unjudged by
sign-off. The idle power ratio on run 7's routed netlist with its parasitics read
17.5% (6.378 of 36.475 mW, limit 15%) and fails; the power-ratio script does not yet check that
every clock toggles in its idle window.
