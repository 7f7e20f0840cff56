r47: DRC of the release 1.6 layout over more windows
=====================================================

Sign-off's drc check runs the kit's deck on 68 of the die's 340 windows in
each run. Beside the default draw of the whole runs (r45), we ran
``signoff run signoff/kimbolton_qm_1v6.toml --only drc --seed N -j 3`` with
each seed's own ``--out`` on the r45 layout (final DEF ``baa18765``), two at
a time and beside the release run, and placed the window files on the grid
with ``scripts/drc_windows.py``. Every draw passed with 0 judged markers
(26,566 to 28,092 markers in each draw lie in the 12 to 14 rules that stock
blocks break too and are not judged).

.. code-block:: text

   drc_windows: build/signoff/kimbolton_qm_1v6/drc: 68 windows, 68 not in an earlier folder, 68 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s1/drc: 68 windows, 43 not in an earlier folder, 111 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s2/drc: 68 windows, 32 not in an earlier folder, 143 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s3/drc: 68 windows, 17 not in an earlier folder, 160 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s4/drc: 68 windows, 21 not in an earlier folder, 181 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s5/drc: 68 windows, 9 not in an earlier folder, 190 of 340 so far
   drc_windows: /var/cache/kqm-main/1v6_drc/s6/drc: 68 windows, 5 not in an earlier folder, 195 of 340 so far
   drc_windows: 195 of 340 windows checked (57%)

The 145 windows never drawn lie in 18 of the 20 columns, most of them over
the RAM columns (8, 9, 14) and along the west and east edges (columns 0 to
2 and 18 to 19). Each later draw added fewer new windows (9 and 5 for seeds
5 and 6). Release 1.4's layout, whose settings release 1.6 takes, reached
244 windows over 25 draws (r33); release 1.6 is a new layout, so those
draws say nothing of it.
