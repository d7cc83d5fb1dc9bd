===================
Release notes, dpfe
===================

dpfe 1.3
========

Release 1.3 adds one configuration bit, ``CONTROL[26]`` (``SWAP``), which
exchanges the left and right values of both photosites of every line beat
ahead of black-level subtraction, for a sensor module mounted the other way
round. The interface specification gives the bit under *Registers*, *Left
and right exchange*. With ``SWAP`` clear the block behaves exactly as
release 1.2: the reset value of ``CONTROL``, every other register, the
latency (7 cycles), the throughput (2 photosites per cycle), the ports and
the clocks are unchanged.

Release 1.3 also mends three faults of release 1.2's record output, which
the interface specification describes under *Autofocus records*:

* The pixel side takes ``af_rec_ready`` through a synchronizer. A readback
  record enters the record FIFO while it sees ``af_rec_ready`` high, when
  its request saw it high, or while the FIFO holds at most 2 words, so
  readback requests made during a ready gap no longer take the room of the
  gap's window records. In release
  1.2, 16 readbacks 8 cycles apart in a 560 ns gap cost one window record.
* A waiting request made during a ready gap is dropped with ``RB_DROP``
  once its first 7 cycles have shown ``af_rec_ready`` low. A request that
  saw it high is dropped once the pixel side sees it low again after those
  7 cycles with the FIFO too full for its record, so it does not wait
  through a gap. A request that finds two waiting is held until a place
  frees and is dropped only if the next request comes first. Requests 8
  cycles apart made after ``af_rec_ready`` rises, with ``af_rec_ready``
  high from then on, are never dropped, whatever earlier gaps and short
  highs left in the FIFO and the queue, and a request made while
  ``af_rec_ready`` is high is dropped only where it falls after the
  request. Release 1.2 dropped a request made just after the rise where the
  gap's readbacks had filled the FIFO.
* ``ZONE_OVERRUN`` is no longer set when the last zone record of a drain is
  taken in the cycle of the next accepted ``sen_sof``. Release 1.2 set it,
  though no zone record was lost.

Take release 1.3's views for every copy of the block. Release 1.2's routed
database stays as the start of the change.

Release 1.3's configuration, ``signoff/dpfe_swap.toml``, gave SIGNOFF PASS
in run E12, one whole ``make signoff`` that also signed off release 1.2's
database (see the README). Its status, and the run and commit of every
figure, are in the README.

What changed
------------

* The change is made on release 1.2's routed database, by a chain of
  scripted stages (``make eco``, ``doc/eco.rst``): synthesis of the patched
  RTL with release 1.2's settings, the cones of the new registers (14 flops) and
  of the eight changed ones copied from it, except where a start cell of the
  same structure with 150 ps of setup slack gives its output (37 cells), 40
  exchange multiplexers at the stage-1 register inputs, the dead cells
  removed, the new cells placed in free sites with every start cell in
  place, the new scan flops on free-running leaves and in the shortest
  chains of their own clock (13 on ``pix_clk`` and ``read_ready`` on
  ``af_clk``), each behind a delay cell at its scan input, cone inputs taken
  from the input ports' buffers, repair on extracted wires with the
  change's cells timed 10% slower for setup, an incremental route with a second pass where
  the router's checker finds a fault beside a trunk wire, fill and release
  1.2's own final, stream and view stages.
* The bench of the patched sources adds the readback cases
  ``readback_train``, ``readback_gaps``, ``readback_full_gap``,
  ``readback_band_end``, ``readback_double_gap`` and
  ``readback_short_highs``
  (``doc/verification.rst``).
* Release 1.2's RTL, constraints, testbench and RAM models are unchanged
  and locked; the changes to them are the patches in ``eco/``, applied to a
  copy under ``build/eco/src``. ``make`` still rebuilds release 1.2's
  database, and ``signoff/dpfe.toml`` still judges it.
* The change has its own sign-off configuration, ``signoff/dpfe_swap.toml``,
  with release 1.2's limits, modes and constraints, the patched synthesis
  and sources, and a frozen comparison with release 1.2's final database.
* The bench of the patched sources adds four cases with ``SWAP`` set to
  four of release 1.2's runs (``doc/verification.rst``), and CI runs it.

dpfe 1.2
========

