Kimbolton-QM integration notes
==============================

Kimbolton-QM is hardened as one flat block, ``kimbolton_qm``, and is placed
twelve times in the router, once per slice. Each copy talks to the packet
pipeline on its west edge, to the HBM side on its east edge, and to APB,
the tester, the clocks and the resets on its south edge. These notes give
what the top level needs to place, connect, time and test it. The ports and
registers themselves are specified in *Kimbolton-QM interface*, and the
design and its budgets in *Kimbolton-QM specification*.

These notes describe release 1.1, a functional ECO on the 1.0 layout (see
Changes from release 1.0). Every figure below comes from run r07, the
signed-off 1.0 layout of commit 421cc01, whose records are in the project's
run records, and the text names the report or make target that gave it. The
ECO's run and the next layout run will change them.

Hand-off views
--------------

``make views`` writes the hand-off views of the final layout, that of the
release 1.1 ECO, into ``build/views``. The figures in this section are from
the views of the r07 layout, which the ECO starts from.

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
``-min`` figure the one at FF. In func, for example, ``enq_desc`` has a
``-max`` input delay of 720.5 ps, which is its 500 ps budget after a late
arrival of 220.5 ps at SS, and a ``-min`` of 123.5 ps, the early arrival at
FF. The clock table below gives midpoints of early and late instead, so its
figures differ from these.

The top should therefore read setup with these files at SS and hold at FF.
Hold read at SS with them is pessimistic at the inputs and optimistic at
the outputs, by the difference between the two corners' arrivals. In func
at SS, for example, the dequeue inputs read -1.4 ps of hold slack at the
top against +62.3 ps in the block's flat timing.

The timing models' delay arcs (clock to output and input to output) carry
no on-chip variation, while their setup and hold arcs already include the
block's 5% derates. The top must derate the models' cell delays by 0.95
early and 1.05 late, as the ``set_timing_derate -cell_delay`` lines of the
SDC files do, and must set no check derate on them. The models time
``scan_en`` at the opening edge of each clock controller's ``scan_en``
latch, with no setup time, as the block's own timing does, and they have no
arc from ``scan_en`` on to the PLL clocks. In shift at SS the model gives
``scan_en`` 112.1 ps of setup slack against 111.9 ps flat.

Two kinds of constraint do not carry over exactly. A model cannot hold the
maximum delay without clock latency that bounds the scan ports outside
shift mode. In the SDC files, such a bound that ends at an output is looser
by the clock arrival than in the block's constraints, which affects the
reset paths to the outputs in the test modes and ``scan_out`` outside shift.

``make views_check`` times a small top that holds the block as a macro from
its LEF and timing model, and compares each port group's worst slack with
the block's flat timing. The run record *r07: check of the hand-off views*
gives the results and what was not checked. In short, the models agree with
flat timing within 0.52 ps at SS and 2.64 ps at FF in every mode. With the
SDC files every input group agrees within 0.5 ps, and every output group
reads 5 to 37 ps less slack at the top than flat, because one figure per
clock cannot carry the block's common-path credit.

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
along their edge. In r07 the core holds 56,670 standard cells, 3,013 (5.3%)
of them SLVT, and the 14 macros, at 54.5% utilization
(``build/flow/layout_summary.txt``).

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

In r07 VSS drops 1.76% (12.3 mV at TT, 0.70 V) and VDD 1.40% (9.78 mV),
estimates because the RAMs' power is the specification's stated figure.
That is the block's share of the specification's 3% limit. The top level's
own drop, from the bumps to the M7 pins, adds to it, so the chip's budget
must leave room for both. If the chip holds the whole path from the bumps to
the cells to 3%, the top level has 8.7 mV (1.24%) left for its grid at each
copy. Each copy draws about 69 mA at the workload (48.0 mW at 0.70 V, TT).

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
the midpoint of early and late. ``make clock_arrival`` writes these figures
(``build/flow/clock_arrival.txt``).

