The top's shift scenes on the release 1.1 build
===============================================

The top's flow times its layout in scenes, one for each mode and corner. The shift mode
(``shift_slow`` and ``shift_fast``) joins the functional one in the shift hold step of the clock tree
stage and again in the ECO stage. On the release 1.1 build (``top-28``) the last report
of the ECO stage, ``6_1_eco.txt``, reads the shift scenes far below zero, while sign-off's shift
mode passes::

  shift_slow setup_wns_ns -30.366
  shift_slow setup_tns_ns -3594.923
  shift_fast setup_wns_ns -19.409
  shift_fast setup_tns_ns -2394.392

The miss belongs to the flow's scene and not to the layout. The flow leaves ``scan_en`` and
``test_mode`` free in the shift scenes, and the clock constraints bound every path from ``clk`` to
``pclk`` to one period of the functional core clock. Sign-off holds both ports at 1 in its shift
mode, so no path starts at them there. No repair of the build was asked to mend the miss.

What the flow's shift scenes time
---------------------------------

Each shift scene reads ``constraints/trf_top.shift.sdc`` (``FLOW_SHIFT_SDC``). That file sets both
periods to 50 ns and sources ``constraints/trf_top.clocks.sdc``, which sources
``constraints/longlife.sdc`` in turn. ``read_mode_constraints`` in ``flow/lib/views.tcl`` then adds the
kit's ``longlife.tcl`` and the extra uncertainty at the SRAM clock pins. The case analysis in the
shift file is read only when ``SIGNOFF_MODE`` is set, so in the flow both test ports are free.

======  =====  ===============  ====================  =================================
Clock   Port   Period, shift    Period, functional    Bounds from the clock file
======  =====  ===============  ====================  =================================
clk     clk    50 ns            7.14 ns               to pclk 7.14 ns, ``rst_n`` 7.14 ns
pclk    pclk   50 ns            20 ns                 to clk 7.14 ns, ``presetn`` 20 ns
======  =====  ===============  ====================  =================================

The bounds are ``set_max_delay -ignore_clock_latency`` with hold taken off, and are the same in both
modes. Every port of the shift mode gets 40% of the 50 ns period (20 ns) from the mean clock arrival,
and ``scan_en`` and ``test_mode`` count from ``clk``, so their paths into ``pclk`` registers are
crossings under the 7.14 ns bound.

In both shift scenes 130 endpoints fail, all of them ``pclk`` registers reached from a test port.
No other path fails.

==========  =============================================  =======================  =========  =========
Start       Endpoints                                      Check (path group)       Slow (ns)  Fast (ns)
==========  =============================================  =======================  =========  =========
scan_en     SCE of 89 scan flip-flops and 2 clock gates    setup (path delay)       -30.338    -19.400
test_mode   RESET_B of 39 flip-flops, through reset muxes  recovery (asynchronous)  -22.376    -16.516
==========  =============================================  =======================  =========  =========

The worst path, from the flow's ``6_1_eco.paths.txt`` with the scan-enable tree cut short::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_apb.request_wdata[23]$_DFF_P_
            (rising edge-triggered flip-flop clocked by pclk)
  Path Group: path delay
  Mode: shift_slow
                           20.00   22.93 ^ input external delay
       1    0.07    0.13    0.00   22.93 ^ scan_en (in)
       2    0.10    0.10    0.22   23.15 ^ rebuffer1976/X (sg13g2_buf_8)
       8    0.05    0.34    0.43   37.08 ^ rebuffer1238/X (sg13g2_buf_1)
                    0.34    0.00   37.08 ^ u_apb.request_wdata[23]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                            7.14    7.14   max_delay
                           -0.43    6.71   library setup time
                                  -30.37   slack (VIOLATED)

The required time is the 7.14 ns crossing bound, not the 50 ns edge of ``pclk``. The arrival holds
the 20 ns port budget, the 2.93 ns of clock arrival that the budget counts from, and 14.15 ns
through 46 buffers of the ``scan_en`` tree, which alone is twice the bound. The ``test_mode`` paths
are alike, with 6.83 ns required (7.14 ns less 0.31 ns of recovery time) against 29.24 ns, of which
6.37 ns pass through 28 buffers of the ``test_mode`` tree, the reset mux ``_06529_`` and two buffers
of its reset tree. With the crossing bound taken off in our own session, the same paths meet the
50 ns edge of ``pclk`` with +13.035 ns (``scan_en``) and +20.993 ns (``test_mode``) at slow.

