==========================
Lebrija-MCR specification
==========================

Lebrija-MCR is the multicast write replication and per-copy address
translation block of a 16-port PCIe switch. Each posted write to a multicast
group arrives as a 192-bit descriptor, is stored once, and leaves as one
translated copy for each destination port of its group. Every destination has
its own translation cache, translation pipeline and ordering queue, so a miss
in one destination does not hold up the others while that destination's queue
has room. A 17-way arbiter sends one copy per core cycle to the crossbar. The
block is one flat level on ASAP7 at 1.5 GHz, with 35 SRAM macros and 84,267
synthesized cells at QUEUE_DEPTH = 4 (synthesis of commit 4960645, section
1.2).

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
The cell counts are the plan's estimates at QUEUE_DEPTH = 12. The trial
synthesis (run record "Queue depth from the trial synthesis") puts the part
of the block that does not scale with the depth near 74,000 cells, from the
counts of section 1.2, against the plan's 35,000, and config_regs near 5,900
cells, because the group table alone is 1,024 flops.

================= ============================================================ ================== ===========
Unit              Function                                                     Clock              Cells
================= ============================================================ ================== ===========
clock_reset       Test muxes, dividers, root clock gates, reset synchronizers  core_clk           200
ingress           Input register, group and PASID lookup, header allocation,   core_clk           4,000
                  copy fan-out with stage 1 slot counts
header_store      Three 128x64 two-port macros, 128 reference counts,          core_clk           3,000
                  free list
dest_slice (16)   Translation cache of two 256x64 macros, three lookup         core_clk           4,000 each
                  stages, fill and invalidation engine, ordering queue, head
                  register
xlat_unit         Request selection, outstanding request table, response       core_clk, xlat_clk 3,500
                  broadcast, crossings to xlat_clk
egress            17-way round-robin arbiter, header read, output FIFO and     core_clk           3,000
                  credits
config_regs       AXI4-Lite slave, group and context tables, destination       cfg_clk            2,000
                  enables
status_counters   Event counters and fault record                              core_clk           1,500
================= ============================================================ ================== ===========

1.2 Size parameter
------------------

QUEUE_DEPTH is the number of entries of each destination's ordering queue
behind its head. It is set to 4, and the accepted range is 4 to 14.
Each queue entry holds a header index (7 bits), a context (4), a virtual page
(36), a physical page (30) and a state (3), with a 40-bit comparator for the
broadcast. The plan expected about 240 cells an entry and 84,000 cells at
depth 12. The trial synthesis gave the counts in the following table.

=========== ============ ================================
QUEUE_DEPTH Cells        Area with macros (um2)
=========== ============ ================================
4           94,053       36,627
6           103,796      38,345
12          133,715      43,313
=========== ============ ================================

An entry costs about 310 cells, so the queues take about 20,000 cells at depth
4 and the rest of the block about 74,000. No depth in the accepted range comes
near 84,000 cells, so the depth is set to 4, the nearest, and the planned size
is corrected to about 94,000 cells. At depth 12 the block would pass the
110,000 cells that one sign-off run fits. Later timing changes brought depth 4
to 82,748 cells, and it is 84,267 cells in the synthesis of commit 4960645.
Depth 4 saves about 30% of the cells of depth 12, not the 40% expected. At
depth 4 a destination holds at most five copies that have read the cache (four
queued and one at the head), so at most five misses wait in one destination.
Hit throughput is unchanged (section 11.1).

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
1    Group bitmap masked by DEST_ENABLE and without src_port, context, free header
     index and stage 1 slots registered
2    Header written, each copy in lookup stage 1 of its slice with its cache read address
3    Both ways of the cache sample the address (lookup stage 2)
4    Read data registered (lookup stage 3)
5    Compare result written into the queue tail, which is the head entry when the queue is empty
6    Grant registered as a one-hot select, with the header index offered by every requester
7    Header macros sample the granted index, and the physical page, error code and
     destination of the granted entry are registered
8    Header read data with the physical page in the port register, copy_valid high
9    First copy leaves
==== ==========================================================================================

The first copy therefore leaves nine cycles after acceptance, within the limit
of nine and with no cycle to spare. The header macros sample a read address
that the grant edge registered, not one taken from the arbiter in the grant
cycle, since the arbitration and the macros' setup do not fit one core period
together. The registered read address adds the one edge between grant and
read. The other copies of the write follow one per cycle. A copy leaves lookup
stage 1 at edge 2 only if its slice's cache port is free and a queue entry is
reserved for it (section 3.2).

2.2 Ingress
-----------

The input register and ing_ready are on an ungated clock branch, so the first
descriptor into an idle block is captured. A skid register behind the input
register takes the descriptor accepted in the cycle in which ing_ready falls,
since ing_ready is driven from a register. The leaf gates of both registers
open on registers alone, because ing_valid arrives too late for a gate enable.
The input register loads whenever it is free and a descriptor can arrive, and
its valid bit alone says whether one did. Between edges 0 and 1 the group
table gives the 16-bit bitmap, the context table gives the lowest-numbered
valid context whose PASID matches, and the bitmap is masked with
DEST_ENABLE and has the bit of src_port cleared (section 6.3). At edge 1 a
free header index and the stage 1 slot counts are registered.

A descriptor is fanned out when a header is free and every destination in its
bitmap has a free entry in its slice's lookup stage 1. All of its
copies then enter their slices' lookup stage 1 at the same edge, and the
header's reference count is written with the number of copies at the next
edge (section 4.2). A descriptor that cannot go waits
in the ingress, and the descriptors behind it wait too.

ing_ready falls when the skid register is full, while CONTROL.hold is set,
while STATUS.ready is clear, while a held context write is in progress, and
while core_rst_n or cfg_rst_n is asserted. STATUS.ready is clear while any
slice clears its whole cache or walks it for one context, whatever started
the clear, so xlat_rst_n and global and PASID invalidations also lower
ing_ready (section 8.6). CONTROL.hold stops only the acceptance of new
descriptors. Descriptors already accepted go on.

An unmapped descriptor (no valid context for its PASID, or a bitmap left
empty by the masks) takes a header with a count of one and goes to the error path, the arbiter's
seventeenth input. The error path is a queue of four entries with four
credits of its own. Its beat carries copy_error 2 and copy_dest equal to
src_port.

2.3 Stage 1 slots
-----------------

The ingress counts the two entries of each slice's lookup stage 1. A slot is
taken when a copy is fanned out and returned when the slice issues that copy
to lookup stage 2, which it does only with a queue entry reserved
(section 3.2). A slice therefore never holds more than QUEUE_DEPTH + 1 copies
that have read the cache, the head among them, and two in stage 1, and the
destinations need no credits of their own. The derivation of this bound is
in section 11.1.

2.4 Ordering queue and head
---------------------------

Each destination's queue is a ring of QUEUE_DEPTH + 1 entries with one-hot
read and write pointers. Copies enter it at the write pointer in acceptance
order, and the head is the entry at the read pointer. The head stays in its
entry, where it takes part in every broadcast like every other entry, and a
pop only advances the read pointer and clears the entry's valid bit. The next
entry is then the head with whatever a broadcast wrote to it in the same
cycle, so one destination can be granted on consecutive cycles. Only the head
can be granted, and only in HIT, FAULT or ABORTED. Later copies to the same
destination stay behind a head that waits for a translation, while other
destinations keep issuing.

Each entry keeps a copy of its grantable bit (state bit 2 of a valid entry)
beside the pointers, written with the state at every write and broadcast
change and cleared by a pop. The request to the arbiter is the grantable bit
at the read pointer, so the pop reaches only the pointers, the valid and
grantable bits and the reservation count of section 3.2.

A pop also records the entry that it took. That entry keeps its page and the
error code in state bits 1:0 through the cycle after the pop, when the egress
reads them. The write pointer cannot reach it at the pop edge, since the
queue is then not empty and a full queue takes no copy, and the only
broadcast that changes a grantable copy, an invalidation of a HIT copy, turns
it into MISS and leaves its page and bits 1:0 as they were. An assertion
checks that no entry is written at its own pop.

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
way 0. A fill writes the way that already holds its page, else an invalid
way, else the way named by the slice's replacement bit. The slice has one
bit for all its sets, cleared by core_rst_n. The bit flips after every fill
that replaces a valid entry, except a fill whose write cycle is the cycle at
which a clear takes over from it (section 3.6). Its write still takes place,
but the bit keeps its value. A page is never held in both ways of a set.

3.2 Lookup stages
-----------------

The lookup stages are registers of their own, outside QUEUE_DEPTH. Lookup
stage 1 has two entries, one that issues the cache read and one spare. Every
copy carries its header index, context and virtual page through the stages,
and each stage compares them with the broadcast (section 3.5). In stage 3 the
read data of both ways is compared with the copy's context and tag. The result
is written at edge 5 as HIT with the physical page if a valid entry matches
with write_ok, FAULT if it matches without write_ok, and MISS otherwise.

