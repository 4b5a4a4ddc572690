First routed lane
=================

An earlier version of ``flow/cts.tcl``, ``route.tcl``, ``final.tcl`` and ``gds.py`` (the one
before commit 15416d5) took the unstitched placed lane of `first placement
<first-placement.rst>`_ through the clock tree, routing, fill, extraction and the GDS, on 4
threads. Setup is at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - note
   * - placement, ideal clocks
     - +17.8
     - 0
     - -9.8
     -
   * - clock tree, after repair
     - +13.5
     - 0
     - +2.0
     - 119 hold buffers
   * - global route, before repair
     - -125.8
     - -4,883
     - -26.6
     - overflow 0
   * - global route, after repair
     - -1.0
     - -1.0
     - +6.9
     - 110 more hold buffers
   * - detailed route
     -
     -
     -
     - 5,704, 767, 441, 12, then 0 violations
   * - final, extracted
     - +14.9
     - 0
     - +8.3
     -

Global routing read about 130 ps worse than placement on the paths into the SRAMs and through
clock-gate enables (the worst into ``gen_data_store[1]`` ``wdata_in[36]`` through the
accumulate), which the repair after global routing recovered. Clock insertion at SS was 230 to
370 ps on ``clk`` and 109 to 151 ps on ``ring_clk``.

``signoff run signoff/sma_lane.toml --only placement,macros,grid,routing,slack,clocks,electrical``
on this database passed every item of placement, macros, grid and routing, and met func and mbist
slack at every corner (setup 0.014851 ns). It failed::

    fail hold/shift/SS: -0.11264 ns (at least 0), u_status_sync.acknowledge$_SDFFE_PN0P_/QN to
        u_status_sync.u_acknowledge_sync.first_stage$_SDFF_PN0_/D; 2 of 4352 endpoints miss
    fail output_hold/shift/SS: -0.043753 ns (at least 0), ring_out[46]$_SDFF_PN0_/QN to ring_out[46]
    fail slew/func/TT: 129.76 ps (at most 60), u_result_buffer.entry[780]$_DFF_P_/CLK; 65 of 3913 pins over
    fail port_buffers: 54 ports meet logic with no buffer or pad between: in_valid, node_id[0] ...

In shift mode both clock ports carry ``scan_clk``, and the ring tree launched about 170 ps ahead
of the core tree. Commit 15416d5 balances the ring tree's median latency to the core's with delay
buffers at its root and builds the tree from BUFx8 and BUFx12f only, in clusters of 12 sinks. Its
run from the stitched lane reached detailed routing and was stopped there, so neither fix has been
seen at sign-off. Port buffers, DRC and LVS were not run.
