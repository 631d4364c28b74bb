==========================
Lebrija-MCR specification
==========================

Lebrija-MCR is the multicast write replication and per-copy address
translation block of a 16-port PCIe switch. Each posted write to a multicast
group arrives as a 192-bit descriptor, is stored once, and leaves as one
translated copy for each destination port of its group. Every destination has
its own translation cache, translation pipeline and ordering queue, so a miss
in one destination does not hold up the others while that destination's queue
has room. A 17-way arbiter sends one copy
per core cycle to the crossbar. The block is one flat level on ASAP7 at
1.5 GHz, with 35 SRAM macros and about 84,000 synthesized cells at the planned
queue depth.

The ports, descriptor fields, registers, reset outcomes and the outcome of
every pair of requests that can meet are given in the interface specification.
This document gives the design behind them, its clocks, resets, test structure
and floorplan, and derives its sizes and margins.

1. Function
===========

1.1 Units
---------

The design contains the units in the following table, one module for each.
SRAMs, clock gates, clock muxes and reset synchronizers sit behind wrappers.
The cell counts are estimates at QUEUE_DEPTH = 12, and the synthesized count
is measured in the run records.

================= ============================================================ ================== ===========
Unit              Function                                                     Clock              Cells
================= ============================================================ ================== ===========
clock_reset       Test muxes, dividers, root clock gates, reset synchronizers  core_clk           200
ingress           Input register, group and PASID lookup, header allocation,   core_clk           4,000
                  copy fan-out with destination credits
header_store      Three 128x64 two-port macros, 128 reference counts,          core_clk           3,000
                  free list
dest_slice (16)   Translation cache of two 256x64 macros, three lookup         core_clk           4,000 each
                  stages, fill and invalidation engine, ordering queue, head
                  register
xlat_unit         Request selection, outstanding request table, response       core_clk, xlat_clk 3,500
                  broadcast, crossings to xlat_clk
egress            17-way round-robin arbiter, header read, output FIFO and     core_clk           3,000
                  credits
config_regs       AXI4-Lite slave, group and context tables                    cfg_clk            2,000
status_counters   Event counters and fault record                              core_clk           1,500
================= ============================================================ ================== ===========

1.2 Size parameter
------------------

QUEUE_DEPTH is the number of entries of each destination's ordering queue,
the head register included. It is 12 as planned and may be set from 4 to 14.
Each queue entry holds a header index (7 bits), a context (4), a virtual page
(36), a physical page (30) and a state (3), with a 40-bit comparator for the
broadcast. At about 240 cells for each of 192 entries, the queues make 46,000
of the 84,000 cells. QUEUE_DEPTH = 4 removes about 31,000 cells and leaves
room for only four waiting copies per destination, while hit throughput is
unchanged (section 11.1).

2. Pipeline
===========

2.1 Stage map
-------------

An all-hit write into an idle block passes the stages in the following
table. Edge 0 is the core_clk edge at which the descriptor is accepted, and a
copy leaves at the edge at which copy_valid and copy_ready are both high.

==== ==========================================================================================
Edge Stage
==== ==========================================================================================
0    Descriptor captured in the input register
1    Group bitmap, context, source-port mask, free header index and destination credits
     registered
2    Header written, each copy in lookup stage 1 of its slice with its cache read address
3    Both ways of the cache sample the address (lookup stage 2)
4    Read data registered (lookup stage 3)
5    Compare result written into the queue tail, or directly into an empty head register
6    Grant registered with destination, header index, physical page and state, and the
     header macros sample the read address from the arbiter
7    Header read data and physical page in the port register, copy_valid high
8    First copy leaves
==== ==========================================================================================

The first copy therefore leaves eight cycles after acceptance, one cycle inside
the limit of nine. The header macros take their read address directly from the
arbiter's index mux in the grant cycle, because a registered read address
would add two edges and miss the limit. The other copies of the write follow
one per cycle.

2.2 Ingress
-----------

