Top first routed
================

This record takes the top from its clock tree to a routed database, a GDS and its first whole
sign-off run. Two tops were routed: the rebuilt top of commit 9f60f81 (RTL of the freeze), and a
top built from synthesis on the RTL of commit cd1270b with the tree of commit 38e9fb1. The second
is the one in the build and in the README. Stages ran on 4 to 8 threads on the final lane's views.

Clock gate enables (commit cd1270b)
-----------------------------------

After the rebuilt top's tree and its repair, setup read -183.4 ps at SS, and every one of the ten
worst paths ended on a clock gate's enable (``build/sma_top/reports/cts_paths.txt`` of that run)::

    -183.4  gen_port[6].u_ingress.epoch_q -> gen_port[2].u_ingress.gen_entry[0].u_entry.u_clock_gate/ENA
    -148.8  ovf_ready -> gen_station[3].u_station.u_overflow.u_skid.u_skid.u_clock_gate.u_cell_copy_2/ENA

On the tree stage's database, the worst enable of each kind of gate read (ps): gather skid -209.4,
ingress entry -205.6, overflow skid -168.0, ingress head -156.3, skid outputs -111.1 and -105.3,
crossbar rows -84.6, result total -75.9. The worst flop data input read -91.8 ps. A gate's clock
pin sits about 100 ps ahead of its flops (its own delay and two buffer levels), and its enable
needs about 70 ps of setup with the slew it gets, so each enable that waits for a grant or a ready
loses some 170 ps against a flop's data input.

The RTL change keeps those signals off the enables, with the same behaviour at every port:

* An ingress entry takes every arriving row, also one that bypasses the buffer, because the entry
  at the write pointer is free whenever a row arrives; the pointer moves as before.
* The ingress head, the skid's output register, the result total and the output registers clock
  whenever a word waits, and the grant or ready selects between the new word and the held one.
* The skid register takes every entering word; it is read only after a word entered while the
  output was held.
* The crossbar reads its lane's grant from the requests, since the arbiter grants whenever any
  request stands.

The bench, coverage and mutants passed on it (``signoff run --only
lock,design,bench,coverage,mutants``: 8.00 rows a cycle, MBIST 1,403 cycles, one listed mutant
survivor as before). The top synthesizes to 38,342 cells against 34,243 (the hold multiplexers),
and places at +21.2 ps with ideal clocks (+26.3 before).

Clock tree on global routes (commit 38e9fb1)
--------------------------------------------

The global route of the rebuilt top read -364.8 ps setup and -289.4 ps hold at FF, against
-183.4 ps and +0.7 ps on the placement estimates. A global route of the tree stage's database,
outside the flow, showed why: the flops' clock arrivals at SS moved by -75 to +98 ps from the
estimates, and the worst hold path ran from a lane into station 3 with the station's flop clocked
100 ps after the lane's at FF, behind a 300 um clock wire with one repeater (117 ps at FF).

The tree stage now balances twice: on the estimates as before, then, after a global route of the
whole top, on the estimates plus each clock pin's difference between its routed and estimated
arrival. A last global route reports the result. Long clock wires take a repeater every 120 um.
From the stage's log on the new top::

    global routes, round 1: clock arrivals move by 10.5 to 155.4 ps, median 106.3 ps
    clk on global routes: flops from 896.4 to 967.2 ps, 5% to 95% 915.3 to 938.4 ps, median 927.8 ps
    clk on global routes: lane pins 614.7 621.7 625.7 624.7 ps, lane flops about 935.1 ps
    ring_clk on global routes: flops from 904.4 to 944.2 ps, 5% to 95% 915.1 to 933.9 ps, median 925.4 ps

So the top's own flops are clocked about 106 ps later on the routes than the estimates say, while
the lanes' pins move little. The tree stage took 878 s.

The tree's repair runs on the placement estimates (1,364 s): setup -61.5 ps at SS and hold
-30.0 ps at FF after it. A repair on global-route parasitics (routes without capacity
adjustments) was tried on a copy: its setup repair took -107.5 to -82.1 ps in a few minutes, but
its hold repair (8,608 endpoints, -158.9 ps, most of them scan inputs) had made no step after 40
minutes, because every buffer reroutes its nets; it was stopped and is not in the flow.

Routing
-------

The route stage now skips its repair after global routing at the top (``route_repair 0``): on
the rebuilt top, one pass of ``repair_design`` had not ended after 40 minutes, spent in the global
router's rerouting of each repeater through the congested tiles.

.. list-table::
   :header-rows: 1

   * - top
     - global overflow
     - tiles
     - setup / hold on global routes (ps)
     - detailed route
     - stage time
   * - rebuilt top, RTL of the freeze
     - 1,904 (M6 1,595)
     - 452
     - -364.8 / -289.4 at FF
     - 19,675 markers after the first pass, 0 after the ninth
     - 2,467 s
   * - new top, RTL of commit cd1270b
     - 1,846 (M6 1,798)
     - 283
     - -365.8 / -78.4 at FF
     - 20,778 after the first pass, 0 after the seventeenth
     - 2,707 s

