=============================
Lebrija-MCR integration notes
=============================

Lebrija-MCR is delivered as one flat hard block on ASAP7. Its core is a 1.6:1
rectangle of 310.176 x 194.400 um in a die of 312.336 x 196.560 um, fixed
at RTL freeze (specification, section 10.5). It holds 35 SRAM macros and
84,566 synthesized logic cells (release 1.3, whose destination enable
register was added by ECO to release 1.2's layout of 84,715). It runs
on core_clk at 1.5 GHz and divides cfg_clk (/2) and xlat_clk (/4) from it on
the block. Signals route on M1 to M7, and M8 and M9 carry the block's power
mesh, which the chip feeds through bumps on M9. The ports and their behaviour
are given in the interface specification, and the design in the
specification. The frozen outline is measured in the run records.

Release 1.3 is release 1.2's routed layout with the DEST_ENABLE register
added by ECO (runs record "ECO run: destination enable (release 1.3)"). Its
outline, pins, pin order and the place of every release 1.2 cell are those
of release 1.2, as sign-off's frozen check found, and 118 cells were added
in free sites. Every view (abstract, netlist, parasitics, constraints and
Liberty) is written again from the new layout and replaces release 1.2's.

Release 1.4 is release 1.3's routed layout with 59 islands of spare cells
added by ECO in free sites (section 9). Its outline, pins, pin order and
the place of every release 1.3 cell are those of release 1.3, and the
function is unchanged. The views are written again from the new layout,
and the netlist and abstract now hold the spares.

1. Clocks and phase
===================

1.1 Clocks
----------

The block takes core_clk and scan_clk at its pins and makes the two divided
clocks itself. The following table gives the latencies that the neighbours
balance to. Insertion delay is the mean latency from the core_clk pin to the
register clock pins at the slow corner, the dividers included.

========== ============ ====================================== ==============
Clock      Period       Source                                 Insertion
========== ============ ====================================== ==============
core_clk   666.7 ps     Pin, switch core PLL                   380 ps
cfg_clk    1,333.3 ps   Divider by 2 of core_clk on the block  450 ps
xlat_clk   2,666.7 ps   Divider by 4 of core_clk on the block  450 ps
scan_clk   10 ns        Pin, chip test controller, shift only  not balanced
========== ============ ====================================== ==============

The following table gives the insertion delay and skew that the project's
clock check measured on the routed layout of release 1.3 (run 24).

========== ============ ============ ============ ============ ==================
Clock      Target       Slow corner  Fast corner  Skew, slow   Skew, fast
========== ============ ============ ============ ============ ==================
core_clk   380 ps       380.0 ps     232.8 ps     51.3 ps      35.2 ps
cfg_clk    450 ps       443.8 ps     281.4 ps     56.2 ps      34.0 ps
xlat_clk   450 ps       438.2 ps     278.5 ps     10.6 ps      9.8 ps
Crossings                                         54.6 ps      53.3 ps
========== ============ ============ ============ ============ ==================

Skew and crossing skew meet the target of 60 ps at both corners. Every port
register lies within sign-off's band of its clock's mean (at most 22.1 ps
from core_clk's, against 33.3 ps, and 39.3 ps from cfg_clk's, against 66.7
ps). The 16 DEST_ENABLE registers hang on the four earliest leaves of the
group table's clock, at 441.2 to 443.0 ps at the slow corner. The cfg_clk
reset synchronizer's output and u_config_regs.control_hold, which the
ingress ready register samples, are clocked about 40 ps ahead of
cfg_clk's mean. cfg_clk is balanced on the early side of its band, so that
the core_clk registers that read its tables lie within 60 ps of both
domains, and its insertion is 6.2 ps below the 450 ps that a neighbour on
the AXI4-Lite port is balanced to.

1.2 Divider phase
-----------------

The dividers have no reset. At the core_clk edge that samples div_sync high,
both restart, and cfg_clk and xlat_clk rise together at the next core_clk
edge. div_sync must be pulsed high for one core cycle before the first reset
is released. A later pulse keeps the phase only if it is sampled a multiple of
four core cycles after the first.

The chip's divider-sync pulse goes to every block that divides core_clk, and
must be sampled on the same core_clk edge in all of them. Neighbours at the
same ratios then share the phase of cfg_clk and xlat_clk. The block does not
drive its divided clocks out. A neighbour on the translation interface or the
AXI4-Lite port clocks its registers on those ports from its own /4 or /2
clock, aligned by the same pulse and balanced to 450 ps, and so has the
block's phase at the boundary.

2. Ports
========

2.1 Budgets and edges
---------------------

Each interface has its own edge and clock, as the following table gives. The
outside delay is the time that the neighbour takes, counted from the mean
clock arrival at the block's registers, and the minimum outside delay is 0 ps
on every port. Every port is timed with a BUFx2_ASAP7_75t_R driver and a 4 fF
load.

======================== ====== ========== ===== ========================== ==============
Interface                Edge   Clock      Pins  Outside delay              Left in block
======================== ====== ========== ===== ========================== ==============
Ingress link             West   core_clk   194   270 ps in and on ing_ready 396.7 ps
Copy output              East   core_clk   201   330 ps out and on          336.7 ps
                                                 copy_ready
Translation interface    North  xlat_clk   164   1,200 ps in and out        1,466.7 ps
AXI4-Lite                North  cfg_clk    106   730 ps in and out          603.3 ps
core_clk, div_sync,      North  core_clk   5     Set in the constraints
resets
Test                     South  scan_clk   35    Set in the constraints
======================== ====== ========== ===== ========================== ==============

The block's share still loses the setup uncertainty of 3% of the period. The
budgets of div_sync and the test ports are given, with their reasons, in the
constraints. The resets are asynchronous inputs and have no budget.

2.2 Pin placement
-----------------

West and east pins lie along the middle of their edges, between the two macro
rows, on the horizontal layers M4 and M6. North and south pins are on the
vertical layers M5 and M7, and north pins cross the north macro row on M5 to
M7 inside the block, so the chip can reach them from above on any signal
layer. The following table gives the pin map of the LEF abstract, in which
run 11 and the release run place the pins alike. The span is the range of
pin centres along the edge, from the south-west corner.

============= ====== ===== ===== ===== ===== ===== ==================
Pins          Edge   M4    M5    M6    M7    Total Span (um)
============= ====== ===== ===== ===== ===== ===== ==================
``ing_*``     West   107         87          194   91.6 to 141.5
``copy_*``    East   119         82          201   76.0 to 186.5
``xlat_*``    North        100         64    164   154.1 to 237.0
``axi_*``     North        61          45    106   10.0 to 243.2
core_clk      North                    1     1     95.6
div_sync      North        1                 1     219.5
Resets        North        2           1     3     184.8 to 212.0
Test          South        21          14    35    10.0 to 155.9
============= ====== ===== ===== ===== ===== ===== ==================

The exact position of each pin is given by the LEF abstract. The GDS has the
same pins on the same layers and at the same places, and the pin set equals
the ports of the RTL top, 705 signal bits in all (view checks on run 11 and
the release run).

3. Reset sequencing
===================

3.1 Power-up
------------

The chip brings the block out of reset in the following order:

1. core_clk runs at its frequency.
2. div_sync is pulsed for one core cycle.
3. core_rst_n, cfg_rst_n and xlat_rst_n are held low for at least their
   minimum lengths and then released in any order.
4. ing_ready rises, and STATUS bit 0 is set, within 300 core cycles of the
   last release, once every translation cache has been cleared. After
   core_rst_n the first descriptor is accepted 268 core cycles after the
   first core_clk edge that samples the release (specification, section
   8.6).

The minimum lengths are 16 cycles of each reset's own clock, as the following
table gives.

============ ============== ============== ==============
Reset        Own clock      Core cycles    Time
============ ============== ============== ==============
core_rst_n   core_clk       16             10.7 ns
cfg_rst_n    cfg_clk        32             21.3 ns
xlat_rst_n   xlat_clk       64             42.7 ns
============ ============== ============== ==============

3.2 Resets in operation
-----------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer inside the block, so its release needs no timing at the chip
level. What each reset alone does is given in the interface specification,
section 6. The following points concern the units at the other end of each
port.

- core_rst_n withdraws copy_valid and xlat_req_valid without a transfer. The
  crossbar and the translation agent must accept a beat or request that
  disappears in this way.
- With core_rst_n alone, the agent must still complete every request that it
  has accepted, because the block keeps those tags busy until their
  completions arrive.
- With xlat_rst_n, the agent must be reset too. It must forget every request
  and invalidation that it holds and send no response for them after the
  reset. An acknowledgement waiting on xlat_done is withdrawn, so the agent
  must not wait for it, and it may send the invalidation again.
- xlat_rst_n alone does not stop the copy port. It closes the ingress while
  its cache clear runs, because ing_ready follows STATUS.ready. ing_ready is
  low from 12 core cycles after xlat_clk edge 2 until 277 core cycles after
  xlat_clk edge 1, whatever the length of the reset (interface
  specification, section 6.2). Copies that waited for a completion are
  requested again after the reset.
- A global invalidation closes the ingress in the same way for about 260
  core cycles, and a PASID invalidation for about 520 while its context walk
  runs (interface specification, section 3.3).
- While core_rst_n or cfg_rst_n is asserted, and until the caches are cleared
  after it, ing_ready is low. xlat_rsp_ready is low during core_rst_n and
  while any cache is cleared whole or walked, so it rises during a cfg_rst_n
  that outlasts its clear.
- Under cfg_rst_n, ing_ready falls one core cycle later than the AXI4-Lite
  readies, and both ports make their last transfer before cfg_clk edge 3
  (interface specification, section 6.1). A descriptor accepted at the last
  core_clk edge before it can leave with copy_error 3 or 2.
- A transfer that completes at the clock edge at which a reset asserts can be
  seen by one side only. The chip asserts a block reset together with the
  reset of the unit at the other end of the port, or while that port is idle.

In test mode the block holds its synchronized resets inactive, whatever the
reset pins do.

4. Power and IR drop
====================

4.1 Supply and bumps
--------------------

The block has one supply, VDD and VSS. Its M8 and M9 mesh is fed at bump
sites on M9 under 16 um pads. The sites form seven columns at x = 6.168 um
and every 50 um after it, and in each column VDD and VSS alternate every
25 um, as the following table gives. The chip's bump map over the block must
land on these sites. The LEF abstract gives the M9 straps (2 um wide, 50 for
VDD and 49 for VSS) as the supply pins, and the sites lie on them.

====== ================================= ==========================
Net    Pad centres, y (um)               Sites
====== ================================= ==========================
VDD    10.78, 60.78, 110.78, 160.78      28 (7 columns of 4)
VSS    35.78, 85.78, 135.78, 185.78      28 (7 columns of 4)
====== ================================= ==========================

4.2 Static drop
---------------

Static IR drop is limited to 2% of the supply on each rail. In a hierarchy
the drops of the levels add, so the limit is shared between them. The block's
drop is counted from its own bump sites, and the block is designed for 1.6%,
which leaves 0.4% for the package and the chip grid above it when the chip
holds 2% in all. The following table gives the sign-off figures of run 34.

====== ============= =========== ============================================
Rail   Run 34        Block share Remark
====== ============= =========== ============================================
VDD    1.84%         1.6%        Within the 2% limit, not within the share
VSS    1.89%         1.6%        Within the 2% limit, not within the share
====== ============= =========== ============================================

The block meets the 2% limit but misses its 1.6% share, so the chip keeps
only 0.11% of drop for the levels above it. The worst point is the centre
header macro, and the cells beside it read 1.83% on VDD and 1.52% on VSS.
The drop rests on the macro power estimates of section 7.

4.3 Power
---------

The block's power at full load was planned at 198 mW, of which 90 mW is
standard cells and 108 mW macros. Its idle standard-cell power, with every
clock running and no traffic, may be at most 15% of the full-load cell
power. The following table gives the figures that the project's power check
measured on the release run's routed netlist and parasitics at the typical
corner,
with the testbench's workload.

=========================== ============ ============ ============
Figure                      Full load    Idle         Ratio
=========================== ============ ============ ============
Standard cells              34.014 mW    4.037 mW     11.9%
Macros (estimate)           36.915 mW    4.524 mW
=========================== ============ ============ ============

Sign-off's IR analysis of the release run took 178.4 mW in all, 145.0 mW
of it macros, since it adds each macro's clock-pin energy to the estimates.
The cache macros are clocked only when accessed. The macro figures
rest on the typical-only macro views and are estimates.

5. Scan
=======

The test ports are on the south edge, as the following table gives.

============== ===== ===== ===============================================================
Port           Dir   Width Use
============== ===== ===== ===============================================================
scan_clk       in    1     Shift clock, 100 MHz
scan_en        in    1     Selects the scan path of every flop
test_mode      in    1     Selects scan_clk on every clock root, forces clock gates on,
                           holds the resets inactive
scan_in        in    16    Chain inputs
scan_out       out   16    Chain outputs
============== ===== ===== ===============================================================

In the shift mode, test_mode and scan_en are 1 and only scan_clk runs, at
100 MHz. core_clk is stopped and div_sync has no effect. The divider flops are
on the chains, so their phase is lost in test. Before functional operation
resumes, div_sync must be pulsed again and the block reset as at power-up.

The sixteen chains are stitched by location and contain every flop, the
reset synchronizers included. In the release run they hold 22,764 flops,
1,422 to 1,423 a chain. The inversion of each chain and the element at its end are
measured in the run records. Only shift is a signed-off mode, and capture
timing is not checked.

6. Hand-off views
=================

6.1 Views
---------

The Makefile builds the views in the following table from the routed layout.
The project's view check (``make check-views``) compares them with the
layout and with the specification.

=============== ====================================== ==================================================
View            Use                                    What it leaves out
=============== ====================================== ==================================================
GDS             Routed layout for the chip's merge     Macro layouts: each macro is an empty cell of its
                                                       name, which the chip's merge supplies
LEF abstract    Chip floorplan and routing             Everything inside the block but pins and supply
                                                       straps: every layer M1 to M9 is obstructed over
                                                       the whole die
Liberty         Chip timing, func and shift at the     Paths inside the block, and every clock but
                slow, fast and typical corners         core_clk: each port is related to core_clk
Netlist         Chip netlist, simulation, LVS          Timing views of the 154,880 fill, decap and tap
                                                       cells, which connect nothing
SPEF            Flat timing of the block in the chip   A second set of rules: one file serves every
                                                       corner, since the kit has one set
SDC             Constraints of each mode with the      The chip's own clocks and budgets
                reason for every exception
=============== ====================================== ==================================================

The slow corner is SS at 0.63 V and 100 C, with a 5% derate, and is used for
setup. Hold is checked at the slow and the fast corner.

6.2 Using the Liberty views
---------------------------

Each port's arcs are related to the core_clk pin, the translation and
AXI4-Lite ports included, and the arcs hold the block's own tree. The chip
therefore times the block with its clock propagated to the core_clk pin, and
a port on a divided clock needs the chip's own /2 or /4 clock at the
neighbour and a multicycle relation to core_clk at the block. The setup and
hold arcs hold the block's 5% derate, and the delay arcs take the chip's
derate.

The view check compares one port of each interface and direction in every
view that ``make views`` writes, both modes at the slow, fast and typical
corners, with the block's own timing of the same ports (runs record
"Hand-off views and power check", section 10, release 1.3). Every compared
arc agrees within 1.6 ps, ing_ready's clock-to-output within 1.1 ps and
axi_awaddr[2]'s hold requirement within 1.6 ps. The views are written with
each input arc of a gate timed alone, as a chip-level timer reads them. In
release 1.2 the view sessions timed two inputs of one gate on the same net
as switching together, and the functional views asked 17.2 ps (slow) and
12.4 ps (typical) more hold at axi_awaddr[2] than the block needs.
Earlier views (run 11) carried the layout tool's crosstalk margin in every arc
and were 30 to 250 ps pessimistic.

