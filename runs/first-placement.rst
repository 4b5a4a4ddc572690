First placement of both levels
==============================

``make place`` at commit 20932eb took the lane and then the top from synthesis through
detailed placement, with the clock at 0.937 ns. Timing is at SS with scan flip-flops (the odb swap
of every DFFHQN for SDFH), the RTL's clock gates, 5% OCV and 28 ps setup uncertainty, with ideal
clocks and parasitics estimated from placement. Hold is at FF before any hold repair, which
belongs to the clock-tree stage.

.. image:: images/sma_top_place.png
   :width: 100%

.. image:: images/sma_lane_place.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - outline
     - 134.784 x 62.910 um
     - 619.920 x 137.700 um (4.502:1)
   * - placed cells, taps aside (top without lanes)
     - 19,460
     - 31,340
   * - utilization, cells, taps and macros over the core
     - 52.2%
     - -
   * - SLVT share of placed cells
     - 15.1%
     - 5.3%
   * - WNS / TNS at SS
     - +17.8 ps / 0
     - +44.5 ps / 0
   * - worst hold at FF
     - -9.8 ps
     - -10.0 ps
   * - place stage, time and peak memory (4 threads)
     - 103 s, 1.0 GB
     - 302 s, 1.3 GB

Both levels are within the target of 5% of the period. The top's ``make check-floorplan``
passed every item (gaps between lanes 5.184 um, spine 9.720 um, lanes R0 south and MX north, pins
on the spine edge).

Worst lane path (``build/sma_lane/reports/place_timing.txt``)::

    u_fifo.read_pointer[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     114.0
    place1533/Y (BUFx5_ASAP7_75t_L)   fanout 39                     196.2
    place1531/Y (BUFx10_ASAP7_75t_L)  fanout 100                    275.8
    place1520/Y (BUFx5_ASAP7_75t_L)   fanout 66                     375.4
    place1519/Y (BUFx5_ASAP7_75t_L)   fanout 63                     522.1
    place1518/Y (BUFx6f_ASAP7_75t_L)  fanout 82                     623.9
    u_pipeline.row_1[9]$_DFF_P_/D                                    867.2
    data required time                                               884.9
    slack (MET)                                                       17.8

The FIFO's read pointer selects one of 16 entries of 61 bits, and five buffers carry its fan-out
before four levels of mux logic. This path has the least margin for the clock tree and routing, so
it is the first RTL candidate: a registered FIFO head or a one-hot read pointer would remove the
buffer chain.

Worst top path: ``gen_port[4].u_ingress.head_lane[2]`` to
``gen_station[3].u_station.gen_transport[0].u_row.data_in[51]``, the grant, the crossbar and the
run east to station 3, +44.5 ps with 10 logic levels.

Not run or open: clock trees, global and detailed routing, hold repair, the lane views after the
clock tree (the top reads views of the placed lane, whose clock latency is zero), and scan
stitching. Five top nets in the spine that drive lane 0's pins keep slews of up to 352 ps
against the 320 ps limit after repair. Every figure through the SRAMs rests on their
typical-only timing view with a 10% derate and is an estimate.

The floorplan check was also run once on a copy of ``flow/settings_top.tcl`` whose gap between
lanes was 12.0 um (``env LEVELS=top TOP_SETTINGS=<copy> openroad -no_init -exit
scripts/check_floorplan.tcl``). It failed as it should, with exit status 1::

    FAIL planned gap between lanes          12.0 um                      at most 10.0 um
    check_floorplan: 1 failed
