=====================================
Lebrija-MCR interface specification
=====================================

Lebrija-MCR takes posted multicast writes from the switch's ingress link,
makes one copy for each destination port of the write's group, translates the
copy's virtual page in that destination's translation cache, and sends the
translated copies to the crossbar, one per core cycle. This document gives
every port and register, and the outcome wherever two requests meet on one
address or resource.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The following ports enter on the north edge, except the test ports on the
south edge.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
core_clk       in    1     Core clock, 1.5 GHz (666.7 ps)
div_sync       in    1     Divider alignment pulse, sampled on core_clk
core_rst_n     in    1     Core domain reset, active low, asynchronous (section 6)
cfg_rst_n      in    1     Configuration domain reset, active low, asynchronous
xlat_rst_n     in    1     Translation interface reset, active low, asynchronous
scan_clk       in    1     Scan shift clock, 100 MHz, used only when test_mode is 1
scan_en        in    1     Scan shift enable
test_mode      in    1     Test mode: selects scan_clk, forces clock gates on, holds resets off
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs (0 until the chains are stitched)
============== ===== ===== ===========================================================

The block derives two clocks from core_clk. cfg_clk divides it by 2 and serves
the AXI4-Lite port. xlat_clk divides it by 4 and serves the translation
interface. Both are synchronous to core_clk and rise together with a core_clk
rising edge. The dividers have no reset. At the core_clk edge that samples
div_sync high, both dividers restart, and cfg_clk and xlat_clk both rise at the
next core_clk edge. div_sync must be pulsed for one core cycle before the first
reset is released, and may be pulsed again at any time when it keeps the same
phase. Inputs and outputs of the translation interface are sampled and driven
on xlat_clk edges, and those of the AXI4-Lite port on cfg_clk edges.

1.2 Ingress link
----------------

The ingress link is on the west edge, on core_clk. A descriptor is accepted at
the core_clk edge at which ing_valid and ing_ready are both high. ing_valid
must stay high and ing_desc stable until acceptance.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
ing_valid      in    1     Descriptor valid
ing_ready      out   1     Block can accept a descriptor (driven from a register)
ing_desc       in    192   Descriptor, fields in section 2
============== ===== ===== ===========================================================

1.3 Copy output
---------------

The copy output is on the east edge, on core_clk. A beat leaves at the
core_clk edge at which copy_valid and copy_ready are both high. Once copy_valid
is high it stays high, with the beat unchanged, until the beat leaves.
copy_ready reaches only registers inside the block.

============== ===== ===== ===========================================================
Port           Dir   Width Description
============== ===== ===== ===========================================================
copy_valid     out   1     Beat valid
copy_ready     in    1     Crossbar accepts the beat
copy_desc      out   192   Descriptor of the copy (section 2.2)
copy_dest      out   4     Destination port of the copy
copy_last      out   1     Last beat of the descriptor: the payload can be freed
copy_error     out   2     0 translated, 1 translation fault, 2 unmapped, 3 aborted
============== ===== ===== ===========================================================

1.4 Translation interface
-------------------------

The translation interface is on the north edge, on xlat_clk. It has three
valid and ready channels, each transferring at the xlat_clk edge at which its
valid and ready are both high. A valid stays high with its data stable until
the transfer.

================== ===== ===== =======================================================
Port               Dir   Width Description
================== ===== ===== =======================================================
xlat_req_valid     out   1     Translation request valid
xlat_req_ready     in    1     Agent accepts the request
xlat_req_tag       out   4     Request tag, unique among outstanding requests
xlat_req_pasid     out   20    PASID of the copy's context
xlat_req_vpn       out   36    Virtual page number (virtual address bits 47:12)
xlat_rsp_valid     in    1     Response valid
xlat_rsp_ready     out   1     Block accepts the response
xlat_rsp_kind      in    2     0 completion, 1 invalidate page, 2 invalidate PASID, 3 invalidate all
xlat_rsp_tag       in    4     Completion: the request's tag. Invalidation: the agent's own tag
xlat_rsp_pasid     in    20    PASID (completion, page and PASID invalidation)
xlat_rsp_vpn       in    36    Virtual page number (completion, page invalidation)
xlat_rsp_ppn       in    30    Physical page number (completion)
xlat_rsp_write_ok  in    1     Page may be written (completion)
xlat_rsp_fault     in    1     Translation failed (completion)
xlat_done_valid    out   1     Invalidation acknowledgement valid
xlat_done_ready    in    1     Agent accepts the acknowledgement
xlat_done_tag      out   4     The acknowledged invalidation's tag
================== ===== ===== =======================================================