The input register and ing_ready are on an ungated clock branch, so the first
descriptor into an idle block is captured. Between edges 0 and 1 the group
table gives the 16-bit bitmap, the context table gives the lowest-numbered
valid context whose PASID matches, and the bit of src_port is cleared. At
edge 1 a free header index and the destination credits are registered.

A descriptor is fanned out when a header is free and every destination in its
bitmap has a credit. All of its copies then enter their slices' lookup stage 1
at the same edge, and the header's reference count is loaded with the number
of copies. A descriptor that lacks a credit or a header waits in the ingress,
and the descriptors behind it wait too. ing_ready is driven from a register,
so the ingress has room for one more descriptor after it decides to stop.

An unmapped descriptor (no valid context for its PASID, or an empty bitmap)
takes a header with a count of one and goes to the error path, the arbiter's
seventeenth input. Its beat carries copy_error 2 and copy_dest equal to
src_port.

2.3 Destination credits
-----------------------

Each destination starts with QUEUE_DEPTH + 3 credits, one for each of its
three lookup stages and each queue entry. A credit is taken when a copy is
fanned out and returned when the copy is granted. The derivation of this
number is in section 11.1.

2.4 Ordering queue and head register
------------------------------------

Copies enter their destination's queue in acceptance order and leave it from
the head register. The head register is a full queue entry and takes part in
every broadcast. A pop reloads the head from the next entry in the same cycle,
and a result written to that entry in the same cycle is forwarded into the
reload, so one destination can be granted on consecutive cycles. Only the head
can be granted, and only in HIT, FAULT or ABORTED. Later copies to the same
destination stay behind a head that waits for a translation, while other
destinations keep issuing.

3. Translation
==============

3.1 Cache organisation
----------------------

Each slice has a 2-way cache of 512 entries, one way in each of its two 256x64
macros. The set index is vpn[7:0], and the tag is vpn[35:8]. A cache entry
holds the fields in the following table, whose positions are fixed in the
package.

========= ====== =========================================================
Field     Bits   Description
========= ====== =========================================================
valid     63     Entry holds a translation
write_ok  62     Page may be written
context   61:58  Context index of the translation
tag       57:30  vpn[35:8]
ppn       29:0   Physical page number
========= ====== =========================================================

An entry is tagged with a context index, not a PASID, which is why a context
rewrite must clear the caches (section 6.2). A lookup that hits both ways uses
way 0. A fill writes an invalid way first, else the way named by the slice's
replacement bit. The bit flips after every fill that replaces a valid entry.

3.2 Lookup stages
-----------------

The three lookup stages are registers of their own, outside QUEUE_DEPTH. Every
copy carries its header index, context and virtual page through the stages, and
each stage compares them with the broadcast (section 3.5). In stage 3 the read
data of both ways is compared with the copy's context and tag. The result is
written at edge 5 as HIT with the physical page if a valid entry matches with
write_ok, FAULT if it matches without write_ok, and MISS otherwise.

The cache macros are single-port. A fill, an invalidation and the reset clear
take the macros before a lookup, and lookup stage 1 of that slice waits while
they do.

3.3 Copy states
---------------

A copy is in one of the states in the following table from lookup stage 1
until it is granted. Their encoding is left to the RTL.

=========== ======================================================= ===================
State       Meaning                                                 Granted as
=========== ======================================================= ===================
LOOKUP      In a lookup stage                                       Not grantable
MISS        No translation, not yet requested                       Not grantable
REQUESTED   A tag is outstanding for its context and page           Not grantable
HIT         Holds a physical page with write permission             copy_error 0
FAULT       Translation failed or lacks write permission            copy_error 1
ABORTED     Lost its context through cfg_rst_n (section 8.3)        copy_error 3
=========== ======================================================= ===================

3.4 Request selection
---------------------

Each slice offers its oldest MISS copy to the request selector, which takes
the offers round-robin over the slices. The selector searches the outstanding
request table for a live entry with the same context and page. If one is found,
the copy becomes REQUESTED and no request is sent. Otherwise the selector takes
a free tag, writes the context and page into its entry, and the copy becomes
REQUESTED. The request is then offered on xlat_req at the next xlat_clk edge,
with the PASID of the copy's context. A new tag is taken only when the request
register is empty, so at most one request leaves per xlat_clk cycle.

