Kimbolton-QM integration notes
==============================

Kimbolton-QM is hardened as one flat block, ``kimbolton_qm``, and is placed
twelve times in the router, once per slice. Each copy talks to the packet
pipeline on its west edge, to the HBM side on its east edge, and to APB,
the tester, the clocks and the resets on its south edge. These notes give
what the top level needs to place, connect, time and test it. The ports and
registers themselves are specified in *Kimbolton-QM interface*, and the
design and its budgets in *Kimbolton-QM specification*.

The top level takes release 1.6, whose views ``make GRADE=1v6 views``
writes into ``build/views_1v6``. Release 1.6 mends ten faults of the RTL
that every earlier release shares, and takes release 1.1's slot with
release 1.1's outline, pins, pin order and abstract (Release 1.6 at
900 MHz). Releases 1.0 to 1.5, and with them the 1 GHz layouts of
releases 1.2 and 1.3, are superseded: they keep those faults, and their
sign-off reads ``SIGNOFF OPEN``. They stay buildable for reference. No
1 GHz layout of release 1.6 exists.

The sections before Changes from release 1.0 describe release 1.1, a
functional ECO on the 1.0 layout, and note where a later release differs.
Their figures are those of release 1.1's layout. Release 1.1's
layout was signed off by run r13, the first whole run of the sign-off
command on it. Every check of that run passed except the recording of its
figures, which a second whole run then wrote. The sign-off figures in
those sections are those of run r13, and the others come from the block's
own checks on the r13 layout (``make eco_checks`` and ``make
views_check``). The sections from Changes from release 1.0 on give what
each later release changes for the top level, release by release, and
where a release is laid out again they give its own figures, which replace
those of the earlier sections for a top level that takes it. Release 1.6
at 900 MHz gives release 1.6's. The text names the report or make target
that gave each figure, and the project's run records keep the details.

Hand-off views
--------------

``make GRADE=1v6 views`` writes the hand-off views of release 1.6's final
layout into ``build/views_1v6``, and ``make views`` writes those of release
1.1's into ``build/views``. Both hold the files below. The figures in this
section are from the views of the r13 layout, those of release 1.6's views
are under Release 1.6 at 900 MHz.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``kimbolton_qm.gds``
     - the whole block with the kit's cells merged in. The RAM macros are
       abstract views, and each is drawn with its pins and supply straps
       only.
   * - LEF
     - ``kimbolton_qm.lef``
     - outline, the 353 signal pins, VDD and VSS as 36 M7 straps each, and
       obstructions on M1 to M7. These leave open every signal pin with its
       layer's spacing around it, the supply pins and the 1,004 reserved M7
       tracks.
   * - netlist
     - ``kimbolton_qm.v``
     - the final netlist, with the scan chains stitched
   * - SPEF
     - ``kimbolton_qm_max.spef``, ``kimbolton_qm_min.spef``
     - parasitics of the final layout. The minimum is a copy of the maximum,
       because the kit's extraction rules hold a single process model. The
       block's own sign-off times every corner on that one extraction too.
   * - SDC
     - ``kimbolton_qm_func.sdc`` and the same for shift and capture
     - the block's constraints of one mode, standalone, with every figure
       written out
   * - Liberty
     - ``kimbolton_qm_func_ss.lib`` and so on
     - one timing model per mode (func, shift, capture) and corner (SS, FF,
       TT), each written in a session with that corner alone loaded

Each SDC file is read as it stands and sources nothing else. Every input,
the clock ports included, is driven by the block's ``BUFx4_ASAP7_75t_R``
and every output has a 10 fF load. A port budget is written against the
rising edge at the clock pin, with the measured mean arrival at the block's
port registers added in, and the comment above each line gives both parts.
That arrival is taken at the register nearest the mean (see Port budgets),
late or early as the timer takes it for the check. A file holds one figure
per mode for all corners, so a ``-max`` figure takes the arrival at SS and a
``-min`` figure the one at FF. In the func file of the r07 views, for
example, ``enq_desc`` has a ``-max`` input delay of 720.5 ps, which is its
500 ps budget after a late arrival of 220.5 ps at SS, and a ``-min`` of
123.5 ps, the early arrival at FF. The clock table below gives midpoints of early and late instead, so its
figures differ from these.

The top should therefore read setup with these files at SS and hold at FF.
Hold read at SS with them is pessimistic at the inputs and optimistic at
the outputs, by the difference between the two corners' arrivals. In func
at SS, for example, the dequeue inputs read -1.6 ps of hold slack at the
top against +62.3 ps in the block's flat timing.

The timing models' delay arcs (clock to output and input to output) carry
no on-chip variation, while their setup and hold arcs already include the
block's 5% derates. The top must derate the models' cell delays by 0.95
early and 1.05 late, as the ``set_timing_derate -cell_delay`` lines of the
SDC files do, and must set no check derate on them. The models time
``scan_en`` at the opening edge of each clock controller's ``scan_en``
latch, with no setup time, as the block's own timing does, and they have no
arc from ``scan_en`` on to the PLL clocks. In shift at SS the model gives
``scan_en`` 102.6 ps of setup slack against 102.4 ps flat.

Two kinds of constraint do not carry over exactly. A model cannot hold the
maximum delay without clock latency that bounds the scan ports outside
shift mode. In the SDC files, such a bound that ends at an output is looser
by the clock arrival than in the block's constraints, which affects the
reset paths to the outputs in the test modes and ``scan_out`` outside shift.

``make views_check`` times a small top that holds the block as a macro from
its LEF and timing model, and compares each port group's worst slack with
the block's flat timing. The run record *r07: check of the hand-off views*
describes the check and what it leaves out. On the r13 layout the models
agree with flat timing within 4.57 ps at SS and 1.94 ps at FF in every mode.
In every mode the largest difference is the hold of the completion inputs,
where the model reads more slack than flat, so a top level should take that
much off their hold slack. With the SDC files every input group agrees
within 0.6 ps at SS and 2.1 ps at FF, and every output group reads 5 to
27 ps less slack at the top than flat, because one figure per clock cannot
carry the block's common-path credit.

