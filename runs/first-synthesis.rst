First synthesis and the FIFO depth
==================================

The lane and the top were synthesized apart with ``make lane-synth top-synth`` (Yosys, ASAP7
LVT, RVT and SLVT at SS, the top with ``sma_lane`` and the SRAMs as black boxes). The lane was
synthesized first with the planned ``LANE_FIFO_DEPTH`` of 12 and then with 16.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANE_FIFO_DEPTH``
     - cells
     - flip-flops
     - cell area (um²)
   * - lane
     - 12
     - 18,540
     - 3,730
     - 3,832 with 1,330 of macros
   * - lane
     - 16
     - 19,609
     - 3,913 after the scan swap
     - 3,962
   * - top
     - 16
     - 29,549
     - 8,037 after the scan swap
     - 4,438

The unit comes to 8 x 19,609 + 29,549 = 186,421 cells at a depth of 16, against the planned
217,000 (25,000 a lane and 17,000 at the top). Every depth from 8 to 16 leaves the lane under its
estimate, so the deepest accepted FIFO, 16, comes nearest and was set in ``rtl/sma_pkg.sv``. It
also gives the lane credit loop ten spare entries. No logic was added to reach a size.

The lane is small because its three 16 x 16 multipliers (about 1,430 cells each) and the six
accumulate adders are most of its logic, and its largest flip-flop groups are the result buffer
(1,108), the pipeline (about 1,150), the FIFO and the overflow buffer. The top is larger than its
estimate because the required pipeline alone holds about 8,000 flip-flops (eight ingress ports of
397, four gather nodes of 556, the crossbar and transport registers, the east output registers
and the totals), and each ASAP7 scan flip-flop has only an inverted output. Moving enable
multiplexers into clock-gated registers brought the top down from 47,285 cells in an earlier
synthesis. The locked limit for the top is 34,000 cells, which it meets.