1.5 AXI4-Lite configuration port
--------------------------------

The AXI4-Lite slave is on the north edge, on cfg_clk, with the five standard
channels, 12-bit byte addresses and 32-bit data. Its ports are axi_awvalid,
axi_awready, axi_awaddr[11:0], axi_wvalid, axi_wready, axi_wdata[31:0],
axi_wstrb[3:0], axi_bvalid, axi_bready, axi_bresp[1:0], axi_arvalid,
axi_arready, axi_araddr[11:0], axi_rvalid, axi_rready, axi_rdata[31:0] and
axi_rresp[1:0]. Address bits 1:0 are ignored. The registers are in section 5.

2. Descriptors
==============

2.1 Ingress descriptor
----------------------

The descriptor fields are placed in ing_desc as the following table gives.
The block reads vaddr, pasid, group and src_port, and carries every other bit
through unchanged.

=============== ========= ===========================================================
Field           Bits      Description
=============== ========= ===========================================================
vaddr           47:0      Virtual byte address, page number in 47:12, offset in 11:0
pasid           67:48     Process address space ID
group           73:68     Multicast group, 64 groups
src_port        77:74     Ingress port of the write, which gets no copy (section 3.1)
handle          93:78     Payload handle in the shared buffer
length          103:94    Length in doublewords
first_be        107:104   First doubleword byte enables
last_be         111:108   Last doubleword byte enables
requester_id    127:112   Requester ID
tlp_tag         137:128   TLP tag
traffic_class   140:138   Traffic class
attributes      143:141   Attributes
reserved        191:144   Carried through
=============== ========= ===========================================================

2.2 Copy descriptor
-------------------

A translated copy (copy_error 0) carries the ingress descriptor with bits
47:12 replaced by the 30-bit physical page, zero-extended to 36 bits. Bits
11:0 and 191:48 are unchanged. An error beat carries the ingress descriptor
unchanged.

3. Operation
============

3.1 Replication
---------------

At acceptance the block looks up the descriptor's group in the group table,
giving a 16-bit destination bitmap, and its PASID in the context table, giving
the lowest-numbered valid context with that PASID. The bitmap is masked with
DEST_ENABLE, and the bit of src_port is cleared from it. Each remaining
destination gets one copy. A descriptor whose PASID matches no valid context,
or whose bitmap is empty after disabled destinations and src_port are
removed, is unmapped: it leaves as exactly one beat with copy_error 2,
copy_dest equal to src_port and copy_last set.

3.2 Translation
---------------

Each destination has a 2-way translation cache of 512 entries, indexed by vpn
bits 7:0. A copy whose page hits an entry with write permission leaves
translated. A hit without write permission leaves as a beat with copy_error 1.
A miss waits in the destination's ordering queue and is requested from the
translation agent, unless a request for the same context and page is already
outstanding. Up to 16 requests are outstanding, each with its own tag. A tag
is free again when its completion is accepted.

A completion is matched by context and page against every copy in the block
that has no result yet, in the lookup stages and the queues alike, so copies
that missed on the same page in any destination take the same completion. A
completion with xlat_rsp_fault set, or with xlat_rsp_write_ok clear, makes the
matching copies leave with copy_error 1. Otherwise they leave translated with
xlat_rsp_ppn. Unless fault is set, the completion is also written into the
cache of each destination that had a matching copy. The agent must return
exactly one completion for each request. A completion whose tag is not
outstanding is accepted and ignored.

3.3 Invalidation
----------------

