Release 1.1 ECO
===============

Release 1.1 makes a pointer field with any of bits 15:11 set illegal (Angelfish-CROP
interface, Load checks and repair). The change was made as an ECO on release 1.0's
signed-off database, so 1.0's RTL, testbench and flow stay as released and ``make``
still rebuilds 1.0 byte for byte. The RTL and test changes are patches in ``eco/`` that
``make eco1-sources`` applies to a copy in ``build/eco1``, and the layout change is the
stage ``make eco1``, which reads 1.0's ``6_final.odb`` and writes everything into the
flow variant ``eco1``. Its rules are in ``scripts/eco1.mk``, its scripts are
``flow/eco1_points.py``, ``flow/eco1.tcl`` and ``flow/eco1_report.tcl``, and its sign-off
configuration is ``signoff/crop_eco1.toml`` (name ``crop-eco1``).

The runs ``eco1-1`` to ``eco1-5`` were made on a copy of the build of 1.0's release run
(``final-5``), whose databases a fresh ``make signoff`` rebuilds byte for byte
(Angelfish-CROP closure, One make signoff from a clean checkout). ``eco1-6`` ran inside
one ``make signoff`` whose build started empty, after that run had rebuilt 1.0
(``final-6``) and signed it off again (``signoff-6``).

The change in the RTL
---------------------

``eco/01_field_check.patch`` adds one term to the load's field check: a field is legal
only when bits 15:11 are zero. The repair of an illegal field and ``POINTER_ERROR`` follow
from the check, so nothing else in the RTL changes. ``eco/02_model_tests.patch`` makes the
same change in the reference model, its self-check and the case generator, and adds the
case ``reserved``, the bench's twelfth run. The 1.0 pointer case changes with the rule:
its 126 fields that were illegal only by reserved bits now come back repaired, which
changes session 0's expected flush and one quad's heavy flag. No other case file
differs from 1.0's.

Estimate
--------

The patched RTL was synthesized with 1.0's settings (``make eco1-synth``) and compared
with 1.0's synthesis by ``scripts/eco1_estimate.py``. Both netlists are simulated from the
same random register states, and a cell in the fan-in of the pointer registers
(``kept_pointer``, ``first_counts``, ``write_pointer``, ``pointer_error``) counts as added
when its function is missing from the other netlist::

    eco1_estimate: ... 1_2_yosys.v: 48375 cells, 407 in the fan-in of the pointer registers
    eco1_estimate: ... 1_2_yosys.v: 48411 cells, 508 in the fan-in of the pointer registers
    eco1_estimate: cells added: 237 (36 AO21x1, 24 NOR2x1, 20 OAI21x1, 18 AND4x1, ...)
    eco1_estimate: cells removed: 244 (50 NOR2x1, 22 AO21x1, 17 INVx1, 17 OR3x1, ...)
    eco1_estimate: nets on the added cells: 486

Copying the new fan-in into the database, the usual way, would add about 237 cells,
remove 244 and reroute about 486 nets. These are the ECO's ceilings in its sign-off
goals (``cells_added``, ``cells_removed``, ``nets_rerouted``), with no cell moved or
resized.

The patch in the netlist
------------------------

The legality of each of the eight fields of a pointer beat is one net in 1.0's netlist.
``flow/eco1_points.py`` finds it by simulation. It walks the field's eleven low bits
through all 2,048 values at the QN outputs of the named ``u_load.beat_data`` registers,
with every other register at random, and keeps the nets whose value equals the field's
1.0 legality or its inverse. Each field gave one net that says illegal, and the buffer
copy of it that placement repair had added::

    eco1_points: field 0: _20587_ (illegal); also net3689
    ...
    eco1_points: field 7: _41707_ (illegal); also net3667

The patch puts an OR3 behind each such net, whose other inputs are a NAND3 and a NAND2
of the QN outputs of the field's reserved bits, and moves the net's loads (the buffer,
and for two fields one more gate) to the OR3. That is 24 cells (8 ``OR3x1``, 8
``NAND3x1``, 8 ``NAND2x1``, all LVT) and 72 nets: the eight legality nets, the 40 QN
nets of the reserved bits, and 24 new nets. Before the layout is touched the script
applies the same patch to a copy of the netlist and compares every register's next
state with the patched synthesis, by name, over all 65,536 values of each field and at
random::

    eco1_points: the patched netlist matches the patched synthesis on 7286 registers

