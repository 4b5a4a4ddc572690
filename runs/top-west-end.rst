Top placement with 19 um ends
=============================

The first placement of the real top used lanes of aspect ratio 2.30, which left west and east
ends of about 19 um in a strip of 4.5:1. The west end holds the port registers, the eight ingress
buffers, the arbiters and the crossbar, about 2,110 um² of cells after placement, so it was about
84% full before repair. The placer spread that logic along the spine.

Setup at SS after placement missed by 632 ps. The worst path ran from
``gen_port[5].u_ingress.head_lane[1]`` to ``gen_port[1].u_ingress.head_lane[*]``, through the
grant that every port's head register reads in the same cycle: 29 cells, 9 of them logic, and
most of the delay in wire (1,497 ps against 865 ps required). The log of this run was not kept,
so no report lines are quoted here.

The fix was in the floorplan, not the RTL. The lane's width over height went from 2.30 to 2.18,
so the two rows of lanes are shorter and the ends together are 65 um, split 75/25 into a 49.2 um
west end and a 16.0 um east end. The next placement met setup with +7.7 ps, and the final one of
`first placement <first-placement.rst>`_ with +44.5 ps.

.. list-table::
   :header-rows: 1

   * - lane width/height
     - west end
     - east end
     - top WNS at SS
   * - 2.30
     - about 19 um
     - about 19 um
     - -632 ps
   * - 2.18
     - 49.2 um
     - 16.0 um
     - +44.5 ps
