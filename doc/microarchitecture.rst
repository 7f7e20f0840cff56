Kimbolton-QM microarchitecture
==============================

This page fixes the units inside ``kimbolton_qm``, the signals between them
and the rules that each must keep. What is visible at the block's ports is in
the interface page, and it wins where the two differ. Names and widths come
from ``kqm_pkg``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_occ_core``, ``u_occ_mem``
     - ``occ_core``, ``occ_mem``
     - PLL, scan_clk
     - clock controllers A and B
   * - ``u_pclk_mux``
     - ``apb_clk_select``
     - pclk, scan_clk
     - glitch-free clock select of the APB domain (``clk_mux`` up to
       release 1.4)
   * - ``u_rst_*``
     - ``rst_sync``, ``rst_sync_clocked``
     - each
     - reset synchronizers, bypassed in test mode
   * - ``u_apb_regs``
     - ``apb_regs``
     - pclk, core, mem
     - registers, byte-limit divider, configuration shadows, status snapshots
   * - ``u_qstate_core``
     - ``qstate_core``
     - core
     - ``enq_pipe``, ``deq_pipe``, ``bank_xbar``, eight ``qstate_bank``
   * - ``u_evict_select``
     - ``evict_select``
     - core
     - ``age_wheel``, ``LANES`` x ``select_lane``, ``evict_pick``
   * - ``u_req_fifo``
     - ``cdc_fifo``
     - core to mem
     - eviction requests
   * - ``u_evict_engine``
     - ``evict_engine``
     - mem
     - tail pages, free pages, token buckets, command slots, completions

Every SRAM, clock gate, clock mux, latch and synchronizer stands behind one of
the wrappers ``sram_*``, ``clk_gate``, ``clk_mux``, ``clk_latch``,
``sync_bit``, ``rst_sync`` and ``rst_sync_clocked``. No other module
instantiates a cell of the kit.

Resets inside the block
-----------------------

Each domain's logic uses a synchronized reset as a synchronous reset.
``rst_sync`` clears both of its stages asynchronously, so its output falls
as soon as its reset input does. ``rst_sync_clocked`` clears only its first
stage, so its output falls at a clock edge, like its release: at the next
one, or at the one after when the assertion comes within a setup time of
the next. The
two resets of the engine and of the core's side of the request crossing
(``core_xrst_n``, ``mem_rst_n``) use ``rst_sync_clocked``, because flops
that a memory reset does not clear sit behind them: the core's slot state
behind the crossing's ``wr_ready`` and ``mem_in_reset``, and the engine's
issue register and slot records behind ``evict_valid``, which comes straight
from its register. A reset that changed between edges could leave those
flops half updated.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Low while
     - Resets
   * - ``core_rst_n``
     - core
     - ``rst_core_n`` low, and two core cycles after
     - queue state, pipelines, wheel, lanes, picks
   * - ``core_xrst_n``
     - core
     - either ``rst_core_n`` or ``rst_mem_n`` low, from the next core edge
     - the core side of the request crossing
   * - ``core_apb_rst_n``
     - core
     - ``presetn`` low
     - ``DEQ_DISCARDS``
   * - ``mem_rst_n``
     - mem
     - either ``rst_core_n`` or ``rst_mem_n`` low, from the next memory edge
     - the engine's request state, command register valid, command slots,
       token buckets and completion valid, the mem side of the crossing and
       of the memory status snapshot, the shadow of the token settings to no
       tokens
   * - ``mem_core_rst_n``
     - mem
     - ``rst_core_n`` low
     - memory initialization, the slot records read by the core, the issue
       register and tail word register, the page allocator with its free
       queue and bitmap writes, the engine's counters, and through a
       registered copy ``core_age``
   * - ``mem_por_n``
     - mem
     - both ``rst_core_n`` and ``rst_mem_n`` low
     - through a registered copy, ``epoch`` and ``core_age``
   * - ``apb_rst_n``
     - pclk
     - ``presetn`` low
     - registers, and, while ``mem_rst_n`` is seen low, the source side of
       the memory settings transfer

