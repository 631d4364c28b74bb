=====================================
Second full pass and whole sign-off
=====================================

Run 11 of the run table took the RTL and flow of commit 5ebf3ed at
QUEUE_DEPTH = 4 through every stage to GDS (85,158 synthesized cells, 22,844
flops in sixteen scan chains of 1,427 to 1,428 flops) and ran the whole
sign-off command on it with ``--record``. Against the first pass (run 3)
it carries the reset and translation fixes of the second review's cases,
three rounds of timing changes in the RTL, port buffers, shift-mode hold
repair, the SLVT cap, and the clock stage of record "Port buffers, shift
hold, SLVT share and clocks".

1. Flow figures
===============

The following table gives the flow's own slow-corner readings after each
stage (ps, TNS in ns). The flow times both corners in one session, and its
final reading is far below sign-off's (section 2).

================ ========= ========= ========= ==========
Stage            WNS       TNS       Hold      Shift hold
================ ========= ========= ========= ==========
placement        -248.9    -59.8     -34.8     n/a
clock tree       -212.7    -130.5    -14.9     -8.4
global route     -296.3    -230.6    -22.0     -16.5
routed, repaired -264.2    -204.2    -12.6     -4.4
ECO              -219.0    -86.5     1.2       1.4
final, extracted -219.3    -87.0     1.2       1.4
================ ========= ========= ========= ==========

Global route left no overflow over full capacity (117 gcell edges over the
reduced capacity, all with free tracks), and the detailed router ended with
0 markers.

2. Sign-off
===========

The whole run ended SIGNOFF FAIL with 19 checks passed. Six of the
failures were only old pending rows that named items which now pass
(gatesim, routing, drc, lvs, electrical and record), and the RTL check
stopped with an error that commit c245d3b mends (section 4). The open items
are slack, ir and clocks. The following table gives the main items (slack
in ps).

============ ===================================================== ======
Check        Figure                                                Result
============ ===================================================== ======
slack        setup func SS -109.4 (173 endpoints, TNS -5.35 ns);   open
             func TT +13.3, FF +74.2; shift +533 to +599; hold
             +8.7 worst (FF), +21.6 at SS
clocks       clock-pin slew 72.8 ps at TT on 4 pins (limit 60);    open
             port-register skew 34.1 ps at SS on 1 of 645 (limit
             33.3)
ir           2.356% VDD, 2.173% VSS (limit 2%) at 301.0 mW         open
crossings    5 of 5 items                                          pass
equiv, rtl   routed netlist against the synthesized one; RTL       pass,
             check error, passed on commit c245d3b                 error
gatesim      24 of 25 (the 25th a stale pending row)               pass
routing, drc no markers; DRC drawn on 128 of 640 windows           pass
lvs          no opens or shorts (macros as LEF boxes)              pass
electrical   13 of 14 (the 14th a stale pending row)               pass
bench        first copy 9 cycles, copy rate 100%                   pass
coverage     lines 99.6%, branches 98.9%                           pass
mutants      86.7% of 30, control 95% of 20                        pass
record       20 figures written to runs/signoff.csv                written
============ ===================================================== ======

A few lines of the run (runs/second_pass_signoff.txt holds the whole
summary)::

  OPEN  slack        35 of 36 items passed, 1639 s
          fail setup/func/SS: -0.10944 ns (at least 0), copy_ready to u_egress.copy_desc[181]$_DFFE_PP_/D; 173 of 48708 endpoints miss, by 5.35 ns in all
  OPEN  ir           0 of 2 items passed, 1969 s
          fail drop/VDD: 2.3561 % (at most 2), 16.5 mV at u_header_store.u_header_ram.g_macro[1].u_macro (172.65, 98.4)
  OPEN  clocks       13 of 16 items passed, 3564 s
          fail slew/func/TT: 72.848 ps (at most 60), u_ingress.stage1_unmapped$_DFF_P_/CLK; 4 of 22912 pins over

Sign-off counts 85,123 cells in the synthesized netlist, where the synthesis
report gives 85,158. The difference was not traced.

3. Own checks
=============

The project's own checks ran on run 11's routed netlist and layout, with
the following results.

================== ============================================== ======
Check              Figure                                         Result
================== ============================================== ======
check-floorplan    aspect 1.596, utilization 62.9% at scan area,  pass
                   16 chains of 1,427 to 1,428 flops
check-clocks, SS   insertion core_clk 386.0, cfg_clk 458.9,       fail
                   xlat_clk 465.0 ps; skew core_clk 84.9,
                   cfg_clk 21.4, xlat_clk 12.0 ps; crossing
                   skew 64.3 ps
check-clocks, FF   skew core_clk 48.3, cfg_clk 17.1, xlat_clk     pass
                   10.5 ps; crossing skew 54.6 ps
slvt               26.3% SLVT of 121,605 cells                    pass
power-ratio        4.099 of 34.957 mW, 11.7%                      pass
scan-check         22,844 flops on 16 chains, shift passes        pass
xcheck             RTL of commit c245d3b and run 11's netlist     pass
ir-estimate        0.60% at the plan's power (floorplan)          pass
================== ============================================== ======

The core_clk skew at SS runs from a slice's broadcast register, early on
its leaf, to the ingress's stage-1 flags, late behind the ingress gate. The
crossing skew runs from the translation unit's response tag on xlat_clk to
a core_clk register 64 ps earlier. Neither was mended in this pass.

4. Notes
========

Commit c245d3b, after run 11, gives each status counter its own register:
the sign-off's RTL check could not read the array of counters on separate
gated clocks (an unmapped memory cell) and stopped with an error in the
whole run. ``signoff run --only rtl`` on run 11's layout against commit
c245d3b then passed, with one compare point (u_status_counters.miss_count[1])
resting on random cycles. Commit 9d7fa12 changed the scan stitcher's chain
end rule after a CI run of commit c245d3b ended a chain on an output
register behind its port buffer; run 11's chains passed the floorplan check
as stitched. Neither later commit was taken through a whole sign-off run.

The setup miss at SS runs from copy_ready, whose budget leaves 336 ps, into
the port register's data select, on a path that also carries hold buffers
for the same registers' short paths; the egress registers clock 62 ps before
the reference arrival from which the port budget counts. The IR drop peaks
at the centre header macro, which sits between bump columns.

The steps of ``make signoff`` were run one by one on run 11 (``make finish``,
``make views``, the sign-off run with ``--record``, then the project's
checks on the routed layout); ``make signoff`` itself was not run as one
command in this pass.
