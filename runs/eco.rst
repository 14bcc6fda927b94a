ECO on the routed database
==========================

The ECO stage (``make eco``) sits between ``route`` and ``final``. It reads
``5_route.odb`` with the flow SDC (``5_route.sdc``, in which ``scan_en`` is free), times
it at SS and FF on extracted parasitics, mends what misses by threshold-voltage swaps,
and writes ``5_eco.odb`` and ``5_eco.sdc``. The final stage takes that database in place
of the density-fill copy (``FINISH_FROM_ECO``). The script is ``flow/eco.tcl`` and the
rules are in ``scripts/eco.mk``. Every figure below comes from this block's runs
``eco-1`` to ``eco-7`` in the run table.

The stage
---------

``make eco`` runs two OpenROAD sessions. The first extracts ``5_route.odb``, writes
``5_eco_route.spef`` and exits. The second reads that SPEF at each corner and never
extracts before it writes its database. This is because OpenRCX, as found on this flow,
rewrites the wire of every net it extracts and drops the router's minimum-area patches,
so a database written after it in the same session loses them. The swap trial before
this stage extracted and wrote in one session (``final-2``), and sign-off found 15,514
M2 minimum-area violations on its database (``signoff-2``).

The second session works in this order:

- It measures setup at SS, hold at SS and FF, slew and capacitance at SS, and the worst
  register clock-pin slew at each corner. Hold under ``CROP_ECO_HOLD_MARGIN`` (2.5 ps)
  at either corner is a miss, as is a slew or load within 5% of its limit. With no miss
  the routed database is copied through unchanged.
- On each path within ``CROP_ECO_SETUP_MARGIN`` (3 ps) of setup at SS, the three data
  path cells with the largest delay take the faster flavor (RVT to LVT, LVT to SLVT),
  provided their hold slack stays 10 ps above the hold margin.
- On each path under the hold margin, the data path cell with the most setup slack
  above ``CROP_ECO_SETUP_KEEP`` (40 ps) takes the slower flavor, which may be RVT
  even though ``BACKEND_DONT_USE`` bars RVT logic from the flow's own repair. Where
  paths are left with no such cell, the slack asked for is halved, down to 15 ps. In the
  same rounds the driver of each pin within the slew margin takes the faster flavor. A
  cell is swapped once at most, and every swap is listed in ``5_eco_swaps.rpt``.
- Only when hold, slew or load still miss does it buffer (``repair_design`` and
  ``repair_timing -hold``), legalize the new cells around the locked rest, destroy the
  wires of every net whose pins changed or moved, and route those nets incrementally.
  The detailed router also reroutes untouched nets near the violations it finds, so the
  wire of every other signal net is copied aside before the route and put back after
  it. You can turn buffering off with ``CROP_ECO_REBUFFER=0``.
- It runs the router's own check before the swaps and after ``write_db``, writes the
  before-and-after table to ``5_eco.rpt``, and compares the wires of input and output
  with only the rerouted nets excepted. It fails and deletes its output if timing still
  misses, if the check finds more markers than before, or if any other net's wire
  changed.

Runs
----

``eco-1`` ran on the database of ``route-5``, and ``eco-2`` to ``eco-7`` on that of
``route-6``, which ``route-7`` rebuilt identically. The stage column gives what changed
before each run and the commit whose stage it ran. Swaps are cells made faster plus cells
made slower, and the next two columns count the cells added and the nets routed again.
Times are in ps on the stage's own extraction, before and after. Check is the router's
marker count before and after, and Wires the wire comparison. A run stopped before a
step shows it as not run.

=========  ============================  ======  =====  ========  ===========  ==============  =============  =======
Run        Stage                         Swaps   Added  Rerouted  Setup SS     Hold FF         Check          Wires
=========  ============================  ======  =====  ========  ===========  ==============  =============  =======
``eco-1``  3 ps hold margin, 72ca2e9     0 + 68  0      0         +8.2 / +8.2  -3.0 / +3.0     708 / 708      PASS
``eco-2``  release checkout, 281cd0f     0 + 51  1      2         -7.7 / -7.7  -3.6 / +2.9     697 / not run  not run
``eco-3``  setup swaps, ba996cc          0 + 51  0      0         -7.7 / -7.7  -3.6 / not run  697 / not run  not run
``eco-4``  path order fixed, 2b266c0     6 + 51  1      2         -7.7 / +4.9  -3.6 / +2.9     697 / not run  not run
``eco-5``  setup keep to 15 ps, 45ba05e  6 + 51  0      0         -7.7 / +4.9  -3.6 / +2.9     697 / not run  not run
``eco-6``  2.5 ps hold margin, e2e62db   6 + 34  0      0         -7.7 / +4.9  -3.6 / +2.5     697 / 697      PASS
``eco-7``  release checkout, da95498     6 + 34  0      0         -7.7 / +4.9  -3.6 / +2.5     697 / 697      PASS
=========  ============================  ======  =====  ========  ===========  ==============  =============  =======

