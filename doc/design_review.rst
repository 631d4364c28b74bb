===========================
Lebrija-MCR design review
===========================

The plan was reviewed by reading, before any design work, by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was then fixed,
and the specification holds the fixes. A later change to the architecture gets
the same review before it is made.

1. Findings of the plan review
==============================

The following table gives each finding with its failing case, its severity,
the fix and the test or run that covers it. Testbench runs are named by their
arguments, and the protocol models by name (specification, section 12). Where
a cover has not been run yet, the table says so. The results are in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 25

   * - No.
     - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Head register blind to broadcasts
     - A copy that missed at the head of an idle destination turned HIT in its
       queue entry, but the head register held no context or page and
       reloaded only on a pop. The destination stopped for good and the free
       list then ran out. A HIT head could also leave with an invalidated page.
     - Serious
     - The head is a full queue entry that stays in its place in the ring and
       takes part in every broadcast there. A pop only moves the read
       pointer, so the next entry becomes the head with whatever a broadcast
       wrote to it in the same cycle (specification, section 2.4).
     - +test=misses +seed=1 (miss at the head of an idle destination).
       +test=invalidate +seed=2 (invalidation of the pages of queue heads
       and of copies held at the copy port). Model slice_pipeline, and its
       mutant slice_pipeline_head_blind.
   * - R2
     - Broadcast misses copies in the lookup pipeline
     - A copy whose set was read at edge 3 was still in lookup when an
       invalidation of its page arrived at edge 4. It wrote HIT with the old
       page at edge 5 and left after the acknowledgement. A completion in the
       same window caused a second request and a duplicate fill.
     - Serious
     - Lookup stages carry context and page and compare with every
       broadcast. A completion overrides the lookup result, an invalidation
       turns the copy into MISS, the acknowledgement waits for reads issued
       before the clear, and a fill reads the set first (sections 3.2, 3.5,
       3.6 and 5.1).
     - +test=misses +seed=1 (completion against a second copy at 19 offsets
       through the lookup stages). +test=invalidate +seed=2 (invalidation
       against copies at 21 offsets from the ingress to the port). Model
       slice_pipeline, and its mutants
       slice_pipeline_lookup_blind_to_invalidation and
       slice_pipeline_fill_without_read.
   * - R3
     - Completions matched only MISS copies
     - A copy moved to REQUESTED once its tag was issued, so its own
       completion never matched it and the destination stopped.
     - Serious
     - A completion matches every copy that is not yet HIT or FAULT, and
       only MISS copies are offered for a request (sections 3.4 and 3.5).
     - +test=misses +seed=1 (single miss). Mutants
       messages_completion_matches_miss_only and
       slice_pipeline_completion_matches_miss_only.
   * - R4
     - Grant lost the granted page
     - Two consecutive hits to one destination reloaded the head register at
       the grant edge. The first copy left with the second copy's page, and
       the second lost its grant.
     - Serious
     - The grant registers the one-hot winner and the offered header
       indices. The head is read in place and a pop moves only the read
       pointer, so the popped entry keeps its page and error code through the
       next cycle, where the select reads them (sections 2.4 and 4.1).
     - +test=workload (240 back-to-back hits to one destination with distinct
       pages, every beat checked by the reference model).
   * - R5
     - Latency map one edge short
     - The header macros read synchronously, so a read address registered at
       edge 6 gave the beat at edge 8 and a copy leaving at edge 10, against
       the limit of nine.
     - Serious
     - The grant edge registers the winner and the offered header indices,
       the header macros read at the next edge, and the beat enters the port
       register at the edge after that, so the first copy leaves at edge 9,
       at the limit. The output credit loop is five cycles with five credits
       and five beats (sections 2.1, 4.1, 4.3 and 11.3).
     - +test=workload (first-copy latency of eight writes into an idle block,
       failed above 9 cycles, measured 9 cycles at commit 83855e1).
   * - R6
     - Hit throughput fell at QUEUE_DEPTH = 4
     - A queue slot was held from edge 2 to the grant, and the six-cycle
       credit loop allowed only four copies in six cycles for a
       single-destination stream.
     - Serious
     - The head entry and the two entries of lookup stage 1 lie outside
       QUEUE_DEPTH, and each destination takes QUEUE_DEPTH + 3 credits
       (sections 2.3 and 11.1).
     - The queue-depth testbench, a single-destination hit stream at depths 4
       and 12. +test=workload (the same stream at the set depth, failed below
       99%).
   * - R7
     - Event counters on cfg_clk lost core events
     - A one-cycle event launched on a core edge between cfg_clk edges was
       gone before the next one, and a copy stream at 1.5 G/s cannot be
       counted at 750 M/s.
     - Serious
     - Counters and the fault record run on core_clk and are read across the
       synchronous crossing (section 7.4).
     - +test=axi +seed=4 (exact counts after quiet traffic, back-to-back
       events, reads while counting and a clear while counting).
   * - R8
     - Ingress root gate closed on the first descriptor
     - With the gate off in idle, a descriptor accepted at edge 0 was not
       captured, because the enable could only follow ing_valid a cycle
       later.
     - Serious
     - The input register, ing_ready, the response register and all gate
       enables are on ungated branches, and every enable is registered a
       cycle ahead of the first register behind its gate (section 7.3).
     - +test=workload (eight single writes, each after 40 idle cycles), on the
       RTL. The same run on the netlists is not yet run, because there is no
       final netlist.
   * - R9
     - Request table on the wrong reset
     - After xlat_rst_n alone the table kept a tag that the agent had lost,
       so the page was never requested again and the block stopped. After
       core_rst_n alone a tag still held by the agent was issued again.
     - Serious
     - xlat_rst_n clears the table and returns REQUESTED copies to MISS.
       core_rst_n leaves busy tags busy until their late completions free
       them, and xlat_rsp_ready is low while the core logic is in reset
       (sections 3.4, 8.2 and 8.4).
     - +test=resets +seed=6 (each domain alone and together, in every
       xlat_clk phase, in mid-traffic with requests outstanding). Model
       messages, and its mutants messages_xlat_reset_keeps_table and
       messages_core_reset_frees_tags.
   * - R10
     - Context rewrite under traffic
     - Rewriting context 5 from PASID X to Y made Y's writes hit X's cached
       pages and stranded X's outstanding requests.
     - Serious
     - A context write is applied only after the ingress holds, the block
       drains and every cache clears the context. cfg_rst_n alone turns
       copies still needing translation into error beats and clears every
       cache (sections 6.2 and 8.3).
     - +test=tables +seed=5 (context rewrite under traffic with a request
       outstanding, and cfg_rst_n in mid-traffic during a held write). The
       models leave the held write out.
   * - R11
     - Cache valid bits survived reset
     - After core_rst_n, or from an all-ones power-up, lookups hit entries
       that no completion had supplied.
     - Serious
     - Every slice clears all 256 sets after core_rst_n before ing_ready
       rises (sections 8.2 and 8.6).
     - +test=resets +seed=6, and the power-up of every run, which follows
       random inputs. Netlist runs from all-ones and random memories are not
       yet run, because there is no final netlist.
   * - R12
     - Scan could not be built as planned
     - ASAP7's scan flops have no reset pin, the dividers ran ahead of the
       core test mux and so saw no scan clock, and shift data reached the
       synchronized resets.
     - Serious
     - Synchronous resets from asynchronous-clear synchronizers kept off the
       chains, the core test mux ahead of the dividers, resets held inactive
       in test, and port readies gated by the synchronized reset (sections
       7.2, 8.1 and 9).
     - Scan shift simulation through every chain. +test=resets +seed=6
       (a scan shift before power-up, then every reset asserted with
       transfers offered, failed if a port behind a reset accepts one).
   * - R13
     - Macro rows filled the core width exactly
     - Eight 38 um pairs need 304 um and the planned core was 304 um. At
       QUEUE_DEPTH = 4, or with a netlist counted without scan flops, the
       core was 281 to 301 um wide.
     - Serious
     - Utilization counts every flop at its scan area, and the floorplan
       script places as many pairs in each edge row as fit and the rest at
       the ends of the centre band. At QUEUE_DEPTH = 4 the outline is about
       311.5 um wide and seven pairs fit in each row (sections 11.4 and
       11.5).
     - The floorplan script at QUEUE_DEPTH = 4, which fails if fewer than
       four pairs fit in a row, and the floorplan check of the placed design.
       No run record of either yet.
   * - R14
     - IR drop over 2% at 3.4 W/mm2
     - A grid of the stock density, scaled from 1.6 W/mm2 on this kit, gave
       about 2.8% with pad-sized feeds.
     - Serious
     - The M8 and M9 straps and the stacks down to the rails and macro pins
       are sized for 1.6% by an IR estimate at the floorplan (section
       11.6).
     - The project's floorplan IR estimate on the floorplan's grid, and the
       sign-off IR check. No run record of either yet.
   * - R15
     - Arbiter loop had no room for clock variation
     - With head registers and arbiter behind different root gates, clock
       derate and skew took the last 25 ps, and the pop stage needed 95 ps
       against 60.
     - Serious
     - The queue pointers, valid and grantable bits, arbiter and grant
       registers share one clock branch. The head stays in its entry, so a
       pop reaches only the pointers and a few bits and needs no reload mux.
       The pointers sit at the inner column ends, and the budget includes
       derate and skew (sections 2.4, 4.1 and 11.2).
     - The placed worst path through the loop at the slow corner. No run
       record yet.

