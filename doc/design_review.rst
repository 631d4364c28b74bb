===========================
Lebrija-MCR design review
===========================

The plan was reviewed by reading, before any design work, by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was then fixed,
and the specification holds the fixes. A later change to the architecture gets
the same review before it is made. The following table gives each finding
with its failing case, its severity, the fix and the test or run that covers
it. The results of those tests and runs are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 30 22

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
     - The head register is a full queue entry that takes part in every
       broadcast, and a pop reload forwards a result written to the next
       entry in the same cycle (specification, section 2.4).
     - Bench runs head_miss and head_invalidate. Pipeline model.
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
       before the clear, and a fill reads the set first (sections 3.2, 3.5
       and 5.1).
     - Bench run lookup_broadcast, with a completion and an invalidation in
       each lookup stage. Pipeline model.
   * - R3
     - Completions matched only MISS copies
     - A copy moved to REQUESTED once its tag was issued, so its own
       completion never matched it and the destination stopped.
     - Serious
     - A completion matches every copy that is not yet HIT or FAULT, and
       only MISS copies are offered for a request (section 3.5).
     - Bench run single_miss.
   * - R4
     - Grant lost the granted page
     - Two consecutive hits to one destination reloaded the head register at
       the grant edge. The first copy left with the second copy's page, and
       the second lost its grant.
     - Serious
     - The grant registers destination, header index, page and state, and the
       reload forwards a same-cycle result (section 4.1).
     - Bench run back_to_back_hits, with distinct pages to one destination.
   * - R5
     - Latency map one edge short
     - The header macros read synchronously, so a read address registered at
       edge 6 gave the beat at edge 8 and a copy leaving at edge 10, against
       the limit of nine.
     - Serious
     - The header macros sample the address from the arbiter at the grant
       edge, the first copy leaves at edge 8, and the output credit loop is
       three cycles with four beats (sections 2.1 and 11.3).
     - Bench run workload, first-copy latency against its limit of nine.
   * - R6
     - Hit throughput fell at QUEUE_DEPTH = 4
     - A queue slot was held from edge 2 to the grant, and the six-cycle
       credit loop allowed only four copies in six cycles for a
       single-destination stream.
     - Serious
     - The three lookup stages are registers outside QUEUE_DEPTH, and each
       destination takes QUEUE_DEPTH + 3 credits (sections 2.3 and 11.1).
     - Bench run single_dest_stream at QUEUE_DEPTH = 12, and the same run
       built at QUEUE_DEPTH = 4 by the project's own simulation script,
       because the sign-off bench runs the default depth only.
   * - R7
     - Event counters on cfg_clk lost core events
     - A one-cycle event launched on a core edge between cfg_clk edges was
       gone before the next one, and a copy stream at 1.5 G/s cannot be
       counted at 750 M/s.
     - Serious
     - Counters and the fault record run on core_clk and are read across the
       synchronous crossing (section 7.4).
     - Bench run counters, with back-to-back events.
   * - R8
     - Ingress root gate closed on the first descriptor
     - With the gate off in idle, a descriptor accepted at edge 0 was not
       captured, because the enable could only follow ing_valid a cycle
       later.
     - Serious
     - The input register, ing_ready, the response register and all gate
       enables are on ungated branches, and every enable is registered a
       cycle ahead of the first register behind its gate (section 7.3).
     - Bench run idle_single_write, on the RTL and on the netlists.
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
     - Bench runs reset_xlat and reset_core in mid-traffic with requests
       outstanding. Message model.
   * - R10
     - Context rewrite under traffic
     - Rewriting context 5 from PASID X to Y made Y's writes hit X's cached
       pages and stranded X's outstanding requests.
     - Serious
     - A context write is applied only after the ingress holds, the
       context's copies drain and every cache clears it. cfg_rst_n alone
       turns copies still needing translation into error beats and clears
       every cache (sections 6.2 and 8.3).
     - Bench run context_rewrite under traffic. Bench run reset_cfg in
       mid-traffic.
   * - R11
     - Cache valid bits survived reset
     - After core_rst_n, or from an all-ones power-up, lookups hit entries
       that no completion had supplied.
     - Serious
     - Every slice clears all 256 sets after core_rst_n before ing_ready
       rises (sections 8.2 and 8.6).
     - Netlist runs of the bench from all-ones and random memories. Bench
       run reset_core.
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
     - Scan shift simulation through every chain. Bench run reset_assert,
       in which no port accepts a transfer during each reset.
   * - R13
     - Macro rows filled the core width exactly
     - Eight 38 um pairs need 304 um and the planned core was 304 um. At
       QUEUE_DEPTH = 4, or with a netlist counted without scan flops, the
       core was 281 to 301 um wide.
     - Serious
     - Utilization counts every flop at its scan area, and the floorplan
       script places as many pairs in each edge row as fit with 4.5 um
       channels and the rest at the ends of the centre band (sections 11.4
       and 11.5).
     - Floorplan check on the frozen outline and at QUEUE_DEPTH = 4.
   * - R14
     - IR drop over 2% at 3.4 W/mm2
     - A grid of the stock density, scaled from 1.6 W/mm2 on this kit, gave
       about 2.8% with pad-sized feeds.
     - Serious
     - The M8 and M9 straps and the stacks down to the rails and macro pins
       are sized for 1.6% by an IR estimate at the floorplan (section 11.6).
     - Floorplan IR run. Sign-off IR check.
   * - R15
     - Arbiter loop had no room for clock variation
     - With head registers and arbiter behind different root gates, clock
       derate and skew took the last 25 ps, and the pop stage needed 95 ps
       against 60.
     - Serious
     - Head registers, queue pointers, arbiter and grant registers share one
       clock branch, the pop select is predecoded, head registers sit at the
       inner column ends, and the budget includes derate and skew (sections
       4.1 and 11.2).
     - Placed-timing run, worst path through the loop at the slow corner.
