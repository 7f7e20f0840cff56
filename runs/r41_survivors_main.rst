r41: bench steps against the surviving mutants of the main configuration
========================================================================

This round takes the survivors that r36 left open on the main configuration
(``kimbolton_qm``), seed 53 first, then seeds 41, 23, 11 and 7. The RTL and
the mutant draws are as in r36. Every new check is a step inside an existing
run, so the bench still has 12 runs, and each was first seen to fail on a
bench built from its draw's mutated netlist (the ``mutated.v`` of the draw's
sign-off run, with ``+signoff_mutant=N``) and to pass without the mutant.
The one exception is the step for seed 23's 27, first seen to fail on a
hand-made copy of the changed module, whose draw then confirmed it.

The release patches change the testbench and must apply exactly, so the new
steps stand at the end of ``tb/kqm_tb.sv``, after every hunk of the patches.
Each run that gains steps calls them from its own process after its own
steps (``reset_core_added_steps`` and so on), because a call from inside a
run task would move the patches' hunks, which ``make eco_src`` and ``make
occ_src`` refuse.

The figures before are those of r36 (sign-off runs on commit e7e113d and
877ac0a, or the reruns of the changed runs described there). The figures
after come from sign-off runs on commit 88b1012, listed at the end.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - main, seed 53
     - 25 / 30 (83%)
     - 28 / 30 (93%)
     - 14 / 20 (70%)
     - 14 / 20 (70%)
   * - main, seed 41
     - 26 / 30 (87%)
     - 28 / 30 (93%)
     - 16 / 20 (80%)
     - 16 / 20 (80%)
   * - main, seed 23
     - 26 / 30 (87%)
     - 27 / 30 (90%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - main, default
     - 28 / 30 (93%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)

Seed 53 now passes both bars of sign-off's mutants check. No control
figure moved, since every catch of this round is in the draw of all
mutants. The default draw was run again to show that nothing it caught was
lost. Its five survivors are those that ``make mutant_proofs`` proves, as
are seed 53's control survivors 91, 98 and 106 (r36).

New checks
----------

The failure lines are those of the draws' own sign-off runs
(``mutants/runs/N.log``), which match the first runs against the mutants.

- ``dequeue_backlog_fourth_entry`` (``deq_flood_phantom``) fills the dequeue
  queue to four entries with the three older ones waiting behind an arrival
  of their VOQ, so that the fourth (VOQ 67, bit 1 set) leaves first. It is
  the schedule of ``dequeue_backlog_fifth_entry`` with one more dequeue of
  bank 0 ahead of the held VOQ, which lets the held arrival be taken a cycle
  before its dequeues. The schedule was timed in a simulation that watched
  the queue, and it starts from a core reset at ``ts_shift`` 0, since the
  sweep that supplies the forced maintenance slot must be in step with the
  bench. A queue word of bank 3 read for another VOQ after VOQ 67's own
  makes a wrong read address show in the probe. Seed 53's 0 fails it::

     BENCH ERROR at 44573.408 ns: verdict 0000 for VOQ 67 class 0 length 0 accepted at edge 40076, expected 07d0 (queued 2000, limit 4194303)

- ``dropped_arrival_before_underflow`` (``deq_flood_phantom``) builds twice
  an arrival-first pair whose arrival is dropped (4,000 bytes against a
  limit of 2,500) and whose dequeue asks for 5,000 bytes. The arrival waits
  a cycle behind a dequeue of another VOQ of its bank, and since arrival and
  dequeue take turns on a conflict, one of the two attempts pairs. Both
  counts must then be zero. Seed 53's 24 fails it::

     BENCH ERROR at 46921.952 ns: verdict ffff for VOQ 100 class 4 length 0 accepted at edge 42188, expected 0000 (queued 0, limit 2500)

- ``next_bucket_stamp_odd_now`` (``reset_core_alone``) files a queue stamped
  in the next bucket while now is in bucket 1, after a core reset at
  ``ts_shift`` 0, and a queue of the current bucket beside it. The first is
  stored two buckets ahead and must be picked first once now is in bucket 2.
  ``time_base_slow_ticks`` does the same with now in bucket 0, where a wrong
  bit 0 of the clamped bucket still leaves the queue old enough. Seed 53's
  29 fails it::

     BENCH ERROR at 110358.300 ns: first pick was VOQ 95, expected VOQ 90 stamped in the next bucket while now was in bucket 1

- ``older_search_across_prefix`` (``reset_core_alone``) then files the only
  two queues of lane 0 in buckets 13 and 27, both older than now (bucket 3),
  so that the lane's search for the oldest older bucket must carry bit 13
  past the middle of its prefix OR. Seed 41's 22 fails it, with lane 0
  picking nothing at all::

     BENCH ERROR at 130428.300 ns: buckets 13 and 27 of lane 0: eviction stopped short: VOQ 100: 1000 bytes admitted, 0 bytes evicted

- ``quiet_between_sweeps`` (``reset_core_alone``) files VOQ 0, the VOQ at
  which the sweeper rests, stamped two buckets ahead of now, late in a
  period after that period's sweep, and evicts it before the next sweep. Its
  head and its wheel bit are then in one bucket, so ``STALE_PICKS`` must not
  move. Seed 41's 11, which offers a maintenance operation in every cycle
  and so keeps sweeping VOQ 0 between sweeps, fails it::

     BENCH ERROR at 114928.300 ns: STALE_PICKS went from 0 to 1 for VOQ 0 stamped in bucket 6, between sweeps

- ``swept_bucket_oldest`` (``stale_pick``) files VOQ 1000 in bucket 25 late
  in bucket 23 and VOQ 1010 in bucket 26, and asks for selection 300 cycles
  into bucket 24, while the sweep of bucket 25 has not yet reached VOQ 1000
  or merged its word. VOQ 1000 is then the oldest queue and must be picked
  first. It was written for seed 23's 27 and seen to fail on a copy of
  ``es_time_base`` that clears bit 25 of the older mask while now is in
  bucket 24::

     BENCH ERROR at 202488.300 ns: first pick was VOQ 1010, expected VOQ 1000 of bucket 25 while now is in bucket 24

  The draw of seed 23 catches its 27 in this step, with the same line.

A version of ``swept_bucket_oldest`` that asked for selection 40 cycles into
bucket 24, inside ``wheel_wrap``, passed on that copy, and was moved and
changed as above.

Proofs
------

``make mutant_proofs`` now also holds a proof for seed 53's 4, paired with a
neighbouring change that the same proof must fail on. The whole target took
6 min 4 s, and every proof and neighbour ended as it must. Only the two new
tasks ran again after their log output moved into files (commit c426b4b).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Neighbour, must fail
   * - seed 53, 4: bit 6 of the sojourn's low partial product held at 0
     - a miter of ``enq_pipe`` and its changed copy, every output compared,
       from a start of zeros with free inputs, proved by ABC's sequential
       equivalence (``dprove``) in 0.2 s: bits 0 to 7 of the sum are those
       of the low partial product, so the bit borrows nothing, and the
       verdict drops bits 0 to 9
     - bit 8 held at 0: fails at frame 8

The same pair ran first under SBY, with every register but that bit held
equal, and gave no answer in 15 minutes under k-induction with z3 nor under
PDR, since each had to show that the two copies' multipliers agree. By our
reading ABC's equivalence finishes at once because it merges the two
multipliers, which are alike gate for gate. Like sign-off's own proofs, it starts from zeros, so both copies begin
in the same state.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why it stays
   * - seed 53, 21; seed 7, 28
     - low bits of a stored head timestamp
     - only ``head_ts[15:11]`` is read, by the wheel filing, the validation
       and the sweep, so no output can show them; a proof needs both copies'
       queue words and was not done
   * - seed 53, 96
     - the write port of wheel macro 3 gives a tie between a waiting clear
       and a merge write to the merge first
     - the two still alternate, so by our reading only the order of one
       merge write and one clear changes, which can show only as a stale
       pick, whose count the interface leaves free while clears wait
   * - seed 53, 97
     - the update queue of wheel macro 2 always wins its write port
     - only the timing of merges and clears, as r36 found; no run showed a
       late sweep with it, and no step was built that keeps the queue busy
       through a sweep
   * - seed 41, 97
     - the merge of macro 0 starts again as soon as it ends
     - as in r36: only sets between the start of a period and its sweep
       land in the bucket that it keeps merging, and no step aims at that
       window
   * - seed 53, 100
     - the register block's copy of the memory reset held in reset, so that
       the memory settings are sent again after every transfer
     - the values are the same, and a new write still arrives within two
       transfers, inside the 64 ``pclk`` cycles that the interface allows;
       argued, not shown
   * - seed 41, 2; seed 23, 13, 15 and 102
     - the round robin between lanes, and dequeue entry preference
     - as in r36: orders that the interface leaves free
   * - seed 41, 106; seed 23, 1 and 90
     - in one wheel macro a push always goes through the queue's entries
       before its head, or the update queue or the merge always wins
     - as in r36: only timing of merges and clears
   * - seed 41, 14
     - wheel macro 1 flags every write but the merge's zeroing as a zeroing
       write to the lanes
     - as in r36: it shows only if a lane drops the summary bit of a word
       that it does not hold while no later set marks it again; no step was
       built
   * - seed 41, 102
     - queue-state bank 2 reads its macro in every cycle
     - each bank bus goes only to the pipe that read the bank at S1, so an
       extra read is never used; a proof needs the bank contents of both
       copies
   * - seed 41, 103
     - the set flag of update queue entry 2 of macro 0 follows the current
       result
     - as in r36: no step put a refile into entry 2 of macro 0
   * - seed 23, 98
     - eviction slot state after a stale pick or a result
     - not analysed in this round; the step ``every_slot_in_use`` of r42
       catches it, and the merged bench's run on seed 23 shows that
   * - seed 11, 15
     - bit 24 of the total held at 0
     - the byte cap keeps every total below 2^24; a proof needs an invariant
       over all 1,024 queue words
   * - seed 11, 96
     - a sweep more than 16 buckets late never starts
     - as in r11: it needs the sweep to fall more than 16 buckets behind,
       longer than any run

Bench
-----

The 12 runs' simulated time grew from 923 us to 967 us (``reset_core_alone``
102 to 116 us, ``stale_pick`` 188 to 204 us, ``deq_flood_phantom`` 35 to
49 us); the longest stays ``wheel_wrap`` at 236 us, under the watchdog's
300 us. In sign-off's bench check the 12 runs took 23.0 s together on the
default draw's run and 23.9 s on seed 53's (27.3 s in r36, limit 40 s), on
a machine whose load stood between 10 and 21 throughout, so the wall time
says little. Coverage rose from 98.5% to 98.6% of lines (1,287 of 1,305)
and from 97.0% to 97.4% of branches (590 of 606). No workload or line-rate
figure moved. Release 1.3's bench and the 1 GHz grade's (release 1.1's
sources at 1.0 ns) pass with the new steps, which the release patches leave
as they are.

