=====================
Top clock tree
=====================

The top's clock serves three kinds of sink that the stock tree builder does
not balance together: about 3,600 band registers behind 32 clock gates in the
north band, eight tile clock pins spread over 590 um of the column, each with
the tile's own insertion of 264 ps behind it (the mean of the slow model's
clock tree paths), and eight SRAM clock pins. All runs below start from the
same placed top (commit 2f1da98 and later, routed tile views) and ran at 6
threads. Figures are the flow's own at the slow corner, with estimated wires.

Stock builder, one net
======================

With every sink on ``clk`` and ``-macro_clustering_size 1`` the builder
crashed in ``writeClockNetsToDb`` (signal 11). Without that option it built a
macro tree over the tiles and the clock gates and a register tree beside it::

    [INFO CTS-0011]  Clock net "clk" for macros has 40 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 960 sinks.

The tile pins came at 124 to 210 ps apart from each other, with slews up to
350 ps on two of them, and the band's registers spread from 810 to 1,013 ps.
Setup was -196.5 ps and hold -158.8 ps before repair, so the run was stopped.

Split roots
===========

Roots of the builder's own buffer size on the tile and band nets were skipped
(``CTS-0105 ... already has clock buffer``). Roots of another size were
taken, but the eight tile pins of the macro tree still came 204 ps apart and
the band at 790 ps, and hold repair stopped with ``RSZ-0060``. A second
builder call for the tile net alone stopped with ``CTS-0065`` in its
characterization.

Band tree and own tile trunk
============================

The adopted structure builds the band's tree with the builder while the tile
and SRAM clock pins are off the net (``flow/top/cts.tcl``), and then a trunk
of its own down the column (``flow/top/trunk.tcl``): a root buffer by the
clock port, one BUFx12f in the channel above each tile over its clock pin,
and a BUFx4f branch from each trunk buffer to its tile. Each trunk stage adds
42.3 ps, so the branches get pad buffers of 17.1 ps, as many as their lag
needs, and the earlier side of band and tiles then gets delay buffers at its
root until the band's registers and the tiles' registers are clocked
together::

    cts: tile pins at 204.5 246.7 289.0 331.2 373.5 415.8 458.1 489.5 ps
    cts: tile pins at 494.2 495.7 502.3 490.4 504.8 501.7 502.4 498.5 ps
    cts: 65 pad buffers of 17.1 ps, tile pins within 14.4 ps
    cts: tile insertion 263.8 ps, 25 delay buffers, band at 686.6 ps, tile registers at 696.0 ps

Each SRAM first took the free-running leaf nearest its clock pin. The worst
path after repair then ran from the grant demultiplexer to an SRAM address
pin, whose clock came 95 ps before the launching register's, so each SRAM now
joins the leaf that clocks most of the registers that launch its address and
enables (9 to 14 of 55).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Instances
     - Mean arrival slow / fast (ps)
   * - stock builder, before repair
     - -196.5
     - -42,256
     - -158.8
     - 19,912
     - 882.7 / 547.7
   * - trunk, SRAM on nearest leaf, after repair
     - -65.2
     - -314.1
     - +7.4
     - 24,731
     - 683.9 / 393.8
   * - trunk, SRAM on launching leaf, after repair
     - -34.8
     - -125.8
     - +7.3
     - 24,863
     - 683.9 / 393.8

Hold repair added about 4,900 buffers, most of them on the SRAM inputs (the
SRAM model asks 50 ps of hold at every corner) and on band-to-tile paths at
the fast corner, where the tiles' clock is balanced to the band only at the
slow corner. The insertion of 684 ps at the slow corner is long, because the
band waits for the last tile's pin plus the tile's own insertion.

Global route
============

The first global route of run top-cts-3's database did not converge. Its
congestion report put almost all of the overflow on M3 and M5 over the tiles,
in cells of no capacity::

    M3              760750        358589           47.14%             0 /  4 / 114486
    M5              604954        150446           24.87%             0 /  3 / 16768
    M7              586812         45131            7.69%             0 /  4 / 733
    Total          3875092        947851           24.46%             9 / 15 / 135847

The tile's abstract blocks M1 to M6 only, yet the router reported 661,718 M7
resources, a quarter of the layer. With the tile instances removed it reported
2,294,555, and with the tile master typed as a plain cell 2,294,555 as well,
so the router takes every layer over a block as blocked, not only those of
its obstructions. The global routing and ECO stages now type the crossed
blocks (``blocks_crossed``) as plain cells until the router's grid is set up,
and back as blocks before anything else reads them. The M7 straps were also
narrowed from 0.544 to 0.288 um, since a 0.544 um strap left its routing-cell
column over a tile with no track. Run top-grt-2 then routed with no overflow
after two extra iterations::

    M7             1564511        309280           19.77%             0 /  0 /  0
    Total          4881210        784759           16.08%             0 /  0 /  0

After repair on the routed estimates setup is -21.8 ps (TNS -273 ps) and hold
-2.5 ps. The worst setup path runs from ``mac_rpt_ready`` to a report-collector
output register whose clock comes 103 ps before the latency that the port's
input budget is referred to. On the database after the clock tree the band's
3,558 registers are clocked between 643.9 and 757.2 ps at SS, 672.6 to
702.2 ps from the 5th to the 95th percentile, around a mean of 687.3 ps; the
seven chain-end lock-up latches are the only ones more than 47 ps off it.

Clock pin slew
==============

After global routing of run top-grt-2 the flow read a clock pin slew of
174.9 ps at SS, against the 60 ps that sign-off allows at typical. At typical
the worst leaves were those of the report collector's gated hold registers::

    171.8 clknet_2_1_0_u_report_collector.g_hold[6].u_gate.gated_clk  fanout 13  box 40.2 x 54.0 um
    139.2 clknet_2_0_0_u_report_collector.g_hold[4].u_gate.gated_clk  fanout 17  box 20.2 x 51.8 um

Their registers lie on both sides of an SRAM column, and the builder had
placed the leaf buffer on the SRAMs' edge up to 40 um from its sinks. The
global router also keeps every clock net that reaches a register on the
signal layers (its clock layer range applies only to nets without register
pins), so these leaves run on M2 and M3 at two to three times the resistance
that the tree was estimated with. A fakeram clock pin of 25 fF on a BUFx8 leaf
read 60 ps as well.

A builder run with clusters of 8 instead of 16 (run top-cts-4a) still read
128.7 ps and lost 35 ps of setup. The trunk stage now splits the slow leaves
instead: after the builder, each leaf whose registers, clock gates or SRAM
see more than 45 ps at SS with M3's resistance hands half of its sinks, cut
along its longer side, to a copy of its driver, and both drivers move to the
centre of their own sinks. The copy keeps the stage count, so the band's
balance holds. Each SRAM also gets a copy of its leaf's driver to itself. One
round split 11 leaves, and the largest clock pin slew after global routing
fell to 66.2 ps at SS (run top-grt-3).

In the first version the slews read the same after every split. Moving and
reconnecting cells in the builder's session left the timing graph's slews as
they were, so the split runs in the trunk's session, which reads the database
afresh and updates the delays before each round.

Detailed route
==============

The detailed routes are recorded in ``top_route.rst``.
