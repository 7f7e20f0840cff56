r37: The controller bench takes the APB domain's clock
======================================================

Release 1.5 replaces the static APB clock mux with a select of the
controllers' kind (*Kimbolton-QM specification, Release 1.5*). The
controller bench now drives ``pclk`` (10 ns, at a random phase to the PLLs,
to ``scan_clk`` and to each change) and ``presetn``, and checks the clock at
the output of ``u_pclk_mux/u_cell``. The checks were written from the
release's counts, protocol and cases before the patched RTL was run.

What the bench checks
---------------------

The APB part of the bench follows the same change of ``test_mode`` as the
controllers. Counting ``pclk`` rising edges from R1, it expects ``A2`` to fall
at F2 and ``B2`` to rise at F3 at an entry, the last ``pclk`` pulse at R2 and
``scan_clk`` pulses from F3. At an exit it expects ``B2`` to fall at F2,
``A2`` to rise at F3, ``scan_clk`` pulses until F2 and the first ``pclk``
pulse at R4. After every ``pclk`` and ``scan_clk`` edge it compares the
domain clock with the level that these counts give, so a lost or extra
pulse fails at once. Each select must change only while its clock pin is
low, never both high, and every high and low phase must last half the
period of the clock whose edge ends it (5 ns for both clocks), a pulse that
starts at no clock edge included.

The tester keeps to the rules that release 1.5 adds: ``pclk`` runs for 50 ns
after each change, ``scan_clk`` is low from 10 ns to 50 ns after it,
``presetn`` is released from 10 ns before an exit to 50 ns after it, and the
first shift edge comes 50 ns or more after an entry. In one change in eight
``pclk`` is held low or high for up to 30 ns inside the change, and the 50 ns
count again from its restart.

.. list-table::
   :header-rows: 1

   * - Case
     - How each seed takes it
   * - power-up with ``presetn`` asserted, ``scan_clk`` still
     - ``presetn`` low for 100 to 110 ns. After every ``pclk`` edge the
       domain clock must equal ``pclk``, with ``A2`` high and ``B2`` low.
       The same holds in every later reset outside test mode.
   * - R46's entry (``pclk`` low, ``scan_clk`` high)
     - the first entry of every seed, and about one entry in eight with
       ``scan_clk`` running after it
   * - entry and exit at every ``pclk`` phase
     - 24 sessions, with ``pclk``'s low phase stretched by up to 10 ns before
       each. The entries and the exits must each leave no gap over half a
       ``pclk`` period.
   * - ``scan_clk`` held low across a change and started later
     - the held tester states, the first three sessions taking each state once
       at entry and at exit
   * - ``scan_clk`` stopped low soon after an exit
     - every exit with ``scan_clk`` running. The first, and half of the others,
       are placed so that one more pulse rises before F2 and must pass.
   * - ``presetn`` asserted during an entry
     - the second session and one entry in six. The selects must keep their
       counts, and in the whole block the APB domain's reset must follow
       ``presetn`` at once.
   * - APB access in the first cycle after the exit's reset
     - after the first exit and one exit in three: all resets for 100 to
       110 ns with ``scan_en`` low, then a read of ``FILL_THRESHOLD``
       (0xFFFFFFFF) set up in the first ``pclk`` cycle, a write and a read
       back. This needs the whole block, so it runs with
       ``+define+OCC_BLOCK`` on the RTL and in netlist mode.

``+apb_held_low`` gives the rule of releases 1.3 and 1.4: ``pclk`` and
``scan_clk`` are held low from half a period before each change, a running
``scan_clk`` skips one pulse, and the select's counts are bounds.
``+static_mode`` implies it. The make targets pass the define
``OCC_STATIC_APB_MUX`` for RTL that has no ``apb_clk_select``, so that the bench
instantiates the static mux of earlier releases there.

A seed whose captures leave more than a quarter of a PLL period unswept now
gets up to eight more sessions before that check fails. One seed of 200 on
release 1.3's RTL had missed it by 0.5 ps after the stimulus changed. No
seed of the draws below needed an added session.

Release 1.5's RTL
-----------------

``make v15_draws`` on the patched sources in ``build/v15_src``, 3 runs at a
time:

.. code-block:: text

   48 FAIL 0.3 s occ_mem: low phase of 4.8645 ns before 5632.5050 ns, under 5.0000 ns
   50 seeds, 1 failed, 0.2 s a seed                      (controllers and APB select, 5.3 s)
   10 seeds, 0 failed, 1.0 s a seed                      (whole block RTL, 3.9 s)
   apb_clk: shortest high phase 5.0000 ns, shortest low phase 5.0000 ns       (all 50 seeds)

Every seed passed every APB check. Over the 50 seeds the bench took 1,200
entries and 1,200 exits, each with ``A2`` and ``B2`` at the counts of the
table and the ``pclk`` pulses at R2 and R4, 95 of them in R46's state. A
``scan_clk`` pulse was kept out before F3 at 209 entries and passed before
F2 at 254 exits, ``pclk`` was held inside 293 changes, ``presetn`` was
asserted inside 226 entries, and 451 exits were followed by a reset. The
widest unswept ``pclk`` phase was 2.45 ns for the entries and 3.12 ns for the
exits. The whole-block draw made 86 APB accesses after a reset, all
complete. The four-state simulation passes on ``build/v15_src`` and fails as
it must without the core reset. ``make v15_draws`` stops at the failed seed,
so its bad inputs and the four-state simulation were run on their own.