The outstanding request table holds 16 entries, one per tag. It belongs to the
translation interface. It is clocked by core_clk but cleared only by
xlat_rst_n, which it sees across the crossing, so core_rst_n leaves its tags
busy. Each entry holds its context, page, a busy bit and a stale bit. An entry is busy from its
allocation until its completion is accepted. A stale entry is never found by
the selector's search, and its completion is broadcast to no copy and fills no
cache. Entries become stale when core_rst_n or cfg_rst_n is seen, because the
copies that they served are gone and a new copy with the same context and page
would otherwise wait on a completion meant for the old context. A request that
core_rst_n withdraws before xlat_req has transferred it frees its tag at once,
since the agent never saw it.

3.5 Completions and the broadcast
---------------------------------

Responses are taken one at a time in arrival order. Each response passes from
the response register, on xlat_clk, into a broadcast register near each slice,
on core_clk. The broadcast carries a 16-bit context mask, the page and the
result, and it is compared with every copy in the block, in the lookup stages,
the queues and the head registers alike. For a completion the mask holds the
context of the tag's entry.

A completion gives its result to every matching copy in LOOKUP, MISS or
REQUESTED. A copy in a lookup stage then ignores its own lookup result. The
result is HIT with xlat_rsp_ppn, or FAULT when xlat_rsp_fault is set or
xlat_rsp_write_ok is clear. Unless fault is set, each slice that had a matching
copy then fills its cache. The fill reads the set first and writes only if the
page is absent, so a page is never held twice in one set. A completion for a
tag that is not busy, or whose entry is stale, matches nothing.

The tag's entry stops matching the selector's search at the edge at which the
completion is broadcast. A copy that misses after that edge therefore sends a
new request, because the completion has already passed it. A copy offered to
the selector in the same cycle as a matching completion takes the completion
and does not become REQUESTED.

4. Arbiter loop, reference counts and output
============================================

4.1 Arbiter
-----------

The 17-way round-robin arbiter grants one copy per cycle over the 16 head
registers and the error path, whenever an output credit is free. The grant
registers the destination, header index, physical page and state of the
granted copy, and the header macros sample the read address at the same edge.
The loop from the head registers through the arbiter to the pop select and
the head reload is the critical path of the block and cannot take a second
cycle. Its budget is in section 11.2.

The 16 head registers, the queue pointers, the arbiter and the grant
registers share one clock branch, gated only as a whole, so the launch and
capture of the loop share their clock path. Each head register sits at the
inner end of its slice's column, next to the centre line.

4.2 Reference counts
--------------------

Each of the 128 headers has a 5-bit reference count, loaded with the number of
copies at allocation. The count of a granted header is decremented in the
cycle after the grant through a decrementer of its own, so consecutive grants
of one header never read a stale count. The beat whose decrement reaches zero
carries copy_last, and its header index returns to the free list in the same
cycle.

4.3 Output FIFO and credits
---------------------------

The output FIFO holds four beats, and its head is the port register. The
arbiter holds four credits. A credit is taken at a grant and returns at the
edge at which its beat leaves. copy_ready reaches only registers, the credit
counter among them, so copy_ready has a full cycle from its pin. Section 11.3
shows that four credits keep the port busy every cycle while copy_ready stays
high.

A translated beat carries the header with bits 47:12 replaced by the
zero-extended physical page. FAULT, ABORTED and unmapped beats carry the header
unchanged.

5. Invalidation and ordering
============================

5.1 Invalidations
-----------------

An invalidation is matched against every valid context whose PASID equals
xlat_rsp_pasid, so a PASID held by two contexts is removed from both. A
global invalidation matches every context. The
broadcast then turns every matching HIT copy, in a queue or a head register,
back to MISS, and every matching copy in a lookup stage to MISS whatever its
lookup finds. MISS, REQUESTED and FAULT copies are left as they are. Each
slice clears the matching entries from its cache, as the following table
gives. Both ways of a set are accessed together, one access per core cycle.