2. Counterexamples of the protocol models
=========================================

The protocol models, checked before the RTL was written, found two more faults
in the plan (specification, section 12.3). The following table gives them in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 25

   * - No.
     - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Queue overflow with QUEUE_DEPTH + 3 credits
     - The lookup stages never stalled. Three copies of one page to one
       destination all missed, and the third left lookup stage 3 with the
       queue full behind a REQUESTED head. Any QUEUE_DEPTH + 1 misses behind
       a waiting head overflow the queue.
     - Serious
     - Lookup stage 1 has two entries and reads the cache only with a queue
       or head place reserved, and a full spare entry holds the ingress
       (section 3.2).
     - Model slice_pipeline, which reserves a place before the read as the
       RTL does, and its mutant slice_pipeline_as_planned. The RTL's overflow
       assertions are active in every testbench run. +test=invalidate +seed=2
       (20 missing copies to two destinations with every completion held,
       more than their 7 credits each, then released).
   * - M2
     - Tag lost when core_rst_n withdraws an untaken request
     - A request waited for xlat_req_ready when core_rst_n asserted. The
       reset withdrew it, the agent never saw it, and its tag stayed busy for
       good. Sixteen such resets stop translation.
     - Serious
     - core_rst_n frees the tag of a request that it withdraws before the
       transfer. Only tags of transferred requests stay busy (sections 3.4
       and 8.2).
     - Model messages, and its mutant messages_core_reset_as_planned.
       +test=resets +seed=6, whose agent fails a run that reuses a busy tag.
       That run keeps xlat_req_ready high, so it meets the case only when a
       request is waiting at the assertion. A directed run with
       xlat_req_ready held low across core_rst_n, followed by 16 new misses,
       is not yet in the testbench.