Release 1.2 is the block's first power and area recovery, with no change of
function. The RTL is unchanged (frozen at the content of commit
``a8341f6``), and so are the outline, the supply grid, the RAM row and the
constraints.

What changed
------------

* The scan chains are stitched again after the clock tree, by clock leaf
  (``flow/restitch.tcl``): each chain walks its clock branch depth first,
  so that consecutive flops hang on one leaf buffer wherever they can. The
  16 chains stay balanced, each in one clock domain, with the lock-up rules
  and scan ports of 1.1. The stage stops if any functional input pin would
  read another source than before. The hand-off chain file is now
  ``build/flow/scan_chains_tree.txt``.
* Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, LVT),
  kept out of every other repair's choice of cells, with margins derived
  in the specification (section "Hold margins").
* After the hold repair at global route, setup is repaired again with the
  delay cells held.
* Synthesis maps the RTL's register arrays one word per element
  (``flow/synth_names.tcl``), so that every flip-flop keeps its RTL name
  and the final netlist can be compared with the RTL register by register.
* The floorplan check also checks each chain's clock and the chains'
  balance, on the placed and on the final database; the scan shift
  simulation reads each recorded flop by name.

Leakage was not recovered: the measurement in the A1 record puts the
standard cells' leakage at 0.16 mW of the 82.2 mW workload power at TT,
so moving logic off the critical paths to RVT could save at most about
0.1 mW. R7's standard cells leak 0.149 mW.

The trials behind these changes are in the A1, C3 and T1 records, the
release run in the R7 record (``runs/``).

What 1.2 is
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - the commit that adds these notes. Its RTL, constraints and layout
       stages are those of ``a33cf77``. Later commits changed only
       documents, run records and ``runs/signoff.csv``.
   * - release run
     - R7, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
       ``b7c1cdc``, resumed at the route stage after ``a33cf77`` was pulled
       in (the stages before it have the same files in both), and resumed
       again in the same build at the change stage with unchanged inputs
   * - verdict of ``signoff``
     - SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record), in ``make signoff``
   * - ``signoff run --release``
     - SIGNOFF PASS on the same build (29 passed, the record's figures
       compared), with the same figures
   * - project's own checks
     - all pass (``signoff: 0 of 18 parts failed``); the routed-database
       rule check finds 0 clock-layer pieces, 0 padding and 0
       reserved-track violations

R7 against R4
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (1.1)
     - R7 (1.2)
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 6,852
     - 1,668
   * - of them on scan links
     - 4,133
     - 402
   * - workload power at TT (signoff)
     - 82.226 mW
     - 81.781 mW
   * - placed cells
     - 102,333
     - 96,538
   * - standard-cell area
     - 14,748.2 um2
     - 14,294.0 um2
   * - setup WNS, SS, extracted
     - +34.9 ps
     - +13.6 ps
   * - hold WNS, SS / TT / FF, functional
     - +21.2 / +15.3 / +6.7 ps
     - +33.7 / +20.1 / +2.1 ps
   * - hold WNS, SS / TT / FF, shift
     - +21.2 / +12.9 / +6.7 ps
     - +27.1 / +19.6 / +2.1 ps
   * - ``pix_clk`` skew / insertion, SS
     - 61.0 / 303.8 ps
     - 68.8 / 321.7 ps
   * - ``af_clk`` skew / insertion, SS
     - 10.2 / 137.0 ps
     - 19.8 / 153.7 ps
   * - static drop, VDD / VSS
     - 1.77% / 1.58%
     - 2.01% / 1.64%
   * - SLVT share
     - 3.3%
     - 3.0%
   * - clock-layer pieces, padding, reserved tracks
     - 0, 0, 0
     - 0, 0, 0
   * - router markers
     - 0
     - 0

Rebuilding it
-------------

In a clean checkout of the release commit, ``make signoff`` rebuilds
everything. R7's parts ran about 7 h 30 min on 8 threads on the machine
that ran them, with some stages run twice (global route, part of the trunk
route, and the change stage's extraction and placement), and a peak of
37.0 GB in detailed routing; a whole run without a stop would take about
6 h 35 min there (the sum of its stages once each). Keep the build under ``/var/cache`` so that a stopped
run resumes from its last saved stage. The hand-off list is 1.0's, with
the chain file ``scan_chains_tree.txt`` in place of ``scan_chains.txt``.

Open items
----------

Nothing in ``signoff/pending``. What stays open outside the sign-off:

* DRC: signoff's draws cover part of the die's 561 windows (R7 record);
  windows that no draw reached were not checked.
* Hold at FF is +2.1 ps on one RAM address input (next +10.1 ps), and
  setup at SS +13.6 ps: both thinner than 1.1's.
* The delay cells are kept out of other repairs' choices, but a repair
  may still resize or remove one (7 resized and 1 removed at R7's global
  route, before its hold repair timed those paths again).
* Figures that rest on the RAMs' typical-only views (every path through a
  RAM, the power and the drop) are estimates.
