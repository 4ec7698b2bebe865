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
       buffer, its branch and the branch's pad buffers sit side by side. The
       rest of the channels average 0.05%, the band 0.24% at most 1.09%.
   * - drc
     - one ``V0.M1.AUX.3`` marker at (80.69, 776.65), in 206 of 1,027 windows
     - Not yet looked at.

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