.. list-table:: Clock arrival from the clock port, run r07, SS / FF (ps)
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
     - 81.3 / 54.5
     - 206.3 / 134.9
     - 210.8 / 141.3
     - 226.2 / 151.5
   * - ``clk_core``
     - capture
     - ``clk_core_out``
     - 6,144
     - 116.5 / 76.6
     - 241.2 / 156.8
     - 245.7 / 163.2
     - 261.1 / 173.5
   * - ``clk_mem``
     - func
     - ``clk_mem_out``
     - 1,618
     - 81.6 / 51.8
     - 178.2 / 115.0
     - 182.2 / 119.1
     - 185.9 / 123.2
   * - ``clk_mem``
     - capture
     - ``clk_mem_out``
     - 1,618
     - 116.3 / 73.6
     - 212.7 / 136.7
     - 216.8 / 140.8
     - 220.5 / 144.8
   * - ``pclk``
     - func
     - ``pclk_out``
     - 2,089
     - 90.4 / 59.1
     - 219.9 / 144.6
     - 223.4 / 148.3
     - 227.1 / 150.6
   * - ``scan_clk``
     - shift
     - ``clk_core_shift``
     - 6,144
     - 155.0 / 98.9
     - 279.6 / 179.1
     - 284.1 / 185.5
     - 299.6 / 195.8
   * - ``scan_clk``
     - shift
     - ``clk_mem_shift``
     - 1,618
     - 161.1 / 101.5
     - 257.5 / 164.6
     - 261.6 / 168.7
     - 265.3 / 172.8
   * - ``scan_clk``
     - shift
     - ``pclk_shift``
     - 2,089
     - 90.3 / 58.4
     - 219.9 / 143.9
     - 223.4 / 147.6
     - 227.1 / 149.9
   * - ``scan_clk``
     - capture
     - ``scan_clk`` (APB domain and both control registers)
     - 2,091
     - 90.3 / 58.4
     - 92.5 / 61.0
     - 223.3 / 147.5
     - 227.1 / 149.9
   * - ``scan_clk``
     - every mode
     - ``scan_clk`` (the two control registers)
     - 2
     -
     - 92.5 / 61.0
     - 92.6 / 61.0
     - 92.6 / 61.0

The limits are 350 ps of insertion delay from the clock port and 80 ps of
skew per fast domain, in every mode. ``make clock_report`` measures both
with the macros' clock pins included, and finds in r07 a skew of 19.9 ps at
SS and 16.6 to 16.7 ps at FF for the core domain, 7.8 / 8.1 ps (SS / FF) for
the memory domain in every mode, and the longest insertion, 299.6 ps, in
shift at SS.

Every bank and wheel macro hangs on a leaf buffer at level 4 of the core
tree, and the two memories of the eviction engine on leaf buffers at level 3
of the memory tree. At SS in func mode their clock pins see the edge at
208.0 to 226.2 ps (core) and at 180.4 and 183.4 ps (memory), up to 15 ps
after the mean of the registers that drive them (``make worst_paths``).

A capture pulse passes the controller's clock gate and OR, so in capture the
core and memory registers see their PLL clock about 35 ps (SS) or 22 ps (FF)
later than in functional mode. In shift every domain runs on ``scan_clk``
through its controller or the APB clock mux. In capture ``scan_clk`` clocks
the APB domain and the two control registers, so its spread of 135 ps at
SS is between those registers and the APB domain and not a skew within a
domain. The six flops of each controller's pulse sequencer run on the raw
PLL clock, which reaches them at 224.0 ps (core) and 193.1 ps (memory) at SS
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
time 0 reaches the core registers at 210.8 ps on average. A neighbour whose
flop sees that edge at 210.8 ps has the 500 ps input budget of ``enq_desc``
from its own edge to the block's pin, and may change ``enq_desc`` from that
edge on, since the minimum input delay is 0. In the other direction
``enq_ready`` leaves the neighbour 500 ps from the pin to a flop that sees
the next edge at the same time. It may change right after the reference
edge, so the neighbour's hold must be met by its own wiring and clock. Any
difference between the neighbour's clock and the block's mean moves
straight into those margins.