Given 1.0's synthesis in place of the patched one, the same comparison fails, as it
must::

    eco1_points: compared 7286 registers over field 5, seed 11, 100 differ so far

Placement and routing
---------------------

``flow/eco1.tcl`` places each new cell on the free sites nearest the middle of the pins
that it joins, removes the fill cells under it, fills the sites left over and moves no
other cell. A site is free only where no other net's M2 crosses one of the cell's
signal pins (the reason is below). The 24 cells landed 0 to 2.5 um from that middle
point; 29 fill cells were removed and 51 placed.

The 72 nets are routed in a session of their own, which reads the edited design from
DEF, makes every other net special with its wires as fixed special wiring, runs global
and detailed routing, and then puts each held net's own wire back. The router thus
cannot touch any other wire, and its pass over the whole block takes about four
minutes (``eco1-6``, first route)::

    eco1: 53893 nets held as 1031251 special shapes, 72 nets to route
    [INFO DRT-0199]   Number of violations = 467.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (fourth pass)

The detailed router does not apply its corner-spacing and end-of-line keep-out rules
between a routed wire and special wiring, so a route that it calls clean can still sit
too close to a held wire. Each route therefore writes its design with every wire back
in place, and a second session reads that design and runs the router's own check
(``drt::check_drc -box``) in boxes 1 um wider all round than the wires and pins of the
72 nets: two boxes, 4,006 um2 together, which cover every rule's reach. Each marker
between a changed net and another net becomes a routing obstruction 40 nm wider than
the marker on its layer, for every later route. The nets on those markers lose their
wires, and the next route reads the checked design with all obstructions found so far
and routes them again, six routes at most (``ECO1_ROUTES`` in ``scripts/eco1.mk``).
Markers within one net are left alone: 1.0's database holds 697 of them (Routing runs,
The router's markers).

In ``eco1-6`` the loop ended after three routes::

    eco1: route 1, 31 markers between a changed net and another net
    eco1: route 2, 13 markers between a changed net and another net
    eco1: route 3, 0 markers between a changed net and another net

The first route has the same inputs as ``eco1-5``'s first. Its 31 markers are the M2
corner on ``_02297_``, which ``eco1-5``'s check inside the route session had found and
its second route had cleared, and 30 that that check missed and sign-off reported on
``eco1-5`` (corner spacing: 3 on M2, 23 on M3 and 1 on M4; end-of-line keep-out: 3 on
M5, all at one line end of ``_02303_``). The second route cleared them and met new corners and line ends (five corner-spacing
markers on M3, end-of-line keep-out and spacing at two line ends on M4 and M6); the
third was clean. Each route took 4 to 5 minutes and each check about a minute, against
8 minutes for the check of the whole design: 17 minutes for the loop. The final stage
(extraction, reports and GDS in variant ``eco1``) took about 3 minutes.

Results
-------

The runs are ``eco1-6`` and its sign-off ``signoff-eco1-3`` (``signoff run
signoff/crop_eco1.toml --record``), in a ``make signoff`` whose build started empty
(``final-6`` and ``signoff-6`` rebuilt and signed off 1.0 first, with the figures of
``signoff-5``). The release run, one ``make signoff`` from a clean checkout of 4b9f7d4
with an empty build folder, repeated both: 1.0 (``final-7``, ``signoff-7``) and the ECO
(``eco1-7``, the same three routes) gave the same final databases, byte for byte, and its
sign-off ``signoff-eco1-4`` ended ``SIGNOFF PASS crop-eco1: 29 passed`` with the
figures below. The netlist difference, as the sign-off command's ``frozen`` check
counts it against 1.0's ``6_final.odb``:

==========================  ==========  ==========================================
Figure                      ``eco1-6``  Ceiling from the estimate
==========================  ==========  ==========================================
``cells_added``             24          237
``cells_removed``           0           244
``cells_resized``           0           0
``cells_moved``             0           0
``nets_rerouted``           72          486
==========================  ==========  ==========================================

The 24 cells are 8 ``OR3x1``, 8 ``NAND3x1`` and 8 ``NAND2x1``. No logic cell was
removed; 29 fill cells made room, and 51 smaller ones fill what was left beside the new
cells. ``frozen`` passed with ports, pins, pin order, outline, clock tree and placement
kept, so no ``except`` entry was needed. ``scripts/compare_wires.tcl`` found every other
signal net's wires unchanged (``make eco1-report``)::

    compare_wires: 72 nets on the exception list changed
    compare_wires: PASS, every signal net outside the exception list has the same wires