The memories have typical views only, derated by 10% at the other corners, so
every figure that rests on them, the timing models included, is an estimate.
The figures concerned are listed under Estimates below.

Outline and pins
----------------

The die is 192.78 by 160.65 um (1.2:1) with its origin at the lower-left
corner, and the core runs from (1.08, 1.08) to (191.70, 159.57) um. Pins sit
on three edges and none on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M6
     - ``enq_*``, ``deq_*``, ``verdict_*``
   * - east
     - M6
     - ``evict_*``, ``cpl_*``
   * - south
     - M5
     - APB, ``scan_*``, ``test_mode``, ``clk_core``, ``clk_mem``, ``pclk``,
       ``scan_clk``, the three resets

The south pins lie in the eastern half of the edge, except ``clk_core``,
which enters below the east side of the bank channel. ``clk_mem`` enters
below the memory block. Each is placed close to its clock controller, and
both positions are fixed by the floorplan. The others were placed by the pin
placer, which does not keep bus bits in order, so most buses are spread
along their edge. In run r13 the core holds 58,037 standard cells and the 14
macros, at 55.4% utilization, and 3,006 of the cells (5.2%) are SLVT
(``make eco_checks``).

The tables below are generated from the final DEF by
``scripts/pin_table.py``, and ``make pin_table`` fails when they differ from
the layout's. A position is the centre of the pin shape along its edge, y on
the west and east edges and x on the south edge. A bus row gives either the
first and last bit as named, with the pitch between neighbouring bits, or
the position of each bit in the order named.

.. include:: pins.rst

Power and reserved tracks
-------------------------

VDD and VSS come out as vertical M7 straps, one 32 nm wire each, over the
whole height of the die, as listed under Supply pins above. A VDD and VSS
pair repeats every 5.376 um. The top level's M8 straps cross them and feed
them.

The top level keeps every third M7 track across the block for its
cross-slice buses. These are the tracks at 0.016 + 0.192 i um from the die's
west edge (i from 0 to 1003, 1,004 tracks), with M7's pitch of 64 nm. In
the layout each one is covered by an obstruction of one wire width, so the
block draws no wire, via or strap on them, and the LEF leaves them open.
The top level draws nothing on the other two tracks of each group over the
block.

Each supply strap is centred on one of the two free tracks of its group.
VDD sits on the track east of a reserved one (1.232 um, then every
5.376 um) and VSS on the next (1.296 um), so each supply pin keeps 0.032 um,
M7's minimum spacing, to a wire on the reserved track beside it. The last
column of the supply table gives that clearance for each net, and the
floorplan check fails on a supply wire that comes closer. All 1,004
reserved tracks can therefore carry the top level's wires over the block.

The block's static drop is checked with the block fed where the top level's
M8 crosses its M7 pins, at an assumed M8 pitch of 20 um. The feed points are
every M7 supply pin at y = 10 + 20 k um (k from 0 to 7), 288 points per net.
The specification's estimate (Budgets, IR drop) needs those crossings at
most about 21 um apart along each pin. The top level's M8 must therefore
cross every M7 pin, with vias to it, at 20 um or closer, or the figure below
no longer holds.

In run r13 VSS drops 1.76% (12.3 mV at TT, 0.70 V) and VDD 1.40% (9.78 mV),
estimates because the RAMs' power is the specification's stated figure.
That is the block's share of the specification's 3% limit. The top level's
own drop, from the bumps to the M7 pins, adds to it, so the chip's budget
must leave room for both. If the chip holds the whole path from the bumps to
the cells to 3%, the top level has 8.7 mV (1.24%) left for its grid at each
copy. Each copy draws about 69 mA at the workload (48.1 mW at 0.70 V, TT).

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
resets clear its logic on clock edges.

The table gives the arrival of the rising edge at the block's registers,
counted from the clock port, for balancing the top level's tree. Each figure
includes the ``BUFx4_ASAP7_75t_R`` that the constraints put on every input,
the buffer at the clock pin and the clock controller (or, for the APB
domain, the test clock mux). The "At the root" column is the arrival at
the controller's output mux or at the APB clock mux, so the rest is the tree
inside the domain. The registers are those that the port budgets count
(rising-edge registers, without macros and clock gates), and an arrival is
the midpoint of early and late. ``make clock_arrival`` writes these figures,
and ``make eco_checks`` runs it on the r13 layout.

.. list-table:: Clock arrival from the clock port, r13 layout, SS / FF (ps)
   :header-rows: 1

   * - Port
     - Mode
     - Clock at the registers
     - Registers
     - At the root
     - Earliest
     - Mean
     - Latest
   * - ``clk_core``
     - func
     - ``clk_core_out``
     - 6,144
     - 81.6 / 54.7
     - 206.6 / 135.1
     - 211.3 / 141.6
     - 226.6 / 151.8
   * - ``clk_core``
     - capture
     - ``clk_core_out``
     - 6,144
     - 116.8 / 76.8
     - 241.5 / 157.0
     - 246.1 / 163.6
     - 261.4 / 173.7
   * - ``clk_mem``
     - func
     - ``clk_mem_out``
     - 1,701
     - 81.8 / 51.9
     - 174.6 / 113.5
     - 183.9 / 120.2
     - 199.6 / 130.6
   * - ``clk_mem``
     - capture
     - ``clk_mem_out``
     - 1,701
     - 116.4 / 73.7
     - 209.1 / 135.2
     - 218.5 / 141.9
     - 234.2 / 152.3
   * - ``pclk``
     - func
     - ``pclk_out``
     - 2,121
     - 91.0 / 59.6
     - 221.5 / 145.7
     - 228.4 / 151.4
     - 241.8 / 156.8
   * - ``scan_clk``
     - shift
     - ``clk_core_shift``
     - 6,144
     - 155.3 / 99.1
     - 280.0 / 179.3
     - 284.7 / 185.8
     - 299.9 / 196.0
   * - ``scan_clk``
     - shift
     - ``clk_mem_shift``
     - 1,701
     - 161.5 / 101.8
     - 254.2 / 163.3
     - 263.6 / 170.0
     - 279.3 / 180.4
   * - ``scan_clk``
     - shift
     - ``pclk_shift``
     - 2,121
     - 90.7 / 58.6
     - 221.2 / 144.8
     - 228.2 / 150.4
     - 241.5 / 155.8
   * - ``scan_clk``
     - capture
     - ``scan_clk`` (APB domain and both control registers)
     - 2,123
     - 90.7 / 58.6
     - 92.9 / 61.2
     - 228.0 / 150.3
     - 241.5 / 155.8
   * - ``scan_clk``
     - every mode
     - ``scan_clk`` (the two control registers)
     - 2
     -
     - 92.9 / 61.2
     - 92.9 / 61.2
     - 92.9 / 61.2

