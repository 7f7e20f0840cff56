r44: Release 1.6 RTL, the mends of ten faults and their tests
==============================================================

Checks of release 1.5 at its ports found eight faults, present in every
release since 1.0 (design review rows R64 to R71). Each was mended in a copy
of release 1.5's sources, and each got a directed test, written from the
interface and the fault's case, that fails on release 1.5's RTL and passes
on the new one. A review of the mends, made apart from their design, then
worked cases through the new RTL and found two more faults (R72,
R73, the first also in every release) and a document fault (R74), which
were mended and tested the same way. The result is ``eco/mends.patch``,
applied after the patches of releases 1.1, 1.3 and 1.5.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Mend (files)
     - Test (sign-off run that ends with it)
     - On release 1.5's RTL
   * - R65
     - a VOQ filed again while its request holds a slot is not picked
     - lanes park a word's bucket and mark it again when a slot of the word
       is freed (``select_lane``)
     - ``refile_under_request`` (``stale_pick``)
     - 2 failures (offsets 18 and 19 of 4 to 40): 2,400 of 2,550 bytes
       evicted after 600 cycles
   * - R66
     - admission stops for good after bank conflicts
     - ``enq_ready`` falls only while the head arrival would wait
       (``enq_pipe``, ``bank_xbar``)
     - ``bank_conflict_recovery`` (``deq_flood_phantom``)
     - 0 arrivals in 400 cycles
   * - R67
     - ``presetn`` moves the time base
     - ``ts_shift`` taken only through a core reset or a written ``CTRL``;
       the time base set once at cycle 2,048 (``apb_regs``,
       ``es_time_base``)
     - ``presetn_age_order`` in ``settings_across_resets``
       (``reset_apb_alone``)
     - the first command for the VOQ of age 1, not 28
   * - R64
     - the lane's held word survives a stop of selection
     - one edge after a stop empties the lane (``select_lane``)
     - ``pick_order_restart`` and 8 trials stopped by ``evict_enable``
       (``stale_pick``)
     - 12 failures (5 of 8 and 7 of 8 trials)
   * - R68
     - token settings written in a reset come late
     - the memory transfer is held in reset while the engine is, the shadow
       resets to no tokens (``apb_regs``, ``cdc_bus``)
     - ``tokens_written_in_reset`` (``reset_apb_alone``)
     - first command 15 ``clk_mem`` cycles after a memory reset, expected
       none before 2,048
   * - R69
     - ``presetn`` brings back cleared ``STATUS`` bits
     - the counts seen have no reset (``apb_regs``)
     - ``status_over_presetn`` (``reset_apb_alone``)
     - ``STATUS`` reads 3 after ``presetn``
   * - R70
     - the memory reset reaches core slot state between edges
     - ``rst_sync_clocked`` for ``core_xrst_n`` (``kimbolton_qm``)
     - ``make reset_edge_probe``
     - the probe sees ``wr_ready`` and ``mem_in_reset`` change between
       edges 39 times in ``reset_any_phase``
   * - R71
     - ``evict_valid`` falls between edges at a reset
     - ``evict_valid`` from its register, ``rst_sync_clocked`` for
       ``mem_rst_n``, rollback after six core cycles (``evict_engine``,
       ``kimbolton_qm``, ``evict_pick``)
     - the east-port monitor in every run, ``reset_any_phase``
       (``reset_mem_alone``)
     - 9 failures, the first ``evict_valid went from 1 to 0 between two
       clk_mem edges``
   * - R72
     - a stale issued count after a split request and two memory resets
     - the count starts from zero when the engine takes a request
       (``evict_engine``)
     - ``split_request_across_resets`` (``reset_mem_alone``)
     - 3,048 bytes never admitted go to HBM
   * - R73
     - the dequeue queue never drains under one VOQ's pairs
     - a dequeue is added into the queue's last entry of its VOQ when no
       arrival of that VOQ was taken since, and a dequeue of another bank
       goes beside a pair (``deq_pipe``, ``qs_arbiter``, ``bank_xbar``)
     - ``same_voq_after_conflicts``, ``dequeue_merge_order``,
       ``dequeue_mix_on_two_banks`` (``deq_flood_phantom``)
     - 80 arrivals in 400 cycles

The last column is the test's result with release 1.5's RTL and the new
bench. The failing lines were read in each run's log; the test of R73 ran
on the RTL before its mend, the others on release 1.5's. With the mends,
every sign-off run passes in the simulator with its seed and with two more
simulator seeds, and in sign-off's bench (r45). A copy of the new RTL
without the closed-entry condition of R73's merge passes the random mix but
fails ``dequeue_merge_order`` on each of four seeds with 20 verdict errors,
so that condition has a test of its own.

Sign-off's bench takes at most twelve runs, so every new test runs at the end
of an existing run and can also be run alone by its name. The runs took 73 s
together in sign-off's simulator in r45's passing run, over the 40 s that it
advises, because of the new tests (22 to 24 s before).

The east-port monitor first failed on the mended RTL in sign-off's simulator,
which takes a reset's change at the next clock edge: ``evict_valid`` stayed
high until the third edge after the bench's assertion. The interface allows
the third edge for an assertion within a setup time of an edge, so the
bench takes that bound. The bench's model now clears the engine's tokens and
slots two edges after an assertion, so that a command taken at those edges
is checked against the episode before the reset.

Found on the way
----------------

- A lane can still send one pick from its held word in the cycle in which
  it sees an older bucket that was marked meanwhile. The interface states
  it (*Requests that meet*). It was argued from the RTL, not tested.
- ``rst_sync_clocked`` takes a reset's assertion through one stage, whose
  output drives the synchronous resets of the memory domain and of the
  crossing's core side. A metastable stage has one clock period, less the
  reset tree's delay, to settle. No MTBF figure was worked out.
- An accepted arrival can wait without bound while dequeues of other VOQs
  of its bank come in every cycle with the dequeue queue at three or more.
  The interface allows it, since those are bank conflicts.
- The project's formal proofs of mutant survivors (``make mutant_proofs``)
  run on release 1.0's RTL. Release 1.6 changed ``qs_arbiter``,
  ``deq_pipe``, ``select_lane`` and ``enq_pipe``, so those proofs say
  nothing about release 1.6's mutants; sign-off's mutants check of r45
  judges release 1.6's draw.
