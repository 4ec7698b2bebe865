=====================================
Top: first sign-off of the routed top
=====================================

The top's ECO stage was stopped after ten minutes of its detailed route (see
``top_route.rst``), so its database of run top-route-3 was finished without
the ECO (fill, supply connections, extraction and GDS, by ``flow/finish.tcl``
and the flow's KLayout stream step, in a folder outside ``build/bdd_top``) and
given to the whole sign-off run as run top-signoff-0. That run used a copy of
``signoff/bdd_top.toml`` whose database and GDS point at that folder, so it is
named ``bdd_top_final`` and has no row in ``runs/signoff.csv``. It took 45
minutes at ``-j 10``, most of it in DRC::

    SIGNOFF FAIL bdd_top_final (not signed off): 25 passed; failed: ir, drc, slack,
    electrical, constrained, record; not applicable: frozen, antenna, rebuilt

Function, logic, placement, macros, grid, routing, power, LVS, clocks and the
constraint checks pass. The clock check passes with the split leaves, so the
clock pin slew at typical is inside 60 ps and the port registers lie near the
mean arrival. The kit has no antenna rules, so antenna is not applicable.

What fails
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - func setup -46.6 ps at SS, 35 endpoints, TNS -534 ps; shift hold -39.5 ps at FF, 5 endpoints
     - The configuration bus runs about 700 um from the register file in the
       band to tiles 6 and 7 through a chain of BUFx16f repeaters of 85 to
       100 ps each. In shift, ``scan_mode`` reaches the SRAM chip enables with
       too little delay for the SRAM's 50 ps hold, and the flow repairs hold in
       ``func`` only, where ``scan_mode`` is held.
   * - electrical
     - 6 slew violations at SS, worst 429 ps against 320 ps
     - Left for the ECO's ``repair_design``.
   * - constrained
     - 8 endpoints
     - The registers that take each tile's ``hit_data[41]``, which the tile
       ties low, have no arrival, since the tile's timing model has no arc for
       a tied output.
   * - ir
     - VDD 3.894% against 1.8%, VSS within
     - 27.3 mV in one row, the first above tile 2, where the clock trunk
       buffer, its branch and the branch's pad buffers sit side by side. (The
       cause turned out to be the row's rail on the tile's edge, which the
       grid gives no vias: see ``top_eco.rst``.) The
       rest of the channels average 0.05%, the band 0.24% at most 1.09%.
   * - drc
     - one ``V0.M1.AUX.3`` marker at (80.69, 776.65), in 206 of 1,027 windows
     - On the M1 of the OR2x2 ``_19974_`` in the band; the ECO routes its nets
       again, and the second run finds no marker.

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup -75.5 ps at SS (59 endpoints, TNS -1,606 ps), the
       configuration bus into the profile registers of tiles 6 and 7; shift
       hold -13.9 ps at FF
   * - power shares
     - peak 160.06 mW, idle 13.11 mW (8.19%), partial 48.66 mW (30.40%, over
       the 30% limit); the top's clock tree puts 12.73 mW of clock power into
       the partial load
   * - SRAM enable rate
     - 0.382% of cycles for each grant SRAM at full load
   * - scan shift
     - passes through all 9 chains
   * - SLVT share
     - 0.32% of 263,645 instances

Second run: the ECO'd top
=========================

