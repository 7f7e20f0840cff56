r20: DRC of the 1 GHz grade over 25 draws
==========================================

Sign-off's drc check runs the kit's deck on 68 of the die's 340 windows
(20 columns and 17 rows of about 9.6 x 9.5 um) in each run. On the grade's
final layout (r18, final DEF digest ``ac37fd78``), beside the default draw
of the whole run r19, we ran ``signoff run signoff/kimbolton_qm_1ghz.toml
--only drc --seed N`` with seeds 1 to 24, each with its own ``--out``, and
placed the window files of all 25 draws on the grid with
``scripts/drc_windows.py``. Every one of the 24 extra runs passed with 0
judged markers, as did the default draw.

.. code-block:: text

   drc_windows: build/grade_drc/default/drc: 68 windows, 68 not in an earlier folder, 68 of 340 so far
   drc_windows: build/grade_drc/s1/drc: 68 windows, 46 not in an earlier folder, 114 of 340 so far
   drc_windows: build/grade_drc/s8/drc: 68 windows, 5 not in an earlier folder, 205 of 340 so far
   drc_windows: build/grade_drc/s24/drc: 68 windows, 1 not in an earlier folder, 245 of 340 so far
   drc_windows: 245 of 340 windows checked (72%)

The draws favour the same windows, and the last ten added 2 or fewer each.
Of the 95 windows never drawn, 63 lie mostly over the RAM columns. The other
32 are along the west edge (columns 0 and 1, where the west pins and the
port strip are), at the north edge beside the western bank column (columns
3 to 6, rows 14 to 16), beside the wheel and memory columns (columns 15 to
17, rows 12 to 16), in the southeast corner (columns 18 and 19, rows 0 and
1), and one in the bank channel (column 11, row 3). The map shows the
windows checked (+) and never drawn (.), north at the top, column 0 at the
west edge:

.. code-block:: text

   16  +++....++.++++..++..
   15  +.....++.+++++...+..
   14  ..+++.++..++++.++...
   13  ...+++++.+++++.++...
   12  .+++++++..++++.+.++.
   11  ++.+++++++++++.+++..
   10  ++.+++++..++++++++..
    9  ++.++++++.++++.++++.
    8  .++++++++.+++++++++.
    7  ...+++++++++++.+++..
    6  ++.+++++..++++++++..
    5  ++.+++++++++++.+++..
    4  ...+++++..++++.+++..
    3  .+.+++++..+.++.+++..
    2  .+++++++++++++++++++
    1  ++++++++++++++++++..
    0  .+++++++++++++++++.+
       01234567890123456789

Not covered: the 95 windows above, which no draw of the sign-off command
reached. The same count for release 1.1 was 245 over 25 draws (r14), and
the router reported 0 violations on the whole grade.
