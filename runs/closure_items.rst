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

==========================================
Clock check per corner, crossings and slew
==========================================

Run 7's own clock check failed the insertion delay of both divided clocks
and the crossing skew at the fast corner, and sign-off's clocks check failed
the clock-pin slew and one port register of core_clk. This record gives
their causes, the changes to the clock stage and the clock check, and the
figures of run 9, a rebuild with these changes of the flow and RTL of
commit 9067e1a, from synthesis on.

1. Causes
=========

**Corners mixed in the clock check.** The clock check timed both corners in
one session. There a divided clock's latency up to its divider mixes the
corners, so the midway arrival read the divided clocks about 45 ps early at
the slow corner and as much late at the fast one. Run 7's layout read in a
session for each corner gives::

  cfg_clk insertion        pass 448.5 ps mean over 1456 registers, target 450 +- 20
  xlat_clk insertion       pass 440.0 ps mean over 170 registers, target 450 +- 20
  crossing skew slow       FAIL 81.4 ps over 4226 crossing paths, limit 60

against 403.5 and 392.6 ps read in one session. Sign-off's own mean
arrivals of run 7 (443.7 and 435.8 ps at SS) agree with the new figures. The
balance of the divided clocks on estimated wires therefore stands, and the
apparent loss of 50 ps on extraction was the check's own error. The check now
runs each corner in a session of its own.

**Crossing registers.** With the divided clocks at their target, 70 ps after
core_clk's, the registers at the ends of a crossing differed by up to 81.4 ps
at SS. The architecture plan (section on clocks) puts the core_clk registers
of crossings late in their domain, which the clock stage did not do.

**Clock-pin slew.** The 77 clock pins over 60 ps at TT sat behind three of the
delay buffers that the clock stage puts ahead of early port registers. Each
was a BUFx2 driving every early register of its leaf net, 24, 25 and 27 clock
pins (u_ingress.main_desc[124] behind port_clock_delay23910). The same kind
of buffer with 13 pins made u_egress.copy_desc[147] the latest core_clk
register (423.9 ps), and sign-off's third failing clocks item::

  fail port_skew/func/SS/core_clk: 0.035993 ns (at most 0.033334),
  u_egress.copy_desc[147]$_DFFE_PP_/CLK at 0.4191, mean 0.3831

**The xlat divider's partner flop.** Repair buffers on the counter's nets put
xlat_divider[0] four cells behind xlat_divider[1], beyond the clock stage's
search depth, so it stayed on the tree. The placement stage did not place it
at the root either: once moved to the root net it hung 157 um of wire there,
the root mux's slew rose to 190 ps and the whole tree came 40 ps later.

2. Changes
==========

* The clock check (scripts/check_clocks.tcl) starts one session for each
  corner and fails if either fails or cannot run. The worst crossing names
  both registers with their arrivals.
* The clock-root placement puts the divider's partner flops with the divider
  at the root, and the clock stage follows buffers and inverters without
  counting them when it looks for those flops.
* The pad buffers that set the insertion delay take the tree's own flavour
  (SLVT) instead of LVT, so that they scale with corner as the tree does.
* A delay buffer ahead of early port registers drives at most 8 clock pins;
  a leaf net's early registers are split by position into groups.
* After the port registers, the clock stage delays every core_clk register
  on a crossing path that lies more than 48 ps before the mean of the divided
  clock that it meets, with the same grouped buffers. Port registers among
  them go no later than 22 ps after core_clk's mean.

3. Figures
==========

The following table compares run 7 with run 9. Clock figures are the
project's clock check on the routed netlist with the finish stage's
parasitics, each corner in a session of its own (run 7 also as first read,
with both corners in one session). Insertion is at SS, skew at SS and FF,
in ps.

=========================== ===================== ============ ====================
Figure                      Run 7, one session    Run 7        Run 9
=========================== ===================== ============ ====================
core_clk insertion          385.8                 385.8        379.5
cfg_clk insertion           403.5 (fail)          448.5        436.0
xlat_clk insertion          392.6 (fail)          440.0        422.1 (fail)
core_clk skew SS, FF        59.8, 35.2            59.8, 35.1   71.4 (fail), 43.2
cfg_clk skew SS, FF         12.9, 11.9            12.9, 11.7   23.2, 15.7
xlat_clk skew SS, FF        12.1, 10.2            12.1, 9.8    12.4, 10.2
crossing skew SS            36.4                  81.4 (fail)  59.2
crossing skew FF            111.9 (fail)          62.3 (fail)  53.0
flow WNS at finish          -248.5                -248.5       -205.3
flow hold, shift hold       1.3, 1.4              1.3, 1.4     1.3, 1.1
=========================== ===================== ============ ====================

Both crossings now pass, led at both corners by
u_clock_reset.u_cfg_reset_sync.stage2 into u_xlat_unit.broadcast_payload[39]
(447.3 against 388.1 ps at SS). In run 9 the flow's delay buffers drive at
most 8 clock pins (55 ahead of port registers, 80 ahead of crossing
registers), and the 16 pad buffers are BUFx12f in SLVT.

The following table gives sign-off's partial run on run 9's final layout
(slack and electrical, slack in ps) beside run 7's. Its clocks check was
started too, but it takes about 45 minutes and had not ended when this
record was written, so clock-pin slew and port-register skew of run 9 are
not judged yet.

============================== ========================= ==========================
Item                           Run 7                     Run 9
============================== ========================= ==========================
setup func SS                  -132.3 (232 endpoints)    -94.1 (218 endpoints)
setup func TT                  -1.8                      +18.5
setup func FF                  +63.1                     +77.6
hold func SS, TT, FF           +36.6, +22.3, +13.5       +22.2, +14.8, +8.7
hold shift SS, TT, FF          met                       +22.2, +14.8, +8.7
slew func and shift SS         pass                      12 pins over, 335.8 ps
clock-pin slew TT              78.2 ps on 77 pins        not judged yet
port-register skew SS          36.0 ps (limit 33.3)      not judged yet
============================== ========================= ==========================

The setup miss at SS still runs from copy_ready into the egress
(u_egress.copy_desc[59]). The new slew fault lies on a data net, where the
repair cell rebuffer916 (INVx1) drives 11 loads, among them rebuffer923 and
rebuffer924 at 335.8 ps (limit 320 ps); no clock net is involved.

4. Still open
=============

xlat_clk misses its band by 7.9 ps. Its balance stopped at 440.7 ps on
estimated wires, inside the 10 ps margin of the loop, and the extracted tree
came 18.6 ps earlier (run 7: 5.6 ps). The balance should aim closer to the
target or be repeated on extracted wires, which the flow does not do yet.

core_clk skew at SS rose to 71.4 ps (g_slice[1].u_slice.lookup1[0][56] at
358.7 ps, g_slice[7].u_slice.engine_vpn[20] at 430.1 ps). The late register
hangs on a plain leaf of the tree, behind none of the new delay buffers, so
the tree itself, built with -max_skew 45 on estimated wires, came out wider
than in run 7. It is not mended.

The data-net slew fault at SS is new in run 9 and not mended. Run 9 was
built with 5 threads, and its tree is not the same as run 7's, so
part of each difference comes from the tree builder.
