Angelfish-CROP design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and who
received only the requirements and the plan, and this table keeps the result, with the
plan as fixed in Angelfish-CROP plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Quad Q1 issues in cycle 0 and heavy quad H enters the input register at the end of
       cycle 0. Cycle 1 is a write slot, so H is read in cycle 2 and writes in cycle 11,
       11 cycles from the input register.
     - medium
     - The input register is loaded only on the edge that starts a read slot, and the
       read-modify-write is counted from the read. Waits for a hazard or a heavy hold
       come before the read.
     - ``test=workload`` (``FIGURE rmw_cycles``), pipeline protocol model
   * - R2
     - With one register after the macro read, the heavy flag is ready only in cycle 3.
       Heavy H issues in cycle 0 and light L in cycle 2, and both need the lanes in
       cycles 5 and 6 and the macros in cycle 9.
     - low
     - The blend count and the heavy flag are computed in cycle 1 beside the pointer
       map, with their own line in the timing budgets.
     - ``test=rates``, ``test=random``, run ``place-4`` (cycle-1 path -14.1 ps before repair)
   * - R3
     - ``rst_n`` falls in cycle n. The registered copy falls at the end of cycle n, but
       ``quad_ready`` is recomputed as 1, so a quad is accepted in cycle n+1 while the
       queue is cleared. The other handshake outputs fail the same way.
     - high
     - The flip-flops behind every handshake output are cleared from the raw reset pin,
       and a handshake on the reset edge is discarded.
     - ``test=core_reset``, ``test=axi_reset``, four-state reset simulation
   * - R4
     - ``LANES`` decides which quads take two cycles (at 6 a 10-blend quad is light, at 4
       it is heavy), so choosing it after the RTL changes the specified rates after the
       model and testbench are written.
     - medium
     - Every rate is stated in terms of ``LANES`` and read from the one package
       constant, which is set once from the first synthesis, between 4 and 6. A larger
       ``LANES`` is not logic added to reach a size, because every value in that range
       is a working configuration and a larger one runs heavier quads at full rate.
     - ``test=rates``, ``test=workload``
   * - R5
     - The load stores pixel 0 with count 4 and indices 0, 0, 1, 1. A quad that covers
       sample 0 splits fragment 0, and the new fragment takes index 4, which neither
       the index nor the macros can hold.
     - medium
     - The load checks every pointer field, sets a sticky error bit on an illegal one
       and stores a defined legal field instead.
     - ``test=pointer``
   * - R6
     - Lane stage 1 at SS in LVT: flop 69 ps, 90 um of wire 50, 16:1 select 160, source
       alpha saturate 240, multiply 650, setup 25, derate 58 and uncertainty 33, about
       1,285 ps against 1,111.
     - high
     - Retimed within the ten cycles. The split and lane slots move to cycle 1, the
       select and saturate factor to cycle 2, and stage 1 keeps the factor mux and the
       multiply, about 890 ps.
     - runs ``place-1`` to ``place-4``: no lane stage-1 path among the failing endpoints
   * - R7
     - Nine macros at 3 mW in a row of about 186 x 42 um is 3.5 W/mm2. Scaled from a
       grid that reads 2.7% at 1.6 W/mm2 with point feeds at 50 um, the row reads about
       5%.
     - medium
     - The grid is sized for the row, with dense M5 straps across every macro's M4
       supply stripes and M6 straps over the row. Feed points are spread over each bump
       pad, at 40 um pitch or less on each rail.
     - sign-off ir check (not yet run)
   * - R8
     - The kit's macro model ORs each write into the stored word and reads X while
       disabled, so a load of zeros after ones reads back ones.
     - medium
     - The project simulates the macro with its own model, named to the sign-off
       command.
     - ``test=pointer``
   * - R9
     - Separate trees from the two clock ports differ by about 70 ps of insertion, which
       every ``aclk`` to ``clk`` path loses in hold at the FF corner.
     - medium
     - The ``aclk`` tree is built to the insertion delay of the ``clk`` tree.
     - sign-off hold at FF and ``scripts/clock_report.tcl`` (not yet run)
   * - R10
     - A state spans two AXI4-Lite words and the lanes read it pass by pass, so a quad
       between the two writes blends with half old and half new state.
     - medium
     - A quad copies its state once, when it is accepted, and a state's two words take
       effect together. ``aresetn`` holds the quad port closed while it clears the states.
     - ``test=states``
   * - R11
     - An ``aclk`` command level is seen in two ``clk`` cycles and runs twice, and a
       one-cycle ``clk`` event that starts on an aligned edge is never sampled by
       ``aclk``.
     - low
     - Commands cross as toggles with an edge detect, and events from ``clk`` to
       ``aclk`` are held for two ``clk`` cycles.
     - ``test=commands``
   * - R12
     - Fragments A {s0}, B {s1}, C {s2, s3}. A quad turns B into A's color, so B folds
       into A, and C must move from the ``hi`` word into slot 1 or it is lost.
     - low
     - The merge keeps fragments dense and moves colors with their indices, and unused
       slots are defined as zero, so a flush can be checked.
     - ``test=fold``
   * - R13
     - Found later by the message model. FLUSH takes effect at edge E with the pipeline
       empty. ``quad_ready``, computed from the phase before E, is still high in the
       next cycle, a quad is taken at E+1, and the flush, which sees an empty pipeline,
       reads quad 0 before that quad writes it.
     - high
     - ``quad_ready`` follows the next phase, so it is low from the edge on which the
       phase becomes ``FLUSH``, and the flush also waits for ``quad_ready`` low.
     - message model (``make model``), ``test=commands``
   * - R14
     - Found by a second review. Every command toggle starts at 0. After one LOAD and
       one FLUSH the FLUSH toggle and the core's copy are 1, and the next tile is in
       ``BLEND``. ``aresetn`` alone clears the toggle, the running core sees a change and
       takes it as a FLUSH. After one LOAD, ``rst_n`` alone would clear the core's copy
       and start a LOAD at the release. An even number of commands hides both.
     - high
     - Already handled. The core's copy of each toggle has no reset and follows the
       toggle, with commands ignored, through either reset and one ``clk`` cycle past
       the ``aresetn`` release, so a reset never creates a command.
     - ``test=axi_reset`` (after one and two FLUSH commands), ``test=core_reset`` (after
       one to four LOADs); each fails on a copy of the RTL whose detector does not follow
   * - R15
     - Found by a second review. Five light quads to one address use state 3. One has
       issued and four wait in the queue when ``aresetn`` alone clears the states, and
       the four, which copied nothing yet, blend with the reset state. A rewrite of
       state 3 after acceptance has the same effect, and the host can't see which quads
       have issued.
     - high
     - Fixed. A quad copies its state into the queue when it is accepted, and the copy
       travels with it to the lanes, so the outcome of a state write or an ``aresetn``
       is decided at the quad port.
     - ``test=axi_reset`` and ``test=states`` (five quads to one address, and a sweep of
       acceptance across the committing write); both fail on the RTL before the fix
   * - R16
     - Found by a second review. The chip divides ``aclk`` and distributes it on its own,
       so its port edge may reach the block 25 ps after ``clk``'s. A crossing closed to
       zero hold slack inside the block then misses hold by 17 ps on the chip, and
       matched trees inside the block can't correct skew at the ports.
     - medium
     - Fixed. Every crossing carries 25 ps more setup and hold uncertainty in both
       directions, and the integration notes ask the chip to hold the port skew within
       25 ps and check it.
     - sign-off hold and setup in both modes (``constraints/crop_func.sdc``,
       ``constraints/crop_shift.sdc``)

