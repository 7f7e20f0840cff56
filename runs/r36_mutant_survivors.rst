r36: bench and proofs against the surviving mutants, nine draws
===============================================================

Sign-off's mutants check, ``--only design,bench,coverage,mutants``, on the
bench of commit e7e113d (RTL unchanged since the freeze): on the main
configuration for seeds 41 and 53, which had never been drawn, and again for
seeds 7, 11 and 23 of r11; and on release 1.3's configuration
(``kimbolton_qm_occ``) for seeds 41, 53 and 61, none of which had been drawn
on it. The figures of the two new seeds were taken before any test was
written for them. The 1 GHz grade's default draw is that of r19.

Before this round release 1.3's select patch had met mutants in two places
only. Sign-off's check on the 1.3 configurations (r26, r28) and on release
1.4 (r31, r34) ran on the default draw, which put two mutants into
``occ_pulse_ctrl`` and none into ``clk_select``, and both were caught. The
line *Mutants run on seed 1 only* of r25 is about the controller bench: its
bad inputs, the hand-made changes of the select patch, each ran on seed 1 of
that bench at both core periods. The three 1.3 draws of this round put eight
mutants into the four controller modules that the patch changes, none with
seed 41 and four each with seeds 53 and 61. Four of them lie in logic that
the patch added or changed (the term of ``clk_select`` that opens the PLL
path under reset, ``occ_pulse_ctrl``'s new branch for ``scan_en_sync`` and
two bits of its count), and the bench catches all eight, seven in
``reset_apb_alone`` and the ``clk_select`` one in ``linerate``. The 1.3
draws run on a copy of the configuration whose design description names a
patched copy of this branch's sources.

The figures after are those of the bench of commit 877ac0a. Where no
sign-off run backs them (see the last section), they come from the changed
runs (``wheel_wrap``, ``stale_pick``, ``page_split_tail_word``) run against
each survivor on a bench built from the draw's mutated netlist, with the
same seeds and period as sign-off; the other nine runs are unchanged.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - main, seed 7
     - 27 / 30 (90%)
     - 27 / 30 (90%)
     - 19 / 20 (95%)
     - 19 / 20 (95%)
   * - main, seed 11
     - 26 / 30 (87%)
     - 27 / 30 (90%)
     - 16 / 20 (80%)
     - 16 / 20 (80%)
   * - main, seed 23
     - 26 / 30 (87%)
     - 26 / 30 (87%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - main, seed 41
     - 25 / 30 (83%)
     - 26 / 30 (87%)
     - 15 / 20 (75%)
     - 16 / 20 (80%)
   * - main, seed 53
     - 25 / 30 (83%)
     - 25 / 30 (83%)
     - 13 / 20 (65%)
     - 14 / 20 (70%)
   * - 1 GHz, default
     - 27 / 30 (90%)
     - 28 / 30 (93%)
     - 16 / 20 (80%)
     - 17 / 20 (85%)
   * - 1.3, seed 41
     - 25 / 30 (83%)
     - 26 / 30 (87%)
     - 16 / 20 (80%)
     - 17 / 20 (85%)
   * - 1.3, seed 53
     - 25 / 30 (83%)
     - 25 / 30 (83%)
     - 13 / 20 (65%)
     - 14 / 20 (70%)
   * - 1.3, seed 61
     - 25 / 30 (83%)
     - 25 / 30 (83%)
     - 16 / 20 (80%)
     - 16 / 20 (80%)

Seed 41 now passes both bars in a sign-off run of its own (below). Seed 53
stays under the bar of all mutants and reaches the control bar. Most of their survivors change only the order or the
timing of picks, which the interface leaves free, or bits that no output
reads; those are listed below with the reason.

New checks
----------

Each check is a step inside an existing run, so the bench still has 12
runs. Each was first run against the mutant it was written for, on a bench
built from that draw's mutated netlist, and failed there; the same bench
without a mutant passed.

- ``every_word_and_bucket`` (``wheel_wrap``) tries each of the 512 pairs of
  wheel word and bucket once, with the bucket's age 1 to 28. A queue of
  2,500 bytes alone in its word and bucket needs two picks, the second after
  the released slot marks the word again, and a younger queue of the same
  word, sent in the current bucket afterwards, must then be evicted within
  3,000 cycles. It catches the 1 GHz draw's 5 at 1.111 and 1.0 ns (``VOQ 570
  of the current bucket not evicted in 3,000 cycles after VOQ 538 of word 8,
  bucket 26``), seed 41's 7 on both configurations (``VOQ 9, alone in word 0
  of bucket 9: 1 of its 2 commands``) and seed 11's 6 (``VOQ 399 ... 0 of
  its 2 commands``).