The figures above come from our own timing of ``build/trf_top/6_1_eco.odb`` in the router, set up by
the flow's procedures as the ECO stage sets it up (``load_corners 6_1_eco {func shift}`` with the
tree built, each scene's parasitics with fill from ``eco_parasitics``, the constraints read again on
them, and the parasitics read once more). OpenROAD cannot read the router's database (schema 0.139
against 0.129), so the same scenes were also timed in OpenROAD on ``6_1_eco.def``, one session for
each scene. Both agree with the flow to 0.032 ns on the worst slack and to 4 ns on the total. The
worst paths start at ports, whose budgets count from a register clock pin picked when the constraints
are read. The flow picked it before its last hold repair and reroutes, which most likely accounts for
the difference (the budget starts at 22.93 ns in the flow and at 22.90 ns in our session). That cause
was not confirmed.

Sign-off's shift mode
---------------------

Sign-off's shift mode (``signoff/trf_top.toml``) reads the same file, ``constraints/trf_top.shift.sdc``.
Sign-off sets ``SIGNOFF_MODE``, so the file holds ``scan_en`` and ``test_mode`` at 1, and the shift
mode's ``effective.sdc`` has both ``set_case_analysis 1`` lines. The ``[[inserted]]`` entry that holds
``scan_en`` at 0 serves the equivalence checks in functional mode, not timing. With both ports constant
no path starts at them. The SCE pins of the ``pclk`` flip-flops are constant, and the reset muxes pass
``presetn``, which the clock file bounds at 20 ns. The scan chains themselves (Q to SCD) meet the
50 ns period in every reading.

We applied sign-off's case analysis (``set_case_analysis 1`` on both ports in each shift mode) in the
same sessions, and for comparison the ECO's own setting (both at 0):

=====================================  ===========  ===========  ===========  ===========
Shift scenes, top-28 (ns)              Setup, slow  TNS, slow    Setup, fast  Hold, fast
=====================================  ===========  ===========  ===========  ===========
Flow report ``6_1_eco.txt``            -30.366      -3594.923    -19.409      +0.053
Router session, ports free             -30.338      -3591.254    -19.400      +0.053
OpenROAD on the DEF, ports free        -30.334      -3590.871    -19.398      +0.053
Router session, ports at 1             +2.462       0            +5.420       +0.053
OpenROAD on the DEF, ports at 1        +2.462       0            +5.420       +0.053
Router session, ports at 0             +4.152       0            +6.034       +0.053
Sign-off, shift mode                   +2.794       0            +5.498       +0.053
=====================================  ===========  ===========  ===========  ===========

Hold at slow is +0.139 ns in every session and +0.169 ns at sign-off. Sign-off extracts the layout on
its own, and the flow's parasitics count the fill, so the two differ by up to 0.33 ns. With the ports
at 1 the worst path in both runs from ``rst_n`` under its 7.14 ns bound. The two endpoints
of the worst paths:

===================================================  ==================  ==================
Endpoint                                             Ports free (ns)     Ports at 1 (ns)
===================================================  ==================  ==================
``u_apb.request_wdata[23]$_DFF_P_/SCE``              -30.338 / -19.400   no path
``u_apb.u_ready_sync.stage1$_DFF_PP0_/RESET_B``      -22.376 / -16.516   +18.380 / +19.416
===================================================  ==================  ==================

Figures are slow / fast. OpenROAD, slow corner, ports at 1::

  Startpoint: presetn (input port)
  Endpoint: u_apb.u_ready_sync.stage1$_DFF_PP0_
     0.25    0.49 ^ _06529_/X (sg13g2_mux2_1)
     0.00    1.31 ^ u_apb.u_ready_sync.stage1$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
    20.00   20.00   max_delay
    -0.31   19.69   library recovery time
            18.38   slack (MET)

and for ``u_apb.request_wdata[23]$_DFF_P_/SCE`` it reports "No paths found."

Repairs that saw the shift scenes
---------------------------------

The shift scenes join twice, in the shift hold step of the clock tree stage
(``flow/stages/cts.tcl``) and in the top's ECO after its first setup repair
(``flow/trf_top/eco.tcl``). Counts are from ``cts.log`` and ``eco.log``. The cells on the
``scan_en`` and ``test_mode`` trees, which only the shift scenes time, come from comparing the saved
stages (``4_1_cts`` with ``4_2_shift``, ``5_3_fill`` with ``6_1_eco``).

