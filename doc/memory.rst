Angelfish-CROP fragment store
=============================

The fragment store holds the whole tile in nine single-port ``fakeram_256x64`` macros
from the ASAP7 kit, each behind the wrapper ``crop_sram_256x64``. Every macro is
addressed by the quad address, so one access of all nine reads or writes one quad: its
512 bits of color and its 64-bit pointer word. The pipeline around the store is
described in the Angelfish-CROP plan (Storage and bank map, Pipeline), and the stored
tile format in the Angelfish-CROP interface (Stored tile).

Bank map
--------

The macros stand in one row along the north edge of the core, flush with it, at
y = 71.664 to 113.664 um. A ``fakeram_256x64`` has every signal pin on its west edge on
M4, so the ``lo`` macro of each pixel is mirrored (``MY``) and faces its ``hi`` partner
across a shared 7 um pin channel. The pointer map has a channel of its own on its west
side. The table lists the macros from west to east, with the x range of each as the
floorplan places it.

.. list-table::
   :header-rows: 1

   * - Row position
     - Instance in the netlist
     - Macro m
     - Orientation
     - x (um)
     - Contents
   * - 1
     - ``u_color_p0_lo.u_macro``
     - 0
     - ``MY``
     - 23.058 to 39.778
     - pixel 0, fragments 0 and 1
   * - 2
     - ``u_color_p0_hi.u_macro``
     - 1
     - ``R0``
     - 46.778 to 63.498
     - pixel 0, fragments 2 and 3
   * - 3
     - ``u_color_p1_lo.u_macro``
     - 2
     - ``MY``
     - 63.498 to 80.218
     - pixel 1, fragments 0 and 1
   * - 4
     - ``u_color_p1_hi.u_macro``
     - 3
     - ``R0``
     - 87.218 to 103.938
     - pixel 1, fragments 2 and 3
   * - 5
     - ``u_pointer_map.u_macro``
     - 8
     - ``R0``
     - 110.938 to 127.658
     - the quad's pointer word
   * - 6
     - ``u_color_p2_lo.u_macro``
     - 4
     - ``MY``
     - 127.658 to 144.378
     - pixel 2, fragments 0 and 1
   * - 7
     - ``u_color_p2_hi.u_macro``
     - 5
     - ``R0``
     - 151.378 to 168.098
     - pixel 2, fragments 2 and 3
   * - 8
     - ``u_color_p3_lo.u_macro``
     - 6
     - ``MY``
     - 168.098 to 184.818
     - pixel 3, fragments 0 and 1
   * - 9
     - ``u_color_p3_hi.u_macro``
     - 7
     - ``R0``
     - 191.818 to 208.538
     - pixel 3, fragments 2 and 3

Pixel p is the pixel at ``{y[0], x[0]} = p`` inside the 2x2 quad. The macro number m is
the macro's slice of the store word, in bits 64m+63:64m, and its index in the enable,
write-enable and address buses of ``crop_store_access``. The instance names are those of
the flat netlist, where the wrapper's macro ``u_macro`` keeps its path in the name (in
Verilog, ``\u_color_p0_lo.u_macro``).

Word layout
-----------

A color macro holds two fragments of one pixel in each word, in RGBA8 with R in the
lowest byte.

=========  =====================================  =====================================
Bits       ``lo`` macro (2p)                      ``hi`` macro (2p+1)
=========  =====================================  =====================================
31:0       fragment 0 of pixel p                  fragment 2 of pixel p
63:32      fragment 1 of pixel p                  fragment 3 of pixel p
=========  =====================================  =====================================

Within a fragment, R is in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. Fragment f of
pixel p is therefore in store-word bits 128p+32f+31 : 128p+32f. A slot at or above the
pixel's fragment count holds zero.

The pointer map holds a 16-bit field for each pixel p, in bits 16p+15:16p of its word.

===========  ===================================================
Field bits   Content
===========  ===================================================
2s+1 : 2s    fragment index that sample s points at (s = 0 to 3)
10:8         fragment count, 1 to 4
15:11        reserved, stored as zero
===========  ===================================================

Addressing
----------

Every macro has 256 words, one for each quad of the 32x32-pixel tile. The address is
the quad address ``{quad_y[3:0], quad_x[3:0]}``, which arrives in ``quad_data[151:144]``.
In the blend phase all nine macros are read and written at the same address. The read
falls in an even cycle of the slot phase and the write in an odd one, so the store needs
one port per macro.

A tile load or flush moves group k of nine beats, which carries quads 2k and 2k+1. The
first beat (pointer words of both quads) goes to the pointer map at addresses 2k and
2k+1, and each color beat goes to one pixel's pair, bits 63:0 to the ``lo`` macro and
bits 127:64 to the ``hi`` macro, at the address of its quad. A quad therefore has the
same address in every phase.

Latency and throughput
----------------------

The read-modify-write runs from the macro read in cycle 0, the quad's first cycle in
the input register, to the write of all nine macros. A light quad (at most 2 x
``LANES`` = 8 blends) writes in cycle 7 and a heavy one in cycle 9, so the latencies are
8 and 10 cycles against the specification's 10. Cycles that a quad waits in the input
register for an address in flight or a heavy hold come before its read and are not
counted. Hazard-free light quads issue every two cycles.

