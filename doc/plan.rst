Angelfish-CROP plan
===================

Angelfish-CROP is the fragment blend and re-merge unit of one render-backend slice. It
holds a 32x32-pixel tile at 4x MSAA in RGBA8 UNORM, with up to four fragments per pixel,
in nine single-port 256x64 SRAM macros. Every shaded quad reads its nine words, splits
each stored fragment that its coverage crosses, blends every touched fragment once in
``LANES`` blend lanes, folds equal fragments and writes the nine words back, at most ten
cycles after the read. A scoreboard holds back a quad whose address is still in flight,
so quads take effect in the order they arrive. The block is closed flat, as one level
named ``crop``, on ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), from an estimated
50,000 cells. You find its ports, registers, data formats, arithmetic and tile phases in
the Angelfish-CROP interface, and the design behind them on this page.

Storage and bank map
--------------------

The tile is 256 quads of 2x2 pixels, and the quad address ``{quad_y[3:0], quad_x[3:0]}``
addresses every macro. A quad holds 512 bits of color (four pixels of four 32-bit
fragments) and one 64-bit pointer word (Angelfish-CROP interface, Stored tile). The color
fills eight 256x64 macros, one pair for each pixel position, and the pointer words fill a
ninth.

.. list-table::
   :header-rows: 1

   * - Macro m
     - Instance
     - Word at the quad address
     - Store-word bits
   * - 2p (p = 0 to 3)
     - ``u_color_p0_lo`` to ``u_color_p3_lo``
     - pixel p, fragment 0 in bits 31:0 and fragment 1 in bits 63:32
     - 128p+63 : 128p
   * - 2p+1
     - ``u_color_p0_hi`` to ``u_color_p3_hi``
     - pixel p, fragments 2 and 3 in the same layout
     - 128p+127 : 128p+64
   * - 8
     - ``u_pointer_map``
     - the quad's pointer word, pixel p in bits 16p+15:16p
     - 575:512

The store word is the nine macro words side by side, 576 bits with macro m in bits
64m+63:64m, so fragment f of pixel p lies in bits 128p+32f+31 : 128p+32f. Every macro is
a ``fakeram_256x64`` behind the wrapper ``crop_sram_256x64``, which reads in one cycle
and holds its output until the next read.

The architecture was drawn for four 256x128 macros. That shape is withdrawn from the
memory release, and 256x64 is the listed shape that keeps one access per macro for each
quad at the same depth, so the latency in the specification stands. A script builds the
macro list from the installed platform with every 256x128 shape removed, and synthesis
reads only that list, so a reference to the withdrawn shape stops synthesis. The kit
gives the macro a typical Liberty view only. Its timing therefore carries a 10% derate,
and every figure below that rests on it is an estimate. The kit's simulation model ORs
each write into the stored word, so the testbench and the sign-off command use the
project's own model, which overwrites.

The macros are single-port. A free-running slot phase gives reads the even cycles and
pipeline writes the odd ones, so the store serves at most one quad every two cycles. Load
and flush use the same macros in their own phases, when no quad is in flight.

Pipeline
--------

A quad waits in a four-entry input queue, which is registered at the port and drives
``quad_ready`` from a flip-flop. On acceptance the queue also stores a copy of the quad's
blend state, selected 16:1 from the state table, and that copy travels with the quad
through the input register to the lanes. It is the state the quad blends with on every
pass, so a later state write or an ``aresetn`` never changes an accepted quad, and the
outcome is decided at the port where the host sees it. The input register takes the head of the queue on the
edge that starts a read slot, and only when it is empty, so a quad that nothing holds is
read in its first cycle there. That cycle is cycle 0.

In cycle 0 the quad issues when the phase allows it, its 8-bit address matches no
scoreboard entry and no heavy hold is set. The nine macros are read at its address
whenever the input register holds a quad in a read slot. The read is harmless when the
quad does not issue, so the macro enables do not wait for the hazard decision. On issue
the quad takes a scoreboard entry.

