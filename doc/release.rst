Angelfish-CROP release note
===========================

Angelfish-CROP is the fragment blend and re-merge unit ``crop``, delivered as one
hard block on ASAP7 and closed flat at 900 MHz at the SS corner (0.63 V, 100 C). It
holds a 32x32-pixel tile at 4x MSAA in nine ``fakeram_256x64`` macros and blends in
``LANES`` = 4 lanes. The ports and registers are in the Angelfish-CROP interface, and
what the chip must provide is in the Angelfish-CROP integration notes.

Release 1.1 is the current release. Release 1.0 still builds from the same checkout,
byte for byte, and 1.1 is an ECO on 1.0's database.

Release 1.1
-----------

From release 1.1, a pointer field with any of bits 15:11 set is illegal: the load
replaces it by count 1 with every index 0 and sets ``POINTER_ERROR``, as for a field
whose count or indices are illegal. A later revision of the tile format uses those bits,
and a tile written in it must not be taken silently. Release 1.0 took such a field as
legal if bits 10:0 were, and stored its reserved bits as zero. Nothing else changes, and
no register was added (Angelfish-CROP interface, Load checks and repair).

How it was made
~~~~~~~~~~~~~~~

The change is an ECO on 1.0's final database, so that 1.0's sources stay as released
and ``make`` still rebuilds 1.0 byte for byte. ``make check-frozen`` compares every file
of 1.0 that its stages, own checks and sign-off read (RTL, testbench, model, cases, flow,
constraints, scripts, design description and sign-off configuration) with
``eco/frozen_1.0.sha256``. The ``Makefile``, ``scripts/views.mk`` and
``scripts/check_views.py`` are shared by both releases and changed for 1.1, and are not
frozen. ``eco/`` holds the RTL change, the reference
model and its self-check, the case generator and the testbench as patches that ``make
eco1-sources`` applies to a copy in ``build/eco1``, where the twelfth bench run
``test=reserved`` and the changed pointer case are generated. ``make eco1`` finds the
legality net of each of the eight pointer fields in 1.0's netlist, puts an OR3 and two
NANDs of the field's reserved bits behind it (24 cells), places them on free sites,
routes the 72 changed nets with every other net's wires kept, and writes the flow variant
``eco1`` through extraction, reports and GDS. Its sign-off configuration is
``signoff/crop_eco1.toml`` (name ``crop-eco1``), with 1.0's locked limits, a
``[frozen]`` table against 1.0's layout and the ECO's own ceilings. The run record is the
Release 1.1 ECO record.

Sign-off
~~~~~~~~

Release 1.1 is **signed off**. Its release run was one ``make signoff`` from a clean
checkout of 4b9f7d4 with an empty build folder, then ``make views`` in the same
checkout. It rebuilt 1.0 (``final-7``), signed it off again with ``signoff run
signoff/crop.toml --record`` (``signoff-7``: ``SIGNOFF PASS crop: 28 passed``, the
figures of ``signoff-5``) and ran the own checks on it, then ran the ECO (``eco1-7``), its
checks, and ``signoff run signoff/crop_eco1.toml --record`` (``signoff-eco1-4``), which
ended::

   SIGNOFF PASS crop-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in both modes (``func`` and ``shift``) at SS, TT and FF. Among its checks and figures:

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Result
   * - ``frozen`` against 1.0's ``6_final.odb``
     - ports, pins, pin order, outline, clock tree and placement kept; 24 cells added,
       none removed, resized or moved; 72 nets rerouted
   * - ``equiv``, ``rtl``
     - the layout's netlist equals the patched synthesis and the patched RTL
   * - ``bench``, ``gatesim``, ``coverage``
     - 12 runs pass on the RTL, the synthesis and the final netlist; 100% of lines and
       branches
   * - ``routing``, ``drc``, ``lvs``
     - 0 router violations, 0 violations of the kit's deck, LVS clean
   * - Setup slack at SS
     - +4.6 ps (1.0: +4.9 ps); estimate: the worst path starts at a macro whose only timing view is typical, derated by 10%
   * - Hold slack at FF
     - +2.4 ps (1.0: +2.5 ps)
   * - Static IR drop, power
     - 9.51 mV (1.36%) on VSS, 58.68 mW; both are estimates: the macros' power rests on
       their typical-only view and 3 mW a macro
   * - Own checks (``make eco1-own-checks``)
     - scan shift 23,474 bits with no miss, clock report, SLVT 0.8%, four-state check
       on the patched RTL: all PASS
   * - The router's check (``make eco1-markers``)
     - no marker between a net of the ECO and another net; 700 markers in all, 697 on
       1.0, the three more within one net of the ECO

The ECO's first sign-off runs failed ``routing`` and ``drc`` on corners between new
and kept wires (``signoff-eco1-1`` and ``signoff-eco1-2``); the route now checks itself
in a session of its own and routes again around what it finds (Release 1.1 ECO record).

The sign-off command refuses ``--release`` together with ``--record`` (``CI and
releases compare figures with the record; write it in a run of your own``), so ``make
signoff`` runs ``--record`` for both releases, and no ``--release`` run was made.

