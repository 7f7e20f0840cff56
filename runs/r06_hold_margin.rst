r06: macros drawn with their pins, hold margin 16 ps
====================================================

Commit db70429, ``make layout`` only (no sign-off run). Three things
changed against r05. The outline is fixed at 192.78 x 160.65 um. The RAM
macros are drawn into the GDS from their LEF pins and supply straps, after
the view generator moved each pin end 96 nm clear of the straps. The hold
repair margin went from 10 to 16 ps, because r05 held only +7.1 ps at the
fast corner, and flat timing at the top level can take 4 to 6 ps of a
block's internal hold.

Cause of the macro markers
--------------------------

Before the views changed, we drew the r05 layout's macros from their LEFs
and ran the kit's deck on three clips, each 6 um wide across one macro's
pin edge (bank 0, wheel bank 0 and the page free list). Every M4.S.2 and
M4.S.3 marker lay at one of two x positions, the inner end of a pin and the
outer end of a supply strap of the same macro.

.. code-block:: text

   clip     M4.S.2  M4.S.3  x of the markers (um)
   bank0        74     128  32.602 (strap end), 32.626 (pin end)
   wheel0      106     184  131.082 (pin end), 131.106 (strap end)
   fake64       70     121  175.004 (pin end), 175.028 (strap end)

So each marker was inside one abstract. A pin 24 nm long ended 24 nm from a
strap on the same track, where M4 needs 40 nm end to end. None lay between
a routed wire and a pin. The kit's 256-word RAMs have the same geometry,
so the generator now also writes their LEFs (same footprint and pin names,
the kit's Liberty kept). Each pin is now 48 nm long (M4 needs 44 along its
track), and the straps start 144 nm in. Obstructions are not drawn, since
no real layout has a solid sheet of M1 to M4.

Hold
----

.. list-table::
   :header-rows: 1

   * - Flow's final timing, extracted (ps)
     - r05 (margin 10)
     - r06 (margin 16)
   * - hold, FF, func / shift / capture
     - +9.5 / +7.1 / +9.5 (sign-off)
     - +14.0 / +8.6 / +14.0
   * - setup, SS, func
     - +43.5 (sign-off)
     - +36.4
   * - standard cells
     - 54,938
     - 54,827

Repair met 16 ps after the tree and after global routing, and detailed
routing took up to 7.4 ps of it in shift mode. In a single-corner session
the worst hold paths were scan hops into the APB register block's shadow
registers and input ports in shift mode. The margin went to 22 ps for r07.

Not checked in this run: sign-off, the decks, and the M7 straps' clearance
to the reserved tracks. r07 found the straps 16 nm off their tracks.
