r11: bench against the surviving mutants, four draws
=====================================================

Sign-off's mutants check, ``--only bench,coverage,mutants``, on the bench
of commit 555dafe (RTL unchanged since the freeze), on the default draw, on
the draws of seeds 7 and 11 and on seed 23, which had never been drawn
before. The figures before are those of r09 for the first three draws and a
run on commit 3dc98b8 for seed 23.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - default
     - 28 / 30 (93%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - seed 7
     - 24 / 30 (80%)
     - 27 / 30 (90%)
     - 18 / 20 (90%)
     - 19 / 20 (95%)
   * - seed 11
     - 23 / 30 (77%)
     - 26 / 30 (87%)
     - 15 / 20 (75%)
     - 16 / 20 (80%)
   * - seed 23
     - 24 / 30 (80%)
     - 26 / 30 (87%)
     - 16 / 20 (80%)
     - 17 / 20 (85%)

On the default draw the figures stay where they were, and every survivor
now has a proof: 4 and 11 from r09, and 98, 102 and 103 from this round.

New checks
----------

Every new check is a step inside an existing run, so the bench still has
12 runs. Each was first run against the mutant it was written for, on a
bench built from the draw's mutated netlist, and then against every mutant
that the four changed runs had caught before.

- reset_apb_alone holds an APB setup phase open through the counted
  captures of the test-mode session, while pclk runs and scan_clk is held
  low. In test mode the APB domain takes scan_clk alone, so prdata must stay
  zero. The pclk mux with its select stuck open (seed 7, 8) clocks the
  read in. The capture's rearm pulse on scan_en is now 3 ns, two or three
  PLL edges, which rearms both controllers but leaves a controller that
  counts while scan_en is high without a pulse (seed 7, 22).
- wheel_wrap runs a third pick order check late in the wheel's turn, with
  the current bucket at 24 or later and selection started after the
  period's sweep has merged. A bucket from 15 to 23 taken as older (seed 7,
  16) and a sweep that ends while its merge still runs, so that the merge
  moves the wrong bucket (seed 23, 14), both fail it.
- stale_pick holds clears behind sets in all four wheel macros, with sets on
  indices next to the waiting clears and a stream of arrivals under reads
  in every macro, and still counts no stale pick without dequeues (seed 7,
  111; seed 11, 94; seed 23, 92). In the sets that cancel waiting clears, the picked
  queues have bit 2 of their index clear and all eight are refilled, the
  last picked first (seed 11, 12). A new step there takes merged
  arrival and dequeue pairs on queues whose bytes are all off-chip and
  checks the order of the first commands: a dequeue-first pair whose head
  stamp is five buckets ahead (seed 23, 8) and arrival-first pairs on a
  queue of exactly 16 off-chip bytes (seed 11, 22).
- reset_core_alone ends with the time base at ts_shift 6. After a core
  reset and 70,000 cycles, while now is still in bucket 0, a queue stamped
  in bucket 1 is from the last turn of the wheel and must be picked before
  one stamped in bucket 31. A prescaler that ignores bit 5 of its mask
  ticks twice as fast and picks the other first (seed 11, 11).

The first version of the stale_pick steps lost three catches of the default
draw (5, 10 and 97), which had rested on the timing of the old pass over
macros 1 and 3. That pass now runs first, unchanged, and the new pass and
stream follow it. The same change lost seed 11's survivor 109, which the
first version had caught by a stale pick without dequeues.

Proofs
------

``make mutant_proofs`` now also holds three proofs for the default draw's
control survivors, each paired with a neighbouring change that the same
proof must fail on. It took 3 min 23 s.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof, unbounded
     - Neighbour, must fail
   * - 98, the wheel bank's copy of the first set hit loaded in every cycle
     - rd_data equal wherever rd_valid is high, every other port equal, with
       the macro's read data free and shared by both copies (k-induction,
       4 s)
     - that copy dropped: fails at step 4 on rd_data
   * - 103, lane 0's search flag without its reset
     - requests and picks equal, with the reset held for two clock edges as
       its synchronizer holds it and the lane's clock gate modelled
       (k-induction, 47 s)
     - the read-in-flight flag without its reset: fails at step 5 on the
       picks
   * - 102, the core configuration crossing's request synchronizer without
       its reset
     - data, busy and update equal on two free clocks, with presetn held
       until the source clock has had an edge and the destination three
       more, and two destination edges between source edges, as clk_core
       has against pclk (k-induction, 4 s)
     - that synchronizer reset to ones: fails at step 15 on the data

The proof of 102 covers functional mode only. In test mode the reset
synchronizers are bypassed and the clocks may stop, and there the mutant may
change when the first update after presetn arrives.

What stays open
---------------

The survivors below have neither a test nor a proof.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why it stays
   * - seed 7, 6; seed 11, 6
     - lane summary bits set or kept for words that hold nothing
     - only extra reads of empty words, so only the timing of picks,
       which the interface leaves free
   * - seed 7, 11
     - in wheel macro 2 a set no longer cancels a clear pushed in the same
       cycle
     - a real fault, but a step that sent a second arrival at each of 40
       offsets after the first one's pick never met the push in one cycle,
       and it was not kept
   * - seed 7, 28
     - low timestamp bits of a clamped head
     - only head_ts[15:11] is read anywhere; a proof needs the queue-state
       banks and was not done
   * - seed 7, 108; seed 11, 17
     - status snapshots taken a pclk cycle later or fresher
     - the interface allows snapshots up to 64 pclk cycles old
   * - seed 11, 5
     - the epoch's power-on reset released half a clk_mem cycle earlier
     - by our reading it still ends before the engine's own reset, so the
       epoch is the same; a proof needs the engine's epoch logic and models
       of the kit's reset flops, and was not done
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
     - only stale picks, whose count the interface leaves free while
       clears wait behind sets; 109 was caught for a while, see above
   * - seed 23, 1 and 90
     - in one wheel macro the update queue or the merge always wins
     - only timing of merges and clears; no sweep became late
   * - seed 23, 13, 15 and 102
     - dequeue entry preference, and the round robin between lanes
     - orders that the interface leaves free
   * - seed 23, 27
     - bucket 25 not taken as older while now is in bucket 24
     - matters only for queues in the bucket being swept, which the pick
       order checks keep off

Bench
-----

The 12 runs of the bench now take 19.3 s together in sign-off's bench
check (r09: 13.6 s, the limit 40 s), with the machine shared with other
runs. The longest are stale_pick at 149 us and wheel_wrap at 133 us of
simulated time. Coverage stays at 98.5% of lines and 97.0% of branches.
The bench passed on the RTL in ``--only lock,design,bench,coverage`` (lock
not applicable in this checkout), and ``--only gatesim`` passed every run on
the r07 layout's synthesized and final netlists from three random starts
and from all ones (24 of 24 items, 1,281 s on two cores).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 390 s
           note: survivor 98 (control): rtl/es_wheel_bank.sv:300: ...first_valid_q stuck at 1 ...
   PASS  gatesim      24 of 24 items passed, 1281 s
   wheel_bank survivor, must pass
   SBY [build/formal/wheel_bank_survivor] DONE (PASS, rc=0)
   wheel_bank neighbour, must fail
   SBY [build/formal/wheel_bank_neighbour] summary:   failed assertion wheel_bank_same_ports.a_rd_word ... step 4
