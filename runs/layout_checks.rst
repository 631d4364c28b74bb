==============================
The project's layout checks
==============================

Three scripts check targets that the sign-off command does not measure.
Each prints its figures and fails, with a non-zero exit, on a miss or on an
input that it cannot measure. This record gives the last result of each and
the bad input on which each was seen to fail.

1. Checks
=========

The following table names each check, its make target and what it holds.

================== ================= =================================================
Script             Target            Holds
================== ================= =================================================
check_floorplan    check-floorplan   1.6:1 core, 63% utilization with flops at their
                                     scan area, cache pairs MY/R0 with 4.5 um pin
                                     channels against the edges, header macros on the
                                     centre line, 1 um keep-outs, pin sides, sixteen
                                     chains from scan_in to scan_out, layers M2 to M7
ir_estimate        ir-estimate       static drop of each rail at full load, 1.6%
check_clocks       check-clocks      insertion 380 and 450 ps within 20 ps, 60 ps skew
                                     in each domain and across core/divided crossings
================== ================= =================================================

2. Results
==========

The following table gives the results on run 5 of the run table.

================== ======== ===================================================
Check              Result   Figures
================== ======== ===================================================
check_floorplan    pass     aspect 1.607, utilization 63.24%, 16 chains of 1,364
                            to 1,365 flops, 705 ports on their edges
ir_estimate        pass     0.58% (VSS) at the plan's power, 1.14% at sign-off's
check_clocks       fail     core_clk 391.3 ps, cfg_clk 440.7 ps, xlat_clk 422.8
                            ps (band 430 to 470); core_clk skew 110.0 ps; 67.3 ps
                            across crossings
================== ======== ===================================================

The clock misses are open. The ingress registers are the extremes of the
core_clk skew (u_ingress.stage1_desc[173] at 366.5 ps, stage1_abort at 476.4
ps), and the divided trees are balanced on estimated wires, which routing
then made faster. The record "Divided clocks and insertion delay" gives the
clock stage.

3. Bad inputs
=============

Each check was seen to fail as the following table gives.

================== ================================================ ======= =============================
Check              Bad input                                        Exit    Printed
================== ================================================ ======= =============================
check_floorplan    a placed DEF with slice 3's way 0 turned to R0   1       macros FAIL slice 3 oriented
                                                                            R0/R0
check_floorplan    a DEF that does not exist                        1       ORD-0003 ... does not exist
ir_estimate        M8 and M9 straps narrowed to 0.4 um              1       2.41% (limit 1.60) fail
ir_estimate        a bump list without VSS pads                     2       cannot measure: no bumps of
                                                                            VSS
check_clocks       run 5's final layout (a real miss)               1       3 targets missed
check_clocks       a parasitics file that does not exist            1       cannot read file ...spef
================== ================================================ ======= =============================

During development the chain check also failed on a real fault of run 3:
chain 7 ended on a flop whose output also drove the port xlat_req_vpn[32],
after repair had removed the buffer between them. Each scan_out now has a
buffer of its own, kept from repair.