The limits are 350 ps of insertion delay from the clock port and 80 ps of
skew per fast domain, in every mode. ``make clock_report`` measures both
with the macros' clock pins included. On the r13 layout it finds a skew of
20.0 ps at SS and 16.7 ps at FF for the core domain and 25.0 to 25.1 ps at
SS and 17.1 ps at FF for the memory domain, in every mode, and the longest
insertion, 299.9 ps, in shift at SS.

Every bank and wheel macro hangs on a leaf buffer at level 4 of the core
tree, and the two memories of the eviction engine on leaf buffers at level 3
of the memory tree. At SS in func mode their clock pins see the edge at
208.3 to 226.6 ps (core) and at 182.1 and 183.8 ps (memory), up to 15 ps
after the mean of the registers that drive them (``make worst_paths``).

A capture pulse passes the controller's clock gate and OR, so in capture the
core and memory registers see their PLL clock about 35 ps (SS) or 22 ps (FF)
later than in functional mode. In shift every domain runs on ``scan_clk``
through its controller or the APB clock mux. In capture ``scan_clk`` clocks
the APB domain and the two control registers, so its spread of 149 ps at
SS is between those registers and the APB domain and not a skew within a
domain. The six flops of each controller's pulse sequencer run on the raw
PLL clock, which reaches them at 224.3 ps (core) and 193.2 ps (memory) at SS
in every mode, and are left out of the table.

Port budgets
------------

The port budgets are given in the specification (Budgets, Port budgets), and
``constraints/kimbolton_qm_ports.sdc`` and the shift-mode constraints apply
them. The hand-off SDC files write them out as figures from the clock pin
(see Hand-off views). Every input is timed as driven by
``BUFx4_ASAP7_75t_R`` and every output with a 10 fF load.

Each budget counts from the mean clock arrival at the registers of its
domain, the Mean column above, not from the clock pin. The constraints take
as reference the register nearest that mean at every corner. So the top
level should balance the neighbours' registers to the block's mean arrival,
which puts the block's clock pin that much earlier in the top level's tree,
like a sink with its own insertion delay.

For example, in functional mode at SS an edge that reaches ``clk_core`` at
time 0 reaches the core registers at 211.3 ps on average. A neighbour whose
flop sees that edge at 211.3 ps has the 500 ps input budget of ``enq_desc``
from its own edge to the block's pin, and may change ``enq_desc`` from that
edge on, since the minimum input delay is 0. In the other direction
``enq_ready`` leaves the neighbour 500 ps from the pin to a flop that sees
the next edge at the same time. It may change right after the reference
edge, so the neighbour's hold must be met by its own wiring and clock. Any
difference between the neighbour's clock and the block's mean moves
straight into those margins.

In capture the functional ports keep their functional budgets, counted from
the later capture arrival (246.1 ps for the core domain at SS). A tree
balanced for functional mode therefore gives the west and east inputs about
35 ps less hold margin and the outputs about 35 ps less setup margin in
capture at SS, and about 22 ps at FF. In shift every port has 4 ns. The
scan ports count from ``scan_clk`` at the two control registers (92.9 ps at
SS), and the functional ports from the shift clock of their own domain.

Hold margin
-----------

Run r13 finds +18.8 ps of hold slack at FF in every mode, where the worst
path runs from ``u_evict_engine/remaining[0]`` to a scan input in the page
allocator. At SS the worst hold is +46.2 ps. The router's reading of the
same layout (``make worst_paths``) puts the completion inputs lowest at FF.
There the path from ``cpl_data[29]`` to its first register holds +15.2 ps
in func, +13.2 ps in capture and +10.0 ps in shift, and ``cpl_data[25]``
and ``cpl_data[22]`` follow within 2 ps. These are input paths, so their
margin also depends on how the top level drives ``cpl_data``. Hold
repair works to a margin of 22 ps, which leaves room for the 4 to 6 ps of a
block's internal hold that flat timing at the top level can take.

Resets
------

``rst_core_n``, ``rst_mem_n`` and ``presetn`` are asynchronous and active
low. They may be asserted and released at any time, since the block
synchronizes them, and each must stay low for at least 100 ns with its clocks
running (*Kimbolton-QM interface, Resets*). The specification (Resets,
Minimum lengths) derives that figure from the need of 40 ns for each reset,
four ``pclk`` periods, and the interface page
says what each reset does alone. The block needs no order among the three,
because each is released through a synchronizer in every domain that it
reaches.

At power-on all three are asserted together. Whenever ``rst_core_n`` and
``rst_mem_n`` are low at the same moment, however briefly, the eviction
engine restarts its epoch from 0, and new commands can carry the same epoch
as commands still in flight. A late completion of such a command would then
be taken as current. The top level must therefore keep the two resets
apart, never overlapping, unless it resets or flushes the HBM side with
them, as at power-on. For example, ``rst_core_n`` low from 0 to 100 ns and
``rst_mem_n`` low from 50 to 150 ns restart the epoch. A ``rst_mem_n`` or
``rst_core_n`` alone leaves the HBM side running, and the epochs keep its
old completions apart.