3. Findings of the second plan review
=====================================

A second review of the plan, made in the same way, worked five more cases
through its lookup stages and resets. Each held for the plan. The following
table gives them in the same form, with the state of the RTL at the time of
the review and the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 25

   * - No.
     - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stalled lookup took another set's read data
     - In the plan, a copy held in lookup stage 2 behind a full queue kept
       its read data only at the macro outputs. A PASID walk through the same
       port left set 255 there, and the copy, compared on context and
       vpn[35:8] alone, became HIT with the page of another set and wrote to
       the wrong physical page without an error. The planned pipeline model
       had one set and could not show it.
     - Serious
     - Not possible in the RTL. Stage 1 reads only with a queue place
       reserved, so stages 2 and 3 never stall, and the compare is
       registered at the first edge after the read, where an engine
       operation started at the issuing edge makes its first access
       (specification, section 3.2). An assertion fails if stage 2 holds a
       copy without a read of its own.
     - +test=caches +seed=10, phase stalled_lookup_other_set. A copy to set
       9 waits behind a REQUESTED head or a stopped copy port while a page
       invalidation or a walk of another PASID reads set 255, which holds an
       entry of the copy's context and tag, and the walk is also started at
       ten offsets around the copy's read. The assertion is active throughout.
       Model slice_pipeline with two sets, and its mutants
       slice_pipeline_stage2_waits and
       slice_pipeline_stage2_waits_outputs_held, which put back the plan's
       stage-2 wait and are reported.
   * - S2
     - Asynchronous reset assertion split a transfer
     - core_rst_n fell 600 ps before an xlat_clk edge with a completion
       offered. The asynchronous clear dropped xlat_rsp_ready at once, so
       the block took no transfer, while the agent, with up to 1,200 ps of
       external delay, sampled ready high and discarded the completion. The
       tag stayed busy and the next copy of that page blocked its
       destination. core_clk flops also sampled the xlat_clk reset while it
       changed. The RTL had the same asynchronous synchronizers and gating.
     - Serious
     - Every reset is synchronized for assertion as well as release by two
       ordinary flops, so each port's valid and ready change only at its own
       clock edge, and the logic behind takes the reset at the edge where
       they first read low. The translation ports take core_rst_n through
       a synchronizer of their own on xlat_clk, and an untaken request is
       withdrawn only while both core resets are high. The interface
       specification, section 6.1, gives the edges at which each port
       falls and how transfers before them count.
     - +test=resets +seed=6, phase reset_between_edges. Each reset pin falls
       1,250, 600 or 100 ps ahead of the xlat_clk edge at which a completion
       transfers, and rises between edges too. All 16 tags must then be in
       use at once, every destination must drain, and the counters must
       agree with the agents' transfers. In every run a monitor fails a ready
       or valid that changes between its port clock's edges, and the
       power-up starts from a random register state.
   * - S3
     - xlat_rst_n alone lost an accepted invalidation
     - An invalidation of a cached page was accepted, then xlat_rst_n came
       before its broadcast. The plan cleared the request table and requeued
       REQUESTED copies but kept the caches and HIT copies, so an agent not
       reset waited for xlat_done for ever, and a reset agent forgot the
       invalidation while writes went on to the reused page. The RTL
       dropped the invalidation in the same way.
     - Serious
     - From the first cycle of xlat_rst_n the invalidation sequence runs once
       as a global invalidation without acknowledgement: every cache is
       cleared, HIT copies not yet granted return to MISS, and granted beats
       leave before xlat_rsp_ready and the request selector resume. The
       agent treats every earlier request and invalidation as finished when
       xlat_rsp_ready rises (specification, section 8.4).
     - +test=protocol +seed=11, phase xlat_reset_after_invalidation. HIT
       copies of a page cached in eight destinations wait behind a stopped
       copy port, a page invalidation is accepted, and xlat_rst_n falls 0 to
       7 core cycles later, before or after its broadcast. The agent reuses
       the page, and no copy may leave with the old page once xlat_rsp_ready
       has risen. +test=resets +seed=6 in mid-traffic.
   * - S4
     - HIT copies survived cfg_rst_n
     - A HIT copy of PASID 7 in context 3 waited with copy_ready low while
       cfg_rst_n cleared the context table. An invalidation of PASID 7 then
       matched no context, was acknowledged, and the copy wrote to the
       reused page. With context 3 rewritten to PASID 9, an invalidate-all
       sent the copy to PASID 9's address space. The RTL aborted only copies
       without a result, as the plan did.
     - Serious
     - cfg_rst_n sends an INVALIDATE of every entry, then the ABORT, while
       the reset is asserted and before any register write can reach the
       tables. Every copy not yet granted leaves with copy_error 3, except
       FAULT copies, and every cache is cleared. An assertion fails if the
       reset ends before both were sent (specification, section 8.3).
     - +test=tables +seed=5, phase cfg_reset_hit_copies. HIT copies wait
       behind a full copy port or a REQUESTED head across cfg_rst_n. The
       agent then invalidates the page and reuses it, or context 3 takes
       another PASID and the agent invalidates every entry, and every watched
       copy must leave with copy_error 3. +test=resets +seed=6 in
       mid-traffic.
   * - S5
     - Same PASID in two contexts hung a destination
     - With PASID 7 in context 3 and a REQUESTED copy of context 3, writing
       PASID 7 into the invalid context 1 took effect at once. A completion
       matched by PASID to the lowest context carried context 1, missed the
       copy and freed the tag, and the later clear of context 3 then waited
       for ever with the ingress held.
     - Serious
     - Not possible in the RTL. A completion carries the context of its
       request's table entry, not a PASID lookup, and an invalidation
       carries a mask of every valid context with its PASID. Writing one
       PASID into several contexts stays legal and answers OKAY, as the
       interface specification, section 5, now says.
     - +test=tables +seed=5, phase pasid_in_two_contexts. The PASID of
       context 3 is written into context 1 while a copy of context 3 is
       REQUESTED, and the write must answer OKAY. Both contexts then take the
       same page with tags of their own, and a page and then a PASID
       invalidation must reach the HIT copies and cache entries of both.
       +test=caches +seed=10, which clears the higher of two contexts with
       one PASID.

