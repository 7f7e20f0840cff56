Kimbolton-QM interface
======================

This page gives what is seen at the ports and registers of ``kimbolton_qm``,
fully enough to build a testbench from it. The design itself, its units and
their timing are in the specification. Byte counts are unsigned and saturate,
timestamps are 16-bit and wrap, and every field is little-endian within its
bus (bit 0 is the least significant bit of the lowest field).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz, through clock controller A
   * - ``clk_mem``
     - in
     - 1
     -
     - south
     - memory clock, 800 MHz, through clock controller B
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan clock, 100 MHz, test modes only
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - south
     - memory domain reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB domain reset, active low
   * - ``enq_valid``
     - in
     - 1
     - clk_core
     - west
     - enqueue descriptor valid
   * - ``enq_desc``
     - in
     - 64
     - clk_core
     - west
     - enqueue descriptor
   * - ``enq_ready``
     - out
     - 1
     - clk_core
     - west
     - the block takes a descriptor in this cycle if ``enq_valid`` is high
   * - ``deq_valid``
     - in
     - 1
     - clk_core
     - west
     - dequeue event valid (no ready)
   * - ``deq_event``
     - in
     - 48
     - clk_core
     - west
     - dequeue event
   * - ``verdict_valid``
     - out
     - 1
     - clk_core
     - west
     - verdict valid, one per accepted descriptor, in order
   * - ``verdict_data``
     - out
     - 16
     - clk_core
     - west
     - verdict
   * - ``evict_valid``
     - out
     - 1
     - clk_mem
     - east
     - eviction command valid
   * - ``evict_cmd``
     - out
     - 64
     - clk_mem
     - east
     - eviction command
   * - ``evict_ready``
     - in
     - 1
     - clk_mem
     - east
     - the HBM side takes the command in this cycle
   * - ``cpl_valid``
     - in
     - 1
     - clk_mem
     - east
     - completion valid (no ready)
   * - ``cpl_data``
     - in
     - 32
     - clk_mem
     - east
     - completion
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - south
     - APB requester side
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - south
     - APB completer side
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional mode, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable, used only when ``test_mode`` is 1
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - scan chain outputs

A valid/ready transfer takes place at a rising edge at which both are high.
``enq_valid`` and ``enq_desc`` may change at any edge at which ``enq_ready``
is low, and only a descriptor that is taken is judged. ``deq_valid`` and
``cpl_valid`` have no ready: every event presented is taken, except as stated
under resets below.

Enqueue descriptor
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``voq``
     - virtual output queue, 0 to 1,023
   * - 12:10
     - ``class``
     - traffic class, 0 to 7, fixed for a VOQ by the packet pipeline
   * - 26:13
     - ``length``
     - packet length in bytes, 0 to 16,383
   * - 42:27
     - ``ts``
     - arrival timestamp in the slice's time base
   * - 63:43
     - reserved
     - ignored

Each accepted descriptor is judged against the queue word of its VOQ as left
by every earlier accepted descriptor and every earlier dequeue event, in the
order in which they were taken (an arrival and a dequeue taken at the same
edge: the dequeue first). With ``Q`` the VOQ's on-chip plus off-chip bytes
before the arrival, ``R`` the class's reciprocal drain rate and ``L`` the
class's byte limit (see the registers):

- the arrival is dropped when ``Q > L``, and admitted otherwise;
- an admitted arrival adds ``length`` to on-chip bytes, saturating at
  16,777,215;
- if ``Q`` was zero, an admitted arrival sets the head timestamp to ``ts``;
- if on-chip bytes were zero and are not any more, the VOQ is filed in the age
  wheel under bucket ``head_ts[15:11]``.

A dropped arrival changes nothing but the drop counter.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``drop``
     - 1 if the arrival was dropped
   * - 14:0
     - ``sojourn``
     - predicted sojourn ``min((Q * R) >> 10, 32767)``, the same ``Q`` as the decision

One verdict comes out for each accepted descriptor, in acceptance order.
Without contention for its bank, ``verdict_valid`` is high in the eighth cycle
after the accepting edge: a descriptor taken at edge ``n`` gives its verdict
in the cycle that begins at edge ``n + 8``. Each cycle that the arrival waits
for its bank adds one. ``verdict_data`` is zero whenever ``verdict_valid`` is
low.

