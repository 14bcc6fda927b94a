Hand-off constraint views
=========================

The hand-off holds the SDC of both modes (Angelfish-CROP integration notes, Views).
Up to the views of the release runs (``final-5`` for 1.0, ``eco1-7`` for 1.1),
``crop.sdc`` and ``crop_shift.sdc`` were copies of ``constraints/crop_func.sdc`` and
``constraints/crop_shift.sdc``. Each sources the sign-off installation's ``sdc.tcl`` on
its third line and gives every port delay through that file's ``at_mean_arrival``,
which picks a register clock pin as ``-reference_pin`` from the timer's own data when
the file is read. A timer without that installation stops at the third line, and the
view check passed only because the sourced file existed where it ran.

``make views`` now writes both views in an OpenROAD session for each mode
(``flow/views_sdc.tcl``), and ``scripts/check_views.py`` evaluates each view with the
commands of the SDC format alone. The constraints that the flow and sign-off read are
unchanged.

Runs
----

``final-8`` and ``eco1-8``: one ``make final eco1`` with ``build/`` empty, on a machine
that had none of the earlier builds, at f1a0695 (the flow's inputs are the same at
f3770de). It took 73 minutes. The corner reports equal those of ``final-7`` and
``eco1-7`` (setup +4.9 and +4.6 ps at SS, hold +2.5 and +2.4 ps at FF), the ECO's route
loop found 31, 13 and then 0 markers as before, and both routed pictures are equal,
byte for byte, to the committed ``runs/crop_route.png`` and ``runs/crop_eco1_route.png``.
The databases of ``final-7`` and ``eco1-7`` were not on this machine, so their bytes
were not compared; ``runs/runs.csv`` gives the first digits of the new ones' sha256.

``views-8``: ``make views`` at f3770de on those databases, 5 min 13 s beside a CI run.
``check_views.py`` passed for both releases, and 1.1's 547 LEF pins equal 1.0's. Each
constraint view holds 1,663 commands, with 363 inputs and 180 outputs each given a
maximum and a minimum delay, and names two reference pins,
``u_flush.held_pointer[1]$_DFF_P_/CLK`` for ``clk`` and
``u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK`` for ``aclk``, in both modes and both
releases. The session's log for 1.1:

.. code-block:: text

   views_sdc: func reference pin of clk: u_flush.held_pointer[1]$_DFF_P_/CLK, insertion SS 340.7 ps (mean 341.1 ps), FF 214.1 ps (mean 214.1 ps)
   views_sdc: func reference pin of aclk: u_axi_regs.g_state[8].control[6]$_DFF_P_/CLK, insertion SS 346.7 ps (mean 346.7 ps), FF 208.4 ps (mean 208.4 ps)

The port budgets that the check holds the timing models to, read from the new views,
gave the same least margins as the copied constraints gave on ``eco1-7`` (setup 27.3 ps
at ``flush_ready`` in ``crop_slow.lib``, hold 48.0 ps at ``s_axi_wdata[3]`` in
``crop_fast.lib``).

Cross-checks run by hand, not part of ``make``:

- OpenROAD on 1.0's ``6_final.odb`` and SPEF at SS alone, once with the committed
  functional constraints and once with the written ``crop.sdc``: the three worst setup
  and hold slacks from the inputs and to the outputs, and from ``scan_in[0]``,
  ``quad_valid`` and ``s_axi_awvalid``, agreed within 0.6 ps. With SS alone loaded the
  committed constraints pick the register nearest the SS mean, which explains the
  difference.
- OpenSTA 3.1.0 (``sta``) with 1.1's ``crop.v`` and ``crop.spef``, the platform's SS
  Liberty and the macro's view, and nothing else: ``crop.sdc`` read without an error or
  a warning of its own, and gave a worst setup slack of +4.62 ps and a worst hold slack of
  +18.35 ps at SS (sign-off: +4.6 and +18.3 ps). ``crop_shift.sdc`` also read without
  an error, but found no path from ``quad_valid`` or to ``flush_valid``. With
  ``scan_en`` held at 1, OpenSTA passes no rising edge through the clock gates, so every
  register behind one is unclocked, the ``clk`` reference pin among them. In OpenROAD
  the committed shift constraints found no path from ``scan_in[0]``, ``quad_valid`` or
  ``s_axi_awvalid`` either. The integration notes say so.

Checks seen to fail
-------------------

- ``make check-sdc-fault`` copies the committed constraints in as the two views: the
  check stopped on ``crop.sdc line 3 sources /opt/signoff/sdc.tcl, a file outside the
  hand-off``, the same line of ``crop_shift.sdc``, and ``crop.sdc line 34: invalid
  command name "at_mean_arrival"``.
- By hand, on a copy: a reference pin renamed to ``u_flush.held_pointer[999]$_DFF_P_/CLK``
  gave ``names pin ..., whose instance the netlist lacks``, and an ``at_mean_arrival``
  line added to the shift view gave ``invalid command name``.
- ``make check-frozen-fault`` copies the 122 frozen files, sets the ``clk`` period in
  ``constraints/crop_func.sdc`` to 1250 ps, and the check stopped on
  ``constraints/crop_func.sdc: FAILED``. CI runs it.
- ``make check-views-fault``, ``check-pin-order-fault`` and ``check-budget-fault`` still
  stop on their faults with the new check.

Not checked
-----------

- The views were not read by any timer but OpenROAD and OpenSTA.
- Sign-off reads the committed constraints, one corner a session, and may pick another
  reference pin at each corner; the views' pins lie within 0.4 ps of the mean at SS and
  within 0.1 ps at FF.
- No sign-off run was made on ``final-8`` or ``eco1-8``: nothing that sign-off reads
  changed, and their figures stand from ``signoff-7`` and ``signoff-eco1-4``.
