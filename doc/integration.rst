===================================
Sisteron-BDD chip integration notes
===================================

``bdd_top`` is delivered as a hard macro of 122.202 x 784.62 um (95,882.1
um2) with its eight
``bdd_tile`` instances, its eight grant SRAMs and its own M8 and M9 supply
mesh. It sits between the eight equalizers on its west edge, the eight FEC
decoders on its east edge, and the MAC and the APB bus on its north edge. The
ports, fields, registers and reset behaviour are given in *Sisteron-BDD
interface*. The sizes, clock structure and budgets are derived in
*Sisteron-BDD specification*.

Hand-off views
==============

``make views`` builds both levels to GDS and collects their hand-off views in
``build/views/``. The tile's views are written from its routed database into
``build/bdd_tile/views/``, where the top reads them, and the top's into
``build/bdd_top/views/``. The README states whether each database is signed
off. Figures in these views that rest on the abstract SRAM model
(``fakeram_256x64``, 5 mW each) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - View
     - File
     - Corners or modes
   * - routed GDS of the top with its tiles
     - ``bdd_top.gds``
     - 
   * - top abstract
     - ``bdd_top.lef``
     - 
   * - top timing model
     - ``bdd_top_slow.lib``, ``bdd_top_typical.lib``, ``bdd_top_fast.lib``;
       ``bdd_top_slow_min.lib`` for early paths at SS
     - SS, TT, FF
   * - top netlist and parasitics
     - ``bdd_top.v``, ``bdd_top.spef``
     - one extraction
   * - top constraints
     - ``bdd_top_func.sdc``, ``bdd_top_shift.sdc``
     - ``func``, ``shift``
   * - tile GDS, abstract, netlist and parasitics
     - ``bdd_tile.gds``, ``bdd_tile.lef``, ``bdd_tile.v``, ``bdd_tile.spef``
     - 
   * - tile timing model and constraints
     - ``bdd_tile_CORNER.lib`` (``slow``, ``slow_min``, ``typical``, ``fast``),
       ``bdd_tile_MODE.sdc``
     - SS, TT, FF; ``func``, ``shift``
   * - pin orders
     - ``pins/``, copied from ``flow/pins/``
     - 
   * - standard-cell power at full, partial and idle load
     - ``runs/``
     - 

The constraints are written by the timing engine from ``constraints/`` in one
session for each mode, with the port budgets as numbers against the tree's
mean arrival.
Each Liberty view is written in a session with one corner, from constraints
without the clock port's driving cell, so it carries neither another corner's
delays nor that cell's delay twice. The SRAM's own LEF and Liberty are the
PDK platform's and are not part of the hand-off.

Timing models
-------------

The timing engine writes each model without the constraints' 5% derates,
with scalar setup and hold checks for an ideal edge at the pin. A user of the
model derates its delay arcs as it derates any cell, but never its checks, and
the top drives the tiles' inputs with 12 to 216 ps of slew at SS. Each check
arc is therefore replaced, where the views are written, by a table over the
input's slew (5 to 320 ps), taken from the block's own derated timing with the
input delay and the clock uncertainty at zero: a setup check is the period less
the pin's worst setup slack, and a hold check is the negated worst hold slack.
The clock-to-output arcs carry no derate, since the user applies its own.
Their tables are set to the block's flat timing at the first load of their
index: the longest path in the SS view, where setup binds, and the shortest in
the TT and FF views, where hold binds. The tile's clock port is given the
slew that the top's tree delivers to a tile's clock pin (39, 27 and 21 ps at
SS, TT and FF), and the top's clock ports that of the constraints' BUFx2
driver (27, 19 and 15 ps on ``clk``, 37, 25 and 20 ps on ``pclk``). Each input carries its net's capacitance as a range (``rise_capacitance_range``
and ``fall_capacitance_range``), from the loads' smallest input capacitance to
their largest, because an early path such as a capture clock sees the low end.
The user must therefore apply 5% early and late cell derates to the block
as to its own cells, and no derate to its checks. The scan ports are free
while a model is written, so the models time ``scan_en`` for the shift mode,
and case analysis on it in ``func`` disables those arcs.