- ``reads_meeting_merges`` (``stale_pick``) sends, in each of 16 bucket
  periods at ``ts_shift`` 0, one packet to an empty queue of each lane, one
  cycle later each period, so that the lanes' reads are asked for across
  the four cycles in which the sweep's merge reads a word (1,035 to 1,047
  cycles into the period, one every four), on all four macros. Every packet
  must be evicted within 1,500 cycles. It catches the 1 GHz draw's 95 at
  both periods (``VOQ 44, sent 1024 cycles into a bucket period, was not
  evicted``). It rests on where the merge falls in an idle block at
  ``ts_shift`` 0, and would pass unseen if that moved.
- ``older_than_busy_word`` (``wheel_wrap``) files 40 queues of one word in
  the current bucket and, once ten have been taken, a queue of another word
  of the same lane five buckets back. At most twelve more commands of the
  young word may go out before the old queue's first; the RTL sends eight,
  the slots and requests already taken. It catches seed 41's 92 on both
  configurations (``VOQ 712 ... came after 30 more commands``).
- ``one_free_page`` (``page_split_tail_word``) ends the run with a core
  reset whose free-page preset leaves page 777 alone free. VOQ 30 takes it
  with its first command and then sends eleven more that fit in it, which
  must issue although no page is free. It catches seed 53's 99 on both
  configurations (``VOQ 30: 12000 bytes admitted, 1000 bytes evicted``).

Proofs
------

``make mutant_proofs`` now also holds the proofs below, each paired with a
neighbouring change that the same proof must fail on. It took 7 min 25 s
on a shared machine, and every proof and neighbour ended as it must.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Neighbour, must fail
   * - seed 7, 11: in wheel macro 2 a set no longer cancels a clear pushed in
       the same cycle
     - two steps. The queue-state core, on free inputs and with free read
       data from its macros, never gives an arrival's wheel set and a
       validation result of one VOQ in one cycle (k-induction, 1 s): the
       pipes reach S5 in the order that the crossbar granted their banks at
       S1, one pipe a bank. Under that rule, and with every push carrying a
       clear as in the block, the update queue with the mutant gives the same
       head and count (PDR, about 1 min). The set and the push reach the
       macro one register after S5 each.
     - the arbiter letting maintenance share an arrival's bank: fails at
       step 134, just after the banks' clear; an entry that keeps its clear
       on its way into the head: fails at step 4
   * - seed 53, 98 (1.3: 98): lane 1 no longer looks at the merge flag of
       macro 3's reads
     - every merge read of a macro comes back tagged with lane 0, since the
       read arbiter grants no lane in a merge read's cycle (k-induction), so
       lane 1's ``rd_lane == 1`` term already excludes merge reads
     - a merge read that keeps the lane of the read before it: fails at
       step 4
   * - seed 53, 91 (1.3: 91): wheel macro 1's read-in-flight flag without its
       reset
     - the macro's ports and state equal the unchanged copy's once every
       reset lasts two edges, as the core's synchronizer makes it, and the
       lanes drop their requests at its first edge (k-induction, 30 s)
     - that flag reset to one: fails at step 3
   * - seed 53, 106 (1.3: 106)
     - the change of the default draw's 98 in macro 1 instead of macro 3;
       the existing proof of 98 is on the module, so it covers every macro
     - as for 98