The failure of seed 48 is not in the APB select. Capture 29 stops
``scan_clk`` while ``scan_en`` is low, and ``scan_en`` falls 0.160 ns after the
rising edge at 5612.094 ns. ``occ_mem``'s second capture pulse ends at
5627.641 ns, 15.5 ns after that edge and inside the 16.3 ns that the
specification gives. The next shift edge comes at 5632.505 ns, 20.25 ns
after ``scan_en`` fell, as the 20 ns rule allows, so the low phase at
``clk_out`` is 4.86 ns. The specification's own worst case would leave 3.7 ns.
The bench of release 1.3, unchanged, shows the same on release 1.3's RTL
(seed 90 of 400 at 1.111 ns, 4.6875 ns). Either the protocol needs a longer
wait before the first shift edge after a capture, or the phase rule needs an
exception there. The seed stays in the draw as a listed miss.

Bad inputs
----------

``make occ-apb-bad-inputs``, at 1.111 ns, seed 1 unless stated:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First message that shows the fault
   * - release 1.4's RTL (static mux), seeds 1 to 50
     - ``apb_clk: B2 rose at 155.4230 ns while B1 was not low (no pclk edge,
       entry ... with pclk low and scan_clk high, R46)``, all 50 seeds
   * - ``mode_sync`` bypassed on the ``pclk`` side
     - ``entry ...: A2 fell at F1 and B2 rose at F2, expected A2 fell at F2
       and B2 rose at F3``
   * - ``mode_sync`` bypassed on the ``scan_clk`` side
     - ``exit ...: A2 rose at F2 and B2 fell at F0, expected A2 rose at F3
       and B2 fell at F2``
   * - enable flops on the rising edge, ``pclk`` side
     - ``A2 fell at 177.9317 ns while A1 was not low (R3, ...)``
   * - enable flops on the rising edge, ``scan_clk`` side
     - ``entry ...: A2 fell at F2 and B2 rose at R3``
   * - ``pclk`` path opened without waiting for the other to close
     - ``exit ...: A2 rose at F2 and B2 fell at F2``
   * - ``scan_clk`` path opened without waiting
     - ``entry ...: A2 fell at F2 and B2 rose at F2``
   * - no reset hold on ``A2``
     - ``apb_clk: x with pclk 1, A2 x and B2 0 at 6.5538 ns while presetn is
       asserted (power-up)``
   * - no reset gating on ``B2``
     - ``apb_clk: 1 with pclk 1, A2 1 and B2 x at 6.5538 ns while presetn is
       asserted (power-up)``
   * - bench expecting the APB counts one edge later (``+count_offset=1``)
     - ``entry ...: last pclk pulse at R2, expected R3``

Release 1.4's RTL fails on R46's entry in every seed, because that entry is
the first of each seed. 33 of the 50 seeds also draw a further one. At the
first, ``B2`` rises with ``scan_clk`` high and the domain sees a pulse that
starts at no clock edge and lasts 4.577 ns in the simulation, which has no
delays. The static mux also fails every other change, since its selects
move at the change itself and not at F2 and F3.

Earlier releases under their own rules
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Release and view
     - Rule
     - Result
   * - 1.3 RTL (``make occ_draws``)
     - ``+apb_held_low``
     - 50 seeds pass at 1.111 ns and at 1.0 ns, the 38 bad inputs of r25 fail
       as before, the four-state simulation passes (21.7 s in all)
   * - 1.4 final netlist
     - ``+apb_held_low``
     - seeds 1 to 3 pass, 17.7 s a seed, with 23 APB accesses after a reset
   * - 1.4 final netlist
     - release 1.5's
     - seeds 1 to 3 fail on R46's entry (``apb_clk: rose at 148.2490 ns at no
       edge of its clocks``)
   * - 1.3 final netlists, 900 MHz and 1 GHz
     - ``+apb_held_low``
     - seeds 1 and 2 pass on each
   * - 1.1 final netlist (900 MHz) and 1.2 final netlist (1 GHz)
     - ``+static_mode``
     - seeds 1 and 2 pass on each
   * - 1.0 RTL (``occ-sim``)
     - ``+static_mode``
     - passes, and fails with ``+count_offset=1``

Not checked
-----------

Release 1.5 has no final netlist yet, so the netlist mode of the bench has
only run on the netlists of earlier releases. The bench runs without delays,
so the select's flop and gate delays and the metastability of its
synchronizer are left to the select check of the layout. It runs at 900 MHz
only, since the 1 GHz line keeps the static mux. Mutants run on seed 1
only. The scan shift simulation was not run. The block testbench was
compiled against release 1.5's sources outside sign-off, where
``reset_apb_alone``, ``workload`` and ``reset_core_alone`` passed.
