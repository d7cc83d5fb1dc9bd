=====================================
Release 1.3 functional change
=====================================

Release 1.3 adds ``CONTROL[26]`` (``SWAP``), which the interface document
specifies under *Registers*, *Left and right exchange*, and mends two faults of
the record output that release 1.2 has: readback records that enter the FIFO
during a ready gap and take the room of the gap's window records, and a false
``ZONE_OVERRUN`` when the last zone record of a drain is taken in the cycle of
the next accepted ``sen_sof`` (interface document, *Autofocus records*,
*Sources and priority*, and *Status bits*). The change is made on
release 1.2's routed database. Release 1.2's RTL, constraints, testbench, RAM
models and scripts are not changed, so ``make`` still rebuilds release 1.2's
database, and ``signoff/dpfe.toml`` still judges it. The change has its own
sign-off configuration, ``signoff/dpfe_swap.toml``.

Sources
=======

The patches in ``eco/`` change a copy of the sources under ``build/eco/src``
(``make eco-src``); the committed files are not changed. A patch that applies
only with fuzz or an offset stops the copy.

``eco/rtl.patch``
  * ``dpfe_packet``: two new registers, ``pending_swap`` (written by a
    ``CONTROL`` write from ``reg_data[26]``) and ``active_swap`` (loaded from
    ``pending_swap`` on the accepted ``sen_sof`` beat), both reset to 0;
    ``read_value[26]`` of ``CONTROL`` returns ``pending_swap``; a new output
    ``beat_swap = (state == VBLANK) ? pending_swap : active_swap``.
  * ``dpfe_gain``: stage 1 takes each lane's raw value from the other lane of
    its photosite when ``beat_swap`` is 1 (lanes 0 and 1, lanes 2 and 3),
    ahead of the black-level subtraction.
  * ``dpfe``: the ``beat_swap`` wire between the two, kept by name
    (``keep``) so that the change stage finds the select in the patched
    synthesis.

  The select can be taken from registers alone. ``state`` is the frame state
  before the beat in the input register is decoded, the same value that
  ``accept`` is computed from. Only two kinds of beat reach the datapath: the
  accepted ``sen_sof`` beat, seen in ``VBLANK`` when the pending copy is the one
  that the active set takes at that beat, and the line beats of the active
  frame, seen in ``ACTIVE`` up to and including the ``sen_eof`` beat. Other
  beats are not valid in the datapath. The select is therefore settled from
  registers at the start of the cycle and needs no frame-start decode.

``eco/record.patch``
  * ``dpfe_afout_read``: ``read_ready``, ``af_rec_ready`` registered on
    ``af_clk`` for the pixel side.
  * ``dpfe_afout_write``: ``read_ready`` through a two-flop synchronizer
    (``u_ready_sync``) gives ``ready_seen``. A readback record is granted
    while ``ready_seen`` is high, while the first slot's ``rb_high`` is set,
    or while the FIFO holds at most two words (``used <= 2``). Each of the two request slots keeps an age (``rb_age``,
    saturating at 6) and whether ``ready_seen`` was high since its push
    (``rb_high``), and both move with the queue. A request whose age has
    reached 6 with ``rb_high`` clear was made during a ready gap
    (``rb_gap``). One whose age has reached 6 with ``rb_high`` set is stale
    (``rb_stale``) while ``ready_seen`` is low and the FIFO holds more than
    62 words (``fits_short`` clear). Either is dropped by lowering
    ``rb_count`` alone, with ``RB_DROP``: the second slot when two wait and
    no readback is taken, the first when it waits alone and no request,
    take or grant meets it. A request that finds two waiting and no take is
    held: ``rb_hold`` keeps ``u_packet.rb_valid`` set, with ``rb_addr`` and
    ``rb_data`` unchanged, until ``rb_push`` takes it, unless the packet
    decoder has the next request (``rb_next``, its ``read_beat``), which
    replaces it and drops it with ``RB_DROP``. ``held_high`` notes that
    ``ready_seen`` was high while the request was held, and the request's
    ``rb_high`` starts from it. The queue's data registers, ``rb_push`` and
    ``rb_slot`` are not changed, so their cones are not copied.
  * ``dpfe_stats``: the overrun term leaves out the cycle in which the last
    zone record is taken (``drain_last``), since that take ends the drain.

``eco/model.patch``, ``eco/tb.patch``, ``eco/design.patch``
  The reference model with ``SWAP``, the vector generator with the change's
  cases, the testbench's tests of the bit, and the design file of the copy.

Database
========