Views
~~~~~

``make views`` writes 1.1's hand-off views from the ECO's database into
``build/crop/views_1.1`` beside 1.0's, checks them as 1.0's are checked, and compares
every pin of 1.1's abstract with 1.0's (``scripts/compare_lef_pins.py``).
``make views`` on ``final-8`` and ``eco1-8``, which rebuilt both releases' layouts with
the figures and layout pictures of ``final-7`` and ``eco1-7``, took 5 min 13 s for both
releases beside a CI run and printed for 1.1:

.. code-block:: text

   check_views: crop.sdc 1663 commands, clocks clk on clk, aclk on aclk, port budgets for 363 inputs, 180 outputs, reference pins u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK, u_flush.held_pointer[1]$_DFF_P_/CLK
   check_views: crop_shift.sdc 1663 commands, clocks clk on clk, aclk on aclk, port budgets for 363 inputs, 180 outputs, reference pins u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK, u_flush.held_pointer[1]$_DFF_P_/CLK
   check_views: crop.lef 231.66 x 115.83 um, 547 pins
   check_views: crop_slow.lib port budgets at 536 ports, least margin in ps: hold 143.8 at s_axi_awvalid, output 192.8 at flush_data[49], setup 27.3 at flush_ready
   check_views: crop_fast.lib port budgets at 536 ports, least margin in ps: hold 48.0 at s_axi_wdata[3], output 314.3 at flush_data[49], setup 200.8 at flush_ready
   check_views: crop.spef 545 ports, 53965 nets
   check_views: PASS, every view is there and agrees with the netlist
   compare_lef_pins: 547 pins in build/crop/views/crop.lef, 547 in build/crop/views_1.1/crop.lef
   compare_lef_pins: PASS, every pin's shapes and the macro size are equal

Release 1.0
-----------

Sign-off
~~~~~~~~

Release 1.0 is the flow of commit da95498; this note and the records that name the
release run landed after it, and change no input of the flow. The release run was one
``make signoff`` from a clean checkout of da95498 with an empty build folder, then ``make
views`` in the same checkout. Its sign-off run ``signoff-5`` ran ``signoff run
signoff/crop.toml --record`` on the final database ``final-5``, in both modes (``func``
and ``shift``) at SS, TT and FF, with parasitics extracted by the sign-off command itself.
Its verdict was::

   SIGNOFF PASS crop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every database of the release run, from placement to the routed and the ECO's, equals
the one of the run before it (``signoff-4``), whose stages up to detailed routing ran
from a clean checkout of 281cd0f and whose ECO stage onwards ran again in that checkout
at e2e62db after the ECO stage was mended (the record of the closure gives each run).
The flow's inputs are the same at e2e62db and da95498.

The figures of that run, as the sign-off command printed them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Setup slack at SS (``setup_slack_ns``)
     - 0 or more at 1.111 ns
     - +4.9 ps (``setup_slack_ns=0.004931``); estimate: the worst path starts at a macro whose only timing view is typical, derated by 10%
   * - Hold slack, worst corner (``hold_slack_ns``)
     - 0 or more
     - +2.5 ps at FF (``hold_slack_ns=0.002539``), +18.4 ps at SS
   * - Sustained quad rate (``bench_quad_cycles``)
     - 2.0 cycles per quad at most
     - 2.0
   * - Read-modify-write (``bench_rmw_cycles``)
     - 10 cycles at most
     - 10
   * - Synthesized cells (``synth_cells``)
     - 100,000 at most
     - 48,366
   * - Die area (``die_area_um2``)
     - 231.660 x 115.830 um, fixed
     - 26,833 um2 (231.660 x 115.830 um)
   * - Static IR drop (``drop/VDD``, ``drop/VSS``)
     - 3% per rail
     - VDD 9.27 mV (1.32%), VSS 9.51 mV (1.36%); estimate: the macros' power rests on their typical-only view and 3 mW a macro
   * - Power on the workload run (``power_mw``)
     - recorded
     - 58.67 mW; estimate: the macros' power rests on their typical-only view and 3 mW a macro

The run record ``runs/signoff.csv`` holds these figures, written with ``--record`` from
the same run, and later runs are compared against it. The ``gatesim`` check ran every
testbench run on the synthesized and the final netlist: each of its runs passed from three random starts (``seed1`` to ``seed3``) and from all ones.

The project's own checks ran on the same database with ``make own-checks``:

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Scan shift simulation          PASS, 23,474 bits on 8 chains, no miss
Clock report                   PASS: ``clk`` port registers within 20.5 ps of the mean at SS, ``aclk`` 4.6 ps after ``clk``, clock-pin slew 37.4 ps at TT
SLVT share                     PASS, 0.8% of the cells
Four-state reset check         PASS
=============================  ==========================================================

Open items
~~~~~~~~~~

Every item that is not met stands in ``signoff/pending`` with its figure and cause. The
sign-off command still runs and prints each one. At release the list is empty: the last item, the ``clk`` port registers against the mean, passed first in ``final-4`` on the second attempt (delay buffers for early port registers, ``cts-13``).