===================== ================================================ ====================
Kind                  Cache action in each slice                       Macro accesses
===================== ================================================ ====================
Invalidate page       Read one set, write it if it held a match        1 or 2
Invalidate PASID      Read every set, write each set with a match      256 to 512
Invalidate all        Write every set invalid                          256
===================== ================================================ ====================

The acknowledgement is offered on xlat_done when all of the following hold:

- every slice has finished its clear,
- no cache read issued before the clear is still in a lookup stage,
- every copy granted before the broadcast has left the copy port.

A copy granted at the edge at which the invalidation is broadcast counts as
granted before it. It leaves with its old translation, and the acknowledgement
waits for it. xlat_rsp_ready stays low from the acceptance of an invalidation
until its acknowledgement has transferred.

5.2 Order of operations
-----------------------

Every macro access of a slice follows broadcast order. A fill of one response
is written before the clear of a later invalidation reads the set, so a
completion followed by an invalidation of the same page leaves the page
invalid. Copies to one destination leave in acceptance order, because they
pass one queue. Copies of one descriptor to different destinations, and
unmapped beats against copies, leave in any order.

5.3 Same-cycle rules
--------------------

Where two updates meet one copy in one cycle, the following table gives the
outcome. Each rule is checked by the pipeline model (section 12).

================================================= ============================================================
Events in one cycle                               Outcome
================================================= ============================================================
Completion and a lookup result                    Completion's result, lookup result ignored
Invalidation and a lookup hit                     MISS
Completion and the selector's MISS to REQUESTED   Completion's result
Broadcast and a pop that reloads the head         The reloaded head takes the broadcast's result
Invalidation and a grant of the matching copy     Granted. The acknowledgement waits for the beat
Completion broadcast and the selector's search    The search no longer finds the tag
================================================= ============================================================

6. Configuration tables
=======================

6.1 Group table
---------------

A group-table write takes effect at the cfg_clk edge that writes it. All 16
bits of an entry change at that edge, so each descriptor sees the whole old or
the whole new bitmap.

6.2 Context table
-----------------

A write that sets an invalid context valid, or leaves a context unchanged,
takes effect at once. A write that changes or clears a valid context is held,
and config_regs and the core logic run a four-phase handshake on it. The core
side first stops the ingress. Then it waits until every copy of that context
has left the block, and requests sent meanwhile still carry the old PASID.
Every slice then clears that context from its cache by a walk like a PASID
invalidation. Only then does the write take effect and its response return. STATUS bit 1 is
set while a held write is in progress.

7. Clocks
=========

7.1 Clock domains
-----------------

The block has the four clocks in the following table. Insertion delay is the
mean latency from the core_clk port to the register clock pins at the slow
corner. Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps.

========== ========================================= ============ ============ ================
Clock      Source                                    Period       Insertion    Setup uncertainty
========== ========================================= ============ ============ ================
core_clk   Port, switch core PLL                     666.7 ps     380 ps       20 ps
cfg_clk    Divider by 2 on the block                 1,333.3 ps   450 ps       40 ps
xlat_clk   Divider by 4 on the block                 2,666.7 ps   450 ps       80 ps
scan_clk   Port, chip test controller, shift only    10 ns        not set      300 ps
========== ========================================= ============ ============ ================

7.2 Clock structure
-------------------

A test mux on core_clk selects scan_clk when test_mode is high. The /2 and /4
dividers run on that muxed root, ahead of every gate, and restart on the
core_clk edge that samples div_sync high. cfg_clk and xlat_clk then rise
together at the next core_clk edge. A second test mux after each divider
selects the muxed root in test. Root clock gates follow, one for each slice,
one for the ingress and header store, one for the branch of head registers and
arbiter, and one for the rest of the egress. Every queue entry has a leaf gate
of its own, enabled only when the entry is written.

The gates sit downstream of the dividers, so closing a gate never moves the
phase of a divided clock, and every timed crossing keeps its alignment.

7.3 Gate enables
----------------

A gate's enable comes from a register on an ungated or already enabled branch,
one cycle before the first register behind the gate loads. The ingress input
register, ing_ready, the response register of the translation interface and
the enable registers are therefore on ungated branches. Gates are forced on
during reset and in test.

