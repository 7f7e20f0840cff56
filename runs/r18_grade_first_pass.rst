r18: first pass of the 1 GHz speed grade
========================================

``make GRADE=1ghz layout`` built release 1.1's function (the patched copy of
the RTL) with the grade's constraints and settings, on release 1.1's outline
and pins, from synthesis to GDS. The flow's settings are those of release
1.0, unchanged; only the core period differs. The run went through global
route before the plan was reviewed, as a trial, and was then continued to
GDS with nothing changed.

The first synthesis of the grade could not read its constraints: the
grade's files read the release's from the folder above, which synthesis may
not read by default, and a constraint file that fails there is only a
warning. The netlist was then built for area (45,882 cells, 0.2% SLVT), and
placement missed by 133.1 ps with ideal clocks. Synthesis now reads the
constraints folder as well, and stops when the constraints define no clock.
The stage table below is from the run after that fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS func / shift (ps)
     - Hold WNS FF (ps)
     - Notes
   * - synthesis
     - estimate −174 (its own, before repair)
     - 
     - 48,713 cells, 5.3% SLVT
   * - placement, ideal clocks
     - −70.7 / +536.7
     - not timed
     - 51,336 cells without taps, 53% utilization
   * - clock trees and repair
     - +37.0 / +4.9
     - +22.0
     - skew bound 50 ps, setup margin 20 ps, hold margin 22 ps
   * - global route and repair
     - +25.1 / +21.9
     - +22.0
     - no overflow, 0.4% of the die above 100% of routing capacity
   * - detailed route, extracted
     - +27.3 / +50.7
     - +16.5
     - 0 router violations; 58,737 cells, 55.7% utilization

The router's timer reads the grade's final layout as below, class by class,
against release 1.1's layout timed with the same constraints (r17); worst
setup slack in func at SS, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 at 1 GHz (r17)
     - Grade (r18)
     - Worst path of the grade
   * - fill accumulator
     - −71.7
     - +62.0
     - ``s5_on_old[0]`` to ``delta_sum_q[25]``, 36 cells
   * - admission product
     - −59.1
     - +61.3
     - ``s5_rate[2]`` to ``part_low[32]``, 34 cells
   * - last stage
     - −58.0
     - +27.3
     - ``u_enq_pipe/s5_word[24]`` to ``u_enq_pipe/s5_word[0]``, 24 cells
   * - lane word
     - −53.9
     - +44.6
     - ``req_bucket[3]`` to ``summary_q[168]`` in lane 0, 16 cells
   * - dequeue queue
     - −42.3
     - +48.7
     - slot 2 to slot 3 of the dequeue queue, 29 cells
   * - wheel and sweeper
     - −40.5
     - +83.7
     - a wheel bank's update queue to its first-hit flag
   * - counters and picks
     - −29.9 / −28.7
     - +58.1 / +68.1
     - ``s5_queued[13]`` to ``part_high[31]``; ``rollback_q[2]`` to ``mnt_bytes[11]``
   * - RAM inputs
     - −28.1
     - +42.8
     - dequeue queue slot 2 to bank 6's read address
   * - engine (memory domain)
     - +62.1
     - +37.2
     - token bucket 3, 33 cells
   * - ports, in / out
     - +265.5 / +130.7
     - +247.2 / +144.1
     - ``evict_ready``; the core reset to ``enq_ready``
   * - crossings
     - +260.8
     - +307.5
     - issued bytes to the pick's skid bytes

Every class closed at the first fix of the plan, synthesis and repair at
1,000 ps. The SLVT share stayed at 5.3% (5.2% in 1.1), so the gain came from
the structure that synthesis built for the shorter period and from repair's
sizing, not from threshold voltage. No class needed the fallbacks, and
there is no RTL change. The memory domain's worst path, in the token
buckets, keeps +37.2 ps at its unchanged 1.25 ns, 25 ps less than in 1.1.
We have not looked into why synthesis built that cone slower.

Not covered here: this record is the router's timing. Sign-off's figures
for the same layout are in r19.

Worst paths at 1.0 ns
---------------------

``make GRADE=1ghz worst_paths`` on the final layout, the router's timer with
the extracted SPEF, one corner a session. Setup at SS:

.. code-block:: text

   func, capture   +27.3  u_qstate_core/u_enq_pipe/s5_word[24] -> u_enq_pipe/s5_word[0], 24 cells, data path 914.0 ps
   func, capture   +36.6  u_qstate_core/u_deq_pipe/s5_total[0] -> u_enq_pipe/s5_word[18], 23 cells, 899.0 ps
   func, capture   +37.2  u_evict_engine/u_tokens/tokens[3][0] -> tokens[3][5] (memory domain), 33 cells, 1,122.4 ps
   shift           +50.7  scan_en -> u_occ_core/u_scan_en_latch, 22 cells (20 of them the scan_en buffer tree)

The worst core path is launched 35 ps later than it is captured (237.8
against 202.7 ps of clock arrival), so the grade's tree costs it about
that much; no useful skew was planned or applied. Hold at FF:

.. code-block:: text

   func     +17.9  u_evict_engine/u_tokens/tokens[3][5] -> u_apb_regs/u_mem_cfg/dst_data[248]/SI
   func     +18.9  u_qstate_core/fill[21] -> u_apb_regs/u_core_status/held[86]
   shift    +15.0  enq_desc[5] -> the enqueue queue's slot 0
   capture  +17.9  as func