Stage 1 issues its read only when the cache port is free and a place is
reserved for the copy. The copies in the queue and in stages 2 and 3 together
must number fewer than QUEUE_DEPTH + 1. Their count is a register that follows
each issue and pop, and the check is registered from the count's next value,
so pops of the same cycle are not counted. Every copy that has read the cache
therefore finds a queue entry free, and stages 2 and 3 never stall. A
waiting copy stays in stage 1 and takes part in every broadcast there.

The way compare of a copy is registered at the edge at which the copy moves
from stage 2 to stage 3, which is the first edge after its read. Stage 1
issues only while the engine is idle, and an operation started at the issuing
edge makes its first access at the compare edge, so the macro outputs at that
edge always hold the copy's own set. No copy takes read data from a fill, a
clear or a walk, and no read is ever repeated. An assertion checks that stage
2 never holds a copy without a read of its own in the cycle before.

The ingress counts the two entries of each slice's stage 1. An entry is taken
when a copy is fanned out and given back at the edge at which the slice
issues a read from stage 1, which the slice signals with a strobe. A
destination without a free entry holds the descriptor, so no copy is lost or
overtaken. The count is the ingress's own register, so the fan-out decision
does not wait on a signal from across the die. This stall
replaces the plan's lookup stages that never stalled, with which the queue
overflowed (section 12.3).

The cache macros are single-port. A fill, an invalidation and the reset clear
take the port before a lookup (section 3.6), and stage 1 of that slice waits
while they run.

3.3 Copy states
---------------

A copy is in one of the states in the following table from lookup stage 1
until it is granted. Bit 2 of the code marks a copy that has its result and
may be granted, and bits 1:0 of such a copy are its copy_error.

=========== ====== ======================================================= ===================
State       Code   Meaning                                                 Granted as
=========== ====== ======================================================= ===================
MISS        000    No translation, not yet requested                       Not grantable
REQUESTED   001    A tag is outstanding for its context and page           Not grantable
LOOKUP      010    In a lookup stage, no result yet                        Not grantable
HIT         100    Holds a physical page with write permission             copy_error 0
FAULT       101    Translation failed or lacks write permission            copy_error 1
UNMAPPED    110    Unmapped descriptor, error path only                    copy_error 2
ABORTED     111    Lost its context through cfg_rst_n (section 8.3)        copy_error 3
=========== ====== ======================================================= ===================

3.4 Request selection
---------------------

Each slice registers an offer of its oldest MISS copy, counted from the head.
The request selector then works in two stages of one core cycle each. In the
first, it takes one offer round-robin over the slices' offer valid bits, which
it registers beside itself a cycle earlier, and registers the chosen slice's
present context and page. A pick whose slice no longer offers is dropped. In the second, it searches the outstanding request table for
a busy entry that is not stale and holds the same context and page. If one is
found, no request is sent. Otherwise the selector takes the lowest free tag,
writes the context and page into its entry, and stages the request with the
PASID of the context. In both cases a MARK broadcast of that context and page
turns every matching MISS copy, in every slice, into REQUESTED. A new tag is
taken only when the staging register is empty. The staged request moves into
the request register at the next xlat_clk edge at which that register is empty
or transfers, so at most one request leaves per xlat_clk cycle.

An offer can reach the second stage up to four cycles after the copy state it
was taken from. An offer for the context and page of the completion broadcast
in the last five cycles is therefore skipped, since its copies already hold
the result and a request would be a duplicate. The skip holds the most recent
completion only. The selector makes no pick while xlat_rst_n or cfg_rst_n is
asserted, nor for seven cycles after either, after an ABORT or after a REQUEUE
broadcast.

The outstanding request table holds 16 entries, one per tag. It belongs to the
translation interface. It is clocked by core_clk but cleared only by
xlat_rst_n, which it sees across the crossing, so core_rst_n leaves its tags
busy. Each entry holds its context, page, a busy bit and a stale bit. An entry
is busy from its allocation until its completion is accepted. Its tag is
outstanding only from the xlat_clk edge at which its request transfers, which
a vector of 16 bits on xlat_clk records, and a completion is live only if its
tag was outstanding when the response register took it. A completion that is
not live frees no tag and changes no copy, so a completion for a request
that is staged, or offered and not yet transferred, leaves the tag busy until
the completion of the transferred request. A stale entry is
never found by the selector's search, and its completion is broadcast to no
copy and fills no cache. Entries become stale when core_rst_n or cfg_rst_n is
seen, because the copies that they served are gone and a new copy with the
same context and page would otherwise wait on a completion meant for the old
copies. A request that core_rst_n finds in the staging register, or in the
request register before xlat_req has transferred it, is withdrawn and its tag
freed at once, since the agent never saw it and no completion would free it.

3.5 Completions and the broadcast
---------------------------------

Responses are taken one at a time in arrival order. Each response passes from
the response register, on xlat_clk, into the broadcast source register on
core_clk, and from there into a broadcast register near each slice. The
broadcast carries a kind, a 16-bit context mask, the page and the result, and
it is compared with every copy in the block, in the lookup stages and the
queues alike. Invalidations carry a mask because a PASID can
be held by several contexts. One bus carries every kind in the following
table, one broadcast per core cycle.

=========== ========================================== ===================================== ================
Kind        Source                                     Effect on matching copies             Cache action
=========== ========================================== ===================================== ================
COMPLETE    Live completion of a busy, not stale tag   LOOKUP, MISS, REQUESTED to HIT with   Fill, unless
                                                       the physical page, or to FAULT        fault is set
INVALIDATE  Invalidation, mask of the valid contexts   HIT and LOOKUP to MISS                Clear (3.6)
            that hold its PASID. Also every entry at
            cfg_rst_n and xlat_rst_n (sections 8.3,
            8.4)
MARK        Request selector                           MISS to REQUESTED                     None
REQUEUE     End of xlat_rst_n                          Every REQUESTED copy to MISS          None
ABORT       cfg_rst_n                                  Every LOOKUP, MISS, REQUESTED copy to Full clear
                                                       ABORTED
CLEAR       Held context write                         None                                  Context walk
=========== ========================================== ===================================== ================

When several sources want the bus in one cycle, it takes them in the order
COMPLETE, INVALIDATE, ABORT, REQUEUE, CLEAR, MARK. The INVALIDATE that
cfg_rst_n sends ahead of its ABORT takes the ABORT's place in this order. Responses therefore go
first, so marks and completions reach the slices in the order in which they
changed the request table. Every completion taken from the response register
holds the other sources for its cycle, also one whose tag is not live, so the
grants do not wait on the table lookup by tag. That cycle then carries no
broadcast.

A completion's mask holds the context of the tag's entry, and its page is the
entry's page. A copy in lookup stage 1 or 2 that takes a completion ignores
its own lookup result. In stage 3 the copy's lookup is resolved first and the
broadcast is applied to that result, so a completion serves a copy whose read
missed and leaves a read hit as it is (section 5.3). The result is HIT with
xlat_rsp_ppn, or FAULT when xlat_rsp_fault is set or xlat_rsp_write_ok is
clear. Unless fault is set, each slice that had a matching copy then fills its
cache (section 3.6). A completion that is not live, or whose entry is stale,
matches nothing.

The tag's entry stops matching the selector's search at the edge at which the
completion is broadcast. A copy that misses after that edge therefore sends a
new request, because the completion has already passed it. A copy whose offer
meets a completion in the same cycle takes the completion, and the MARK waits
for a later cycle.

3.6 Cache port operations
-------------------------

Each slice has one engine that owns the cache port while it runs an
operation. An operation starts at the edge after its broadcast reaches the
slice. Both ways of a set are accessed together, one access per core cycle.
The operations and their cycle counts are given in the following table.

=================== ======================================== =================================== ============
Operation           Started by                               Port use                            Core cycles
=================== ======================================== =================================== ============
Fill                COMPLETE without fault                   Read the set, register the way      3, or 1
                                                             compare, write one way              without a
                                                                                                 matching copy
Page clear          Page invalidation                        Read the set, register the compare, 3
                                                             write the matching ways
Context walk        PASID invalidation, CLEAR                Read two sets, write both back      512
Full clear          Global invalidation, ABORT, core_rst_n   Write one set invalid each cycle    256
=================== ======================================== =================================== ============

A full clear takes over from any operation, and a page clear or context walk
takes over from a fill. Work that arrives during a full clear is dropped,
because the clear covers it. A fill that finds the engine busy is dropped.
Fills are never needed for a correct result, since every matching copy takes
the completion from the broadcast, so a dropped fill costs only a later miss.
A fill is done only in a slice that had a matching copy. The match is
registered, and a slice without one ends the fill after its first cycle.

The engine registers its port command (way enables, write enables and set
address) one cycle ahead of the access, in registers placed beside the
macros, so its state reaches the macro pins through one 2:1 mux with the
lookup's address and enable. Each access still takes place in the cycle that
the table above gives, so the stage map of section 2.1 is unchanged. A write
phase takes its ways from the read data at the macro outputs in the cycle
before it, which holds the set that it writes. Only a fill writes a valid
entry, so the write data needs no mux of its own.

xlat_rsp_ready stays low while any slice runs a full clear or a context walk,
so a completion never waits behind one. STATUS.ready is clear for the same
time, which holds ing_ready low (section 8.6).