What stays open
---------------

The survivors below have neither a test nor a proof. Those of seeds 7, 11
and 23 are r11's, less seed 7's 11 and seed 11's 6. On release 1.3 the same
mutants survive under the numbers in parentheses.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why it stays
   * - seed 7, 6
     - lane summary bits set for words that hold nothing
     - only extra reads of empty words, so only the timing of picks, which
       the interface leaves free
   * - seed 7, 28; seed 53, 21 (21)
     - low bits of a stored head timestamp
     - only ``head_ts[15:11]`` is read anywhere; a proof needs both copies'
       queue-state contents and was not done
   * - seed 7, 108; seed 11, 17
     - status snapshots taken a pclk cycle later or fresher
     - the interface allows snapshots up to 64 pclk cycles old
   * - seed 11, 5
     - the epoch's power-on reset released half a clk_mem cycle earlier
     - by our reading it still ends before the engine's own reset, so the
       epoch is the same; a proof needs models of the kit's reset flops
   * - seed 11, 15
     - bit 24 of the total held at 0
     - the byte cap keeps every total below 2^24; a proof needs an
       invariant over all 1,024 queue words
   * - seed 11, 96
     - a sweep more than 16 buckets late never starts
     - needs the sweep to fall that far behind, longer than any run
   * - seed 11, 104; seed 23, 98
     - eviction slot state after a stale pick or a result
     - 104 loses a slot, which shows only as a lower eviction rate; 98 was
       not analysed in the time
   * - seed 11, 106 and 109
     - wheel reads no longer kept off words being written
     - only stale picks, whose count the interface leaves free while clears
       wait behind sets
   * - seed 23, 1 and 90; seed 53, 96 and 97 (96, 97); seed 41, 106 (107)
     - in one wheel macro the update queue or the merge always wins the write
       port, or a push always goes through the queue's entries before its
       head
     - only timing of merges and clears; no sweep became late
   * - seed 23, 13, 15 and 102; seed 41, 2 (2)
     - dequeue entry preference, and the round robin between lanes
     - orders that the interface leaves free
   * - seed 23, 27
     - bucket 25 not taken as older while now is in bucket 24
     - matters only for queues in the bucket being swept, which the pick
       order checks keep off
   * - seed 41, 11 (11)
     - the maintenance request held valid, so that an operation is offered
       in every cycle, with the fields of the next one when nothing waits
     - not analysed in the time
   * - seed 41, 14 (14)
     - wheel macro 1 flags every write but the merge's zeroing as a zeroing
       write to the lanes
     - a lane drops its summary bit of a word when a clear of another queue
       of that word is written; it shows only if the lane does not hold the
       word then and no later set marks it again, which no step builds
   * - seed 41, 22 (22)
     - lane 0's search for the oldest older bucket loses one bit of its
       prefix
     - picks a younger bucket first for some patterns of marked buckets; the
       pick order checks did not meet one, and none was built in the time
   * - seed 41, 97
     - the merge of macro 0 starts again as soon as it ends
     - keeps merging the swept bucket into the next one; only sets between
       the start of a period and its sweep land in it, and no step aims at
       that window
   * - seed 41, 102 (103)
     - queue-state bank 2 reads its macro in every cycle
     - reads that no pipe takes, because each bank bus goes only to the pipe
       that read the bank at S1; a proof needs both copies' bank contents
   * - seed 41, 103 (104)
     - the set flag of update queue entry 2 of macro 0 follows the current
       result
     - shows only if a refile waits in entry 2 while a later result is not a
       refile. A step with seven refiles and a stale pick waiting behind sets
       in every macro, twice each, never put a refile into entry 2 of macro
       0, and was not kept
   * - seed 53, 0 (0)
     - a dequeue taken from the fourth entry while the three older ones are
       held loses bit 1 of its VOQ
     - the deepest backlog the bench builds (the fifth-entry schedule of
       ``deq_flood_phantom``) pops from the second entry at most
   * - seed 53, 4 (4)
     - bit 6 of the sojourn's low partial product held at 0
     - argued equivalent: bits 0 to 7 of the sum are those of the low
       partial product, so clearing bit 6 borrows nothing, and the verdict
       drops bits 0 to 9
   * - seed 53, 24 (25)
     - ``covers`` of a dropped arrival taken as true
     - only an arrival-first merged pair whose arrival is dropped and whose
       dequeue underflows shows it; none was built in the time
   * - seed 53, 29 (30)
     - bit 0 of the clamped head's bucket inverted
     - a head written in the bucket before the one being swept is stored a
       bucket off; not analysed in the time
   * - 1.3 seed 61, 2
     - bit 20 of a token count left out of the 2,048-byte test
     - shows only while a count lies between 4,096 and 6,143 bytes with
       nothing above, which every depth the bench sets passes through at
       once. A channel whose depth lies in that band would never be ready;
       a step over depths of 2^k and a little more would cover every bit,
       and was not written in the time
   * - 1.3 seed 61, 5
     - one bit of the order kept between a waiting arrival and the dequeues
       behind it cleared
     - not analysed in the time
   * - 1.3 seed 61, 26
     - the lane arbiter of the picks without its reset
     - only the first lane to win after a reset, an order that the
       interface leaves free
   * - 1.3 seed 61, 28
     - the tail memory written in every cycle
     - not analysed in the time
   * - 1.3 seed 61, 30
     - the core reset's synchronizer clocked on the falling edge
     - the reset ends half a cycle earlier, as seed 11's 5 for the epoch
   * - 1.3 seed 61, 101
     - the limit divider loads its divisor in every cycle but the one that
       starts it
     - the access holds its operand until ``pready``, so the divisor is
       right from the second step of the division on, and only the first
       step sees the operand of the cycle before the setup phase; not
       analysed further in the time
   * - 1.3 seed 61, 106
     - lane 0's clock gate always open
     - a power-saving enable, except that the lane no longer stops with a
       search pending, the case of the fault described below; a check of
       that case fails on the RTL as it is
   * - 1.3 seed 61, 107
     - the write port's turn in wheel macro 1 held for the merge
     - only timing of merges and clears, as seed 23's 1 and 90
   * - 1.3 seed 61, 108
     - a set no longer cancels the clear held in the head register of macro
       0's update queue
     - ``sets_cancel_waiting_clears`` refills the first picked queue while
       its clear should still wait there, and passes; not understood in the
       time
   * - seed 53, 100 (100)
     - the register block's copy of the memory reset held in reset
     - the memory settings are sent again after every transfer, with the
       same values, and a write still arrives within two transfers, inside
       the 64 pclk cycles that the interface allows; argued, not shown