The testbench measures both at the ports in its sustained run (``test=workload``).
Quads to one address, sent back to back, are taken 8 cycles apart after a light quad
and 10 after a heavy one, and the run fails on any other interval. It prints the longest
interval (``FIGURE rmw_cycles``) and the cycles per quad over the steady window of a
hazard-free light stream (``FIGURE quad_cycles``). ``signoff`` reports them as
``bench_rmw_cycles`` and ``bench_quad_cycles``.

.. list-table::
   :header-rows: 1

   * - Source
     - Light quad, cycles
     - Heavy quad, cycles
     - Cycles per quad, sustained
   * - Specification
     - 10 at most
     - 10 at most
     - 2.0 at most
   * - RTL, testbench run under ``signoff`` (``bench``)
     - 8
     - 10
     - 2.00
   * - Final netlist of ``final-5``, ``gatesim`` under ``signoff`` (``signoff-5``)
     - 8
     - 10
     - 2.00

The RTL row comes from ``signoff run signoff/crop.toml --only lock,design,bench``, which
passed all 11 runs and gave ``bench_quad_cycles=2 bench_rmw_cycles=10``. In the
workload run, 531 intervals between quads matched the issue rates.

The netlist row comes from the ``gatesim`` check of the sign-off run, which repeats every
testbench run on the final netlist from three random starts and from all ones. The
check reports passes only, so the figures are the ``FIGURE`` lines of its four workload
logs, which all read ``quad_cycles 2.00`` and ``rmw_cycles 10``.
The light quad's 8 cycles hold wherever the workload run passes, because the run fails
on any other interval.

Timing at the macro pins
------------------------

The kit gives the macro one Liberty view, typical at 0.7 V and 25 C, with a
clock-to-output of 218 ps and 50 ps of setup and of hold on every input. That view is
loaded at both corners, and the constraints derate the macro's delays by 10% either way
(``set_timing_derate`` on ``fakeram_256x64``). Every figure in the table is therefore an
estimate. The table comes from ``make macro-timing`` on the final database of
``final-5`` with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Worst slack, estimate
     - SS (0.63 V, 100 C)
     - FF
   * - Setup into the macros (address, write data, enables)
     - 252.0 ps
     - 549.4 ps
   * - Hold into the macros
     - 94.3 ps
     - 12.3 ps
   * - Setup out of the macros (``rd_out`` to the registers of cycle 1)
     - 4.9 ps
     - 344.1 ps
   * - Hold out of the macros
     - 134.7 ps
     - 161.7 ps

You get the four figures of a corner from ``scripts/macro_timing.tcl``, which loads one
corner's libraries in a session of its own, reads the database, the functional
constraints and the extracted parasitics, and reports the worst path into the macros'
inputs and through their ``rd_out`` pins:

.. code-block:: shell

   make macro-timing DATABASE=build/crop/results/asap7/crop/base/6_final.odb \
     SPEF=build/crop/results/asap7/crop/base/6_final.spef

The target runs the script as an ORFS ``run`` session, one session for each of SS and
FF, and writes its log to ``build/own_checks/macro_timing.log``. Without ``SPEF`` it
estimates the parasitics from placement, and before the clock tree it times ideal
clocks. The lines to read are::

   macro_timing: slow setup_in ... ps, START to END, N endpoints below 0

and the summary table at the end, one row for each corner.

Macro shape
-----------

The architecture was drawn for four 256x128 macros. That shape is withdrawn from the
kit's memory release, so the store was rebanked into nine 256x64 macros, which keep one
access per macro for each quad at the same depth and leave the pipeline and its latency
as specified. The macro list is made by ``flow/macro_list.py`` from the installed kit,
with every 256x128 shape removed, and synthesis reads only that list. An instance of the
withdrawn shape therefore stops synthesis, which ``make check-withdrawn-macro`` shows on
a patched copy of the RTL::

   macro_list: fakeram_256x128 withdrawn, removed
   macro_list: 17 macros listed
   ...
   error: unknown module 'fakeram_256x128'
   check-withdrawn-macro: PASS, synthesis stopped on fakeram_256x128 (log in build/faults/withdrawn_macro/synth.log)

Simulation model and layout
---------------------------

The kit's simulation model of ``fakeram_256x64`` ORs each write into the stored word
(``mem[addr_in] <= wd_in | mem[addr_in]``), so a word never loses a set bit. It also
drives ``rd_out`` to X after a clock edge with ``ce_in`` low. The project's model
(``tb/models/fakeram_256x64.v``) overwrites the word and holds the last read while
``ce_in`` is low. The testbench, the four-state reset check, the scan shift simulation
and the sign-off's gate-level runs all use the project's model. If you simulate the
netlist with the kit's model, any write that clears a bit keeps the old bit set, so a
blend that lowers a channel or a load over an earlier tile leaves wrong colors.

The kit gives the macro as a LEF abstract and a Liberty view only, with no layout. The
GDS view of ``crop`` therefore holds each of the nine instances as a reference to an
empty ``fakeram_256x64`` cell, and the chip must merge its own layout of the macro under
that name.