Release 1.1 change
------------------

The first functional change after release 1.0, which makes a pointer field with a
reserved bit set illegal (Angelfish-CROP interface, Load checks and repair), was made as
an ECO on 1.0's signed-off database. Its plan was reviewed once before
work began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Every earlier rerouting ECO on this block had the detailed router's first pass
       revisit the whole block, about 45 minutes even on an unchanged database, and the
       wire comparison had passed only for swaps that ran no router. The router's check
       reads 697 markers on the routed database, and the router reroutes untouched nets
       around what it finds.
     - high
     - The markers' source was found before the ECO routed anything (they are in the
       database as the router wrote it). The ECO routes the changed nets in a session in
       which every other net is held as special wiring, so that the router can't
       revisit it, and puts the held wires back. The router does not apply its corner
       rules against special wiring, so each route is checked in a session of its own
       with every wire back in place, and routed again around what the check finds.
     - Release 1.1 ECO record: nets rerouted (``frozen``, 72), ``compare_wires`` on
       every other net (PASS), the route loop's check (31, 13, then 0 markers in
       ``eco1-6``), and the router's check of the whole design before and after (``make
       eco1-markers`` PASS: none between a net of the ECO and another net)
   * - E2
     - The bench reads ``tests/cases/`` from the project root, so a patched pointer run
       would compare 1.1's RTL with 1.0's expected flush and fail, and writing 1.1's case
       there would overwrite 1.0's. The model's self-check asserts the 1.0 rule, and the
       bench allows 12 runs where 1.0 has 11.
     - high
     - The patched testbench reads its cases from the patched copy under ``build/eco1``,
       where only the generator is copied and every case is written anew. The model's
       self-check is in the patch. The new cases form one run, ``test=reserved``.
     - ``crop-eco1`` bench, coverage and mutants in CI (``make eco1-function``)
   * - E3
     - The command resolves design.json's paths from the project root, so a copy under
       ``build/`` would still name 1.0's RTL and bench, and ``rtl`` would fail on the
       load's registers.
     - high
     - The ECO's configuration names ``eco/design.json``, whose RTL, bench, cases and
       model are the patched copy's, and ``files.synth`` is the synthesis of the patched
       RTL.
     - ``rtl`` and ``equiv`` of the ``crop-eco1`` sign-off run
   * - E4
     - Finishing the ECO in the base variant overwrites ``6_final.odb`` and
       ``6_final.gds``, which 1.0's sign-off and views read and ``[frozen]`` names as its
       start, so the frozen check would compare the layout with itself.
     - medium
     - The ECO reads 1.0's ``6_final.odb`` and writes only into its own flow variant,
       ``eco1``, through extraction, reports and GDS.
     - ``make signoff`` signs off 1.0 and the ECO from one checkout, and ``make views``
       builds both releases' views
   * - E5
     - A patch that loses coverage, or lets a mutant in the new field check survive,
       would be found only by ``make signoff``.
     - medium
     - CI runs ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on the
       ECO's configuration, and the patched model's self-check.
     - CI (``make ci``)