4. Changes after RTL freeze
===========================

Four changes were made to the frozen RTL during closure, each for a report
line or a finding of the closure work, and one of them was taken out again.
One more finding changed only the documents. The following table gives each
with the case that led to it or that was checked for it, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 25

   * - No.
     - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Destination credits that never limit
     - With copy_ready low and a single-destination stream, the ingress stops
       on the stage 1 slots at exactly QUEUE_DEPTH + 3 copies in the slice,
       the count that the credits allowed, because a slot comes back only
       after its copy has a queue place. A broken credit counter could not
       be seen at any port.
     - Minor
     - The per-destination credit counters are removed. The error path keeps
       its four credits (specification, sections 2.3 and 11.1).
     - +test=queues +seed=9, cases single_destination_fill and
       every_destination_fill: the ingress must stop at 10, 15 and 120
       accepted descriptors, and one place too many fails them.
   * - C2
     - Cache macro clock gated by its access
     - A macro whose clock stops holds its read data, where the model gave
       unknown data after a cycle without an access. A read result used one
       cycle late would then pass unseen.
     - Minor
     - Each cache way's macro is clocked through a gate enabled by that
       way's access, and lookup stage 3 registers the compare at the edge
       after the read (specification, sections 3.2 and 7.2).
     - All twelve bench runs, gate-level runs of sign-off and the pipeline
       model's mutant of a stalled stage 2 (specification, section 12).
   * - C3
     - Copy port register behind a clock gate
     - The gate's enable check comes about 50 ps ahead of a flop's, at an
       edge that reaches the gate some 150 ps before the registers behind
       it. copy_ready then missed the enable check by 111.7 ps at the slow
       corner (run 12).
     - Serious
     - Taken out again. The port register stays on its data select, and the
       hold buffers that had cost its setup came from the layout tool's
       timing margins, which now match sign-off (record "Closure runs 12 to
       16").
     - Sign-off setup at func SS on run 13 and later: every copy_ready path
       meets.
   * - C4
     - ing_ready launched from two clocks
     - ing_ready was the AND of its core_clk ready register and a copy of the
       cfg_clk reset synchronizer's output. The block's Liberty view keeps one
       launch clock for each output, so its clock-to-output of ing_ready left
       out the cfg_clk launch. The project's view check found it 18.8 ps short
       of the block's own timing at the slow corner and 33.8 ps at the fast
       one (run 18), so a chip timed from that view would be optimistic on
       ing_ready by as much.
     - Serious
     - ing_ready is driven from core_clk registers alone. cfg_rst_n reaches it
       through the ingress ready register over the timed crossing, one core
       cycle later, so its first edge without a transfer is the second
       core_clk edge after cfg_clk edge 2 (specification, section 8.1, and
       interface specification, section 6.1).
     - +test=ready_resets +seed=12 (ing_ready high up to edge T and low from
       T + 1 in both cfg_clk phases, and the descriptors accepted at T - 1
       and T leave with copy_error 3). The view check on run 22's views:
       ing_ready's clock-to-output agrees within 1.1 ps at every corner.
   * - C5
     - Documents left ing_ready high under xlat_rst_n
     - The specification, the interface specification and the integration
       notes said that xlat_rst_n alone leaves ing_ready high. ing_ready
       follows STATUS.ready, which is clear while any slice runs a full clear,
       and xlat_rst_n starts one in every slice. A check written from the
       documents failed on the RTL in every xlat_clk phase, with ing_ready low
       from xlat_clk edge 1 + 17.
     - Minor
     - The documents are corrected. ing_ready falls through STATUS.ready once
       the full clear has started, 12 core cycles after xlat_clk edge 2, and
       rises 277 core cycles after xlat_clk edge 1 whatever the
       length of the reset. Global and PASID invalidations lower it in the
       same way. The RTL is unchanged. Its hold keeps every new copy out of
       the slices until every cache is clear, which is what STATUS.ready
       states (specification, sections 8.4 and 8.6).
     - +test=ready_resets +seed=12, which checks the fall of ing_ready and its
       rise within 300 core cycles under each reset, xlat_rst_n in all four
       xlat_clk phases at the minimum length and once at 340 core cycles, and
       that every descriptor offered across xlat_rst_n is accepted once and
       translated. No run checks ing_ready during an invalidation.