A page invalidation removes the page of a PASID from every cache, a PASID
invalidation every page of that PASID, and a global invalidation every entry.
Copies that match the invalidation and hold a translation that has not been
granted to the copy port return to the miss state and are requested again.
Copies that have already been granted leave with their old translation, but
before the acknowledgement. The acknowledgement on xlat_done carries the
invalidation's tag and is sent once every cache is clear of the page and no
copy granted before the invalidation is still in the block. Only one
invalidation is processed at a time, and responses are processed strictly in
arrival order: xlat_rsp_ready stays low from the acceptance of an invalidation
until its acknowledgement is accepted. xlat_rsp_ready is also low while any
translation cache is cleared whole or walked for one context, which happens at
each reset, for a global or PASID invalidation and for a held context write.
An invalidation applies to every valid context that holds its PASID. An
invalidation whose PASID matches no valid context removes nothing but is
acknowledged.

STATUS.ready is clear while a cache is cleared whole or walked (section 5),
so ing_ready is low too. For a global or PASID invalidation
accepted at xlat_clk edge A, the first core_clk edge without a transfer on the
ingress link is A + 11, and a descriptor can be accepted again from A + 272
after a global invalidation and from A + 528 after a PASID invalidation, when
no other broadcast delays the clear. A page invalidation, and a PASID
invalidation that matches no valid context, leave ing_ready as it is.

3.4 Ordering and rate
---------------------

Copies to one destination leave in the order of their descriptors'
acceptance. Copies of one descriptor to different destinations leave in any
order, and exactly one beat of each accepted descriptor carries copy_last.
Copies to different destinations do not wait for each other, so a miss in one
destination does not stop the others, as long as that destination has room. A
descriptor fans out only when every destination of its bitmap has room, and
the descriptors behind it wait (specification, section 2.2), so a
destination that holds QUEUE_DEPTH + 3 copies stops the ingress for all.

While copy_ready stays high, the copy port carries one beat each core cycle
whenever a translated copy is waiting. The first copy of a write whose copies
all hit, accepted into an idle block, leaves at the ninth core_clk edge after
acceptance. A hit stream to one destination runs at one copy a cycle.

4. Outcomes where requests meet
===============================

The following table gives the outcome wherever requests can meet on one
address or resource. "Order is free" means that either outcome is correct.

========================================== ==================================================================
Case                                       Outcome
========================================== ==================================================================
Two destinations miss one page together    One request with one tag is sent. Both copies take its completion.
Completion meets a copy in a lookup stage  The copy takes the completion's result and its own lookup is ignored,
                                           or keeps a cache hit that its lookup had already found. Order is
                                           free. No second request is sent.
Invalidation meets a copy in a lookup      The copy becomes a miss and is requested. A copy whose lookup had
stage                                      already found a read-only entry keeps that fault and leaves with
                                           copy_error 1.
Invalidation meets a MISS or REQUESTED     No change. A REQUESTED copy takes its completion when it arrives.
copy
Invalidation meets a queued HIT copy, or   The copy becomes a miss and is requested again.
the head of the queue in HIT
Invalidation meets a granted copy          The copy leaves with its old translation before the acknowledgement.
Grant and invalidation of the same copy    The grant wins. The copy leaves with its old translation and the
at one core_clk edge                       acknowledgement waits for it.
Invalidation meets a FAULT copy            No change. The copy leaves with copy_error 1, also when it leaves
                                           after the acknowledgement.
Completion then invalidation of one page   Applied in order: the copies take the completion, then return to
                                           the miss state and are requested again.
Invalidation then completion of one page   Applied in order: the completion's result stands.
Completion for a PASID held by two         The completion carries the context of its request, so it serves
valid contexts                             only copies of that context. Copies of the other context with the
                                           same page have a request of their own.
Completion and the request of one copy in  The completion wins. The copy takes its result and no request is
one core cycle                             sent for it.
Group table write under traffic            Takes effect at once. Each descriptor sees the whole old or the whole
                                           new bitmap. Order against a descriptor in flight is free.
