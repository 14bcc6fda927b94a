Angelfish-CROP protocol models
==============================

The access rules of the fragment store are checked with two Murphi models in
``model/murphi``. ``crop_messages.m`` checks the messages at the unit's
boundary and between its units, with no clock. ``crop_pipeline.m`` checks the
pipeline cycle by cycle. You run both with ``make model``. The target
translates each model with rumur, compiles it, runs it with four threads and a
limit of 300 s, and fails on an error, a deadlock, a violated liveness property
or a run that does not finish. It then runs eight variants, each with one rule
broken, and fails unless each variant reports its expected error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (4 threads)
     - Result
   * - ``crop_messages``
     - 1,564,588
     - 8,615,238
     - 8 s
     - no error
   * - ``crop_pipeline``
     - 72,924
     - 393,068
     - 15 s
     - no error

The whole target, variants included, takes about 75 s.

Message model
-------------

What it models
~~~~~~~~~~~~~~

The model holds the phase, the command toggles in flight from the ``aclk``
domain, the quad port with its ``quad_ready`` flop, the input queue, the input
register, the scoreboard, the load and flush units, and the stored tile. Each
step is one message: a command write, a command taken by the control, a load
beat, a load write, a quad taken by the port, a pop into the input register,
an issue with its macro read, a write back, a flush read, a flush beat, a done
event, or an edge of either reset. Steps interleave freely, so every order of
events is explored, including commands in any phase and resets at any point.

The data is abstracted to one version counter per quad address. A load writes
version 0, a quad writes the version it read plus one, and each quad carries
the number of quads accepted before it to the same address.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Quad addresses
     - 2 (a tile of 2 quads)
   * - Load and flush
     - 2 beats each, beat k carries quad k
   * - Input queue, scoreboard
     - 4 and 4 entries
   * - Quads accepted per tile
     - 9
   * - Commands in flight
     - 2
   * - Core resets per run
     - 0 to 2, ``aresetn`` unbounded

Note that with 2 addresses the hazard allows at most 2 scoreboard entries, so
the scoreboard limit is exercised by the pipeline model, not here.

What it checks
~~~~~~~~~~~~~~

Every store access names its owner, and the store rejects an owner that the
phase does not expect:

- Only the load unit writes in ``LOAD``, and only while no quad is queued or in
  flight.
- Only the pipeline reads and writes in ``BLEND`` and in ``FLUSH`` before the
  flush starts reading.
- The flush reads only in ``FLUSH``, and only when every accepted quad has
  written back.

The data checks are that every issuing quad reads the version left by every
earlier quad to its address, that every write finds the store still holding
the version its quad read (no lost write, so quads to one address apply in
acceptance order), and that every flush beat carries the version after every
quad accepted since the LOAD command.

Done events that arrive in a phase that does not expect them, and a quad taken
outside ``BLEND``, are errors. Commands in the wrong phase, or with both bits
set, change nothing, as the specification requires.

Two liveness properties are checked, in rumur's sense that from every reachable
state some path reaches the property: every accepted quad writes back, and the
unit returns to ``IDLE``. The second covers a LOAD that gets its beats and a
FLUSH whose port keeps taking beats. Neither may be met by a core reset,
because the run starts with any reset budget from 0 to 2 and each property is
required only where the budget is spent.

What it leaves out
~~~~~~~~~~~~~~~~~~

Cycle timing, the AXI4-Lite handshakes, blend states, the counters, ``ERROR``
and ``STATUS``, pointer repair, and the 8-cycle bound on a command's effect are
not modelled. The issue waits for a free scoreboard entry, which stands for the
issue spacing that the pipeline model checks.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

- ``quad_ready`` is a flop that follows the phase one step late, because the
  queue's ``open`` input comes from flops. The constant
  ``READY_FROM_NEXT_PHASE`` closes the port in the same step as a FLUSH
  command takes effect instead, and it is set, because the plan as written
  fails (counterexample M1).
- A command in flight is lost at either reset, because the detector follows
  the toggle without firing while a domain is in reset.