Dequeue event
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``voq``
     - virtual output queue
   * - 23:10
     - ``bytes``
     - bytes sent, 0 to 16,383
   * - 39:24
     - ``head_ts``
     - arrival timestamp of the VOQ's new head packet
   * - 47:40
     - reserved
     - ignored

A dequeue takes ``bytes`` from off-chip bytes first, because the evicted part
is the older part of the queue, and any remainder from on-chip bytes, in one
update. If the remainder is more than the on-chip bytes, both counts become
zero and the sticky ``deq_underflow`` bit is set. The head timestamp becomes
``head_ts``. A dequeue does not touch the age wheel: a queue left without
on-chip bytes keeps its wheel bit until a pick finds it stale.

Eviction command
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``voq``
     - virtual output queue whose bytes move
   * - 23:10
     - ``page``
     - 64 KB page in HBM, 0 to 16,383
   * - 39:24
     - ``offset``
     - byte offset within the page
   * - 51:40
     - ``length``
     - bytes, 1 to 2,048
   * - 54:52
     - ``channel``
     - pseudo-channel, equal to ``page[2:0]``
   * - 58:55
     - ``slot``
     - command slot, 0 to 15, returned by the completion
   * - 63:59
     - ``epoch``
     - the engine's reset epoch when the command issues, 0 to 31, returned
       by the completion with the slot (see Resets for how it changes)

``evict_cmd`` holds no defined value while ``evict_valid`` is low. Once
offered, ``evict_valid`` and ``evict_cmd`` hold until ``evict_ready`` takes
the command, and only a reset of the engine withdraws it (Resets gives the
edges at which it is still offered).

A command never crosses a 64 KB page: ``offset + length`` is at most 65,536.
The commands of one VOQ go out in order, and each continues where the last one
of that VOQ ended, so that the VOQ's data in HBM is one list of pages. A
command goes out only when its pseudo-channel's token bucket holds at least
2,048 tokens, and takes ``length`` tokens.

Completion
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``slot_valid``
     - the completion returns a command slot
   * - 4:1
     - ``slot``
     - the command's slot
   * - 6:5
     - ``epoch[1:0]``
     - the epoch of the command whose slot is returned, low bits
   * - 7
     - ``free_valid``
     - the completion frees a page
   * - 21:8
     - ``free_page``
     - the page that the HBM side has drained
   * - 24:22
     - ``epoch[4:2]``
     - the epoch of the command whose slot is returned, high bits
   * - 29:25
     - ``free_epoch``
     - the epoch of the command that ended the freed page, the one that
       wrote its last byte (offset 65,535)
   * - 31:30
     - reserved
     - ignored

A completion is judged in the ``clk_mem`` cycle after it is taken, against
the engine's epoch and core age (see Resets). Its slot return and its page
free are judged apart, each by its own epoch field:

- A slot return (``slot_valid`` set) frees the slot if the five-bit epoch
  ``{cpl_data[24:22], cpl_data[6:5]}`` equals the current epoch. Otherwise it
  is dropped and counted in ``OLD_COMPLETIONS``, and the slot of the same
  number is not touched.
- A page free (``free_valid`` set) is applied if
  ``(epoch - free_epoch) mod 32`` is at most the core age. Otherwise it is
  dropped and counted in ``OLD_PAGE_FREES``. Within the bound given under
  *Epoch and core age*, the test holds exactly when the command that ended
  the page issued after the last core reset.

For example, a core reset ends with the epoch at 6 and the core age at 0,
and two memory resets follow, which leave 8 and 2. A page free with
``free_epoch`` 7 has an age of 1 and is applied. One with ``free_epoch`` 5,
whose command issued before the core reset, has an age of 3 and is dropped,
because the page was set free when the core reset ended and may belong to
another VOQ by now.

Page frees that are applied wait in an eight-entry free queue, which frees
one page every two ``clk_mem`` cycles. The HBM side may therefore send page
frees in every cycle for eight cycles, and no more than one in two cycles on
average. A free that finds the queue full is lost without being counted, and
its page stays taken until the next core reset. Only a core reset empties
the queue and sets all pages free again, so a memory reset neither clears
nor stops the queue. A completion presented at the first ``clk_mem`` edge
after a reset's assertion is taken. From the second edge until the engine
runs again none is taken, except that one at the second edge may be taken
when the assertion comes within a setup time of the first (see *Requests
that meet*).

Registers
---------

