Run 01: lane count from the first synthesis
===========================================

The first synthesis of the full RTL sets ``LANES``. The plan expected
about 50,000 placed cells at four lanes and allowed three to six.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Registers
     - Placed cells (taps included)
     - Placed WNS at SS
     - Report latency (cycles)
   * - 4
     - 82,669
     - 16,294
     - 91,781
     - -8.1 ps
     - 44,359
   * - 3
     - 67,650
     - 13,819
     - 75,380
     - +10.1 ps
     - 64,327

One lane synthesizes to about 12,300 cells, of which 2,400 are flops for
the local vectors, the normalized covariance and the factor registers, and
the complex multiplier and accumulator are most of the rest. The block is
therefore well above the plan's estimate at any lane count. Three lanes come
nearest the planned size, and the latency at three lanes (64,327 cycles,
equal to the model) meets the 70,000-cycle bound with 8.1% to spare. Four
lanes would also outgrow the 65 um lane bay.

We set ``LANES`` = 3 (the default of ``CSI_LANES``). The limits' planned
size of 100,000 cells is kept as locked. Its difference from the
requirements' estimate is listed in the review table (N3).

Figures: synthesis and placement at commit 5cc6efe (three lanes) and at the
RTL of commit fe03abc with ``CSI_LANES`` = 4; latencies from the bench's
``workload`` run and the model.