In test mode the synchronizers are bypassed and the resets reach the logic
directly. The tester holds them high through every shift and capture.

The HBM side
------------

The eviction command is a valid/ready transfer on ``clk_mem``. The
completion has no ready, and the block judges each one by the epochs that it
carries (*Kimbolton-QM interface, Completion*). The HBM side must keep these
rules:

- Return every command's slot exactly once, with the command's five-bit
  epoch. Bits 60:59 of the command go back in bits 6:5 of the completion,
  and bits 63:61 in bits 24:22.
- Return each slot before 32 further resets of the engine have ended. A
  slot return held longer can match the current epoch again and free a slot
  that is in use.
- Free a page only once its last byte has been written and drained, that is
  after a command ending at offset 65,536 of that page. A page that is still
  a VOQ's tail page is written again by the VOQ's next command.
- Return with each page free, in ``free_epoch``, the epoch of the command
  that ended the page. Take it from that command when it arrives and keep it
  with the page's pending free. Never take it from a later command to the
  same page number. After a core reset the block hands out page numbers
  afresh, so a new command can write a page whose old data is still waiting
  to be drained, and its epoch would make the old free look current.
- Discard a page free, without sending it, once 32 or more resets of the
  engine have ended since the command that ended its page issued. The
  five-bit epoch can then no longer show whether a core reset came in
  between. The page stays taken until the next core reset, which sets all
  pages free.
- Treat the data of every command issued before a core reset as void once
  that reset begins, and stop draining it. The block hands out every page
  again at once after its initialization, so a new command can write a page
  whose old data is still in HBM. Its page free may still be sent, and the
  block drops and counts it.
- Carry out every command that it takes, also one taken at the edges
  after a reset's assertion at which the block still offers it: such a
  command has issued, and after a memory reset the block counts its bytes
  as sent to HBM (release 1.6; *Kimbolton-QM interface, Resets*).
- Present no completion while ``rst_mem_n`` or ``rst_core_n`` is low, and
  none before the fourth rising edge of ``clk_mem`` after the later of the
  two rises. Such a completion is ignored, page free included, and the page
  is then lost until the next core reset.

Thirty-two resets of the engine take at least 3.2 us, since each lasts at
least 100 ns, so an HBM side that returns each slot within 3.2 us of its
command keeps the bound on slot returns without counting resets. Page frees
need the explicit discard, because a VOQ can keep data in HBM for as long as
its port is paused, so a page can wait for its free over many memory
resets. What counts as one reset of the engine is given in *Kimbolton-QM
interface, Resets*. The HBM side may count each fall of ``rst_core_n`` and
of ``rst_mem_n``, because counting two overlapping resets as two only
discards a free earlier than needed.

The HBM side need not hold back the page frees of commands issued before a
core reset, nor the slot returns of commands issued before any reset of the
engine. The block drops them and counts them in ``OLD_PAGE_FREES`` and
``OLD_COMPLETIONS``.

The packet pipeline
-------------------

Descriptors and dequeue events carry timestamps, and the block files queues
by them against its own time base ``now``. The two must be the same counter.
The block has no port that gives ``now`` to the packet pipeline (see Open
items), so the packet pipeline keeps a copy: a 16-bit counter on
``clk_core``, held at zero while ``rst_core_n`` is low, that advances every
``2^ts_shift`` cycles of a free-running prescaler started with it. The
block's own copy starts counting at the third or fourth rising edge of
``clk_core`` after ``rst_core_n`` rises, because of the reset synchronizer.
The pipeline's copy must start at the fourth, so that it is never ahead of
``now``. A stamp that lags by a cycle only makes a head look one tick older,
but a stamp that is ahead at a bucket change is filed as the oldest queue.

The setting of ``ts_shift`` reaches the core at a cycle that the pipeline
can't see. It is changed only with traffic stopped and is followed by a core
reset, so that both copies restart together. ``presetn`` alone leaves the
block's ``ts_shift`` as it was. ``ts_shift`` must also be large
enough that the wheel, 2^(16 + ts_shift) core cycles, spans the longest time
a packet can wait, because a dequeue event whose new head is older than that
is taken for a young head.

VOQ ``v`` lives in bank ``v[2:0]``, and each bank takes one access a cycle.
The VOQ numbering should spread busy queues over ``v[2:0]``, because
arrivals concentrated on one bank lose admission cycles to that bank's
dequeues and sweep operations, and then fall below line rate.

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
Traffic may start once ``enq_ready`` is high after it.
``STATUS.core_clearing`` and ``STATUS.mem_init`` show the two
initializations.

Test
----

In releases 1.0 to 1.2 ``test_mode`` is static. It is set before a test
session and cleared after it, each time with every clock stopped, and all
three resets are asserted before functional use follows.

Release 1.3 changes mode with the PLL clocks running, at any phase. The
tester keeps to these rules (*Kimbolton-QM specification, Release 1.3*):

#. Both PLL clocks run from each change of ``test_mode`` until 10 ns after
   it. If one stops in that time, the 10 ns count again once it runs. Test
   mode needs both PLL clocks.
#. From 10 ns before a change until 10 ns after it, ``scan_clk`` is held low
   or ``scan_en`` is held low.
#. ``test_mode`` falls only while ``scan_en`` is high, or once it has been low
   for at least 20 ns, and with the three resets released from 10 ns before
   the fall until 10 ns after it.
#. The first shift edge, the first capture and the first functional cycle
   that counts come at least 10 ns after the change. All three resets are
   asserted before functional use, as before. After a capture, the first
   shift edge comes at least 25 ns after the ``scan_clk`` edge behind which
   ``scan_en`` fell, so that the controllers' last pulse is followed by a
   whole low phase.
#. ``scan_clk`` is never stopped high.