4. Arbiter loop, reference counts and output
============================================

4.1 Arbiter
-----------

The 17-way round-robin arbiter grants one copy per cycle over the 16 queue
heads and the error path, whenever an output credit is free. The grant edge
registers the one-hot winner twice, and the 17 header indices that the
requesters offer, all without an enable, so the arbiter ends at plain register
inputs. In the next cycle one copy of the winner selects the granted header
index, which the header macros sample at the following edge. The other copy
selects the physical page and error code from the entry that the granted slice
popped, which keeps them through that cycle (section 2.4), and gives the
destination. Each select therefore drives half the load. The page, error code,
destination and header index are registered in a beat stage at the edge at
which the macros read, and the header is released from that stage (section
4.2). The loop from each slice's read pointer and grantable bits through the
arbiter and back to the read pointer is the critical path of the block and
cannot take a second cycle. Its budget is in section 11.2.

The masked and the plain priority searches run side by side, and the next
priority mask is the prefix of the search that chose the winner, so it needs
no logic after the grant. The credit check enters the grant last. Nothing is
selected by the winner in the grant cycle, so the loop ends at the pops. The
grant is one-hot and each slice's pop is its own bit of it.

The queue pointers, valid bits and grantable bits of the 16 slices, the
arbiter and the grant registers share one clock branch, gated only as a
whole, so the launch and capture of the loop share their clock path. Each
slice's pointers sit at the inner end of its column, next to the centre line.

4.2 Reference counts
--------------------

Each of the 128 headers has a 5-bit reference count. The header index and the
copy bitmap are registered at allocation, and the count of the bitmap is
written from those registers at the next edge, which keeps the fan-out
decision and the copy count off the 128 count enables. An unmapped
descriptor's bitmap holds its one beat. The earliest grant of a header, an
unmapped beat, comes at that edge, and its decrement two edges later. The
count of a granted header is decremented in the cycle after the header read,
from the beat stage of section 4.1, through a decrementer of its own, so
consecutive grants of one header never read a stale count. The beat whose
decrement reaches zero carries copy_last, and its header index returns to the
free list in the same cycle.

4.3 Output FIFO and credits
---------------------------

The output FIFO holds five beats, the port register and four behind it, and
the arbiter holds five credits. A credit is taken at a grant and returns one
edge after its beat leaves, from a register of the departure, so copy_ready
reaches neither the credit counter nor the arbiter. The credit count is formed
ahead with and without a grant, and the grant only selects one.

copy_ready reaches only registers of the output path, each through a gate or
two, so it has a full cycle from its pin less its outside delay. The next
values of the FIFO's pointers, count and port valid bit are formed ahead for a
departure and for none, and copy_ready selects one. The port register has no
leaf gate, because copy_ready arrives too late for a gate enable: a gate's
enable check comes about 50 ps ahead of a flop's, at a clock edge that
arrives some 150 ps before the registers behind it (run 12). It loads
through a 2:1 data mux ahead of each of its 199 bits, with which copy_ready
selects between the held beat and the next one. Every beat from the beat stage
is written at the FIFO's write pointer, through that entry's leaf gate, and
the pointer moves only when the beat does not go straight to the port, so no
gate enable holds copy_ready. copy_last and copy_error are reset, so they are
known before the first beat. The fault record follows the beat on the port and
is kept when that beat leaves. Section 11.3 shows that five credits keep the
port busy every cycle while copy_ready stays high.

A translated beat carries the header with bits 47:12 replaced by the
zero-extended physical page. FAULT, ABORTED and unmapped beats carry the header
unchanged.

5. Invalidation and ordering
============================

5.1 Invalidations
-----------------

An invalidation is matched against every valid context whose PASID equals
xlat_rsp_pasid, so a PASID held by two contexts is removed from both. A global
invalidation matches every context and every copy. The broadcast turns every
matching HIT copy in a queue, its head included, back to MISS, and every
matching copy in lookup stage 1 or 2 to MISS whatever its lookup finds. In
stage 3 the lookup is resolved first, so a read hit becomes MISS and a
read-only hit stays FAULT (section 5.3). MISS, REQUESTED and FAULT copies are
left as they are. Each slice then clears the matching entries from its cache
with a page clear, a context walk or a full clear (section 3.6). The full
clear of a global invalidation and the context walk of a PASID invalidation
clear STATUS.ready while they run, so ing_ready is low for about 260 core
cycles after a global invalidation and about 520 after a PASID invalidation
(section 8.6). A page clear leaves ing_ready as it is.

xlat_rsp_ready stays low from the acceptance of an invalidation until its
acknowledgement has transferred. The acknowledgement is offered on xlat_done
at the first xlat_clk edge after all of the following hold:

- at least five core cycles have passed since the broadcast,
- every slice's engine is idle,
- every beat granted up to two cycles after the broadcast reached the slices
  has left the copy port.

The third condition is kept by a count of the beats that the output path
holds, taken two cycles after the broadcast reaches the slices, which includes
a grant made in the compare cycle. Each beat that leaves from then on counts
it down. A cache read issued before the clear needs no wait of its own,
because its copy is in a lookup stage and takes part in the broadcast, and
stages 2 and 3 are empty two cycles later. A read hit resolved in stage 3 in
the broadcast cycle is MISS when it enters the queue, so only the granted
beats can still carry the removed page. An invalidation accepted before
core_rst_n restarts its sequence after the reset and waits for the post-reset
clear.

A FAULT copy that took its result from a read-only cache entry keeps it, also
when its lookup is resolved in the invalidation's own cycle, so it can leave
with copy_error 1 after the acknowledgement of an invalidation that removed
that entry. The rule that no copy leaves with a removed translation covers
translated copies only.

5.2 Order of operations
-----------------------

Every macro access of a slice follows broadcast order. A clear cancels a fill
that is still running and reads the set after a fill that has finished, so a
completion followed by an invalidation of the same page always leaves the
page invalid. Copies to one destination leave in
acceptance order, because they pass one queue. Copies of one descriptor to
different destinations, and unmapped beats against copies, leave in any
order.

5.3 Same-cycle rules
--------------------

Where two updates meet one copy in one cycle, the following table gives the
outcome. The pipeline model checks each rule (section 12).

================================================= ============================================================
Events in one cycle                               Outcome
================================================= ============================================================
Completion and a copy in lookup stage 1 or 2      Completion's result, lookup result ignored
Completion and a lookup result in stage 3         Lookup resolved first. A read hit stays HIT or FAULT with the
                                                  cached entry, and a read miss takes the completion's result
Invalidation and a copy in lookup stage 1 or 2    MISS
Invalidation and a lookup result in stage 3       Lookup resolved first. A read hit becomes MISS, and a
                                                  read-only hit stays FAULT
Completion and the selector's pick of the copy    Completion's result. The MARK is not sent, and the copy is
                                                  not marked REQUESTED
Broadcast and a pop                               The next entry becomes the head with the broadcast's result
Invalidation and a grant of the matching copy     The grant wins. The copy leaves with its old translation,
                                                  counts as granted before the invalidation, and the
                                                  acknowledgement waits for its beat
Completion broadcast and the selector's search    The search no longer finds the tag
================================================= ============================================================

Lookup stage 3 resolves its lookup before it applies the broadcast of its
cycle, which is the order in which the copy would meet that broadcast in the
queue one cycle later. The order is settled and correct for both kinds. A
completion that meets a read hit is a translation of the same context and page
as the cached entry, and no invalidation broadcast before the read removed
that entry, since it would have cleared the entry before the read or turned
the copy into MISS. The hit is therefore as valid as the completion, and
unless the completion is a fault the slice still fills, which rewrites the
page in its own way. An invalidation that meets a read hit turns it into MISS
before it enters the queue, so the copy is requested again and the
acknowledgement needs to wait only for granted beats (section 5.1). A
read-only hit stays FAULT, which is safe because a FAULT copy writes nothing.
Its beat carries the header unchanged with copy_error 1.

6. Configuration tables
=======================

6.1 Group table
---------------

A group-table write takes effect at the cfg_clk edge that writes it. All 16
bits of an entry change at that edge, so each descriptor sees the whole old or
the whole new bitmap.

6.2 Context table
-----------------

One PASID may be valid in several contexts. The ingress gives a descriptor
the lowest-numbered valid context with its PASID. Requests, completions,
copies and cache entries carry the context, not the PASID: a completion's
mask is the context of its request's table entry, and an invalidation's mask
holds every valid context with its PASID. Writing a PASID into a second
context, which takes effect at once, therefore leaves every copy of the first
context matched by its own completions and invalidations.

A write that changes or clears a valid context is held,
and config_regs and the core logic run a four-phase handshake on it. The core
side first stops the ingress. Then it waits until the whole block has drained
(the input registers, the lookup stages, the queues and the output path), and
requests sent meanwhile still carry the old PASID. Every slice then clears
that context from its cache with a CLEAR broadcast and a context walk of 512
cycles. Only then does the write take effect and its response return, at the
second cfg_clk edge after the core side reports the update done. Every other
context write takes effect at once. An invalidation and a context clear never
run in the caches together. Each counts as running from its broadcast until
every slice's engine is idle, whatever its own sequence does meanwhile, so a
held write's CLEAR waits for a walk that the restart of xlat_rst_n left
running (section 8.4). STATUS bit 1 is set while a held write is in
progress.

