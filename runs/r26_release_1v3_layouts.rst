r26: The release 1.3 layouts and their sign-off
===============================================

The ECO of ``eco/modes.patch`` ran on the routed database of release 1.1
(``build/occ``, 900 MHz) and on that of release 1.2 (``build/1ghz_occ``,
1 GHz), at commit ec98f75, each from synthesis of the patched RTL with its
own constraints to GDS. Final DEF digests: ``8c2380a6`` (900 MHz) and
``e04c0842`` (1 GHz). Release 1.1's and 1.2's DEFs stayed ``11899c04`` and
``ac37fd78`` through every ECO rerun.

Three trials
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Found by
     - Result
   * - 1
     - the patch as first planned
     - sign-off's gate simulation (900 MHz)
     - every test failed: no clock edge for up to four PLL cycles after
       power-up (review row R49)
   * - 2
     - an OR ahead of ``A2`` holds the PLL path open under reset
     - own select timing (1 GHz)
     - ``A2`` of controller A settled only 8.8 ps before the next rising
       edge: the new flops clocked from a leaf 240 ps after ``A1``
   * - 3
     - the new flops clocked from ``A1``'s net
     - the runs below
     - every check passes

The first trial of the 1 GHz ECO had also read the 1 GHz constraints of
release 1.2, without the select case analysis, because the grade's
settings set the constraint folder. Each 1.3 layout now has settings of
its own (``flow/grade_occ.tcl``, ``flow/grade_1ghz_occ.tcl``).

Sign-off
--------

``signoff run signoff/kimbolton_qm_occ.toml --record`` and the same for
``kimbolton_qm_1ghz_occ`` (commit ec98f75, figures committed in 0344dc6):

.. code-block:: text

   SIGNOFF PASS kimbolton_qm_occ: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kimbolton_qm_1ghz_occ: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       6 of 6 items passed      note: placement: frozen.except allows 24 changes
   goals: cells_added 46 / 52 (at most 60), cells_removed 24 (40), cells_moved 0 (0), nets_rerouted 103 (150)

An earlier whole run of the 900 MHz layout failed only on ``record``,
before its row existed.

.. list-table:: Release 1.3 against its base, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1 (r16)
     - 1.3 at 900 MHz
     - 1.2 (r19)
     - 1.3 at 1 GHz
   * - Setup SS, func / shift / capture (ps)
     - +44.3 / +95.6 / +44.3
     - +44.4 / +95.5 / +44.4
     - +36.8 / +58.5 / +36.8
     - +36.8 / +58.2 / +36.8
   * - Hold FF / SS (ps)
     - +18.8 / +46.2
     - +18.8 / +46.2
     - +18.0 / +43.0
     - +18.0 / +43.0
   * - Power (mW), drop VSS / VDD
     - 48.1, 1.76% / 1.40%
     - 48.1, 1.76% / 1.40%
     - 48.4, 1.77% / 1.33%
     - 48.4, 1.77% / 1.33%
   * - Placed cells
     - 58,037
     - 58,059
     - 58,737
     - 58,765

Own checks
----------

.. code-block:: text

   occ: skew core / mem 20.0 / 25.1 ps, insertion 300.3 / 279.6 ps (shift, SS); SLVT 5.2%
   1ghz_occ: skew 18.3 / 6.6 ps, insertion 320.7 / 291.2 ps; SLVT 5.3%
   Verdict: EQUIVALENT (both final netlists against the patched RTL)
   netlist_compare: 58027 cells kept with their masters and nets, 12 pins reconnected, 1 behind added buffers, 24 cells removed, 46 added
   netlist_compare: 58727 cells kept ..., 12 pins reconnected, 7 behind added buffers, 24 cells removed, 52 added
   controller bench on each final netlist, 50 seeds at 1.111 ns and 50 at 1.0 ns: 0 failed
   scan shift through all 16 chains of each final netlist: 9,915 elements, 0 mismatches

The insertion delay moved by at most 0.4 ps, against a headroom of 29 ps
(core at 1 GHz). The pins that sit behind added buffers are loads of reset
nets that the ECO's repair buffered for slew, and at 1 GHz also two paths
of the register block on which it added hold buffers (``hold12791``,
``hold12792``). The comparison shows the buffers and that the pins' old nets
drive them.

Select timing, slow corner, with the base release's constraints (ps):

.. code-block:: text

   controller pin  corner clk fall sel from   sel to  margin f  margin r
   u_occ_core A2   slow      623.7    834.8    876.3     211.1     289.2  pass      (900 MHz)
   u_occ_mem  A2   slow      686.5    850.8    902.9     164.2     396.0  pass
   u_occ_core A2   slow      566.1    770.5    812.6     204.3     240.2  pass      (1 GHz)
   u_occ_mem  A2   slow      685.7    855.0    906.1     169.3     392.1  pass

The smallest margin after the fall is at the fast corner, 76.6 ps (900 MHz)
and 78.6 ps (1 GHz). ``B2`` is reported and not judged, because ``B1`` is
low across its changes. The check fails under a 1,000 ps margin, the
netlist comparison on a copy with one AND gate turned into an OR, and the
scan shift simulation on a chain one flop longer, as they must.

Not checked: the selects' margins carry no derate; the check asks for
50 ps to cover the setup uncertainty and a 5% derate.