While a domain's reset is asserted outside test mode, its controller passes
the PLL clock whatever state its enables hold, so the domains are clocked
from the first PLL edge after power-up. An entry closes the PLL path within
3.5 PLL periods and opens the test path one period later. An exit opens the PLL path within 5 periods, so the first
functional clock edge comes at most 6.25 ns after ``test_mode`` falls. The
APB clock mux still switches on ``test_mode`` alone, so the APB domain can
see a short phase at a change unless ``pclk`` and ``scan_clk`` are both low.
The shift after an entry and the reset after an exit make that harmless.
Release 1.5 replaces that mux with a select of the controllers' kind and
adds rules of its own (*Release 1.5 at 900 MHz*).

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain. The table gives their lengths and inversions on
the r13 layout, from the chain list that ``make eco_checks`` reads, which
also names every element from ``scan_in`` to ``scan_out``. The same target
runs the scan shift simulation through every chain of the r13 netlist,
which measured the lengths and inversions of the table on all 16 chains. An
inverting chain gives at ``scan_out`` the complement of what entered at
``scan_in``.

.. list-table:: Scan chains, r13 layout
   :header-rows: 1

   * - Chains
     - Domain
     - Elements each
     - Inverting
   * - 0
     - core
     - 679
     - no
   * - 1, 2
     - core
     - 680
     - no
   * - 3 to 8
     - core
     - 679
     - yes
   * - 9
     - APB
     - 521
     - yes
   * - 10
     - APB
     - 553
     - yes
   * - 11, 12
     - APB
     - 520
     - no
   * - 13
     - memory
     - 545
     - yes
   * - 14
     - memory
     - 543
     - yes
   * - 15
     - memory
     - 600
     - yes

There are 9,915 elements in all, and the longest chain needs 680 shift
cycles, 6.8 us at 100 MHz. A test pattern runs as follows.

#. Shift with ``test_mode`` and ``scan_en`` high. Every chain shifts on
   ``scan_clk``, and ``scan_en``, ``scan_in`` and ``scan_out`` have 4 ns
   budgets against it, counted from the edge's arrival at the two control
   registers (see Port budgets). So ``scan_in`` and ``scan_en`` may change
   from 0 to 4 ns after each rising edge, and ``scan_out`` is stable from
   about 6 ns after one rising edge to the next.
#. Load the pulse counts. The first element of chain 0 is controller A's
   control register and that of chain 15 is controller B's, so the last bit
   shifted in on ``scan_in[0]`` and ``scan_in[15]`` is the pulse count of
   the core and memory controller. A 1 asks for two capture pulses, a 0 for
   one. The register shifts only in shift mode and holds otherwise.
#. Capture. ``scan_en`` falls at most 4 ns after a rising edge of
   ``scan_clk`` and must then stay low for at least two ``scan_clk``
   periods. Each controller releases its one or two PLL pulses within
   15.0 ns (core) or 16.3 ns (memory) of that ``scan_clk`` edge. The APB
   domain captures on every rising edge of ``scan_clk`` while ``scan_en`` is
   low, and the tester may stop ``scan_clk`` to give it none.
#. Raise ``scan_en`` and shift the result out while the next pattern goes
   in.

The tester holds the functional inputs steady from the fall of ``scan_en``
to its rise, since the capture pulses come from the PLLs and are not timed
against the tester. The PLLs must run during capture. In release 1.3 each
capture pulse rises on the seventh PLL rising edge after the ``scan_en``
latch takes its low value, and the second, if asked for, on the eighth. In
silicon the synchronizer can add one edge. The controller simulation and the
scan shift simulation cover this sequence.

Estimates
---------

The four RAMs have typical-only views and the specification's stated power,
so these figures are estimates:

- every timing figure of a path that starts or ends at a RAM, in every mode
  and at every corner, and the arcs of the timing models that pass a RAM
- fast-corner hold, worst +18.8 ps in every mode
- the power at the workload, 48.1 mW, of which 35.1 mW is the RAMs' stated
  power
- the static drop of 1.76% (VSS) and 1.40% (VDD), and the current of about
  69 mA

The RAMs' clock pins load the clock trees with their typical pin capacitance
at both corners. In run r13 the clock pin of bank 0 is the latest sink of
the core tree in func at both corners, and the two RAMs of the memory tree
lie well inside its spread. In every mode the earliest and latest registers
of each tree lie within 0.1 ps of its earliest and latest sinks (``make
clock_arrival`` against ``make clock_report``), so the clock figures above
rest on the views only through that load.

Changes from release 1.0
------------------------

Release 1.0 left two rules to the HBM side: send no page free after a core
reset for a command issued before it, and return each completion before four
further resets of the engine. Release 1.1 keeps both in the block, with a
five-bit epoch, a page free judged by the epoch of its own command, and a
count of the resets since the last core reset (*Kimbolton-QM specification,
Release 1.1: epochs across resets*). Every port keeps its name, width and
place, and only bits that were reserved take a meaning.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - ``evict_cmd[63:61]``
     - reserved, zero
     - ``epoch[4:2]``
   * - ``cpl_data[24:22]``
     - reserved
     - ``epoch[4:2]`` of the command whose slot is returned
   * - ``cpl_data[29:25]``
     - reserved
     - ``free_epoch``
   * - ``ID``
     - 0x4B514D01
     - 0x4B514D02
   * - address 0x028
     - unused, reads zero with ``pslverr`` high
     - ``OLD_PAGE_FREES``
   * - page free of a command issued before the last core reset
     - applied, so the HBM side had to withhold it
     - dropped and counted
   * - slot returns held over resets of the engine
     - told apart over up to 3 resets
     - told apart over up to 31 resets

Release 1.1 is not a drop-in for an HBM side built for 1.0. Such a side
returns zeros in ``cpl_data[29:22]``, so after the first core reset all
page frees would be dropped, and once the epoch reaches 4 all slot returns
too, and eviction would stop. Software can tell the releases apart by
``ID``.

