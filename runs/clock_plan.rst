===========================================
Clock plan: core_clk skew and the crossings
===========================================

Release 1.1 (run 18, commit 119527c) met every sign-off item, but the
project's clock check measured core_clk's skew at the slow corner as 67.5 ps
against 60. This record gives the registers behind that figure, the cause,
the attempts made at it and their results. Every run went through every
stage to GDS on 8 threads and was judged by ``make check-clocks`` on the
extracted layout at both corners. The clock tree stage was judged with the
flow's own estimate of the tree and with the clock check on the stage's DEF
under the placement's wire estimate.

1. Record on run 18
===================

``make clock-record`` (scripts/clock_record.tcl) lists the 20 earliest and
the 20 latest core_clk registers at one corner, each with its leaf driver,
the nearest clock gate above it and the registers of other clocks that
launch into it or capture from it. Run 18's layout was rebuilt from commit
b4317aa for it, and its clock check agreed with the release figures (mean
381.3 ps, 363.8 to 431.3 ps). The full lists are in
``runs/clock_record_run18_slow.txt`` and ``_fast.txt``. The following table
summarizes the two ends at the slow corner.

======== ===================================== =========== =============================== ==============================
End      Registers                             Arrival     Branch                          Crossing partners
======== ===================================== =========== =============================== ==============================
Earliest core reset synchronizer, first stage  363.8 ps    core root, BUFx4 SLVT leaf      none
Earliest slice entry and lookup registers (18) 364.5 to    slice and identity gates,       none
         and one translation register          365.4 ps    BUFx6f and BUFx16f SLVT leaves
Latest   u_ingress.stage1_bitmap and           427.0 to    stage 1 gate, BUFx4 LVT delay   group_entry (cfg_clk),
         stage1_push_bitmap (12)               431.3 ps    cells of the crossing trim      454.0 to 457.0 ps
Latest   u_status_counters record and          427.1 to    record and counter gates,       read_data and counters_clear
         counter registers (8)                 427.3 ps    BUFx4 LVT delay cells           (cfg_clk), 455.7 to 457.4 ps
======== ===================================== =========== =============================== ==============================

The late class is made of crossing registers, every one of them behind a
delay cell of the clock tree stage's crossing trim: the group table's
readers in the ingress and the counters that the configuration read path
samples. cfg_clk's registers lay at 424.3 to 464.5 ps (mean 455.4 ps), so
the trim lifted their core_clk partners to within 48 ps of cfg_clk's mean,
about 410 ps, in steps of one 28 ps BUFx4 LVT cell. A register that lay
14 ps short after one step took a second step, and the readers came out at
427 to 431 ps.

u_ingress.skid_desc does not sit on that branch. Its 192 registers lie at
365.9 to 372.9 ps (mean 371.1 ps) at the slow corner and at 228.6 to 234.0
ps (mean 232.1 ps) at the fast one, under the skid gate on BUFx6f SLVT
leaves, 10 ps before core_clk's mean at the slow corner and at the mean at
the fast one. Its hold cells therefore do not come from skew. ing_desc's
minimum input delay is 0 ps from the mean arrival, and the derates of 5% on
both clock paths and the 8 ps hold uncertainty leave the input path about
35 ps of hold to find at the fast corner, which four to six HB cells give
and which then cost 176 to 227 ps at the slow corner. The record's own
timing of run 18 gives ing_desc[162] into u_ingress.main_desc[162] as the
worst setup path at func SS (+15.9 ps, six hold cells carrying 226.9 ps);
sign-off's own extraction gave ing_desc[19] into u_ingress.skid_desc[19]
(+7.3 ps, five HB1 cells carrying 176 ps).

2. Cause
========