DEST_ENABLE write under traffic            Takes effect at once. Each descriptor is masked with the whole old or
                                           the whole new value. Order against a descriptor in flight is free.
                                           Copies fanned out before the write leave normally, also those to a
                                           destination that it disables.
Context write that changes or clears a     Held: ingress stops accepting, the whole block drains (input
valid context                              registers, lookup stages, queues and copy port), every cache
                                           clears that context, then the write takes effect and its
                                           response returns. Every other context write takes effect at
                                           once.
Context write under traffic, unchanged     Takes effect at once; nothing is drained.
value
AXI read of a counter while it counts      Returns the count at one core_clk edge between the read's address
                                           acceptance and its data; order is free within that window.
AXI read and write of one register         Order is free. Each returns the whole old or whole new value.
together
CONTROL.hold set under traffic             ing_ready falls at the next core_clk edge. Descriptors accepted
                                           before then proceed and leave normally.
========================================== ==================================================================

5. Registers
============

All registers are 32 bits wide. Reserved bits read 0 and ignore writes. A read
of an unmapped address returns 0 with SLVERR. A write to an unmapped or
read-only address is ignored and answered with SLVERR. Write strobes select
the bytes that a write changes. The tables, DEST_ENABLE and CONTROL are on
cfg_clk. cfg_rst_n clears the tables and CONTROL and sets every bit of
DEST_ENABLE. The counters and the fault record run on core_clk and are
cleared by core_rst_n.

================ ====== ====== =================================================================
Register         Offset Access Fields
================ ====== ====== =================================================================
CONTROL          0x000  RW     0: hold (ingress accepts nothing while 1). 1: clear counters,
                               write 1, reads 0. The clear takes effect at the two core_clk
                               edges that follow the cfg_clk edge at which the write's bvalid
                               rises
STATUS           0x004  RO     0: ready (core out of reset and no cache clear running, below).
                               1: context update in progress. 2: invalidation in progress,
                               from the acceptance of an invalidation until its acknowledgement
                               is accepted, or until xlat_rst_n
FAULT_INFO       0x008  RW     31: valid. 30: overflow, read-only. 25:24: copy_error.
                               19:16: copy_dest. 15:0: handle. Writing 1 to bit 31 clears the
                               record, overflow included
FAULT_ADDR_LO    0x00C  RO     vaddr 31:0 of the recorded beat
FAULT_ADDR_HI    0x010  RO     15:0: vaddr 47:32 of the recorded beat
DEST_ENABLE      0x014  RW     15:0: bit d enables copies to destination d (copy_dest d).
                               Reset value 0xFFFF
DESCRIPTORS      0x020  RO     Descriptors accepted
COPIES           0x024  RO     Beats left with copy_error 0
ERROR_BEATS      0x028  RO     Beats left with copy_error not 0
MISSES           0x02C  RO     Cache lookups that missed, as defined below the table
REQUESTS         0x030  RO     Translation requests sent
INVALIDATIONS    0x034  RO     Invalidations acknowledged
GROUP[g]         0x100  RW     15:0: destination bitmap of group g, at 0x100 + 4 g, g 0 to 63
CONTEXT[c]       0x200  RW     31: valid. 19:0: PASID of context c, at 0x200 + 4 c, c 0 to 15
================ ====== ====== =================================================================

STATUS.ready is clear during core_rst_n and cfg_rst_n, while any translation
cache is cleared whole or walked for one context, and for a few core cycles
after. ing_ready is low while it is clear (sections 3.3 and 6.2).

The fault record holds the first beat with copy_error not 0 after it was last
cleared, with its fields sampled when the beat leaves. FAULT_INFO bit 30,
overflow, tells one fault from several: it is set when a beat with
copy_error not 0 leaves while valid is already set, and it keeps no field of
that beat. It is read-only. A write of 1 to bit 31 clears it with the rest of
the record, and core_rst_n clears it. cfg_rst_n alone leaves it as it is, as
it leaves the rest of the record (section 6.2). Releases up to 1.4 read bit 30
as 0.