The ECO keeps the outline, the pins, the supply straps and the reserved
tracks of the 1.0 layout (run r07). It adds 2,258 cells and removes 891,
puts its new registers on existing clock leaves and on scan chains of their
own domains, and routes 5,949 nets again. The figures of this page are those
of the 1.1 layout, signed off by run r13. The figures that a top level or a
test program built for 1.0 may rely on changed as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r07)
     - 1.1 (r13)
   * - standard cells, SLVT share
     - 56,670, 5.3%
     - 58,037, 5.2%
   * - registers of the memory and APB domains
     - 1,618 and 2,089
     - 1,701 and 2,121
   * - mean clock arrival at the registers, func at SS, core / memory / APB
     - 210.8 / 182.2 / 223.4 ps
     - 211.3 / 183.9 / 228.4 ps
   * - skew of the memory domain, SS / FF
     - 7.8 / 8.1 ps
     - 25.0 / 17.1 ps
   * - length of chains 10, 13, 14 and 15
     - 521, 535, 535 and 535
     - 553, 545, 543 and 600
   * - chain 15
     - not inverting
     - inverting
   * - scan elements in all
     - 9,800
     - 9,915
   * - worst hold at FF
     - +13.9 ps (shift, from ``scan_in[9]``)
     - +18.8 ps (every mode)

Speed grade 1.2 at 1 GHz
------------------------

Release 1.2 is a speed grade: release 1.1's function laid out again with
``clk_core`` at 1.000 ns in func and capture (*Kimbolton-QM specification,
Speed grade: 1 GHz core*). ``clk_mem`` stays at 1.25 ns, and ``pclk`` and
``scan_clk`` at 10 ns. The grade has release 1.1's outline, macro placement,
power grid, reserved M7 tracks, pins and pin order, so it takes 1.1's slot
with the same abstract. Its placement, scan chains, clock trees and routing
are its own. ``make GRADE=1ghz views`` writes its views into
``build/views_1ghz``, beside those of 1.1 in ``build/views``, and ``make
GRADE=1ghz lef_compare`` holds its LEF to 1.1's: same outline, pins, pin
order, directions and shapes. The grade's sign-off run r19 holds ports,
pins, pin order and outline to 1.1's final layout.

What the top level changes for the grade:

- The core period, 1.000 ns in func and capture, and in shift for the
  controllers' pulse logic, with the same uncertainties (35 / 8 ps).
- The reference arrivals of the port budgets. The budgets keep their
  picoseconds and still count from the mean clock arrival at the registers
  of each domain, which moves with the grade's trees (func at SS, from the
  clock port).
- Power and drop, which change little: the macros' power is as the
  specification states it, and the cells' activity at 1 GHz adds 0.3 mW.
- ``ts_shift``, chosen again for the grade, because the time base counts
  core cycles: at ``ts_shift = 0`` a bucket lasts 2.048 us and the wheel
  65.5 us, against 2.28 us and 72.8 us at 900 MHz. The wheel must still
  span the longest time that a packet waits.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 900 MHz (r13)
     - 1.2 at 1 GHz (r19)
   * - mean clock arrival at the registers, func at SS, core / memory / APB
     - 211.3 / 183.9 / 228.4 ps
     - 219.9 / 196.0 / 214.3 ps
   * - the same at FF
     - 141.6 / 120.2 / 151.4 ps
     - 145.5 / 128.5 / 141.5 ps
   * - capture arrival of the core domain, SS
     - 246.1 ps
     - 254.9 ps
   * - skew, core / memory, worst corner
     - 20.0 / 25.1 ps
     - 18.3 / 6.5 ps
   * - insertion delay, core / memory, worst mode (shift, SS)
     - 299.9 / 279.3 ps
     - 320.7 / 291.2 ps
   * - worst setup at SS, func / shift / capture
     - +44.3 / +95.6 / +44.3 ps
     - +36.8 / +58.5 / +36.8 ps
   * - worst hold at FF, every mode
     - +18.8 ps
     - +18.0 ps
   * - power at TT with the workload, static drop VSS / VDD
     - 48.1 mW, 1.76% / 1.40%
     - 48.4 mW, 1.77% / 1.33%
   * - standard cells, SLVT share
     - 58,037, 5.2%
     - 58,737, 5.3%
   * - scan chains: lengths of chains 9 to 15, inverting chains
     - 520 to 600; 3 to 10 and 13 to 15
     - 528 to 563; 3 to 10 and 14
   * - scan elements in all
     - 9,915
     - 9,915

The grade's worst setup path at SS runs inside the enqueue pipeline's S5
(``s5_word[24]`` to ``s5_word[0]``), and its worst hold at FF from the fill
counter to the status snapshot of the register block. The scan chains are
the grade's own: the test program takes their lengths and inversions from
the grade's chain list (``build/flow_1ghz/chains.txt``), which the scan
shift simulation measured on all 16 chains of the grade's netlist.

Release 1.3: mode changes with the clocks running
-------------------------------------------------

Release 1.3 changes both clock controllers so that ``test_mode`` may change
with the PLL clocks running (*Test*). It is a functional ECO on the routed
layouts of releases 1.1 and 1.2, in ``build/occ`` (900 MHz) and
``build/1ghz_occ`` (1 GHz), and each keeps its base release's outline, pins,
pin order and abstract: ``make GRADE=occ views`` and ``make GRADE=1ghz_occ
views`` write the views beside those of the base releases, and the LEF
comparison finds the same outline, pins, pin order, directions and shapes.

What the top level changes from 1.1 and 1.2:

- The mode-change rules of *Test*, in place of stopping every clock. The
  first functional clock edge after ``test_mode`` falls comes at most
  6.25 ns later, and the test path is open at most 5.6 ns after it rises.
- The resets stay released around a fall of ``test_mode``.
- Nothing else. The block has no new port, timing arc or constraint that the
  top level sees. Inside, each mode holds the controllers' new selects by
  case analysis on the select pins of their output cells, in the
  constraints that come with the views. Clock insertion moved by at most
  0.4 ps, and the port budgets keep their reference arrivals.