6.3 Destination enables
-----------------------

DEST_ENABLE holds one enable bit for each destination port, so that a port
whose link is down can be taken out of every group with one write. Its 16
flops sit in config_regs on the group table's gated clock, whose enable
opens for a GROUP or DEST_ENABLE write and during cfg_rst_n, which sets every
bit. The lookup masks the group entry with it and clears the bit of src_port
in the same step::

   bitmap = GROUP[group] & DEST_ENABLE & ~(1 << src_port)

A disabled destination therefore gets no copy from any group, and a
descriptor whose bitmap is left empty is unmapped (section 2.2). The mask is
one more gate in the lookup between edges 0 and 1 and adds no stage, so the
stage map of section 2.1 and the copy rate are unchanged. DEST_ENABLE reaches
the core_clk lookup over the same timed crossing as the group table (section
7.4). No run in the run records includes the mask, so that path has not yet
been timed on a layout.

A write takes effect at the cfg_clk edge that writes it. A descriptor is
masked at the edge at which it moves from the input register to the fan-out
stage, with the whole old or the whole new value, so its order against a
write is free, as for a group-table write. Copies already fanned out keep
their destinations and leave normally, also those to a destination that the
write disables.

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
one for the ingress and header store, one for the branch of queue pointers and
arbiter, and one for the rest of the egress. Every queue entry has three
leaf gates of its own: the identity fields' gate opens only when the entry is
written, the page fields' when it is written or completed, and the state
fields' when it is written or a broadcast changes its state. Each cache macro is
clocked through a gate of its own, enabled in the cycles that read or write
it, because the macro's clock pin draws its energy at every edge. Its read
data is used only in the cycle after an access, so a macro that holds its
output while its clock is stopped changes no function.

The gates sit downstream of the dividers, so closing a gate never moves the
phase of a divided clock, and every timed crossing keeps its alignment.

7.3 Gate enables
----------------

A gate's enable comes from a register on an ungated or already enabled branch,
one cycle before the first register behind the gate loads. The ingress input
register, ing_ready, the response register of the translation interface and
the enable registers are therefore on ungated branches. Gates are forced on
during reset and in test.

The block is idle when no descriptor is offered or held, no copy is in a
slice or the output path, no translation request, response or acknowledgement
is outstanding, no invalidation, cache operation, held context write or
register access is in progress, and no reset is asserted. From the eighth core
cycle after the block becomes idle, and for as long as it stays idle with every
clock running, the enable and the test enable of every root gate and of every
leaf gate of the queue entries are low.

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
cfg_clk to core_clk          Group and context tables, DEST_ENABLE, CONTROL, counter and fault clears,
                             context-update request, cfg reset
core_clk to cfg_clk          Counters, fault record, STATUS, context-update done, core reset
xlat_clk to core_clk         Response register to broadcast registers, transfer strobes, xlat reset
core_clk to xlat_clk         Request register load, acknowledgement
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

Each reset input passes through two ordinary flops on its own domain's clock,
for assertion and for release. The synchronized reset therefore rises at the
second own edge after the input falls and falls at the second own edge after
it rises, and it is a register of its domain like any other. The logic takes
it synchronously, since ASAP7's scan flops have no reset pin. Every port ready
and valid that a reset holds low is the AND of its port register and a reset
synchronized on the port's own clock, so it changes only at an edge of the
port clock. The logic behind a port takes the reset at the same edge at which
the port's ready or valid is first low, so no transfer is lost between them,
and every domain that reads another domain's reset reads a register through a
timed synchronous path.

ing_ready is the exception. It is the AND of its port register and the core
reset alone, and cfg_rst_n, whose synchronizer is on cfg_clk, reaches it
through the port register over the timed crossing of section 7.4. ing_ready
therefore falls one core cycle after the core side sees that reset. A gate by
the cfg_clk reset at the port would launch ing_ready from two clocks through
logic, and the block's Liberty view keeps only one launch clock for each
output. The first core_clk edge without a transfer then coincides with cfg_clk
edge 3, at which the tables take the reset (section 8.3).

The synchronizer flops have no asynchronous clear. A clear would lower a
ready between two edges, where the agent can still sample it high with its
1,200 ps of external delay while the block already takes the edge as no
transfer, so the two sides would disagree on one transfer. The clear is not
needed to reach the logic either, since every clock runs during reset (the
dividers have no reset) and the minimum lengths of section 8.5 cover the two
edges of synchronization.

The translation ports on xlat_clk are also held by core_rst_n, through a
second synchronizer of core_rst_n on xlat_clk. It asserts up to six core
cycles after the core one, ten if the pin changes inside a setup window, and
releases at least three core cycles after it, because both sample the same
pin and every xlat_clk edge is a core_clk edge. xlat_req_valid and
xlat_rsp_ready are gated by it, and the core side withdraws an untransferred
request and frees its tag only while both resets are high, which the minimum
length of core_rst_n keeps true for at least six core cycles (section 8.2). A
register on xlat_clk that sampled the synchronized core reset would serve as
well in hardware, but in simulation a register on a divided clock sees a core
register's new value at a shared edge, so the ports would fall one xlat_clk
edge early there.

A reset of one domain that other domains must see crosses to them as a timed
synchronous path. Clock gates are forced on while their domain is in reset,
so gated registers take the reset. In test the synchronized resets are held
inactive.

The interface specification, section 6.1, gives the edges at which each
port's ready and valid fall. The table below derives them, with edge 1 the
first own edge that samples the input low.

=========== ================================== ===================================================
Reset       Synchronized reset high from       Port outputs low from
=========== ================================== ===================================================
core_rst_n  After core_clk edge 2              ing_ready, copy_valid: after core_clk edge 2.
                                               xlat_req_valid, xlat_rsp_ready: after edge 2 of
                                               the xlat_clk synchronizer of core_rst_n
cfg_rst_n   After cfg_clk edge 2               AXI readies and valids: after cfg_clk edge 2.
                                               ing_ready: after the first core_clk edge after
                                               cfg_clk edge 2, through its port register
xlat_rst_n  After xlat_clk edge 2              xlat_req_valid, xlat_rsp_ready, xlat_done_valid:
                                               after xlat_clk edge 2
=========== ================================== ===================================================

xlat_rst_n has no port edge on ing_ready. It lowers ing_ready later, through
STATUS.ready, once its full clear has started (section 8.4).

8.2 core_rst_n alone
--------------------

core_rst_n clears the ingress, the header store and its free list, the slices'
lookup stages and queues, the arbiter, the output FIFO, the counters and the
fault record. The tables and DEST_ENABLE keep their contents. Every busy
entry of the request table becomes stale. A request in the staging register, or in
the request register and not yet transferred, is withdrawn and its tag freed
once the xlat_clk synchronizer of the reset has closed the request port.
Between the core reset and that synchronizer, the request register may still
load and transfer a request, whose tag then stays busy and stale until its
completion. The xlat_clk side keeps an invalidation accepted before the reset, and its
sequence restarts after the release and acknowledges it after the clear.

Every slice's engine is held at the start of a full clear during the reset.
The clear writes both ways of one set invalid per core cycle from the first
edge after the synchronized reset falls, so all 256 sets take 256 cycles. This
also removes whatever the macros held at power-up. STATUS bit 0 and then
ing_ready rise once every slice has finished (section 8.6). A new core_rst_n
during the walk restarts it after its release.

8.3 cfg_rst_n alone
-------------------

cfg_rst_n clears the AXI slave, CONTROL and both tables, sets every bit of
DEST_ENABLE, and abandons a held context write. The core side sees the synchronized reset from the next
core_clk edge, edge T of the interface specification, section 6.2, and,
while the reset is still asserted, sends two broadcasts at the priority of
ABORT. The first is an INVALIDATE of every entry, which turns
every HIT and LOOKUP copy into MISS and starts a full clear in every slice.
The second is the ABORT, which turns every LOOKUP, MISS and REQUESTED copy
into ABORTED. Together they leave no copy that was not granted holding a
translation, so no copy can later leave with a page of a context that the
reset cleared, and none is left for an invalidation to miss or for a new
context to translate. FAULT copies leave with copy_error 1. Every busy
request entry becomes stale from the first cycle of the reset, so a
completion broadcast after it matches nothing, and one broadcast in that
first cycle comes before the INVALIDATE. The selector is held, so no MARK is
sent in between.

Each broadcast waits at most for one completion and one invalidation ahead of
it. The INVALIDATE is therefore granted by edge T + 2 and reaches the queues
at edge T + 4, where a grant in the same cycle wins, and the ABORT follows
within a few cycles. The minimum reset of 32 core cycles ends well after both.
A copy granted up to edge T + 4 leaves with what it holds. The grant is the
edge at which its slice pops, so the registered header read of section 4.1
delays such a beat by one edge, to T + 7 at the earliest for a grant at T + 4,
but does not move the bound. The five output credits leave at most five such
beats in the output path after edge T + 4. One assertion fails if the
INVALIDATE is granted later than T + 2, and another if cfg_rst_n is released
before both were sent. No register write can reach the tables before the
release, so no context write meets a copy from before the reset.

