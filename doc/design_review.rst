Kimbolton-QM design review
==========================

The plan was reviewed before any design work by reading only, against the
requirements, and each finding was shown with a concrete failing case. Rows R1
to R16 come from that review, rows R17 to R22 from the review of later changes
to the architecture, R23 from the mutants check, R24 to R33 from the review of
the release 1.1 plan (*Kimbolton-QM specification, Release 1.1: epochs across
resets*), which a reviewer worked through with only the requirements, the
specification and the plan, R34 from the release 1.1 testbench, R35 to R39
from the review of the 1 GHz speed grade's plan (*Kimbolton-QM
specification, Speed grade: 1 GHz core*), worked the same way, R40 from
the controller simulation at the grade's period, and R41 to R48 from the
review of the release 1.3 plan (*Kimbolton-QM specification, Release 1.3:
mode changes with the clocks running*), worked the same way, and R49 from
sign-off's gate-level simulation of the first release 1.3 layout, and R50
to R55 from the review of the release 1.4 plan (*Kimbolton-QM
specification, Release 1.4: laid out again with spare cells and lower
power*), worked the same way, and R56 to R62 from the review of the release
1.5 plan (*Kimbolton-QM specification, Release 1.5: a metal-only fix of the
APB clock select*), worked the same way with the architecture and a
simulation of the select and of its spare cells, and R63 from the
controller bench of release 1.5, and R64 from the mutants round of release
1.5, and R65 to R71 from checks of release 1.5 at its ports, all fixed in
release 1.6, and R72 to R74 from the review of release 1.6's changes, worked
the same way with the changed RTL and simulations of its cases. The fixes
are those that *Kimbolton-QM interface* and *Kimbolton-QM microarchitecture*
now state. Run names in the last column are the testbench's runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 38 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A glitch-free mux between ``scan_clk`` and the PLL clock needs edges
       of the clock it leaves. With ``scan_clk`` stopped after the last shift
       no PLL pulse gets through, and with ``scan_clk`` running, slow pulses
       reach the core flops in capture and the domains lose different
       numbers of shift edges.
     - serious
     - Each controller's mux selects on the static ``test_mode`` only. In
       test mode the clock is the OR of ``scan_clk`` gated by ``scan_en`` and
       the PLL clock gated for exactly one or two pulses after ``scan_en``
       falls.
     - controller simulation, scan shift simulation
   * - R2
     - After ``rst_core_n``, a dequeue taken during the clear reads a word
       from before the reset, writes it back over the cleared word and takes
       the clear's write slot. Later dequeues of packets admitted before the
       reset wrap a 24-bit count.
     - serious
     - Dequeue events are discarded and counted in ``DEQ_DISCARDS`` from the
       assertion of ``rst_core_n`` to the end of the clear, and
       ``enq_ready`` is low over the same time. Byte counts never go below
       zero, and ``deq_underflow`` records the attempt.
     - reset_core, resets_min
   * - R3
     - ``rst_mem_n`` alone with commands outstanding. HBM still returns their
       completions, which become extra credits and overflow the request
       FIFO, or the credits of flushed requests never return.
     - serious
     - Commands carry a slot and a reset epoch, which the completion returns.
       A slot of an earlier epoch is dropped and counted in
       ``OLD_COMPLETIONS``. The core rolls back the bytes that had not
       issued. With R22 the credit return changed. The engine no longer
       returns a credit when it takes a request, and the core's slot is freed
       when the request has fully issued or has been rolled back.
     - reset_mem, resets_min
   * - R4
     - Buckets are ``ts[15:11]``. The head of a paused queue ages past 31
       buckets, its bucket becomes the current one, and every lane serves 31
       younger buckets first.
     - serious
     - Before ``now`` enters a bucket, the wheel merges that bucket into the
       next one, which is then the oldest. Validation accepts a head at least
       as old as the pick's bucket. R18 completes the fix for the head
       timestamps.
     - wheel
   * - R5
     - A stale pick queues a lazy clear. An arrival to the same VOQ sets the
       same bit, and the clear, written later, erases it. The queue then
       holds bytes without a wheel bit and is never evicted. The summary
       bits have the same race.
     - serious
     - A set cancels a waiting clear of its bit and is ORed into any lane
       register that holds its word.
     - wheel
   * - R6
     - A lane reads a word again after picking its only bit, picks the same
       queue and validation drops the pick. Each dropped pick costs a credit
       that never returns, and eviction stops after eight.
     - serious
     - A stale or refiled pick frees its slot at once. A word read again is
       masked with the lane's picks not yet validated. Slots are no longer
       freed when the engine takes a request (see R3 and R22).
     - wheel, workload
   * - R7
     - Moves of up to 2 KB leave tail offsets off the 2 KB grid. A 2 KB move
       at offset 64,088 writes 600 bytes past the end of the page.
     - serious
     - The engine splits a request at the page end into two commands, the
       second at offset 0 of a new page. No command crosses a 64 KB page.
     - engine
   * - R8
     - The kit's models of its 256x64 and 256x128 macros OR each write into
       the old word, so free bits never clear and tail offsets read back
       wrong. Two requests of VOQs that share a tail word lose an update.
     - serious
     - The project's own models overwrite. The engine's read-modify-write
       takes two cycles and forwards a pending write to a read of the same
       word.
     - engine
   * - R9
     - A large bound over a small rate gives a byte limit above 2^24. A queue
       admitted to 16,777,000 bytes wraps to 1,284 bytes on its next
       arrival.
     - minor
     - The byte limit is capped at 16,760,832 (2^24 - 1 - 16,383) and the
       counts saturate.
     - admission
   * - R10
     - The macros have their pins on the long edge at the kit's pitch, about
       21 um for a bank and 30 um for a wheel macro. Rows along the north
       and south edges either turn the pins into 4 um gaps or need 137 um
       for four turned banks in an 83 um region.
     - serious
     - The macros stand in upright columns facing their logic: two bank
       columns around the pipeline channel and one wheel column facing the
       lane channel.
     - floorplan check, sign-off placement check
   * - R11
     - With the dequeue always first, uniform traffic loses 0.926 / 8 of the
       arrival cycles, 796 Mpps against the 833 Mpps that 160-byte packets
       need. Incast to one queue drops admission to 622 Mpps and starves
       that queue's eviction.
     - serious
     - An access that hits the commit history skips the bank read, and an
       arrival and a dequeue to one VOQ merge. Other conflicts alternate,
       with a four-entry dequeue queue that wins at three entries.
       Maintenance takes a bank by force after losing four times to an
       arrival.
     - linerate, conflicts, workload
   * - R12
     - The block meets 3% at its pins, and the top level's drop adds to it.
     - serious as raised
     - Not adopted. The block is one level and the requirements give 3% per
       rail as its own target, so the whole 3% stays at this level. The
       integration notes state that the top level's drop comes on top.
     - sign-off ir check
   * - R13
     - The kit's Liberty gives the 256x128 about 2.3 mW at 800 MHz, not the
       specification's 4 mW.
     - serious as raised
     - The drop check adds each stated macro power to what Liberty gives.
       The two-port views state no internal power, and the two kit macros
       are counted on the high side.
     - sign-off ir check
   * - R14
     - The stage budget of 1,025 ps left out skew and the clock-path
       derate.
     - minor
     - The stage budget is about 930 ps, derived in the specification.
     - sign-off timing check
   * - R15
     - The memory column beside the 16.7 um macros left 2 um for the
       engine.
     - minor
     - The memory block is about 35 um wide.
     - floorplan check, sign-off placement check
   * - R16
     - With every third M7 track reserved, an M7 supply strap can only be one
       32 nm wire.
     - minor
     - Stated in the plan. The number of M7 straps follows from the IR
       budget.
     - sign-off ir check, floorplan check
   * - R17
     - A pick moves bytes to off-chip, and a later dequeue of the same queue
       subtracts only from on-chip bytes, stops at zero and leaves the
       off-chip bytes counted for good. The queue then looks long and its
       arrivals are dropped.
     - serious
     - A dequeue takes off-chip bytes first and then on-chip bytes, and sets
       ``deq_underflow`` only when the total would go below zero.
     - admission, workload
   * - R18
     - After the wheel wraps, a queue's head timestamp lies in the bucket
       that has become the current one. Validation takes it for the newest
       and files it again under the newest bucket.
     - serious
     - Before ``now`` enters a bucket, the sweeper moves every head
       timestamp in it to the start of the next bucket through the
       maintenance port, along with the wheel's merge. A sweep that ends late
       sets ``sweep_late``.
     - wheel
   * - R19
     - Capture pulses could start before ``scan_clk`` was low and before
       ``scan_en`` had settled at the flops.
     - serious
     - A latch transparent while ``scan_clk`` is low samples ``scan_en``, a
       synchronizer brings it to the PLL clock, and the controller waits four
       PLL cycles before the pulses.
     - controller simulation
   * - R20
     - Forced maintenance updates took bank slots from dequeues too, so the
       dequeue queue could overflow and lose dequeues.
     - serious
     - A nearly full dequeue queue wins against everything, and maintenance
       is forced only against arrivals.
     - conflicts
   * - R21
     - A memory reset that initialized the page memories handed pages still
       holding queue data in HBM to other queues.
     - serious
     - The free-page and tail-page memories are initialized only after a
       core reset, which empties every queue, and are kept through a memory
       reset alone. Page frees from completions of an earlier epoch are still
       applied.
     - reset_mem, resets_min
   * - R22
     - After a memory reset the core could not tell which requests to roll
       back, because the engine had returned each credit when it took the
       request.
     - serious
     - The core keeps each request in its slot until its last command has
       issued. The engine records, per slot, the bytes issued and a done
       toggle, in registers that only a core reset clears. The core reads
       them once the memory domain is in reset and rolls back the rest. A
       slot is freed when its request has fully issued or has been rolled
       back, no longer when the engine takes it.
     - reset_mem, resets_min
   * - R23
     - Question on the dequeue queue's sizing. The queue has five entries,
       and a copy with four loses a dequeue under a directed flood, but
       the fifth entry's term in the arbiter's eligibility never changes a
       grant. It can be the only candidate only while the skid buffer holds
       two arrivals, and the queue then holds at most four.
     - question
     - None. The entry stays, and the term is proved to change no grant
       (unbounded proof on the arbiter, with a cover that reaches the fifth
       entry).
     - deq_flood_phantom, make mutant_proofs
   * - R24
     - A page free is counted from the command that ended its page, and a page
       can wait in HBM for as long as its VOQ's port is paused. A command
       of epoch 1 ends page 10, 31 memory resets and a core reset follow,
       and the epoch is 1 again with a core age of 0, so the old free is
       applied while a new VOQ writes page 10.
     - serious
     - The bound is stated for page frees from the issue of the ending command:
       fewer than 32 engine resets. An HBM side that holds a page longer
       discards its free, and the next core reset recovers the page. Only
       memory resets can add up so, and five bits are all that the reserved
       field of the command holds.
     - reset_core_alone (frees_held_long), reset_mem_alone (core_age_stops)
   * - R25
     - ``rst_core_n`` and ``rst_mem_n`` low together for 1 ns, meant as two
       separate resets, restart the epoch at 0, which the commands in flight
       already carry, and a late completion frees slot 3 and page 10 while
       both are in use. The value after a partial overlap was not given.
     - serious
     - The restart is kept and made a rule of the top level, in the HBM side's
       rules, the interface and the integration notes: keep the two resets
       apart unless the HBM side is reset or flushed with them. A partial
       overlap leaves both values at 0.
     - reset_core_alone (overlapping_resets)
   * - R26
     - The plan let ``free_epoch`` name any command that wrote the page. After
       a core reset the same page number is written again while the old
       free is pending, and an HBM side that sends the latest write's epoch
       frees a page in use.
     - moderate
     - ``free_epoch`` is taken from the command that writes the page's last
       byte, kept with that pending free, and never taken from a later
       command to the same page number.
     - reset_core_alone (core_reset_frees_owed)
   * - R27
     - The plan said that frees queued at a memory reset are applied, while the
       interface and microarchitecture pages cleared the engine's queues on
       that reset. A free taken the cycle before the reset would be lost.
     - moderate
     - The free queue, its bitmap writes and the free check run under the core
       reset alone, as the RTL already had it. The interface and
       microarchitecture pages now say so.
     - reset_mem_alone (frees_queued_at_mem_reset, mem_reset_frees_owed)
   * - R28
     - The interface page, which holds where the two differ, still gave the
       1.0 fields, page frees applied whatever the epoch, and no register at
       ``0x028``, so a testbench built from it expects the 1.0 behaviour.
     - moderate
     - The interface page gives the 1.1 fields, judging rules, reset rows,
       collision rows and ``OLD_PAGE_FREES``.
     - every run (counters checked against the model)
   * - R29
     - An HBM side built for 1.0 returns zeros in ``cpl_data[31:22]``, so after
       one core reset every page free is dropped, and once the epoch reaches
       4 every slot return too. Eviction stops, and ``ID`` does not tell the
       releases apart.
     - moderate
     - ``ID`` reads ``0x4B514D02``. The plan and the integration notes state that
       1.1 needs an HBM side that returns the new fields.
     - every run (``ID`` read)
   * - R30
     - Replacing whole fan-in cones, the register block's read multiplexer
       among them, removes and adds hundreds of cells against limits of 100
       moved and 800 added.
     - moderate
     - The ECO's goals follow from the cone analysis and a first trial: at most
       2,600 cells added, 1,000 removed, none moved and 7,000 nets routed
       again.
     - ECO sign-off (goals, frozen)
   * - R31
     - The list of changed registers left out ``pslverr``, so a read of
       ``0x028`` could return the count with ``pslverr`` high.
     - minor
     - ``pslverr`` and ``prdata`` are named in the ECO's list of changed
       registers.
     - limit_cap_registers (unused addresses), every run (``0x028`` reads)
   * - R32
     - The plan asked for returns before 31 further resets while allowing
       ages up to 31, one fewer than the block handles.
     - minor
     - Every slot is returned before 32 further engine resets have ended.
     - reset_mem_alone (slot_return_over_resets)
   * - R33
     - With ``rst_core_n`` followed by ``rst_mem_n`` inside one engine reset,
       the core reset's synchronizer releases first. An engine that clears
       the core age during the core reset and adds one when the engine's
       reset ends leaves it at 1, and a free from before the core reset is
       applied.
     - minor
     - Both values now change while the engine is in reset, from registered
       copies of the resets: the epoch advances as the reset begins and the
       core age is held at 0 while ``rst_core_n`` is low. No register has to
       remember where a reset ended, which also removes a race between the
       synchronizers at the release that 1.0's epoch hold bit had.
     - reset_core_alone (mem_reset_inside_core_reset), reset_min_crossing (min_resets_frees_owed)
   * - R34
     - Found by the testbench of release 1.1, not by the review. After a core
       reset the block hands out pages whose old data the HBM side may still
       be draining, so a new command can write a page that is being read.
     - question
     - None in the block, which cannot see what HBM still holds. The data of
       every command issued before a core reset is void, and the HBM side
       stops draining it when the core reset begins. The integration notes
       state the rule.
     - reset_core_alone (core_reset_frees_owed)
   * - R35
     - The grade's plan expected 50 to 90 ps from synthesis and Vt swaps per
       class. At the low end of those figures the fill accumulator, the
       admission product, the last stage and the lane word still miss by 4 to
       12 ps (24 to 32 ps against repair's 20 ps margin), 223 of the 332
       missed endpoints. The fallbacks named for them, useful skew and a split
       stage, do not serve the two classes that are one-cycle loops.
     - moderate
     - The plan gives the gain that each class needs, names for the two loops
       an RTL fallback that keeps the loop, limits useful skew to paths
       between different registers, and treats the trial through global route
       as an estimate.
     - the grade's sign-off (slack, every mode), worst paths and path classes
       on its final layout
   * - R36
     - At 1 GHz the first capture edge can come earlier after the fall of
       ``scan_en`` than at 900 MHz, and the plan checked only the latest end
       of a capture, not the settling of ``scan_en`` before the first edge.
     - minor
     - The plan works the earliest case through: 6 PLL cycles after the latch
       opens, 11.0 ns after the ``scan_clk`` edge, while shift timing settles
       ``scan_en`` by 10 ns, which leaves 1.0 ns (1.7 ns at 900 MHz). The
       wait stays four cycles. The controller bench accepts a first pulse 4
       cycles after sampling, looser than the 6 the RTL gives, which is listed
       as a weakness of that bench.
     - controller simulation at 1.0 ns (first pulse 6.02 to 6.98 cycles after
       sampling)
   * - R37
     - The plan expected hold at FF of +12 ps or more from release 1.1's
       +18.8, while its own timing of release 1.1 at 1 GHz read +10.0 ps, and
       it claimed that no Vt swap touches the hold paths, though a swapped
       launching flop also drives a scan path.
     - minor
     - The plan quotes like with like: the flow's timer gives +10.0 ps with the
       grade's constraints and +10.7 ps with 1.1's, sign-off's +18.8 ps, and
       hold repair follows every repair that swaps Vt.
     - the grade's sign-off (slack, hold at FF in every mode)
   * - R38
     - The grade's checks named equivalence with release 1.1's RTL, which a
       split stage would fail by construction.
     - minor
     - Equivalence is with the RTL that the grade is built from, and a
       netlist of a split stage is also proved against 1.1's RTL where the
       register boundaries are kept.
     - the grade's ``equivalence_final``
   * - R39
     - The time base counts core cycles, so at 1 GHz the wheel spans 65.5 us
       at ``ts_shift = 0``, against 72.8 us. A router whose longest wait is
       70 us and that kept its 900 MHz setting would see old heads as young.
     - minor
     - The plan and the integration notes give the grade's bucket and wheel
       spans and ask the top level to choose ``ts_shift`` again.
     - integration notes (time base)
   * - R40
     - Found by the controller simulation, not by the review. The mode change
       of ``test_mode`` is timed in the bench against the core PLL only. With
       other seeds than the bench's own, ``clk_mem`` shows a low phase of
       0.28 to 0.39 ns when ``test_mode`` falls (seeds 2 at 1.111 ns, 9 and 11
       at 1.0 ns), because the controller's static mux passes a running PLL
       clock at once.
     - moderate
     - None in the block, whose mux is static by design (R1). The
       specification's reason, that ``test_mode`` is static for a test session,
       does not keep the mux from switching under a running clock at the end
       of one. The integration notes already ask the top level to set and
       clear ``test_mode`` with every clock stopped, and the specification now
       gives that rule as the reason. The bench still changes ``test_mode``
       with the PLL clocks running, and its seed stays 1.
     - listed miss: the controller simulation with seeds 2, 9 and 11
   * - R41
     - Entry with ``scan_clk`` running and ``scan_en`` low, where ``scan_en``
       fell inside the last high phase of ``scan_clk`` before the change. The
       scan gate still holds ``scan_en`` high, so ``B2`` opens at F3 onto a
       high ``scan_clk`` and the domain sees a 60 to 75 ps pulse. The
       ``scan_en`` latch also still holds the high level, so the sequencer is
       armed and releases a capture that nobody asked for.
     - serious
     - The second rule of the protocol now holds ``scan_clk`` low or
       ``scan_en`` low from 10 ns before each change, so that the latch and
       the gate have seen ``scan_en`` low.
     - controller simulation: entries with ``scan_clk`` running
   * - R42
     - A PLL clock stops low after F2 of an entry and runs again 20 ns later.
       The tester, after its 10 ns, shifts twice: the domain misses both
       edges while the control register takes them, and ``B2`` then opens onto
       a high ``scan_clk`` (100 ps). The tester cannot see that the change has
       not ended.
     - moderate
     - A first rule: both PLL clocks run from each change until 10 ns after
       it, and the waits count again from the moment a stopped clock runs
       again. The integration notes say that test mode needs both PLL clocks.
     - controller simulation: a PLL clock stopped low and high inside a change
   * - R43
     - A capture whose ``scan_en`` falls while ``scan_clk`` is held low is
       sampled at once, so at 1 GHz the first capture edge can come 6.0 ns
       after the port, where shift timing only proves ``scan_en`` settled
       6.0 ns after it. The margin is about nothing.
     - moderate
     - The fourth rule: a capture starts as in release 1.1, with ``scan_en``
       falling at most 4 ns after a rising edge of a running ``scan_clk``,
       which keeps the 1.0 ns of settling (1.7 ns at 900 MHz).
     - controller simulation: every capture starts so
   * - R44
     - The worst-case ends of a capture quoted for release 1.1 (16.3, 15.0
       and 14.0 ns) are those of the second pulse's rising edge. Its high
       phase ends half a period later, at 16.9, 15.6 and 14.5 ns.
     - minor
     - Figures corrected in the plan. They still fit in the 20 ns for which
       ``scan_en`` stays low.
     - specification text
   * - R45
     - A reset released 0.2 ns before R1 of an entry leaves the domain's reset
       at R2, on functional edges, not in the mode that follows as the plan
       said.
     - minor
     - Wording corrected: a released reset is taken at the first domain edge
       after it, which during an entry can be R1 or R2.
     - specification text; no simulation changes a reset inside a mode change
   * - R46
     - The APB clock mux still selects on ``test_mode`` alone. With ``pclk``
       low and ``scan_clk`` high at an entry, the APB domain sees a 50 ps
       pulse, so keeping ``pclk`` low is not enough.
     - minor
     - The plan states when that is harmless (a shift follows every entry
       and a reset every exit) and asks a top level that keeps the APB
       state across a test session to hold both clocks low at a change.
     - integration notes; the controller simulation does not hold the APB mux
   * - R47
     - The phase check held each phase against "its source", which a phase
       begun by one clock and ended by the other does not have. Against
       ``scan_clk``'s half period a correct exit fails, against the PLL's a
       short phase at the end of a shift passes.
     - minor
     - Each phase is held to half the period of the clock whose edge ends it.
     - controller simulation
   * - R48
     - Exact counts cannot hold on a netlist with delays, where an edge in a
       synchronizer's setup window gives R1 or R1 + 1, and without delays the
       select's order against its clock falls into one time step.
     - minor
     - The simulations run without delays on the RTL and on the final
       netlists and hold the exact counts and the phase of the edge that
       each select follows. The layout check holds the select paths' delays.
     - controller simulation; select timing on each final layout
   * - R49
     - Found by sign-off's gate-level simulation, not by the review. With
       the registers' power-up state drawn at random, the new enables start
       in any state and open the PLL path only after up to four PLL cycles.
       The domain then sees no clock edge in its first cycles under reset,
       and the testbench finds ``verdict_valid`` high at 1.112 ns in every
       test, on the synthesized and the final netlist.
     - moderate
     - An OR ahead of ``A2`` holds the PLL path open while the domain's reset
       is asserted outside test mode, so the domain is clocked from the first
       PLL edge, as through the static mux. The protocol now keeps the resets
       released around a fall of ``test_mode``, the only time at which that
       OR could open the path at an arbitrary phase.
     - sign-off gatesim; controller simulation: power-up check, and the bad
       input without the OR
   * - R50
     - A spare flop whose clock sits on a tie cell is an unclocked register
       for the timer: ``check_setup`` lists its clock pin, and the project's
       timing report fails on all 124 of them in the first placement with
       spares.
     - serious as raised
     - The spares stay tied, and no clock gate is added for them. Sign-off's
       constrained check passed a placed layout with 124 tied spare flops
       (early run), so only the project's timing report needed a change: it
       passes unclocked items on ``spare_g*/CLK`` alone, with the reason
       written beside it.
     - sign-off constrained and slack checks on the 1.4 layout; the
       project's timing report in every mode
   * - R51
     - Gates of ``ICGx1`` RVT take 61 ps at 5.8 fF and some enables cover
       80 registers, over the gate's load limit, so the tree puts a buffer
       behind the gate and the gated registers come late. The first trial
       layout with those gates had 344.2 ps of core insertion in shift
       (limit 350) and 41.1 ps of skew. Gated port registers of the east
       command would also stand apart from ``evict_valid``'s register.
     - serious
     - Gates are LVT ``ICGx3`` (about 40 ps at 11 fF at SS) with at most 16
       registers each, and the command's port registers (``cmd_q``) get no
       gate.
     - the project's skew and insertion check in every mode; sign-off's
       clocks check (clock-pin slew, port registers)
   * - R52
     - On the real floorplan the 20 um grid gives 62 to 74 groups, not 52,
       and in the port strip's corners the fourth group is 45 to 50 um away,
       over the 40 um claimed. The plan also did not say which distance it
       means.
     - moderate
     - A grid of 16 um pitch from 7 um in, 88 groups, with both reaches in a
       straight line. The check measures the layout itself and fails on a
       copy without its middle group.
     - spare-cell check on the final layout and on the bad copy
   * - R53
     - The claim that a fix the size of release 1.3's fits in metal is not
       shown. That fix has falling-edge flops on the controller's PLL clock
       ahead of its AO22, where a tree leaf carries ``scan_clk`` in shift,
       and AO331 and similar gates that the group's mix does not hold.
     - moderate
     - The plan says how such a fix maps onto the spares: a spare inverter
       on a spare flop's clock for a falling edge, the controller's input
       clock net for a controller's flop, and the larger gates from two
       groups' cells. A dry run of such a metal-only fix on the layout was
       not made, and stays open.
     - none yet (open)
   * - R54
     - The gates' own clock pins are 2.1 fF each, not a flop's 0.5 fF, and a
       closed gate draws about 0.9 uW, so the plan's terms for the trees and
       the gates are off and P1 comes nearer 1.8 mW.
     - minor
     - P1 is judged by sign-off's power on trial layouts with and without
       the gates, which is the figure the release takes.
     - power comparison of the trial layouts
   * - R55
     - The reserve step, enables on the pipeline registers, changes their
       next state in idle cycles, so the final netlist could no longer be
       proved equal to release 1.3's RTL.
     - minor
     - Stated: if that step were taken, its patch would make the release's
       own RTL, the equivalence would be against that RTL, and the locked
       benches would have to pass on it unchanged. The step was not needed.
     - not taken
   * - R56
     - A block that powers up in test mode gets no help from the reset hold,
       which ``test_mode`` blocks. With ``pclk`` held, the APB domain misses
       every ``scan_clk`` edge in half of the enables' power-up states, or
       sees a clock stuck high, and an entry during the power-on reset can
       cut a ``pclk`` pulse to 0.7 ns.
     - serious
     - The protocol asks for 5 ``pclk`` periods after power-up before the
       first change or, in test mode, the first shift. The controller bench
       takes power-up in test mode.
     - controller bench, power-up in test mode
   * - R57
     - The added ``scan_clk`` rule removes release 1.3's choice of a freely
       running scan clock with ``scan_en`` low, and both benches ran
       ``scan_clk`` through the changes, which gives 1.8 ns and 3.2 ns
       phases at the APB domain under release 1.5.
     - moderate
     - The rule now stands in place of the second rule's choice, and the
       benches stop ``scan_clk`` from 1 to 5 ``pclk`` periods after each
       change.
     - controller bench and testbench sessions under the new rule
   * - R58
     - The plan did not say how the open mutant survivors are settled before
       the fix, nor how mutants of the new select are caught, since
       sign-off's mutants check runs the testbench alone.
     - moderate
     - The plan says both: tests or proofs for the survivors first, and the
       controller bench's bad inputs on several seeds for the select.
     - mutant survivors' record; controller bench bad inputs
   * - R59
     - The ``pclk`` load was understated: 2.0 fF of pins and about 3 fF of
       wire, not 1.5 fF. The groups lie 7.3 and 9.4 um from the AO22, centre
       to centre.
     - minor
     - Figures corrected, and the APB arrival measured again on the layout.
     - clock arrival of the final layout
   * - R60
     - No case stopped ``pclk`` inside a change, which between F2 and F3
       leaves both paths shut. The 50 ns hold at 100 MHz only, and shift and
       capture now define ``pclk``.
     - minor
     - Case added; times stated in ``pclk`` periods; the integration notes
       give ``pclk`` in the test-mode constraints.
     - controller bench
   * - R61
     - The 1 GHz line keeps R46's short phase, and this fix of 12 cells and
       4 flops does not show that a fix of release 1.3's size (45 cells,
       8 flops) fits in the spares.
     - minor
     - Both stated: the rule of both clocks low stays for the 1 GHz line, and
       R53 stays open for a fix of that size.
     - specification text
   * - R62
     - Equivalence compares each register's clock edge, and the fix clocks a
       rising-edge spare flop through an inverter where the RTL has a
       falling-edge flop, with an inverter between the synchronizer's
       stages. How sign-off's checks take that was not tried.
     - minor
     - The final layout's equivalence and crossings are judged by sign-off,
       which passed both, and the project proves the fix's cells equal to
       the patched select, with every other cell held to release 1.4's.
     - sign-off's equiv, rtl and crossings; the equivalence in parts (r38)
   * - R63
     - With ``scan_en`` low for the 20 ns of the protocol and the next shift
       edge 20.25 ns after it fell, the second capture pulse at ``clk_mem``
       (800 MHz) is followed by a 4.86 ns low phase, under half a
       ``scan_clk`` period. Release 1.3's RTL shows the same on 1 of 400
       seeds of the unchanged bench.
     - moderate
     - The protocol asks for the first shift edge after a capture at least
       25 ns after the ``scan_clk`` edge behind which ``scan_en`` fell, and
       the controller bench keeps to it. No RTL changes.
     - controller bench, seed 48 of the release 1.5 draws
   * - R64
     - When selection stops for one to five cycles and starts again, a lane
       keeps its pending search or its held word and picks a queue of that
       younger bucket first: VOQ 129 of bucket 5 (age 5) is evicted after a
       VOQ of age 0, in the RTL of every release.
     - moderate
     - Release 1.6: the lane's clock runs for one edge after selection
       stops, and that edge ends the search, drops a read in flight and
       gives up the held word. Releases 1.0 to 1.5 keep the fault.
     - ``stale_pick`` (the ``pick_order_restart`` trials, also stopped by
       ``evict_enable``)
   * - R65
     - A VOQ filed again while the request that emptied it still holds a
       slot: the lane reads the VOQ's new word, masks the VOQ out and drops
       the word's summary bit, and the slot's release marks only the bucket
       of the pick. With 150 bytes left on chip, no command for about 24
       bucket periods.
     - serious
     - Release 1.6: a lane parks the bucket of any word that loses a set bit
       to the slot mask or to a pick, and marks it again when a slot of a
       VOQ in that word is freed, whatever the result.
     - ``stale_pick`` (``refile_under_request``, offsets 4 to 40 cycles)
   * - R66
     - After a run of bank conflicts the dequeue queue holds four, and with
       a dequeue in every cycle it never drains, so ``enq_ready`` stays low
       with no conflict left.
     - serious
     - Release 1.6: while the queue holds four, ``enq_ready`` falls only in
       cycles in which the arrival at the head of the buffer would wait for
       its bank or for a dequeue of its VOQ. No dequeue can be lost, since
       a cycle without a release needs two buffered arrivals, which can
       only start with three entries or fewer.
     - ``deq_flood_phantom`` (``bank_conflict_recovery``)
   * - R67
     - ``presetn`` alone sends ``ts_shift`` 0 to the core, and the time base
       then runs at one tick a cycle until ``CTRL`` is written again, so
       ``now`` leaves the packet pipeline's copy and a younger VOQ is
       evicted first.
     - serious
     - Release 1.6: the core takes ``ts_shift`` through a core reset and
       from every written ``CTRL``, never from the value that ``presetn``
       sends, and the time base takes a ``ts_shift`` that arrives late in a
       core reset as if it had held from the release.
     - ``reset_apb_alone`` (``settings_across_resets``, 28 VOQs of ages 1 to
       28 after a 90 us ``presetn``)
   * - R68
     - Token settings written during a memory or core reset are not in
       force at the first commands after it: the memory settings transfer
       was loaded as the reset began and delivered after it, ahead of the
       writes.
     - moderate
     - Release 1.6: the transfer is held in reset while the register block
       sees the engine in reset, and the memory shadow resets to no tokens
       until the whole set arrives.
     - ``reset_apb_alone`` (``settings_across_resets``)
   * - R69
     - ``presetn`` brings back ``STATUS`` bits that writing 1 had cleared,
       because the counts seen were reset while the core's counts were not.
     - minor
     - Release 1.6: the counts seen have no reset and follow every snapshot.
     - ``reset_apb_alone`` (``settings_across_resets``)
   * - R70
     - A memory reset asserted within a setup time of the ``clk_core`` edge
       at which a slot is pushed can tear the slot's state, credit and done
       toggle, since the crossing's ``wr_ready`` and ``mem_in_reset`` follow
       the asynchronous assertion. Not visible in a zero-delay simulation.
     - serious
     - Release 1.6: the core side of the crossing takes the reset through
       ``rst_sync_clocked``, whose assertion, like its release, comes at a
       clock edge.
     - ``make reset_edge_probe`` (a probe bound into the block), which
       fails on release 1.5
   * - R71
     - ``evict_valid`` falls with the memory reset's asynchronous assertion,
       so the issue that the HBM side sees and the engine's issue register,
       slot toggle and issued bytes can disagree, and a rollback or a burst
       can be wrong.
     - serious
     - Release 1.6: ``evict_valid`` comes from its register, the engine
       takes its reset through ``rst_sync_clocked``, and the core rolls
       back only six cycles after it sees the reset, after the engine's last
       possible issue.
     - every run (the east port changes only at ``clk_mem`` edges),
       ``reset_mem_alone`` (``reset_any_phase``)
   * - R72
     - A request split over a page end and cut by a memory reset after its
       first command leaves that command's 1,048 bytes in the slot's issued
       count. The re-picked 1,000 bytes take the same slot, and a second
       memory reset rolls back 1,000 - 1,048 mod 4,096 = 4,048 bytes, so
       3,048 bytes that were never admitted go to HBM. Also in releases 1.0
       to 1.5.
     - serious
     - Release 1.6: the engine clears a slot's issued count when it takes
       the slot's request.
     - ``reset_mem_alone`` (``split_request_across_resets``)
   * - R73
     - After 3,000 cycles of bank conflicts, an arrival and a dequeue of one
       VOQ of another bank in every cycle: the pairs conflict with nothing,
       but the dequeue queue, which lost one entry and gained one each
       cycle, stayed at four, so each arrival waited for the older dequeues
       of its VOQ and only 80 arrivals were taken in 400 cycles.
     - serious
     - Release 1.6: a dequeue of the VOQ of the queue's last entry, with no
       arrival of that VOQ taken since, is added into that entry, and the
       dequeue pipe takes a dequeue of another bank beside a pair, so the
       queue drains.
     - ``deq_flood_phantom`` (``same_voq_after_conflicts``,
       ``dequeue_merge_order``, ``dequeue_mix_on_two_banks``)
   * - R74
     - The interface and the specification give the dequeue queue four
       places, while it has five, wins at three and stops admission at four.
     - minor
     - Both now say five.
     - document text
