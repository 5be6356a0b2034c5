Integration notes
=================

Forktail-BGO is placed at the end of an SpMM cluster, with its west edge
against the SpMM unit and its north edge toward the memory fabric. Each die
carries 16 copies. The ports and registers are specified in the interface
document (Forktail-BGO interface).

Clocks and resets
-----------------

``clk`` (1.25 ns) enters at the north edge above the centre of the block and
must be balanced with the SpMM cluster, since the block's own insertion delay is
limited to 595 ps. ``hclk`` (2.5 ns) is asynchronous to ``clk`` and serves the
AHB-Lite port only. Both clocks must run while their resets are asserted.

``rst_n`` may be asserted asynchronously and must stay low for at least 8
``hclk`` cycles and 16 ``clk`` cycles. ``hresetn`` must be asserted and released
in step with ``hclk``, as AHB-Lite requires, and stay low for at least 8 ``hclk``
cycles.

Streams across a reset
----------------------

The SpMM port has no framing. Its source must restart its stream at the first
beat of a row block when ``rst_n`` is asserted. The fabric source must likewise
abandon an open packet on ``s_axis_`` and restart at the first beat of a packet.
The Q sink must drop an unfinished packet on ``m_axis_`` when ``rst_n`` is
asserted, including any beat taken while ``rst_n`` is low, and take the next beat
as the first of a new packet. A host that resets the compute domain must read
STATUS afterwards: a command that was accepted shortly before the reset is ended
by it.

Budgets at the edges
--------------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - input and output delay
   * - ``w_``
     - west
     - 500 ps
   * - ``s_axis_``, ``m_axis_``
     - north, above the centre
     - 625 ps
   * - ``ahb_``
     - north, east part
     - 1.125 ns of ``hclk``

The delays count from the mean clock arrival at the block's registers. Every
input is registered next to its pin and every output comes from a register,
with the ready and valid outputs gated by the registered compute reset.

Test
----

The modes are ``func`` and ``shift`` (10 ns on both clocks). ``scan_en`` and
``test_mode`` are 0 in functional use. In test mode the compute reset comes
straight from the ``rst_n`` pin. Scan chains 0 to 3 run on ``clk`` through the
eight tiles and the top's own flip-flops, and chain 4 runs on ``hclk``. The
chains are not yet stitched in this release.