Found on the way
----------------

A lane whose clock gate closes while its search flag is set keeps that
search, with the bucket chosen then, until selection starts again, and then
reads that bucket first. The first version of ``reads_meeting_merges`` ran
before ``merged_pairs_on_evicted_queues``; it moved that step 16 bucket
periods later, where lane 1 had stopped with a search of bucket 13 pending.
When selection started again, the lane read bucket 13, where the step had
filed VOQ 1002 in the meantime, before bucket 20, and the step failed on the
RTL: ``VOQ 985 of bucket 20 (age 28) evicted after a VOQ of age 3, current
bucket 16``. The interface asks for the oldest
non-empty bucket. The probes now run after that step, so the bench passes as
before. The fault stays in the RTL, and the listed miss below shows it.

Listed miss
-----------

With the two steps swapped back, today's ``stale_pick`` passes (seed 9), so
the testbench's run ``pick_order_restart`` builds the case from the
interface's rule. Sign-off does not run it, and the bench's 12 runs stay as they are.
Each of its eight trials files a queue of lane 0 in the current bucket while
selection is off. Selection then runs for a few cycles only: an arrival to a
queue of lane 1 lifts ``FILL`` over the threshold, and a dequeue of as many
bytes from a queue of lane 2, sent 0 to 7 cycles later (the gap), takes it
back. A second queue of lane 0 is then filed five buckets back, and
selection starts again. The older queue must be evicted first. Before each
trial a queue of lane 3 alone is drained, so that lane 0 starts idle.
Without that step the lane still held the last word of the trial before,
picked empty, and the short run of selection only dropped it.

