Placement runs
==============

Four runs took the full-size ``crop`` from synthesis to detailed placement at the SS
corner, with scan flops, clock gates, 5% OCV, the 10% macro derate and 33 ps of setup
uncertainty in, and ideal clocks. Each row of ``runs.csv`` named ``place-N`` is one of
them. Overflow comes from a global-route probe on the placed database with the
platform's layer adjustments, run outside the flow. ``cell_area_um2`` is the
standard-cell area where it was recorded. Hold at ``place-2`` is the
func-mode figure of the sign-off SDC on that database, before any hold repair.

Placement density
-----------------

``place-1`` ran at the platform's density of 0.60, which packs the cells into about 80%
of the free core, away from the pins on the south edge. At 0.50 they spread over nearly
all of it (``runs/crop_place.png``), and the worst path, from ``flush_ready`` on the
south edge, shortened::

    place-1  wns -99.0 ps, tns -421.1 ps, 8 failing endpoints
    place-2  wns -59.1 ps, tns -155.4 ps, 6 failing endpoints

The density stays at 0.50 (``flow/config.mk``).

Flush ready
-----------

In ``place-2`` and ``place-3`` every failing endpoint but a few was the flush beat
counter::

    u_flush  5  -54.8  flush_ready -> u_flush.sent[10]$_SDFFE_PP0P_/D

``flush_ready`` has a 610 ps input budget, which leaves about 440 ps for the input
buffer, the handshake AND, the 11-bit increment and the compare with the last beat. The
handshake is now registered and the counter counts one cycle later. The flush output
FIFO still pops on ``flush_ready`` directly, because that logic is two gates deep.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst unit
   * - ``place-3``
     - -54.8
     - -159.1
     - ``u_flush``
   * - ``place-4``
     - -14.1
     - -63.2
     - ``u_datapath.u_split``

What remains in ``place-4`` is the read and split cycle, from the pointer map's output
through the pointer decode and blend count to the heavy hold, and one lane stage-2 path
into the merge bank::

    u_datapath.u_split   14  -14.1  u_pointer_map.u_macro/rd_out[3] -> u_datapath.u_split.heavy_hold$_SDFF_PN0_/D
    u_datapath.u_merge    1   -1.0  u_datapath.g_lane[3].u_lane.source_product[28]$_DFF_P_/QN -> u_datapath.u_merge.g_slot[2].color[12]$_DFF_P_/D

Both are within the 5% of the period that placement is allowed before the clock tree,
and no timing repair has run yet. The global-route probe on ``place-4`` found no overflow,
21.3% usage and 488 mm of wire (M2 35%, M3 33%, M4 26%, M5 10%, M6 16%, M7 1%).
``runs/crop_place.png`` is the picture of ``place-4`` (``make images``, reduced to 900
pixels wide).

Not checked at this stage: hold repair, clock tree, routing, IR drop and DRC.
