Build with region clock trees
=============================

This build rebuilt both levels from a clean build folder, to try the top's clock tree by region
(the record 'Top clock tree by region') through routing. The lane's stages ran on 4 threads at commit 28a8f8e
and the top's on 8 threads at commit 0035f3c, in one clone, with ``make lane-gds lane-abstract``
and then ``make top-gds``. The RTL of this build is the one before the two-entry skid buffers of
commit b806b2b, which were reviewed and merged while the top was being routed and have not been
built yet.

Lane
----

The lane's ECO now keeps 12 ps of hold margin (5 ps before). Its repair found hold at -80.3 ps at FF
on sign-off's extraction of the routed lane, inserted 84 hold buffers, reached +12.0 ps and
rerouted 213 nets with no router violation. The lane's whole sign-off run then read:

.. list-table::
   :header-rows: 1

   * - figure
     - build on one commit
     - this build
   * - setup at SS (ps)
     - +11.5
     - +11.9
   * - hold, worst corner and mode (ps)
     - -0.7
     - +0.3
   * - power (mW)
     - 51.70
     - 51.70
   * - die area (um²)
     - 8,479.3
     - 8,479.3 (goal at most 8,500)

The run failed only because ``signoff/pending`` still held the lane's slack row ("nothing fails
under the pending row sma_lane:slack: remove the row"). With the row removed, ``signoff run
--only slack`` passed 54 of 54 items. DRC stays open on the 30 M4.S.2 markers inside data store 3,
on the kit macro's own shapes, as before; the deck ran on 36 of the lane's 98 windows. Hold is
met with only 0.3 ps to spare.

Top
---

.. list-table::
   :header-rows: 1

   * - stage, SS unless marked
     - build on one commit
     - this build
   * - tree: ``clk`` flops on global routes, 5% to 95% (ps)
     - 888.1 to 921.0
     - 861.1 to 896.5
   * - tree: lanes' flops on global routes (ps)
     - about 922
     - about 888
   * - tree's repair: setup, placement parasitics (ps, ns)
     - -61.0, -33.5
     - -74.7, -30.3
   * - tree's repair: hold at FF after repair (ps)
     - -46.2 (RSZ-0064)
     - +9.3 (1,749 hold buffers)
   * - global route: overflow markers
     - 450
     - 190
   * - global route: setup (ps, ns)
     - -203.1, -124.8
     - -184.0, -66.1
   * - global route: hold at FF (ps, ns)
     - -146.3, -34.7
     - -66.1, -2.4
   * - after the repair on global routes: setup (ps, ns)
     - -104.4, -87.3
     - -109.0, -55.9
   * - after the repair on global routes: hold at FF (ps)
     - -108.0
     - -39.8
   * - detailed route: violations, run time
     - 0, 5,366 s
     - 0, 5,970 s
   * - final stage, extracted: setup (ps, ns)
     - -127.9, -97.2
     - -108.3, -29.2
   * - final stage, extracted: hold at FF (ps, ns)
     - -132.8, -11.0
     - -45.1, -3.1

The final stage's own timing gave the same worst setup and hold as sign-off in the build on one
commit. Its worst paths after routing in this build::

    slack/ps  cells logic  start -> end
      -108.3      8     5  gen_lane[6].u_lane -> gen_station[2].u_station.overflow_out_data[4]$_DFFE_PP_/D
       -86.7     13     9  gen_port[0].u_ingress.head_epoch$_DFFE_PP_ -> gen_station[2].u_station.gen_transport[0].u_row.enable$_SDFF_PN0_/D
       -83.0      8     4  res_ready -> gather_data[1219]$_DFFE_PP_/D

The first and third run from a valid or ready into every data bit of an overflow or gather skid,
which the two-entry skid buffers of commit b806b2b take off the data bits. The second is the port
epoch into a station's transport row, 9 logic levels from the west end to station 2, which is still
open. The worst slew at SS is 527.4 ps (``place13704/A``), and the scan enables of the clock gate
copies are among the slowest pins.

.. image:: images/sma_top_region_tree.png

The tree's hold repair ran to its margin this time. It began at -125.3 ps on 5,418 endpoints,
mostly scan inputs of the west end timed at the ports' mean clock arrival, and ended at +12.0 ps
against its 12 ps margin. Every setup path that the tree's repair left over -70 ps starts at
``res_ready`` or ``ovf_ready``, which commit b806b2b takes off the data bits.

Sign-off of the routed top, in part
-----------------------------------

The top's sign-off ran on this build with ``--only
parasitics,slack,clocks,electrical,exceptions,constrained,sdc,corners,power,ir,goals`` (-j 12), and
flat timing ran with ``make flat-timing``. Of that sign-off run, the power, parasitics,
electrical, corners, slack and IR checks finished; the exceptions audit was still running after 38
minutes when the session ended, so the clocks, exceptions, constrained, sdc and goals checks gave
no result, and port skew and clock-pin slew are not measured on this build:

.. list-table::
   :header-rows: 1

   * - figure
     - build on one commit
     - this build
   * - setup at SS, ``func`` (ps; endpoints; ns)
     - -127.9; 2,237; -101.5
     - -108.3; 1,005; -29.0
   * - scan outputs at SS
     - -76.6 ps on 9 ports
     - no setup check outside shift
   * - hold at FF, ``func`` (ps; endpoints)
     - -132.8; 412
     - -45.1; 274
   * - hold at SS from ``ovf_ready`` (ps; endpoints)
     - -64.1; 55
     - -29.4; 21
   * - hold in ``shift`` at SS, control request synchroniser (ps)
     - -120.2
     - -60.8
   * - pins over the slew limit at SS, TT, FF
     - 336, 58, 37
     - 309, 50, 30
   * - static IR drop
     - pass
     - pass
   * - flat timing, setup at SS / TT / FF (ps)
     - -275.4 / -63.9 / +76.4
     - -94.0 / +55.4 / +113.1
   * - flat timing, hold, worst of ``func`` and ``mbist`` (ps)
     - -132.8
     - -46.4
   * - flat timing, hold in ``shift`` (ps)
     - -97.9 to -120.1
     - -62.0 to -70.8

The worst setup path of sign-off and of flat timing is ``gen_lane[6].u_lane/ovf_valid`` into
station 2's overflow node register, through the overflow skid's ``out_free`` select, which commit
b806b2b removes. Flat timing's worst hold paths start at ``ovf_ready``, which that commit also
keeps off the overflow nodes. The hold in ``shift`` on the control request synchroniser (ring to
core, both trees on ``scan_clk``) halved but stays, and the route stage still repairs no hold.

Not run
-------

The top's DRC, LVS, routing, equivalence, crossings, gate-level and function checks did not run
on this build, and neither did the flat scan shift, flat MBIST and four-state reset checks. The
build's RTL is not the current one.
