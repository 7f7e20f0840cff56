r42: release 1.3's seed 61 survivors and the control-path ones of seeds 7, 11 and 23
====================================================================================

Sign-off's mutants check, ``--only design,bench,coverage,mutants --seed 61``,
ran first on release 1.3's configuration (``kimbolton_qm_occ``) on commit
3ca62e2, with its patched sources from ``make occ_src``. It gave r36's
figures, 25 of 30 and 16 of 20, but its draw differed from r36's in one
control mutant, which both runs caught, and it numbered r36's control
survivors 106, 107 and 108 as 105, 106 and 107. The run after the change
drew exactly r36's mutants under r36's numbers, which this record uses.

Four new steps catch four of the nine survivors of the seed 61 draw, a
proof settles one more, and the other four stay open with their reasons
below. A fifth step catches survivor 104 of the main configuration's seed
11 draw and survivor 98 of its seed 23 draw. The figures after are those
of sign-off runs on commit 392d9e4 (see the last section).

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - 1.3, seed 61
     - 25 / 30 (83%)
     - 27 / 30 (90%)
     - 16 / 20 (80%)
     - 18 / 20 (90%)
   * - main, default
     - 28 / 30 (93%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - main, seed 11
     - 27 / 30 (90%)
     - 27 / 30 (90%)
     - 16 / 20 (80%)
     - 17 / 20 (85%)
   * - main, seed 23
     - 26 / 30 (87%)
     - 26 / 30 (87%)
     - 17 / 20 (85%)
     - 18 / 20 (90%)
   * - main, seed 61
     - not drawn
     - 25 / 30 (83%)
     - not drawn
     - 18 / 20 (90%)

The figures before are r36's after (main configuration) and this round's
first run (release 1.3). The three changed runs were also run against every
survivor of the other draws that r36 lists, on benches built from each
draw's mutated netlist: seeds 7, 41 and 53 and the default draw of the main
configuration, seeds 41 and 53 of release 1.3 and the 1 GHz grade's default
draw at 1.0 ns. None of those survivors fails them.

The main configuration had never been drawn with seed 61. Its draw holds
the same changes as release 1.3's under the same numbers, but for the
control ones, where the main configuration's 100, 104, 105 and 106 are
release 1.3's 101, 106, 107 and 108. The new steps catch its 2, 28, 100
and 106, which as release 1.3's 2, 28, 101 and 108 survived every run of
the bench before. It stays under the bar of all mutants because of two
mutants that release 1.3's runs settle and this one does not, listed
below.

New checks
----------

Each check is a step of its own, called at the end of an existing run, so
the bench keeps its 12 runs. Each was first run against the survivor it
was written for, on a bench built from that draw's mutated netlist with
the same seed and period as sign-off, and failed there. The same bench
without a mutant passed, and so did the bench on the sources of releases
1.0, 1.1 and 1.3.

- ``tokens_at_each_depth`` (``limit_cap_registers``) starts from a core
  reset, gives eight VOQs pages 0 to 7, one on each channel, and fills every
  bucket to a depth of 2^19 bytes. The depth then comes down one bit at a
  time to 2^11 bytes, which cuts each full count to exactly the new depth.
  A count of 2^k bytes sets one bit of the 2,048-byte test, and at each
  depth every VOQ gets a packet whose command must issue within 2,000
  cycles. It catches 1.3 seed 61's survivor 2, whose test leaves out the
  bit of 4,096 bytes on channel 7:

  .. code-block:: text

     BENCH ERROR at 62436.576 ns: VOQ 71: no command in 2,000 cycles with channel 7 full at a depth of 4096 bytes

- ``divider_after_another_operand`` (``limit_cap_registers``) writes
  ``RATE[5]`` as 1 and then ``BOUND[6]`` as 0xFFFFFFFF with ``RATE[6]`` at
  1,000. The bus still holds ``RATE[5]``'s operand until the setup phase
  of the second write, so a divider that loads its divisor in every cycle
  but the first (survivor 101) divides its first step by 1:

  .. code-block:: text

     BENCH ERROR at 49828.300 ns: LIMIT[6] 16760832 after RATE[5] was written as 1, expected 4294967

- ``tail_word_across_memory_reset`` (``reset_mem_alone``) starts from a
  core reset, lets VOQ 100 open a page, and with the token buckets empty
  has VOQ 400's request taken and VOQ 404's wait behind it. Selection
  stops and a memory reset rolls both back. VOQ 404, filed five buckets
  back, then goes first, so VOQ 400 reads its tail word from the memory.
  A tail memory written in every cycle (survivor 28) overwrote that word
  with VOQ 100's when VOQ 400's first request was taken, and the memory
  reset came before a command of that request could write it back:

  .. code-block:: text

     BENCH ERROR at 93224.745 ns: VOQ 400 starts page 0 at offset 1000

- ``set_meets_clear_in_head`` (``page_split_tail_word``) starts from a core
  reset and, in each wheel macro, files VOQ 1 of the macro two buckets back
  with selection held off. A stream of packets to empty queues of the
  macro, none on bank 1, then starts selection and takes the macro's write
  port in every cycle. VOQ 1 is picked first and emptied, and its clear
  waits at the head of the update queue. With no tokens VOQ 1 keeps its
  slot. Its second packet, 40 packets into the stream, files it again while
  the clear waits, and the interface (*Kimbolton-QM interface, Requests that
  meet*) asks that set to cancel the clear. Survivor 108 loses that cancel
  at the head of macro 0's queue, so the clear is written after the set:

  .. code-block:: text

     BENCH ERROR at 58678.300 ns: set meeting the clear of VOQ 1 at the head of macro 0's update queue: FILL still 500, some queue with on-chip bytes is never picked

- ``every_slot_in_use`` (``page_split_tail_word``) starts from a core reset
  and files one queue of 2,500 bytes alone in each of wheel words 0 to 7,
  with selection off. With no tokens, selection then fills all eight slots,
  each pick moving 2,048 bytes. The rest of each queue is picked only when
  its slot is released, which marks its word again. Seed 11's survivor 104
  (slot 7 set free in every cycle instead of at reset) and seed 23's
  survivor 98 (a slot's state after a validation result) both fail
  it:

  .. code-block:: text

     BENCH ERROR at 71538.300 ns: every slot in use: FILL still 2500, some queue with on-chip bytes is never picked

Why ``sets_cancel_waiting_clears`` missed 108
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of macro 0's update queue, in a copy of the bench outside the
repository, showed that in neither of that step's rounds on macro 0 did a
set meet a clear at the head. In the first round only four of the eight
queues (VOQs 1, 2, 3 and 8) were picked before the refills began. The
first four refills went to VOQs 16, 11, 10 and 9, which still held their
bytes, so they set no wheel bit. Each of those cycles left the write port
to the head, which wrote the four clears one by one, 6 cycles apart. When
the refills of VOQs 8, 3, 2 and 1 came, none of their clears was waiting
any more. The new step keeps the stream free of such gaps: its packets all
start empty queues, and none is on the bank of the validation, which
therefore never takes a packet's turn.

Proofs
------

``make mutant_proofs`` ran whole and every proof and neighbour ended as it
must (406 s on a machine shared with sign-off runs).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Neighbour, must fail
   * - 1.3 seed 61, 5: the taken order of the arrival head against the
       fifth dequeue entry cleared whenever it is carried over
     - the arrival, dequeue and maintenance pipes around the bank arbiter
       give the same grants with the changed copy, for any traffic,
       maintenance operations, resets and clear length (PDR, unbounded,
       1 s)
     - the same change on the second entry: fails at step 10

The changed bit is used only while the fifth entry holds a dequeue of the
head arrival's VOQ that was taken before it. The queue then holds five
dequeues, so a dequeue wins every bank conflict, and the oldest dequeue of
that VOQ is never held back, so in each such cycle one entry is popped or
paired with the arrival. The fifth entry then moves to the fourth and takes
its order from the cycle before, when the bit still held the value set as
the arrival reached the head, so the cleared value is never used. The same
change on the third or fourth entry passes as well, and on the first or
second it fails. ``qs_arbiter.sv`` is the same in releases 1.0 to 1.5.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why it stays
   * - 1.3 seed 61, 26
     - the lane arbiter of the picks without its reset
     - the first lane granted after a reset is the one that the arbiter's
       pointer names, not lane 0. The interface leaves free which lane's
       pick goes first (*Kimbolton-QM interface, Age wheel and eviction*),
       so no check of the bench may depend on it
   * - 1.3 seed 61, 30
     - the second stage of the core reset's synchronizer clocked on the
       falling edge
     - the core domain leaves its reset exactly one clk_core edge earlier
       after ``rst_core_n`` rises, so the clear and ``enq_ready`` come one
       cycle earlier. The interface fixes the clear's length (checked as
       at least 128 cycles), not the synchronizer's latency. The only
       other reader, ``mem_in_reset``, can then be high for one cycle when
       both resets end together, and a rollback needs it for four. Test
       mode bypasses the synchronizer
   * - 1.3 seed 61, 106
     - lane 0's clock gate always open
     - the lane clock then also runs while selection is off. A search
       pending when selection stops goes on to read its word, which
       removes the gap-1 route of the pick-order fault (``make
       pick_order_miss``), where the RTL is wrong and the mutant right. A
       held word also takes the writes made while selection is off, where
       the RTL's frozen copy can later offer a queue that has been cleared
       or moved meanwhile, which validation drops or files again, a count
       that the interface leaves free. A step that failed on the mutant
       would have to expect the RTL's faulty order
   * - 1.3 seed 61, 107
     - the write port of wheel macro 1 always gives waiting clears the
       turn over the merge
     - only the order of merge writes and waiting clears in that macro.
       The merge loses one cycle for each clear or refile written first,
       and each of those needs a validation, so the merge is slowed, not
       stopped, and no run set ``sweep_late``, which every check of the
       counters reads. A clear written after the merge has moved its word
       leaves the bit in the next bucket, where it gives a stale pick,
       counted and free, as the same race does in the RTL in the other
       order
   * - main seed 61, 5, 26, 30, 104 and 105
     - as release 1.3's 5, 26, 30, 106 and 107
     - as those, and 5 has its proof
   * - main seed 61, 8
     - bit 0 of ``OLD_COMPLETIONS`` held at 0 in the memory status
       crossing's held copy
     - the register then reads every odd count one low. Release 1.1's
       steps of ``reset_mem_alone`` hold the count exactly, which catches
       it on release 1.3. Release 1.0's bench compares it only when the
       engine is idle, with the count since power-up, the last core reset
       or the last engine reset, and the mutant survived every run, so no
       such check met an odd count that the other two did not match. The
       counts that the runs give, such as 20 in ``reset_mem_alone`` and the
       four or eight edges of each capture session, are even. The step
       ``single_old_completion``, which leaves an odd count, now catches
       it (see *Seed 61 of the main configuration* below)
   * - main seed 61, 25
     - ``op != MNT_VALIDATE`` held at 0 in the maintenance pipe's result
       kind
     - sign-off proved it equivalent in both of this round's release 1.3
       runs, on the same file. On this draw its proof ran out of its time
       on a loaded machine, which leaves it a survivor
   * - seed 11, 5
     - the first stage of the epoch's power-on synchronizer clocked on the
       falling edge
     - ``por_n`` then rises at the same edge or one edge earlier, always
       after at least one rising edge at which it was low and no later
       than the engine's own reset ends. Both versions force the epoch to
       0 and set its hold at that edge, nothing else changes them while
       the engine is in reset, and the first ``reset_end`` comes one edge
       after the engine's reset ends, when both have ``por_n`` high.
       Argued, not proved: a proof needs models of the kit's set and reset
       flops and the engine around the epoch
   * - seed 11, 17
     - the memory status snapshot's destination clock gate always open
     - the snapshot registers take the held copy at every pclk edge
       instead of once per handshake, so a read is never older. In
       simulation the held copy changes at one edge, so a read never shows
       a mix of two copies. The interface allows snapshots up to 64 pclk
       cycles old
   * - seed 7, 6
     - a released slot marks its word's summary bit in every bucket
     - the lane then also reads that word in buckets where it holds
       nothing, oldest first, finds it empty and drops it. Each queue is
       still found in its own bucket and the oldest bucket is still read
       first, so only the time to a pick grows, which the interface does
       not bound
   * - seed 7, 108
     - the core status snapshot taken when the acknowledge is already
       high
     - the snapshot is taken one pclk cycle later in each handshake, and
       again in each cycle until the request falls, always of the same held
       copy. The sticky status bits compare with the last count seen, so
       the repeats set nothing. A handshake takes a few pclk cycles, well
       within the 64 that the interface allows

Bench
-----

The new steps add 42 us of simulated time to the main configuration's
runs (923 us to 965 us) and 41 us to release 1.3's (1,072 us to 1,113 us):
``limit_cap_registers`` goes from 51 to 67 us (48 to 64 us on release
1.3), ``reset_mem_alone`` from 36 to 44 us (89 to 96 us on release 1.3) and
``page_split_tail_word`` from 36 to 54 us. At the speed of these runs,
about 40 us a second, that is about 1 s of wall time. The longest runs are
still ``wheel_wrap`` at 236 us and ``stale_pick`` at 190 us, under the
watchdog's 300 us. Sign-off's bench check took 23.9 s together on the main
configuration, against 22.2 s in r36's seed 41 run on the bench before and
the 27.3 s that r36 gives, and 26.1 s on release 1.3 both before and after
the change in this round. Those wall times vary with the machine's load by
more than the steps add, so the simulated time is the better measure.

Coverage stays at 98.5% of lines and 97.0% of branches on the main
configuration, and at 98.5% and 96.7% on release 1.3's sources. No workload
or line-rate run changed, so the bench figures of ``runs/signoff.csv``
stay as they are.

Sign-off runs
-------------

The figure before for release 1.3 comes from this run on commit 3ca62e2:

.. code-block:: text

   1.3, seed 61   FAIL  mutants      1 of 2 items passed, 834 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The figures after come from these runs on commit 392d9e4, each with its
own output folder, the release 1.3 and 1 GHz configurations on the patched
sources that ``make occ_src`` and ``make eco_src`` made from that commit:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks run
     - Result
     - Mutants, all / control
     - Coverage, lines / branches
   * - ``kimbolton_qm``, default draw
     - design, bench, coverage, mutants
     - all pass
     - 93.3% / 85%
     - 98.5% / 97.0%
   * - ``kimbolton_qm``, seed 11
     - design, bench, coverage, mutants
     - all pass
     - 90% / 85%
     - 98.5% / 97.0%
   * - ``kimbolton_qm``, seed 23
     - design, bench, coverage, mutants
     - all pass
     - 86.7% / 90%
     - 98.5% / 97.0%
   * - ``kimbolton_qm``, seed 61
     - design, bench, coverage, mutants
     - mutants fail the bar of all mutants, the rest pass
     - 83.3% / 90%
     - 98.5% / 97.0%
   * - ``kimbolton_qm_occ``, seed 61
     - design, bench, coverage, mutants
     - all pass
     - 90% / 90%
     - 98.5% / 96.7%
   * - ``kimbolton_qm_occ``
     - design, bench
     - all pass
     - not run
     - not run
   * - ``kimbolton_qm_1ghz``
     - design, bench
     - all pass
     - not run
     - not run
   * - ``kimbolton_qm``
     - gatesim
     - passes, 24 of 24 items
     - not run
     - not run

.. code-block:: text

   kimbolton_qm, default  PASS  bench        18 of 18 items passed, 232 s
                          PASS  mutants      2 of 2 items passed, 958 s   (28 of 30, 17 of 20)
   kimbolton_qm, seed 11  PASS  mutants      2 of 2 items passed, 651 s   (27 of 30, 17 of 20)
   kimbolton_qm, seed 23  PASS  mutants      2 of 2 items passed, 564 s   (26 of 30, 18 of 20)
   kimbolton_qm, seed 61  FAIL  mutants      1 of 2 items passed, 682 s   (25 of 30, 18 of 20)
                            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   1.3, seed 61           PASS  mutants      2 of 2 items passed, 671 s   (27 of 30, 18 of 20)
   kimbolton_qm_occ       PASS  bench        18 of 18 items passed, 65 s
   kimbolton_qm_1ghz      PASS  bench        18 of 18 items passed, 66 s
   kimbolton_qm           PASS  gatesim      24 of 24 items passed, 864 s

Not run: sign-off's mutants check after the change on seeds 7, 41 and 53 of
the main configuration, on seeds 41 and 53 of release 1.3 and on the 1 GHz
grade's default draw, whose figures after rest on the runs against their
survivors described above, the design and bench checks on the release 1.1,
1.3 at 1 GHz, 1.4 and 1.5 configurations, gate simulation on every
configuration but the main one, and ``make pick_order_miss``, whose run
this round does not change.

Both rounds on one bench
------------------------

This round and r41 changed the bench side by side. Merged, at commit
8c7ea21, the bench ran sign-off's ``--only design,bench,coverage,mutants``
with ``-j 3`` on the draws whose figures either round moved, each run with
its own output folder. The figures are those of the two rounds, except that
seed 23 now takes r41's catch of its 27 and this round's of its 98.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Coverage, lines / branches
   * - main, default
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 98.6% / 97.4%
   * - main, seed 23
     - 27 / 30 (90%)
     - 18 / 20 (90%)
     - 98.6% / 97.4%
   * - main, seed 53
     - 28 / 30 (93%)
     - 14 / 20 (70%)
     - 98.6% / 97.4%
   * - main, seed 61
     - 25 / 30 (83%)
     - 18 / 20 (90%)
     - 98.6% / 97.4%
   * - 1.3, seed 61
     - 27 / 30 (90%)
     - 18 / 20 (90%)
     - 98.6% / 97.1%

.. code-block:: text

   main, default  PASS  bench        18 of 18 items passed, 136 s
                  PASS  mutants      2 of 2 items passed, 642 s
   main, seed 23  PASS  mutants      2 of 2 items passed, 507 s
   main, seed 53  PASS  mutants      2 of 2 items passed, 692 s
   main, seed 61  FAIL  mutants      1 of 2 items passed, 616 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   1.3, seed 61   PASS  mutants      2 of 2 items passed, 745 s

Seed 61 of the main configuration stays under the bar of all mutants with
the survivors 5, 8, 25, 26 and 30. Its 5 is the change that the proof of
this round settles for release 1.3, and 26 and 30 are release 1.3's, kept
for the reasons above.

Seed 61 of the main configuration
---------------------------------

The merged bench left the main configuration's seed 61 draw at 25 of 30,
under the bar of all mutants, with the survivors 5, 8, 25, 26 and 30 and
the control survivors 104 and 105 (run ``main_s61_before`` on commit
8c7ea21). One new step catches 8, which lifts the draw to 26 of 30, over
the bar of 85%. The other survivors stay, for the reasons below. The
figures after come from sign-off runs on commit 309e149.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - main, seed 61
     - 25 / 30 (83%)
     - 26 / 30 (87%)
     - 18 / 20 (90%)
     - 18 / 20 (90%)
   * - main, default
     - 28 / 30 (93%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)

New check
~~~~~~~~~

``single_old_completion`` (``reset_mem_alone``) starts from a core reset
and lets one packet of VOQ 300 issue a single command, whose completion
the HBM side holds back for 1,000 ``clk_mem`` cycles. A memory reset comes
while that completion is owed, so it returns with an earlier epoch and is
dropped and counted. ``OLD_COMPLETIONS`` must then read exactly 1, the
count since the last core reset that the interface gives. The bench's
other reads of the counter accept the count from power-up, from the last
core reset or from the last engine reset, and no run met an odd count that
the other two did not match. Survivor 8 holds bit 0 of the count at 0 in
the held copy of the memory status crossing, so the register reads 0:

.. code-block:: text

   BENCH ERROR at 46998.300 ns: OLD_COMPLETIONS 0 after one slot return of an earlier epoch since the core reset, expected 1

The step failed with this line first on a bench built from the draw's
``mutated.v`` with ``+signoff_mutant=8``, and passed on the same bench
without a mutant. The run calls it from its own process after its own
steps (``reset_mem_added_steps``), so ``make eco_src occ_src v15_src``
still applies the release patches exactly, and it passes on the sources
of releases 1.1, 1.3 and 1.5 and of the 1 GHz grade.

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why it stays
   * - 5
     - the taken order of the arrival head against the fifth dequeue
       entry cleared whenever it is carried over
     - proved by ``make mutant_proofs`` as release 1.3's 5 (above);
       sign-off counts only the survivors that its own proofs settle
   * - 25
     - ``op != MNT_VALIDATE`` held at 0, so that a sweep or rollback
       result carries the kind (stale, refile or moved) of a validation
       instead of done
     - the kind is read only with a validation result: the pick logic
       drops or moves a pick only under ``res_check``, a valid result of a
       validation, and its set flag reaches the update queue only with the
       push that those two make. No output can show it. Sign-off proved it
       equivalent on release 1.3's draw, but on this one its proof gave no
       answer within its limit in both runs (``proofs/proof25.log`` is
       empty), and no proof of our own was written
   * - 26
     - the lane arbiter of the picks without its reset
     - as release 1.3's 26: the interface leaves free which lane's pick
       goes first after a reset
   * - 30
     - the second stage of the core reset's synchronizer clocked on the
       falling edge
     - as release 1.3's 30: the core leaves reset one ``clk_core`` edge
       earlier, a latency that the interface does not fix
   * - 104 and 105
     - lane 0's clock gate always open, and the write port of wheel macro
       1 always giving waiting clears the turn
     - as release 1.3's 106 and 107

Bench
~~~~~

The step adds 5 us to ``reset_mem_alone``, from 44 to 49 us on the main
configuration (1,009 to 1,014 us over the 12 runs) and from 96 to 101 us
on release 1.3's sources, and 101 us on those of 1.1 and 1.5 and 99 us on
the 1 GHz grade's. That is about 0.1 s of wall time. In sign-off's bench
check the 12 runs took 22.5 s together on seed 61's run after the change
and 22.2 s on the default draw's, against 25.1 s in ``main_s61_before``,
a difference that comes from the machine's load. Coverage stays at 98.6%
of lines (1,287 of 1,305) and 97.4% of branches (590 of 606). No workload
or line-rate figure moved.

Sign-off runs
~~~~~~~~~~~~~

All on commit 309e149 with ``-j 3``, each with its own output folder under
``build/surv/``, the release configurations on the patched sources that
``make eco_src occ_src v15_src`` made from that commit:

.. code-block:: text

   main_s61_after      kimbolton_qm --seed 61  PASS design 14/14, bench 18/18, coverage 3/3
                       PASS  mutants      2 of 2 items passed, 568 s
                         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   main_default_after  kimbolton_qm            PASS design 14/14, bench 18/18, coverage 3/3
                       PASS  mutants      2 of 2 items passed, 543 s
                         all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   eco_after           kimbolton_qm_eco        PASS design 14 of 14, bench 18 of 18
   occ_after           kimbolton_qm_occ        PASS design 14 of 14, bench 18 of 18
   v15_after           kimbolton_qm_1v5        PASS design 14 of 14, bench 18 of 18
   g1ghz_after         kimbolton_qm_1ghz       PASS design 14 of 14, bench 18 of 18

Not run: sign-off's gate simulation, the mutants check on every other draw
(release 1.3's seed 61 among them, whose bench already caught its 8), the
design and bench checks of the 1.3 at 1 GHz and 1.4 configurations,
``make mutant_proofs``, which this change does not touch, and ``make
pick_order_miss``.

Release 1.3's seeds 41 and 53
-----------------------------

Release 1.3's draws of seeds 41 and 53 hold many of the main
configuration's changes of the same seeds, which r41's steps catch. On
commit 2bf8e0d, with its patched sources from ``make occ_src``, sign-off's
``--only design,bench,coverage,mutants -j 3`` ran on both:

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before (r36)
     - All, after
     - Control, before (r36)
     - Control, after
   * - 1.3, seed 41
     - 26 / 30 (87%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - 1.3, seed 53
     - 25 / 30 (83%)
     - 28 / 30 (93%)
     - 14 / 20 (70%)
     - 14 / 20 (70%)

.. code-block:: text

   1.3, seed 53   PASS  bench        18 of 18 items passed, 151 s
                  PASS  mutants      2 of 2 items passed, 756 s
   1.3, seed 41   PASS  bench        18 of 18 items passed, 136 s
                  PASS  mutants      2 of 2 items passed, 661 s

Seed 53 keeps the survivors 4 and 21 of all mutants, the same changes as
the main configuration's 4 (proved by ``make mutant_proofs``) and 21 (the
low bits of a stored head timestamp), and seed 41 keeps 2 and 14, as on
the main configuration. Coverage on release 1.3's sources reads 98.6% of
lines and 97.1% of branches.