Release 1.4 at 900 MHz
----------------------

Release 1.4 is release 1.3's function laid out again at 900 MHz from
synthesis, with clock gates on the registers' own enables and with spare
cells for later metal-only fixes (*Kimbolton-QM specification, Release 1.4:
laid out again with spare cells and lower power*). It takes release 1.1's
slot with release 1.1's abstract: ``make GRADE=1v4 views`` writes its views
into ``build/views_1v4``, and ``make GRADE=1v4 lef_compare`` finds the same
outline, pins, pin order, directions and shapes as release 1.1's LEF. Its
placement, scan chains, clock trees and routing are its own, so the figures
below are those of its own layout (run r31), and replace those of the
earlier sections for a top level that takes release 1.4.

What the top level changes from 1.3 at 900 MHz:

- Nothing in the protocol. The mode changes of *Test*, the resets, the
  register programming and the HBM side's rules are release 1.3's.
- Power. The block draws 45.2 mW at TT on the workload, against 48.1 mW,
  so each copy takes about 64.6 mA at 0.70 V instead of 69 mA. Static IR
  drop stays at 1.76% (12.3 mV at TT).
- Clock arrival. The gated registers put the mean arrival of the core
  registers in func at SS at 219.0 ps from the clock port (211.3 ps in
  release 1.1), that of the memory registers at 198.5 ps and that of the
  APB registers at 207.4 ps. At FF the core mean is 145.2 ps. The hand-off
  SDC files carry these arrivals into the port budgets, as before, so a top
  level balanced to release 1.1's means must move the block's clock pins
  by the difference. Insertion is at most 317.2 ps (core, shift, SS) and
  the skew at most 21.7 ps (core) and 15.0 ps (memory).
- Hold. The worst hold at FF is +14.9 ps in shift and +17.0 ps in func,
  against +18.8 ps in release 1.3.
- Scan chains. There are still 16 chains and 9,915 elements, each chain in
  one domain, but their order and lengths are the layout's own:

.. list-table:: Scan chains, release 1.4 (r31)
   :header-rows: 1

   * - Chains
     - Domain
     - Elements each
     - Inverting
   * - 0
     - core
     - 679
     - no
   * - 1, 2
     - core
     - 680
     - no
   * - 3 to 8
     - core
     - 679
     - yes
   * - 9, 10
     - APB
     - 529
     - yes
   * - 11, 12
     - APB
     - 528
     - no
   * - 13
     - memory
     - 562
     - no
   * - 14
     - memory
     - 563
     - yes
   * - 15
     - memory
     - 563
     - no

The chain list (``build/1v4/chains.txt``) names every element, and the scan
shift simulation measured the lengths and inversions above on all 16
chains of the final netlist. The longest chain still needs 680 shift
cycles. Clock gates sit ahead of 1,840 core and memory registers, and
``scan_en`` opens each of them, so a shift reaches every register as
before.

Spare cells
~~~~~~~~~~~

The block carries 88 groups of spare cells, each of 15 gates, 2 flops and
4 tie cells in one row, all RVT: 2 each of ``INVx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1`` and ``DFFHQNx1``, and one
each of ``NAND3x1``, ``AO22x1`` and ``XOR2x1``, with ``TIELOx1`` ties. Every
input sits on a tie of its own group, every output is open, and no spare is
on a scan chain or a clock tree. The cells are named
``spare_gNN_<cell>K`` and the ties ``spare_gNN_tieK``. Every point of the
standard-cell area has a whole group within 11.5 um and four groups within
39.2 um (``make GRADE=1v4 spare_cells``). A metal-only fix takes a spare's
inputs off its tie net and keeps the base layers, as the specification
describes. The table gives the centre of each group, counted from the
die's lower-left corner.

.. include:: spare_cells_1v4.rst

Release 1.5 at 900 MHz
----------------------

Release 1.5 gives the APB domain a clock select of the controllers' kind,
so that no clock of the block shows a phase under half a period at a
change of ``test_mode`` (*Kimbolton-QM specification, Release 1.5: a
metal-only fix of the APB clock select*). It is made in metal on release
1.4's layout from two of its spare groups: every cell keeps its master and
its place, fill too, so release 1.4's placement, scan chains, clock trees,
power and abstract carry over. ``make GRADE=1v5 views`` writes its views
into ``build/views_1v5``.

What the top level changes from release 1.4:

- The rule that ``pclk`` and ``scan_clk`` are both low at a change goes.
  ``pclk`` may run at any phase to a change, and ``scan_clk`` may be at
  either level at the change itself.
- The tester keeps to the rules of *Test* with these additions, in
  ``pclk`` periods (50 ns at 100 MHz):

  #. ``pclk`` runs from each change until 5 periods after it, and for 5
     periods after power-up before the first change or, in a block that
     powers up in test mode, the first shift.
  #. ``scan_clk`` is held low from 1 period after a change until 5 periods
     after it, whatever ``scan_en`` does, since the APB domain takes
     ``scan_clk`` without the scan gate. A tester with a freely running
     scan clock stops it for those 40 ns.
  #. ``presetn`` stays released from 10 ns before an exit until 5 periods
     after it, the first shift comes at least 5 periods after an entry, and
     the first APB access at least 5 periods after an exit.

  Under these rules the APB domain loses no shift edge. An entry opens its
  ``scan_clk`` path at most 4.5 ``pclk`` periods after the change, and an
  exit gives its first ``pclk`` pulse at most 5 periods after it.
- The test-mode constraints define ``pclk`` in shift and capture too,
  since the select's flops run on it in every mode. The hand-off SDC files
  of release 1.5 do so.
- Clock arrival. The select's flops load ``pclk``'s input buffer, so the
  APB registers' mean arrival in func at SS moves to 217.5 ps from the
  clock port (207.4 ps in release 1.4), and 140.4 ps at FF. The core and
  memory arrivals are release 1.4's.