The project's model check (``make model-check``) compares timing on the
models with flat timing of the same endpoints, for each pin group of the tile
and of the top, in both modes, setup at SS, hold at SS on the ``slow_min``
views and hold at FF. On the final database of release-2 (run gl-rebuild-11)
every timed group of both levels' models reads within 2.5 ps of flat timing,
or pessimistic. The top's models read the equalizer inputs' setup 2.3 ps and
the FEC outputs' hold at SS 2.5 ps above flat timing. The setup checks of ``presetn`` are
taken against the APB clock's period while its paths are bound by the
``clk``-period maximum delay, so the models ask for it 8.3 ns earlier than
flat timing does.

The slow models take their clock-to-output arcs from the longest path inside
the block, where setup binds, so a hold check at SS on a path from a block
output reads the output late: flat timing of the top found one such path 1.4
ps short of hold at SS that the models passed (run gl-eco-12), in a build
whose flow read only the slow views. Each level
therefore also has a ``slow_min`` view, written in the same SS session: the
same model, with every clock-to-output table set to the shortest path
instead. Inside the tile the shortest paths at SS are 18 to 28 ps faster than
the longest, mostly the same paths with the smaller input capacitances that
the kit's cells give early paths: ``fec_valid`` reads 442.6 ps late and
414.4 ps early through the same cells (run min-view-read). A user that times hold at SS reads it for early paths
beside the slow view for late ones (in OpenSTA, ``read_liberty -corner SS
-max bdd_tile_slow.lib`` and ``read_liberty -corner SS -min
bdd_tile_slow_min.lib``; OpenSTA keeps the first library read for a corner's
early paths, so the slow view must not be read for both first). The top's
flow reads the tiles' views so (``flow/top/corners.tcl``). Sign-off reads one
view a corner, the slow one at SS, so its hold at SS on paths from a tile's
outputs reads them late; the project's flat timing check judges those paths
(+12.0 ps at the worst tile output, run gl-rebuild-11).

Pin limits
----------

