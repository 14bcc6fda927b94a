Angelfish-CROP interface
========================

Angelfish-CROP holds one 32x32-pixel tile at 4x MSAA in RGBA8 UNORM and blends shaded
quads into it. You load a tile, send quads, and flush the tile. This page gives every
port and register, the data formats, and the outcome wherever two requests meet. It is
written to be verified from. ``LANES`` is the lane count in ``crop_pkg`` and every rate
below is stated in terms of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz).
   * - ``aclk``
     - in
     - AXI4-Lite clock, 2.222 ns, divided from ``clk`` outside the block. Its rising
       edges coincide with every other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``aresetn``
     - in
     - AXI4-Lite reset, active low, synchronous to ``aclk``.

Both resets are sampled on the rising edge of their own clock. The edge that first
samples a reset low is called the reset edge below, and the edge that first samples it
high again is the release edge.

Shaded quad port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``quad_valid``
     - in
     - A quad is offered.
   * - ``quad_ready``
     - out
     - The unit takes the quad on this edge. Driven from a flip-flop.
   * - ``quad_data[155:0]``
     - in
     - The quad, below.

A quad is transferred on a rising edge of ``clk`` where ``quad_valid`` and
``quad_ready`` are both high. ``quad_ready`` never depends on ``quad_valid`` in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 32p+31 : 32p
     - Source color of pixel p (p = 0 to 3), RGBA8: R in bits 7:0, G 15:8, B 23:16,
       A 31:24.
   * - 131+4p : 128+4p
     - Coverage of pixel p, one bit for each sample s (bit 128+4p+s).
   * - 151:144
     - Quad address ``{quad_y[3:0], quad_x[3:0]}``.
   * - 155:152
     - Blend-state index, 0 to 15.

Pixel p of a quad is the pixel at ``{y[0], x[0]} = p`` inside the 2x2 quad.

Tile load and flush ports
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``load_valid``, ``load_ready``, ``load_data[127:0]``
     - in, out, in
     - Tile load, one beat per transfer. ``load_ready`` is driven from a flip-flop.
   * - ``flush_valid``, ``flush_ready``, ``flush_data[127:0]``
     - out, in, out
     - Tile flush, one beat per transfer. ``flush_valid`` and ``flush_data`` are driven
       from flip-flops, and hold while ``flush_ready`` is low.

Both ports carry the stored form of the tile, 1,152 beats, in 128 groups of nine beats.
Group k carries quads 2k and 2k+1:

.. list-table::
   :header-rows: 1

   * - Beat in group
     - Contents
   * - 0
     - Pointer word of quad 2k in bits 63:0, of quad 2k+1 in bits 127:64.
   * - 1 + p
     - Pixel p of quad 2k: fragment f in bits 32f+31:32f.
   * - 5 + p
     - Pixel p of quad 2k+1, in the same layout.

Groups go in order of k, from 0 to 127.

Stored tile
-----------

Each pixel keeps one to four fragments. A fragment is one RGBA8 color and owns the
samples that point at it. The pointer word of a quad holds a 16-bit field for each pixel
p, in bits 16p+15:16p:

.. list-table::
   :header-rows: 1

   * - Field bits
     - Meaning
   * - 2s+1 : 2s
     - Index of the fragment that sample s points at (s = 0 to 3).
   * - 10:8
     - Fragment count.
   * - 15:11
     - Reserved, zero in every legal field.

A pixel field is legal when its reserved bits are zero, its count is 1 to 4, every
sample's index is below the count, and every index below the count is used by at least
one sample. Fragment slots at or above the count are unused and hold zero.

A tile is in canonical form when every pixel field is legal, every reserved bit is zero
and every unused slot is zero. The unit only ever stores a tile in canonical form, so a
load of a canonical tile followed by a flush returns the same 1,152 beats.

Load checks and repair
~~~~~~~~~~~~~~~~~~~~~~

