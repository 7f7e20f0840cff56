r09: bench against the surviving mutants, three draws
=====================================================

Sign-off's mutants check, ``--only bench,coverage,mutants``, on the bench
of commit d0b01d8 (RTL unchanged since the freeze), on the default draw,
which CI runs, and on the draws of seeds 7 and 11, which the bench had
never been run against before this round.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - default
     - 27 / 30 (90%)
     - 28 / 30 (93%)
     - 17 / 20 (85%)
     - 17 / 20 (85%)
   * - seed 7
     - 20 / 30 (67%)
     - 24 / 30 (80%)
     - 16 / 20 (80%)
     - 18 / 20 (90%)
   * - seed 11
     - 21 / 30 (70%)
     - 23 / 30 (77%)
     - 13 / 20 (65%)
     - 15 / 20 (75%)

On the default draw:

- Survivor 6 (``rtl/ee_page_alloc.sv:76``, a lost page free) is caught.
  The page free list's model takes a preset from the bench at the engine's
  first read after its initialization, so that four pages are free after a
  core reset, and ``page_split_tail_word`` then evicts about ten pages. The
  mutant hands out page 16383, which is in use. The preset names no
  instance, so it works the same on the RTL and both netlists, and the
  bench passes on all three.
- Survivor 4 (``rtl/qs_arbiter.sv:81``, the fifth dequeue entry's
  eligibility bit) is proved to change no grant, unbounded (``make
  mutant_proofs``); the same proof on bit 3 fails at step 16. A cover
  reaches the fifth entry in 16 steps, and ``deq_flood_phantom`` now fills
  it against the sweep. A copy with four entries loses a dequeue in that
  run. Review row R23 keeps the queue's sizing as a question.
- Survivor 11 (``rtl/ee_token_buckets.sv:32``) is proved equivalent,
  unbounded: a bucket's depth has its low 8 bits zero, so the two compares
  differ only where both give the same level. The same proof on bit 8
  fails at step 3.
- Control survivors 98, 102 and 103 (the wheel bank's first-valid
  register, and two synchronizer resets) remain, without a test or proof.

The other draws still miss the 85% bar of all mutants. Their survivors, none
with a test or proof: timestamp low bits (s7-28), a total bit that the
byte cap keeps clear (s11-15), status snapshots a cycle fresher or later
(s7-108, s11-17), a reset release half a cycle later (s11-5), pclk in test
mode (s7-8), controller pulse timing that only the controller simulation
sees (s7-22), a late pick order or sweep that needs runs longer than the
bench's (s7-16, s11-11, s11-96), an arrival-first pair with exactly 16
bytes queued (s11-22), eight in the age wheel's internals that change only
the count of stale picks, which the interface leaves free (s7-6, s7-11,
s7-111, s11-6, s11-12, s11-94, s11-106, s11-109), and s11-104, which the
bench caught before by timing alone and no longer does. The first group is
argued to be invisible at the ports, not proved.

Found on the way: while a wheel's waiting clears are held off by a set in
every cycle, the RTL makes stale picks with no dequeue at all. The
interface allows it, since clears are lazy, but the bench's rule that no
stale pick happens without dequeues holds only while clears can be
written, so the new cancel test does not count stale picks.

The bench still has 12 runs, the most that sign-off's design check takes,
so the new checks are steps inside existing runs. Its check took 66 s
(56 s before), coverage is 98.5% of lines and 97.0% of branches.
