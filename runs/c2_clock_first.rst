=====================================================
C2: the clock-layer rule, trials on R3's rebuilt route
=====================================================

Run R3 left 114 pieces of trunk-net metal off M5 and M6 on its routed
database before the change stage, and the change stage's reroute raised the
count to 232. These trials looked for the cause of the largest class on a
rebuild of R3 and tried the fix on the same database. None of them is a
flow run.

R3 was rebuilt from a clean clone of commit ``b156d28`` with
``make platform`` and ``make route`` on 8 threads. Every stage reproduced
R3's figures (``9_cts`` setup WNS -35.5 ps and hold -48.7 ps, global route
without overflow at +10.7 ps, detailed routing with 0 markers at a peak of
37.4 GB), and ``scripts/clock_layer_causes.tcl`` found the same 114 pieces.
On this machine detailed routing took 1 h 58 min of routing against R3's
56 min.

What stood at the detour pins (S1)
==================================

``scripts/clock_layer_causes.tcl`` with ``CAUSES_SITES=1`` (the new
``scripts/clock_sites.tcl``) takes each lower piece to serve the pin of its
net that lies nearest and reads that pin's routing cell on the routed
database: other nets' M2 to M4 metal over the pin, the supply grid's M2 to
M5 via stacks in the cell and at the pin, and the fill of each layer with
signal, supply and reserved-track metal. The 1,146 pins of trunk nets that
no piece serves are the baseline. All 90 detours and all 18 M7 pieces were
read, not a sample.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Another net over the pin on M2 to M4
     - Supply stacks a cell
     - Stack at the pin
     - M4 fill
     - M5 fill
     - M6 fill
   * - detour
     - 90
     - 78.9%
     - 0.9
     - 16.7%
     - 20%
     - 8%
     - 30%
   * - pin access beyond the reach
     - 6
     - 100%
     - 0.5
     - 0%
     - 22%
     - 7%
     - 30%
   * - baseline
     - 1,146
     - 90.4%
     - 0.6
     - 10.5%
     - 16%
     - 7%
     - 28%

The routed database does not tell the detour pins from the others. Nine in
ten trunk pins have another net's M2 to M4 metal over them at the end of
routing, the detour pins a little fewer, and a supply stack at the pin or a
fuller M4 is only slightly more common. M6 is not full over them: with the
reserved tracks and the supply pads counted, it is 30% full there against
28% at the other pins. The detours sit
mostly at leaf-buffer inputs (56 at ``BUFx12f``, 26 at ``BUFx24``, 4 each at
``BUFx16f`` and ``BUFx2``), 52 on M4, 22 on M2 and 16 on M3, a median of
0.89 um beyond the pin.

The 18 M7 pieces are six jogs of 0.22 to 0.42 um, each with its two via
landings, on six nets. Under them M5 is 8% full and M6 38% (28% along the
trunk nets' M5 wires elsewhere), so the router stepped over M6 metal on M7
where it could have used M5. Three of the 18 lie on an M7 guide: global
routing gave one net (``clock_stats_driver_3_net``) a short M7 jog.

The end state is not what the router saw, since the trunk nets were routed
together with every other net. The test of the cause is to route them first
and alone.

Trunk nets first (K1)
=====================

``flow/clock_route.tcl``, a new stage between global and detailed routing,
took R3's ``11_groute.odb``, set every other net aside (their guides kept in
memory and cleared, since the router leaves a net without guides unrouted)
and routed the 224 trunk nets alone on 12 threads with M6 as the top layer.
One trunk net (``clock_stats_driver_3_net``) had a short M7 guide from
global routing, which that layer range refuses (DRT-0155), so the stage
moves such a guide to M5 or M6 by its direction. The route took 31 min (pin
access 9 min of it), peaked at 28.9 GB and left 0 markers.