- Nothing else: ports, pins, power, scan chains and the HBM side's rules
  are release 1.4's.

The 1 GHz line keeps release 1.3's static APB mux, and with it the rule
that both APB clocks are low at each change.

The fix uses 12 spares of ``spare_g05`` and ``spare_g17``, beside the APB
clock cell. The groups still whole leave every point of the standard-cell
area within 17.3 um of one and 39.2 um of four
(``make GRADE=1v5 spare_cells``). The table counts the cells of each group
that a fix uses.

.. include:: spare_cells.rst

Release 1.6 at 900 MHz
----------------------

Release 1.6 is the release that the top level takes. It mends ten faults
of the RTL that every earlier release shares (*Kimbolton-QM specification,
Release 1.6: mends of faults found at the ports*). It is laid out again
from its RTL with release 1.4's settings and release 1.5's constraints, in
release 1.1's slot: ports, pins, pin order, outline and abstract are
release 1.1's. ``make GRADE=1v6 views`` writes its views into
``build/views_1v6``, and ``make GRADE=1v6 lef_compare`` finds release
1.1's outline, pins, pin order, directions and shapes in its LEF. Its
placement, scan chains, clock trees and routing are its own, so the
figures below are those of its own layout (final DEF ``baa18765``, signed
off by runs r45, with clock and scan figures from r48), and replace those
of the earlier sections.

What the top level and its neighbours see change from release 1.5:

- The HBM side. ``evict_valid`` and ``evict_cmd`` now change only at
  ``clk_mem`` edges. At a reset of the engine a command can still be
  offered at the first and second rising edges of ``clk_mem`` after the
  assertion, and at the third when the assertion comes within a setup time
  of the first. From the next edge until the engine runs again,
  ``evict_valid`` is low. A command taken at any of those edges has
  issued, and its completion is of the epoch before the reset. After
  ``rst_mem_n`` the block counts it in ``COMMANDS`` and records it as
  issued, so its bytes are not rolled back, and the HBM side must carry it
  out like any other command. After ``rst_core_n`` it is one of the
  commands issued before the core reset. At power-up ``evict_valid`` may
  hold any value at the first two rising edges of ``clk_mem``. A completion presented at the
  first edge after the assertion is still taken, and one at the second
  edge may also be taken when the assertion comes within a setup time of
  the first. The HBM side keeps its completions back from the assertion,
  as before (*Kimbolton-QM interface, Resets*).
- The token buckets stay empty after a reset of the engine until the
  register set has reached the memory domain again, within five ``pclk``
  cycles, so the first command after a reset comes a little later than in
  release 1.5. Settings written during the reset are in force for it.
- ``presetn`` alone leaves the block's ``ts_shift``, so the packet
  pipeline's copy of the time base stays in step. ``STATUS`` bits cleared by
  writing 1 stay clear over ``presetn``.
- The minimum length of each reset is still 100 ns. Its need is now 40 ns
  for every reset, because the register block must see a reset of the
  engine on ``pclk``.
- Admission. After a run of bank conflicts, ``enq_ready`` is high again
  within 32 cycles once the conflicts stop, also under a dequeue in every
  cycle, where release 1.5 could hold it low for as long as the dequeues
  went on.
- Power. The block draws 46.15 mW at TT on the workload (r45), against
  45.2 mW in releases 1.4 and 1.5, so each copy takes about 65.9 mA at
  0.70 V. Static IR drop is 1.75% on VSS and 1.37% on VDD.
- Clock arrival. The layout's own trees put the mean arrival of the
  registers in func at SS at 231.9 ps (core), 194.4 ps (memory) and
  205.0 ps (APB) from the clock ports, and at 152.2, 126.2 and 135.0 ps at
  FF. In capture the core registers' mean at SS is 267.5 ps, from which
  the functional ports' budgets count in that mode (Port budgets). Insertion is
  at most 317.0 ps (core, shift, SS) and the skew at most 23.4 ps (core)
  and 13.3 ps (memory) (``make GRADE=1v6 clock_arrival`` and ``make
  GRADE=1v6 clock_report``, r48). The hand-off SDC files and timing models
  carry these arrivals into the port budgets, so a top level balanced to
  an earlier release's means must move the block's clock pins by the
  difference.
- Hold. The worst hold at FF is +16.1 ps, in shift, and at SS +40.7 ps
  (r45).
- Views. The hand-off timing models and constraints agree with the flat
  timing of the layout within 1.37 ps (``make GRADE=1v6 views_check``,
  r45).
- Scan chains. There are still 16 chains, each in one domain, with 10,455
  elements, but release 1.6 has ten core chains and three APB chains where
  release 1.4 had nine and four. The longest chain needs 706 shift cycles.
  The chain list (``build/1v6/chains.txt``) names every element, and the
  scan shift simulation of the final netlist measured the lengths and
  inversions below on all 16 chains (r48):

.. list-table:: Scan chains, release 1.6 (r48)
   :header-rows: 1

   * - Chains
     - Domain
     - Elements each
     - Inverting
   * - 0
     - core
     - 665
     - no
   * - 1
     - core
     - 666
     - no
   * - 2 to 9
     - core
     - 665
     - yes
   * - 10
     - APB
     - 706
     - no
   * - 11, 12
     - APB
     - 705
     - yes
   * - 13
     - memory
     - 562
     - no
   * - 14
     - memory
     - 563
     - yes
   * - 15
     - memory
     - 563
     - no

Nothing else changes for the top level: ports, pins, the power grid and
its pins, the scan protocol, the clock controllers and the APB clock
select are release 1.5's.

Releases 1.0 to 1.5 keep the ten faults. The spare groups of release 1.6
lie where release 1.4's do, and none is used:

.. include:: spare_cells_1v6.rst

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State in releases 1.1 to 1.6
   * - a port that gives the packet pipeline ``now``
     - not in the block, so the packet pipeline keeps its own copy of the time
       base. The releases leave it out because it would add pins.
