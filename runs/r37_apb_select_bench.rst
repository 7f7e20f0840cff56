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
count again from its restart. After a capture the tester places the first
shift edge 25 ns or more after the ``scan_clk`` edge behind which ``scan_en``
fell, within 0.5 ns of 25 ns in half the captures, by stretching the low
phase of ``scan_clk`` ahead of it (fourth rule, review row R63). In test mode
every shift edge must give the APB domain a pulse.

.. list-table::
   :header-rows: 1

   * - Case
     - How each seed takes it
   * - power-up with ``presetn`` asserted, ``scan_clk`` still
     - ``presetn`` low for 100 to 110 ns. After every ``pclk`` edge the
       domain clock must equal ``pclk``, with ``A2`` high and ``B2`` low.
       The same holds in every later reset outside test mode.
   * - power-up in test mode (R56), ``pclk`` running for 5 periods before
       the first shift
     - a draw of its own (``+power_up_test_mode``): ``test_mode`` and
       ``scan_en`` high and ``presetn`` asserted from power-up, the first
       shift edge 50 to 60 ns after the first ``pclk`` edge, within 0.5 ns
       of 50 ns in half the seeds. The checks start 1 ns before that edge,
       since the selects are unknown until their clocks have run. Every one
       of the 64 shifts that measure the control registers must reach the
       APB domain, and captures, an exit and the 24 sessions follow.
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
seed of the draws below with the 25 ns wait needed an added session.

Release 1.5's RTL
-----------------

``make v15_draws`` on the patched sources in ``build/v15_src``, 3 runs at a
time, took 31 s in all:

.. code-block:: text

   50 seeds, 0 failed, 0.1 s a seed    (controllers and APB select)
   50 seeds, 0 failed, 0.1 s a seed    (the same from a power-up in test mode)
   10 seeds, 0 failed, 0.4 s a seed    (whole block RTL)
   10 seeds, 0 failed, 0.5 s a seed    (whole block RTL from a power-up in test mode)
   short_shift_wait 1.111 seed 48: fails, occ_mem: low phase of 4.8645 ns before 5632.5050 ns, under 5.0000 ns

The 50 seeds made 1,613 first shift edges after a capture, the earliest
25.000 ns after the ``scan_clk`` edge behind which ``scan_en`` fell, and 822
of them within 0.5 ns of 25 ns. Seed 48 now passes with its earliest at
25.019 ns. Every ``apb_clk`` phase lasted 5.000 ns or more. From a power-up
in test mode the first shift edge came 50.006 to 59.747 ns after the first
``pclk`` edge, and all 3,200 power-up shifts of the 50 seeds and 640 of the
10 whole-block seeds reached the APB domain. The four-state simulation
passes and fails as it must without the core reset.

The first run of this record, on the bench of 8ee7e45, passed 49 of the 50
seeds and failed seed 48 as below. Every seed now draws differently from
its first capture on, because the wait after each capture is drawn.

Seed 48 and the fourth rule
---------------------------

The failure of seed 48 was not in the APB select. Capture 29 stops
``scan_clk`` while ``scan_en`` is low, and ``scan_en`` falls 0.160 ns after the
rising edge at 5612.094 ns. ``occ_mem``'s second capture pulse ends at
5627.641 ns, 15.5 ns after that edge and inside the 16.3 ns that the
specification gives. The next shift edge came at 5632.505 ns, 20.41 ns after
that edge, as the 20 ns of ``scan_en`` low then allowed, so the low phase at
``clk_out`` was 4.86 ns. Review row R63 added the wait to the fourth rule:
the first shift edge after a capture comes at least 25 ns after the
``scan_clk`` edge behind which ``scan_en`` fell (*Release 1.3, Counts of each
change*). No RTL changed.

