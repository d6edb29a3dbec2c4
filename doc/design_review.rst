=====================================
 Nisswa-GPC cluster: design review
=====================================

Before design work, the plan of the cluster was reviewed against the
requirements by reviewers who had no part in it. They worked concrete cases
through the plan and reported only faults that they could show with a failing
case. Findings O1 to O5 concern ordinary operation, L1 to L5 limits, errors
and mode changes, and B1 to B5 the budgets. A second review of the fixed plan
found R1 to R4, and the protocol models found M1. A reading of the
sign-off configuration and its records after the layouts first signed off
found P1 to P3. The release 1.1 change of section 13, first planned as a
writable ``QUEUE_PEAK`` that tracked ``QUEUE_LEVEL``, was read by a reviewer
who had no part in it, who found E1 to E4. The 1200 MHz grade of section 14
was read the same way, with findings G1 to G5. A defect found in release
1.1, C1, changed the replay rule of section 5.3, and that change was read by a
reviewer who had no part in it, who found C2 to C5. Every finding is listed
below with its fix, or the reason for none, and the test or run that covers
it. Sections refer to *Nisswa-GPC
cluster: specification*, and those marked as the interface's to *Nisswa-GPC
cluster: interface*. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Two plain messages for one vertex reach the queue head. The second is
       dispatched while the first context is still loading, both handlers
       read the old value, and one update is lost.
     - High
     - The owner is recorded at the dispatch decision and compared with every
       loading or running context (section 2.6).
     - ``ownership`` (back-to-back plain messages to one vertex), Murphi
       message-path model
   * - O2
     - With the buffer full, an add in the match stage hits the slot that the
       update stage is evicting for another vertex, so the add lands on the
       wrong vertex. With the queue nearly empty, a slot updated in a cycle
       also drains in that cycle with its old value.
     - High
     - The slot being evicted is a miss for the match stage, and no hit slot
       is drained or evicted (section 2.4).
     - ``combine`` with a full buffer and with an empty queue, Murphi
       message-path model
   * - O3
     - Under a saturated ring a stop always has a flit to forward, so its
       tile never injects. The handlers replay ``send``, the queue fills,
       and flits for the tile circulate until no stop has two credits.
     - High
     - Eight-cycle injection rule, the bound on messages in flight (now as
       R1), and counters of refused ejections and starved injections with a
       congestion bit (sections 3.1, 3.2). No hardware removes the need for
       the bound, because the requirements provide no spill path.
     - Murphi ring model with handler sends (no deadlock under the bound, and the
       counterexample without it kept as a test of the congestion status),
       ``ring`` (every stop injects under saturation)
   * - O4
     - A full-buffer miss evicts an entry in the cycle in which a plain
       message needs the queue's one write port, so alternating streams are
       accepted at 2 messages in 3 cycles.
     - Medium
     - Plain messages pass the match and update stages, and every queue
       write leaves from the update stage (section 2.4).
     - ``workload`` (``accept_rate`` with alternating full-buffer misses
       and plain messages)
   * - O5
     - A min message with argument A and value 10, then one with argument B
       and value 3, left value 3 with argument A, a wrong parent pointer.
     - Medium
     - Min and max keep the winner's argument with its value, and add keeps
       the first argument (section 2.4).
     - ``combine`` with checked arguments, reference model
   * - L1
     - Handlers that answer each message with two reach the deadlock of O3.
       A cluster held in ``rst_n`` refused ejection and kept forwarding, so
       flits for it filled the chip's ring in about 1,300 cycles.
     - High
     - As O3, and a stop drops and counts the flits for its tile while the
       tile is in reset (section 3.1, rule 8).
     - Murphi ring model, ``reset_core`` (``rst_n`` held under ring traffic for the
       cluster, ring movement and drop count checked)
   * - L2
     - A message allocates slot 0, the next one hits it in the update stage,
       and slot 0 drains in the same cycle with the value before the merge.
     - High
     - As O2.
     - As O2
   * - L3
     - A link write burst to a vertex owned by a running handler is
       overwritten by the handler's later ``vst``.
     - High
     - As O1, and a link access to an owned vertex waits until the owner is
       released (section 2.7).
     - ``link`` (write to an owned vertex)
   * - L4
     - ``rst_n`` cuts a 100-word write burst after word 40, and word 41 is
       decoded as a header.
     - High
     - The link framing is reset only by ``fabric_rst_n``. During ``rst_n``
       ``net_in_ready`` is low, the packet resumes afterwards, and tile
       accesses cut by the reset are issued again (section 3.3).
     - ``reset_link`` (``rst_n`` at each word of each packet type)
   * - L5
     - Cluster B leaves the ring reset two cycles after A. A sends on its
       four initial credits, B drops the flit, and the link keeps three
       credits until the next reset.
     - High
     - Credit counters reset to zero, and each stop returns its four credits
       after its own reset has ended (section 3.1, rule 7).
     - ``reset_fabric`` (release with skew against the testbench's neighbour
       links), Murphi ring model with resets
   * - B1
     - The SRAM clock had no budget. Clocked with the tile pins, the SRAM
       outputs miss hold at the tile by about 60 ps on 2,048 bits. Clocked
       with the tile's flops, the SRAMs' 50 ps input hold fails at FF on
       2,464 pins. Either padding costs 9 to 13% of the top's cell area
       against the 7% limit.
     - High
     - SRAM clock pins 120 ps before the mean tile flop on a delayed tap,
       and the remaining padding inside the tile (section 7.2).
     - Flat timing of the cluster at SS and FF, hold-buffer area script
   * - B2
     - The spine carries 96 mW of SRAM power in 500 x 100 um. Figures seen
       on this kit scale to a drop of 1.7 to 2.5% with pad-sized feeds, and
       3.5 to 5.1% with one point per bump, against the cluster's share of
       1.6%.
     - High
     - The split is now 0.4% for the tile and 2.0% for the cluster (2.4% at
       peak, 3% at 1.25 times peak). Bumps are fed as pad-sized areas, with
       denser straps over the spine (section 9.2).
     - Sign-off drop check at both levels, IR map
   * - B3
     - The kit's regfile Liberty draws about 6 mW at 1.1 GHz by itself, and
       sign-off adds the 3 mW per macro to it instead of replacing it.
     - Medium
     - The build derives power-free Liberty copies of both memories, and
       sign-off adds 3 mW to each instance. The IR map is marked as an
       estimate (section 9.1).
     - Sign-off power report, showing 3 mW on each memory
   * - B4
     - The sign-off cell limits are twice the estimated sizes, so a size of
       three times the estimate would pass.
     - Medium
     - None. The planned sizes are estimates that synthesis settings alone
       move by half. ``NUM_CONTEXTS`` was set at first synthesis to 10, the
       allowed value nearest 36,000 cells; the tile came to about 25,500
       (section 11).
     - Cell counts in the run records at each synthesis
   * - B5
     - The sign-off limits hold no goals on clock insertion, skew or
       utilization.
     - Medium
     - None in the limits. Sign-off counts latency and skew over one level's
       registers and utilization over the bounding box, so it cannot measure
       the requirements' figures across the hierarchy. The project's own
       scripts measure them, and a full sign-off run fails where one is over.
     - Insertion, skew and utilization scripts in every full run
   * - R1
     - The bound of 272 left out accepted messages. A tile full of plain
       messages whose handlers all send hangs with far fewer than 272
       unaccepted.
     - High
     - A bound of 240 on messages sent to a tile and not yet dispatched,
       accepted ones included, below the accept limit of 248 (section 3.2, and
       the interface's section 4.4).
     - Murphi ring model, ``ring``
   * - R2
     - Nothing gave the cluster number after a core reset.
     - High
     - The static input ``cluster_id`` (the interface's section 2.1).
     - ``reset_core`` with cluster number 9
   * - R3
     - Credits are lost when neighbouring clusters leave fabric reset in
       different cycles.
     - High
     - Neighbours are released within 8 cycles of each other, and each stop
       returns its credits 24 cycles after its own reset (section 3.1, rule
       7, and the interface's section 3.2).
     - ``reset_fabric`` with skew, Murphi ring model
   * - R4
     - A link read that outlives a fabric reset answers the next read with
       old data.
     - Medium
     - Outstanding tile accesses are counted in the ``rst_n`` domain, their
       replies are discarded after a fabric reset, and ``net_in_ready``
       stays low until none is outstanding (section 3.3).
     - ``reset_fabric``
   * - M1
     - Found by the message-path model. The rule that no hit slot drains does
       not cover the victim. A miss takes the oldest entry as its victim in
       the cycle in which that entry drains to a queue below four, and in the
       next cycle the update stage evicts an empty or reused slot, so a
       message is queued twice or lost.
     - High
     - The oldest entry does not drain in a cycle in which the match stage
       takes a victim, a rule for section 2.4. The RTL already follows it.
     - Murphi message-path model (``tile_drain_victim``), ``combine`` (step
       ``murphi_tile_drain_victim``)
   * - P1
     - Sign-off's power and drop ran over the whole workload run (start-up,
       idle, one tile busy and peak together), since no window was set,
       while the drop shares of section 9.2 hold at peak load. The drop map
       labelled 1.25 times peak was 1.25 times that average.
     - Medium
     - Power and drop count the peak window (``peak_start_ns`` to
       ``peak_end_ns``) at both levels, and the map is drawn at 1.25 times
       that power.
     - Sign-off runs S8 and S9 (power and drop checks)
   * - P2
     - The peak window's handlers looped in registers, so the 32 SRAMs were
       enabled 13,744 times in the whole run where one access a cycle would
       give about 66,000 in the peak window alone. The logic around the
       memories was not loaded as at peak, and the drop was understated.
     - Medium
     - Section 3.6 gives each macro's highest access rate and its bound, and
       the peak window drives every macro at that rate, with each memory's
       enable duty printed.
     - ``workload`` (duty lines), sign-off runs S8 and S9
   * - P3
     - Sign-off added the 3 mW of each SRAM to the kit's own Liberty power
       of the macro, 146 mW more than the specification's 96 mW in run S7.
     - Medium
     - Sign-off reads a copy of each SRAM's Liberty without its power
       (section 9.1).
     - Sign-off run S9 (power)
   * - E1
     - Copying only the new flops' cones into the routed tile leaves
       ``cfg_rdata`` with its release 1.0 cone. A read of 0x0C9 finds no
       match in the read multiplexer and returns 0, and equivalence with the
       patched RTL fails on ``cfg_rdata``.
     - High
     - The ECO copies the cone of every register whose next state differs
       between the release 1.0 netlist and the patched one, ``cfg_rdata``
       bits 8:0 included, and removes and lists the cells that these replace
       (section 13.1).
     - ECO sign-off of the tile (``equiv`` and ``rtl`` against the patched
       RTL, gate simulation of ``regs`` on the ECO netlist)
   * - E2
     - Nine or more new flops stitched into the nearest chain leave the
       chains 2,851 to 2,861 long, against a spread of one, and the scan
       shift simulation still expects the old lengths.
     - Medium
     - The new flops are spread over the four chains, each time into the
       shortest, and the scan report and the cluster's chain table are
       written again.
     - Floorplan and scan check and scan shift simulation on the ECO layouts
   * - E3
     - A peak of ``QUEUE_LEVEL`` reads below the held count. With dispatch
       stopped, 4 plain messages, 16 adds to different vertices and 228
       plain messages bring the held count to 248 while ``QUEUE_LEVEL``
       reads 232, so software sees 232 while the tile already refuses.
     - Medium
     - The register records the peak of the held count, the count that the
       accept limit compares (interface, section 6.3).
     - ``regs``, held-peak part (burst that fills the combining entries
       first)
   * - E4
     - A peak that software reads and then restarts by a write misses the
       cycles between the two accesses, at least 14 ``reg_clk`` cycles or
       about 150 core cycles, and a burst inside that gap shows in neither
       interval.
     - Medium
     - ``HELD_PEAK`` is a snapshot. A ``SNAPSHOT`` write copies the live peak
       and restarts it from the current held count in the same cycle
       (interface, section 6.3).
     - ``regs``, held-peak part (adds aimed at the cycles before and after a
       broadcast ``SNAPSHOT`` write, each read against the model). The exact
       cycle of the restart is proved on the register block
       (``formal-held-peak``, run P2).
   * - G1
     - Tile port budgets scaled with the period leave the tile 208 ps of
       the 833 ps period where it had 227 ps. The inputs are held open by
       hold buffers sized at FF, which keep their delay at SS, so the
       release's worst tile path (``cfg_wdata[9]`` into ``wdata_q[9]``,
       +3.3 ps) would miss by about 16 ps, and faster cells only add
       buffers.
     - High
     - Budgets derived again (section 14.2): every input keeps 250 ps, more
       than its 1.1 GHz window, and the top's 583 ps is checked against its
       longest wire.
     - Tile sign-off slack on the inputs (``gpc_tile_1200``), flat timing of
       the grade's cluster at SS and FF
   * - G2
     - A placed path brought to 0 ps misses sign-off. Release 1.0's tile was
       +60 ps placed with ideal clocks and +3.3 ps at sign-off, so the
       trigger for an RTL change was set about 57 ps too low. The combining
       update and the vertex-state port cannot take a stage.
     - High
     - The placed tile is held to about +60 ps with ideal clocks, scan,
       gates, OCV and uncertainty in (section 14.5). The combining update
       and the vertex-state port are closed by sizing and thresholds alone
       and take the SLVT budget first.
     - Placed timing in the grade's run record, before the clock tree, and
       the worst paths at sign-off
   * - G3
     - At 0.833 ns the testbench's reset sweep across a register transfer,
       in steps of 12 core cycles (9.996 ns against the 10 ns register
       clock), lands on nearly one register-clock phase in every step, so it
       passes without testing each cycle of the crossing.
     - High
     - Every sweep in core cycles across the register clock is listed, and
       the grade's testbench patch makes each step follow both periods (12
       at 0.909 ns, 13 at 0.833 ns) and reports the phases reached (section
       14.8).
     - The patched testbench at both periods, and a failing phase report on
       the unpatched testbench at 0.833 ns (``g1200-bench-phases-selftest``)
   * - G4
     - A fix that changes registers can change a port's behaviour in a
       cycle that the testbench never reads. A 32-bit counter split by a
       registered carry that lands a cycle late reads 65,536 off in one
       cycle per wrap, and ``CYCLES`` is read only in windows of about 11
       cycles.
     - Medium
     - Every RTL change of the grade is proved against release 1.1's RTL,
       every output and ``cfg`` read equal in every cycle after reset, by
       k-induction on a miter (section 14.5). A change whose proof does not
       decide is left out.
     - The proof and its failing self-test, in CI, for each grade RTL
       change. The grade closed without one (*1200 MHz grade: layout and closure*,
       section 3.2), so none stands.
   * - G5
     - CI had no time for the grade. Routing every level of both designs
       doubles its work (about 16,000 CPU seconds for one design in run
       CI3, so at least 44 minutes for two on 12 free cores), and the proofs
       added in release 1.1 were not yet timed in CI.
     - Medium
     - CI routes the grade with its layout, early and bench checks, and
       rebuilds the released levels and compares them byte for byte with
       the released layouts, whose sign-off is ``make signoff``'s. CI is
       timed from a clean clone before the grade joins it.
     - CI time record
   * - C1
     - A link write burst cut by ``rst_n`` (its replies lost) is issued
       again after the reset, while a ``CONTROL`` write up across the reset
       enables dispatch. Handlers for a written vertex, dispatched from the
       first cycle in which the stop ejects, read the first copy of the write
       and build on it; the repeated write then waits behind every handler
       for the vertex and lands last, wiping all of their updates.
     - High
     - The link counts the accesses held at the reset down as their replies
       return, and the register block starts no access while any is left.
       Dispatch needs a ``CONTROL`` write after ``rst_n``, so no handler reads
       a vertex before its repeated write lands (sections 3.3 and 5.3).
     - ``reset_link`` replay and second-reset cases (fail on release 1.1);
       planted fault ``replay_no_wait``; run C28
   * - C2
     - A read of a vertex and then a write of it are both outstanding when
       ``rst_n`` cuts the read's reply after the write has landed. The read
       is issued again and returns the written state.
     - High
     - A write is not issued while an earlier read of its vertex is
       unanswered (section 3.3; interface, section 8).
     - ``reset_link`` read-then-write cases (fail on release 1.1); planted
       fault ``write_before_read``
   * - C3
     - ``fabric_rst_n`` abandons a packet whose read waits on an owned
       vertex, and ``rst_n`` follows. The plan did not say whether the
       abandoned access is issued again after the core reset.
     - Medium
     - None in the design: the fabric reset empties the replay buffer and
       cuts the replay count to the replies in flight. The specification
       now says so (sections 3.3 and 5.1).
     - ``reset_link`` fabric-reset and quiet-link cases; planted fault
       ``replay_count_kept``
   * - C4
     - Section 5.1 named one count of outstanding accesses, while section 3.3
       described a second, so the wait after ``rst_n`` could read as lasting
       until all link traffic ended.
     - Medium
     - The replay buffer and the replay count are named, with what each
       reset does to them (section 5.1).
     - Document change
   * - C5
     - The integration notes' reset table did not give the register port's
       wait after ``rst_n``.
     - Low
     - Added to the ``rst_n`` row of the integration notes.
     - Document change