A blend is one stored fragment that the quad's coverage touches, so a quad has at most
16. Blends are numbered pixel by pixel in ascending fragment order and go to the lanes
``LANES`` at a time, one pass per cycle. A quad with at most 2 x ``LANES`` blends is
light and takes two passes. A heavier quad takes four.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot
     - Light quad
     - Heavy quad
   * - 0
     - read
     - Input register. Hazard check against every scoreboard entry, heavy hold and phase,
       and the issue decision. All nine macros read.
     - Same.
   * - 1
     - write
     - 576 bits into the read register. Beside the pointer map, the split, new indices
       and counts, the blend list with each blend's lane and destination slot, and the
       heavy flag are computed from the pointer word and the coverage and registered.
     - Same.
   * - 2
     - read
     - Pass 0 operands, factors and source alpha saturate selected from the read
       register into the lanes. The quad's assembly bank takes the read colors and the
       split pointer word.
     - Same. The heavy flag holds the next issue.
   * - 3
     - write
     - Lane stage 1 (factor mux and multiply) of pass 0. Pass 1 selected.
     - Same.
   * - 4
     - read
     - Stage 2 (normalize, operation, clamp) of pass 0 into the assembly bank. Stage 1 of
       pass 1.
     - Same, and pass 2 selected.
   * - 5
     - write
     - Stage 2 of pass 1.
     - Stage 2 of pass 1, stage 1 of pass 2, pass 3 selected.
   * - 6
     - read
     - Merge from the assembly bank into the write register.
     - Stage 2 of pass 2, stage 1 of pass 3.
   * - 7
     - write
     - Nine macros written, 8 cycles after the read. The scoreboard entry is freed.
     - Stage 2 of pass 3.
   * - 8
     - read
     - A quad to the same address can be read.
     - Merge into the write register.
   * - 9
     - write
     -
     - Nine macros written, 10 cycles after the read. The scoreboard entry is freed.

The read register holds the quad until its last pass is selected. Nothing overwrites it
earlier, because the next read is at least two cycles later, or four after a heavy quad.
Two assembly banks take turns, one quad each, so a quad's lane results never land in a
bank that an earlier quad is still merging from. The merge compares a pixel's fragments
in parallel, folds equal ones into the lowest index, moves the colors with their indices
and rewrites the pointer word (Angelfish-CROP interface, Blending a quad).

The heavy flag, registered at the end of cycle 1, holds the issue in cycle 2. The next
quad is then read in cycle 4 at the earliest, its first pass is selected in cycle 6, one
cycle after the heavy quad's last, and it merges and writes two cycles after the heavy
quad. Lane passes, merges and write slots therefore never collide.

The scoreboard has four entries, allocated at issue and freed by the write, and writes
complete in issue order. Four is enough, because a light quad is in flight for eight
cycles and quads issue at most every two. A quad whose address matches an entry waits in
the input register, and the quads behind it wait in the queue. There is no bypass, so a
quad to the same address issues in cycle 8 after a light quad or cycle 10 after a heavy
one, and reads the word just written.

The read-modify-write is counted from the read in cycle 0 to the write, which is 8 cycles
for a light quad and 10 for a heavy one, against the specification's limit of 10 cycles
from the input register. Cycles that a quad waits in the input register for a hazard or a
heavy hold come before its read and are not part of it.

Rates and latency
-----------------

Angelfish-CROP interface, Rates and latency gives the rates as seen at the ports. They
follow from the pipeline. A quad of P passes selects them in cycles 2 to P+1 and writes
in cycle P+5, so its read-modify-write is P+6 cycles. In terms of ``LANES``:

=====  =======================  ======  ==============  =============  ======================
Quad   Blends                   Passes  Issue interval  Read to write  Same-address interval
=====  =======================  ======  ==============  =============  ======================
light  0 to 2 x ``LANES``       2       2 cycles        8 cycles       8 cycles
heavy  2 x ``LANES`` + 1 to 16  4       4 cycles        10 cycles      10 cycles
=====  =======================  ======  ==============  =============  ======================

A stream of light quads without hazards runs at one quad every two cycles, which at
900 MHz is 450 million quads a second, or 1.8 Gpixel/s with four pixels a quad. Heavy
quads run at half that. The 10-cycle limit allows at most four passes, so 4 x ``LANES``
must cover the 16 blends of a quad that touches four fragments in every pixel, and
``LANES`` must be at least 4. At ``LANES`` = 3 such a quad needs six passes and would
write in cycle 11.

The testbench's sustained run (``test=workload``) sends hazard-free light quads at full
rate and then a stream to one address. It prints ``FIGURE quad_cycles``, the cycles per
quad in the steady window, which must be at most 2.0, and ``FIGURE rmw_cycles``, the
longest read-modify-write measured at the ports, which must be at most 10. The run also
gives the activity for power.

Lane count
----------

``LANES`` is set once, from the cell count of the first synthesis, between 4 and 6 and
before RTL freeze, and the count and the choice are recorded here. The specification, the
reference model and the testbench state every rate in terms of ``LANES`` and read it from
the one constant in ``crop_pkg``. A larger value lets heavier quads run at the full rate.