``+short_shift_wait`` keeps the earlier tester and draws no wait, so a seed
runs as it did in the bench of 8ee7e45. Seeds 48 and 7 gave the same logs
as that bench, line for line, apart from the added lines. ``make
v15_draws`` holds it as a bad input on seed 48, and ``make occ_draws`` on
seed 271 of release 1.3's RTL.

.. list-table::
   :header-rows: 1

   * - RTL and draw
     - Earlier tester (``+short_shift_wait``)
     - Tester with the 25 ns wait
   * - 1.5, 400 seeds
     - 3 fail: 48 (4.8645 ns), 309 (4.7255 ns), 312 (4.7625 ns), all at
       ``occ_mem``
     - 400 pass
   * - 1.5 from a power-up in test mode, 400 seeds
     - not run
     - 400 pass
   * - 1.3 with ``+apb_held_low``, 400 seeds at 1.111 ns and at 1.0 ns
     - 2 fail at each period: 271 (4.7765 ns), 285 (4.9035 ns), at
       ``occ_mem``
     - 400 pass at each period

Bad inputs
----------

``make occ-apb-bad-inputs`` at 1.111 ns, in ``make v15_draws``. The static
mux ran on seeds 1 to 50, and each other bad input on seeds 1, 2 and 3. The
message is seed 1's, and the other seeds gave the same message at other
times.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seeds 1, 2, 3
     - First message that shows the fault
   * - release 1.4's RTL (static mux)
     - fails on all 50
     - ``apb_clk: B2 rose at 155.4230 ns while B1 was not low (no pclk edge,
       entry ... with pclk low and scan_clk high, R46)``
   * - ``mode_sync`` bypassed on the ``pclk`` side
     - fails, fails, fails
     - ``entry ...: A2 fell at F1 and B2 rose at F2, expected A2 fell at F2
       and B2 rose at F3``
   * - ``mode_sync`` bypassed on the ``scan_clk`` side
     - fails, fails, fails
     - ``exit ...: A2 rose at F2 and B2 fell at F0, expected A2 rose at F3
       and B2 fell at F2`` (F1 on seeds 2 and 3)
   * - enable flops on the rising edge, ``pclk`` side
     - fails, fails, fails
     - ``A2 fell at 177.9317 ns while A1 was not low (R3, ...)``
   * - enable flops on the rising edge, ``scan_clk`` side
     - fails, fails, fails
     - ``entry ...: A2 fell at F2 and B2 rose at R3``
   * - ``pclk`` path opened without waiting for the other to close
     - fails, fails, fails
     - ``exit ...: A2 rose at F2 and B2 fell at F2``
   * - ``scan_clk`` path opened without waiting
     - fails, fails, fails
     - ``entry ...: A2 fell at F2 and B2 rose at F2``
   * - no reset hold on ``A2``
     - fails, fails, fails
     - ``apb_clk: x with pclk 1, A2 x and B2 0 at 6.5538 ns while presetn is
       asserted (power-up)``
   * - no reset gating on ``B2``
     - fails, fails, fails
     - ``apb_clk: 1 with pclk 1, A2 1 and B2 x at 6.5538 ns while presetn is
       asserted (power-up)``
   * - bench expecting the APB counts one edge later (``+count_offset=1``)
     - fails, fails, fails
     - ``entry ...: last pclk pulse at R2, expected R3``
   * - power-up in test mode with ``pclk`` held low until the first shifts
       are done (``+pclk_held_at_power_up``)
     - fails, fails, fails
     - ``apb_clk: no pulse for the shift edge at 65.0000 ns, apb_clk x with
       A2 x and B2 x (power-up in test mode)``
   * - earlier tester, seed 48 only (``+short_shift_wait``)
     - fails
     - ``occ_mem: low phase of 4.8645 ns before 5632.5050 ns, under 5.0000
       ns``

Release 1.4's RTL fails on R46's entry in every seed, because that entry is
the first of each seed. There ``B2`` rises with ``scan_clk`` high, and the
domain sees a pulse that starts at no clock edge. With ``pclk`` held low
from power-up the select's four flops never leave x in the four-state
simulation, so each shift edge gives an unknown APB clock.

