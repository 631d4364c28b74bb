=============================
Lebrija-MCR integration notes
=============================

Lebrija-MCR is delivered as one flat hard block on ASAP7. Its core is a 1.6:1
rectangle of 310.176 x 194.400 um in a die of 312.336 x 196.560 um, fixed
at RTL freeze (specification, section 10.5). It holds 35 SRAM macros and
85,158 synthesized cells (run 11 of the run records). It runs
on core_clk at 1.5 GHz and divides cfg_clk (/2) and xlat_clk (/4) from it on
the block. Signals route on M1 to M7, and M8 and M9 carry the block's power
mesh, which the chip feeds through bumps on M9. The ports and their behaviour
are given in the interface specification, and the design in the
specification. The frozen outline is measured in the run records.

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
AXI4-Lite                North  cfg_clk    108   730 ps in and out          603.3 ps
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
rows. North pins lie across the north edge and cross the north macro row on
M5 to M7 inside the block, so the chip can reach them from above on any
signal layer. The pin positions are given by the LEF abstract.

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
   core_rst_n this takes 266 core cycles.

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
- xlat_rst_n alone does not stop the ingress or the copy port. Copies that
  waited for a completion are requested again after the reset.
- While core_rst_n or cfg_rst_n is asserted, and until the caches are cleared
  after it, ing_ready is low and xlat_rsp_ready is low.
- A transfer that completes at the clock edge at which a reset asserts can be
  seen by one side only. The chip asserts a block reset together with the
  reset of the unit at the other end of the port, or while that port is idle.

In test mode the block holds its synchronized resets inactive, whatever the
reset pins do.

4. Power and IR drop
====================

The block has one supply, VDD and VSS. Its M8 and M9 mesh is fed at bump sites
on M9, at a 50 um pitch for each rail with VDD and VSS offset by 25 um, under
16 um pads. The chip's bump map over the block must land on these sites, which
the LEF abstract shows as the block's supply pins.

The block's power at full load is estimated at 198 mW, of which 90 mW is
standard cells and 108 mW macros, about 3.3 W/mm2 over the estimated core. Its idle standard-cell
power, with every clock running, is at most 15% of the full-load cell power.
The measured figures are in the run records.

Static IR drop is limited to 2% of the supply on each rail. In a hierarchy the
drops of the levels add, so the limit is shared between them. The block's drop
is counted from its own bump sites, and the block is designed for 1.6%, which
leaves 0.4% for the package and the chip grid above it when the chip holds 2%
in all. The block's signed-off drop is measured in the run records, and the
chip's share is the limit less that figure.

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

The sixteen chains are stitched by location and contain every flop except the
three reset synchronizers. The length of each chain, whether it inverts, and
the element at its end are measured in the run records. Only shift is a
signed-off mode, and capture timing is not checked.

6. Hand-off views
=================

The Makefile builds the views in the following table from the routed layout.

=============== ================================================================ ====================
View            Content                                                          Per
=============== ================================================================ ====================
GDS             Routed layout. Each macro is an empty cell of its name, whose    One
                layout the chip's merge supplies
LEF abstract    Outline, pins, routing obstructions and M9 supply pins           One
Liberty         Timing model of the block, each corner written on its own        Slow and fast corner
Netlist         Routed Verilog netlist with scan chains and clock tree           One
SPEF            Parasitics of the routed layout                                  Slow and fast corner
SDC             Constraints with the reason for every exception                  func and shift mode
=============== ================================================================ ====================

The slow corner is SS at 0.63 V and 100 C, with a 5% derate, and is used for
setup. Hold is checked at the slow and the fast corner. The kit has one set of
extraction rules, so both SPEF files come from the same rules at their own
corner.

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