7.4 Crossings
-------------

Every crossing between core_clk and a divided clock is a timed synchronous
path, and no crossing has a synchronizer. The following table lists them. Each
is timed in one core period, because the capturing edge can follow the
launching edge by one core cycle. Any exception on them is listed in the
constraints with its reason.

============================ ==========================================================================
Direction                    Signals
============================ ==========================================================================
cfg_clk to core_clk          Tables, CONTROL, counter and fault clears, context-update request, cfg reset
core_clk to cfg_clk          Counters, fault record, STATUS, context-update done, core reset
xlat_clk to core_clk         Response register to broadcast registers, transfer strobes, xlat reset
core_clk to xlat_clk         Request register load, acknowledgement, core reset for the readies
============================ ==========================================================================

The two registers of each crossing path must see clock arrivals within 60 ps.
The insertion targets are 70 ps apart, so core_clk registers on crossing paths
are placed late in their domain and divided registers early in theirs, by at
least 10 ps in all. Because the divided clocks arrive later, paths from
core_clk to a divided clock are the hold-critical ones, and paths from a
divided clock to core_clk lose up to 60 ps of setup.

8. Resets
=========

8.1 Synchronizers
-----------------

Each reset has a synchronizer of two asynchronous-clear flops in its own
domain. The synchronized reset asserts at once and releases at the second own
clock edge after the pin rises. The logic takes it synchronously, since ASAP7's
scan flops have no reset pin. Every port ready and valid that the interface
specification, section 6, lists as low during a reset is gated by that reset's
synchronized output, so no port accepts a transfer from the assertion on. For
a port on another clock (xlat_rsp_ready and xlat_req_valid under core_rst_n),
the gate also takes a copy of the reset registered on the port's own clock, so
that the port rises again only at an edge of that clock. The path from the
synchronizer itself to such a port is then an exception in the constraints,
with that reason. A reset of one domain that other domains must see crosses to
them as a timed synchronous path. Clock gates are forced on while their domain
is in reset, so gated registers take the reset. In test the synchronized
resets are held inactive.

8.2 core_rst_n alone
--------------------

core_rst_n clears the ingress, the header store and its free list, the slices'
lookup stages, queues and head registers, the arbiter, the output FIFO, the
counters and the fault record. The tables keep their contents. Every busy entry
of the request table becomes stale, and a request not yet transferred is
withdrawn and its tag freed. The xlat_clk side keeps an invalidation accepted
before the reset and acknowledges it after the clear. After the release every
slice writes both ways of all 256 sets invalid, which also removes whatever the
macros held at power-up. ing_ready and STATUS bit 0 rise when every slice has
finished. A new core_rst_n during the walk restarts it after its release.

8.3 cfg_rst_n alone
-------------------

cfg_rst_n clears the AXI slave, CONTROL and both tables, and abandons a held
context write. The core side sees it at the next core_clk edge. It then turns
every copy in LOOKUP, MISS or REQUESTED into ABORTED, marks every busy request
entry stale and clears every cache with a write walk. HIT and FAULT copies
leave normally. ing_ready stays low from the assertion until both the release
and the walk have finished, because the tables behind the ingress are in
reset.

8.4 xlat_rst_n alone
--------------------

xlat_rst_n clears the request and response registers, the acknowledgement
register and the outstanding request table. The core side returns every
REQUESTED copy to MISS at the next core_clk edge, and those copies are
requested again with new tags after the release. An invalidation in progress
finishes its clear but is not acknowledged, and xlat_rsp_ready stays low until
that clear has finished.

8.5 Minimum lengths
-------------------

A reset must last until every register of its domain has taken it, every clock
that samples it has had an edge, and every handshake with another domain has
returned to idle. Assertion reaches the logic within one own cycle through the
synchronizer's clear, and the forced-on gates add one cycle. A transfer from
core_clk to xlat_clk is held by the core side for up to four core cycles until
the next xlat_clk edge takes it, and a transfer to cfg_clk for up to two. The
following table derives the longest such chain for each reset and compares it
with the minimum in the interface specification, section 6.