The record takes a beat at the first core_clk edge after the beat leaves on
the copy port. A clear takes effect at the two core_clk edges that follow the
cfg_clk edge at which the write's bvalid rises. A read of FAULT_INFO returns
valid, overflow and the fields as they stood after one core_clk edge, either
the one that coincides with the cfg_clk edge at which rvalid rises or the one
before it, as for a counter (section 4). The layout's timing of the crossing
gives the edge before; a simulation without clock delays gives the
coinciding one. The outcomes where requests meet on the record:

=============================================== ==============================================================
Case                                            Outcome
=============================================== ==============================================================
First beat with copy_error not 0 after a clear  Valid is set and the beat's fields are recorded. Overflow stays
or a core reset                                 clear.
A further beat with copy_error not 0            Overflow is set. Valid and the fields keep the first beat.
A beat taken at an edge at which a clear takes  The clear wins, as it does for valid: after the edge valid and
effect                                          overflow are both clear and the beat is not recorded. The next
                                                beat with copy_error not 0 is the first after the clear.
Clear with overflow set                         Valid, overflow and the fields are all cleared at once.
core_rst_n, alone or under traffic              Valid, overflow and the fields are clear from the reset's first
                                                edge without a transfer (section 6.2). A read in the first cycles
                                                after the reset
                                                ends returns 0 in both bits. No beat leaves then, since the reset
                                                drops every beat; the first beat with copy_error not 0 after it
                                                sets valid and not overflow.
cfg_rst_n alone                                 No change to valid, overflow or the fields.
Read of FAULT_INFO that meets a capture         The read returns the whole record from one of the two edges above,
                                                valid and overflow from the same edge as the fields: a beat taken
                                                earlier shows, and one taken later shows in the next read.
=============================================== ==============================================================

The counters count
modulo 2 to the power 32. MISSES counts a lookup when its copy reaches the
last lookup stage without a result from a completion or an invalidation, and
the cache holds no valid entry for its context and page. A copy that took a
broadcast result during its lookup is not counted, so MISSES can be lower
than the number of copies that were requested.

One PASID may be valid in several contexts at once, and every such write
is accepted with OKAY. A descriptor takes the lowest-numbered valid context
with its PASID. Copies, requests, completions and cache entries are tagged
with the context, so copies of one PASID in two contexts are translated
separately and may each have a request outstanding for the same page. A
PASID or page invalidation applies to every valid context that holds its
PASID.

A destination whose DEST_ENABLE bit is 0 gets no copy of any group (section
3.1). wstrb[0] writes bits 7:0 and wstrb[1] bits 15:8. The integration notes,
section 8, give the sequence that takes a destination out when its link goes
down.

CONTROL.hold lowers ing_ready and nothing else. Descriptors accepted before
it is set, and their copies, proceed as usual, and invalidations, completions
and register accesses are served while it is set.

The AXI slave handles one write and one read at a time. AW and W may arrive
in either order or together. The write response follows once the write has
taken effect, which for a held context write is after the drain. The counter
and fault record clears are the exceptions, and take effect after it, as
given above. The read
data follows the read address by at least one cfg_clk cycle.

6. Resets
=========

6.1 Assertion and release
-------------------------

Each reset input may change at any time. Inside the block it passes through
two ordinary flops on its own domain's clock, for assertion and release alike,
so every port signal changes only at an edge of its own port clock, and the
agent at a port and the block always agree on which transfers took place. In
the following, edge 1 is the first edge of the reset's own clock (core_clk for
core_rst_n, cfg_clk for cfg_rst_n, xlat_clk for xlat_rst_n) at which the reset
input is sampled low. An input that changes within the setup window of an
edge can be sampled at that edge or at the next one. Release is counted in the
same way from the first own edge at which the input is sampled high.

The following table gives, for each reset, the edges from which each port's
valid and ready are low. A transfer is counted at every edge at which valid
and ready are both high, also after the reset input has fallen, and the block
treats it as a transfer made before the reset. From the edge in the last
column on, no transfer takes place on that port until the reset is released.

