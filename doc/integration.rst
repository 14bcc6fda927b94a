Angelfish-CROP integration notes
================================

Angelfish-CROP is delivered as one hard block named ``crop``, closed flat on ASAP7 at
900 MHz at the SS corner. This page gives what the chip must provide around it: clocks,
resets, port timing, scan, power and the views. Port functions are in the Angelfish-CROP
interface, and the derivations behind the figures are in the Angelfish-CROP plan.

Outline and pins
----------------

===================  ===============================================================
Item                 Figure
===================  ===============================================================
Die                  231.660 x 115.830 um (26,833 um2), long side south
Signal layers        M1 to M7
Supply layers        M8 and M9; the M9 straps are the supply pins (``VDD``, ``VSS``)
South edge           quad, load and flush buses in the crossbar's order, on M5
West edge            AXI4-Lite, ``clk``, ``aclk``, ``rst_n``, ``aresetn`` and scan, on M4
===================  ===============================================================

The block's abstract gives the exact pin positions. The block uses every layer up to M7
for its signals and M8 and M9 for its grid, so the chip routes no signal over it.

Clocks
------

=============  ==========================  ===========================================
Port           Functional                  Scan shift
=============  ==========================  ===========================================
``clk``        1.111 ns (900 MHz)          10 ns
``aclk``       2.222 ns, divided from      10 ns, in phase with ``clk``
               ``clk``, rising edges on
               every other ``clk`` edge
=============  ==========================  ===========================================

The two clocks are synchronous and every path between them inside the block is an
ordinary timed path of one ``clk`` period. The block builds its ``aclk`` tree to the
insertion delay of its ``clk`` tree, so the two trees match inside the block. The chip
must deliver the two port edges within 25 ps of each other, in either direction, at every
corner. The block's constraints add those 25 ps to the uncertainty of every crossing
(58 ps for setup and 33 ps for hold, against 33 ps and 8 ps within one clock), so a skew
up to that figure is already closed inside the block. Check the ``clk`` to ``aclk`` skew
at the block's pins in the chip's timing, since the block can't see it.

The clock report (``make clock-report``) on the final database of ``final-5``, extracted
and without derates, gives the trees as follows. Insertion counts from the port to the
registers' clock pins.

============================  ==================  ==================  ==================
Figure                        SS                  TT                  FF
============================  ==================  ==================  ==================
``clk`` mean insertion        347.5 ps            265.0 ps            217.8 ps
``clk`` skew (max less min)   115.5 ps                                83.1 ps
``aclk`` mean insertion       352.2 ps            262.0 ps            211.0 ps
``aclk`` skew                 29.5 ps                                 16.9 ps
Worst clock-pin slew          41.9 ps             37.4 ps             36.2 ps
============================  ==================  ==================  ==================

The chip's clock tree should be balanced to these mean insertions at each block port.

Resets
------

``rst_n`` and ``aresetn`` are active low and synchronous to ``clk`` and ``aclk``. Either
may be asserted while the other domain runs. The interface gives what each does to the
state, the macros' contents and transfers in flight.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. Inputs are
taken as driven by ``BUFx2_ASAP7_75t_L`` and outputs as loaded with 5 fF.

==================================================  ===========  ===========  ============
Ports                                               Clock        Input delay  Output delay
==================================================  ===========  ===========  ============
``quad_valid``, ``quad_data``, ``rst_n``            ``clk``      445 ps
``quad_ready``                                      ``clk``                   445 ps
``load_valid``, ``load_data``, ``load_ready``       ``clk``      555 ps       555 ps
``flush_ready``, ``flush_valid``, ``flush_data``    ``clk``      610 ps       610 ps
``s_axi_*``, ``aresetn``                            ``aclk``     1.1 ns       1.1 ns
``scan_en``, ``scan_in``, ``scan_out``              ``clk``      445 ps       445 ps
``scan_in[7]``, ``scan_out[7]``                     ``aclk``     445 ps       445 ps
every port in scan shift                            shift clock  3 ns         3 ns
==================================================  ===========  ===========  ============

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk``
domain and chain 7 the ``aclk`` domain. ``scan_en`` must be low in functional
operation. The chain lengths and the inversions along each chain come from the layout
and are read from the routed netlist. The scan shift simulation (``make scan-sim``) on
the final database of ``final-5`` gives:

=========  ==========  =========  ===========  ================================
Chains     Clock       Flops      Inversions   ``scan_out`` against ``scan_in``
=========  ==========  =========  ===========  ================================
0 to 6     ``clk``     913 each   913 each     inverted
7          ``aclk``    895        895          inverted
=========  ==========  =========  ===========  ================================

Every scan flop (``SDFH*``) has only an inverted output, so each flop inverts. The
simulation shifted 23,474 bits through all eight chains with no miss.

Power
-----

Feed the block from bump pads directly over its M9 straps, each rail on a grid of at
most 40 um, with pads of about 16 um. Each of the nine fragment-store macros is taken at
3 mW. The static drop inside the block must stay within 3% of the supply on each rail,
and the chip's own drop adds to it. The sign-off run ``signoff-5`` fed the grid at bump
pads of that kind (``signoff/crop_bumps.toml``, 330 points on VDD and 240 on VSS) and
measured, on the workload run's activity at TT:

==============  ==================  ======================
Rail            Worst static drop   Share of 0.7 V
==============  ==================  ======================
``VDD``         9.27 mV             1.32%
``VSS``         9.51 mV             1.36%
==============  ==================  ======================

The block takes 58.7 mW in that run. The macros' power rests on the kit's typical view
and the 3 mW a macro, so power and drop are estimates.

Views
-----

``make views`` builds the hand-off views of release 1.1 from the ECO's final database
into ``build/crop/views_1.1``, and those of release 1.0 from 1.0's final database into
``build/crop/views``, and checks both (``scripts/check_views.py``). Release 1.1 keeps
1.0's outline, pins and clock tree, so its abstract's pins equal 1.0's
(``scripts/compare_lef_pins.py``), and the chip can take 1.1's views in place of 1.0's.
Use release 1.1.

==================  ==============================================================
View                Content
==================  ==============================================================
``crop.gds``        the layout, streamed with the platform's layer map and fill
``crop.lef``        the abstract, with every pin and the occupied layers
``crop_slow.lib``   timing model at SS, written in a session with only SS loaded
``crop_fast.lib``   timing model at FF, written in a session with only FF loaded
``crop.v``          the final netlist
``crop.spef``       the extracted parasitics, for SS and FF alike
``crop.sdc``        the functional constraints
``crop_shift.sdc``  the scan shift constraints
==================  ==============================================================

The platform's extraction rules (``rcx_patterns.rules``) describe one corner, so one
SPEF carries the wires' resistance and capacitance for both SS and FF; the corners differ
in the cells alone. The final stage and the views read that file once for each corner.

The timing models are written without the ports' driving cell, because the model would
otherwise count it into every arc, and with no source latency. They hold the functional
mode only, so scan shift is timed at the chip from the netlist, the SPEF and
``crop_shift.sdc``. The fragment-store
macros come from the kit as abstracts without layout, so the GDS leaves them as empty
cells for the chip's own macro views.