The APB interface is APB4 without ``pprot`` and ``pstrb``. Accesses are 32-bit
words and ``paddr[1:0]`` are ignored. Any access to an address that no
register uses returns ``pslverr`` high, and a read of it returns zero. Bits
that no field uses read as zero. Writes to read-only registers are ignored
without an error. ``pready`` is high in the access phase except during a
write to ``RATE`` or ``BOUND``, which holds it low for 40 cycles or less while
the byte limit is computed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B514D02
     - block identifier, release 1.1
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``evict_enable``, [11:8] ``ts_shift``
   * - 0x008
     - ``FILL_THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - on-chip fill in bytes above which selection runs
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``deq_underflow`` (W1C), [1] ``sweep_late`` (W1C), [8] ``core_clearing``, [9] ``mem_init``
   * - 0x010
     - ``DROPS``
     - RO
     - 0
     - dropped arrivals, wraps
   * - 0x014
     - ``DEQ_DISCARDS``
     - RO
     - 0
     - dequeue events discarded during a core reset and clear, wraps
   * - 0x018
     - ``STALE_PICKS``
     - RO
     - 0
     - picks dropped or filed again by validation, wraps
   * - 0x01C
     - ``OLD_COMPLETIONS``
     - RO
     - 0
     - slot returns of an earlier epoch, wraps
   * - 0x020
     - ``FILL``
     - RO
     - 0
     - on-chip bytes over all VOQs, saturated to 32 bits
   * - 0x024
     - ``COMMANDS``
     - RO
     - 0
     - eviction commands issued, wraps
   * - 0x028
     - ``OLD_PAGE_FREES``
     - RO
     - 0
     - page frees dropped as older than the last core reset (see
       Completion), wraps
   * - 0x100 + 16c
     - ``RATE[c]``
     - RW
     - 0
     - [15:0] reciprocal drain rate of class ``c``
   * - 0x104 + 16c
     - ``BOUND[c]``
     - RW
     - 0
     - [31:0] sojourn bound of class ``c``
   * - 0x108 + 16c
     - ``LIMIT[c]``
     - RO
     - 16,760,832
     - [23:0] byte limit of class ``c``
   * - 0x200 + 8p
     - ``TOKEN_RATE[p]``
     - RW
     - 0x0100
     - [15:0] tokens added per clk_mem cycle to pseudo-channel ``p``, in 1/256 byte
   * - 0x204 + 8p
     - ``TOKEN_DEPTH[p]``
     - RW
     - 0x2000
     - [23:0] largest token count of pseudo-channel ``p``, in bytes

The byte limit of a class is ``floor(BOUND / RATE)``, capped at
16,760,832 (2^24 - 1 - 16,383, so that an admitted arrival never saturates a
count). With ``RATE`` zero the limit is the cap. Counters are 32-bit
snapshots of the core and memory domains, at most 64 pclk cycles old.
During a reset of the engine, ``COMMANDS``, ``OLD_COMPLETIONS`` and
``OLD_PAGE_FREES`` read their values from before it until 64 pclk cycles
after the engine runs again. A read of ``DROPS`` during a core reset may
include arrivals that the reset flushed.
``STATUS.core_clearing`` reads 1 while the core clears its memories after a
core reset, and ``mem_init`` while the memory domain sets up its pages. Each
may also read 1 while the reset that starts it is asserted.

A pseudo-channel with ``TOKEN_DEPTH`` below 2,048 or ``TOKEN_RATE`` 0 never
earns the 2,048 tokens of a command, so it issues none. The engine then waits
at the first command for that channel, and selection stops once all eight
requests are outstanding.

``CTRL``, ``FILL_THRESHOLD``, the limits and the token settings reach the core
and memory domains as one set after each APB write, at most 64 pclk cycles
later. An arrival is judged by the limit in force when it reaches the
decision stage, so arrivals around a write may see either value, but never a
mix of bits of the two. The order of an APB write and traffic is otherwise
free.

Age wheel and eviction
----------------------

The time base ``now`` is a 16-bit counter in the core domain that advances by
one every ``2^ts_shift`` core cycles. It takes ``ts_shift`` from every write
of ``CTRL``, and during a core reset from the register set as it stands, but
not from the reset value that ``presetn`` sends. A ``ts_shift`` written late
in a core reset can reach the core shortly after the release, so at the
2,048th core cycle after the release ``now`` is set to the value that the
``ts_shift`` then in force gives for 2,048 cycles. Until then ``now`` is in
bucket 0 at any ``ts_shift``. The current bucket is ``now[15:11]``.
The age of bucket ``b`` is ``(now[15:11] - b) mod 32``. The packet pipeline
stamps descriptors and dequeue events with the same time base.

