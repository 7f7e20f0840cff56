r46: Crossing entries narrowed to their reasons, and releases 1.0 to 1.5
=========================================================================

Two crossing entries, shared by every release's sign-off configuration, said
more than their reasons held:

- The reset entry took every crossing from ``rst_core_n``, ``rst_mem_n``
  and ``presetn`` in func, with the reason that each reset is asserted
  asynchronously and released through ``rst_sync``. Its reason says nothing
  of an assertion that reaches, through logic, registers that the reset does
  not clear (R70, R71). The entry now names its destinations, the stages of
  the reset synchronizers (``u_rst_*.u_first_cell``, ``u_rst_*.u_cell``),
  and its reason says only that.
- The static entry of ``u_evict_engine.issued_bytes`` said that the engine
  cannot change the counts while the core reads them. In releases 1.0 to
  1.5 the engine can write a count at the ``clk_mem`` edge at which a
  memory reset asserts, and a count can be left over from a request that a
  reset cut short (R72). The entry now stands in release 1.6's
  configuration alone, with the timing that release 1.6's RTL gives it.

Sign-off's crossing search ends at the asynchronous pins of the reset
synchronizers: in every release it finds the raw resets at those stages
alone (20 crossings in release 1.0's func mode, 16 in release 1.6's, since
``rst_sync_clocked`` has no asynchronous pin on its second stage), and it
does not follow a synchronizer's output into the logic behind it. So the
narrowed reset entry makes no crossing of any release unlisted, and the path
of R70 is shown by the project's probe (``make reset_edge_probe``, r44)
instead.

``signoff run signoff/kimbolton_qm_NAME.toml --only crossings`` on the
rebuilt release layouts (final DEFs byte-equal to r43's) then gave, for each
of releases 1.0, 1.1, 1.2, both 1.3 layouts, 1.4 and 1.5:

.. code-block:: text

   FAIL  crossings
         fail unlisted/func: 1248 crossings with no [[crossing]] entry: u_evict_engine.issued_bytes[7][9] (clk_mem) to u_evict_select.u_evict_pick.skid_bytes_q[9] (clk_core)
         fail unlisted/capture: 1248 crossings with no [[crossing]] entry: ...

These 14 items now stand in ``signoff/pending`` with their figure, and
release 1.0's run read them as open (``OPEN crossings 15 of 17 items
passed``), so those releases' whole sign-off reads ``SIGNOFF OPEN``.
Release 1.6's run passes the check with the entry of its own configuration
(r45). Nothing was changed in the older releases' RTL or layouts.
