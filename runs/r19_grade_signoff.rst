r19: whole sign-off of the 1 GHz speed grade
============================================

``signoff run signoff/kimbolton_qm_1ghz.toml`` on the r18 layout. A first
whole run passed every check but ``record``, because ``runs/signoff.csv``
had no row for the grade yet; that run overlapped a rebuild of the same
layout by the flow, which wrote the same files again, so we do not count
it. A second whole run, with ``--record``, wrote the rows and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       36 of 36 items passed
   PASS  equiv        6 of 6 items passed
         note: not a full proof: 52 of 31467 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kimbolton_qm_1ghz: 30 passed; not applicable: antenna, levels, faults, record

``[frozen]`` holds ports, pins, pin order and outline to release 1.1's
final DEF, with 0 changes in each. The equivalence check of sign-off leaves
52 bits of the admission multiply's partial products to random simulation;
the project's own check (``make GRADE=1ghz equivalence_final``) proved the
final netlist equal to release 1.1's RTL in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - Grade (r19)
   * - setup at SS, func / shift / capture
     - +44.3 / +95.6 / +44.3 ps
     - +36.8 / +58.5 / +36.8 ps
   * - hold at SS / FF, every mode
     - +46.2 / +18.8 ps
     - +43.0 / +18.0 ps
   * - power at TT, workload
     - 48.1 mW
     - 48.4 mW (workload run at ``+period_ns=1.0``)
   * - static drop VSS / VDD
     - 1.76% / 1.40%
     - 1.77% / 1.33%
   * - placed cells, utilization
     - 58,037, 55.4%
     - 58,737, 55.7%
   * - wire length
     - 449,120 um
     - 416,369 um

The worst setup path at SS is inside the enqueue pipeline's S5, from
``s5_word[24]`` to ``s5_word[0]``. The worst in shift is ``scan_en`` into
controller A's latch, a 4 ns input budget against the latch's half period.
The worst hold at FF runs from ``fill[21]`` to the status snapshot's held
word.

The plan expected about 52 mW and 1.9% of drop. Sign-off takes the macros'
power as the specification states it, which does not follow the clock, and
the cells' share rose by 0.3 mW only, so both figures stay near 1.1's.

Not covered: the power and drop are estimates, because the RAM views are
typical only and their power is the specification's figure. The drc check
draws 68 of the 340 windows; the further draws are in r20.

Mutants at 1.0 ns
-----------------

The mutants check of this run drew 30 mutants on release 1.1's RTL, with
every bench run at ``+period_ns=1.0``. It caught 27 of all (90%, one more
proved equivalent) and 16 of 20 control mutants (80%), against the limits
of 85% and 70%. Besides 4, 11, 98, 102 and 103, which release 1.1's run r13
left too and which ``make mutant_proofs`` proves equivalent (r11), two
mutants survive that the same bench catches at 1.111 ns:

- 5: ``select_lane.sv`` line 72, ``rearm_valid`` stuck at 1 in one lane-1
  term (bucket 26, word 8). When slot 0's record names that word and
  bucket, lane 1 keeps rereading an empty word and stops. At 1.111 ns
  wheel_wrap's pick order step happened to send such a queue into slot 0;
  at 1.0 ns the completions, timed in memory cycles, release the slots in
  another order, and the queue takes slot 1.
- 95: ``select_lane.sv`` line 279, lane 0's word register enabled in every
  cycle. A word read that waits an odd number of cycles behind the sweep's
  merge read is dropped. At 1.111 ns stale_pick's single-queue step met one
  such read on a queue that never empties again; at 1.0 ns none of its
  reads met a merge.

Neither catch depended on a time in nanoseconds: each rested on one
interleaving of the core and memory clocks that the new ratio does not
repeat. The bench is locked for this release, so the tests that would catch
both at either period are written down for the next change of the bench.
Each was tried in a scratch copy of the bench, outside the repository: it
failed on its mutant and passed on the unmutated RTL at 1.111 and 1.0 ns,
in the simulator that sign-off uses and in the team's.

- For 5, a step at the end of wheel_wrap tries every pair of wheel word and
  bucket once: a queue alone in that bucket, which must take slot 0, then a
  younger queue of the same word in the current bucket, which must get a
  command within 3,000 cycles.
- For 95, a step in stale_pick after the single-queue step sends one packet
  to one queue in each bucket period, one cycle later each period across
  the cycles where the sweep's merge read starts, and each packet must be
  evicted within 1,500 cycles. It depends on the merge starting where it
  does at ``ts_shift = 0``, and would pass unseen if that moved.

Both steps lengthen their runs' simulated time by about a half, still
inside the bench's watchdog.