- The load registers one beat and writes it before it takes the next, and the
  flush holds one beat. Its done event follows the last write or beat.
- ``aresetn`` stops issue but not write back, and quads keep their place in
  the queue.

Counterexamples
~~~~~~~~~~~~~~~

**M1. A quad is taken after FLUSH takes effect, and the flush reads before it
writes (fault of the plan).** With ``READY_FROM_NEXT_PHASE`` false the model
reports ``quad port takes a quad outside BLEND``. With the port check relaxed
as well (``STRICT_QUAD_PORT`` false) it reports ``invariant "flush reads only a
drained pipeline" failed``. The shortest trace is: LOAD and FLUSH written back
to back, the load takes both beats and ends in ``BLEND``, ``quad_ready`` rises,
FLUSH takes effect with the pipeline empty, the flush unit sees the pipeline
drained and starts, and then the port takes a quad to address 0.

In cycles, let edge E set the phase to ``FLUSH`` with the queue empty and
``busy`` low. The ``quad_ready`` flop samples ``open`` from before E, so it is
high in the cycle after E, and a quad offered then is taken at E+1. In the same
cycle the flush unit sees the queue empty and ``busy`` low, so it starts
reading group 0. The quad reaches the input register at the end of the next
odd cycle, issues, and writes 7 cycles after its read, after the flush has read
quad 0. The flushed tile misses the quad, which breaks "Every quad that the
port took ... is processed before the first flush beat" in the interface
specification, and the port rule that it now states: "From the edge on which the
phase becomes ``FLUSH``, ``quad_ready`` is low".

Fix: compute the D input of ``quad_ready`` from the next phase, so that it is
low from the cycle in which ``FLUSH`` takes effect, or let the flush start only
once ``quad_ready`` has been low for a cycle with the queue still empty. The
model checks the first. The second was also run, as a variant that adds
``~quad_ready`` to the flush's drain condition with the port check relaxed, and
gave no error (1,873,582 states, 11 s). It keeps every accepted quad ahead of
the flush, but ``quad_ready`` can still be high in the first cycle of
``FLUSH``, so the port sentence of the specification holds only if "takes
effect" is read as the cycle after the phase changes.

Test: the testbench's ``test=commands`` run loads a known tile, leaves the
pipeline empty and writes CMD FLUSH with ``quad_valid`` low. In one session for
each delay d from 0 to 10 cycles after the write response, it offers one quad to
address 0 for one cycle, with a blend that changes the stored color, and checks
that a quad the port took appears in the flushed word of quad 0 and that
``quad_ready`` is never high once the first flush beat is out. On the RTL the
quad is taken only at d = 0. With both fixes removed the run fails at d = 1.
The exact edge on which ``quad_ready`` falls cannot be seen at the ports,
because ``STATUS`` may lag the core by two cycles, so with the first fix removed
and the second kept the sweep passes and only the drain condition protects the
tile.

The model with the fix reports no error.

Pipeline model
--------------

What it models
~~~~~~~~~~~~~~

The model steps one ``clk`` cycle per rule. It holds the slot phase, the
``quad_ready`` flop, the 4-entry queue, the input register, the 4-entry
scoreboard, the cycle-1 registers, the read register with its count of
selected passes and the heavy flag that drives the heavy hold, the lane select
and lane stage-1 registers, the two assembly banks with the bank toggle, the
merge tag and the write register. The timing is the one in the
plan (Angelfish-CROP plan, Pipeline): read in cycle 0, passes selected from cycle 2, lane stage 2
writing the bank from cycle 4, merge in the cycle after the last pass lands,
write in cycle 7 (light) or 9 (heavy). The only stalls are the hazard stall
and the heavy hold, with no bypass, and the issue equation has no
scoreboard-full term, as in the plan.

