Kimbolton-QM integration notes
==============================

Kimbolton-QM is hardened as one flat block, ``kimbolton_qm``, and is placed
twelve times in the router, once per slice. Each copy talks to the packet
pipeline on its west edge, to the HBM side on its east edge, and to APB,
the tester, the clocks and the resets on its south edge. These notes give
what the top level needs to place, connect, time and test it. The ports and
registers themselves are specified in *Kimbolton-QM interface*, and the
design and its budgets in *Kimbolton-QM specification*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole block, the kit's cells and the macros merged in
   * - LEF
     - outline, pins, supply pins on M7, obstructions on M1 to M7 with the
       reserved M7 tracks left open
   * - Liberty
     - one timing model per mode (func, shift, capture) and corner (SS, TT,
       FF), each written from a session with one corner loaded
   * - netlist
     - the final netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the final layout, one file per corner
   * - SDC
     - the block's constraints, one set per mode

The memories have typical views only, derated by 10% at the other corners, so
every figure that rests on them, the timing models included, is an estimate.

Outline and pins
----------------

The die is a 1.2:1 rectangle, about 191 by 159 um before the first synthesis
fixes it (see Open items). Pins sit on three edges and none on the north
edge. The LEF gives every pin's place.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M6
     - ``enq_*``, ``deq_*``, ``verdict_*``
     - 132
   * - east
     - M6
     - ``evict_*``, ``cpl_*``
     - 99
   * - south, eastern half
     - M5
     - APB, ``scan_*``, ``test_mode``, ``clk_core``, ``clk_mem``, ``pclk``,
       ``scan_clk``, the three resets
     - 122

``clk_core`` enters below the east side of the bank channel and ``clk_mem``
below the memory block, each close to its clock controller.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
with a 10 fF load. The port budgets are in the specification (Budgets, Port
budgets) and count from the mean clock arrival at the block's port
registers.

Power and reserved tracks
-------------------------

VDD and VSS come out as vertical M7 straps, one 32 nm wire each, over the
whole height of the die. A VDD and VSS pair repeats every 5.376 um. The top
level's M8 straps cross them and feed them. The block's static drop is at
most 3% of the supply on each rail, checked with the block fed where M8
crosses its M7 pins. The specification's estimate needs those crossings at
most about 21 um apart along each pin. The top level's own drop, from the
bumps to the M7 pins, comes on top of the block's 3%, so the chip's budget
must leave room for both.

The top level keeps every third M7 track across the block for its cross-slice
buses. These are the tracks at 0.016 + 0.192 i um from the die's west edge,
with M7's pitch of 64 nm. The block draws no wire, via or strap on them, and
the LEF leaves them open. Everything the block draws on M7, signals and
straps, stays on the other two tracks of each group of three, and the top
level draws nothing there over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
     - Notes
   * - ``clk_core``
     - 900 MHz
     - asynchronous to the others
     - from the chip PLL, 35 ps of setup uncertainty and 8 ps of hold
       uncertainty allowed for jitter
   * - ``clk_mem``
     - 800 MHz
     - asynchronous to the others
     - from the HBM PLL, 40 ps and 8 ps
   * - ``pclk``
     - 100 MHz
     - asynchronous to the others
     - APB clock
   * - ``scan_clk``
     - 100 MHz, 50% duty
     - tester clock
     - test modes, and the controllers' control registers in every mode

Every clock must be free of glitches and runts at the port, and must run
whenever a reset that reaches its domain is asserted, because the block's
resets clear its logic on clock edges. Insertion delay inside the block is
at most 350 ps from each clock port and skew at most 80 ps, in every mode.
The Liberty models give the measured figures.

Resets
------

``rst_core_n``, ``rst_mem_n`` and ``presetn`` are asynchronous and active
low. They may be asserted and released at any time, since the block
synchronizes them, and each must stay low for at least 100 ns with its clocks
running. The interface page (Resets) says what each does alone.

At power-on all three are asserted together. The eviction epoch restarts
from 0 whenever ``rst_core_n`` and ``rst_mem_n`` are low together, so the HBM
side must then be reset or flushed with them, or a late completion of a
command sent before could be taken as current. A later ``rst_mem_n`` or
``rst_core_n`` alone leaves the HBM side running, and the epochs keep its old
completions apart.

In test mode the synchronizers are bypassed and the resets reach the logic
directly. The tester holds them high through every shift and capture.

The HBM side
------------

The eviction command is a valid/ready transfer on ``clk_mem``. The
completion has no ready, so the HBM side must keep these rules:

- Return every command's slot exactly once, with the command's epoch.
- Return each completion before four further resets of the engine have
  ended. The epoch has two bits, so a completion held past that can match
  the current epoch and free a slot that is in use.
