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
``crop.sdc``        the functional constraints, plain SDC with every port delay resolved
``crop_shift.sdc``  the scan shift constraints, written the same way
==================  ==============================================================

The two constraint views need nothing outside the hand-off. One OpenROAD session for each
mode (``flow/views_sdc.tcl``) reads the block's constraints on the final database and
its SPEF, with SS and FF loaded, as sign-off reads them once the tree is built, and
writes them back with ``write_sdc``: clocks, uncertainty, derates, drive, load, case
analysis and each port delay as a number in ps. Each port budget counts from the mean
clock arrival at the block's registers, so each port delay names as its
``-reference_pin`` the clock pin of the register whose insertion lies nearest its clock's
mean at both SS and FF, a pin of the delivered netlist. The header of each view names the
two pins with their insertion and the mean at each corner. The view check evaluates each
constraint view in a Tcl interpreter that holds only the commands of the SDC format and
its ``set``, ``expr`` and ``list``, so a ``source`` line or any other command fails it,
as does a port, pin, clock or library cell that the netlist lacks.

In the views that ``make views`` built on ``final-8`` (1.0) and ``eco1-8`` (1.1), the
reference pins are the same in both modes and both releases, with these insertions in
1.1 (1.0's differ only at FF on ``clk``: 214.2 and 214.2 ps):

=========  ================================================  ===============  ===============
Clock      Reference pin                                     SS: pin, mean    FF: pin, mean
=========  ================================================  ===============  ===============
``clk``    ``u_flush.held_pointer[1]$_DFF_P_/CLK``           340.7, 341.1 ps  214.1, 214.1 ps
``aclk``   ``u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK``  346.7, 346.7 ps  208.4, 208.4 ps
=========  ================================================  ===============  ===============

These insertions are the sign-off installation's mean of the early and late arrival,
with the derates of the constraints, so they read a few ps below the clock report's
figures above. OpenSTA 3.1.0 (``sta``), given only 1.1's netlist, SPEF, ``crop.sdc``, the
platform's SS Liberty and the macro's view, read the view without an error and gave a
worst setup slack of +4.62 ps and a worst hold slack of +18.35 ps at SS, against
sign-off's +4.6 and +18.3 ps. With
``crop_shift.sdc`` it found no path from ``quad_valid`` or to ``flush_valid``: OpenSTA
passes no rising edge through a clock gate whose test enable is held at 1, so under scan
shift it leaves every register behind a gate unclocked, the ``clk`` reference pin among
them. Time scan shift with a timer that passes the clock through the gate while its test
enable is high.

The platform's extraction rules (``rcx_patterns.rules``) describe one corner, so one
SPEF carries the wires' resistance and capacitance for both SS and FF; the corners differ
in the cells alone. The final stage and the views read that file once for each corner.

The timing models are written without the ports' driving cell, because the model would
otherwise count it into every arc, and with no source latency. They hold the functional
mode only, so scan shift is timed at the chip from the netlist, the SPEF and
``crop_shift.sdc``. The fragment-store
macros come from the kit as abstracts without layout, so the GDS leaves them as empty
cells for the chip's own macro views.

