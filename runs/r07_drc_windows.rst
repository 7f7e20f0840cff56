r07: DRC over more of the die
=============================

Sign-off's drc check cuts the die into 340 windows of about 9.6 x 9.5 um
(20 columns, 17 rows) and runs the kit's deck on 68 of them. On the r07
layout (commit 421cc01) we ran ``signoff run --only drc --seed N`` with seeds
1 to 16, each with its own ``--out``, beside the whole run, which uses the
default draw. ``scripts/drc_windows.py`` places each window file of each run
on the grid by the centre of its vias and counts the distinct windows.

Every one of the 17 runs passed, with 0 judged markers. The markers in the
rules that stock blocks break too (M4 to M7 S.3 to S.5 and others) ranged
from 25,330 to 27,582 a run and are not judged.

.. code-block:: text

   drc_windows: build/drc_seeds/s1/drc: 68 windows, 42 not in an earlier folder, 110 of 340 so far
   drc_windows: build/drc_seeds/s8/drc: 68 windows, 4 not in an earlier folder, 201 of 340 so far
   drc_windows: build/drc_seeds/s12/drc: 68 windows, 4 not in an earlier folder, 222 of 340 so far
   drc_windows: build/drc_seeds/s16/drc: 68 windows, 6 not in an earlier folder, 232 of 340 so far
   drc_windows: 232 of 340 windows checked (68%)

So 232 of the 340 windows (68%) were checked, and 108 were not. The draws
favour windows full of cells, and each later seed added only a few. The
map shows the windows checked (#) and not checked (.), north at the top,
column 0 at the west edge:

.. code-block:: text

   16  ###.....#.#####.##..
   15  #......#.#####...#..
   14  ..#..###..####.##...
   13  ...#####..####.#....
   12  .#######..####.####.
   11  .#.######.####.###..
   10  ##.#####..########..
    9  ##.###########.####.
    8  .#.######.#########.
    7  ...######.####.###..
    6  ##.#####..####.###..
    5  #...##########.###..
    4  ....####..####.###..
    3  .#.#####..####..#...
    2  ##########.#######.#
    1  ##################..
    0  .#################..

The windows not checked lie mostly over the RAM columns: the west banks and
the port strip beside them (columns 0 to 2, 26 windows), the east banks
(columns 8 and 9, 19), the wheel banks' east half (column 14, 11) and the
two memories at the east edge (columns 18 and 19, 30). There the drawn
metal is the RAM pins and straps, the grid's M5 to M7 straps and the wires
that cross the macros on M5 to M7.

Because the draws rarely take a macro's pin edge, and the pins are what
changed in this layout, we also ran the kit's deck by hand on four strips,
6 um wide, along the pin edges of all 14 macros, with pin shapes counted as
metal. This is an investigation of the fix, not a sign-off check. Rules
M4.S.2 and M4.S.3 gave no marker in any strip (on the r05 layout, with the
old views, each pin edge had tens). The other markers of judged rules
(M4.W.5, M4.W.1 and two via enclosures) lie within 60 nm of a strip's cut
edge, where the clip leaves wire stubs, or inside a clipped via cell.

Not checked: 108 windows of the die, listed by ``scripts/drc_windows.py``
(30 of them at the memories' column at the east edge), and the inside of
every RAM, which has no layout here.