In capture the functional ports keep their functional budgets, counted from
the later capture arrival (245.7 ps for the core domain at SS). A tree
balanced for functional mode therefore gives the west and east inputs about
35 ps less hold margin and the outputs about 35 ps less setup margin in
capture at SS, and about 22 ps at FF. In shift every port has 4 ns. The
scan ports count from ``scan_clk`` at the two control registers (92.6 ps at
SS), and the functional ports from the shift clock of their own domain.

Hold margin
-----------

The r07 sign-off run finds +17.5 ps of hold slack at FF on the block's
internal paths in func and capture, where the worst path runs from
``u_evict_engine/remaining[0]`` to a scan input in the page allocator. In
shift the worst FF hold is +13.9 ps, on the input path from ``scan_in[9]``
to a shadow register of the APB register block, so it also depends on how
the top level drives ``scan_in``. At SS the worst hold is +46.2 ps. Hold
repair works to a margin of 22 ps, which leaves room for the 4 to 6 ps of a
block's internal hold that flat timing at the top level can take.

Resets
------

``rst_core_n``, ``rst_mem_n`` and ``presetn`` are asynchronous and active
low. They may be asserted and released at any time, since the block
synchronizes them, and each must stay low for at least 100 ns with its clocks
running (*Kimbolton-QM interface, Resets*). The specification (Resets,
Minimum lengths) derives that figure from the needs of 5 ns for each of the
core and memory resets and 40 ns for ``presetn``, and the interface page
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
Traffic may start once ``enq_ready`` is high after it.
``STATUS.core_clearing`` and ``STATUS.mem_init`` show the two
initializations.

Test
----

``test_mode`` is static. It is set before a test session and cleared after
it, each time with every clock stopped, and all three resets are asserted
before functional use follows.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain. The table gives their lengths from the scan
stitching of r07 (``build/flow/chains.txt``, which also lists every element
from ``scan_in`` to ``scan_out``), and the scan shift simulation on the r07
netlist measured the same lengths and inversions. An inverting chain gives
at ``scan_out`` the complement of what entered at ``scan_in``.

.. list-table:: Scan chains, run r07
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
     - 521
     - yes
   * - 11, 12
     - APB
     - 520
     - no
   * - 13, 14
     - memory
     - 535
     - yes
   * - 15
     - memory
     - 535
     - no

There are 9,800 elements in all, and the longest chain needs 680 shift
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
against the tester. The PLLs must run during capture. The controller
simulation and the scan shift simulation cover this sequence.

Estimates
---------

The four RAMs have typical-only views and the specification's stated power,
so these figures are estimates:

- every timing figure of a path that starts or ends at a RAM, in every mode
  and at every corner, and the arcs of the timing models that pass a RAM
- fast-corner hold, worst +13.9 ps in shift and +17.5 ps in func and capture
- the power at the workload, 48.0 mW, of which 35.1 mW is the RAMs' stated
  power
- the static drop of 1.76% (VSS) and 1.40% (VDD), and the current of about
  69 mA

The RAMs' clock pins load the clock trees with their typical pin capacitance
at both corners. In r07 the clock pin of bank 0 is the latest sink of the
core tree in every mode at both corners, and that of the tail page memory
the latest of the memory tree at FF. The latest register lies within 0.1 ps
of each (``make clock_arrival``), so the clock figures above rest on the
views only through that load.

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
tracks of r07. It adds cells, puts its new registers on existing clock
leaves and on a scan chain of their own domain, and routes the changed nets
again. The chain lengths of the memory and APB domains, the cell count and
the timing, clock and power figures of this page are those of r07 until the
ECO's run is recorded.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State in release 1.1
   * - a port that gives the packet pipeline ``now``
     - not in the block, so the packet pipeline keeps its own copy of the time
       base. Release 1.1 leaves it out because it would add pins.
