Lane timing ECO
===============

The lane's second whole sign-off run left setup, hold, clock-slew and slew misses on the routed
lane (the record 'First full pass'). The timing ECO stage (``flow/eco.tcl``, ``make lane-eco``) now
closes them on the routed database, and the final stage reads ``eco.odb``.

Why the first ECO crashed
-------------------------

The first version extracted parasitics in the ECO's own session and then routed. Its detailed
routing met 768,412 markers in the first pass and stopped with signal 11. Without extraction in
that session the reroute ends with no violation, so the stage now reads parasitics that sign-off
extracts from ``route.odb`` in a session of its own (``signoff run --only parasitics -D
stage=route``, 182 s). These files also carry sign-off's via resistance.

What the ECO changes
--------------------

* The first flop of the ring scan chain (``ring_reset_n``) hung on a ring leaf about 90 um away,
  so it was clocked late and with a slow edge, and its scan input from the port missed hold by
  103 ps in the ``shift`` mode. It gets a clock buffer of its own on the ring delay chain beside
  it and is clocked about 140 ps earlier at SS. Delaying the data instead was not possible,
  because the same path had 86 ps of setup slack in the ``func`` mode.
* Five clock leaves whose pins were slower than 60 ps at SS go from BUFx8 to BUFx12f.
* ``scan_in[1]`` gets a port buffer, and slew repair adds 5 buffers.
* The two result-buffer clock gates that missed setup from ``res_ready`` are swapped from RVT to
  SLVT, because their 73 ps setup time was the part that repair could not reduce.
* Setup and hold repair on the extracted wires (42 hold buffers).
* Fill is removed before the edits and put back after. Unchanged cells are locked while the new
  ones are legalized, and only the 114 touched nets are rerouted.

The stage takes 458 s on 4 threads, about 4 minutes of it detailed routing, which ends with no
violation.

Figures
-------

Sign-off's own figures, before (second whole run, commit 5db251c flow) and after (third whole run,
commit c1cc1c1 with the ECO in the flow).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, ``func`` and ``mbist``, SS / TT / FF
     - -16.4 / +95.3 / +158.6 ps
     - +2.0 / +117.4 / +171.2 ps
   * - hold, ``func`` and ``mbist``, SS / TT / FF
     - +12.1 / +0.7 / -6.5 ps
     - +21.8 / +7.4 / +1.1 ps
   * - hold, ``shift``, SS / TT / FF
     - -103.3 / -93.4 / -85.3 ps
     - +20.5 / +7.3 / +1.1 ps
   * - clock-pin slew at TT
     - 104.3 ps, 16 pins over 60 ps
     - 51.5 ps
   * - pin slew at SS
     - 8 pins over 320 ps (341.8 ps)
     - 295.9 ps
   * - ports without a buffer
     - ``scan_in[1]``
     - none
   * - DRC M4.S.2 markers
     - 30
     - 30
   * - cells, cell area
     - 23,503, 3,391.5 um²
     - 23,553, 3,397.3 um²
   * - IR drop, power
     - 0.58%, 51.7 mW
     - 0.58%, 51.7 mW

What is left
------------

The 30 M4.S.2 markers lie inside data store 3's outline. The ``fakeregfile_128x64`` abstract has
its signal pins from 0 to 24 nm of the macro's edge and its M4 supply stripes from 48 nm, a gap
of 24 nm against the 40 nm rule, so routing cannot change them. The ECO's margins are thin: setup
+2.0 ps from ``take_result_4`` into the overflow clock gate, and FF hold +1.1 ps on the status
request synchroniser in the ``shift`` mode, a path between the two clocks that the flow does not
check for hold.