The first synthesis, at ``LANES`` = 4, counted 51,897 cells (ORFS synthesis at the SS
corner with the flow as committed on the same day, 7,041 flip-flops and 76 clock gates).
A later synthesis of the same RTL at ``LANES`` = 4 and 5 counted 48,718 and 55,351
cells, so each lane with its select and normalize logic adds about 6,600 cells and 6 lanes
would land near 62,000. ``LANES`` therefore stays at 4, the value nearest the estimate of
50,000.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Tree
   * - core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 347.5 ps insertion at SS, extracted (``final-5``)
   * - AXI4-Lite
     - ``aclk``
     - 2.222 ns (450 MHz), divided from ``clk`` outside the block, rising edges aligned
       with every other ``clk`` edge
     - 10 ns
     - built to the insertion delay of the ``clk`` tree

Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes, and hold is closed at
the FF corner as well as at SS.

The two clocks are synchronous, so every path between them is an ordinary timed path.
Because each ``aclk`` edge falls on a ``clk`` edge, the tightest pair of edges in either
direction is one ``clk`` period, and that is the budget of every crossing. A level
launched on ``aclk`` is seen in two ``clk`` cycles, so commands cross as toggles that the
``clk`` side turns into one pulse with an edge detect. An event from ``clk`` to ``aclk``
is held for two ``clk`` cycles, so that an ``aclk`` edge samples it. There are no
synchronizers and no asynchronous domain. Two trees from separate ports would differ by
about 70 ps of insertion (estimate), which every ``aclk`` to ``clk`` path would lose at
the FF corner, so the ``aclk`` tree is built to the insertion of the ``clk`` tree.

The ``clk`` tree came out longer than the 250 ps that this plan first derived for a tree
of about four ``BUFx12`` levels. The clock report (``make clock-report``) on the final
database of ``final-5``, extracted and without derates, splits the insertion at SS as
follows:

=================================  ============  ============
Part of the insertion at SS        ``clk``       ``aclk``
=================================  ============  ============
Port to the root buffer            4.1 ps        4.5 ps
Delay buffers at the root          none          7, 158.8 ps
Root buffer                        28.0 ps       24.6 ps
Tree to the registers' mean        315.4 ps      164.2 ps
``BUFx12`` levels below the root   6 to 9        5 to 6
Registers' mean arrival            347.5 ps      352.2 ps
Skew (max less min)                115.5 ps      29.5 ps
=================================  ============  ============

Most of the tree's levels come from the clock gates. The tree builder builds each gated
net's branch as a tree of its own and then balances the branches to the deepest one
with delay buffers above the gates, so a path between two branches shares only the part
above them, and the 5% OCV derate applies to the rest. After the tree is built, the
flow splits leaves whose clock-pin slew is high and moves the clock inputs of gates
whose port registers lie far from the mean, as the run record "Closure of the first
sign-off run's misses" (Clock-pin slew, Port registers against the mean) describes.

Matching the trees inside the block can't correct skew between the two clock ports. The
chip divides ``aclk`` and distributes it on its own, so its edge may reach the block
earlier or later than ``clk``'s. The block allows for a port skew of at most 25 ps either
way: every crossing, in both directions, carries 25 ps more uncertainty than the clock's
own (58 ps for setup and 33 ps for hold). Chip integration must hold the ``clk`` to
``aclk`` skew at the block's ports within 25 ps and check it at the chip level, as the
integration notes say.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is
registered once at the port and then distributed. The flip-flops behind the handshake
outputs (``quad_ready``, ``load_ready``, ``flush_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``) are cleared
from the raw pin instead, so that none is high in the cycle after the reset edge. No
flip-flop has an asynchronous reset, because no ASAP7 scan flop has one. What each reset
does is given in Angelfish-CROP interface, Resets.

The modes are ``func`` and ``shift``. Every flip-flop is a scan flop, in eight chains
stitched by placement: seven hold the ``clk`` domain and one the ``aclk`` domain, so no
chain crosses clocks. The synthesized netlist has 7,046 flip-flops, 895 of them on
``aclk``, against the architecture's estimate of about 9,000 and 1,200. The seven ``clk``
chains hold 878 or 879 each, so all eight are about even (``scripts/scan_shift_sim.sh`` on
the clock-tree database). Each ``clk`` chain takes one slice of the die from west to
east. Within a slice the flops are taken branch by branch of the clock tree, one clock
gate's flops together, and each branch in bands by location. A scan hop between two
branches sees their difference in arrival, tens of picoseconds at SS, and needs hold
buffers, so keeping branches together leaves one such hop for each branch. In ``shift``
both clock ports carry the 100 MHz shift clock. Clock gates are ASAP7 ``ICGx*``
cells behind the wrapper ``crop_clock_gate``, with ``scan_en`` on the test enable. They
gate each pipeline stage, the lanes, the read register and the blend-state table.