The load checks every pixel field of every pointer word. An illegal field is replaced by
count 1 with every index 0, and ``POINTER_ERROR`` is set in ``ERROR``. For each pixel
the load then stores the fragment colors of slots below the (possibly repaired) count as
given and writes zero into every other slot. ``POINTER_ERROR`` is set within four ``clk``
cycles of the edge that takes the pointer beat, so before the phase becomes ``BLEND``,
unless ``rst_n`` resets the core in between.

A field with any of bits 15:11 set is illegal from release 1.1 on, because a later
revision of the tile format uses those bits and such a tile must not be taken silently.
Release 1.0 took a field whose bits 10:0 were legal as legal whatever its reserved bits
held, stored those bits as zero and did not set ``POINTER_ERROR``.

Blending a quad
---------------

For each pixel p, let c be its count and S(f) the set of samples that point at fragment
f. Write cov for the pixel's coverage. The unit works through the fragments f = 0 to c-1
in order:

- If S(f) and cov do not meet, fragment f is left alone.
- If S(f) lies wholly inside cov, fragment f is blended in place: its color becomes
  ``blend(src, color(f))``.
- Otherwise fragment f splits. A new fragment takes the next free index (c, then c+1,
  and so on in order of f), the samples of S(f) that cov covers move to it, and its color
  is ``blend(src, color(f))``. Fragment f keeps its color and its other samples.

Each fragment that cov touches is one blend, so a pixel has at most four blends and a
quad at most 16. Every fragment still owns at least one sample, so a pixel never holds
more than four fragments.

The merge then folds equal fragments. Among the pixel's fragments 0 to n-1 after the
split, a fragment whose color equals that of a lower-numbered fragment folds into the
lowest-numbered fragment of that color, and its samples point there. The fragments that
remain are renumbered densely in their old order, colors move with them, the count
becomes the number that remain, and every slot from the count up is written as zero. The
fold applies to every fragment of the pixel, blended or not, so an untouched pixel of the
quad is also folded.

Blend arithmetic
~~~~~~~~~~~~~~~~

Each of R, G, B and A is blended on its own, with 8-bit values. ``mul(x, f)`` is x*f/255
rounded to nearest: ``t = x*f + 128``, ``mul = (t + (t >> 8)) >> 8``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Code
     - Result
   * - add
     - 0
     - ``min(mul(s, sf) + mul(d, df), 255)``
   * - subtract
     - 1
     - ``max(mul(s, sf) - mul(d, df), 0)``
   * - min
     - 2
     - ``min(s, d)``, factors ignored
   * - max
     - 3
     - ``max(s, d)``, factors ignored

Here s is the channel of the quad's source color for the pixel, d the channel of the
stored fragment, and sf and df the source and destination factors. R, G and B use the
color factors and operation of the state, A uses the alpha factors and operation.

.. list-table::
   :header-rows: 1

   * - Code
     - Factor
     - Value for R, G, B
     - Value for A
   * - 0
     - zero
     - 0
     - 0
   * - 1
     - one
     - 255
     - 255
   * - 2
     - source color
     - Sc
     - Sa
   * - 3
     - inverse source color
     - 255 - Sc
     - 255 - Sa
   * - 4
     - source alpha
     - Sa
     - Sa
   * - 5
     - inverse source alpha
     - 255 - Sa
     - 255 - Sa
   * - 6
     - destination color
     - Dc
     - Da
   * - 7
     - inverse destination color
     - 255 - Dc
     - 255 - Da
   * - 8
     - destination alpha
     - Da
     - Da
   * - 9
     - inverse destination alpha
     - 255 - Da
     - 255 - Da
   * - 10
     - constant color
     - Kc
     - Ka
   * - 11
     - inverse constant color
     - 255 - Kc
     - 255 - Ka
   * - 12
     - constant alpha
     - Ka
     - Ka
   * - 13
     - inverse constant alpha
     - 255 - Ka
     - 255 - Ka
   * - 14
     - source alpha saturate
     - min(Sa, 255 - Da)
     - 255
   * - 15
     - reserved
     - 0
     - 0

Sc, Dc and Kc are the same channel of the source, the stored fragment and the state's
constant color, and Sa, Da and Ka their alpha channels.

Rates and latency
-----------------