Sign-off runs
-------------

Each run has its own output folder under ``build/surv/``, all on commit
88b1012 with ``-j 3``:

.. code-block:: text

   s53_after    kimbolton_qm --seed 53     PASS design 14/14, bench 18/18, coverage 3/3
                PASS  mutants      2 of 2 items passed, 702 s
                  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
                  control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   main_default kimbolton_qm               PASS design 14/14, bench 18/18, coverage 3/3
                PASS  mutants      2 of 2 items passed, 594 s
                  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   s41_after    kimbolton_qm --seed 41     PASS design 14/14, bench 18/18, coverage 3/3
                PASS  mutants      2 of 2 items passed, 634 s
                  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                  control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   s23_after    kimbolton_qm --seed 23     PASS design 14/14, bench 18/18, coverage 3/3
                PASS  mutants      2 of 2 items passed, 535 s
                  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                  control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   occ          kimbolton_qm_occ           PASS design 14 of 14, bench 18 of 18 (after make occ_src)
   g1ghz        kimbolton_qm_1ghz          PASS design 14 of 14, bench 18 of 18 (after make eco_src)

A run of seed 53 on commit bbed198, before the steps moved to the end of
the file, gave the same 28 of 30 and 14 of 20.

Not run: sign-off's gate simulation; the draws of seeds 7 and 11, whose
survivors got no new step; release 1.3's draws; the configurations of
releases 1.1, 1.4 and 1.5 and of 1.3 at 1 GHz. Sign-off replaces only the
survivors that its own proofs settle, so the proof of seed 53's 4 does not
move the figures above.