A descriptor whose group and context were looked up before the tables were
cleared, and whose copies had not yet entered their slices, sends its copies
in as ABORTED, so each leaves with copy_error 3. A descriptor still in the
input or skid register is looked up only when it moves to the fan-out stage,
with the tables as they are then. While they are still clear it finds no valid
context and leaves as one unmapped beat with copy_error 2, and once software
has written them again it is replicated as usual. Only those two registers
hold descriptors that have not been looked up, and a descriptor that reaches
the fan-out stage while the reset is asserted is sent in as ABORTED, so at
most two descriptors of each cfg_rst_n are replicated with the rewritten
tables.

ing_ready falls after edge T, at which its port register samples the reset
(section 8.1), so a descriptor can still be accepted at edge T and edge T + 1
is the first without a transfer. That descriptor enters the input register,
or the skid register if the input register is full, and is handled like the
descriptors already there. If the fan-out stage is free, it moves there at
edge T + 1 and is looked up with the tables as they were, since they are
cleared at that same edge (cfg_clk edge 3). It is then sent in as ABORTED, so
each of its copies leaves with copy_error 3, or as an unmapped beat with
copy_error 2 if it found no mapping. ing_ready stays low until both the
release and the clear have finished, because the tables behind the ingress
are in reset.

8.4 xlat_rst_n alone
--------------------

xlat_rst_n clears the request and response registers, the acknowledgement
register and the outstanding request table, and the translation agent must be
reset with it (interface specification, section 6). The agent then forgets
every invalidation it sent, so the block finishes every one of them on its
own. From the first core cycle of the synchronized reset, the invalidation
sequence runs once as a global invalidation without an acknowledgement: an
INVALIDATE of every entry turns every HIT and LOOKUP copy into MISS and starts
a full clear in every slice, and the sequence waits, as for an
acknowledgement, until every engine is idle and every beat granted up to two
cycles after the broadcast has left. After the release a REQUEUE broadcast
returns every REQUESTED copy to MISS. The selector is held and
xlat_rsp_ready stays low until both are done, so the first response and
request after the reset find every cache clear and no copy translated before
the reset in the block. An acknowledgement waiting on xlat_done is withdrawn,
and an invalidation that was accepted before the reset is never
acknowledged. The queues and the copy port go on working during the reset.

The ingress stops while the full clear runs, because STATUS.ready is clear
then (section 8.6). This is the STATUS.ready hold that every full clear
gives, not a port-reset edge of xlat_rst_n, and its first edge is not fixed.
ing_ready is low from 12 core cycles after xlat_clk edge 2, and the first
descriptor is accepted again 277 core cycles after xlat_clk edge 1 (section
8.6). The clear runs once, at the start of the reset, so a longer reset
does not move the rise, and copies that miss after it wait for the release
to be requested. The hold keeps every new copy out of the slices until every cache
is clear. Descriptors accepted before ing_ready falls are replicated as usual,
and their copies are handled as above.

Both sides forget every request, completion and invalidation transferred at
xlat_clk edge 1 or 2 of the reset, before the ports fall, as far as tags and
acknowledgements go (interface specification, section 6.1). The agent may
still transfer a completion there. If its tag is outstanding, the block
broadcasts it by the first core cycle of the reset, from the table as it
stood before the clear. The sequence needs three more cycles to send its
INVALIDATE, so that completion always comes first. Its copies that took a
translation and are not granted by then return to MISS, those granted leave
before xlat_rsp_ready rises again, and those that took a fault leave with
copy_error 1.

The core side of the crossing takes the reset at the core_clk edge after
xlat_clk edge 2, the same edge at which it would register a transfer made at
xlat_clk edge 2. A request or acknowledgement transferred at edge 1 is
therefore counted in REQUESTS or INVALIDATIONS, and one transferred at edge 2
is not. After that edge the core side takes no event from the crossing until
the release. The xlat_clk side's toggles clear only at its next edge, up to
four core cycles later, and the core side's copies follow them through the
reset, so the reset itself makes up no completion, load, transfer or
acknowledgement.

8.5 Minimum lengths
-------------------

A reset must last until every register of its domain has taken it, every clock
that samples it has had an edge, and every handshake with another domain has
returned to idle. Assertion reaches the logic at the second own edge after
the pin falls, or the third if the pin changes inside a setup window, and the
forced-on gates add one cycle. A transfer from
core_clk to xlat_clk is held by the core side for up to four core cycles until
the next xlat_clk edge takes it, and a transfer to cfg_clk for up to two. The
following table derives the longest such chain for each reset and compares it
with the minimum in the interface specification, section 6.

=========== ========== ================================================= ============ ============= =============
Reset       Own period Longest chain to clear                            Needed       Minimum       Margin
=========== ========== ================================================= ============ ============= =============
core_rst_n  666.7 ps   xlat_clk synchronizer, one edge more if           13 core      16 core       3 core
                       metastable (3 xlat edges, up to 12 core), then
                       requests withdrawn while the core reset still
                       holds (1)
cfg_rst_n   1,333.3 ps Synchronizer (3 cfg, 6 core), INVALIDATE and      7 cfg        16 cfg        9 cfg
                       ABORT sent (8 core), held context handshake       (14 core)    (32 core)
                       returns to idle (1 cfg)
xlat_rst_n  2,666.7 ps Synchronizer (3), interface and request table     5 xlat       16 xlat       11 xlat
                       cleared at the next edges (1), done channel idle  (20 core)    (64 core)
                       (1)
=========== ========== ================================================= ============ ============= =============

Each reset asserts and releases at the second own edge after its pin changes,
which takes up to 2 core, 4 core and 8 core cycles for core_rst_n, cfg_rst_n
and xlat_rst_n, plus up to one own period of alignment and one more edge if
the pin changes inside the first flop's setup window.

8.6 Time to ready
-----------------

STATUS.ready is a core_clk register of the translation unit. It is clear
during core_rst_n, and otherwise while the core sees cfg_rst_n, while any
slice runs a full clear or a context walk, and through a six-cycle tail
after the last of these. The ingress takes it into its ready register together with
CONTROL.hold, so ing_ready is low for every full clear and context walk,
whatever started it. The following table gives the core_clk edges of a full
clear, counted from edge G, at which the broadcast that starts it enters the
broadcast source register.

========= ============================================================
Edge      Step
========= ============================================================
G         INVALIDATE in the broadcast source register
G + 1     INVALIDATE in the broadcast register of every slice
G + 2     Full clear starts in every slice, one set each cycle
G + 3     Clearing flag of every slice set
G + 4     Any-slice clearing flag set
G + 6     STATUS.ready clear
G + 7     Ingress ready register clear, ing_ready low
G + 8     First edge without a transfer
G + 259   Clearing flags clear after the 256 sets
G + 260   Any-slice clearing flag clear, six-cycle tail starts
G + 267   STATUS.ready set
G + 268   Ingress ready register set, ing_ready high
G + 269   First edge at which a descriptor can be accepted
========= ============================================================

A context walk takes 512 cycles instead of 256, so after a PASID
invalidation STATUS.ready is set at G + 523 and the first descriptor is
accepted at G + 525.

After core_rst_n no broadcast is needed, because every engine is held at the
start of its clear during the reset (section 8.2). Release edge 2, at which
the synchronized reset falls, stands for G + 2. ing_ready therefore rises just
after release edge 268, which is 266 core cycles after release edge 2 (256 of
clear and 10 of status path), and the first descriptor is accepted at release
edge 269, 268 core cycles after release edge 1. The testbench run
+test=ready_resets +seed=12 measured 268 core cycles from release edge 1 to
the first edge with ing_ready high.

After cfg_rst_n, G is edge T, at which the INVALIDATE is sent, or at most two
edges later if a completion and an invalidation go first (section 8.3). At
the minimum length the reset ends long before the clear, so the first
descriptor is accepted at G + 269. T comes three or four core cycles after
the first core_clk edge that samples the input low, depending on the cfg_clk
phase, which gives 272 or 273 core cycles from that edge. When cfg_clk edge 2
of the release comes later than T + 260, the reset itself holds STATUS.ready,
and the first descriptor is accepted 9 core cycles after that edge. The same
run measured 272 and 273 core cycles at the minimum length in the two cfg_clk
phases, and 11 core cycles from the first core_clk edge that samples the
input high after a reset of 340 core cycles.

After xlat_rst_n, G is X2 + 4, where X2 is xlat_clk edge 2. The first edge
without a transfer is then X2 + 12, and the first descriptor is accepted at
X2 + 273, which is 277 core cycles after xlat_clk edge 1. STATUS.ready does
not wait for the release of xlat_rst_n, so a longer reset moves neither edge.
The same run measured X2 + 12 and 277 core cycles in all four xlat_clk phases
at the minimum length and after a reset of 340 core cycles.