Quads are processed in the order they are accepted, and each quad sees the result of
every earlier quad to the same address. The tile after a run therefore equals the quads
applied one at a time in the order of acceptance.

A quad with at most 2 x ``LANES`` blends is light and a heavier one is heavy. In the
blend phase, with no quad waiting on an address, the unit accepts one light quad every
two ``clk`` cycles without end, and each heavy quad costs two cycles more. A quad whose
address matches a quad in flight waits until that quad's write. Quads to one address
back to back are therefore accepted every 8 cycles after a light quad and every 10 after
a heavy one, once the queue is full. These intervals are the read-modify-write latency,
counted from the macro read to the fragment-store write.

The queue holds four quads. The hazard check has no bypass.

Tile phases
-----------

The unit is in one of four phases, shown in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Phase
     - Code
     - Open ports
     - Leaves on
   * - ``IDLE``
     - 0
     - none
     - a LOAD command, to ``LOAD``
   * - ``LOAD``
     - 1
     - load
     - the 1,152nd beat, to ``BLEND``
   * - ``BLEND``
     - 2
     - quad
     - a FLUSH command, to ``FLUSH``
   * - ``FLUSH``
     - 3
     - flush
     - the 1,152nd beat, to ``IDLE``

In ``LOAD``, ``load_ready`` is high until the 1,152nd beat is taken and low from the
next cycle. The phase becomes ``BLEND`` on the third ``clk`` edge after the edge that
takes that beat, once the beat is written. In ``BLEND``, ``quad_ready`` is high whenever
the queue has room. A command takes effect on the clock edge that changes the phase. From the edge on which
the phase becomes ``FLUSH``, ``quad_ready`` is low until the next ``BLEND`` phase.
Every quad that the port took, before or after the command was written, is processed
before the first flush beat. After the 1,152nd flush beat ``flush_valid`` is low, and the
phase becomes ``IDLE`` on the second ``clk`` edge after the edge that takes that beat. A
flush reads the stored tile without changing it.

A command takes effect at most 8 ``clk`` cycles after ``s_axi_bvalid`` rises for its
write. A command in a
phase that the table above does not name for it sets ``COMMAND_ERROR`` and changes
nothing. So does a write with both command bits set. A command is judged by the phase
that it meets when it reaches the core, at most 8 ``clk`` cycles after ``s_axi_bvalid``
rises, so one written close to a phase change may meet either phase.

AXI4-Lite port
--------------

The port is AXI4-Lite on ``aclk`` with a 12-bit address and 32-bit data, and no
``prot`` signals: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. Every output is driven from a flip-flop.

