==============================
Hand-off views and power check
==============================

This record gives the first runs of the view check (``make check-views``)
on run 11's hand-off views, a trial of it on a changed abstract, a trial of
the idle power check on a netlist whose root clock gates are held open, and
the view check on the release layouts. The trials were run with the files
of run 11 given on make's command line, so that nothing was rebuilt.

1. View check on run 11
=======================

The check compares the LEF abstract with the GDS (outline, pin names, layers
and shapes, supply pins, obstructions), the pins with the RTL top and with
the edges of the specification's floorplan, and eight ports of the Liberty
views with the routed netlist and its parasitics under the hand-off
constraints, at the slow and the fast corner.

Every item of the abstract and the GDS passed (18 of 18). The netlist linked
with no unresolved cell: 121,640 instances are timed, 35 of them macros, and
153,552 are fill, decap and tap cells, which the kit gives no timing view
and which connect nothing. Four drivers have no parasitics, all on nets
without a load (three unused adder outputs and one tie cell).

The timing items failed at both corners (3 of 19 passed at each, the link
and parasitics items). A few lines of the slow corner::

  slow ing_valid setup       FAIL liberty    80.1 ps, layout   -50.2 ps, difference +130.3 ps
  slow xlat_rsp_valid setup  FAIL liberty   867.2 ps, layout   618.8 ps, difference +248.4 ps
  slow copy_valid max        FAIL liberty   742.1 ps, layout   656.3 ps, difference  +85.8 ps
  slow copy_valid min        FAIL liberty   506.4 ps, layout   561.3 ps, difference  -54.9 ps

The layout figures are sound: the same reading with the hand-off port delays
gave the output slacks of sign-off's own run 11 report within 5 ps
(copy_valid setup 58.8 against 61.2 ps, xlat_req_valid hold 212.0 against
209.4 ps). Every Liberty figure is pessimistic, by 30 to 250 ps.

The cause is the timing aim that the layout tool keeps in the final
database for its repairs. The session that writes the views reads that
database, so the aim's factors on late and early data enter every arc. A
slow view written again from the same database and constraints reproduced
the hand-off view exactly, and one written with the aim turned off agreed
with the layout within 7.5 ps on every item except one:

=========================== ============= ============= ===============
Item (slow corner)          Hand-off view Aim off       Layout
=========================== ============= ============= ===============
ing_valid setup             80.1          -50.2         -50.2
copy_ready setup            105.3         26.7          19.2
xlat_rsp_valid setup        867.2         618.3         618.8
xlat_rsp_valid hold         214.8         123.5         117.9
copy_valid max              742.1         656.5         656.3
axi_rdata[0] max            823.8         689.5         689.5
ing_ready max               790.5         695.4         717.3
=========================== ============= ============= ===============

The figures are in ps. With the aim off, ing_ready's clock-to-output is
21.9 ps short of the layout. Its worst path starts at the cfg_clk reset
synchronizer (717.3 ps), while the view keeps the core_clk path through the
ready register (695.5 ps in the layout), so the view drops the second launch
clock of an output. The views of run 11 therefore fail this check. The fix
belongs to the view step (turn the aim off before the model is written), and
the ing_ready arc needs a reason or a change. Neither was made here.

The view's output arcs carry no derate, while its setup and hold arcs hold
the block's 5% derate. The check applies the constraints' global derates to
the model as the chip would, which is what brought the aim-off output arcs
within 1 ps. The tolerance of 10 ps is half the core_clk setup uncertainty.

2. View check on a bad abstract
===============================

A copy of run 11's LEF with copy_valid's pin moved from the east edge
(x = 312.252 um) to the west edge was given as ``VIEW_LEF``. The check
failed on exactly the two items that the move breaks::

  pin shapes             FAIL 1 of 705 signal pins differ (copy_valid)
  pin edges              FAIL 194 west, 201 east, 275 north, 35 south; 1 off their edge (copy_valid west)
  check-views layout: 16 passed, 2 failed

The aim-off slow view above, given as ``VIEW_LIB_DIR``, is the trial of the
timing items in the other direction: 18 of 19 passed there, and ing_ready
max failed by 21.9 ps.

3. Idle power check on a bad netlist
====================================

The power-ratio check had failed before on a real design (run 7, 17.5%,
record "Port buffers, shift hold, SLVT share and clocks", section 4), but
not on an input made bad on purpose. A copy of run 11's routed netlist with
the enable of each of the 19 root clock gates tied to 1 was run through
``make power-ratio`` with run 11's parasitics. The workload still passed on
it, and the check failed::

  idle               28.797        157.995    469177 100.0%
  full               34.957        158.080    469177 100.0%
  Idle to full-load ratio: 82.4% (limit 15%)
  power_ratio: FAIL, above the limit