7. Estimates
============

Some figures rest on models that are not final, as the following table gives.
They are estimates until the run that replaces them.

=============================== ================================================ ===========================
Figure                          Basis                                            Replaced by
=============================== ================================================ ===========================
Timing at every macro pin, and  Typical-only macro views with a 10% derate       Real macro views
the block's Liberty views
Macro power                     3 mW per 256x64 and 4 mW per 128x64 macro        Real macro views
IR drop                         Macro power above and the workload's activity    Sign-off IR run
Full-load and idle power        The testbench's workload at the typical corner   Measured in run records
Outline                         Trial synthesis at QUEUE_DEPTH = 4, every flop   Floorplan run, and the
                                at its scan twin's area                          netlist at RTL freeze
=============================== ================================================ ===========================

8. Destination link down
========================

8.1 Taking a port out and back
------------------------------

When the link of a destination port goes down, firmware takes that port out
of every multicast group with one write to DEST_ENABLE, and the 64 group
entries stay as they are. A DEST_ENABLE write is not ordered against the
descriptors in flight (interface specification, section 4), so firmware
holds the ingress around it. The sequence is:

1. Write CONTROL.hold = 1.
2. Wait until the block has drained, which is when the beat with copy_last
   of every descriptor accepted before ing_ready fell has left the copy
   port.