``mem_in_reset`` (core domain) is high while the core is out of reset and the
memory domain is in reset, as seen through ``core_xrst_n``.

Queue word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - on-chip bytes
   * - 47:24
     - off-chip bytes
   * - 63:48
     - head timestamp

VOQ ``v`` lives in bank ``v[2:0]`` at address ``v[9:3]``.

qstate_core
-----------

Arrivals, dequeues and maintenance operations share one read-modify-write
pipeline per bank. The stages are S0 port register, S1 bank arbitration and
read address, S2 macro read onto the bank bus, S3 bypass merge, S4 decision,
S5 write-back, S6 and S7 verdict. Each access holds its bank's read port in
S1 and its write port in S5, even when the bypass makes the read unnecessary,
so that the write port never sees two writes in one cycle. Every access of a
cycle therefore goes to a different bank, except an arrival and a dequeue to
the same VOQ, which merge into one access (dequeue first).

The bypass compares the VOQ in S3 with every write of the last four cycles
(the commit history) and takes the newest; S4 also forwards its own output of
the cycle before, so that back-to-back arrivals to one VOQ close in one cycle.

Bank arbitration between the arrival at the head of the skid buffer, the
dequeue at the head of the dequeue queue and the maintenance operation:

- no conflict: all go;
- the dequeue queue is nearly full (3 of its 5 entries): the dequeue wins
  against a lone arrival and against maintenance, and beside a pair it takes
  the oldest entry of another bank that may go;
- a maintenance operation that has lost four times to an arrival wins against
  the arrival;
- otherwise arrival and dequeue alternate, and maintenance goes last.

A losing arrival waits in a two-entry buffer (the port register and one skid
register), and ``enq_ready`` falls when it is full. While the dequeue queue
holds four or more entries, it also falls unless ``bank_xbar`` sees that the
arrival at the head of the buffer after this edge is granted in the next
cycle (``arr_leaves_next``): the queue's first entry is on another bank, no
dequeue of the arrival's VOQ waits, and no maintenance operation that has
lost four times meets it. ``enq_ready`` is a register output. Falling for as
long as the queue holds four would stop admission for good under a dequeue
in every cycle, since the queue then never drains.

A dequeue of the same VOQ as the queue's last entry, with no arrival of that
VOQ taken since, is added into that entry (bytes summed, the later head
timestamp kept) while both byte counts are below 8,192. If that entry leaves
alone in the same cycle while an arrival waits, the new dequeue goes with it
to S2. Beside an arrival and dequeue pair, the dequeue pipe takes a queued
dequeue of another bank, so two entries can leave in one cycle. A run of
dequeues of one VOQ thus costs one access, and the queue drains after a run
of bank conflicts even when a dequeue comes in every cycle.

The dequeue queue has five entries, not the four of the plan, because a
dequeue may have to wait for an older arrival of its VOQ. With no new
arrivals, the two buffered ones can delay the queue by one cycle at most, and
the fifth entry takes that cycle. A dequeue that still finds the queue full
would be discarded and counted in ``DEQ_DISCARDS``, and an assertion fires.

Updates of one VOQ are applied in the order taken, whatever waited:

- an arrival and a dequeue of one VOQ at the heads of the skid buffer and the
  dequeue queue merge, applied in the order in which they were taken (the
  dequeue first when taken at the same edge);
- an arrival is held while the dequeue queue holds an older dequeue of its
  VOQ behind the head, and a dequeue is held while the skid buffer holds an
  older arrival of its VOQ behind the head;
- dequeues of one VOQ with no arrival of that VOQ taken between them may be
  applied as one.