Port budgets
------------

Every port is driven by ``BUFx2_ASAP7_75t_L``, every output drives 5 fF, and every budget
counts from the mean clock arrival at the registers. The last column is the time left
inside the block, the period less the budget and the 33 ps uncertainty.

==================================================  ===========  ===========  ============  =================
Ports                                               Clock        Input delay  Output delay  Left in the block
==================================================  ===========  ===========  ============  =================
``quad_valid``, ``quad_data``, ``rst_n``            ``clk``      445 ps                     633 ps
``quad_ready``                                      ``clk``                   445 ps        633 ps
``load_valid``, ``load_data``, ``load_ready``       ``clk``      555 ps       555 ps        523 ps
``flush_ready``, ``flush_valid``, ``flush_data``    ``clk``      610 ps       610 ps        468 ps
``s_axi_*``, ``aresetn``                            ``aclk``     1.1 ns       1.1 ns        1,089 ps
``scan_en``, ``scan_in``, ``scan_out`` in ``func``  ``clk``      445 ps       445 ps        633 ps
every port in ``shift``                             shift clock  3 ns         3 ns          6,967 ps
==================================================  ===========  ===========  ============  =================

The scan ports of the ``aclk`` chain are timed on ``aclk``. The registers at the ports
are placed within 30 ps of the mean clock arrival, and those 30 ps come off the last
column. Every output comes from a flip-flop, and every input goes to a flip-flop or, for
``flush_ready``, to a few gates in front of the flush output buffer. The longest port path
is the raw ``rst_n``, which crosses the die from the west edge to the ``load_ready`` and
``flush_valid`` flip-flops at the south-east, about 240 um of buffered wire and one gate
within 603 ps (estimate).

Floorplan
---------

The outline is a 2:1 rectangle with its long side south, fixed at RTL freeze so that the
synthesized cells, scan flops included, and the nine macros fill 52% of it.

========================  ===================================================================
Item                      Figure
========================  ===================================================================
Cells                     50,000, about 6,300 um2 (estimate)
Macros                    9 x 16.72 x 42.0 um = 6,320 um2
Area at 52%               (6,300 + 6,320) / 0.52, about 24,270 um2 (estimate)
Outline at 2:1            height (24,270 / 2)^0.5, about 220 x 110 um (estimate)
Macro row                 9 x 16.72 um of macros and five 7 um channels, about 186 x 42 um
Cells outside the macros  6,300 of about 17,900 um2, about 35% (estimate)
========================  ===================================================================

The RTL was frozen at commit ``cd52937``. Its synthesis (``make synth``) gives 48,718
cells, 6,803 um2 with every flop counted at its scan flop's area, and with the 6,320 um2
of macros that fills 52% of a core of 227.34 x 111.51 um (51.8% after rounding the die to
the placement grid). With a 2.16 um margin the die is 231.660 x 115.830 um, 2.000 to 1,
and 26,833 um2. This outline is now fixed, and ``scripts/check_floorplan.tcl`` holds every
floorplan to it. After the freeze an RTL change needs a reason from a report, a review or
a failing test.

One change has been made since. A review of the plan found that quads waiting in the
queue took the reset states after an ``aresetn``, so a quad now copies its blend state
when it is accepted (Angelfish-CROP design review, R15). Its synthesis gives 48,375
cells, 6,830 um2 at scan-flop area, which fills 51.9% of the frozen core.

The south edge belongs to the pins, so the macros stand in one row along the north edge,
flush with it and centered. A macro's signal pins lie on one long side, on M4. Each
pixel's pair faces itself across one shared pin channel, with the ``lo`` macro to the
west, mirrored about its vertical axis, and the ``hi`` macro to the east. The pointer map
has its own channel. From west to east the row holds pixel 0, pixel 1, the pointer map,
pixel 2 and pixel 3. The 278 signal pins of a pair leave their channel southward on M3,
M5 and M7, which offer about 190, 145 and 109 tracks across 7 um, and the channels leave
room for the hold buffers that the macros' 50 ps hold needs.