- Present no completion while ``rst_mem_n`` or ``rst_core_n`` is low, and
  none before the fourth rising edge of ``clk_mem`` after the later of the
  two rises. Such a completion is ignored, page free included, and the page
  is then lost until the next core reset.
- Free a page only once its last byte has been written and drained, that is
  after a command ending at offset 65,536 of that page. A page that is still
  a VOQ's tail page is written again by the VOQ's next command.
- After a core reset, send no page free for a command issued before that
  reset. The initialization sets every page free, and such a page free can
  arrive after the page has been given to a new VOQ.

The packet pipeline
-------------------

Descriptors and dequeue events carry timestamps, and the block files queues
by them against its own time base ``now``. The two must be the same counter.
The block has no port for ``now`` yet (see Open items), so the packet
pipeline keeps a copy: a 16-bit counter on ``clk_core``, held at zero while
``rst_core_n`` is low, that advances every ``2^ts_shift`` cycles of a
free-running prescaler started with it. The block's own copy starts counting
at the third or fourth rising edge of ``clk_core`` after ``rst_core_n``
rises, because of the reset synchronizer. The pipeline's copy must start at
the fourth, so that it is never ahead of ``now``. A stamp that lags by a
cycle only makes a head look one tick older, but a stamp that is ahead at a
bucket change is filed as the oldest queue.

The setting of ``ts_shift`` reaches the core at a cycle that the pipeline
can't see. It is changed only with traffic stopped and is followed by a core
reset, so that both copies restart together. ``ts_shift`` must also be large
enough that the wheel, 2^(16 + ts_shift) core cycles, spans the longest time
a packet can wait, because a dequeue event whose new head is older than that
is taken for a young head.

Every VOQ must keep one traffic class. The dequeue event's ``bytes`` must not
exceed what the VOQ holds, or ``deq_underflow`` is set and the counts stop at
zero.

Bring-up
--------

After the resets, the register block holds its reset values and the core is
clearing its memories. Software then writes ``RATE`` and ``BOUND`` of each
class in use (each write holds ``pready`` low for up to 40 ``pclk`` cycles
while the byte limit is computed), the token settings of the eight
pseudo-channels and ``FILL_THRESHOLD``, and last ``CTRL`` with ``ts_shift``
and ``evict_enable``. The settings reach the domains at most 64 ``pclk``
cycles after each write. A core reset then restarts ``now`` with the new
``ts_shift`` in step with the packet pipeline's copy, and keeps the settings.
Traffic may start once ``enq_ready`` is high after it. ``STATUS.core_clearing`` and ``STATUS.mem_init`` show
the two initializations.

Test
----

``test_mode`` is static. It is set before a test session and cleared after
it, each time with every clock stopped, and all three resets are asserted
before functional use follows.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain, with about 625 flops each at the planned size. In shift mode ``scan_en``
is high and every chain shifts on ``scan_clk``, and ``scan_en``, ``scan_in``
and ``scan_out`` have 4 ns budgets against ``scan_clk``. The first element of
chain 0 is controller A's control register and that of chain 15 is
controller B's. Bit 0 set asks for two capture pulses, clear for one.

A capture is started by ``scan_en`` falling, at most 4 ns after a rising edge
of ``scan_clk``, and ``scan_en`` must then stay low for at least two
``scan_clk`` periods. Each controller releases its one or two PLL pulses
within 16.3 ns of that ``scan_clk`` edge. The APB domain captures on every
rising edge of ``scan_clk`` while ``scan_en`` is low, and the tester may stop
``scan_clk`` to give it none. The tester holds the functional inputs steady
from the fall of ``scan_en`` to its rise, since the capture pulses come from
the PLLs and are not timed against the tester. The PLLs must run during
capture. The controller simulation and the
scan shift simulation cover this sequence.

Figures and open items
----------------------

The figures below come from the signed-off run r05 (commit 5786e9f), whose
record is in the project's run records.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die and core
     - die 192.78 x 160.65 um, core 190.62 x 158.49 um
   * - placed cells and utilization
     - 54,938 standard cells, 14 macros, 54.5%
   * - clock insertion delay from the port, worst mode (shift), SS
     - clk_core 300.6 ps, clk_mem 272.9 ps
   * - clock skew, worst corner
     - clk_core 20.7 ps, clk_mem 7.2 ps
   * - power at the workload, TT
     - 47.4 mW, of which 35.1 mW the RAMs' stated power (estimate)
   * - static IR drop, worst rail, TT 0.70 V
     - 1.76% (12.3 mV), on top of which comes the top level's own drop
   * - M8 crossing pitch assumed by the drop check
     - 20 um, feeding every M7 supply stripe
   * - SLVT share
     - 6.6% of standard cells
   * - a port that gives the packet pipeline ``now``
     - not in the block; the packet pipeline keeps its own copy of the time base
