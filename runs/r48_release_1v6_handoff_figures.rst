r48: Release 1.6's figures for the top level
=============================================

Release 1.6 is the release that the router's top level takes, so the
integration notes give its own clock arrival, insertion, skew and scan
chains. These checks ran on 27 December 2026 on the r45 layout (final DEF
``baa18765``, rebuilt to the byte from committed files), with the
checkout at commit bb0a547:

- ``make GRADE=1v6 THREADS=4 clock_arrival clock_report``
- the scan shift simulation with the settings of ``make GRADE=1v6
  grade_checks``: ``make GRADE=1v6 scan-sim SIM_TB=build/v16_src/tb
  SIM_DIR=build/1v6/sim SCAN_NETLIST=build/1v6/final.v
  SCAN_CHAIN_LIST=build/1v6/chains.txt``

All passed. Excerpts:

.. code-block:: text

   mode     clock           corner  sinks earliest     mean   latest
   func     clk_core_out    slow    6682    220.3    231.9    243.7
   func     clk_mem_out     slow    1701    188.0    194.4    201.3
   func     pclk_out        slow    2123    201.1    205.0    208.4
   func     clk_core_out    fast    6682    144.1    152.2    161.7
   func     clk_mem_out     fast    1701    119.9    126.2    132.4
   func     pclk_out        fast    2123    129.3    135.0    138.7
   capture  clk_core_out    slow    6682    256.0    267.5    279.4

   mode     clock corner  sinks first (ps)  last (ps)     skew
   shift    core  slow    6694      293.6      317.0     23.4  pass
   shift    mem   slow    1703      261.8      275.1     13.3  pass

   2214 shift cycles at 10 ns, longest chain expected 706
   chain  0 (core) measured length 665 parity 0, expected 665 parity 0, 0 mismatches: PASS
   chain  1 (core) measured length 666 parity 0, expected 666 parity 0, 0 mismatches: PASS
   chain  2 (core) measured length 665 parity 1, expected 665 parity 1, 0 mismatches: PASS
   (chains 3 to 9 as chain 2)
   chain 10 (pclk) measured length 706 parity 0, expected 706 parity 0, 0 mismatches: PASS
   chain 11 (pclk) measured length 705 parity 1, expected 705 parity 1, 0 mismatches: PASS
   chain 12 (pclk) measured length 705 parity 1, expected 705 parity 1, 0 mismatches: PASS
   chain 13 (mem) measured length 562 parity 0, expected 562 parity 0, 0 mismatches: PASS
   chain 14 (mem) measured length 563 parity 1, expected 563 parity 1, 0 mismatches: PASS
   chain 15 (mem) measured length 563 parity 0, expected 563 parity 0, 0 mismatches: PASS
   BENCH PASS

Release 1.6 has ten core chains, three APB chains and three memory chains,
10,455 elements in all, against release 1.4's nine, four and three, and
its longest chain has 706 elements against 680.

The integration notes had given mean arrivals of 232.7 ps (core),
191.3 ps (memory) and 197.3 ps (APB) in func at SS, and 152.8, 127.6 and
130.0 ps at FF. They were written at commit 4863719, before commit e480eca
changed the RTL that the release layout is built from, and they are not
the release layout's figures. The figures above replace them. The power, hold and
views figures that the notes give come from the r45 runs.