Both tops route without a router violation despite the global overflow.

Final stage
-----------

The final stage extracts the top with the platform's rules. On the new top (``final_summary.txt``,
``final_paths.txt``): setup -336.7 ps at SS and hold -81.0 ps at FF, 525 pins over the 320 ps slew
limit at SS, up to 817 ps on the gather skid's gate enables. The worst setup paths are a scan input
port wired straight across the strip to lane 7's scan input (-336.7 ps), a gather path at station
2 (-200.1 ps, behind a 817 ps slew) and port 0's epoch register into station 0's crossbar
registers (-171.8 ps, eleven gates). On the rebuilt top of the freeze the same stage read -355.0 ps
setup and -326.3 ps hold.

The first sign-off run (below) traced 36 pins at both ends shorted to VDD or VSS on M6, with
the supply pins that the grid generator makes where each M6 stripe meets the edge. The final stage
now pulls the supply stripes on the pin layers back by the core margin and drops the supply pins'
shapes on M4 and M6 (commits a68ffdb and 2ae2c76); the signal wiring is unchanged.

Own checks on the final netlist
-------------------------------

With the final lane netlist and the new top's final netlist and parasitics (written before the
supply edge change, which touches no signal net):

* flat scan shift: all 224 chains and 40,699 scan flops pass.
* flat MBIST: 1,403 cycles; the fault-free run passes and faults in lane 0's tag store, lane 3's
  data store 1 and lane 6's data store 3 are each named alone.
* four-state reset: every control output known after reset, 600 cycles.
* floorplan check: all items pass (lane 52.1%, SLVT 14.6% lane and 7.5% top, gaps 2.592 um and
  9.720 um, 4.502:1, longest chain 298).
* flat timing fails in every mode and corner::

    mode   corner     setup/ps     tns/ps    hold/ps     tns/ps
    func   slow         -434.3  -165341.7      -78.6   -14676.8
    shift  slow          832.1        0.0     -101.5    -7264.7
    func   typical      -164.8     -439.2     -100.5   -28360.2
    func   fast            1.9        0.0     -109.7   -61413.4
    shift  fast          882.5        0.0      -99.8   -10472.2

  (mbist equals func.)

Sign-off
--------

``signoff run signoff/sma_top.toml`` on the new top after the supply edge change (2,335 s on 8
cores) ended FAIL only because sixteen pending rows no longer had a miss under them; those rows
are removed. It was OPEN on these (``signoff/pending`` holds each with its figure):

* slack: setup -337.1 ps at SS (``scan_in[180]`` wired straight across the strip to lane 7's scan
  input), -91.3 ps at TT; hold -81.0 ps at FF (lane 1's ``in_credit`` into ``credit_return[1]``),
  -42.8 ps at SS; 2,587 of 19,991 endpoints miss setup at SS.
* electrical: 525 pins over the 320 ps slew limit at SS, worst 817 ps; two outputs at 50.9 fF
  against 46.08 fF; ``scan_clk`` has no port buffer.
* clocks: clock-pin slew at TT up to 152.9 ps (30 pins); port register skew up to 66.6 ps at FF.
* ir: 20.2% on VDD at a clock buffer in the spine's top row, whose rail reaches no strap (see
  Next), and 4.0% on VSS at lane 3.
* drc: 28 M4.S.2 markers inside lane 5's outline, on 174 of 868 windows.
* constrained and exceptions: crossings into the lanes' scan inputs have no bound, and the two
  false paths through the scan output ports match no path.
* levels: the lane's run is OPEN, and older than the top's RTL change.

The run before the supply edge change had also traced 36 pin shorts in routing and 2 in LVS
(east-end pins), which are gone. The run of the rebuilt top of the freeze, stopped in DRC, read
setup -355.0 ps and hold -326.3 ps at FF with the same pin shorts.

Next
----

* Repair timing and slew on the routed top, as the lane's ECO does with sign-off parasitics, or
  bring the global overflow down so that the repair after global routing can run.
* Strap the spine's outermost rails. Around the worst VDD point (x 131.9 um) the spine's VDD
  straps on M5 run from y 65.05 to 72.65 um, cut at the lanes' 0.54 um halo, so the VDD rails at
  64.53 and 73.17 um reach no strap and are fed along M1 and M2 from the strip's ends (read from
  the final database; the change has not been tried).
* Register or buffer the scan input ports that run across the strip to the eastern lanes, and
  bound the scan crossings between the clocks.
* Move the supply edge change from the final stage into the grid stage when the top is next
  rebuilt from its floorplan.