The clock plan sets cfg_clk's insertion 70 ps after core_clk's, and the
crossing check allows 60 ps between the two ends of a crossing. About 1,500
crossing paths run from the cfg_clk tables into core_clk registers, so those
readers must come after core_clk's mean while core_clk's earliest registers
lie 17 ps before it. The window left for the readers was about 14 ps wide,
and the crossing trim moved registers in 28 ps steps, so a register that
needed one step more than the floor overshot the window. That is a matter
of the plan and of the step size together: either the window is widened
(the tables earlier, the readers' floor from their own partners), or the
steps are made finer, or both.

3. Attempt (a): clock only
==========================

3.1 Clock tree stage, run 19
----------------------------

Run 19 (RTL of commit b4317aa) changed the clock tree stage as follows.

* cfg_clk is balanced to 445 ps, the early side of its band of 450 +- 20
  ps. Run 18's dividers overshot to 458.5 ps at this stage.
* Each crossing register's floor counts from its own partners' arrivals,
  48 ps before the latest of them, rather than from the divided clock's
  mean. Only port registers did so before.
* A crossing register is delayed by a cell from a ladder of 15 buffers
  (sizes x2 to x6f in SLVT, LVT and RVT, 15.8 to 37.7 ps at the slow corner
  on three clock pins), picked to land just past its floor, and a delay
  cell already placed moves up or down the ladder in later passes. No
  register is delayed beyond 46 ps after core_clk's earliest register.
* Leaves that lie more than 10 ps before the mean (15 ps before) get a copy
  of their driver.
* The quarter-rate divider's second flop gets the same SDFHx4 SLVT cell as
  the divider flops, since the earlier divided clocks took 13 ps of setup
  from div_sync into it.

The flow's estimate at the clock tree stage gave core_clk 21,134 registers
from 370.1 to 422.0 ps (mean 385.5 ps), a spread of 51.9 ps, against 67.5
ps for run 18 on the routed layout. The routed layouts of run 19's variants
did not keep it, as the following table shows.

========================================== ======== ======== ========= ============ =========================
Run 19 variant                             Skew SS  Crossing cfg_clk   Setup (flow) Result
                                           (ps)     SS (ps)  mean (ps) final (ps)
========================================== ======== ======== ========= ============ =========================
Floors, ladder, cfg_clk at 445 ps          65.0     58.2     440.6     +7.2         skew missed
Leaf band 10 ps as well                    51.3     49.7     435.6     -4.6         div_sync setup missed
Divider partner flop SDFHx4 SLVT as well   63.3     63.0     444.3     +7.0         skew and crossing missed
========================================== ======== ======== ========= ============ =========================

The second and third variants differ only in one flop's cell, and their
routed arrivals differ by up to 9 ps (cfg_clk's mean by 8.7 ps). From the
estimate to the routed layout, core_clk's earliest registers moved 5 to 12
ps earlier and the delayed readers 3 to 4 ps later. A window of 14 ps cannot
be hit from the placement's estimate alone.

3.2 Routed clock trim, run 20
-----------------------------

Run 20 adds a stage to the routed database's repair (flow/clock_eco.tcl).
On the extracted wires, each register of the three clocks has a window: the
skew limit from its domain's earliest and latest registers, and the
crossing limit from its partners, both at 54 ps, which keeps 6 ps of the
specification's 60 for sign-off's extraction. A leaf driver whose registers
lie outside their window takes the next threshold flavour of the same cell
(SLVT, LVT, RVT), which moves its branch by 3 to 8 ps with the same pins and
no change of wire. A driver at the end of its flavours passes the move to
the driver above it. A move is made only if no register below it would come
within 9 ps of its other bound, a move that left any register further
outside its window is taken back, and a round that makes the worst figure
worse is undone. On run 19's third variant, two rounds took the skew from
63.3 to 56.1 ps and the crossing skew from 62.9 to 56.5 ps in the session's
own timing. The clock check then passed at both corners.

======================== ========= ========= ========= =========
Run 20 (commit b4317aa)  Slow (ps) Limit     Fast (ps) Limit
======================== ========= ========= ========= =========
core_clk skew            56.0      60        37.9      60
cfg_clk skew             40.4      60        24.4      60
xlat_clk skew            14.9      60        11.2      60
Crossing skew            56.6      60        50.4      60
core_clk insertion       380.0     380 +- 20 231.4     none
cfg_clk insertion        444.3     450 +- 20 284.6     none
xlat_clk insertion       437.6     450 +- 20 277.1     none
======================== ========= ========= ========= =========

A first version also stepped cell sizes, which the repair round did not
legalize: the finish stage stopped on six overlapping cells (DPL-0033). The
trim keeps to flavours.

4. Attempt (b): not taken
=========================

The second way, moving the group and context tables into core_clk with the
AXI4-Lite writes crossing into it, was to follow only if the clock alone
could not meet every limit at once. It was not tried: attempt (a) met core_clk's skew,
the crossing skew and each domain's insertion band at both corners on run
20 and again on the changed RTL (section 5), with every port register
within sign-off's band, so the architecture is unchanged.

5. The changed RTL
==================

Runs 21 and 22 took the changed RTL of commit 8d9972c (ing_ready from
core_clk registers alone) through the flow of section 3.

Run 21's first routed trim also stepped cell sizes. The repair round that
follows does not legalize them, and six overlapping cells stopped the
finish stage (DPL-0033), so the trim keeps to flavours. With that, the clock
check passed at both corners (core_clk skew 53.7 ps, crossing skew 58.3 ps,
cfg_clk skew 55.8 ps at SS), but sign-off's slack check missed setup at
func SS by 0.5 ps on div_sync into the quarter-rate divider's second flop,
which the flow's own extraction had read at +9.0 ps. div_sync's budget
counts from core_clk's mean arrival, and the early-leaf band of 10 ps had
raised that mean by 3.5 ps. A setup margin of 12 ps in the routed repair,
and rounds kept for any gain, changed nothing there: no round found a gain
on that path.

Run 22 returned the early-leaf band to 15 ps, and the routed trim moves the
leaves that routing leaves early. At the clock tree stage the flow's
estimate gave core_clk 362.7 to 414.0 ps (mean 380.8 ps), a spread of 51.3
ps, but the dividers overshot cfg_clk's target to 454.8 ps, and 176 crossing
registers could not reach their floors within the ceiling. The clock check
on the stage's DEF, with the placement's wire estimate (which reads every
insertion about 28 ps later than the flow's estimate), gave core_clk skew
53.9 ps (SS) and 37.8 ps (FF) and crossing skew 65.9 and 65.7 ps, so the
crossing skew was left to the routed trim. That trim took core_clk's spread
from 55.4 to 51.4 ps and the crossing skew from 61.6 to 53.6 ps in two
rounds on the extracted wires. The following table gives the clock check on
the routed layout against run 18.

======================== ============== ============== ============== ==============
Item                     Run 18 SS (ps) Run 22 SS (ps) Run 18 FF (ps) Run 22 FF (ps)
======================== ============== ============== ============== ==============
core_clk skew            67.5 (FAIL)    51.3           40.1           35.1
cfg_clk skew             40.2           56.0           24.4           33.9
xlat_clk skew            14.3           10.6           10.4           9.8
Crossing skew            45.9           53.9           50.1           53.0
core_clk insertion       381.3          380.0          232.4          232.8
cfg_clk insertion        455.4          443.3          290.6          281.1
xlat_clk insertion       438.2          438.2          277.9          278.5
======================== ============== ============== ============== ==============

The earliest core_clk register at SS is now an ingress stage 1 descriptor
register (363.3 ps) and the latest u_xlat_unit.status_ready (414.6 ps); the
full lists are in ``runs/clock_record_run22_slow.txt`` and ``_fast.txt``.
cfg_clk's spread grew from 40.2 to 56.0 ps: the cfg_clk reset
synchronizer's output, which the ingress ready register samples, is still
pulled 35 ps ahead of its domain (403.6 ps), and the update registers of
the context update path lie at 459.7 ps. It meets the limit with 4 ps to
spare.

The worst setup path at func SS in sign-off's own extraction was
ing_desc[19] into u_ingress.skid_desc[19] at +7.3 ps in run 18, with five
HB1 hold cells carrying 176 ps. In run 22 it is div_sync into
u_clock_reset.xlat_divider[0] at +5.5 ps, with no hold cell, followed by
div_sync's other two divider flops (+11.5 and +13.4 ps). No ing_desc path
is among the 19 worst paths that the report lists, the best of which is
+72.7 ps. Hold is +7.9 ps at FF.

6. Summary
==========

Attempt (a) closed core_clk's skew at both corners (67.5 to 51.3 ps at SS)
with the crossing skew, every domain's insertion band and sign-off's port
band met. It took two parts: crossing registers placed from their own
partners in fine steps at the clock tree stage, and a trim of threshold
flavours on the routed database, since routing moved branches by up to 12
ps from the placement's estimate. Attempt (b) was not needed. The margins
left are 4 ps on cfg_clk's skew and 6 ps on the crossing skew at SS.
