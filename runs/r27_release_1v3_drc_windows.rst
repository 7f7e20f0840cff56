r27: DRC of the release 1.3 layouts over several draws
======================================================

Sign-off's drc check runs the kit's deck on 68 of the die's 340 windows in
each run. Beside the default draw of each layout's whole run (r26), we ran
``signoff run signoff/kimbolton_qm_occ.toml --only drc --seed N`` with
seeds 1 to 11, and the same for ``kimbolton_qm_1ghz_occ`` with seeds 1 to 7,
each with its own ``--out``, and placed the window files on the grid with
``scripts/drc_windows.py``. The windows that the ECO touched come from
``scripts/eco_windows.py``, which compares each final DEF with its base's:
cells added, removed or moved, fill placed again, and wires that either
layout has and the other lacks. Every draw passed with 0 judged markers.
The draws stopped short of 25 because each took 7 to 12 minutes on a
machine that was also running the clean-checkout build of r29.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows checked
     - Windows touched, checked
     - Windows with a changed cell, checked
   * - 1.3 at 900 MHz
     - 12
     - 219 of 340
     - 40 of 47
     - 12 of 13
   * - 1.3 at 1 GHz
     - 8
     - 200 of 340
     - 51 of 65
     - 15 of 20

.. code-block:: text

   drc_windows: build/occ_drc/s11/drc: 68 windows, 7 not in an earlier folder, 219 of 340 so far
   drc_windows: 40 of 47 wanted windows checked
   drc_windows: build/1ghz_occ_drc/s7/drc: 68 windows, 8 not in an earlier folder, 200 of 340 so far
   drc_windows: 51 of 65 wanted windows checked

Not checked, by column and row (column 0 at the west edge, row 0 at the
south edge):

- 900 MHz, with a changed cell: (15, 3), three cells of controller B's
  sequencer. Touched by wires or fill only: (8, 4), (9, 5), (9, 6), (9, 8),
  (16, 0), (16, 4).
- 1 GHz, with a changed cell: (13, 2), (15, 1), (15, 3), (15, 4) and
  (17, 1). (15, 4) holds 30 of the 62 added or reconnected cells, those of
  controller B. Touched by wires or fill only: (8, 4), (8, 8), (9, 4),
  (9, 8), (11, 3), (13, 13), (14, 3), (16, 0), (17, 3).

The router reported 0 violations on both layouts after the ECO's detailed
route, and sign-off's routing check passed, but no draw of the deck
reached the windows above.