In every cycle the environment offers a quad to any address or none, and a
quad that issues is light (2 passes) or heavy (4 passes), standing for the
split result of cycle 1.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Quad addresses
     - 5, symmetric (scalarset)
   * - Queue, scoreboard
     - 4 and 4 entries
   * - Assembly banks
     - 2
   * - Lane passes
     - 2 light, 4 heavy (``LANES`` = 4)

Five addresses are used instead of two. The hazard allows one quad per address
in flight, so two addresses fill only two scoreboard entries, and a fifth
address is needed to see whether an issue can find all four entries taken.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Error text
   * - Writes only in odd cycles, reads only in even cycles
     - ``pipeline write in an even cycle``, ``macro read in an odd cycle``
   * - No macro read and write in one cycle
     - ``macro read and write in one cycle``
   * - Lane passes never double-booked
     - ``lane pass double-booked: read register reloaded before its last pass``
   * - Assembly bank never reused before its merge
     - ``assembly bank reused before its merge``, and the merge finds exactly
       its quad's passes
   * - Write within 8 cycles of the read (light), 10 (heavy), counting both
     - ``light write later than its read-modify-write limit``, ``heavy write
       ...``, ``quad in flight longer than the heavy limit``
   * - Writes in issue order, one merge per write slot
     - ``write out of issue order``, ``merge overwrites a pending write``
   * - Same-address quads never overlap between read and write
     - ``read of an address whose previous write is pending``, invariant ``at
       most one quad per address between read and write``
   * - Scoreboard never overflows
     - ``scoreboard overflow``
   * - No deadlock
     - liveness ``every queued quad writes back``, and a quad waits at most 8
       cycles in the input register before the cycle of its issue

Because a scoreboard entry is freed at the end of the write cycle and the next
read comes in a later cycle, a read that finds no pending write to its address
sees the previous write.

What it leaves out
~~~~~~~~~~~~~~~~~~

``issue_enable`` (phase and ``aresetn``), resets, load and flush accesses, the
data path contents (colors, split, lane arithmetic, merge), blend states and
the queue's data are left out. The scoreboard is a shifting list rather than a
circular buffer with pointers, which keeps the same order with fewer states.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

- The merge is started by a tag from the last pass's lane stage 2, so it falls
  in cycle 6 (light) or 8 (heavy).
- Lane double-booking is checked where it can arise: the read register is the
  only source of lane passes, so a second quad can only collide by reloading it
  while passes remain.
- The wait bound of 8 cycles was derived, not taken from the plan. A quad that
  enters the input register one cycle after a heavy quad to the same address
  issued waits cycles 2 to 9 and issues in cycle 10. A bound of 7 is reported
  as exceeded.

Counterexamples
~~~~~~~~~~~~~~~

The plan gives no counterexample. The scoreboard reaches all four entries with
four light quads to different addresses at the full rate, so its size is
exact, and no issue ever finds it full. Each variant below breaks one rule of
the plan and gives a counterexample, which confirms that the check can fire and
gives a test for the rule.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error
     - Scenario for the testbench
   * - No heavy hold
     - lane pass double-booked
     - A heavy quad issues in cycle 0 and a light quad to another address
       would issue in cycle 2, reloading the read register at the end of
       cycle 3 while passes 2 and 3 are still to be selected. Test: heavy then
       light back to back, the light quad must read in cycle 4.
   * - No hazard stall
     - read of an address whose previous write is pending
     - Two light quads to one address back to back. Test: the second must read
       8 cycles after the first, or 10 after a heavy one, and see its result.
   * - Scoreboard of 3 entries
     - scoreboard overflow
     - Four light quads to four addresses at the full rate. Test: the fourth
       issues 6 cycles after the first, with four quads in flight.
   * - No bank toggle
     - assembly bank reused before its merge
     - Two light quads to different addresses back to back. Test: both
       results are correct in the flushed tile.

The message model's variants are the plan as written (M1, twice: at the port
and at the flush), no hazard check (``quad reads a word that misses an earlier
quad to its address``), and no issue in ``FLUSH`` (liveness ``the unit returns
to IDLE`` violated, because queued quads never drain and the flush never
starts).