=========== ========== ================================================= ============ ============= =============
Reset       Own period Longest chain to clear                            Needed       Minimum       Margin
=========== ========== ================================================= ============ ============= =============
core_rst_n  666.7 ps   Gates forced on (2), xlat_clk side sees the reset 10 core      16 core       6 core
                       at its next edge and clears the response and
                       request registers one xlat cycle later (8)
cfg_rst_n   1,333.3 ps Slave cleared at the first cfg edge (1), held     4 cfg        16 cfg        12 cfg
                       context handshake returns to idle (3)             (8 core)     (32 core)
xlat_rst_n  2,666.7 ps Interface cleared at the first xlat edge (1),     3 xlat       16 xlat       13 xlat
                       core returns REQUESTED copies to MISS (within     (12 core)    (64 core)
                       the same cycle), done channel idle (2)
=========== ========== ================================================= ============ ============= =============

Each reset releases at the second own edge after its pin rises, which takes up
to 2 core, 4 core and 8 core cycles for core_rst_n, cfg_rst_n and xlat_rst_n,
plus up to one own period of alignment.

8.6 Time to ready
-----------------

After core_rst_n, ing_ready rises when the clear walk has finished. The walk
takes 256 cycles, after 2 synchronizer cycles and a start and a ready register,
so about 260 core cycles from the release. After cfg_rst_n the walk starts
during the reset and ends about 260 cycles after the assertion. Both are
within the 300 cycles that the interface specification allows. The time from
release to ing_ready is measured in the run records.

9. Test
=======

The block has full scan. Every flop is a scan flop except the three reset
synchronizers, which are asynchronous-clear flops with no scan twin in the kit,
and are kept off the chains so that shift data never reaches a synchronized
reset. The clock gates take test_mode on their test enable.

Sixteen chains are stitched by location after the first placement, from
scan_in[15:0] on the south edge to scan_out[15:0]. A lockup latch is inserted
where a chain passes from one clock root to another. The queues alone hold
15,360 flops, so each chain is at least 960 flops long. The chain lengths and
their inversions are measured in the run records.

In the shift mode, scan_en and test_mode are 1 and only scan_clk runs, at
100 MHz, through every root. The dividers are on the muxed root and run on
scan_clk, and the second test muxes bypass them. The functional mode and the
shift mode are the two timed modes. Capture is not a signed-off mode.

10. Floorplan
=============

10.1 Outline and macro rows
---------------------------

The core is a 1.6:1 rectangle, wider than tall, near 304 x 190 um at 63%
starting utilization. Slices 0 to 7 occupy the north half and slices 8 to 15
the south half, one column each, west to east. The macro pins lie on M4 along
one edge of each macro. Each slice places its two cache macros against the die
edge, the west one in MY and the east one in R0, so that both pin edges face
the shared channel.

10.2 Units
----------

Each slice's queue sits between its macros and the horizontal centre line,
with its head register at the inner end. The centre band carries the ingress
at the west end, the broadcast bus along the centre line, the translation unit
under the north pins, and the header store and arbiter at the centroid of the
head registers. The output FIFO sits at the east edge. Where the outline puts
macro pairs at the ends of the centre band, the ingress and the output FIFO sit
just inside them.

10.3 Pins
---------

The pins are placed by edge as the following table gives. West and east pins
are placed along the centre band, between the macro rows, on horizontal
layers. North pins route over the north macro row on M5 to M7, since the macros
block only M1 to M4.

======= ============================================ ======
Edge    Ports                                        Pins
======= ============================================ ======
West    Ingress link (``ing_*``)                     194
East    Copy output (``copy_*``)                     201
North   Translation interface (``xlat_*``)           164
North   AXI4-Lite (``axi_*``)                        108
North   core_clk, div_sync, three resets             5
South   scan_clk, scan_en, test_mode, scan_in,       35
        scan_out
======= ============================================ ======