The following table compares the trial with run 11's own netlist.

======================== ============= ============= ========
Netlist                  Idle (mW)     Full (mW)     Ratio
======================== ============= ============= ========
Run 11, as routed        4.099         34.957        11.7%
Root gates held open     28.797        34.957        82.4%
======================== ============= ============= ========

The macros' idle power rose from 4.5 to 158.0 mW in the trial, because the
macros are clocked behind the root gates. Macro power rests on the
typical-only macro views and is an estimate.

4. View check on the release run
================================

``make check-views`` on the release run's views (record "Final sign-off
run"), built by ``make views`` with the table-only timing aim, passed every
item of the abstract and the GDS (18 of 18: die 312.336 x 196.560 um, 705
signal pins on their edges, 194 west, 201 east, 275 north and 35 south). The
netlist linked with no unresolved cell (101,239 timed instances, 35 of them
macros). At each corner 18 of 19 timing items passed, with differences of
5.5 ps at most. One failed at both corners::

  slow ing_ready max         FAIL liberty   615.7 ps, layout   692.7 ps, difference  -77.0 ps
  fast ing_ready max         FAIL liberty   373.0 ps, layout   440.0 ps, difference  -67.0 ps

The view's clock-to-output of ing_ready keeps the core_clk launch only. The
block's own worst path to ing_ready starts at the cfg_clk reset
synchronizer, whose launch the timing model leaves out. The check exits
non-zero, and the miss is listed as open.

5. View check on run 18
=======================

``make check-views`` on the views of run 18 (record "Final sign-off run",
commit 3770645) again passed every item of the abstract and the GDS (18 of
18). The netlist linked with no unresolved cell (100,946 timed instances, 35
of them macros). At each corner 18 of 19 timing items passed, with
differences of 4.2 ps at most, and ing_ready's clock-to-output failed again::

  slow ing_ready max         FAIL liberty   648.0 ps, layout   666.8 ps, difference  -18.8 ps
  fast ing_ready max         FAIL liberty   388.8 ps, layout   422.7 ps, difference  -33.8 ps

The cause is the same. The cfg_clk reset synchronizer's output now comes
about 31 ps ahead of cfg_clk's mean (record "Closure runs 12 to 18", run
17), which shortens the block's own path to ing_ready and narrows the gap.

6. Not run
==========

The shift-mode views and the typical views were not compared, and the
Liberty was not checked on a changed arc beyond the aim-off copy.

7. All six views on the build of commit b4317aa
===============================================

