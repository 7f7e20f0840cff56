r25: The controller bench of release 1.3
========================================

The controller bench was written again from the plan (*Kimbolton-QM
specification, Release 1.3*) before the RTL was looked at. Each seed runs
24 test sessions: an entry under one of the three tester states that the
second rule allows (``scan_clk`` held low with ``scan_en`` high or low, or
``scan_clk`` running with ``scan_en`` low), a shift of one to four cycles,
one to three captures of one or two pulses, and an exit. ``test_mode``
changes at random phases of both running PLL clocks. In about one change in
six one PLL clock is held low or high for 1 to 20 ns inside the change, and
the waits count from its restart. The bench checks the counts of each
change at the output cell's pins and at ``clk_out`` (entry: the last PLL
pulse at R2, ``A2`` falling at F2, ``B2`` rising at F3; exit: ``B2`` falling at
F2, ``A2`` rising at F3, the first PLL pulse at R4), that each select changes
only while its clock input is low and that ``A2`` and ``B2`` are never both
high, the exact pulses per capture with the first at R7 and the second at
R8, every phase against half the period of the clock whose edge ends it,
and, at power-up with the resets held, that ``clk_out`` follows the PLL from
its first edge.

First draw, and what it found
-----------------------------

On the first RTL, 9 of 50 seeds failed at each period, all on one case: an
entry with ``scan_clk`` running where ``scan_en`` had fallen less than one
``scan_clk`` period before ``test_mode`` rose (seed 31 at 1.111 ns: ``scan_en``
low for 1.242 ns, pulses at R9 and R10 of the change; seed 38: a pulse from
``B2`` opening onto a high ``scan_clk``). The protocol then allowed it. The
review reached the same case on paper (row R41), and the second rule now
keeps ``scan_en`` or ``scan_clk`` low from 10 ns before a change. The bench's
default follows the rule, and ``+entry_scan_en_low_ns`` can shorten it.

Sign-off's gate-level simulation of the first layout then failed in every
test (row R49), because the enables power up in any state and the domain
saw no clock edge in its first cycles under reset. The RTL gained the reset
hold ahead of ``A2``, and the bench its power-up check.

Results on the RTL
------------------

``make occ_draws`` on the patched sources, 50 seeds at each period:

.. code-block:: text

   50 seeds, 0 failed, 0.1 s a seed        (1.111 ns)
   50 seeds, 0 failed, 0.1 s a seed        (1.0 ns)
   occ_core: power-up with the resets held: clk_out followed 39 PLL edges from the first
   occ_core: entry: A2 fell at F2: 24 times      occ_core: exit: first PLL pulse at R4: 24 times
   occ_core: capture pulse 1 at R7: 47 times     occ_core: capture pulse 2 at R8: 29 times

Each bad input fails for its own reason, at both periods:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - release 1.1's controllers, seeds 1 to 8
     - ``A2 fell at no PLL edge and B2 rose at no PLL edge, expected A2 fell
       at F2 and B2 rose at F3`` (all 16 runs)
   * - ``mode_sync`` bypassed on the PLL side / the test side
     - ``A2 fell at F0`` / ``B2 fell at F0``
   * - ``B2`` taken from ``test_mode``
     - ``A2 and B2 both high``
   * - enable flops on the rising edge, PLL side / test side
     - ``A2 fell ... while A1 was not low`` / ``B2 rose at R3``
   * - PLL path opened without waiting for the test path, and the reverse
     - ``exit: A2 rose at F2`` / ``entry: B2 rose at F2``
   * - reset hold on ``A2`` removed
     - ``clk_out is x, the PLL clock 1 ... of power-up``
   * - second pulse dropped / added
     - ``gave 1 pulses, expected 2`` / ``gave 2 pulses, expected 1``
   * - bench counting one pulse more
     - ``gave 1 pulses, expected 2``

Release 1.1's controllers pass the bench under ``+static_mode``, which
changes ``test_mode`` only with both PLL clocks held low, the rule of
releases 1.0 to 1.2. Their own sign-offs run it so. In netlist mode, the
final netlists of release 1.1 (8 seeds) and 1.2 (4 seeds) failed the full
bench and passed ``+static_mode``.

Not checked: the bench runs without delays, so metastability in the
synchronizer and the selects' delays are outside it (the layout check
holds the latter). Mutants run on seed 1 only. The APB clock mux is not in
the bench.