10.4 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry the power mesh. The mesh is fed
from bump sites on M9 at a 50 um pitch for each rail, with VDD and VSS offset
by 25 um, which gives about 20 sites for each rail over the core. Each bump is
a 16 um pad, and sign-off feeds each rail at its pads. Via stacks run from the
mesh down to the M1 rails and to the macros' M4 supply pins. The strap widths
and pitches come from the floorplan IR estimate of section 11.6.

11. Sizes and margins
=====================

11.1 Queue depth and credits
----------------------------

A credit is checked at edge 1 and returned when the copy is granted at edge 6,
so the credit check for the descriptor after that grant happens at edge 7. The
loop is six cycles. A single-destination hit stream at one copy per cycle
needs six credits in flight. The following table compares the credits of each
depth with that loop.

============= ======================= ============ ============
QUEUE_DEPTH   Credits (depth + 3)     Loop         Spare
============= ======================= ============ ============
4             7                       6            1
12            15                      6            9
14            17                      6            11
============= ======================= ============ ============

With QUEUE_DEPTH credits alone, depth 4 would allow only four copies in six
cycles. The
three lookup registers outside QUEUE_DEPTH are what restores full rate. The
credit counter needs 5 bits at depth 14.

Copies in flight are bounded by 16 x (QUEUE_DEPTH + 3), which is 112 at depth
4 and 240 at depth 12. The second exceeds the 128 headers, so at depth 12 the
free list, not the credits, stops the ingress when many single-destination
writes wait behind misses. No deadlock follows, because requests and
completions need no header.

11.2 Arbiter loop
-----------------

The core period is 666.7 ps, with 20 ps of setup uncertainty and a 5% derate on
cells and wires. The following table budgets the loop from a head register
through the arbiter to the pop select and reload.

=============================================== ============
Item                                            ps
=============================================== ============
Clock to head register output                   70
Wire to the arbiter                             100
Arbitration                                     170
Wire back to the slices                         100
Predecoded pop select, reload mux and setup     120
Data path, nominal                              560
5% derate on the data path                      28
Skew and clock derate inside the shared branch  20
Setup uncertainty                               20
Total                                           628
Period                                          666.7
Margin                                          38.7
=============================================== ============

The data path may grow to about 597 ps nominal before the margin is used up.
The wires assume a round trip of at most 250 um from a head register to the
arbiter at the centre. The outer columns end 114 um from the centre, so their
head registers are placed at the column edge nearest the arbiter, and their
round trip is then about 232 um plus twice their offset from the centre line.

The header read address takes the grant through a 17-to-1 index mux to the
header macros in the same cycle. After 340 ps to the arbiter output, derated
to 357 ps, the 55 ps derated setup of the macros, 20 ps of uncertainty and up
to 60 ps of skew to the macros' clock, about 175 ps remain for the mux and its
wire. This figure rests on the typical-only macro view and is an estimate.

The worst placed path through the loop at the slow corner is measured in the
run records.

11.3 Output credit loop
-----------------------

A credit taken at the grant at edge 6 returns at edge 8, when its beat leaves,
and serves the grant at edge 9. Each credit is therefore out for three grant
cycles, so three credits keep one grant per cycle and the fourth is one beat of
margin. If copy_ready were registered before the credit counter, the loop
would grow to four cycles, and four credits would still keep full rate with no
margin. The sustained copy rate is measured in the run records.

11.4 Core size
--------------

Utilization counts the synthesized cells, every flop at its scan flop's area,
and the macros, over the core. The following table derives the outline at the
starting utilization of 63% and an aspect ratio of 1.6:1.

=============================================== ===================
Item                                            Value
=============================================== ===================
32 cache macros, 16.72 x 42.0 um                22,471.7 um2
3 header macros, 8.36 x 33.6 um                 842.7 um2
Macros                                          23,314.4 um2
Cells, estimate at QUEUE_DEPTH = 12             13,000 um2
Cells and macros                                36,314 um2
Core at 63%                                     57,641 um2
Core at 1.6:1                                   303.7 x 189.8 um
Core as planned                                 304 x 190 um (62.9%)
=============================================== ===================