Known and left as they are:

- The detailed router's own check reads 697 violations on the routed database, though
  detailed routing ended with none and sign-off's routing, DRC and LVS checks pass. The
  ECO stage counts them before and after and fails if they grow.
- The ``scan_en`` tree's slews read about 76 ps worse extracted than estimated (276
  against 200 ps in ``final-3``), inside the limit only through the 20% margin of global
  route's repair.
- The insertion delay of the ``clk`` tree (about 344 ps at SS) is above the 250 ps that the
  plan first derived; the plan says where it goes.

Hand-off views
~~~~~~~~~~~~~~

The views are built from the final database of the signed-off run and checked against
its netlist.

==================  ===============================================================
View                Content
==================  ===============================================================
``crop.gds``        the layout, with the nine macros as empty cells
``crop.lef``        the abstract, with every pin and the occupied layers
``crop_slow.lib``   timing model at SS, written in a session with only SS loaded
``crop_fast.lib``   timing model at FF, written in a session with only FF loaded
``crop.v``          the final netlist
``crop.spef``       the extracted parasitics, for SS and FF alike
``crop.sdc``        the functional constraints, plain SDC with every port delay resolved
``crop_shift.sdc``  the scan shift constraints, written the same way
==================  ===============================================================

The kit gives the fragment-store macro as an abstract and a typical Liberty view only,
so the chip merges its own layout of the macro into the GDS, and the timing models rest
on the typical view with a 10% derate on the macro. The platform's extraction rules
describe one corner, so one SPEF serves SS and FF. The Angelfish-CROP fragment store
gives the bank map, the latency and the estimated timing at the macros' pins.

To rebuild the views, run the flow and the sign-off, then write and check the views:

.. code-block:: shell

   make signoff
   make views

``make signoff`` builds every stage to GDS under ``build/crop``, runs the sign-off
command and then the project's own checks. ``make views`` copies the GDS, netlist and
parasitics, writes the abstract and the two timing models in one OpenROAD session for
each corner, writes each mode's constraints in one session for each mode, and runs
``scripts/check_views.py`` on the result. The constraint views are read on the final
database and written back with every port delay a number against a register clock pin of
the netlist, so that they source nothing (Angelfish-CROP integration notes, Views). The
check compares every view with the netlist's ports, holds the south pins to the
crossbar's order and the west pins to their planned order, evaluates each constraint
view with only the commands of the SDC format, and holds every port arc of both timing
models to the port budgets of the functional constraints.

You can show that the view check stops on a bad view with ``make check-views-fault``
(an abstract without ``quad_data[0]``), ``make check-pin-order-fault`` (two south pins
swapped), ``make check-budget-fault`` (one setup arc too slow for its budget) and ``make
check-sdc-fault`` (the committed constraints copied as the constraint views, which
source the sign-off installation and count their port delays through its procedure). Each
works on a copy of the views under ``build/faults/views`` and ends with a PASS line.

The hand-off views of 1.0 that ``make views`` built on ``final-8``, in the run above,
passed the check, which printed:

.. code-block:: text

   check_views: 8 of 8 views in build/crop/views
   check_views: crop.v 545 port bits, 132 masters, 53631 instances
   check_views: crop.sdc 1663 commands, clocks clk on clk, aclk on aclk, port budgets for 363 inputs, 180 outputs, reference pins u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK, u_flush.held_pointer[1]$_DFF_P_/CLK
   check_views: crop_shift.sdc 1663 commands, clocks clk on clk, aclk on aclk, port budgets for 363 inputs, 180 outputs, reference pins u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK, u_flush.held_pointer[1]$_DFF_P_/CLK
   check_views: crop.lef 231.66 x 115.83 um, 547 pins
   check_views: crop.lef pin order checked, 418 south pins west to east on M5, 127 west pins south to north on M4
   check_views: no arc expected at scan_en: held low by case analysis
   check_views: no arc expected at s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]: address bits 1:0 are ignored
   check_views: no arc expected at s_axi_bresp[0], s_axi_rresp[0]: constant, as OKAY and SLVERR both have bit 0 low
   check_views: crop_slow.lib 547 pins, 898 timing groups
   check_views: crop_fast.lib 547 pins, 898 timing groups
   check_views: fast clock-to-output at most 0.64 of slow at 178 outputs
   check_views: crop_slow.lib port budgets at 536 ports, least margin in ps: hold 143.8 at s_axi_awvalid, output 192.7 at flush_data[49], setup 27.1 at flush_ready
   check_views: crop_fast.lib port budgets at 536 ports, least margin in ps: hold 48.0 at s_axi_wdata[3], output 314.2 at flush_data[49], setup 200.6 at flush_ready
   check_views: crop.spef 545 ports, 53941 nets
   check_views: note, crop.gds references fakeram_256x64, for which the kit has no layout
   check_views: crop.gds 171 structures
   check_views: PASS, every view is there and agrees with the netlist