Timing on the paths through the changed nets, on each release's own extraction
(``make eco1-report``; 1.0 through the 48 of them that it has):

================  ================================  ================================
Corner            1.0                               1.1 (``eco1-6``)
================  ================================  ================================
Setup at SS       +300.9 ps, ``pointer_error``      +264.1 ps, ``pointer_error``
Hold at FF        +8.9 ps, ``write_low[13]``        +14.2 ps, ``write_low[11]``
Setup at FF       +660.2 ps                         +641.8 ps
Hold at SS        +28.6 ps                          +39.7 ps
================  ================================  ================================

Over the whole block, sign-off read setup +4.6 ps at SS and hold +2.4 ps at FF, against
+4.9 and +2.5 ps on 1.0. The worst paths are 1.0's (the macro read into
``u_split.heavy_hold``, and the scan path into
``g_lane[2].u_lane.source_product[58]``): no wire of theirs changed, and they moved by
the coupling of the rerouted nets. Static IR drop is 9.51 mV (1.36%) and power 58.68 mW,
as on 1.0. ``routing`` and ``drc`` found nothing against the ECO's wires (0 router
violations; the kit's deck, 0 violations), and ``equiv`` (against the patched
synthesis), ``rtl`` (against the patched RTL), ``gatesim``, ``bench``, ``coverage``,
``slack``, ``clocks``, ``lvs``, ``ir`` and ``goals`` passed. The run still ended
``SIGNOFF FAIL`` (27 passed), since ``signoff/pending`` held rows for ``routing`` and
``drc`` under which nothing failed any more, and the command asks for such rows to go::

    fail pending/*: nothing fails under the pending row crop-eco1:routing: remove the row
    fail pending/*: nothing fails under the pending row crop-eco1:drc: remove the row

The rows were removed. The project's own checks passed on the ECO's database (``make
eco1-own-checks``): the scan shift simulation (23,474 bits on 8 chains, so the chains
are 1.0's), the clock report (``aclk`` within 4.6 ps of ``clk``, port registers within
30 ps of the mean at SS and FF, clock-pin slew 37.4 ps at TT), the SLVT share (0.8%) and
the four-state check on the patched RTL.

The router's check of the whole design, in a session of its own (``make
eco1-markers``), finds no marker between a net of the ECO and another net::

    eco1: 700 markers in the router's check of 6_final.odb: {Metal Spacing} 104 Lef58SpacingEndOfLine 50 Lef58EolKeepOut 481 {Min Width} 23 {Corner Spacing} 42
    eco1: 0 of them between a net of the ECO and another net
    eco1-markers: PASS, none between an ECO net and another net; 700 markers in all, 697 on 1.0

The three markers more than 1.0's 697 are end-of-line keep-out markers within the one
net ``eco1_field7_checked``, at one line end of its M6 wire, of the kind that 1.0 holds
hundreds of and that the kit's deck does not flag. The other 697 equal 1.0's in type,
nets and box, compared marker by marker (14 of them name their two nets in the other
order).

What failed on the way
----------------------

- ``eco1-1``: the first placement took any free site. Two NAND3 cells landed under
  another net's M2 wire, and the router could not reach their outputs: after 64 passes
  and 28 minutes it left two M2 shorts, between ``eco1_field3_low`` and ``_26015_`` and
  between ``eco1_field2_low`` and ``_28064_``. Since the held wires can't move, the
  placement now skips sites where another net's M2 crosses a signal pin, and the route
  of ``eco1-2`` was clean after four passes. The pass limit was lowered to 32, and a
  route that ends with a violation stops the stage.
- ``eco1-2``: the final stage's ``do-6_final.sdc`` copies ``5_route.sdc``, which the
  ECO's variant doesn't have. The stage now copies 1.0's ``6_final.sdc`` itself. Its
  database named each OR3's output net after the OR3, and OpenSTA then read the SPEF's
  internal nodes of those nets (``eco1_field7_check:70``) as pins of the cell, warned
  (``STA-1652``) and lost their parasitics. The nets were renamed
  (``eco1_fieldN_checked``).
- ``signoff-eco1-1``, on ``eco1-3``, failed ``routing`` and ``drc``; the other 27 checks
  passed, ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``slack`` and ``goals`` among
  them::

      fail rules/Corner_Spacing/M3: 23 in .../routing/violations.txt: _02275_ and net3420 at 161.667 46.776 um, ...
      fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: _02303_ and _24514_ at 112.800 34.382 um, ...
      fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (121.81, 39.25) in crop, ...

  All 30 routing markers (corner spacing on M2, M3 and M4, end-of-line keep-out on M5)
  lie between a net of the ECO and a held net. One of them, read against the layout,
  is a ``VIA34`` enclosure of ``_02277_`` 2 nm across and 14 nm up from a ``VIA23``
  enclosure of ``_36968_``. The router had kept its spacing rules to the held wires but
  not its corner rule, which led to the check-and-reroute loop above. The same database
  also held the taps as ``FIRM``, since DEF writes ``LOCKED`` as ``FIXED``; the route
  session now sets them ``LOCKED`` again.
- ``eco1-4``: the first loop took every marker on a changed net, including three
  end-of-line markers within ``eco1_field7_checked`` alone, which an obstruction can't
  move, and would have spent its four routes on them. It was stopped, and the loop now
  takes only markers between two nets.
- ``eco1-5``: the loop then ran the router's check in the route session itself, after
  putting the held wires back. It found the M2 corner on ``_02297_``, and the second
  route cleared it, but the check still saw the held nets as the router had read them,
  as special wiring, and applied the corner rules to them no more than the router did.
  Its sign-off ``signoff-eco1-2`` failed ``routing`` on the same 30 markers as
  ``signoff-eco1-1`` and ``drc`` on 7 of M3.S.6 in 58 of 288 windows. At (121.81,
  39.25) um the M3 enclosure of a ``VIA34`` of ``_02298_``, a reserved bit's QN net,
  faced the M3 enclosure of a ``VIA23`` of ``net4992`` 18 nm across and 8 nm up, 19.7 nm
  corner to corner against the 20 nm of M3.S.6. ``make eco1-markers``, in a session of
  its own, found all 30 (730 markers in all). The check now runs in a session of its
  own on the written design (``eco1-6``).
- ``eco1-trial-1`` and ``eco1-trial-2``, on ``eco1-5``'s edited database, tried the other
  way: every other net kept as an ordinary net with only its global-route guides
  removed, so that the router would apply every rule to every wire. Its first pass
  visited every region with every net's shapes, as 1.0's own detailed route does, and
  reached 20% in 16 minutes; both trials were stopped.
- Two ``make`` runs in one build folder at once raced on the content stamps, and one of
  them stopped (``build/crop/synth.sha256``). The router's check takes up to 36 GB, and
  two at once ran out of memory. Such steps are run one at a time.

Checks seen to fail
-------------------

Each check that this ECO added was run once on a bad input:

- ``flow/eco1_points.py`` given 1.0's synthesis as the patched one: ``100 differ``
  (above).
- ``make check-frozen`` with a comment line appended to ``rtl/crop_load.sv``:
  ``rtl/crop_load.sv: FAILED`` and ``check-frozen: FAIL, a source of release 1.0
  changed``.
- ``scripts/compare_lef_pins.py`` on a copy of the abstract with one rectangle of
  ``quad_data[3]`` moved: ``compare_lef_pins: FAIL, 1 differ: quad_data[3]``.
- The patched bench on 1.0's RTL: ``test=pointer`` and ``test=reserved`` print ``BENCH
  FAIL`` (``ERROR reads 0x00000000 after the pointer beat of group 0, expected
  0x00000001``).
- ``make eco1-markers`` fails on ``eco1-5`` itself (above).
- The route loop's check in a session of its own (step ``check`` of ``flow/eco1.tcl``)
  found 31 markers on the first route of ``eco1-6`` and stopped the loop from ending
  there (above).

Not checked
-----------

- No ``--release`` sign-off run was made: the command refuses it together with
  ``--record``.
- The ECO's database is read back from DEF in the route session. The wire comparison
  covers every signal net and ``frozen`` the placement, pins and clock tree, but the
  global-connection rules that 1.0's database carried are not in it: the final stage
  warns ``ODB-0378 Global connections are not set up``. Sign-off's ``grid`` and ``lvs``
  passed on it.
- The layout picture draws a frame round each macro that 1.0's picture does not. Both
  databases hold the same ten soft placement blockages, and the cause was not found.
- The route with only the other nets' guides removed was stopped twice in its first
  pass and was not run to its end.
- The route loop's check covers boxes 1 um around the ECO's nets; the check of the
  whole design runs once, on the finished database (``make eco1-markers``).