3. Write DEST_ENABLE with the port's bit cleared.
4. Write CONTROL.hold = 0.

After step 2 no copy for the port is left in the block, and after step 3 no
new one can enter, so the port has had every copy that it will get when the
hold is released. Bringing the port back is the single write of step 3 with
its bit set. A descriptor in flight may then be replicated to the port or
not, and either outcome is correct.

The block has no status bit that shows it is empty. The beat with copy_last
is the last beat of its descriptor to leave, so the drain is seen where the
switch frees the payloads: every handle of the descriptors accepted before
the hold has been freed.

The following points concern the switch and firmware around the sequence.

- Copies to the port that were fanned out before step 3 leave normally. The
  crossbar must keep accepting beats for that copy_dest until the drain ends,
  and may discard them, because a beat that is not accepted holds the copy
  port for every destination.
- A descriptor whose group holds no enabled destination other than its
  src_port is unmapped. It leaves as one beat with copy_error 2 to src_port,
  counts in ERROR_BEATS and can be held in the fault record.
- A write changes every byte whose strobe is set, so firmware writes all 16
  enable bits (wstrb 0x3) from a copy of the register that it keeps or reads
  first.
- cfg_rst_n sets every bit of DEST_ENABLE. A port whose link is still down
  must be disabled again before the group table is written back.