Only ``eco-1``, ``eco-6`` and ``eco-7`` passed. ``eco-7`` wrote a database identical to
that of ``eco-6``, with the same swaps. Hold at SS went from +8.6 to +18.4 ps in both,
and no slew or load came within 5% of its limit in any run. Sign-off's own extraction
agreed with the stage. It read hold +3.0 ps at FF in ``signoff-3`` (on the database of
``eco-1``), and +2.539 ps with setup +4.931 ps in ``signoff-4`` and ``signoff-5``. All
three passed, routing, DRC and LVS included.

The first try of ``eco-1``, with a 5 ps hold margin, slowed 165 cells and reached
+4.8 ps at FF. It then buffered one path and was stopped as the detailed route began,
and the margin was lowered to 3 ps. The repair session of ``eco-1`` was started by hand
on the first try's SPEF, which ``make eco`` would have written again unchanged.

``route-6`` left setup at SS at -7.7 ps on one path, from the read port of
``u_pointer_map``'s macro to ``u_datapath.u_split.heavy_hold``. The stage then had no
setup step. The hold swaps of ``eco-2`` left +2.9 ps at FF, under the 3 ps margin, and
it was stopped as the detailed route of the buffering that followed began. In ``eco-3``
the new setup step read each path's pins in the wrong direction (they run from the
endpoint back into the launching clock tree) and found no cell. In ``eco-4`` six cells
mended setup, but the hold swaps stopped at +2.9 ps, under the 3 ps margin, with no cell
of 40 ps setup slack left on two paths. Its buffering added one cell and split two nets,
and the incremental detailed route then worked across the whole block. It was stopped at
70% of its first pass after 25 min 50 s, with 285 violations and a session peak of 39.6
GB, against 23.8 GB for the whole of ``route-6``. A rerouting ECO tried before this
stage had taken about 45 minutes for its first pass even on an unchanged database
(Routing runs, ECO on the routed database). At 15 ps of setup slack the two paths still
had no cell (``eco-5``), which was stopped as its buffering began. The hold margin was
then set to 2.5 ps, because sign-off had read hold equal to the stage in ``signoff-3``,
and ``eco-6`` passed by swaps alone.

By the time stamps of its log and reports, the extraction session of ``eco-7`` took
under 1.5 minutes and its repair session 24 minutes, of which about 7 minutes went to
the router's check after the swaps (with ``write_db``) and 75 s to the wire comparison.

Kept wires
----------

``scripts/compare_wires.tcl`` reads both databases back through DEF, since odb's Tcl
interface cannot read a patch's offsets. It compares every signal net's wire as a set of
segments, vias and minimum-area patches, and prints the count of each layer. It passed in
``eco-1`` (53,964 signal nets, 1,127,954 shapes) and in ``eco-6`` and ``eco-7`` (53,941
nets, 1,128,502 shapes), every patch included. From ``eco-7``::

    compare_wires: M2 patch          67170      67170
    compare_wires: M3 patch          20087      20087
    compare_wires: PASS, every signal net outside the exception list has the same wires

No run on this block excepted any net, so wires were never kept aside and put back here.
The buffering runs were stopped before their detailed route finished.

The router's own check
----------------------

``drt::check_drc`` counts the rule violations of the database held in the session,
before the first swap and again after ``write_db``, and its markers are dropped at once,
so none is written. The detailed route of ``route-6`` ended with no violation, yet the
check finds 697 markers on its database, and the same 697 after the swaps of ``eco-6``
and ``eco-7``::

    eco: routed database, 697 routing violations in the router's check
    eco: 697 routing violations in the router's check, 697 before

In ``eco-7`` the two reports list the same markers in another order: 478 end-of-line
keep-out, 104 metal spacing, 50 end-of-line spacing, 42 corner spacing and 23 minimum
width, 347 of them on M2 and 245 on M3. The routing record (Routing runs) gives their
cause in its section on the router's markers. ``route-5``'s database gave 708 before and
after in ``eco-1``.

Not checked
-----------

- The buffering path has never finished on this block. Its incremental route, the
  kept wires put back beside the new ones, the router's check after it and the
  extraction of the new wires are unconfirmed, and so is its run time.
- No pin came within 5% of a slew or load limit, so the faster swaps for slew have not
  run on this block, and neither has the copy of a database with no miss.
- The wire comparison has only passed on this block. That it fails on a changed wire
  was not shown on this block's databases.
- The stage compares marker counts, not markers. The markers before and after were
  compared by hand only in ``eco-7``. The 708 markers of ``route-5``'s database were not
  examined.
- Clock-pin slew is reported, not repaired, and capacitance misses are mended only by
  buffering.
