Top clock tree by region
========================

The trials ran the top's tree stage and its repair on the scan database of the build on one commit
(same netlist and placement), with the lane views of that build, at 8 threads for the first trial
and 6 for the second.

Cause
-----

In the build on one commit the top's tree came from the tree builder as one tree over the whole
strip, with the lanes hung on a trunk from the west end. Its flop groups spread from 524 to 770 ps
after the tree, and the balancing then put 1,729 delay buffers in chains beside the clock gates and
leaves. Two flops of one station therefore shared little more than the mux and its buffer. The
worst setup path (station 2's gather select into ``gather_data[830]``) was launched at 1,022 ps
and captured at about 810 ps, and every 100 ps of tree that two registers do not share costs
about 10 ps of setup and of hold at 5% OCV.

Fix
---

Each of the top's clock sinks is first given a region by its place along the strip: the west end,
each station (its pair's column and the gap east of it) and the east end. The sinks of a region
hang on a head (``BUFx16f``, a size that the tree builder does not use, so that it builds a tree
under it) beside the trunk tap of its region, and the tree builder builds one local tree under
each head. The balancing delay of a region goes in front of its head, where every flop of the
region shares it, and groups inside a region are only balanced against each other. Each lane pair
keeps its tap, padded until its flops meet the same latency.

Two trunk shapes were tried. Fed from the west end, the last pair's tap comes about 300 ps after
the first, every region waits for it, and the west end took 31 delay buffers in front of its head.
Fed from the middle of the strip, each pair and region sits at most two taps from the centre.

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics, SS)
     - one-commit build
     - trunk from the west end
     - trunk from the middle
   * - worst setup slack (ps)
     - -103.7
     - -171.6
     - -86.5
   * - total negative slack (ns)
     - -60.4
     - -92.9
     - -36.1
   * - ``clk`` flops on global routes, 5% to 95% (ps)
     - 888.1 to 921.0
     - 873.4 to 901.6
     - 837.9 to 876.6
   * - lanes' flops on global routes (ps)
     - about 922
     - about 882
     - about 857
   * - clock arrivals moved by global routes (ps)
     - 17.5 to 147.7, median 94.2
     - 8.0 to 134.2, median 16.3
     - 50.8 to 136.7, median 93.1

The middle-fed trunk was kept. After its repair (``flow/cts_repair.tcl``) setup at SS read
-74.4 ps and -30.8 ns, hold at FF -0.1 ps, and the ten worst setup paths all start at
``res_ready`` or ``ovf_ready``::

    slack/ps  cells logic  start -> end
       -74.4     10     4  res_ready -> gather_data[1352]$_DFFE_PP_/D
       -72.9      6     3  ovf_ready -> gen_station[3].u_station.overflow_out_data[42]$_DFFE_PP_/D
       -70.3     10     7  res_ready -> u_result_stage.total_first_beat[240]$_SDFFE_PP0P_/D

The hold repair after the tree reported RSZ-0064 again, but it began at -125.3 ps on 5,151
endpoints (scan inputs in the west end, timed at the ports' mean clock arrival) and ended at
+3.8 ps against its 12 ps margin. In the build on one commit it ended at -45.6 ps: the endpoints
left there were the ones whose setup slack could not pay for a hold buffer, because their launch
and capture clocks shared almost no tree.

A pin's shift on global routes follows the detours of one congested route. In the west-fed trial
one leaf read 184 ps in one round and 66 ps in the next, so the balance against global routes now
gives each pin the median shift of its region or lane pair.

Not checked
-----------

These trials did not route in detail and were not signed off. The middle-fed trial still used
per-pin shifts; the region medians were first used in the build that follows.