9. Spare cells
==============

9.1 Islands
-----------

Release 1.4 carries spare cells, so that a logic fault found after tape-out
can be fixed by a change of the metal and via layers alone. They stand in 59
islands of 18 spare cells each, 1,062 in all, which is 1.05% of the 100,947
placed logic cells of release 1.3. Each island also holds the tie cells of
its spares. The islands sit on a lattice over the standard-cell area, in
free sites, and the place of every release 1.3 cell is unchanged.

The lattice's columns are the 13 gaps between the macros of the top row,
about 21.6 um apart: the pin channels between a slice's two ways, and the
channels between slices. Its nine rows are evenly spaced from 15 um above
the core's bottom to 15 um below its top, 20.5 um apart. An island takes
each lattice point whose column and row are both even or both odd, which
gives a grid of 7 x 5 islands at the macro-pair pitch with a grid of 6 x 4
set between them. The central band, which holds the slices' lookup and
queue logic, ingress, egress and the configuration registers, therefore
has 33 islands on 124 um of height, and each macro row 13 on 42 um, in its
channels. The rows are cut 1 um from every macro, so no spare lies in a
macro's halo.

No placed logic cell lies farther from an island than 26.8 um (output12542,
at the top of the channel between slices 5 and 6), and 95% lie within
17.3 um, measured from each cell's centre to the nearest island's outline
(run 26). A spare is therefore reached from any failing gate with a wire of
the length that the router already gives a signal of the block.