A head timestamp that an arrival or a dequeue writes with
``head_ts[15:11] == now_bucket + 1`` (the bucket that the sweep is clearing)
is stored as ``{now_bucket + 2, 11'b0}``, and the wheel set of that arrival
uses bucket ``now_bucket + 2``.

Latency: a descriptor taken at edge ``n`` that waits for no bank gives
``verdict_valid`` in the cycle that begins at edge ``n + 8``.

Maintenance port, from ``evict_select``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``mnt_valid``, ``mnt_ready``
     - handshake; the operation is taken at an edge where both are high
   * - ``mnt_op``
     - ``MNT_VALIDATE``, ``MNT_ROLLBACK`` or ``MNT_SWEEP``
   * - ``mnt_voq``, ``mnt_bucket``, ``mnt_bytes``, ``mnt_tag``
     - operands; the tag comes back with the result

Result, a one-cycle pulse as the operation leaves S4, in the order taken:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``res_valid``
     - result valid
   * - ``res_op``, ``res_voq``, ``res_bucket``, ``res_tag``
     - the operation's own fields
   * - ``res_kind``
     - ``RES_MOVED``, ``RES_STALE``, ``RES_REFILE`` (validation) or ``RES_DONE``
   * - ``res_bytes``
     - bytes moved by a validation
   * - ``res_head_bucket``
     - ``head_ts[15:11]`` after the operation
   * - ``res_empty``
     - on-chip bytes are zero after the operation

Operations at S4, with ``age(b) = (now_bucket - b) mod 32``:

- ``MNT_VALIDATE(v, b)``: on-chip zero gives ``RES_STALE``.
  ``age(head_ts[15:11]) < age(b)`` gives ``RES_REFILE``. Otherwise
  ``m = min(on-chip, 2048)`` moves from on-chip to off-chip (saturating) and
  the result is ``RES_MOVED`` with ``res_bytes = m``.
- ``MNT_ROLLBACK(v, n)``: ``k = min(off-chip, n)`` moves from off-chip back to
  on-chip; ``RES_DONE``.
- ``MNT_SWEEP(v, b)``: a head timestamp with ``head_ts[15:11] == b`` becomes
  ``{b + 1, 11'b0}``; ``RES_DONE``.

Wheel set: ``wheel_set_valid`` pulses at S4 whenever an arrival or a rollback
takes on-chip bytes from zero to more than zero, with the VOQ and
``head_ts[15:11]`` after the update.

``fill`` is the sum of on-chip bytes over all VOQs, updated at S4.
``clear_busy`` is high from reset until the 128-cycle clear of the banks has
ended; during it ``enq_ready`` is low and dequeues are discarded and counted.

evict_select
------------

Holds the time base ``now`` (advancing every ``2^cfg_ts_shift`` cycles,
``now_bucket = now[15:11]``), the age wheel, the lanes and the eviction slots.

- ``age_wheel``: four ``sram2pm_128x64`` macros, macro ``m`` holding VOQs
  ``256m`` to ``256m + 255`` at address ``bucket * 4 + word``. A set is a
  masked write of one bit. A clear waits in a small queue for a free write
  cycle, and a set to the same bit cancels it. Merges and clears use spare
  write cycles. It clears all 512 words during ``clear_busy``.
- ``select_lane``: lane ``l`` owns VOQs ``l * 1024 / LANES`` onward. It keeps
  one summary bit per wheel word of its slice, finds the oldest non-empty
  bucket, reads that word into a register and picks one VOQ a cycle with a
  find-first-set and clear. A re-read word is masked with the lane's picks
  that are not yet validated. A set is ORed into a lane register that holds
  its word. When the word loses a set bit to that mask or to a pick, the lane
  parks the word's bucket, and when any slot of a VOQ in the word is freed,
  whatever the result, it marks the summary bits of the parked buckets
  again, so that no set bit of its slice stays without its summary bit. The
  lane's clock runs one edge after ``select_on`` falls, and that edge ends
  the search, drops a read in flight (marking its summary bit again) and
  gives up the held word, so that selection starts again from the summary
  bits alone.
- ``evict_pick``: eight slots (credits). A pick takes a free slot and goes to
  the maintenance port as ``MNT_VALIDATE``. ``RES_STALE`` and ``RES_REFILE``
  free the slot at once and clear the wheel bit (and set it under the head's
  bucket for a refile). ``RES_MOVED`` pushes the request
  ``{slot, voq, m}`` into the crossing and clears the wheel bit if
  ``res_empty``. A slot is free again when its bit of ``slot_done_toggle``,
  synchronized, differs from the value recorded when the request was pushed.
- After ``mem_in_reset`` has been high for six cycles, every pushed slot that
  is not done is rolled back by ``MNT_ROLLBACK(voq, m - issued)``, with
  ``issued`` read from ``slot_issued_bytes``, and the slot is freed. The
  engine's last issue comes at the latest at the second ``clk_mem`` edge
  after the reset's assertion, or the third when the assertion comes within
  a setup time of the first (2.5 ns and a setup time), and its done toggle
  then takes two core stages, so six cycles (6.7 ns) leave the records
  settled.
- The sweeper: when ``now`` enters bucket ``k - 1`` it issues ``MNT_SWEEP``
  for all 1,024 VOQs with bucket ``k``, then merges the wheel's bucket ``k``
  into ``k + 1``. Late completion counts in ``st_sweep_lates``.

Request word: ``[11:0]`` bytes, ``[21:12]`` VOQ, ``[24:22]`` slot.

evict_engine
------------

Takes one request at a time from the crossing. It reads the VOQ's tail word
(``fakeram_256x128``, word ``voq[9:2]``, 32 bits at ``voq[1:0]``:
``[15:0]`` offset, ``[29:16]`` page, ``[30]`` valid), allocates pages from the
free bitmap (``fakeram_256x64``, bit set means free) and issues one command,
or two where the request runs past the page end. The tail word is written and
the page's free bit cleared when the command that uses them issues, so that
a memory reset never leaves a gap. For each slot it keeps, under
``mem_core_rst_n`` only, ``slot_issued_bytes`` (bytes issued for the slot's
current request) and ``slot_done_toggle`` (flips when the request's last
command issues, and ``slot_issued_bytes`` returns to zero then).

Token bucket ``p`` adds ``cfg_token_rate[p] / 256`` bytes a cycle up to
``cfg_token_depth[p]``. Sixteen command slots (``cmd_slot_busy``) are taken
in the cycle after a command issues and returned by slot returns of the
current epoch. After ``mem_core_rst_n`` releases, the engine writes both
memories (all pages free, all tails invalid) before it takes a request;
``st_mem_init`` is high meanwhile.

The command register ``cmd_q`` holds the whole ``evict_cmd`` word, with
``epoch`` in bits 63:59. It is loaded when the command is built. A reset
between the load and the issue drops the command, so each command carries
the epoch in force when it issues.

Epoch and core age
~~~~~~~~~~~~~~~~~~

The engine keeps two five-bit registers, ``epoch`` and ``core_age``. They
change while the engine is in reset, from registered copies of the resets,
so no completion meets a value that is about to change, and a reset asserted
near a clock edge cannot leave them half updated. ``in_reset`` is
``!mem_rst_n`` through two flops, ``in_reset_q`` is ``in_reset`` one cycle
later, and ``reset_start`` (``in_reset`` and not ``in_reset_q``) is high in
one cycle, two or three cycles after the engine's reset begins. ``in_por``
and ``in_core_reset`` are ``!mem_por_n`` and ``!mem_core_rst_n`` through one
flop each.

.. list-table::
   :header-rows: 1

   * - Register
     - Cleared while
     - Otherwise, in the ``reset_start`` cycle
   * - ``epoch``
     - ``in_por``
     - ``epoch + 1`` (mod 32)
   * - ``core_age``
     - ``in_por`` or ``in_core_reset``
     - ``core_age + 1``, holding at 31

A clear lasts as long as its reset, so it wins over an advance in any order.
For example, ``rst_mem_n`` falling while ``rst_core_n`` is still low, or the
other way round, advances ``epoch`` once and leaves ``core_age`` at 0, and
both low together leave both at 0. No register remembers the end of a reset,
because the synchronizers of ``mem_rst_n``, ``mem_core_rst_n`` and
``mem_por_n`` can release one edge apart.

Completions
~~~~~~~~~~~

The completion register takes ``cpl_valid`` into ``cpl_valid_q`` under
``mem_rst_n``, and bits 29:0 of ``cpl_data`` into ``cpl_data_q`` without a
reset, at each edge. Bits 31:30 are not registered. The completion is
judged in the next cycle, and each condition below includes
``cpl_valid_q``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Condition
     - Effect
   * - ``cpl_current``
     - ``slot_valid`` and ``{cpl_data_q[24:22], cpl_data_q[6:5]} == epoch``
     - clears ``cmd_slot_busy[slot]``
   * - ``cpl_old``
     - ``slot_valid`` and the epochs differ
     - ``st_old_completions`` counts
   * - ``cpl_free_valid``
     - ``free_valid`` and ``free_current``
     - ``cpl_data_q[21:8]`` enters the free queue
   * - ``cpl_free_old``
     - ``free_valid`` and not ``free_current``
     - ``st_old_page_frees`` counts

``free_age`` is ``epoch - cpl_data_q[29:25]`` in five bits, that is
``(epoch - free_epoch) mod 32``, and ``free_current`` is
``free_age <= core_age``. A free is therefore applied when the command that
ended its page is no more engine resets old than the last core reset.

``cpl_valid_q`` is cleared only at the edge after the reset asserts, so a
completion taken at the last edge before a reset is judged in the first
cycle of that reset, against the old ``epoch`` and ``core_age``. Its page
free goes to the free queue, which runs under ``mem_core_rst_n`` alone. It is
applied after a memory reset, and lost when a core reset empties the queue.

The free-page allocator (``ee_page_alloc``) runs entirely under
``mem_core_rst_n``: the eight-entry free queue, the 256-bit summary of
non-empty bitmap words and the sequencer of the bitmap's single port. The
port serves, in this order, the clear of a page that an issued command took,
the free at the head of the queue and the search for the next candidate
page, each as a read followed by one cycle of modify and write. A free
therefore takes two cycles, and the frees in the queue go on being applied
while the engine is in a memory reset. A free that finds the queue full is
lost, and an assertion fires.

``st_commands``, ``st_old_completions`` and ``st_old_page_frees`` are 32-bit
counters that wrap and are cleared by ``mem_core_rst_n``. They reach the
register block through the memory status snapshot.

Request crossing
----------------

``cdc_fifo`` is an asynchronous FIFO with Gray-coded pointers, eight entries
of ``REQ_W`` bits. Each side is reset by a reset that covers both domains
(``core_xrst_n``, ``mem_rst_n``), so a reset of either domain flushes it from
both sides, and neither side runs until both are out of reset.

Status snapshots
----------------

``apb_regs`` reads the counters of the core and memory domains from two
``cdc_bus`` snapshots, which cross by request and acknowledge and are loaded
again as soon as the last handshake has ended. The memory snapshot is
97 bits. Release 1.1 added ``st_old_page_frees`` at its top, so the 1.0 bits
keep their places.

.. list-table::
   :header-rows: 1

   * - Bits
     - Source
     - Register
   * - 0
     - ``st_mem_init``
     - ``STATUS.mem_init``
   * - 32:1
     - ``st_commands``
     - ``COMMANDS``
   * - 64:33
     - ``st_old_completions``
     - ``OLD_COMPLETIONS``
   * - 96:65
     - ``st_old_page_frees``
     - ``OLD_PAGE_FREES``

Its source side runs under ``mem_rst_n`` and its destination side under
``apb_rst_n``. The core snapshot is 193 bits, with the clearing flag in
bit 0 and then the sweep-late and underflow counts, ``FILL``,
``STALE_PICKS``, ``DEQ_DISCARDS`` and ``DROPS`` in 32-bit fields, and its
source side runs under ``core_apb_rst_n``.