.. list-table::
   :header-rows: 1

   * - Database
     - Detours
     - Pin access beyond the reach
     - M7
     - Total (rule check)
   * - R3 rebuilt, before the change stage
     - 90 (M2 22, M3 16, M4 52)
     - 6
     - 18
     - 114
   * - K1, trunk nets routed alone
     - 98 (M2 35, M3 20, M4 43)
     - 7
     - 0
     - 105

The project's rule check (``make rules-check``) on K1's database counted
the same 105 pieces, with padding and reserved tracks at 0::

   flow: trunk routing left 0 markers
   flow: 105 clock layer pieces on 48 of 224 trunk nets
   check_rules: clock layers:    105 violations
   check_rules: padding:         0 violations
   check_rules: reserved tracks: 0 violations

No new layout picture was committed for these trials, since none reached
a final layout; ``runs/layout.png`` stayed R3's until run R4. The M7 class is
gone, because a route of the trunk nets alone can be held to M6. The
detours are not: with no signal wire anywhere on the die, the router still
leaves the M5/M6 guides within about a micron of 65 pins (a median of
0.94 um beyond the pin). Other nets' wires over the pins are therefore not
the cause. Two detours read one by one show the router coming up to M5
0.2 to 0.7 um beside the pin and joining it on M4 (``clock_delay_94/A``, up
east of an M5 supply strap, whose M5-to-M8 stack puts M6 pads every
0.384 um on the trunk's M6 row; ``clock_stats_leaf_56/A``, up 0.7 um to the
south-west). A count over all trunk pins did not single out the supply
straps, though: 37% of K1's detour pins lie within 0.3 um of an M5 strap,
against 35% of all 1,205 trunk pins, and 31 of K1's 105 lower pieces pass
under an M5 strap (24 of 96 in R3), about what pieces of their length would
do by chance with a strap every 2.7 um. Only two trunk nets (the roots of
the ``af_clk`` tree) carry a non-default rule. The cause of the detour class
is still open.

Global route of the rest around the trunk wires (G2)
====================================================

On K1's database, a global route of every other net with the flow's layer
adjustments counted the trunk wires as blockage: no overflow, 705,401 um of
wire (R3's global route: 710,279 um after its repairs), setup WNS +18.3 ps
at the slow corner and hold -10.2 ps at the fast, from global-route
parasitics before any repair (R3's stage, after its repairs: +10.7 ps and
+7.4 ps). The flow does not route the other nets globally again: it keeps
the guides, repairs and hold margins of the global-route stage, on which
the trunk wires were planned in the first place.

Lower layers blocked outside the pin windows (W1, W2)
=====================================================

K1 shows the router leaving its M5/M6 guides with nothing in its way, so
the cause lies in the router: it takes guides as a preference and pays
less for a short M2 or M3 run than for a via stack up to M5 and back. A
classification of K1's 105 pieces by their shape supports this. Of the
105, 36 are via pads at the ends of longer runs. Of the 69 runs, 49 are on
M2 or M3, nearly all of them 0.6 to 2.7 um long from a pin without
touching an M5 wire, and 20 on M4: seven join two M5 wires of the net, six
lead from a pin to an M5 wire, and twelve of the twenty pass under an M5
supply strap.

The fix takes that freedom away while the trunk nets route alone.
``flow/clock_route.tcl`` blocks M2 to M4 over the whole die except a
window around each trunk pin, the pin box grown by one global routing cell
(0.57 um, the reach of the clock-layer rule), and removes the blockages
after the route. Trial W1 ran this on R3's global route on 7 threads (53
min, 28.6 GB): 0 markers and 26 pieces on 21 nets. The lower-layer wire
of the trunk nets fell from 100/101/109 um on M2/M3/M4 in K1 to
56/87/87 um. The project's rule check (``make rules-check``) counted the
same 26, with padding and reserved tracks at 0.