The logic lies between the row and the south pins in the order of the data flow. The
input queue, the issue logic and the scoreboard sit at the south-west, under the quad
pins. The split and blend-count logic of cycle 1 sits beside the pointer map, because it
reads only the pointer word and the coverage. The read register, the assembly banks and
the merge of each pixel sit under that pixel's pair. The lanes sit in the middle, under
the pointer map, because every pixel feeds them. The load and flush logic sits at the
south-east, under its pins, and the AXI4-Lite registers sit at the west edge. The
placer is timing-driven and not fenced, so this is the order that the data flow asks for
rather than a constraint on it.

The south edge carries 418 pins in the crossbar's order, from west to east: the quad bus
(``quad_valid``, ``quad_data[0]`` to ``quad_data[155]``, ``quad_ready``), then the tile
load (``load_valid``, ``load_data[0]`` to ``load_data[127]``, ``load_ready``), then the
flush (``flush_valid``, ``flush_data[0]`` to ``flush_data[127]``, ``flush_ready``). At
about 0.5 um apart on M5 they take most of the edge, the quad bus the west third. The
west edge carries the AXI4-Lite port, the clocks, the resets and the scan ports, 127 pins
on M4. The abstract records the pin order.

Power and routing
-----------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails,
M5 straps that also cross the macros to reach their M4 supply stripes, M6 straps, and M8
and M9 straps. The M9 straps are the block's supply pins. The static drop must stay
within 3% of the supply on each rail, with each macro taken at 3 mW.

The nine macros draw 27 mW in a row of about 186 x 42 um, which is about 3.5 W/mm2. A
macro blocks M1 to M4 over its whole area and takes its current only through its M4
stripes, so the row is fed only from the straps above it. The grid is therefore sized
for the row and not for the die average: dense M5 straps cross every macro's M4 stripes,
and M6 straps run over the whole row. The feed points are the chip's bump pads over the
block at a pitch of 40 um or less on each rail, and each pad feeds the grid over its
whole footprint rather than at one point.

Timing budgets
--------------

Each estimate runs from the launching clock pin through the capturing register's setup,
at SS in LVT with the 5% derate, and the margin is the 1,111 ps period less the estimate
and the 33 ps uncertainty. All are estimates until the first placed run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Path
     - Estimate
     - Margin
   * - Issue
     - 0
     - input register, address compare against four entries and stall, 240 um of wire to
       the farthest macro's pins
     - 820 ps
     - 258 ps
   * - Read and split
     - 1
     - macro output (218 ps, 240 ps with the 10% derate), pointer decode, blend count and
       lane-slot prefix
     - 975 ps
     - 103 ps
   * - Lane select
     - 2
     - 16:1 operand select and source alpha saturate
     - 530 ps
     - 548 ps
   * - Lane stage 1
     - 3 to 6
     - factor mux and 8x8 multiply
     - 890 ps
     - 188 ps
   * - Merge
     - 6 or 8
     - six 32-bit compares a pixel, fold and pointer rewrite
     - 870 ps
     - 208 ps

The issue estimate puts the address compare in series with the wire to the macros. The
read does not wait for the hazard decision, so the real paths are shorter. Read and split
has the smallest margin, so it is placed beside the pointer map and is the first
candidate for SLVT. Lane stage 1 keeps only the factor mux and the multiply, because the
select and the saturate factor are done in cycle 2. LVT is the base flavor for
flip-flops, clock buffers and most logic. SLVT is used only on critical paths and stays
under 25% of cells, and RVT is available for hold buffers.

Protocol models
---------------

Two Murphi models check the fragment store's access rules: one of the messages at the
unit's boundary and between its units, and one of the pipeline cycle by cycle. You run
them with ``make model`` (outside CI, about 75 s). Their sizes, checks, omissions and
decisions are in Angelfish-CROP protocol models.

The message model found one fault of the plan. The ``quad_ready`` flop followed the
phase one cycle late, so a quad could be taken in the first cycle of ``FLUSH`` while the
flush, seeing an empty pipeline, had already started reading. The flush then missed that
quad. ``quad_ready`` is therefore computed from the next phase, and the interface states
that it is low from the edge on which the phase becomes ``FLUSH``. The testbench's
commands run offers a quad at each delay after the FLUSH command and checks both the
port and the flushed tile.

The pipeline model found no fault. Reads fall only in even cycles and writes only in odd
ones, no lane pass or assembly bank is double-booked, every write follows its read within
8 cycles (light) or 10 (heavy), and the four-entry scoreboard fills but never overflows.
A quad waits at most 8 cycles in the input register, behind a heavy quad to its own
address.