On the RTL of release 1.0 and on the patched sources of releases 1.1, 1.3
and 1.5 the trials with gaps 1 to 5 fail, the first one with:

.. code-block:: text

   BENCH ERROR at 26788.300 ns: VOQ 129 of bucket 5 (age 5) evicted after a VOQ of age 0, current bucket 10, selection stopped by a dequeue with gap 1
   BENCH FAIL pick_order_restart: 5 errors

With gap 0 the two changes of ``FILL`` cancel and selection never starts.
With gaps 6 and 7 selection runs long enough to pick the young queue while
it is the oldest, so those trials check nothing.

The trials show the fault by two routes. With gap 1 selection runs for one
cycle, lane 0 starts its search of the current bucket in that cycle, and its
clock stops with the search pending, as described above. With gaps 2 to 5
selection stops while the lane's read is requested or under way. The lane
clock runs until the word arrives and then stops with the word held. When
selection starts again, the lane offers a pick from that word in the same
cycle in which it gives the word up for the older bucket, and the young
queue is picked first.

A copy of ``select_lane`` outside the repository, not committed, mends both.
It registers ``select_on`` on the free-running clock and, in the first cycle
of selection after a stop, ends a pending search without a read request and
gives up a held word without offering a pick, marking its summary bit again.
Each half alone mends only its own route.

.. list-table::
   :header-rows: 1

   * - Sources
     - Trials out of order
     - ``make pick_order_miss``
   * - release 1.0
     - gaps 1 to 5
     - passes, 2.0 s
   * - release 1.1
     - gaps 1 to 5
     - passes, 2.2 s
   * - release 1.3
     - gaps 1 to 5
     - passes, 1.8 s
   * - release 1.5
     - gaps 1 to 5
     - passes, 2.7 s
   * - 1.0, pending search ended at the restart
     - gaps 2 to 5
     - passes, 2.0 s
   * - 1.0, held word given up at the restart
     - gap 1
     - passes, 2.0 s
   * - 1.0, both
     - none, ``BENCH PASS``
     - fails, 2.0 s: ``the run passes, so the listed miss no longer holds``

``make pick_order_miss`` runs the test on ``rtl/`` in about two seconds. It
passes while the run ends in ``BENCH FAIL`` with pick order errors alone. It
fails when the run passes, when the run ends without its failure line, and
when any other error is reported. Other sources are given in
``PICK_MISS_RTL`` and ``PICK_MISS_BENCH``, for release 1.3 for example:

.. code-block:: text

   make occ_src
   make pick_order_miss PICK_MISS_RTL='$(OCC_RTL)' \
       PICK_MISS_BENCH='$(OCC_SRC)/model/kqm_model.sv $(OCC_SRC)/tb/kqm_tb.sv'

Besides the mended copy, two bad inputs were seen to fail the target: an RTL
list without ``select_lane`` (``the run ended without its failure line``)
and a bench copy that reports one more error at the end of the run (``the
run fails for another reason``). Built with Verilator, as sign-off builds
the bench, the run fails on release 1.0 with the same five lines, and
``stale_pick`` (seed 9) and ``wheel_wrap`` (seed 8) still pass. The new code
stands at the end of the testbench, after every hunk of the release patches,
which still apply exactly. Sign-off's checks were not run again for it.

Bench
-----

The 12 runs take 27.3 s together in sign-off's bench check of the main
configuration (20.0 s before this round, the limit 40 s), and 30.5 s in
that of release 1.3, on a machine shared with other runs. Their simulated time grew from 776 us to 923 us;
the longest are ``wheel_wrap`` at 236 us and ``stale_pick`` at 188 us,
under the watchdog's 300 us. Coverage stays at 98.5% of lines and 97.0% of
branches, and at 98.5% and 96.7% on release 1.1's sources at 1.0 ns. No
workload or line-rate run changed, so the bench figures of
``runs/signoff.csv`` stay as they are; that file holds no coverage or
mutant figure.