Selection runs while ``evict_enable`` is 1 and ``FILL`` is above
``FILL_THRESHOLD``. Selection compares the unsaturated on-chip sum with
``FILL_THRESHOLD``, so it runs also while ``FILL`` reads its saturated value
of 2^32 - 1. It picks a VOQ from the oldest non-empty bucket of some lane.
There are two lanes, one for VOQs 0 to 511 and one for VOQs 512 to 1,023.
Which lane's pick goes first is free. A pick is checked against the
queue word:

- no on-chip bytes: the pick is stale, its wheel bit is cleared and nothing
  moves;
- a head timestamp whose bucket is younger than the pick's bucket: the VOQ is
  filed again under its head's bucket and nothing moves;
- otherwise ``m = min(on-chip, 2048)`` bytes move from on-chip to off-chip
  bytes at once, and an eviction request of ``m`` bytes is queued toward the
  memory domain. If no on-chip bytes are left, the wheel bit is cleared.

Before ``now`` enters bucket ``k``, every head timestamp in bucket ``k`` is
moved to ``{k + 1, 11'b0}`` and the wheel's bits of bucket ``k`` are merged
into bucket ``k + 1``, so that a head older than the wheel stays the oldest.
If this is not finished when ``now`` enters the bucket, ``sweep_late`` is set.

Picks, validations, rollbacks and the sweep use the banks through one
maintenance port. Dequeues always go first, and arrivals give way to a
maintenance operation after it has lost to them four times. Maintenance of a
bank therefore waits while every cycle brings a dequeue to that bank. A pick
taken before selection stops is validated once its bank is free, and a sweep
held off past the bucket change sets ``sweep_late``. The sweep needs 1,024
operations per bucket period, 128 on each bank, so it keeps up while each
bank has a cycle without a dequeue at least once in 16 cycles at
``ts_shift`` 0 (once in 32 at 1, and so on), with room left for the
validations.

At most eight eviction requests are outstanding. A request stays outstanding
until its last command has issued on the east port. With no free page, the
engine waits for a page free before a command that needs a new page, and
eviction stops meanwhile.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer of
its own domain. The minimum assertion is 4 cycles of the slowest clock that
the reset must clear, given per reset below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - 100 ns
     - Clears every queue word and the age wheel (128 core cycles after the
       release), the core's counters other than ``DEQ_DISCARDS``, and the
       outstanding requests. ``enq_ready`` is low and dequeue events are
       discarded and counted in ``DEQ_DISCARDS``, from the assertion to the
       end of the clear. ``DEQ_DISCARDS`` is cleared only by ``presetn``.
       Flushes the request crossing from both sides. The engine is reset with
       it, its epoch advances and its core age returns to 0, so slot returns
       and page frees of commands issued before the reset are dropped and
       counted. The page frees waiting in the free queue are discarded
       without being counted. After the reset the memory domain initializes
       the free pages (all free) and tail pages (all empty), and takes no
       request until that is done (256 clk_mem cycles). ``enq_ready`` rises
       at the 130th rising edge of ``clk_core`` after ``rst_core_n`` rises,
       so the first arrival can be taken at the 131st, or one edge later
       when the synchronizer takes an extra edge. A core reset leaves
       ``STATUS.deq_underflow`` and ``sweep_late`` as they are.
   * - ``rst_mem_n``
     - 100 ns
     - Clears the engine's request in progress, its command slots and token
       buckets, and the request crossing from both sides. ``evict_valid``
       and ``evict_cmd`` can still be offered at the first and second rising
       edges of ``clk_mem`` after the assertion, and at the third when the
       assertion comes within a setup time of the first. A command taken at
       any of those edges has issued, with the epoch from before the reset,
       and the block counts it in ``COMMANDS`` and records it as issued, so
       its bytes are not rolled back. From the next edge until the engine
       runs again, ``evict_valid`` is low. The same edges hold at the
       assertion of ``rst_core_n``, where a command taken at them is one of
       the commands issued before the core reset. The free pages,
       the tail pages and the free queue are kept, and the queue goes on
       applying its page frees during the reset. The epoch advances, so slot
       returns of commands issued before the reset are dropped and counted.
       The core age advances by one and stops at 31, so page frees of all
       commands issued since the last core reset are still applied. The core
       rolls back, in the queue words, the bytes of outstanding requests that
       had not yet issued as commands, and restores its eviction credits.
   * - ``presetn``
     - 100 ns
     - Sets every register to its reset value, clears ``DEQ_DISCARDS``, and
       sends the register set to the core and memory domains as after a
       write. The time base keeps its ``ts_shift`` until ``CTRL`` is written
       or a core reset comes.

At power-up the resets count as asserted from the start, so ``evict_valid``
may hold any value at the first two rising edges of ``clk_mem``, and is low
from the third until the engine runs.
``enq_ready`` and ``verdict_valid`` are low from the first ``clk_core`` edge
after ``rst_core_n`` falls, and no arrival is taken at an edge at which
``rst_core_n`` is low. A dequeue is discarded and counted when its edge
falls in the core reset, or in the clear while ``enq_ready`` is low; the
cycle in which ``enq_ready`` first rises takes both an arrival and a
dequeue. ``DROPS``, ``STALE_PICKS``, ``COMMANDS``, ``OLD_COMPLETIONS`` and
``OLD_PAGE_FREES`` are cleared by ``rst_core_n`` alone, so the last three
survive a memory reset.
The token buckets are empty after every engine reset, and stay empty until
the register set has reached the memory domain again, within five ``pclk``
cycles after the engine leaves its reset. After a core reset the
first command of each VOQ starts a free page at offset 0. The limit and the
rate used for one verdict always come from the same register set.

The first access after a reset ends is taken normally: an arrival with
``enq_ready`` high in the first cycle after the clear, a dequeue in that
cycle, a completion in the first clk_mem cycle after the engine runs, and an
APB access in the first pclk cycle after ``presetn`` rises.

Epoch and core age
~~~~~~~~~~~~~~~~~~

The engine is in reset while ``rst_core_n`` or ``rst_mem_n`` is low, and
leaves it at the third or fourth rising edge of ``clk_mem`` after both are
high, the first edge at which it can take a completion. One such period is
one reset of the engine, also when both resets fall in it, or when one falls
again before that edge. The engine keeps two five-bit values, the epoch and
the core age, which change only while the engine is in reset, so a
completion is always judged against the values in force when it was taken.
At each reset of the engine the epoch advances by one, modulo 32, and the
core age advances by one and stops at 31, or returns to 0 if ``rst_core_n``
is low at any time in the reset. If ``rst_core_n`` and ``rst_mem_n`` are low
at the same moment, however briefly, both values are 0 instead.

The core age is therefore the number of resets of the engine that have ended
since the last one in which ``rst_core_n`` was low, counted up to 31. For
example, ``rst_core_n`` low from 0 to 100 ns and ``rst_mem_n`` low from 50 to
150 ns make one reset of the engine that leaves both values at 0, and the
commands that follow carry epoch 0 again. ``rst_core_n`` low from 0 to
100 ns and ``rst_mem_n`` falling at 101 ns, before the engine has left its
reset, also make one reset, which advances the epoch once and leaves the core
age at 0.

Five bits keep 32 epochs apart. A slot return is judged correctly if fewer
than 32 resets of the engine end between the issue of its command and the
edge at which it is taken, and a page free if fewer than 32 end between the
issue of the command that ended its page and that edge. The HBM side keeps
both bounds (*Kimbolton-QM integration notes, The HBM side*).

Test modes
----------

With ``test_mode`` 1 and ``scan_en`` 1, every flip-flop shifts on
``scan_clk`` along one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
except the first stages of synchronizers, the reset synchronizers, the
clock controllers' own counters and synchronizers, and the flops of the APB
clock select.
Each clock controller has a control register clocked by ``scan_clk``: bit 0
set asks for two capture pulses, clear for one. It shifts only in shift mode
and holds otherwise, and it is the first element of chain 0 (controller A)
and chain 15 (controller B). ``test_mode`` is held for a whole test session.

A capture starts when ``scan_en`` falls. It may fall up to 4 ns after a rising
edge of ``scan_clk``, which then stays high for 5 ns. Each controller samples
``scan_en`` through a latch that is transparent while ``scan_clk`` is low,
synchronizes it to its PLL clock and waits four PLL cycles, so that
``scan_en`` has settled at every flip-flop. It then releases exactly one or two
PLL pulses, each a whole PLL period, and no more until ``scan_en`` has risen
and fallen again. ``scan_en`` must stay low for at least two ``scan_clk``
periods. No clock pulse or phase shorter than half a period of its clock
reaches a flip-flop at any change between shift and capture.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free. Where the order is free, either
order may be seen, and each gives the outcome of applying the two requests
one after the other in that order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests
     - Outcome
   * - An arrival and a dequeue to one VOQ, taken at one edge
     - They merge into one read-modify-write, dequeue first. The arrival is
       judged on ``Q`` after the dequeue and its verdict reports that ``Q``.
       If that ``Q`` is zero, an admitted arrival sets the head timestamp to
       its own ``ts``. For example, VOQ 17 holds 3,000 on-chip bytes, and a
       dequeue of 1,000 bytes and an arrival of 500 bytes are taken at one
       edge. The arrival sees ``Q`` = 2,000 and, if admitted, leaves 2,500
       on-chip bytes.
   * - An arrival and a dequeue to different VOQs of one bank, taken at one
       edge
     - VOQ ``v`` is in bank ``v[2:0]``. One of them waits. Arrival and
       dequeue take turns, and the dequeue goes first whenever three of the
       five places of the dequeue queue are in use. A waiting arrival adds
       one cycle to its verdict for each cycle it waits. While the dequeue
       queue holds four entries, ``enq_ready`` is low in the cycles in which
       the arrival at the head of the block's buffer would wait for its bank
       or for a dequeue of its VOQ. Once arrivals and dequeues no longer
       meet on a bank, also when an arrival and a dequeue of one VOQ come in
       every cycle, ``enq_ready`` is high again within 32 cycles, and no
       dequeue is lost. Waiting never changes the
       order of the updates of one VOQ. An arrival is judged after every
       dequeue of its VOQ taken before it and before every one taken after
       it, also when one of the two has waited.
   * - Dequeues of one VOQ with no arrival of that VOQ taken between them
     - They may be applied as one update, with their bytes summed and the
       head timestamp of the last. The result is that of applying them in
       turn, an underflow included (both counts zero and
       ``STATUS.deq_underflow`` set), and no access sees the VOQ between
       them.
   * - Back-to-back arrivals to one VOQ
     - Each is judged on a ``Q`` that includes every earlier admitted
       arrival, with no stall. For example, with ``L`` = 10,000 and 9,000
       bytes in the VOQ, arrivals of 1,500 bytes taken at edges ``n`` and
       ``n + 1`` see ``Q`` = 9,000 (admitted) and ``Q`` = 10,500 (dropped),
       and their verdicts come in the cycles that begin at ``n + 8`` and
       ``n + 9``.
   * - A wheel set and a waiting clear of the same bit
     - The set wins and the clear is cancelled, also when both would be
       written in the same cycle. The set also reaches any lane that holds a
       copy of the word, so the VOQ can be picked.
   * - A VOQ filed in a bucket older than the word that its lane is picking
       from
     - The lane gives up its word and searches again from the older bucket.
       A pick from the younger word in the cycle in which the lane sees the
       older bucket still goes out, so at most one pick of the younger
       bucket follows the set.
   * - A pick and a dequeue that empties the queue
     - The order is free. If the dequeue is applied first, the pick is
       stale. ``STALE_PICKS`` counts it, its wheel bit is cleared, nothing
       moves and no command goes out. If the validation is applied first,
       ``m`` bytes move to off-chip bytes and their commands go out, the
       dequeue then takes them from the off-chip bytes, and the wheel bit is
       cleared because no on-chip bytes are left. Both orders end with both
       counts at zero.
   * - A pick and an arrival to the same VOQ
     - The order is free, and the verdict is the same in both orders,
       because a validation moves bytes between the two counts and leaves
       ``Q`` as it is. If the arrival is applied first, its bytes can be part
       of the ``m`` bytes moved. If the validation is applied first and takes
       every on-chip byte, the arrival files the VOQ again under its head's
       bucket, and that set cancels the clear that the validation queued.
   * - A completion and a memory reset
     - A completion presented at the first rising edge of ``clk_mem`` after
       the assertion of ``rst_mem_n`` (or ``rst_core_n``) is taken and judged
       as usual. One at the second edge is not taken, unless the assertion
       comes within a setup time of the first, when it may be taken and is
       then judged as usual. From the third edge until the engine runs
       again, no completion is taken. A completion that is not taken loses
       its slot return and its page free, and it is not counted. A
       completion presented at the fourth rising edge of ``clk_mem`` after
       the later of the two resets rises, or later, is taken. The HBM side
       holds its completions back until then. A completion taken at the last
       edge before the assertion is judged as usual in the next cycle. Its
       page free then enters the free queue and is applied after a memory
       reset, and discarded without being counted by a core reset.
   * - A slot return of an earlier epoch
     - It is dropped and counted in ``OLD_COMPLETIONS``, and the slot of the
       current epoch with the same number is not touched. A return held
       past the bound under *Epoch and core age* can match the current epoch
       again and free a slot that is in use.
   * - A page free of a command issued before the last core reset
     - It is dropped and counted in ``OLD_PAGE_FREES``, and the page stays as
       the core reset's initialization left it, free or since taken by
       another VOQ.
   * - A page free of a command issued before the last memory reset, but
       after the last core reset
     - It is applied, also when more than 31 memory resets have ended since
       the core reset and the core age has stopped at 31. For example, after
       40 memory resets in a row, a page free of a command 20 resets of the
       engine old is applied.
   * - A completion that returns a slot of one epoch and frees a page that a
       command of another epoch ended
     - Each part is judged by its own epoch field. For example, with the
       epoch at 9 and the core age at 3, a completion with slot epoch 8 and
       ``free_epoch`` 7 has its slot return dropped and counted, and its page
       free applied.
   * - An APB write during traffic
     - The new set reaches the core and memory domains at most 64 ``pclk``
       cycles after the write, and the order of the write and the traffic
       around it is free. An arrival is judged by the limit in force when it
       reaches the decision stage, old or new, never a mix. Clearing
       ``evict_enable`` stops new picks, and picks already taken are
       validated and their requests issue. A token count above a lowered
       ``TOKEN_DEPTH`` is cut to the new depth in the next ``clk_mem`` cycle.
       A write during a core or memory reset is taken, and the new setting is
       in force when the domain takes its first transfer after the reset.
   * - An APB access during a division
     - None can happen. The write to ``RATE`` or ``BOUND`` that starts the
       division holds ``pready`` low until the new limit is in ``LIMIT[c]``,
       so the next access follows the division, and a read of ``LIMIT[c]``
       then returns the new limit. ``presetn`` during a division ends it, and
       every register takes its reset value.
   * - A read and a write of one macro word in one cycle
     - Nothing of it shows at the ports. The two-port banks and wheel macros
       return the old word. The banks never use such a read, because the
       bypass supplies any word that is still being written, and the wheel
       ORs each set into the lanes' copies. The single-port engine memories
       read, modify and write a word over two cycles, and a read of a word
       whose write is pending gets the pending word. Every update is applied
       as if the operations ran one after the other in the order taken.
   * - Eviction requests of two VOQs that share a tail word (VOQs 4 and 5)
     - Both updates are kept, because the second request reads the word with
       the first one's update forwarded. Each VOQ continues its own tail. For
       example, with VOQ 4 at offset 2,048 of page 10 and VOQ 5 at offset
       10,000 of page 11, requests of 2,048 bytes give the commands (VOQ 4,
       page 10, offset 2,048) and (VOQ 5, page 11, offset 10,000), and leave
       the tails at 4,096 and 12,048.
   * - A page free and an allocation of the same page
     - An allocation takes a page whose free bit is set when the command that
       uses it issues. A page freed in the same cycle can be allocated from
       the next command on. A free and an allocation of different pages in
       one bitmap word are both kept, and a free of a page that is already
       free changes nothing.
   * - A sweep and an arrival to the same VOQ
     - The order is free and the result is the same. An arrival stamped with
       ``now`` never lands in the bucket being swept, and a head that is in
       it is moved whether the arrival comes before or after the sweep. A
       head timestamp that an arrival or a dequeue writes while ``now`` is in
       bucket ``k - 1``, with ``head_ts[15:11]`` equal to ``k``, is stored as
       ``{k + 1, 11'b0}``, as the sweep would have moved it. So when ``now``
       enters bucket ``k``, no head timestamp is in it.
   * - A rollback and a dequeue to the same VOQ
     - The order is free and the result is the same. The dequeue takes
       off-chip bytes first and the rollback moves ``min(off-chip, n)``
       bytes back, so both orders leave the same two counts. For example,
       with 4,000 on-chip and 2,048 off-chip bytes, a dequeue of 1,500 bytes
       and a rollback of 2,048 bytes leave 4,548 on-chip bytes and no
       off-chip bytes in either order.
