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
     - ``clk_mux``
     - pclk, scan_clk
     - test clock mux of the APB domain
   * - ``u_rst_*``
     - ``rst_sync``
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
``sync_bit`` and ``rst_sync``. No other module instantiates a cell of the kit.

Resets inside the block
-----------------------

Each domain's logic uses a synchronized reset as a synchronous reset.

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
     - either ``rst_core_n`` or ``rst_mem_n`` low
     - the core side of the request crossing
   * - ``core_apb_rst_n``
     - core
     - ``presetn`` low
     - ``DEQ_DISCARDS``
   * - ``mem_rst_n``
     - mem
     - either ``rst_core_n`` or ``rst_mem_n`` low
     - the engine's queues, slots, token buckets, the mem side of the crossing
   * - ``mem_core_rst_n``
     - mem
     - ``rst_core_n`` low
     - memory initialization, the slot records read by the core
   * - ``mem_por_n``
     - mem
     - both ``rst_core_n`` and ``rst_mem_n`` low
     - the epoch
   * - ``apb_rst_n``
     - pclk
     - ``presetn`` low
     - registers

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
  against everything;
- a maintenance operation that has lost four times to an arrival wins against
  the arrival;
- otherwise arrival and dequeue alternate, and maintenance goes last.

A losing arrival waits in a two-entry buffer (the port register and one skid
register), and ``enq_ready`` falls when it is full or while the dequeue queue
holds four or more entries. ``enq_ready`` is a register output.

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
  older arrival of its VOQ behind the head.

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
  its word.
- ``evict_pick``: eight slots (credits). A pick takes a free slot and goes to
  the maintenance port as ``MNT_VALIDATE``. ``RES_STALE`` and ``RES_REFILE``
  free the slot at once and clear the wheel bit (and set it under the head's
  bucket for a refile). ``RES_MOVED`` pushes the request
  ``{slot, voq, m}`` into the crossing and clears the wheel bit if
  ``res_empty``. A slot is free again when its bit of ``slot_done_toggle``,
  synchronized, differs from the value recorded when the request was pushed.
- After ``mem_in_reset`` has been high for four cycles, every pushed slot that
  is not done is rolled back by ``MNT_ROLLBACK(voq, m - issued)``, with
  ``issued`` read from ``slot_issued_bytes``, which are static while the
  memory domain is in reset, and the slot is freed.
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
``cfg_token_depth[p]``. Sixteen command slots are returned by completions of
the current epoch. After ``mem_core_rst_n`` releases, the engine writes both
memories (all pages free, all tails invalid) before it takes a request;
``st_mem_init`` is high meanwhile.

Request crossing
----------------

``cdc_fifo`` is an asynchronous FIFO with Gray-coded pointers, eight entries
of ``REQ_W`` bits. Each side is reset by a reset that covers both domains
(``core_xrst_n``, ``mem_rst_n``), so a reset of either domain flushes it from
both sides, and neither side runs until both are out of reset.