Sign-off runs
-------------

The figures before come from these runs on commit e7e113d (the 1.3 draws
on its patched sources); the main configuration's seeds 7, 11 and 23 passed
both bars:

.. code-block:: text

   seed 41   FAIL  mutants      1 of 2 items passed, 902 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   seed 53   FAIL  mutants      0 of 2 items passed, 1059 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
               fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   1.3, 61   FAIL  mutants      1 of 2 items passed, 1288 s
               fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

After the change, on the bench of commit 877ac0a, sign-off's mutants check
ran on seed 41 and its function group on every configuration, each with its
own output folder, the mutants check of the group on the default draw. The
release 1.1, 1.2 and 1.3 configurations take their patched sources from a
copy made by ``make eco_src occ_src`` of this commit.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks run
     - Result
     - Mutants, all / control
     - Coverage, lines / branches
   * - ``kimbolton_qm``
     - design, bench, gatesim, coverage, mutants
     - all pass; gatesim 24 of 24 items
     - 93.3% / 85% (as r11)
     - 98.5% / 97.0%
   * - ``kimbolton_qm_1ghz``
     - design, bench, gatesim, coverage, mutants
     - all pass; gatesim 24 of 24 items
     - 93.3% / 85% (90% / 80% in r19): 5 and 95 caught
     - 98.5% / 96.7%
   * - ``kimbolton_qm_occ``
     - design, bench, gatesim, coverage, mutants
     - all pass; gatesim 24 of 24 items
     - 93.3% / 85% (as r26)
     - 98.5% / 96.7%
   * - ``kimbolton_qm_eco``
     - design, bench, gatesim
     - all pass; gatesim 24 of 24 items
     - not run
     - not run
   * - ``kimbolton_qm_1v4``
     - design, bench, gatesim
     - all pass; gatesim 24 of 24 items
     - not run
     - not run
   * - ``kimbolton_qm_1ghz_occ``
     - design, bench, gatesim
     - all pass; gatesim 24 of 24 items
     - not run
     - not run

.. code-block:: text

   seed 41 after      PASS  mutants      2 of 2 items passed, 946 s   (26 of 30, 16 of 20)
   kimbolton_qm       PASS  gatesim      24 of 24 items passed, 1799 s
                      PASS  mutants      2 of 2 items passed, 2523 s
   kimbolton_qm_1ghz  PASS  gatesim      24 of 24 items passed, 2110 s
                      PASS  mutants      2 of 2 items passed, 2841 s
   kimbolton_qm_occ   PASS  gatesim      24 of 24 items passed, 1990 s
                      PASS  mutants      2 of 2 items passed, 2759 s
   kimbolton_qm_eco   PASS  gatesim      24 of 24 items passed, 1764 s
   kimbolton_qm_1v4   PASS  gatesim      24 of 24 items passed, 1944 s
   kimbolton_qm_1ghz_occ  PASS  gatesim  24 of 24 items passed, 1571 s

The runs took longer than the bench's size explains, because the machine
was shared with other layout and sign-off work throughout. For the same
reason the mutants and coverage checks were left out on the last three
configurations. Release 1.4's bench is release 1.3's at 900 MHz, as above,
and those of release 1.1 and of 1.3 at 1 GHz differ from the 1 GHz and 1.3
runs above only in the core period; their default draws stay those of r13
(1.1), r26 (1.3 at 1 GHz) and r31 (1.4). No figure of ``runs/signoff.csv`` moves.

Not run: sign-off draws after the change on seeds 7, 11, 23 and 53 and
the 1.3 seeds; their figures after rest on the reruns of the three changed
runs described above. The release 1.5 configuration is not part of this
branch and was not run.