* Flat timing with two copies at the ISP top was not run.
* R7 was stopped twice and resumed; a whole run of ``a33cf77`` without a
  stop was not made.

dpfe 1.1
========

Release 1.1 closes the clock-layer rule that kept 1.0 from sign-off. The RTL
is unchanged (frozen at the content of commit ``a8341f6``), and so are the
outline, the floorplan, the supply grid, the constraints and every stage up
to global routing. What changed is how the clock trunk is routed and what
the change stage on the routed database does.

What changed
------------

* The 224 trunk nets (clock nets above the last buffer level) are routed
  first and alone, on their global-route guides (M5 and M6) with M6 as the
  top layer, and with M2 to M4 blocked outside a window around each trunk
  pin (``flow/clock_route.tcl``). A net that keeps pieces off M5 and M6 is
  routed once more with only its own windows open
  (``flow/clock_again.tcl``).
* The other nets are routed around the trunk wires, which are held as
  special wiring so that the router neither rips them up nor reroutes them
  (``flow/detail_route.tcl``).
* The change stage no longer reroutes clock nets. It repairs slew and
  capacitance on the extracted wires as well as shift-mode hold, and its
  route runs with the trunk nets as ordinary nets, so that the router's
  check sees corner spacing between them and the signal wires, which it
  does not judge against held wiring (``flow/eco.tcl``,
  ``flow/eco_route.tcl``).
* ``scripts/drc_windows.py`` counts the DRC windows that signoff's draws
  have covered.

The trials behind these changes are in the C2 record, the release run in
the R4 record (``runs/``).

What 1.1 is
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - the commit that adds these notes. Its RTL, constraints and layout
       stages are those of ``025a057``. Later commits changed only
       documents, run records and ``scripts/drc_windows.py``, which the
       flow does not use.
   * - release run
     - R4, ``make signoff`` in a clean clone of ``fead073``, resumed at the
       change stage after ``146343d`` and ``025a057`` were pulled in (the
       stages before it have the same files in both)
   * - verdict of ``signoff``
     - SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), in ``make signoff``
   * - ``signoff run --release``
     - SIGNOFF PASS on the same build, with the same figures
   * - project's own checks
     - all pass (``signoff: 0 of 16 parts failed``); the routed-database rule check finds 0 clock-layer pieces, 0 padding and 0 reserved-track violations

R4 against R3
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (1.0)
     - R4 (1.1)
   * - clock-layer pieces on the final database
     - 232 (114 before the change stage)
     - 0 (0 before the change stage)
   * - padding / reserved-track violations
     - 0 / 0
     - 0 / 0
   * - setup WNS, SS, extracted
     - +38.7 ps
     - +34.9 ps
   * - hold WNS, FF
     - +7.7 ps
     - +6.7 ps (both modes)
   * - router markers
     - 0
     - 0
   * - signed off
     - no (clock-layer rule open)
     - yes

Rebuilding it
-------------

In a clean checkout of the release commit, ``make signoff`` rebuilds
everything, as for 1.0. R4's first pass took 3 h 26 min on 8 threads on the
machine that ran it, with a peak of 37.6 GB in detailed routing; the resumed
part took 1 h 20 min, so a whole run without a stop takes about 3 h 30 min
there. Machines of this kind differ: R3's rebuild in the C2 record took
twice R3's time in detailed routing, and R5, a repeat of the release run on
another machine, took 2.2 to 4.3 times R4's time at each stage it reached
(about 8 h 30 min for a whole run; R5 record). Keep the build under
``/var/cache`` so that a stopped run resumes from its last saved stage. The hand-off list is
1.0's.

Open items
----------

Nothing in ``signoff/pending``. What stays open outside the sign-off:

* DRC: signoff's default draw and six more seeds passed with 0 markers on
  317 of the die's 561 windows (56.5%); the other 244, mostly over and
  between the RAMs where few signal wires run, were not checked.
* Figures that rest on the RAMs' typical-only views (every path through a
  RAM, the power and the drop) are estimates.
* Hold buffers: R3's 6,846 were not reduced; stitching the chains by leaf
  buffer after the tree was not tried.
* Flat timing with two copies at the ISP top was not run.
* R4 was resumed at the change stage after a fix; a whole run of the
  release commit without a stop was not made. R5 repeated the release
  flow from a clean clone and gave R4's figures at every stage it reached
  (through detailed routing and the start of the change stage), then
  was stopped there for lack of time on its slower machine.

dpfe 1.0
========


Release 1.0 is the first hand-off of ``dpfe`` to chip integration. It holds
the RTL frozen at the content of commit ``a8341f6``, the flow that builds
the block from that RTL to GDS and the hand-off views, and the record of the
run that judged it.

What 1.0 is
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - the commit that adds these notes. Its RTL, constraints and layout
       stages are those of ``d56ddee``, from which run R3 built the layout.
       Later commits changed only documents, run records, the pending list
       and CI's quick placement mode, which ``make signoff`` does not use.
   * - release run
     - R3, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
       ``e76d08c``, with ``flow/eco.tcl`` of ``d56ddee`` pulled in before
       the change stage ran
   * - verdict of ``signoff``
     - SIGNOFF PASS (29 passed) on R3's layout, in a second ``signoff run`` after two pending rows that R3 closed were removed; R3's own run said SIGNOFF FAIL for those two stale rows only
   * - project's own checks
     - all pass but the routed-database rule check, which finds 232 clock-layer pieces (padding 0, reserved tracks 0)
   * - signed off
     - no, because the clock-layer rule is open; ``signoff run --release`` was therefore not run

Rebuilding it
-------------

In a clean checkout of the release commit on a machine with the tools that
the README lists, run::

   make signoff

It rebuilds the platform copy, synthesis, scan, floorplan, grid, placement,
the clock trees and their repairs, the shift-mode hold stage, global and
detailed routing, the change stage on the routed database, fill, the final
database, GDS and views, and then runs the ``signoff`` command and the
project's own checks. R3 took 4 h 19 min on 8 threads, with a peak of about
40 GB of memory, so give the machine at least 48 GB and run no other
detailed route beside it. ``make views`` stops after the views.

Hand-off list
-------------

All of these are built, never committed, under ``build/flow``:

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Path
   * - routed database
     - ``build/flow/13_final.odb``
   * - GDS
     - ``build/flow/13_final.gds``
   * - abstract (LEF)
     - ``build/flow/views/dpfe.lef``
   * - timing views at SS, TT and FF
     - ``build/flow/views/dpfe_slow.lib``, ``dpfe_typical.lib``, ``dpfe_fast.lib``
   * - final netlist
     - ``build/flow/13_final.v``
   * - parasitics
     - ``build/flow/13_final.spef``
   * - constraints
     - ``build/flow/views/dpfe.sdc``, and ``constraints/`` for both modes
   * - scan chain file
     - ``build/flow/scan_chains.txt``
   * - rule script
     - ``flow/rules/rules.tcl``, applied by ``make platform`` to the copy in
       ``build/platform/asap7``
   * - routed-database rule check
     - ``scripts/check_rules.tcl`` (``make rules-check ODB=...``)

Open items
----------

1.0 is not signed off. What stays open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (R3)
     - Cause
   * - clock-layer rule on the routed database
     - 232 pieces off M5 and M6 on 36 trunk nets (114 on 53 before the change
       stage)
     - The detailed router leaves the M5/M6 guides within about a micron of
       the pins, mostly on M4, and puts some pieces on M7. The change stage's
       reroute gave two nets long M4 guides where M6 was full, and made the
       figure worse.
   * - hold buffers
     - 6,846 (R2: 6,625)
     - Chains stitched branch by branch now link flops under different leaf
       and region buffers of one branch. Stitching by leaf buffer after the
       tree was not tried.

Figures that rest on the RAMs' typical-only views (every path through a RAM,
the power and the drop) are estimates. Signoff's DRC ran on 113 of the die's
561 windows. Flat timing with two copies at the ISP top was not run.