All 26 lie inside the union of the windows, as they must, and none inside
the window of one pin of their own net. Twelve join two pins of one net
(a load pair or a delay-chain stage), and fourteen also run into another
net's window. Windows overlap wherever trunk pins are within 1.14 um of
each other, which is true of 1,239 pin pairs. In trial W2 each window is
therefore cut back to the midline towards every other trunk pin 0.144 um
away or more, with a blocked gap of 36 nm on the midline, so that no piece
can pass from one window into the next. Closer pins, such as the two pins
of one buffer, keep a shared window. W2 laid the blocked area in 2,779
rectangles on each layer (W1 2,420). The flow now builds it with the
die-cover procedure that the abstract already used, in 12,754 rectangles
per layer over exactly the same area.

W2 ended its first pass with 48 markers and its tenth with one, an M4
wire of ``clock_free1`` 0.067 um long too close to a blockage, which the
router could not clear in later passes::

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  net:clock_free1
           bbox = (177.9850, 68.5440) - (178.0520, 68.5680) on Layer M4

Such a marker goes with the blockages, but the router keeps the shapes it
started with and cannot check the route again without them. The stage
therefore saves the route and checks each marked area again in a new run
of the router's checker (``flow/clock_recheck.tcl``), and fails on any
marker that remains. On W1's route the marker's area gives 0 markers; with
an obstruction laid over one of ``clock_free1``'s M4 wires in that area,
the check gives 7 and the stage fails. W2 was stopped in its 20th pass,
before the stage could save anything.

W3 is the clock-route stage of the release build at commit ``a141335``,
whose global route reproduced R3's (setup +10.7 ps, no overflow). It is W2
with the second check and the blocked area laid by the die-cover procedure.
The stage took 52 min on 8 threads (routing 45 min, 28.2 GB at its
peak) and left 0 markers and 3 pieces on one net::

   flow: 1207 pin windows, 12754 blockages on each of M2 to M4
   flow: trunk routing left 0 markers with the blockages in place
   flow: clock_trunk has 3 pieces off M5 and M6
   flow: 3 clock layer pieces on 1 of 224 trunk nets

The three pieces are one M4 jog of 0.12 um with its two via pads, which
joins two M5 wires of ``clock_trunk`` 1.5 um from its nearest pin, inside
the window of another net's pin. A window shared by all trunk nets cannot
stop this, so every net that still has pieces is routed once more, with M2
to M4 blocked outside its own pin windows only and every other trunk net
held as special wiring.

The first form of that pass, inside the clock-route stage (commit
``c079075``), changed nothing: ``clock_trunk`` came back with the same jog
and one via more. The router keeps the blockages that it started with,
even in a later call in the same session, and so routed the net again
through the first pass's windows. The pass is therefore a stage of its
own, ``flow/clock_again.tcl``, between the trunk route and the detailed
route of the rest. Run on the release build's trunk route (trial W4), it
first crashed (signal 11) after routing the net, while the router wrote
its access points back to the database::

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

With ``-no_pin_access``, which takes the access points that the first
pass wrote for the same placement, it routed ``clock_trunk`` in about
2 min with 0 markers::

   flow: 1 trunk nets to route again
   flow: clock_trunk routed again
   flow: 7 pin windows, 22 blockages on each of M2 to M4
   flow: the router left 0 markers with the blockages in place
   flow: 0 clock layer pieces on 0 of 224 trunk nets

The project's rule check on that database agrees::

   check_rules: clock layers:    0 violations
   check_rules: padding:         0 violations
   check_rules: reserved tracks: 0 violations
   check_rules: PASS

The crash concerns the detailed route of the rest and the change stage
too, since both hold the trunk nets. On the same database, a route of 20
signal nets beside the 224 held trunk nets crashed in the same place with
pin access, and routed all 20 with 0 markers with ``-no_pin_access``. The
detailed route of the rest now takes the access points that the trunk
route wrote for every pin of the same placement. A ``pin_access`` call in
the same session before the hold is no way round it, since the router keeps
the state of its first initialisation: that test ran far slower (27 GB
against 5 GB) and had 4 markers at 80% of its first pass when it was
stopped. The change stage places new buffers, whose pins need access
points, so it now ends with ``pin_access`` before any net is held and saves
its database, and ``flow/eco_route.tcl`` routes the change in a session of
its own with the trunk nets held and ``-no_pin_access``. On R3b's routed
database with no new buffer, that script held and released the trunk nets
(114 pieces before and after), filled and saved the layout. Its route of
changed nets has not run.