The stages run on release 1.2's final database, ``build/flow/13_final.odb``,
which they read and never write, and keep their own databases under
``build/eco/flow``. Each stage saves a database.

1. **Synthesis** (``make eco-synth``): the patched RTL with release 1.2's
   synthesis settings, configuration, constraints and naming script. Its
   netlist is ``files.synth`` of ``dpfe_swap``.
2. **Netlist change** (``flow/eco/netlist.tcl``, from a description that
   ``scripts/eco/cones.py`` writes):

   * *New registers*: every register of the patched netlist that the start
     database lacks (``u_packet.pending_swap``, ``u_packet.active_swap``,
     ``u_afout.u_read.read_ready``, ``u_afout.u_write.rb_age``,
     ``u_afout.u_write.rb_high``, ``u_afout.u_write.held_high`` and the two stages of
     ``u_afout.u_write.u_ready_sync``), made as scan flops (``SDFHx1``).
   * *Changed registers*: the registers whose data input depends on a new
     register other than through the exchange (``u_packet.rb_data[26]``,
     ``u_afout.u_write.grant_readback``, ``u_afout.u_write.granted``,
     ``u_afout.u_write.rb_count`` and ``u_afout.u_write.ev_rb_drop``), and
     those named to ``scripts/eco/cones.py`` with ``--changed`` because the
     patch changes their cone without a new register
     (``u_stats.ev_zone_overrun``, and ``u_packet.rb_valid``, whose hold
     reads only registers of release 1.2). The fan-in cone of each new or changed
     register's data input is copied from the patched netlist up to
     registers, ports and RAM outputs; the leaves are found in the start
     database by register and port name. A cone cell is not copied where
     the start netlist has a cell of the same structure: the same master
     and output pin, with inputs of the same structure down to the same
     registers, RAM outputs and ports, buffers passed through. The cone
     then takes that start cell's output, and its fan-in is not copied
     either. A start cell serves only where release 1.2's final timing
     leaves it at least 150 ps of setup slack at the slow corner in
     function mode (``scripts/eco/start_slack.tcl``, with the start
     database's extracted wires), since the new loads and their wires slow
     it: in a preview without that rule the reset gate ``_099535_``, at
     +66.8 ps, lost 90 ps and failed setup into two clock gates. The
     netlist stage checks that each such start cell is still in the
     database with the function that synthesis gave it (the same cell
     family, whatever size or threshold flavour the flow chose since), and
     stops otherwise.
   * *Select*: the cone of the kept net ``beat_swap``, copied the same way.
     The patched synthesis copies part of the select logic into some
     stage-1 cones, so the kept net reaches only some of the 40 stage-1
     registers, and a new register may feed such copied logic directly.
     The multiplexers below serve all 40. The script accepts a load of a
     new register that it does not copy only where every register that
     the load reaches is a stage-1 register.
   * *Exchange multiplexers*: one ``AO22x1`` at the data input of each of
     the 40 stage-1 registers (``u_gain.sample[L][b]``), which takes the
     register's own data when the select is 0 and the data of lane ``L^1``,
     bit ``b`` when it is 1. Both sides of a photosite take the same black
     level, so exchanging the two lanes' results at the end of stage 1 is
     the same function as exchanging their raw values at its start, as the
     patched RTL does, and the equivalence proof below shows it. At the end
     of the stage the select has nearly the whole cycle, where at the start
     it would pass the state decode, a buffer tree of 80 loads and the whole
     subtraction: in a trial on release 1.2's database after its shift-mode
     hold repair, the multiplexers ahead of the subtraction gave -56.3 ps
     before repair, and at the register inputs +21.3 ps after it.
   * *Dead logic*: cells whose outputs no longer reach a load are removed,
     repeatedly; each removed start cell is listed.

   Equivalence of the whole changed netlist with the patched synthesis is
   signoff's ``equiv`` check, register by register. The description is not
   trusted beyond that proof.
   The fill of release 1.2 is taken out first, so that the new cells find
   free sites, and it is placed again after routing.
3. **Placement and scan**: each new cell goes to the free site nearest the
   mean position of the cells it connects to, legalized with every start cell
   locked, with the kit rules' padding on every cell of five or more signal
   pins, start cells included, so that no new cell takes a start cell's
   padding site. The 40 exchange multiplexers are ``AO22x1`` cells, since the
   kit has no 2:1 multiplexer cell, and have five signal pins, so they are
   padded too. Each new flop takes the clock port that its register has
   in the patched netlist, which ``scripts/eco/cones.py`` passes on. Its
   clock pin joins the leaf net of the nearest flop of that clock on a
   free-running leaf, and its scan enable that flop's scan-enable net. It
   is put into the nearest link of one of the shortest chains of its clock,
   so that each clock's chains stay within one flop of each other, and the
   chain record is written again. A link never ends a chain, so a new
   synchronizer's first stage is never the last flop of one.
4. **Repair**: extraction of the changed database in a session of its own,
   then slew, capacitance and fanout repair, setup repair and hold repair in
   both modes, on the extracted wires. The new nets, and every signal net
   whose pins the change moved, are estimated from placement, since their
   old wires still run to the old pins. Start cells keep their place and
   width; a repair that would change a start cell's width, or turn a delay
   cell into another kind, is undone, and a start cell swapped in place is
   listed. The margins (5% for slew and capacitance, 10 ps for setup, 2 ps
   for hold) leave release 1.2's own end points alone. During the setup
   repair the change's own cells (``swap*``) are timed with a late
   cell-delay derate of 1.15 in place of the constraints' 1.05, since the
   placement estimates read their paths better than the route gives them:
   in run E10 a copied cone path into ``rb_count[0]`` that the estimates
   read as met had -6.1 ps at SS after the route. The shift-mode stage puts
   one ``HB1xp67`` delay cell between each new flop's scan link and its
   ``SI`` pin, since its hold repair on the estimates added nothing there
   and the link into ``rb_age[0]`` had -1.2 ps at FF after the route in E10;
   shift-mode setup on the links keeps over 400 ps, and function mode never
   times them.
5. **Route**: the wires of every net on a new, moved or resized pin are
   removed, global route runs incrementally and detailed routing finishes
   them, with the trunk nets of the clock tree held as special wires; then
   fill. Release 1.2's change stage routes the trunk nets as ordinary nets,
   so that the router judges corner spacing against them, but a trunk net
   that it rips up is routed again without the clock-layer rule: on release
   1.2's final database the change's first route left ``af_clk`` with two
   pieces on M4 (run E2). Held, the trunk wires stay as release 1.2 signed
   them off, but the router does not judge corner spacing against them: in
   run E3 it rerouted one untouched signal net beside a trunk pin and left
   an M3 corner-spacing fault that signoff's routing check found. The
   router's checker (``drt::check_drc``) can judge the trunk wires as
   ordinary wires once they are released, but over the whole die it took
   8 minutes and 43 GB on release 1.2's routed database, a 50 um tile took
   60 s and 13 GB, and it reports markers between two nets at its own tile
   edges that signoff leaves out, so the route stage does not run it. A
   fault of this kind is left to signoff's routing check.
6. **Final, GDS and views**: release 1.2's own final stage and view scripts,
   and its stream recipe, on the change's folder: GDS, LEF, Liberty at three corners (each
   in a session of its own), netlist, SPEF and SDC.