9.2 Mix
-------

The mix follows the fixes that the block's logic would need: a term added
to a decode or a compare, an inverted or masked bit, a select, and a delayed
or held enable. Drive strengths are those that the routed netlist uses most
for each function. The gates are LVT, the flavour of the block's flops and
clock cells. A flavour is set by implant layers, not by metal, so the gates
that a fix on a near-critical path takes first also come in SLVT. The
following table gives one island's cells.

============== ===== ======= ============================================ ================
Cell           Count Flavour Use in a fix                                 Netlist count
============== ===== ======= ============================================ ================
INVx1          2     L, SL   Inverted bit, polarity of an enable          18,541
INVx2          1     L       Inverted bit with a larger load              2,892
BUFx4          1     L       Delayed or rebuffered enable                 1,262
NAND2x1        2     L, SL   Decode term, masked bit                      424
NOR2x1         2     L, SL   Decode term, masked bit                      953
AND2x2         1     L       Mask or qualifier without inversion          3,663
AO21x1         1     L       Select or merge of two terms                 3,030
OA21x2         1     L       Qualified select                             1,187
AOI21x1        1     SL      Select term on a near-critical path          714
OAI21x1        1     L       Qualified select with inversion              383
AO32x1         1     L       Two-way select with enables, the netlist's   10,510
                             most used gate
