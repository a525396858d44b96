Slice placement after the bin store and dispatcher changes
==========================================================

The bin store now gives the writer the first choice of bank, and the dispatcher takes a
bin straight from the writer when the ready queue is empty. ``rbd_slice`` was rerun from
synthesis through detailed placement with unchanged flow settings (run
``rbd_slice_writer_bank``). Timing is at SS with estimated parasitics and ideal clocks.
The banks have only a typical view, so every figure on a bank path is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Nine chains (before)
     - Writer bank choice (after)
   * - Cells after synthesis
     - 32,532
     - 32,341
   * - Placed cells, taps excluded
     - 32,325
     - 32,666
   * - Flops, lockup latch included
     - 6,633
     - 6,633
   * - SLVT share of placed cells
     - 6.2%
     - 6.0%
   * - Utilization, cells and banks over the core
     - 57.3%
     - 57.6%
   * - Setup WNS, func and bist (ps)
     - +2.5
     - +1.8
   * - Setup WNS, shift (ps)
     -
     - +825.6
   * - Setup TNS, every mode (ps)
     - 0
     - 0
   * - Global placement overflow
     - 0.099
     - 0.099

The changes cost almost nothing in size. Nine chains of 736 or 737 flops were stitched
again, with one lockup latch.

Worst path groups
-----------------

No path fails. The closest groups in func are listed by start and end register. Most of
them start at the head of the receive skid buffer, which drives the slot choice, the
bin state and the skid itself. The slack is thin, so the clock tree and
extraction may move it in either direction.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Slack (ps)
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_xbar_rx.u_skid.out_data``
     - 262
     - +1.8
   * - ``u_bin_store.queue_read_ptr``
     - ``u_dispatch.packet_unread``
     - 7
     - +4.3
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_bin_store.age``
     - 234
     - +7.1
   * - ``xbar_tx_ready`` (port)
     - ``u_xbar_tx.u_skid.out_data``
     - 263
     - +8.2
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_bin_store.queue_read_ptr``
     - 5
     - +9.9
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_bin_store.queue_count``
     - 6
     - +12.9
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_bin_store.pending``
     - 234
     - +13.7
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_dispatch.packet_unread``
     - 1
     - +17.5
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_xbar_rx.u_skid.spare``
     - 255
     - +21.1
   * - ``u_xbar_rx.u_skid.out_data``
     - ``u_dispatch.beat_credits``
     - 4
     - +23.2

The new bypass shows up as ``queue_read_ptr`` to ``packet_unread`` at +4.3 ps. The bank
paths keep a wide margin (write data into the macro +135 ps, address +253 ps, macro to
read register +482 ps), so the 45 ps macro target is not at risk at this stage.

Checks
------

``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing::

    PASS  constrained  26 of 26 items passed, 76 s
    PASS  sdc          30 of 30 items passed, 76 s

The clock tree, routing, hold with a built tree and the power grid's drop were not run.
Utilization stays 3.6 points above the 54% planned for RTL freeze.