=========== ============================================= =====================================================
Reset       Ports held low                                First edge without a transfer
=========== ============================================= =====================================================
core_rst_n  ing_ready, copy_valid                         core_clk edge 3
core_rst_n  xlat_req_valid, xlat_rsp_ready                xlat_clk edge 3, counted on xlat_clk from the
                                                          first xlat_clk edge that samples core_rst_n low
cfg_rst_n   axi_awready, axi_wready, axi_arready,         cfg_clk edge 3
            axi_bvalid, axi_rvalid
cfg_rst_n   ing_ready                                     The second core_clk edge after cfg_clk edge 2,
                                                          which coincides with cfg_clk edge 3
xlat_rst_n  xlat_req_valid, xlat_rsp_ready,               xlat_clk edge 3
            xlat_done_valid
=========== ============================================= =====================================================

xlat_rst_n has no port edge on ing_ready. It lowers ing_ready later, through
STATUS.ready, once its cache clear has started (section 6.2).

Transfers in this window have the following effects. A descriptor accepted
before ing_ready falls under core_rst_n is dropped with no beat, and under
cfg_rst_n it is handled as the table below gives for cfg_rst_n. Under
cfg_rst_n, ing_ready falls one core cycle after the reset takes effect in the
core, so a descriptor can still be accepted at edge T of section 6.2. It is
handled like any descriptor still in the input registers. If it leaves them
at the next edge, it is mapped with the tables as they stood, and each of its
copies leaves with copy_error 3, or its unmapped beat with copy_error 2. A
beat that leaves has left. A translation request transferred before
xlat_req_valid falls under core_rst_n is outstanding, and its completion is
accepted and frees its tag. A response accepted before xlat_rsp_ready falls
under core_rst_n is processed, so a completion frees its tag and an
invalidation is acknowledged after the reset. An AXI write or read whose
address or data was accepted under cfg_rst_n gets no response, and a response
taken in the window is complete.
Under xlat_rst_n the agent is reset with the block, and both sides forget
every request, completion and invalidation transferred in the window as far
as tags and acknowledgements go. A request transferred then is never
completed, and its tag is free with the cleared request table. An invalidation
transferred then is never acknowledged, and the clearing of xlat_rst_n covers
it. The agent may still transfer a completion in the window, such as one that
it offered before its own reset took effect, and need not withdraw it. The
block applies such a completion to the copies like any other if its tag was
outstanding, and otherwise ignores it. A copy that takes a translation from it
either leaves with that translation before xlat_rsp_ready rises again, or
returns to the miss state with the rest (section 6.2), and either outcome is
correct. A copy that takes a fault leaves with copy_error 1. An
acknowledgement transferred in the window is complete.

REQUESTS and INVALIDATIONS count a request or an acknowledgement transferred
at xlat_clk edge 1 of xlat_rst_n, and do not count one transferred at edge 2,
because the reset reaches the core side of the crossing before that event
does.

Every reset releases at own edge 2 after the input rises. A port's ready or
valid that the reset held low can be high from just after that edge, so the
first transfer can take place at own edge 3 of the release. For the
translation ports under core_rst_n, it is xlat_clk edge 3 counted from the
first xlat_clk edge that samples core_rst_n high. A level is meaningful only
at an edge of the port's own clock, so an AXI ready that is high at a core_clk
edge between two cfg_clk edges transfers nothing. A transfer
offered in the first cycle after a reset ends is accepted once the port's
ready rises. Starting from an unknown register state, the port outputs
are unknown until the first edge without a transfer in the table above, with
every reset asserted, and the testbench must ignore them up to that edge.

6.2 Effect of each reset alone
------------------------------

Each reset must stay low for at least 16 cycles of its own domain's clock (16
core_clk cycles for core_rst_n, 32 for cfg_rst_n and 64 for xlat_rst_n). The
following table gives the effect of each reset alone, from the first edge
without a transfer on.