XOR2x2         1     L       Compare bit, parity, inversion by a control  2,428
XNOR2x2        1     L       Compare bit                                  1,327
DFFHQNx1       1     L       Pipeline or delay stage of a signal          none
DFFASRHQNx1    1     L       State bit that a reset must clear or set     none
============== ===== ======= ============================================ ================

The block's own registers are scan flops (SDFHx1), which a spare does not
need, since spares are off the scan chains. With the 236 SLVT spares, the
SLVT share of the standard cells stays at 14.9% (15,279 of 102,304, run 26),
well inside the specification's 32%. The spares and their tie cells leak
3.3 uW at the typical corner (run 26), 2.0 uW of it in the SLVT cells.

9.3 Tie-off and names
---------------------

Every spare input is tied through a tie cell of its own island: four TIELOx1
cells take the inputs of the island's spares in order of place, about ten
pins each, and one TIEHIx1 holds the set and reset of the reset-form flop
inactive. The tie nets are short (12.0 um at most, half-perimeter of the
pins) and are routed on M2 and M3 for 88% of their length (run 26). A fix
cuts one pin from its tie net and joins it elsewhere without touching the
rest.
Outputs stay open. The spare flops' clock pins are tied low, so the clock
trees and their power are those of release 1.3, and the clock nets kept
their wires while the tie nets were routed. A fix that
uses a spare flop joins its clock pin to the nearest leaf net of its
domain's tree, and its clock figures are then measured again.

Names give the island and the function, so that an ECO script finds a
spare by place and type. The island at lattice column CC and row RR is
spare_cCCrRR, its spares are spare_cCCrRR_FUNCTION_K (FUNCTION one of inv,
buf, nand2, nor2, and2, ao21, oa21, aoi21, oai21, ao32, xor2, xnor2, dff and
dffr), its tie cells spare_cCCrRR_tielo_K and spare_cCCrRR_tiehi_K, and its
tie nets spare_cCCrRR_lo_K and spare_cCCrRR_hi_K. The spares and tie cells
are marked do-not-touch in the layout database, so that repair and
optimization leave them alone.

The spare flops are not on the scan chains. The project's scan check tells
them from functional flops by their names, lists them, and fails on any
other flop that no chain reaches. A flop taken into use by a fix is scan
tested only if the fix builds its scan multiplexer from spares and cuts a
chain through it, as release 1.5 does (section 9.5). The check then takes
the flop as a functional one from the fix's list of spares in use.

9.4 A metal-only fix
--------------------

A fix is written as an edit list of pins and the nets that they join or
leave. The layout's metal-only ECO stage reads it into release 1.4's final
database, reconnects the pins, and routes only the nets that gained or lost
a pin again. It adds, moves and resizes no cell and leaves the fill as it
is, so every base layer of the GDS stays that of release 1.4. A rehearsal
of the stage on one island is recorded in the run records ("Spare-cell
islands (release 1.4)", section 5).

9.5 Release 1.6
---------------

The overflow register of FAULT_INFO (interface specification, section 5) is
an ordinary register of the RTL from release 1.6. It takes the ungated
core_clk root, since the record's own gate is closed while valid is set, and
it is on a scan chain like any other. No spare cell is in use.

Release 1.6 is implemented from its RTL again, so its layout is new. Every
pin keeps the edge of specification, section 10.3, but the pin placer puts
them along each edge by the new netlist: 668 of the 707 pins moved, by 2.6
um at the median and 83.3 um at most (run 34 against run 28). The outline
is unchanged. Chip integration must take release 1.6's abstract, netlist,
parasitics and timing views together.

