Scan stitching of both levels
=============================

``flow/scan_stitch.tcl`` stitched the placed databases of `first placement
<first-placement.rst>`_ (commit 20932eb netlists) into chains by location. Flops are sorted into
the ``clk`` and ``ring_clk`` domains by tracing their clocks, each domain is cut into clusters by
place, and each chain is ordered west to east and joined to the cheapest free port. No chain mixes
domains, so no lockup latch is needed, and no chain ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains
     - lengths
     - chain wire (estimate)
   * - lane
     - 3,913 (3,841 core, 72 ring)
     - 23 core, 1 ring
     - 152 to 169 core, 72 ring
     - 8.7 mm
   * - top, own flops
     - 8,037 (7,828 core, 209 ring)
     - 31 core, 1 ring
     - 228 to 255 core, 209 ring
     - 26.4 mm, up to 1.67 mm a chain

The first top stitch left chain ends far from their ports at the west end, and the scan ports
missed their budget against ``clk`` by up to 224 ps after repair. A chain whose end lies more than 50 um from its port now
takes the nearest flop of its domain from another chain for that end (30 flops in the lane, 49 at
the top), which cleared it.

.. list-table::
   :header-rows: 1

   * - setup at SS, ideal clocks
     - lane
     - top
   * - before stitching
     - +17.8 ps
     - +44.5 ps
   * - after stitching, before repair
     - -6.9 ps, 20 slew faults
     - -848.8 ps, 120 slew and 23 capacitance faults
   * - after repair
     - +13.9 ps (16 buffers)
     - +34.5 ps (248 buffers)

The shift simulation (``scripts/scan_shift/run_scan_shift.sh``, Icarus, cell models from the
kit's typical Liberty) passed every chain: 25 passed, 0 failed on the lane in 12 s, and 225
passed, 0 failed through all 224 chains of the flat netlist (the top and eight stitched lanes) in
163 s. A copy of the lane netlist with the SI pins of two flops swapped failed chains 3 and 8
(``23 passed, 2 failed``).

Open: the lane's hold with ideal clocks is -10.2 ps after stitching, and the short scan links
need hold repair once the clock tree exists. The lane views read by the top are still written
from the unstitched placement. Capture is not simulated.