The write address and data are taken together, in the same cycle, once both are valid
and no write response is pending. One write and one read can be outstanding, and the two
channels are independent, so the order of a read and a write that meet in one cycle is
free. Address bits 1:0 are ignored. A byte whose ``wstrb`` bit is low is not written.
An address that the map below does not hold reads as zero, ignores writes, and answers
SLVERR (``2'b10``). Every other access answers OKAY, except as stated for ``CMD``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_0000 + ``LANES``
     - bits 7:0 ``LANES``
   * - 0x004
     - ``CMD``
     - WO, reads 0
     - 0
     - bit 0 LOAD, bit 1 FLUSH; a write with ``wstrb[0]`` low does nothing; a write
       with neither bit set does nothing; bits 31:2 are ignored
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 phase, bit 2 busy, bit 3 core in reset
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``POINTER_ERROR``, bit 1 ``COMMAND_ERROR``
   * - 0x010
     - ``QUAD_COUNT``
     - RO
     - 0
     - quads written back since the last LOAD command, 32 bits, wrapping
   * - 0x014
     - ``HEAVY_COUNT``
     - RO
     - 0
     - of those, heavy quads
   * - 0x100 + 8n
     - ``BLEND_CTRL[n]``
     - RW
     - 0x0000_0101
     - bits 3:0 color source factor, 7:4 color destination factor, 11:8 alpha source
       factor, 15:12 alpha destination factor, 17:16 color operation, 19:18 alpha
       operation
   * - 0x104 + 8n
     - ``BLEND_CONST[n]``
     - RW
     - 0
     - constant color, RGBA8

The reset value of every state blends source over nothing: factor one for the source,
zero for the destination, operation add. Unused bits read zero. ``STATUS`` busy is high
exactly while a quad is queued or in flight. ``STATUS`` and the counters are read from the core
domain and may lag it by two ``clk`` cycles. An event that sets an ``ERROR`` bit in the
same cycle as a write that clears it leaves the bit set. Writes to read-only registers
are ignored and answer OKAY.

Blend-state writes
~~~~~~~~~~~~~~~~~~

A state has two words, and they take effect together. A write to ``BLEND_CTRL[n]`` goes
to one staging word that all states share. A write to ``BLEND_CONST[n]`` then commits the
staging word and the new constant into state n in one cycle, whatever its strobes. A
constant byte whose strobe is low keeps state n's value. Reading ``BLEND_CTRL[n]``
returns the committed word, not the staging word. The staging word keeps its value
after a commit and resets to 0x0000_0101.

A quad takes a copy of its state once, when it is accepted at the quad port, and blends
every pass with that copy, wherever it waits in the queue. The outcome is fixed at the
ports: a quad accepted on or before the ``aclk`` edge of the committing write's handshake
(``s_axi_wvalid`` and ``s_axi_wready`` high) uses the old state, and every quad accepted
after that edge uses the new state. So every quad accepted once ``s_axi_bvalid`` of the
committing write is high uses the new state, and a quad never blends with a mix of old
and new words.

Resets
------

``rst_n`` alone:

- From the cycle after the reset edge, ``quad_ready``, ``load_ready`` and
  ``flush_valid`` are low, and they stay low until the phase opens them again. A transfer
  on the reset edge itself is discarded.
- The phase returns to ``IDLE``. The queue, the pipeline, the load and the flush are
  cleared, and quads in flight are lost. The stored tile is undefined until the next
  load. ``QUAD_COUNT`` and ``HEAVY_COUNT`` clear.
- The AXI4-Lite side keeps running. Blend states and ``ERROR`` keep their values.
  ``STATUS`` reads phase 0 with bit 3 high for a read whose handshake falls after the
  reset edge and no later than the release edge, and a ``CMD`` write whose handshake
  falls in that span is dropped and answered SLVERR.
- A command that has not taken effect by the reset edge is lost, so a
  command written up to 8 ``clk`` cycles before it may or may not set
  ``COMMAND_ERROR``. The phase is ``IDLE`` after the release either way.

``aresetn`` alone:

- From the cycle after the reset edge, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low. A transaction in
  progress is abandoned without a response. They stay low until the release edge.
- Blend states, the staging word and ``ERROR`` return to their reset values. An
  ``ERROR`` event between the reset edge and the release edge is lost.
- ``quad_ready`` is low from the second ``clk`` cycle after the reset edge through the
  first ``clk`` cycle after the release edge, and no quad issues over the same span. The
  states return to their reset values on the first ``aclk`` edge after the reset edge,
  so a quad accepted on the reset edge or on the ``clk`` edge after it still copies the
  state from before the reset. Every quad accepted before the port closes, whether it
  has issued or waits in the queue, finishes with the state it copied at acceptance.
  Quads accepted after the release copy the reset states.
- The phase, the tile, a load or flush in progress and the counters are not affected.
  A command whose write handshake falls before the reset edge still takes effect, even
  though the reset abandons its response; one handshaken on the reset edge is lost.

After either release edge, an access in the first cycle is handled as in normal
operation.

Scan
----

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` form eight scan chains. Chains 0 to
6 hold the ``clk`` domain and chain 7 (``scan_in[7]`` to ``scan_out[7]``) the ``aclk``
domain, so no chain crosses clocks. In functional operation ``scan_en`` must be low.
While it is high, every clock gate is open and every flip-flop shifts on the rising edge
of its clock.

The chains are stitched by placement, so their order and lengths come from the layout
and are read from the netlist. The scan flop has an inverting output, and a chain may
hold inverters, so each bit arrives at ``scan_out`` inverted once for every inversion
along its chain.
