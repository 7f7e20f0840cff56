r21: hand-off views of the 1 GHz speed grade and their check
=============================================================

``make GRADE=1ghz views views_check views_check_fails`` on the r18 layout
wrote the grade's views into ``build/views_1ghz`` (25 files: GDS, LEF,
netlist, SPEF, one SDC per mode and a timing model per mode at SS, FF and
TT, each written in a session with one corner loaded, and the RAM views),
and held them to the grade's flat timing. The views top reads its
constraints with the core period at 1,000 ps (``tests/cases/1ghz``).

.. code-block:: text

   views_check_compare: pass
   # build/views_1ghz/kimbolton_qm.lef
   macro kimbolton_qm, 192.780 x 160.650 um
   353 ports, 355 pins
   353 pins on their side and layer
   1004 reserved M7 tracks, 0 blocked
   views_check fails on both bad views, as it must

Of 272 rows, 192 are judged and pass, and 80 are not judged (figures of the
other corner, and the delay bounds of the scan ports, as for 1.1). Through
the timing models every judged port group is within 0.65 ps of flat
timing. The largest difference of any judged row is 4.89 ps (``scan_out``
hold in shift at FF, through the hand-off SDC), within the check's 5 ps
(4.57 ps for 1.1, r15).

``make GRADE=1ghz lef_compare`` compares the grade's LEF with release 1.1's
(outline, every pin with its order, direction, use and shapes), and
``lef_compare_fails`` shows it failing on a copy of the grade's LEF with
``enq_valid`` moved one M6 track north:

.. code-block:: text

   lef_compare: build/views_1ghz/kimbolton_qm.lef against build/views/kimbolton_qm.lef: outline 192.780 x 160.650 um, 355 pins
   lef_compare: same outline, pins, pin order, directions and shapes
   lef_compare: pin enq_valid: shapes [('M6', ('0.000', '106.432', '0.069', '106.464'))], reference [('M6', ('0.000', '106.368', '0.069', '106.400'))]

The grade's pin tables equal the committed ``doc/pins.rst`` (``make
GRADE=1ghz pin_table``), and the feed points of the drop check taken from
its DEF equal those of release 1.1 (``make GRADE=1ghz power_sources``), so
the grade keeps 1.1's pins and M7 supply pins.