Run top-signoff-1 judged the flow's own ``6_final`` of the top, made by the
ECO run top-eco-3 (``top_eco.rst``), ``flow/finish.tcl`` and the KLayout stream
step, with ``signoff run signoff/bdd_top.toml -j 10 --record`` on
``signoff/bdd_top.toml`` itself. A first start of the same run was stopped
after ten minutes, because ``signoff/pending`` still carried rows for checks
that now pass, and each such row fails its check ("nothing fails under the
pending row: remove the row"); the rows were brought in line with what that
start had shown and the run was made again::

    PASS  ir           2 of 2 items passed, 920 s
    OPEN  electrical   11 of 13 items passed, 128 s
            fail slew/func/SS: 3 pins over; worst _14704_/Y 0.4276 ns (at most 0.32), _14642_/Y 0.3522 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 130 s
            fail setup/func/SS: -0.022535 ns (at least 0), u_regfile.cfg_data[0]$_SDFFE_PN0P_/QN to u_tile7/cfg_data[0]; 13 of 9095 endpoints miss, by 0.08654 ns in all
    PASS  drc          3 of 3 items passed, 2648 s
            note: the deck ran on 206 of the die's 1027 windows; --seed draws others
    figures: ... setup_slack_ns=-0.022535 hold_slack_ns=0.005059 ... power_mw=223.13 ...
    SIGNOFF OPEN bdd_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, record

It took 45 minutes at ``-j 10``, 44 of them in DRC, and wrote the top's 17
figures to ``runs/signoff.csv``.

Hold now passes in both modes, with the SRAM chip enables repaired in shift.
IR drop passes on both rails: VDD 1.09% and VSS 1.26% (8.85 mV) at worst, both at the
band's SRAMs, against 1.8%; the row above tile 2 that read 27.3 mV now
holds only tap and fill cells. The tiles' ``hit_data[41]``
registers are constrained by the SDC's case analysis. What stays open is the
configuration bus's setup (-22.5 ps at SS, 13 endpoints, TNS -86.5 ps) and
three slews, worst 427.6 ps at ``_14704_/Y`` against 320 ps.

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup -49.2 ps at SS (28 endpoints, TNS -350.0 ps), the
       configuration bus into the profile registers of tile 7; hold passes in
       both modes (+5.1 ps at FF)
   * - power shares
     - peak 160.07 mW, idle 13.11 mW (8.19%), partial 48.67 mW (30.41%, over
       the 30% limit), of which 12.73 mW is clock
   * - SRAM enable rate
     - 0.382% of cycles for each grant SRAM at full load
   * - scan shift
     - passes through all 9 chains, and through the tile's
   * - SLVT share
     - 0.33% of 263,662 instances (tile 0.19%, top 1.63%)
   * - layout summary
     - passes; top utilization 20.2% outside the macros, clock skew at the
       top's registers 72.9 ps at SS

Where the partial load's power goes
===================================

``runs/scripts/top_power_split.tcl`` repeats the power check's setup on the
same database (top-eco-3 finished, typical corner, ``func``) and reports the
power of each of the top's own cells, outside the tiles and SRAMs, for each
workload. Summed by name (standard cells only; the 459,133 instances include
the fill)::

                                  peak    partial   idle    (mW)
    top's own cells               5.13    4.05      3.33
      clock-tree buffers clkbuf*  1.26    1.26      1.25
      grant rings, sequencers     0.86    0.86      0.86
      clock pad buffers           0.19    0.19      0.19
      delaybuf, clk_delay chain   0.26    0.26      0.26
      trunk and branches          0.20    0.20      0.20
    tiles (the rest)            154.94   44.62

The tiles alone give a partial share of 28.8%. The top's own cells draw
almost the same power in every load, and that constant part lifts the share
to 30.41%. Taking X mW off the constant part gives (48.67 - X) / (160.07 -
X), which meets 30% from X = 0.93 mW. The top's clock-tree buffers and the
grant rings' registers run in every load; gating them, or a lighter band
tree, is an RTL or clock-tree change and was not made here.

Third run: the bus on M7
========================

Run top-signoff-2 judged ``6_final`` of ECO run top-eco-4 (``top_eco.rst``),
whose stage takes the configuration bus to M7 over the tiles, with the same
command. It took 48 minutes at ``-j 10``, 48 of them in DRC::

    OPEN  electrical   11 of 13 items passed, 200 s
            fail slew/func/SS: 2 pins over; worst _14641_/Y 0.3768 ns (at most 0.32), _14703_/Y 0.3723 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 218 s
            fail setup/func/SS: -0.00416 ns (at least 0), u_apb_bridge.access_addr[1]$_DFFE_PP_/QN to u_apb_bridge.response_rdata[17]$_SDFFE_PN0P_/D; 1 of 9095 endpoints miss, by 0.00416 ns in all
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 2853 s
    figures: ... cell_area_um2=3847.4 wire_length_um=4.3827e+05 power_mw=223.12 ... setup_slack_ns=-0.00416 hold_slack_ns=0.000204 ...
    SIGNOFF OPEN bdd_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, record

The bus now passes. What stayed open was one APB bridge endpoint at -4.2 ps
and the two ``grant_data`` driver slews, the figures that the flow's own
extraction had given. Hold passes in both modes, at +0.2 ps at TT on the
paths from ``mac_rpt_ready`` into the report collector, +1.2 ps at FF and
+2.8 ps at SS. Own flat timing of the same database read func setup -4.2 ps
at SS (TNS -6.9 ps); the SLVT share and layout summary passed. The
gate-level checks were stopped before they ended, since the threshold swaps
that followed (run top-eco-5) changed the netlist.

Fourth run: threshold swaps
===========================

Run top-signoff-3 judged ``6_final`` of run top-eco-5, the ECO'd database of
top-eco-4 with nine cells swapped to another threshold flavour
(``top_eco.rst``), with the pending rows for slack and electrical removed
beforehand. It took 54 minutes at ``-j 10``, 44 of them in DRC::

    PASS  electrical   13 of 13 items passed, 150 s
    PASS  slack        36 of 36 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 810 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  drc          3 of 3 items passed, 2651 s
    figures: ... cell_area_um2=3847.4 wire_length_um=4.3827e+05 power_mw=223.12 ... setup_slack_ns=0.018059 hold_slack_ns=0.004833 ...
    SIGNOFF PASS bdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - setup, func SS
     - -4.2 ps
     - +18.1 ps
   * - setup, shift SS
     - passes
     - +148.1 ps
   * - hold, worst of both modes (TT / FF / SS)
     - +0.2 ps (TT)
     - +7.1 / +4.8 / +13.7 ps
   * - slew violations at SS
     - 2
     - 0
   * - IR drop, worst rail
     - VSS 1.26%
     - VSS 1.26% (8.85 mV)
   * - clock skew / port skew / clock pin slew
     - 
     - 119.9 ps / 43.7 ps / 45.2 ps

Own flat timing of the same database (both netlists, each SPEF) read func
setup -2.8 ps at SS at one endpoint, ``g_port[7].u_sequencer.grant_data[35]``
into tile 7's ``u_grant_queue.data_pin[35]``, where the tile's timing model
gives +33.9 ps. The next swap round (run top-eco-6) gives the paths into a
tile a target of 45 ps on the models for that reason.

Fifth run: the final database
=============================

Run top-signoff-4 judged ``6_final`` of run top-eco-6, which swaps three more
buffers on the two paths into tile 7 (``top_eco.rst``), with the
``flat_timing`` pending row still in place, since that row is the project's
own and sign-off does not judge it. It took 57 minutes at ``-j 10``, 52 of
them in DRC, and gave the same figures as top-signoff-3, whose worst setup
endpoint is the APB bridge path that both rounds fixed alike::

    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 3107 s
    figures: ... setup_slack_ns=0.018059 hold_slack_ns=0.004833 ...
    SIGNOFF PASS bdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - passes: func setup +11.2 ps at SS (inside tile 3, as in the tile's own
       sign-off), +16.7 ps on ``grant_data[35]`` into tile 7 (-2.8 ps on
       top-eco-5), +30.3 ps on ``cfg_data[22]`` (+7.3 ps on top-eco-5); hold +5.0 ps at FF
       and +12.4 ps at SS in both modes
   * - SLVT share
     - 0.35% of 263,700 instances (tile 0.19%, top 1.86%)
   * - layout summary
     - passes; top utilization 20.3% outside the macros, clock skew at the
       top's registers 70.0 ps at SS, the tiles' clock pins at 409.9 ps mean
       insertion (skew 24.0 ps)
   * - scan shift
     - passes through all 9 chains, and through the tile's
   * - power shares
     - peak 160.06 mW, idle 13.11 mW (8.19%), partial 48.67 mW (30.41%, over
       the 30% limit), as on top-eco-3
   * - SRAM enable rate
     - 0.382% of cycles for each grant SRAM at full load

Where an active tile's power goes
=================================

``runs/scripts/tile_power_split.tcl`` and ``tile_power_split.py`` split the
power of one active tile (``u_tile0``) and one idle tile (``u_tile4``) of the
partial load, and of ``u_tile0`` at peak, by unit and by group, on run
top-eco-3's netlists and activity (the same tiles as in top-signoff-4). The
groups are the registers' clock pins, the rest of the registers' power, the
logic that feeds each unit, and the clock-tree cells shared over the
registers below them (mW)::

    unit             partial u_tile0   idle u_tile4   peak u_tile0
    correlator             2.59            0.01          10.22
    delay line             2.91            0.01           2.89
    aligner                1.08            0.00           1.05
    window control         0.51            0.49           0.49
    grant queue            0.44            0.45           0.44
    report port            0.50            0.01           0.50
    other units            1.89            0.26           3.77
    sum                    9.92            1.23          19.36

The detector's gate already opens only for the window, its lead and its
drain, so gating it further saves at peak eight times what it saves at
partial load and would raise the share. What the share needs is less power
in the logic that runs in every load or in every burst: the descriptor
queue's entries, the window control's check stages, the report tokens and
``hit_data`` run on every clock edge though they load rarely (the queue
and token gates would have opened in about 0.3% of the partial run's
cycles). From the split, gating them saves 6.0 mW at partial load and 6.2 mW
at peak, and gating the top's tile-return data registers another 0.8 mW in
every load: 27.7% and 27.3%. These are estimates from one activity file with
the clock trees of the old layout, not measurements; the gates are in the
RTL since commit b72b14b and not yet built.