The queue flops alone are 15,360, about 5,600 um2 at the 0.36 um2 of the
smallest scan flop, so the cell area estimate is dominated by flops. At
QUEUE_DEPTH = 4, removing 128 entries takes 10,240 flops, about 3,700 um2,
and their comparators and muxes, about 1,500 um2 more. The cells then fall to
about 7,800 um2, and the same rule gives about 281 x 176 um. The outline is fixed at RTL freeze from the netlist of
that day. The synthesized cell area and the frozen outline are measured in the
run records.

Hold buffering at the macro inputs comes after synthesis and is not in the
count. At an estimated five buffers for each of about 2,600 macro inputs it
adds about 13,000 cells and 950 um2, which raises utilization to about 64.5%.

11.5 Macro rows
---------------

A slice's two cache macros form a pair, 16.72 + 4.5 + 16.72 = 37.94 um wide.
Eight pairs need 303.5 um, which leaves 0.5 um of the 304 um core. The
floorplan script therefore derives from the outline how many pairs fit in each
edge row and places the rest at the west and east ends of the centre band. At
281 um, seven pairs fit in each row and two go to the centre band.

The 4.5 um channel of a pair is 189 um2. It holds the address, write-data and
read-data registers of both macros, about 200 flops or 74 um2, and their hold
buffers, about 54 um2 at the estimate above. The channel is then about 68%
full, and its final figure is measured in the run records.

11.6 IR drop
------------

IR drop is held to 2% of the supply on each rail, which is 14 mV at the
typical corner's 0.70 V. At full load the block draws about 283 mA on each
rail (section 11.7). A mesh of the stock density is estimated to drop about
2.8% at this block's 3.4 W/mm2, so the M8 and M9 straps and the via stacks
down to the rails and macro pins are sized by an IR estimate at the floorplan
for 1.6%, about 11 mV. That needs about 1.75 times the stock conductance. The
remaining 0.4% covers the error of the estimate and the share of the levels
above the block (integration notes, section 4). Both the floorplan estimate
and the sign-off figure are measured in the run records.

11.7 Power
----------

The following table gives the power budget at full load. The macro figures
are the IR-analysis estimates for the typical-only views.

=============================================== ===================
Item                                            Value
=============================================== ===================
Standard cells, full load (estimate)            90 mW
32 cache macros at 3 mW                         96 mW
3 header macros at 4 mW                         12 mW
Total                                           198 mW
Density over a core of 0.0578 mm2               3.4 W/mm2
Idle standard-cell limit, 15% of 90 mW          13.5 mW
=============================================== ===================

Idle power is measured with every clock running and no traffic. It relies on
the root gates and on the leaf gates of the queue entries. What stays clocked
in idle is the root and divided trees up to the root gates, the dividers, the
ungated registers of section 7.3, the synchronizers and the cfg_clk and
xlat_clk registers without an enable. The full-load power, the idle power and
their ratio are measured in the run records. SLVT cells are at most 32% of all
cells, and their share is measured in the run records.

11.8 Latency and rate
---------------------

The first copy of an all-hit write into an idle block leaves 8 cycles after
acceptance (5.3 ns), against the limit of 9. A hit stream at one copy per
core cycle is 1.5 G copies per second, and a write to eight destinations takes
eight output cycles. Translation requests leave at most once per xlat_clk
cycle, 375 M per second. The first-copy latency and the copy rate are measured
by the testbench's sustained workload, in the run records.

12. Protocol models
===================

The message protocol and the slice pipeline are model-checked in Murphi before
their RTL is written. The models are sized at the smallest point where
requests collide: two slices, two queue entries and one cache set. The message
model covers requests, completions, invalidations and acknowledgements between
the block and the agent, and treats a message that a state does not expect as
an error. The pipeline model steps the slice pipeline cycle by cycle with its
lookup stages, queue, head register, request table and cache set, and with
only the stalls and bypasses of sections 3 to 5. Both check order, data (no
copy leaves with a translation that an acknowledged invalidation removed),
ownership of tags and deadlock.

What the models find, and every rule that their writer had to decide, is added
to this section, and each counterexample becomes a testbench run. What each
model leaves out and how long it runs are recorded with it. The models'
results are recorded in the run records.