Every input pin of both levels' views carries the cells' slew limit of 320 ps,
and every output pin the load at which its own transition tables reach that
slew (about 55 fF at SS for the tile's outputs), so a user's timing engine
judges the drive of each input and the load on each output. The top's
sign-off judges slew at every tile pin against these limits, and its repair
works to them, with the same limit set on the whole design as a second guard.
An output without a timing arc (the tile's tied ``hit_data[41]``) gets the
least limit of the others.

Pin orders
==========

The pin orders are kept under ``flow/pins/`` and are read by the floorplan
scripts, one port per line and ``-`` for an empty slot. West and east edges
are listed north to south, north and south edges west to east.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Contents
   * - tile
     - ``bdd_tile.west.txt``, ``bdd_tile.east.txt``, ``bdd_tile.north.txt``,
       ``bdd_tile.south.txt``, written by ``tile_pins.py``
     - ``eq_*`` west and ``fec_*`` east in lane order, lane 0 northmost, with
       lane ``m`` of both buses at one height. Control, clock and reset pins
       north, each ``scan_in`` over its chain, ``scan_out`` south.
   * - top
     - ``bdd_top.west.txt``, ``bdd_top.east.txt``, ``bdd_top.north.txt``,
       written by ``top_pins.py``
     - port ``N`` at the height of tile ``N`` (tile 0 northmost), ``eqN_*``
       west and ``fecN_*`` east in the tile's order, clocks, resets, MAC
       streams, APB and scan north. The south edge has no pins.

The equalizers' and FEC decoders' floorplans must follow these orders.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.0625 GHz in ``func``, 100 MHz in ``shift``. Enters at the middle of
       the north edge. The block's insertion delay is in its Liberty view.
   * - ``pclk``
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous, active low, each held low for at least the minimum low
       time given in the interface (*Resets*), while its clock runs

Either reset may be applied alone, and the other domain keeps running. The
clocks must run during reset, because every flop has a synchronous reset.

Scan test
=========

The block has nine scan chains of ``SDFHx1`` flops, whose only output is
inverted, so a chain passes the shifted bit inverted once per flop. Each chain
0 to 7 starts with a segment of the top's core flops and then passes through
the same chain of tiles 0 to 7 in order, with a lock-up latch (open while the
clock is low) at the end of every segment. Chain 8 holds the ``pclk`` flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 4
     - ``clk``
     - 4,762
     - equal
   * - 1, 3, 6
     - ``clk``
     - 4,763
     - inverted
   * - 2, 5, 7
     - ``clk``
     - 4,771
     - inverted
   * - 8
     - ``pclk``
     - 85
     - inverted

A test is run as follows:

#. Hold ``scan_mode`` high for the whole test, so that the grant SRAMs are
   never enabled.
#. Raise ``scan_en`` and shift with ``clk`` and ``pclk`` at 100 MHz (the
   ``shift`` mode of the constraints). ``scan_en`` opens every clock gate.
#. Lower ``scan_en`` for the capture cycles, then shift the response out
   while the next pattern goes in.
#. Lower ``scan_mode`` and apply both resets before functional use, because
   the shifted values are left in every register.

The chain lengths and inversions are those of the routed netlists (own check
``scan-shift``, run gl-rebuild-11), which shifted a pattern through every chain.
No chain ends on the first stage of a synchronizer.

Power
=====

Standard-cell power of the routed block at TT and 0.7 V, from gate-level
simulation of the block's own bench with the routed netlists and their
extraction (own check ``power-shares``, run gl-rebuild-11):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Clock share (mW)
     - Share of peak
   * - peak (``test=peak``)
     - 158.47
     - 29.70
     - 100%
   * - partial (``test=partial``)
     - 45.24
     - 13.15
     - 28.55%
   * - idle (``test=idle``)
     - 8.87
     - 6.07
     - 5.60%

The grant SRAMs are counted at 5 mW each (40 mW for eight, *estimate*), as the
specification gives, since the PDK's SRAM model is abstract. Its own Liberty
power (23.90 mW for eight) is left out of the figures above. At the peak load
the block draws about 198.5 mW with the SRAMs.

Obligations of the equalizers and FEC decoders
==============================================

* The equalizer of port ``N`` drives ``eqN_valid`` and ``eqN_sym`` from a
  register, with no more than the input budget below, and the FEC decoder
  of port ``N`` takes ``fecN_*`` into a register within the output budget.
* ``eqN_sym`` carries 24 soft symbols a valid cycle, lane 0 earliest in time
  (interface, *Symbols*). Up to 3 invalid cycles may separate two valid
  words inside a burst.
* Both sit beside tile ``N`` and follow the pin orders above, so each path
  inside the block is one port buffer and about 5 um of wire.
* Each port's clock is the block's ``clk``. The block gives its clock
  insertion in its Liberty views, and the chip's tree must balance the
  equalizers' and decoders' registers against it.

Obligations of the MAC
======================

The detector relies on the following from the MAC:

* Grants are written at most one frame ahead, with the frame number of the
  frame that holds their start word ``S``.
* Each grant is written before its window opens (word ``S - P``), with at
  least the frame marker's lead (interface, *Top ports*) to spare, because
  the ring read, the transport and the tile's wake-up are sized to that lead.
  A grant that comes too late gets a late report and no window.
* Windows of one port never overlap. ``S - P`` of a grant lies after
  ``S + G`` of the port's previous grant, and bursts of one port don't
  overlap in their ``N`` forwarded words.
* Each profile has ``E <= P - tol - 2``, and every preamble is at least
  ``P`` words long, so the noise estimate sees only preamble.
* ``mac_frame_start`` marks every frame, once per 125 us, with the frame
  number counting up by one modulo 4. The first marker after reset sets the
  origin, and every later one must mark within one word of the count, or the
  ports re-origin and count ``SLIPS``.
* A port holds at most 260 grants (256 in its ring and 4 in its tile's
  queue), against about 264 for two frames full of minimum-length bursts.
  When a port is full the grant stream stalls for every port until that port
  frees an entry. For such a port the MAC should hold back the next frame's
  grants until the first window of the current frame has passed.
* ``mac_rpt_ready`` is low for no more than about 1,000 cycles at a time at
  the peak load, or reports are dropped and counted in ``DROPS``.
* After a core reset the grants are written again, because the rings are
  emptied.

Port budgets
============

Budgets count from the mean clock arrival at the port registers, and are met
by the block at SS with 5% OCV. Every input is driven by
``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input
     - Output
     - Load
     - Mode
   * - ``eqN_valid``, ``eqN_sym``
     - west
     - 380 ps
     - 
     - 
     - ``func``
   * - ``fecN_valid``, ``fecN_start``, ``fecN_sym``
     - east
     - 
     - 420 ps
     - 4 fF
     - ``func``
   * - ``mac_*``
     - north
     - 510 ps
     - 510 ps
     - 10 fF
     - ``func``
   * - ``apb_*``
     - north
     - 4.0 ns
     - 4.0 ns
     - 10 fF
     - both
   * - ``scan_*``
     - north
     - 40% of the period
     - 40% of the period
     - 10 fF
     - both
   * - every port but ``apb_*``
     - 
     - 4.0 ns
     - 4.0 ns
     - 10 fF
     - ``shift``

The equalizer of port ``N`` abuts the block beside tile ``N``, and each
``eqN`` or ``fecN`` path inside the block is one port buffer and about 5 um of
wire.

Supply and bumps
================

The block has one supply (VDD) and one ground (VSS), and uses every metal
layer up to M9, so nothing may be routed over it. Its M9 straps are the
landing for the bumps. The bumps of each rail lie on a 50 um grid, the two
grids offset by 25 um, and the block's straps are placed for the grid below,
in block coordinates with the origin at the south-west corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres
     - Bumps
   * - VDD
     - ``(25 + 50a, 25 + 50b)``, ``a`` = 0 or 1, ``b`` = 0 to 14
     - 30
   * - VSS
     - ``(50 + 50a, 50 + 50b)``, ``a`` = 0 or 1, ``b`` = 0 to 14
     - 30

Each bump feeds only the M9 straps within its 20 um landing pad. The chip's
bump array must be aligned to these positions, and a different origin has to
be given before the block's grid is built. The block's static drop is held to
2.4% at the peak workload's power (3% at 1.25 times that power), shared
between its two levels, and counts from the bumps, so the drop above the
bumps is the chip's. The block draws 198.5 mW at the peak load, eight SRAMs
at 5 mW included (run gl-rebuild-11), or about 9.5 mA per bump at 0.7 V.
Sign-off read a static drop of 1.51% on VDD and 1.25% on VSS at 1.25 times
that power (run top-signoff-17).

Known limitations
=================

* The grant SRAM is the PDK's abstract ``fakeram_256x64``. Its LEF has pins
  and obstructions only, so its cells are empty in the GDS, and its power is
  the specification's 5 mW estimate. A real macro of the same size and pin
  edge must replace it, and the timing of its pins must be checked again.
* Sign-off does not judge flat timing; the project's own flat timing check
  does, and passes (setup +9.7 ps and hold +6.2 ps at SS, hold +5.6 ps at
  FF, run gl-rebuild-11).
* The models take the setup checks of ``presetn`` against the APB clock's
  period, while its paths are bound by a maximum delay of one ``clk``
  period, so they ask for it 8.3 ns earlier than flat timing does. This is
  pessimistic.
* The hold slack at FF is a few picoseconds (+6.5 ps in sign-off, run
  top-signoff-17). The equalizer's output register should not be clocked
  earlier than the port budget's reference.
* The setup slack at SS is +8.5 ps in sign-off (run top-signoff-17). The
  MAC's output register should not be clocked earlier than the port
  budget's reference.
* The kit has no antenna rules, so no antenna check was made.
* A window queued behind late descriptors can itself be reported late
  (interface, *Grants and search windows*). Late descriptors arise only when
  the MAC breaks its obligations above.
