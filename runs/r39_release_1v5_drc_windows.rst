r39: DRC of the release 1.5 layout over the windows of the fix
==============================================================

Sign-off's drc check runs the kit's deck on 68 of the die's 340 windows in
each run. The fix changed no cell and 25 nets, whose old and new wires lie
in 21 windows (``scripts/eco_windows.py`` on the final DEFs of releases 1.4
and 1.5), all in columns 7 to 13 and rows 0 to 4: the two spare groups, the
APB clock cell and the wires to ``test_mode``, ``presetn`` and ``pclk``'s
buffer. Beside the default draw of the whole runs (r38, r40), we ran
``signoff run signoff/kimbolton_qm_1v5.toml --only drc --seed N -j 3`` with
each seed's own ``--out``, two to five at a time, for seeds 1 to 40 on the r38 layout
(final DEF ``9e3c7de6``), and placed the window files on the grid with
``scripts/drc_windows.py`` (``DRC_WANTED`` naming the 21 windows). Every
draw passed with 0 judged markers (25,100 to 27,700 markers in each draw
lie in the 14 rules that stock blocks break too and are not judged).

.. code-block:: text

   drc_windows: build/1v5_drc/default/drc: 68 windows, 68 not in an earlier folder, 68 of 340 so far
   drc_windows: build/1v5_drc/s1/drc: 68 windows, 45 not in an earlier folder, 113 of 340 so far
   ...
   drc_windows: 257 of 340 windows checked (76%)
   drc_windows: 20 of 21 wanted windows checked
   drc_windows: wanted and not checked: column 9, row 3

Both spare groups, the APB clock cell and every new net lie in windows that
the deck ran on, and 20 of the 21 windows with a changed wire were checked,
most of them by the first three draws. The one never drawn, column 9 and
row 3 (x 86.7 to 96.4 um, y 28.4 to 37.8 um), holds no spare cell and no
new net. Its changes are the rerouted wires of ``u_rst_mem/_03_``, the
inverted ``test_mode`` net that lost the AO22's ``A2`` (three segments in
release 1.4, one in 1.5). The router reported no violation, and sign-off's
routing check passed on the whole die.

The window script cannot place one window of seed 33, whose vias spread
over 19.8 x 10.4 um, as with seed 33 of release 1.3 at 1 GHz (r32), so the
figures above leave that draw out; it passed like the others. Over 39
draws the deck reached 257 of the 340 windows, against 244 over 25 draws
of release 1.4 (r33).

The draws ran beside the release run r40 and the other runs of the
session, and took 12 to 26 minutes each.