Detailed routes of the rest around the held trunk wires were started twice
in the release build, after W3 and after ``c079075``, and stopped at 40%
of the first pass (3,803 violations, R3b 3,704 at 50%) and soon after its
start, each time because the trunk route had changed. Given the crash
above, neither could have saved its route.

Holding the trunk wires
=======================

The router's source shows that it may rip up any routed net whose wire type
is not ``FIXED``, and this machine's tool notes report that ``FIXED`` wires
stall the router (not tried here), so the flow holds the trunk nets as
special nets. ``hold_wires`` in ``flow/clock_nets.tcl`` copies each net's
segments, vias and patches into special wiring (the patches are read from
the wire's own entries, since the path iterator leaves them out), sets the
wire and the net's guides aside and marks the net special. The router
neither routes nor rips up a special net, and it keeps the other nets'
wires clear of that wiring through its routing costs and its own rule
check. ``release_wires`` removes the special wiring and attaches each net's
own wire and guides again, so that the saved database holds ordinary routed
nets.

On the small test design ``gcd`` of the flow scripts, the trunk nets routed
alone and then held through a detailed route of the rest came back with
every segment and via unchanged, and the router's check of that layout
found 3 markers against 5 on a plain route of the same design (both from
``drt::check_drc``, which the router itself did not report). Given a
database without wires, ``hold_wires`` and ``report_clock_layers`` stop
with "has no wire". The first detailed route of the rest on K1's database
stopped before routing with DRT-0218 ("Guide is not connected to design")
on 119 held nets, because the router reads a special net's guides but not
its pins, which ``gcd`` had not shown. The guides are now kept aside with
the wire.

The detailed route of the rest (``flow/detail_route.tcl``) and the change
stage (``flow/eco.tcl``) hold the trunk nets this way. The change stage's
router still sweeps the whole die for its few changed nets, since the
router has no way to route a region only, but it can no longer rip up or
reroute a trunk net. The detailed route of the rest on K1's database, restarted
on 8 threads after the guide fix, was halfway through its first pass when
this record was written, with 3,820 violations against 3,704 at the same
point of R3's rebuilt route. It had not finished, so no final figure of the
held route on this design exists yet.

The change stage
================

The clock reroute step is out of ``flow/eco.tcl`` and
``flow/clock_reroute.tcl`` is gone. Its two loops that locked every placed
cell around a legalization and then unlocked every locked cell are one
procedure, ``with_cells_locked``, which unlocks exactly the cells it locked,
so a cell that was locked before the stage stays locked and a new buffer
keeps the status that legalization gave it.

The trial that ran out of memory
================================

An earlier trial, in run R1's record, rerouted 86 trunk nets with M5 and M6
as the router's only layers and the guides of every other net cleared, and
the kernel stopped it at the machine's 48 GB. Its script and log were not
kept, so its cause cannot now be found. What is known of the router since
then does not settle it: a net without guides is left unrouted, the layer
range options of ``detailed_route`` have been replaced by
``set_routing_layers``, and the router's grid spans the whole layer stack
whatever the range. K1 routed the trunk nets alone in 28.9 GB.

Not run
=======

* The detailed route of the rest around the held trunk wires on this design
  (started twice, not finished), the change stage and the final stage of
  the new flow. No whole run of it exists.
* The second pass as a stage of the make flow (W4 ran its script by hand
  on the release build's trunk route), and the detailed route of the rest
  with the trunk route's access points, on the whole design (tested on 20
  signal nets only).
* The change stage as split into ``flow/eco.tcl`` and ``flow/eco_route.tcl``,
  with new buffers to route.
* DRC beyond signoff's 113 of 561 windows.