For a global or PASID invalidation accepted at xlat_clk edge A, G is A + 3
when no other broadcast holds the bus, so the first edge without a transfer
is A + 11. The first descriptor is accepted again at A + 272 after a global
invalidation and at A + 528 after a PASID invalidation. These edges are
derived from the RTL, and no testbench run checks ing_ready during an
invalidation.

Every reset figure is within the 300 core cycles that the interface
specification allows, and the testbench fails a run in which ing_ready stays
low longer after a reset. ing_ready rises through its port register after
every reset, so its later fall under cfg_rst_n (section 8.1) moves none of
these times. The full clear of xlat_rst_n also holds xlat_rsp_ready and new
requests for about 266 core cycles from the first cycle of the reset, or until
the release if the reset is longer, plus the time for the granted beats to
leave.

9. Test
=======

The block has full scan. Every flop is a scan flop, the four reset
synchronizers (one for each reset and the xlat_clk synchronizer of
core_rst_n) included, since they are ordinary flops. Shift data in them never
reaches the logic, because test_mode holds every synchronized reset
inactive. The clock gates take test_mode on their test enable.

Sixteen chains are stitched by location after the first placement, from
scan_in[15:0] on the south edge to scan_out[15:0]. A lockup latch is inserted
where a chain passes from one clock root to another. The synthesized netlist
at QUEUE_DEPTH = 4 holds 21,539 registers (run record "Queue depth from the
trial synthesis"), so each chain is about 1,350 flops long. The chain lengths
and their inversions are measured in the run records.

In the shift mode, scan_en and test_mode are 1 and only scan_clk runs, at
100 MHz, through every root. The dividers are on the muxed root and run on
scan_clk, and the second test muxes bypass them. The functional mode and the
shift mode are the two timed modes. Capture is not a signed-off mode.

10. Floorplan
=============

10.1 Outline and macro rows
---------------------------

The core is a 1.6:1 rectangle, wider than tall, near 312 x 195 um at 63%
starting utilization at QUEUE_DEPTH = 4 (section 11.4). Slices 0 to 7 occupy
the north half and slices 8 to 15 the south half, one column each, west to
east. The macro pins lie on M4 along one edge of each macro. Each slice
places its two cache macros against the die edge, the west one in MY and the
east one in R0, so that both pin edges face the shared channel. Seven pairs
fit in each edge row of this outline, so slice 7 is placed at the east end of
the centre band and slice 8 at its west end (section 11.5).

10.2 Units
----------

Each slice's queue sits between its macros and the horizontal centre line,
with its pointers and grantable bits at the inner end. The centre band carries
the ingress at the west end, the broadcast bus along the centre line, the
translation unit under the north pins, and the header store and arbiter at
the centroid of the slices' inner ends. The output FIFO sits at the east edge. Where the outline puts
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
North   AXI4-Lite (``axi_*``)                        106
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

10.5 RTL freeze
---------------

The RTL is frozen at commit edfbaeb. The outline was fixed from that day's
netlist by the rule of section 11.4, with every flop counted at the area of
its scan flop, and later RTL changes need a reason from a report, a review or
a failing test. The following table gives the frozen figures, from the
floorplan report of run 11 in the run records.

=============================================== ===================
Figure                                          Value
=============================================== ===================
Synthesized cells (QUEUE_DEPTH = 4)             85,158
Flops                                           22,844
Cell area, flops at scan area                   14,571.0 um2
Macro area                                      23,314.4 um2
Core                                            310.176 x 194.400 um
Aspect ratio                                    1.596:1
Die                                             312.336 x 196.560 um
Starting utilization                            62.8%
=============================================== ===================

The planned size of 84,000 cells is corrected to the measured 85,158. The
later timing changes added the per-slice head page registers (about 430
flops) and the grant registers, and nothing was padded or cut. Commit
c245d3b after the freeze gives each status counter its own register, because
the sign-off's RTL reader took the array of counters on separate gated
clocks for an unmapped memory, and changes no function.

Closure changed the frozen RTL twice more (design review, section 4).
Commit a0f7f87 clocks each cache macro through a gate of its own and removes
the destination credit counters, and commit 1b6f743 takes back the copy port
register's gate that a0f7f87 had added. Synthesis then gives 84,750 cells.
The floorplan keeps the frozen core and die, which this netlist fills to the
same 62.8%.

Release 1.3 adds the destination enables (section 6.3) as a change of the
specification after release. The RTL holds them, and its synthesis (84,672
cells, 84,566 logic cells) is the reference of the equivalence check, but
the layout is not implemented from it again. The change is made by ECO on
release 1.2's routed database, which keeps the outline, the pins and the
place of every release 1.2 cell and adds 118 cells.

Release 1.4 adds 59 islands of spare cells (1,062 spares and 295 tie
cells) to release 1.3's routed database, so that a later logic fix can be
made in metal alone. The RTL, its synthesis and the function are those of
release 1.3. The integration notes, section 9, give the plan.

Release 1.5 adds FAULT_INFO bit 30, overflow (interface specification,
section 5), as a change of the specification after release, and makes it in
metal alone on release 1.4's final layout: spare cells of the islands build
the set logic, the flop and its read path, and every cell, fill included,
keeps its master, place and orientation.

Release 1.6 mends three faults of the translation unit (sections 3.4, 6.2
and 8.4) and implements the RTL, which holds the destination enables, the
overflow bit and the mends, from scratch again. Synthesis gives 84,913
cells besides the 35 macros, and the floorplan keeps the frozen core and die. The spare
islands of release 1.4 are placed by the same rules in the repaired routed
database.

11. Sizes and margins
=====================

11.1 Queue depth and stage 1 slots
----------------------------------

A copy takes a stage 1 slot when it is fanned out and a queue place when it
leaves lookup stage 1, and it frees the place when it is granted. The
QUEUE_DEPTH + 1 places, the head among them, and the two stage 1 slots bound
what a slice holds to QUEUE_DEPTH + 3 copies, 7 at depth 4, so no queue can
overflow. With QUEUE_DEPTH places alone, depth 4 would allow only four copies
in the six cycles from fan-out to grant and lose rate (design review R6). The
head entry and the two entries of lookup stage 1 restore full rate. In a miss
stream the queue holds QUEUE_DEPTH + 1 copies that have read the cache, the
head among them, and two more wait in stage 1. Stage 1 reads the cache only
for a copy that has a place reserved (section 3.2), so a hit stream never
waits there.

The plan also gave each destination QUEUE_DEPTH + 3 credits, taken at the
fan-out and returned in the cycle after the grant. A slot comes back only
after its copy has a place, and a place only after a grant, so a slice whose
places and slots are all taken holds exactly the QUEUE_DEPTH + 3 copies that
such a counter allows, and the counter never limited a fan-out. The counters
were removed, and the error path, which has no stage 1, keeps four credits
of its own.

============= ================================ ============ ============
QUEUE_DEPTH   Places and slots (depth + 3)     Loop         Spare
============= ================================ ============ ============
4             7                                6            1
12            15                               6            9
14            17                               6            11
============= ================================ ============ ============

The queue-depth testbench runs a single-destination hit stream at depths 4
and 12, and both ran at 100.0% of the copy port.

Copies in the slices are bounded by 16 x (QUEUE_DEPTH + 3), which is 112 at depth
4, and the error path adds four. Both together stay below the 128 headers, so
at depth 4 the slots and queue places, not the free list, stop the ingress. At depth 12 the
bound would be 240, and the free list would stop the ingress when many
single-destination writes wait behind misses. No deadlock follows in either
case, because requests and completions need no header.

11.2 Arbiter loop
-----------------

The core period is 666.7 ps, with 20 ps of setup uncertainty and a 5% derate on
cells and wires. The following table budgets the loop from a slice's read
pointer and grantable bits through the arbiter and back to the read pointer.
The pop reaches only the pointers, the valid and grantable bits and the
reservation count, so it needs no reload mux.

=============================================== ============
Item                                            ps
=============================================== ============
Clock to pointer and grantable bit output       70
Request select at the read pointer              40
Wire to the arbiter                             100
Arbitration                                     170
Wire back to the slices                         100
Pointer and valid update and setup              70
Data path, nominal                              550
5% derate on the data path                      28
Skew and clock derate inside the shared branch  20
Setup uncertainty                               20
Total                                           618
Period                                          666.7
Margin                                          48.7
=============================================== ============

The data path may grow to about 596 ps nominal before the margin is used up.
The wires assume a round trip of at most 250 um from a slice's pointers to the
arbiter at the centre. In the outline of section 11.4 the outer columns end
about 118 um from the centre, so their pointers are placed at the column edge
nearest the arbiter, and their round trip is then about 236 um plus twice
their offset from the centre line. Slices 7 and 8, at the ends of the centre
band, reach as far sideways and lie almost on the centre line.

The header read address is outside the loop. The grant edge registers the
winner and the 17 offered header indices (section 4.1), and in the next cycle
the index select and its wire to the header macros have the period less 70 ps
from clock to output, the macros' 55 ps derated setup, 20 ps of uncertainty
and up to 60 ps of skew to the macros' clock, about 460 ps. Taken from the
arbiter in the grant cycle, the address had about 175 ps after 357 ps of
derated arbitration by the same budget, and the placed design's worst setup
paths ran into it (run record "Router markers at the header macros' pin
edges"), so it is registered at the cost of one edge (section 2.1). These
figures rest on the typical-only macro view and are estimates.

The worst placed path through the loop at the slow corner is measured in the
run records. No placed figure of the loop is recorded yet. The trial
synthesis's worst slack of -727 ps was on a path from the core reset
synchronizer to the translation interface ports, not on the loop, and rested
on ideal clocks. The xlat_clk synchronizer of core_rst_n (section 8.1)
removes that path.

11.3 Output credit loop
-----------------------

A credit taken at the grant at edge 6 goes with the beat that leaves at edge
9. The departure is registered at that edge, the credit is counted again at
edge 10, and it serves the grant at edge 11. Each credit is therefore out for
five grant cycles (edges 6 to 10), so the five credits keep one grant per
cycle with no margin, and the five FIFO entries hold every beat that they
allow. The registered departure costs one credit against a return at the
leaving edge, and it keeps copy_ready away from the credit counter and the
arbiter (section 4.3). The testbench's workload measured the full copy rate
(section 11.8).

11.4 Core size
---------------

Utilization counts the synthesized cells, every flop at its scan flop's area,
and the macros, over the core. The following table derives the outline at the
starting utilization of 63% and an aspect ratio of 1.6:1 from the trial
synthesis at QUEUE_DEPTH = 4 (run record "Queue depth from the trial
synthesis"). The synthesized area includes the 35 macros. The scan increase
assumes that every one of the 21,539 registers moves from the smallest plain
flop (0.2916 um2) to the smallest scan flop (0.3645 um2), so it is an
estimate.

=============================================== ===================
Item                                            Value
=============================================== ===================
32 cache macros, 16.72 x 42.0 um                22,471.7 um2
3 header macros, 8.36 x 33.6 um                 842.7 um2
Macros                                          23,314.4 um2
Synthesized cells and macros                    36,627.4 um2
Synthesized cells                               13,313.0 um2
Scan flops, 21,539 x 0.0729 um2 (estimate)      1,570.2 um2
Cells at scan area                              14,883.2 um2
Cells and macros                                38,197.6 um2
Core at 63%                                     60,631 um2
Core at 1.6:1                                   311.5 x 194.7 um
=============================================== ===================

The plan assumed 13,000 um2 of cells at QUEUE_DEPTH = 12 and a core of 304 x
190 um. The trial synthesis needs about the same cell area at depth 4, so the
outline at depth 4 is wider than planned, not narrower. The outline is fixed
at RTL freeze from the netlist of that day, by the same rule, and the
floorplan script computes it from the netlist that it reads. The synthesized
cell area and the frozen outline are measured in the run records.

Hold buffering at the macro inputs comes after synthesis and is not in the
count. At an estimated five buffers for each of about 2,600 macro inputs it
adds about 13,000 cells and 950 um2, which raises utilization to about 64.6%.

11.5 Macro rows
---------------

A slice's two cache macros form a pair. The floorplan script rounds the
4.5 um channel up so that the east macro's origin lies on the M4 track pitch
of 0.216 um, which gives a channel of 4.664 um and a pair 38.104 um wide. Each
macro has a 1 um halo, so neighbouring pairs are 2 um apart. Eight pairs then
need 318.8 um and seven need 278.7 um. The script derives from the outline
how many pairs fit in each edge row and places the rest at the ends of the
centre band. At 311.5 um seven pairs fit in each row and two go to the centre
band. Eight pairs in each row would need an outline of 318.8 um, which
takes about 40,000 um2 of cells and macros.

The channel of a pair is 4.664 x 42.0 um, or 195.9 um2. It holds the address
and write-data registers of both macros and the registered compare results,
at most about 200 flops or 73 um2, and their hold buffers, about 54 um2 at the
estimate above. The channel is then at most about 65% full, and its final
figure is measured in the run records.

11.6 IR drop
------------

IR drop is held to 2% of the supply on each rail, which is 14 mV at the
typical corner's 0.70 V. At full load the block draws about 283 mA on each
rail (section 11.7). A mesh of the stock density is estimated to drop about
2.8% at this block's 3.3 W/mm2, so the M8 and M9 straps and the via stacks
down to the rails and macro pins are sized by an IR estimate at the floorplan
for 1.6%, about 11 mV. That needs about 1.75 times the stock conductance. The
remaining 0.4% covers the error of the estimate and the share of the levels
above the block (integration notes, section 4). The floorplan estimate is
made by the project's IR estimate script on the floorplan's grid. Both its
figure and the sign-off figure are measured in the run records.

The worst point is the centre header macro, whose supply pins are 45 M4
bars, 96 nm wide and 8.3 um long. The core's M5 straps at a 5.4 um pitch
crossed each bar once or twice, and the drop built along the bars, so the
header macros have a grid of their own with five M5 straps per rail across
each macro, joined to the core's M6 straps. Sign-off's IR analysis adds
each macro's clock-pin energy from its Liberty model to the estimates
above, which is why the cache macros are clocked only when accessed
(section 7.2).

11.7 Power
----------

The following table gives the power budget at full load. The macro figures
are the IR-analysis estimates for the typical-only views. The standard-cell
figure is the plan's estimate for 84,000 cells and has not been scaled to the
94,053 cells of depth 4, so the measured full load may be higher.

=============================================== ===================
Item                                            Value
=============================================== ===================
Standard cells, full load (estimate)            90 mW
32 cache macros at 3 mW                         96 mW
3 header macros at 4 mW                         12 mW
Total                                           198 mW
Density over a core of 0.0606 mm2               3.3 W/mm2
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

The first copy of an all-hit write into an idle block leaves 9 cycles after
acceptance (6.0 ns), at the limit of 9. A hit stream at one copy per
core cycle is 1.5 G copies per second, and a write to eight destinations takes
eight output cycles. Translation requests leave at most once per xlat_clk
cycle, 375 M per second. The testbench's sustained workload (+test=workload)
measured the figures in the following table on the RTL of commit 83855e1.

=================================================== ============ ============
Figure                                              Limit        Measured
=================================================== ============ ============
First copy after acceptance, worst of eight writes  9 cycles     9 cycles
Single-destination hit stream                       one a cycle  100.0%
All-hit workload to eight destinations              one a cycle  100.0%
=================================================== ============ ============

12. Protocol models
===================

12.1 Models and properties
--------------------------

The message protocol and the slice pipeline were model-checked in Murphi
before their RTL was written, at the smallest size at which requests collide.
make model runs both models, a second configuration of the pipeline model and
fourteen mutated copies outside CI, each with a limit of five minutes. The
message model (messages) covers requests, completions, invalidations,
acknowledgements and the three resets between the block and the translation
agent, and treats a message that a state does not expect as an error. The
pipeline model (slice_pipeline) steps the slices one core cycle per rule, with
their lookup stages, reservation count, queues, two cache sets and the macro
outputs, the fill and clear engine, the request table and the copy port, and
with only the stalls and bypasses of sections 3 to 5.

Both models check the properties in the following table.

=============== ===========================================================================
Property        Check
=============== ===========================================================================
Order           No copy leaves ahead of an older copy to its destination
Data            After an acknowledgement, no cache entry, queued or granted copy holds a
                translation that the acknowledged invalidation removed. No copy is granted
                with an entry read from another set than its own (pipeline model)
Tags            No tag is reused while outstanding, every REQUESTED copy has an outstanding
                tag, one page has at most one live tag, and the agent holds only tags that
                the table holds (message model)
Cache           A page is held in one way at most (pipeline model)
Queue           No queue takes more copies than it has places, checked on the count before
                the pop, and the reservation count equals the copies in stages 2 and 3
                and the queue (pipeline model)
Progress        In a drain mode with no new descriptors, invalidations or resets, every
                state reaches an empty block
=============== ===========================================================================

The sizes of the two models are given in the following table.

=============================== ======================== ========================
Size                            messages                 slice_pipeline
=============================== ======================== ========================
Slices                          2                        2
Queue places in each slice      2                        2 (head and one entry),
                                                         1 in the second
                                                         configuration
Contexts                        1                        1
Pages                           2                        2
Cache                           1 set of 2 ways          2 sets of 2 ways, one
                                                         page each
Request tags                    2                        2
Invalidations at a time         1                        1
Copies in the block at once     2                        2
Response channel                2 deep                   Straight into the
                                                         broadcast register
Copy port                       One beat                 One beat
=============================== ======================== ========================

Each slice of the pipeline model has a cache of two sets with one page in
each, and the two pages share their context and cache tag, so a compare on
data from the wrong set would hit. Fills, page clears, context walks and full
clears share the single port with the lookups. The macro outputs hold the set
of a read for the next cycle only, and the model fails any copy granted with
an entry from another set than its own. Two mutants let lookup stage 2 wait
behind a full queue, as the plan's stages did. With undefined outputs after a
cycle without a read, the waiting copy compares undefined data. With outputs
that keep the last read, a page clear of the other set leaves that set at the
outputs and the waiting copy is granted with that set's entry. The model sends
no invalidation of a second context, does not count the ingress's stage 1
slots, since two copies never use them up, and never fills a set with two pages, so the
replacement bit is not exercised.

12.2 Results
------------

The run of make model at two threads on the models of commit ac4f61c gave
the results in the following table. Each mutant puts back one fault of the
plan or breaks one rule of section 12.4, and the checker must report it. The
whole target took 13 min 25 s. The pipeline model takes 365 s at one thread,
over the five-minute limit, so make model runs every model at two threads.

=============================================== ============ ============ ============== ========
Model                                           Result       States       Rules fired    Time
=============================================== ============ ============ ============== ========
messages                                        No error     6,101,002    39,236,568     109 s
slice_pipeline (2 queue places, 2 copies)       No error     608,540      9,901,523      173 s
slice_pipeline_one_entry (1 queue place)        No error     638,452      9,807,999      167 s
Fourteen mutants                                Each         216 to       550 to         0 to
                                                reported     238,290      1,940,052      34 s
=============================================== ============ ============ ============== ========

The mutants and the checker's reports are given in the following table.

============================================= ===================================================== =========================================
Mutant                                        Change                                                Report
============================================= ===================================================== =========================================
messages_core_reset_as_planned                core_rst_n keeps an unsent request's tag busy         Deadlock
messages_xlat_reset_keeps_table               xlat_rst_n leaves the request table (R9)              Deadlock
messages_core_reset_frees_tags                core_rst_n frees busy tags (R9)                       Agent holds a tag the table does not
messages_completion_matches_miss_only         Completion matches MISS copies only (R3)              REQUESTED copy without a tag
messages_ack_ignores_granted                  Acknowledgement does not wait for granted copies      Acknowledged invalidation left a
                                                                                                    granted copy
messages_orphan_joinable                      A stale tag counts as already requested               REQUESTED copy without a tag
slice_pipeline_as_planned                     Lookup stages never stall, three copies (plan)        Queue overflow
slice_pipeline_head_blind                     Head entry not in broadcasts (R1)                     REQUESTED copy without a tag
slice_pipeline_completion_matches_miss_only   Completion matches MISS copies only (R3)              REQUESTED copy without a tag
slice_pipeline_lookup_blind_to_invalidation   Invalidation ignores the lookup stages (R2)           Acknowledged invalidation left a
                                                                                                    granted copy
slice_pipeline_same_edge_grant_uncounted      Grant at the broadcast edge not waited for            Acknowledged invalidation left a
                                                                                                    granted copy
slice_pipeline_fill_without_read              Fill writes without reading the set (R2)              A page held in both ways
slice_pipeline_stage2_waits                   Stage 2 waits behind a full queue with no place       Lookup compared undefined macro
                                              reserved (plan), macro outputs undefined after a      outputs
                                              cycle without a read
slice_pipeline_stage2_waits_outputs_held      As above, with macro outputs that keep the last       Copy granted with the translation of
                                              read                                                  another set, 18 cycles deep
============================================= ===================================================== =========================================

12.3 Counterexamples
--------------------

The models found two faults in the planned protocol. Each is now fixed in the
design and has a testbench run, as the design review records.

Queue overflow with QUEUE_DEPTH + 3 credits. The plan gave each destination
QUEUE_DEPTH + 3 credits and three lookup stages that never stall. The pipeline
model overflowed a queue after eight cycles. Three copies of one page went to
one destination in cycles 1, 4 and 5 and all missed. The first waited in the
head register as REQUESTED, the second filled the entry behind it, and at
cycle 8 the third left lookup stage 3 with the queue full. The credits had
admitted it, so any QUEUE_DEPTH + 1 misses behind a waiting head overflow the
queue. Credits equal to QUEUE_DEPTH would avoid this but bring back the rate
loss of design review R6. The design now reserves a place before the cache
read, with two entries in lookup stage 1 that the ingress counts (section
3.2).

Tag lost when core_rst_n withdraws an untaken request. The plan kept every
allocated tag busy through core_rst_n, until its completion freed it, and
withdrew xlat_req_valid during the reset. The message model deadlocked when a
request was still waiting for xlat_req_ready at the assertion. The agent never
saw that request, so no completion came, and its tag stayed busy for good.
Sixteen such resets would stop translation entirely. The design now frees the
tag of a request that core_rst_n withdraws before the transfer, and only tags
whose requests were transferred stay busy (section 3.4).

12.4 Rules fixed by the models
------------------------------

The models had to decide the following rules, which the design now keeps.

1. xlat_rst_n resets both ends of the translation interface. The agent
   forgets every outstanding request and invalidation and never returns a
   response issued before the reset. Otherwise a late completion would free a
   reissued tag and the same tag would be outstanding twice.
2. After xlat_rst_n, REQUESTED copies return to MISS and are requested again
   with tags from an empty table. An acknowledgement waiting on xlat_done is
   withdrawn. No invalidation accepted before the reset is acknowledged, and
   the block clears every cache and returns every HIT copy not yet granted to
   MISS instead (section 8.4), which the models do not include.
3. cfg_rst_n makes every busy tag stale. Its completion frees the tag, matches
   no copy and fills no cache. A stale tag never counts as already requested,
   so one page may have a stale and a live tag outstanding at once.
4. An invalidation accepted before core_rst_n is acknowledged only after every
   slice has finished the post-reset clear.
5. The acknowledgement waits for every slice's clear and for every copy that
   was in the grant register or the output path at the broadcast.
6. An invalidation leaves FAULT copies as they are (section 5.1).
7. A broadcast applies to a copy in whatever place it holds in the broadcast
   cycle, and the result moves with the copy at that edge, into the queue or
   the next lookup stage.
8. A completion in a lookup stage gives its result to a copy that has no
   result yet or that an earlier invalidation forced to MISS, and the slice
   fills. An invalidation in a lookup stage forces a copy with no result, or
   with a HIT taken from a completion, to MISS, and leaves a FAULT as it is.
   In stage 3 the lookup is resolved before the broadcast of the same cycle
   applies, so a completion leaves a read hit as it is, and an invalidation
   turns a read hit into MISS and leaves a read-only hit FAULT (section 5.3).
9. A grant at the edge that ends an invalidation's broadcast cycle wins, and
   the copy counts as granted before the invalidation.
10. A completion and the request selector on one copy in one cycle: the
    completion wins, and the copy is not marked REQUESTED.
11. A fill or clear starts at the edge after its broadcast and owns the cache
    port while it runs. A lookup in stage 1 waits. A fill never leaves a page
    in two ways.
12. The rule that the acknowledgement waits for cache reads issued before the
    clear is met by rules 8 and 11 alone, since such a read's copy takes part
    in the broadcast.

12.5 Where the design differs from the models
---------------------------------------------

The RTL keeps every rule of section 12.4 but implements some of them in
another form than the models. The differences below are not model-checked.
They rest on the RTL's assertions and on the testbench.

- The message model keeps tags that core_rst_n leaves busy joinable by a new
  miss on the same page. The RTL makes them stale, which is rule 3 of cfg_rst_n
  applied to core_rst_n and is safe by the same argument.
- The pipeline model marks the selected copy REQUESTED in the selection cycle.
  The RTL selects in two stages and marks every matching copy with a MARK
  broadcast, with the skip of stale offers (section 3.4). The testbench's
  agent fails any request for a page that already has a live tag.
- The message model treats a completion for a tag that is not outstanding as
  an error. The RTL accepts it and ignores it, as the interface specification
  requires.
- The message model's cfg_rst_n aborts only copies without a result, and its
  xlat_rst_n keeps the caches and HIT copies. The RTL also invalidates every
  entry at both resets and, at xlat_rst_n, holds the interface until the
  granted beats have left (sections 8.3 and 8.4). These steps rest on the
  RTL's assertions and the testbench's reset runs.

12.6 What the models leave out
------------------------------

Both models were cut down until each ran within five minutes. A full-size
message model with three copies and read-only completions passed 23 million
states in 15 minutes and was stopped. The message model has one context, so a
PASID and a global invalidation coincide and only global ones are sent. It
takes lookups as one atomic step and resets as single-step pulses, so a
reset's length and the cycles inside it are not modelled. It has no held
context write (design review R10), no reference count or copy_last, and no
unmapped descriptors. Neither model has the group lookup. A descriptor goes
to one destination or to both, which are all the bitmaps that two
destinations allow, so the group table, the DEST_ENABLE mask and the removal
of src_port are not model-checked. The pipeline model has no resets, and its
agent answers straight into the broadcast register, with no response
register or clock crossing, and accepts requests at once. It walks both sets for a PASID
invalidation, two sets read and then written back as in the RTL's context
walk, and clears both for a global invalidation, one set a cycle. It never
exercises the replacement bit, since one page of each set always fits two
ways. Its arbiter and selector choose freely.

Progress is checked as deadlock detection in the drain mode, so a stuck state
is found but a livelock cycle is not. The checker's liveness check did not
finish within five minutes on the pipeline model, and on the message model a
later xlat_rst_n hid the lost tag of section 12.3, which is why the drain mode
was added.