================ ===================================================================================
Reset            Effect of this reset alone
================ ===================================================================================
core_rst_n       Drops every descriptor, copy and beat in the block, with no beat for them. Clears
                 the counters and the fault record. After the reset every cache is cleared, and
                 a descriptor can be accepted again from release edge 269, 268 core cycles
                 after release edge 1. A request not yet transferred on xlat_req is withdrawn
                 and its tag is free again. Tags of transferred requests stay busy until their
                 completions arrive, which then match nothing and free them.
                 An invalidation accepted before the reset is acknowledged after the clearing.
                 The tables and DEST_ENABLE keep their contents.
cfg_rst_n        Clears the group and context tables and CONTROL, sets DEST_ENABLE to 0xFFFF, and
                 abandons a held context write. It takes effect in the core at core_clk edge T, the
                 first core_clk edge after cfg_clk edge 2. A completion transferred before T is
                 applied as usual, and one transferred at T or later frees its tag and matches
                 nothing. A copy granted to the copy port up to edge T + 4 leaves as it stands. A
                 beat leaves three or more edges after its grant, so one granted at T + 4 leaves at
                 T + 7 at the earliest. At most five such beats, one for each output credit, leave
                 after edge T + 4. Every other copy in the block leaves as a beat with copy_error 3,
                 whether or not it holds a translation, except a copy that holds a fault, which
                 leaves with copy_error 1. Every copy of a descriptor that was mapped before the
                 tables were cleared and had not yet entered its destination also leaves with
                 copy_error 3. A descriptor still in the input registers is mapped only when it
                 leaves them, with the tables as they are then. While they are still clear it is
                 unmapped and leaves as one beat with copy_error 2, and once they have been written
                 again it is replicated and translated as usual. Only the input register and the
                 skid register behind it hold such descriptors, so at most two of them are
                 replicated with the rewritten tables after each reset. Every cache is cleared. All
                 of this happens while the reset is asserted, before any register write can reach
                 the tables. ing_ready stays low until every cache is cleared and the reset has
                 ended. At the minimum length a descriptor can be accepted again 272 or 273 core
                 cycles after the first core_clk edge that samples the input low, depending on the
                 cfg_clk phase, or up to two core cycles later when a completion and an
                 invalidation take the broadcast bus first. A reset whose cfg_clk edge 2 of the
                 release comes later than T + 260 holds ing_ready low until 9 core cycles after
                 that edge.
xlat_rst_n       Clears the table of outstanding requests and every register of the translation
                 interface. The translation agent must be reset with it and forget every request,
                 response and invalidation that it holds. An acknowledgement waiting on xlat_done
                 is withdrawn, and no invalidation accepted before the reset is acknowledged.
                 Instead, every cache is cleared, every copy that holds a translation and has not
                 been granted returns to the miss state, and every copy waiting for a completion
                 returns to the miss state too. xlat_req_valid and xlat_rsp_ready stay low after
                 the release until every cache is cleared and every copy granted before the
                 clear has left the copy port. When xlat_rsp_ready first rises, every request and
                 invalidation made before the reset is finished: no cache holds a translation
                 from before the reset and no copy translated before it is still in the block.
                 Copies in the miss state are then requested again, with new tags. The copy
                 port keeps working. The ingress stops while the caches are cleared, because
                 STATUS.ready is clear then. This is not a port edge of the reset. When no
                 context walk runs, the first core_clk edge without a transfer is X2 + 12,
                 where X2 is xlat_clk edge 2, and a descriptor can be accepted again 277 core
                 cycles after xlat_clk edge 1, whatever the length of the reset. Descriptors accepted
                 before ing_ready falls are replicated and handled like the copies above.
================ ===================================================================================

ing_ready is low while core_rst_n or cfg_rst_n is in effect and while
STATUS.ready is clear, which the cache clear of every reset causes, that of
xlat_rst_n included. When no invalidation or held context write is in
progress, ing_ready rises at most 300 core cycles after the end of the last
reset, and under xlat_rst_n alone at most 300 core cycles after its xlat_clk
edge 1. From
xlat_clk edge 3 of xlat_rst_n on, the agent must send no completion for a
request made before the reset (section 6.1 gives the window before it).
Unmapped beats and copies to the same copy_dest leave in any order.