The view check now reads every Liberty view that ``make views`` writes, both
modes at the slow, fast and typical corners, in one timer session per view.
Each corner is timed with its own cell libraries (the typical corner with
the kit's TT set) and with the typical-only macro views, as at every other
corner. A view must also carry the library name of its file, so that a view
copied from another mode or corner fails at once. The following table gives
the compared ports of each mode.

====== ========= ======================================== ========================================
Mode   Clock     Inputs (setup and hold)                  Outputs (max and min clock-to-output)
====== ========= ======================================== ========================================
func   core_clk  ing_valid, copy_ready, xlat_rsp_valid,   ing_ready, copy_valid, xlat_req_valid,
                 axi_awaddr[2]                            axi_rdata[0]
shift  scan_clk  scan_in[0], scan_en                      scan_out[0]
====== ========= ======================================== ========================================

Shift mode creates scan_clk alone and times every scan port on it, so one
chain's input and output and the scan enable were chosen. The tolerance
stays at 10 ps in both modes.

The check was run as ``make check-views BUILD=<build> CHECKS=<output>`` on
the build of commit b4317aa (run 18's layout), with the views that its own
``make views`` wrote. The abstract and GDS passed every item (18 of 18), and
every session linked 100,946 timed instances (35 macros) with no unresolved
cell and no loaded driver without parasitics. The following table gives the
timing items of each view, with the largest difference among the passing
arcs.

============= ====== ====== ============ ================= ===================
View          Passed Failed Not compared Largest pass (ps) ing_ready max (ps)
============= ====== ====== ============ ================= ===================
func slow     18     1      0            4.2               -18.8 (FAIL)
func fast     18     1      0            2.7               -33.8 (FAIL)
func typical  18     1      0            3.0               -27.9 (FAIL)
shift slow    7      0      2            0.8               not a shift port
shift fast    7      0      2            0.8               not a shift port
shift typical 7      0      2            0.8               not a shift port
============= ====== ====== ============ ================= ===================

The functional figures at the slow and fast corners agree with section 5
(ing_ready short by 18.8 and 33.8 ps, every other arc within 4.2 ps).
ing_ready's clock-to-output fails at the typical corner too, for the cause
given in section 4, so the check still exits non-zero::

  func_typical ing_ready max         FAIL liberty   480.3 ps, layout   508.2 ps, difference  -27.9 ps
  shift_slow scan_in[0] setup        pass liberty  -124.2 ps, layout  -124.1 ps, difference   -0.1 ps
  shift_slow scan_out[0] max         pass liberty   826.8 ps, layout   827.3 ps, difference   -0.5 ps

7.1 Not compared
----------------

The shift constraints hold scan_en at 1 by case analysis, so the shift views
have no arc at scan_en and the layout has no path from it. Its setup and
hold are reported as not compared at each corner (6 items), and they would
fail if either side had a timed path while the other had none. test_mode is
held in the same way and is not among the compared ports. The functional
ports, which shift mode also times on scan_clk, and the other 15 chains are
not compared.

7.2 Clock gates in the shift layout
-----------------------------------

The first run of the extended check read the shift layout under the
hand-off constraints as they stand, and every scan arc failed with no
layout path::

  shift_slow scan_in[0] setup        FAIL liberty -124.2 ps, layout none

The kit's clock gate has a rise arc from CLK to GCLK without a condition and
fall arcs under ENA + SE. With test_mode tied, SE is 1, the condition
evaluates to 1, and the check's timer then disables the unconditional rise
arc. No rising-edge flop behind a clock gate is clocked in shift mode, and
the first flop of chain 0 sits behind two. The views hold rising-edge arcs
at scan_in[0] and scan_out[0], so the tool that wrote them kept the rise
arc. The check therefore reads the shift layout without the case analysis
on test_mode, and prints a line saying so. Shift defines scan_clk alone, so
the test clock muxes still carry only scan_clk, and the scan arcs then agree
within 0.8 ps at every corner. The functional mode ties test_mode to 0 and
is not affected.

7.3 Views made bad on purpose
-----------------------------

A folder with the shift slow view, a copy of it named as the fast view, and
a typical view whose setup constraint tables of scan_in[0] were raised by
25 ps was given as ``VIEW_LIB_DIR``, with ``VIEW_MODES=shift``. The slow
view passed as before (7 passed, 2 not compared), and the check failed on
the two others::

  liberty shift_fast                 FAIL lebrija_mcr_shift_slow/lebrija_mcr, 53 ports
  shift_fast scan_out[0] max         FAIL liberty   826.8 ps, layout   420.6 ps, difference +406.2 ps
  shift_typical scan_in[0] setup     FAIL liberty   -80.8 ps, layout  -105.8 ps, difference  +24.9 ps

A folder without the view fails on it as well::

  liberty shift_typical              FAIL cannot read lebrija_mcr from <folder>/lebrija_mcr_shift_typical.lib: Error: cannot read file <folder>/lebrija_mcr_shift_typical.lib.

8. Release 1.2 views (run 22)
=============================

ing_ready is now launched by core_clk registers alone. The check was run as
in section 7 on run 22's views (the flow of commit 6711339 on the RTL of
commit 8d9972c). Before the run, the port figures were made to take the
worst path across path groups, since a port whose paths reach registers of
two clocks has a group for each; on run 22 that changed no figure. The
abstract and GDS passed every item. The following table gives the timing
items of each view.

============= ====== ====== ============ ================= ===================
View          Passed Failed Not compared Largest pass (ps) ing_ready max (ps)
============= ====== ====== ============ ================= ===================
func slow     18     1      0            5.1               -1.1
func fast     19     0      0            9.5               -1.0
func typical  18     1      0            3.3               -0.1
shift slow    7      0      2            1.4               not a shift port
shift fast    7      0      2            0.9               not a shift port
shift typical 7      0      2            1.0               not a shift port
============= ====== ====== ============ ================= ===================

ing_ready's clock-to-output agrees within 1.1 ps in every functional view,
against 18.8, 33.8 and 27.9 ps short in section 7. A new miss appeared at
axi_awaddr[2]'s hold requirement::

  func_slow axi_awaddr[2] hold       FAIL liberty   280.9 ps, layout   263.7 ps, difference  +17.2 ps
  func_typical axi_awaddr[2] hold    FAIL liberty   234.2 ps, layout   221.8 ps, difference  +12.4 ps
  func_fast axi_awaddr[2] hold       pass liberty   210.8 ps, layout   201.3 ps, difference   +9.5 ps

The views ask more hold time than the layout needs, so the arc is
pessimistic. The layout's worst path is a falling input into
u_config_regs.write_word[0] through two HB2 cells, captured at 475.9 ps of
cfg_clk latency. The view's falling-input table gives 280.9 ps at the
smallest slew and its rising-input table 257.9 ps. On run 18's views the same
arc agreed within 0.3 ps. Run 22's routed clock trim changed the threshold
flavour of some cfg_clk leaf drivers, but no link between that and the
timing model's figure was found, and no attempt has been aimed at it. The
item was open in signoff/pending until the fix of section 9.

9. Tied gate inputs in the views (run 22)
=========================================

The hold arc of axi_awaddr[2] in the functional views was traced to the
session that writes them. The port buffer of axi_awaddr[2] drives pins A2
and A3 of one AO32 (``_134994_``), the enable mux in front of
u_config_regs.write_word[0]. The layout tool times inputs of a gate that
share one net as switching together, and then reads that gate's falling
output 18.5 ps early at the slow corner. Sign-off and the chip's timer take
each arc alone. In run 18's netlist the same port drove the single pin B1,
so the arc agreed there. Synthesis ties two inputs of AO32, OA332 and similar
cells in 24,342 of the 100,864 timed cells, so any new netlist can move the
effect to another port.

The view's figure is the table point at zero clock and data slew, so no
interpolation enters. The arc has one endpoint (write_word[0], through two
HB2 cells), and its clock path is the same in both readings. The following
lines give the falling path at the slow corner.

============================ ============ ============ ==========
Item (slow corner, ps)       Old view     Sign-off     New view
============================ ============ ============ ==========
AO32 A2 to Y, fall           40.1         58.5         58.5
Data arrival at D            197.7        216.4        216.5
Clock latency at CLK         474.3        475.9        474.3
Library hold                 4.2          4.2          4.2
Hold requirement             280.9        263.7        262.1
============================ ============ ============ ==========

The fix turns the joint reading off in the view sessions (hook views.tcl).
The following table gives the view check's axi_awaddr[2] hold item before
and after, on run 22's layout, with the largest difference of any other
compared item.

============= ================= ================= ==================
View          Before (ps)       After (ps)        Largest other (ps)
============= ================= ================= ==================
func slow     +17.2 (FAIL)      -1.6              -1.4
func typical  +12.4 (FAIL)      -0.8              -0.6
func fast     +9.5              -0.5              -1.0
============= ================= ================= ==================

Every view passed after the fix (19 of 19 functional items, 7 of 7 shift
items with 2 not compared). The shift items did not change. The remaining
difference of about -1.6 ps at the slow corner is the cfg_clk latency,
which the layout tool's delay calculation puts 1.6 ps earlier than the
check's timer.

Beyond the check's ports, every data port was compared once by edge with
the same two readings (2,732 items at each corner, a one-off comparison
that is not part of the project's checks). Before the fix, seven items at
the slow corner were off by more than 10 ps, all pessimistic and all
through tied pins: axi_awaddr[2], xlat_rsp_pasid[9] and xlat_rsp_pasid[10]
(hold fall and setup rise) and xlat_done_ready (setup fall). After it,
every item lay between -2.7 and +0.6 ps. The shift views were not compared
so.

The raw reset inputs were not compared, because the layout reads them
under set_max_delay with the clock latency ignored, which a Liberty arc
cannot state.

10. Release 1.3 views
=====================

The views of release 1.3 (the destination enable ECO on run 22's layout,
commit 1819504's flow) were written with the hook of section 9 and checked
as in section 8. The abstract and GDS passed every item, and every timing
item of the six views passed, as the following table gives.

============= ====== ====== ============ ======================= ===================
View          Passed Failed Not compared axi_awaddr[2] hold (ps) ing_ready max (ps)
============= ====== ====== ============ ======================= ===================
func slow     19     0      0            -1.6                    -1.1
func fast     19     0      0            -0.5                    -1.0
func typical  19     0      0            -0.8                    -0.1
shift slow    7      0      2            not a shift port        not a shift port
shift fast    7      0      2            not a shift port        not a shift port
shift typical 7      0      2            not a shift port        not a shift port
============= ====== ====== ============ ======================= ===================

The largest difference of any item is 1.6 ps. The open item of section 8
is closed.
