r14: DRC over the windows that the ECO touched
==============================================

Sign-off's drc check runs the kit's deck on 68 of the die's 340 windows
(20 columns and 17 rows of about 9.6 x 9.5 um), so one run may miss the
windows that the ECO changed. ``scripts/eco_windows.py`` compares the DEF of
the 1.0 layout with the ECO's and places every change on that grid: cells
added, removed or moved (3,149), fill placed differently (22,221 fill
cells, compared by place, because fill is laid again under new names), and
wires that one layout has and the other lacks (5,949 nets). The changes
fall in 112 of the 340 windows, most of them in the southern half, where
the register block and the engine sit, and along the columns of nets that
run north to the register block.

On the ECO's final layout (r13, the same layout as r15 and r16) we ran
``signoff run signoff/kimbolton_qm_eco.toml --only drc --seed N`` with
seeds 1 to 23 and 25, each with its own ``--out``, beside the default draw
of the whole run. ``scripts/drc_windows.py`` places each
window file on the grid and, given the list of touched windows, tells
which of them were checked. Every one of the 25 runs passed with 0 judged
markers (26,717 to 30,274 markers a run in the rules that stock blocks
break too, which are not judged).

.. code-block:: text

   drc_windows: build/eco_drc/s1/drc: 68 windows, 42 not in an earlier folder, 110 of 340 so far
   drc_windows: build/eco_drc/s11/drc: 68 windows, 7 not in an earlier folder, 219 of 340 so far
   drc_windows: build/eco_drc/s23/drc: 68 windows, 3 not in an earlier folder, 244 of 340 so far
   drc_windows: build/eco_drc/s25/drc: 68 windows, 1 not in an earlier folder, 245 of 340 so far
   drc_windows: 245 of 340 windows checked (72%)
   drc_windows: 101 of 112 wanted windows checked

So 101 of the 112 windows that the ECO touched were checked, and 11 were
not. The map shows the touched windows checked (#) and not checked (o),
and the other windows checked (+) and not checked (.), north at the top,
column 0 at the west edge:

.. code-block:: text

   16  +++....++.+++++.++.o
   15  +..+...+.+++++...+..
   14  ..+..+++..++++.++...
   13  ...+++++.+++++.+....
   12  .+++++++..++++.++++.
   11  ++.++++#+.#+++.+++..
   10  ##.+++++..++##++++..
    9  ++.+++++++++++.++++.
    8  .++++++++.#+#++###+.
    7  ...++++++++###.###.o
    6  ++.+++++..########.o
    5  ++..++##++####.###.o
    4  +...+###oo####.###.o
    3  .+.++####o####o###.o
    2  ++++######o#######.#
    1  ++################..
    0  .+###############+.#

The 11 windows left, with the share of each that a RAM covers and the
number of changes the comparison placed in it:

.. list-table::
   :header-rows: 1

   * - Column, row
     - RAM share
     - Changes
   * - 8, 4 / 9, 3 / 9, 4
     - 87% each
     - 61 / 593 / 2
   * - 14, 3
     - 100%
     - 12
   * - 19, 3 to 19, 7 and 19, 16
     - 51% to 89%
     - 3 to 43 each
   * - 10, 2
     - none
     - 1,305

Ten of them lie mostly over RAM columns, where the draws rarely go, as in
the 1.0 round (r07). One holds many changes and no RAM (column 10, row 2):
it lies beside the register block, where many of the copied cones were
placed, and none of the 25 draws reached it. Its DRC is not checked. The
router reported 0 violations on every net it routed again, and sign-off's
routing check, which covers the whole die, passed.
