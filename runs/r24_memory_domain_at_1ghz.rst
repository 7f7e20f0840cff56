r24: The memory domain's slack at 1 GHz
=======================================

Release 1.2's memory domain reads +37.2 ps of setup slack in func at SS,
against +62.1 ps in release 1.1, with the same 1.25 ns clock. We read the
worst memory-domain paths of both final layouts (1.1: ``build/eco/final.odb``
with its SPEF, constraints of release 1.1; 1.2: ``build/flow_1ghz/final.odb``
with its SPEF and the grade's constraints) in a router session of the slow
corner and func mode each, and the cells of those paths in the grade's
databases after the tree, global route and the final stage.

The two layouts have different worst paths. In 1.1 it is the release 1.1
counter ``st_old_page_frees`` (+62.1 ps), which has +393.5 ps at 1 GHz. At
1 GHz it is token bucket 3, ``tokens[3][0]`` to ``tokens[3][5]`` (+37.2 ps),
which has +159.7 ps in 1.1. The bucket path lost its slack in the timing
repair after the clock tree: at 1 GHz that repair resized 33,541 cells, of
which 25,553 changed Vt, against 18,764 and 13,504 in release 1.0, because
91 endpoints failed after the tree instead of 21. On the bucket path 29 of
34 cells went to a slower Vt there (its launching flop from LVT to RVT), and
the repair stops once a path clears its margin, so buckets 0, 1, 3 and 7 all
end between 37 and 41 ps.

.. list-table:: ``tokens[3][0]`` to ``tokens[3][5]``, func, SS, ps
   :header-rows: 1

   * - Layout
     - Launch clock
     - Data arrival
     - Capture clock
     - Reconvergence credit
     - Slack
   * - 1.1
     - 202.7
     - 1221.4
     - 170.4
     - 31.5
     - +159.7
   * - 1.2
     - 212.3
     - 1334.7
     - 177.0
     - 17.1
     - +37.2

Of the 122.5 ps between them, 35.0 are the launching flop's clock-to-output
(RVT against LVT), 67.8 the logic (7 RVT and 13 SLVT cells at 1 GHz against
none and 25), 14.4 less credit for the shared clock path, because the two
flops hang on different branches of a tree that has one more level under
``u_occ_mem``, and the rest the net latency and setup.

This is not a flow fault. The grade's settings differ from the release's
only in the constraint folder and the pin source, the derates and the
memory clock's uncertainty (40 ps) are the same, no hold buffer sits on the
path, and no crossing into the memory domain binds (+506.4 ps worst). The
repair did what it does at a tighter core clock. A what-if in the same
session, with nothing written, showed that four RVT-to-LVT swaps of the
launching flops ``tokens[0/1/3/7][0]`` would raise the domain to +55.2 ps,
and 31 more swaps to +67.1 ps, with no cell moved. Because the cause is not
a flow fault, release 1.3 at 1 GHz does not make those swaps.

Not checked: the fast corner, shift and capture after such swaps, and
leakage. The what-if kept the extracted SPEF, so the swapped pins'
capacitance counted only through Liberty.