Targets
=======

The change adds at most 300 cells to release 1.2's final database, which the
goal on ``cells_added`` in ``signoff/dpfe_swap.toml`` holds, and its stages
from the start database to the views take at most 90 minutes on 8 threads,
which ``make eco-time-check`` holds from the stage times that ``make eco``
records. Setup, hold, slew, drop, DRC, LVS and the rules are release 1.2's
limits.

Frozen
======

``[frozen]`` in ``signoff/dpfe_swap.toml`` compares the final layout with
release 1.2's final database: ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree``. Each removed or resized start
cell, and each new flop on the tree, is listed under ``except`` with its
reason.

Rules
=====

Padding on every new cell with five or more signal pins (the new scan flops
included), the reserved M6 and M7 tracks, and clock nets above the last buffer
level on M5 and M6 only, hold on the change's routed database as on release
1.2's; ``make rules-check`` runs on it, since the router can move neighbours
and trunk wires.

Risks
=====

* The stage-1 data paths gain one ``AO22x1`` (about 30 ps at the slow
  corner). They had +99.0 ps in release 1.2's repaired placement (ideal
  clocks), against +13.6 ps for the whole block at sign-off.
* The new cells must find free sites near the input register bank and the
  gain unit's stage 1, which sit where the placement is densest.
* The new flops add four scan links, and so hold paths in shift mode.
* The cones of the record mends take logic that the start netlist already
  has (the FIFO word count and the read pointer's Gray decode) from its
  start cells only where the patched synthesis built it with the same
  structure. Logic that synthesis built another way is copied again, since
  structure, not function, is compared.
* A start cell whose output a cone takes gains loads, and the path through
  it is timed again by the repair and sign-off of the change.