Release 1.5's final netlist
---------------------------

The netlist mode of the bench probes the pins of ``u_pclk_mux/u_cell``, which
the metal-only fix keeps, and ``make occ-netlist-draw`` now stops with a
message where a netlist has no such AO22. In release 1.5's final netlist its
select pins come from the spare cells of the fix:

.. code-block:: text

   AO22x2_ASAP7_75t_SL \u_pclk_mux/u_cell  (.A1(net3692), .A2(apb_pll_select), .B1(scan_clk_buffered3767), .B2(apb_test_select), ...
   DFFHQNx1_ASAP7_75t_R spare_g17_dffhqnx1_1 (.CLK(net3692), .D(test_mode), .QN(apb_mode_first_n));
   DFFHQNx1_ASAP7_75t_R spare_g17_dffhqnx1_2 (.CLK(net3692), .D(apb_mode_first), .QN(apb_mode_sync_n));
   DFFHQNx1_ASAP7_75t_R spare_g05_dffhqnx1_1 (.CLK(apb_pclk_n), .D(apb_pll_off_next), .QN(apb_pll_on));
   DFFHQNx1_ASAP7_75t_R spare_g05_dffhqnx1_2 (.CLK(apb_pclk_n), .D(apb_test_off_next), .QN(apb_test_on));

``make occ-netlist-draw`` on that netlist under release 1.5's rule (no
``+apb_held_low``), 3 runs at a time:

.. code-block:: text

   50 seeds, 0 failed, 15.2 s a seed    (1.111 ns, 258 s)
    3 seeds, 0 failed, 17.6 s a seed    (from a power-up in test mode, 21 s)

The 50 seeds took 1,200 entries and 1,200 exits, each at the counts of the
specification, 105 of the entries in R46's state, with ``presetn`` asserted
inside 229 entries, ``pclk`` held inside 310 changes and 441 APB accesses
after a reset, all complete. The shortest ``apb_clk`` phase was 5.000 ns,
and the earliest first shift edge after a capture 25.000 ns after its
``scan_clk`` edge. From the power-up in test mode all 192 power-up shifts of
the 3 seeds reached the APB domain, and with ``pclk`` held low until those
shifts were done seed 1 failed on the netlist too (``apb_clk: no pulse for
the shift edge at 55.0000 ns, apb_clk x with A2 x and B2 x``). ``make
release15_checks`` now runs both draws on the release's own final netlist,
under its own rule in place of release 1.4's.

Earlier releases under their own rules
--------------------------------------

All with the tester that waits 25 ns after a capture.

.. list-table::
   :header-rows: 1

   * - Release and view
     - Rule
     - Result
   * - 1.3 RTL (``make occ_draws``)
     - ``+apb_held_low``
     - 50 seeds pass at 1.111 ns and at 1.0 ns, the 38 bad inputs of r25 fail
       as before, the earlier tester fails on seed 271, the four-state
       simulation passes (15 s in all)
   * - 1.4 final netlist
     - ``+apb_held_low``
     - seeds 1 to 3 pass, 9.2 s a seed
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

The bench runs without delays, so the select's flop and gate delays and the
metastability of its synchronizer are left to the select check of the
layout. It runs at 900 MHz only, since the 1 GHz line keeps the static mux.
The four-state simulation cannot draw the select's power-up states, so the
bad input with ``pclk`` held low fails on unknown values rather than on the
half of the states that R56 finds missing edges. A power-up in test mode
with ``scan_en`` low was not run, because the capture sequencers have no
reset and stay unknown until ``scan_en`` rises. The scan shift simulation
was not run. The block testbench was compiled against release 1.5's sources
outside sign-off, where ``reset_apb_alone``, ``workload`` and
``reset_core_alone`` passed, and was not run again.
