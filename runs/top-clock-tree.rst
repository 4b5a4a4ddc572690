Top clock tree
==============

The first tree of the top (commit e3d3d69) balanced the lane pairs as designed, but setup before
repair read -769.3 ps and the run was stopped in repair. Four diagnostic runs of the tree stage on
the same placement, each stopped before timing repair, found the causes below. The fixes are in
``flow/cts.tcl``, ``flow/cts_top.tcl``, ``flow/clock_gate_split.tcl`` and the top's timing
constraints.

Causes
------

The tree builder moved the core clock mux from its pin to the middle of the strip (x = 311 um).
The clock then reached the mux through three wire buffers, and the mux drove the root wire
itself, 286 ps before the first tree buffer::

     1   28.8   37.0   29.4   40.8 ^ wire19030/Y (BUFx6f_ASAP7_75t_SL)
     1   18.1   25.3   93.1  133.9 ^ wire19029/Y (BUFx12f_ASAP7_75t_SL)
     1   18.7   32.7   56.3  190.2 ^ wire19028/Y (BUFx6f_ASAP7_75t_SL)
     2    5.2   71.6   95.4  285.6 ^ u_core_clock_mux.u_cell/Y (AO22x2_ASAP7_75t_R)

With the mux held at its pin, the mux still drove the wire to the tree's root with a slew of
563 ps (180 ps through the mux).

The tree builder clusters clock gates as macro sinks, 270 um wide by default, and the leaf under
the west end's gates took 234 ps. Its own balancing buffers then spread the top's flop groups
from 880 to 1,290 ps, so that a head register of one port launched 455 ps after the crossbar
register that it feeds (-389.2 ps into a scatter clock gate's enable, -345.6 ps into a station's
transport register).

The scan ports were timed in the ``func`` mode at 40% of the core period against ``clk``. The
far lanes' ring chains were then crossings from ``clk`` whose launch side carried the top's clock
latency (-769.3 ps), and the far lanes' core chains missed by up to 301 ps, because each chain
starts 600 um from the west end pins.

Synthesis gives one clock gate to each enable, and some gates clock flops spread over 170 um (the
head registers of a port, the crossbar registers), so their branches started up to 150 ps ahead of
their flops.

Fixes
-----

* The clock mux cells are held (FIRM) through the tree stage, and a BUFx16f beside each mux drives
  the root wire.
* Clock gates are clustered like registers (12 sinks, 25 um).
* The tree builder's balancing buffers are removed, and the flop groups are balanced again from
  timed arrivals: each group behind one clock gate, or on one leaf net, gets a chain of BUFx12f
  in front of its gate or its flops until its median meets the latest group's, in three rounds.
* Clock gates whose flops spread wider than 40 um are copied, one copy at the centre of each
  cluster, on the same clock, enable and test enable nets (108 copies of 99 gates).
* The scan ports take 10% of each clock's period in the ``func`` and ``mbist`` modes, against both
  ``clk`` and ``ring_clk``, with the cross-clock port paths false (specification, Port budgets).
  Scan data is used only in the ``shift`` mode, where the ports keep 40% of ``scan_clk``.

Figures
-------

Setup at SS before repair, on the placement of each run, with the trunk and the lane pairs
balanced as before.

.. list-table::
   :header-rows: 1

   * - run
     - mux to first tree buffer
     - top flop groups
     - delay buffers in the groups
     - worst setup
   * - commit e3d3d69
     - 480 ps (with the 9 buffers that matched the lanes)
     - 880 to 1,290 ps
     - 110 of the tree builder
     - -769.3 ps (scan port to lane 6)
   * - mux held, gates clustered, groups balanced
     - 85 ps to the mux buffer
     - 898 to 925 ps
     - 1,707
     - -259.2 ps (scatter clock gate enable)
   * - and clock gates copied
     - 85 ps to the mux buffer
     - 847 to 875 ps
     - 2,818
     - -246.7 ps (station 0 gather clock gate enable)

The lane pins of the four pairs reach 195, 297, 400 and 494 ps on the trunk, and the lanes' flops
sit a lane tree (309 ps) below them. After the pairs are padded, the top's flops and the lanes'
flops meet within 6 ps at SS (864 and 870 ps).

What is left
------------

The worst setup paths after the tree are clock-gate enables, which lose the gated branch's delay
(60 to 150 ps) and the derate on a clock path of 860 ps. About 2,800 delay buffers balance the
flop groups, because the natural arrivals of the groups spread over 320 ps. A tree that reaches
the stations and the east end along the trunk, each with a tree of its own, would shorten both.