.. list-table::
   :header-rows: 1

   * - Step
     - Scenes
     - Placed
     - On the test-port trees
   * - Clock tree, shift hold step, ``repair_design``
     - all four
     - 50 buffers, 24 resized
     - 47 buffers, 22 resized
   * - Clock tree, shift hold step, hold repair
     - all four
     - nothing, no hold violation found
     - none
   * - ECO, first setup repair
     - functional
     - 121 resized
     - none
   * - ECO, ``repair_design`` as the shift mode joins
     - all four
     - 173 buffers, 131 resized
     - see below
   * - ECO, hold cells anew (3,152 taken out first)
     - all four
     - 3,189 hold cells, 978 resized
     - see below
   * - ECO, ``repair_design`` on both sides of that hold repair
     - all four
     - 25 buffers, 21 resized
     - see below
   * - ECO, second hold round
     - all four
     - not run, hold met once routed
     - none
   * - ECO, setup repair on routes
     - all four, test ports at 0
     - not run, setup over 0.1 ns
     - none
   * - ECO, slew and load on the filled wires
     - all four
     - not run, no pin over its limit
     - none

Over the three ECO steps marked "see below", the test-port trees gained 10 buffers and 5 hold cells,
and 20 of their cells were resized. The saved stages give 23 resized cells for the clock tree's shift
step, where its log gives 24.

No repair was driven by the false miss. Both setup repairs that ran, at the clock tree stage and the
first of the ECO, ran before the shift scenes were defined. The ECO decides on its setup repair on
routes with both test ports held at 0 in the shift scenes (``test_controls_held``), where the worst
setup of all scenes is the functional slack. Read with the ports free, the same decision would have
seen -30.366 ns and started a repair that cannot gain on a bound. The loop that counts misses in every
scene is the partition's ECO (``flow/trf_part/eco.tcl``), which times the functional mode alone. The
top does not run it.

What the shift scenes did place is for slew and hold on the test-port nets. ``repair_design`` with
the case ports buffered the scan-enable and test-mode trees, whose slews only the free ports show.
Hold repair put five hold cells (three delay cells and two ``sg13g2_buf_1``) on the ``scan_en``
branch to the SCE pins of ``u_capture3.list``, a hold check that exists in the flow's shift scenes
alone. Hold from ``scan_en`` now stands at +0.277 ns (fast).

Hold repair keeps 0.5 ns of setup in every scene, and a pin on a ``scan_en`` branch to the ``pclk``
registers reads -30 ns in the shift scenes. A hold cell would then be refused there, if one were
needed. None was on ``top-28``. This follows from reasoning on the ECO's settings and was not tested.

For the next full build
-----------------------

The flow's shift scenes should read setup as sign-off does and keep hold and slew as they are:

- Setup in the shift scenes is reported and repaired with ``scan_en`` and ``test_mode`` held at 1, as
  sign-off's shift mode holds them. A scene has one set of case values, so the flow holds them around
  each setup report and setup repair, as ``test_controls_held`` does now, and frees them again before
  ``repair_design`` and hold repair. The stage reports then show the shift scenes at about +2.5 ns
  (slow) in place of -30 ns. Hold reads the same either way on ``top-28``.
- The value is 1 rather than the ECO's present 0. Held at 0, the shift scenes only repeat the
  functional paths at the 50 ns period, which the functional scenes already bound. Held at 1, they time
  the paths that sign-off's shift mode judges, such as the test-mode resets from ``presetn``.
- Any check that counts misses over all scenes, like the partition's, must hold the test ports in the
  shift scenes first, or it will repair on every run.

None of this was built or run, and no file of the flow, the constraints, the tools or the Makefile was
changed for this record.

Not checked
-----------

- Neither sign-off nor the flow times the settling of ``scan_en`` meaningfully. Sign-off holds it in
  both modes, and the flow reads it against the 7.14 ns crossing bound. The ``scan_en`` tree (765
  buffers and hold cells, over 3,500 scan flip-flops) reaches ``u_apb.request_wdata[23]`` 14.15 ns
  after the port at slow. Against the 50 ns shift period it leaves +11.934 ns at ``clk`` loads
  (``u_part0/scan_en``) and +13.035 ns at the ``pclk`` flip-flops, figures from our own session
  only. Whether the crossing bound should differ in the shift mode is for the constraints to decide.
- The hold check at the SCE pins from ``scan_en``, which the five hold cells serve, is made by the flow
  and not by sign-off.
- The counts on the test-port trees compare saved stages, so they include whatever other steps
  changed between them. The ECO's log does not split its repairs by scene.
- The 0.03 ns gap between our sessions and the flow's report on port paths is explained by reasoning
  only.
- The partition was not examined beyond its reports. It has one clock, and its shift scene read
  +23.371 ns at ``4_2_shift`` (slow).
