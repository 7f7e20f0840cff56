r23: release run of the 1 GHz grade, release 1.2
=================================================

``signoff run signoff/kimbolton_qm_1ghz.toml --release`` on commit 01a900d,
with the working build whose final DEFs r22 rebuilt to the byte from a
clean checkout. Nothing is open in the pending list, and the run ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 68 of the die's 340 windows; --seed draws others
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kimbolton_qm_1ghz: 31 passed; not applicable: antenna, levels, faults

Its figures are those of r19, to the last digit: setup at SS +36.8 ps, hold
at FF +18.0 ps, 48.4 mW and 1.77% of static drop, 48,699 synthesized cells,
a wire length of 416,370 um. The mutants check drew as in r19 (90% and 80%,
with survivors 5 and 95 listed there). The drc check covers the default
draw, and the further draws are in r20.
