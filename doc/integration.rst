Lofa-IWF integration
====================

``lofa_iwf`` is delivered as one hard block, made of four copies of the
hardened slice ``lofa_slice`` and the top level, which holds the MAC and
endpoint tables between them. The chip places two blocks. The slices are built
with one lane each (``LANES_PER_SLICE`` is 1), so a block has four lanes and
lane ``n`` is served by slice ``n``. The ports and their behaviour are
specified in the Lofa-IWF interface, and the floorplan, clocking and budgets in
the Lofa-IWF specification.

The block is delivered at two revisions, A0 and B0. B0 is an ECO on A0's
routed layout and keeps its outline, pins, clock tree and SRAM placement, so
the outline, pins and power grid given here hold for both. The figures are read
from the A0 final layout, and timing figures are the flow's own extraction of
it, unless a table says otherwise.

Outline
-------

Coordinates are in um from the die's southwest corner, as built (orientation
N).

=================  ===================  ============================  ============
Level              Die                  Core box                      Die area
=================  ===================  ============================  ============
``lofa_iwf``       357.696 x 715.392    (0, 0) to (357.696, 714.960)  255,892 um2
``lofa_slice``     329.184 x 105.840    (0, 0) to (329.184, 105.300)  34,841 um2
=================  ===================  ============================  ============

The slices are placed by the block's own flow and are not seen by the chip.
Each is full width between the 14.256 um strips on the west and east edges
(x from 14.256 to 343.440), and they are stacked from south to north as
slice 0, slice 1, the table band, slice 2 and slice 3. Slices 2 and 3 are
mirrored about the x axis, so that the north edge of every slice, which holds
its search, configuration and map ports, faces the band.

=============  ==================  ===========  ====================  ====
Instance       Origin              Orientation  y span                Lane
=============  ==================  ===========  ====================  ====
``u_slice0``   (14.256, 10.800)    N            10.800 to 116.640     0
``u_slice1``   (14.256, 127.440)   N            127.440 to 233.280    1
``u_slice2``   (14.256, 482.136)   FS           482.136 to 587.976    2
``u_slice3``   (14.256, 598.776)   FS           598.776 to 704.616    3
=============  ==================  ===========  ====================  ====

The band's 20 SRAMs (256x128) stand in two rows whose lower edges are at
y = 244.080 and 387.312 um.

The slice's abstract has pins on three edges and none on the south edge:
543 on M4 on the west edge (the receive port of its lane, ``clk`` at
y = 52.908 um, ``rst_n``, ``cfg_lane_en``, ``scan_en``, ``test_mode`` and
eight ``scan_in`` and ``scan_out``), 522 on M4 on the east edge (the transmit
port) and 699 on M5 on the north edge (the search, configuration and map
ports, at a pitch of 0.432 to 0.480 um). Its supply pins are its M6 straps,
each written as abutting pieces 10.8 um long, cut at x = 4.5 + 10.8k um, so
that a drop analysis of the top feeds a slice's current into every top M7
strap that crosses it rather than at the middle of each strap.
The abstract closes M1 to M6 over the whole outline, except a band 0.2 um deep
along the pin edges on M3 to M6, where the top's router reaches the pins.

Pins
----

Every signal pin is a rectangle 24 nm wide and 84 nm deep at the die edge, on
M4 on the west and east edges and on M5 on the south edge. The block has
4,254 signal pins. Positions are given at the pins' centres.

======  =====  =====  ==================================  ===================  =============
Edge    Layer  Pins   Signals                             Span (um)            Pitch (um)
======  =====  =====  ==================================  ===================  =============
west    M4     2,088  receive ports of lanes 0 to 3       y 11.388 to 704.028  0.192 to 0.240
east    M4     2,088  transmit ports of lanes 0 to 3      y 11.388 to 704.028  0.192 to 0.240
south   M5     78     clocks, resets, test controls,      x 0.204 to 14.988    0.192
                      chains 0 to 35
======  =====  =====  ==================================  ===================  =============

Lane pins
~~~~~~~~~

A receive port has 522 pins (``rx_valid``, ``rx_sop``, ``rx_eop``, six
``rx_empty``, 512 ``rx_data`` and ``rx_ready``), and a transmit port has the
same on ``tx_``. Lane ``n`` carries ``rx_data[512*n +: 512]`` and
``rx_empty[6*n +: 6]``. Each port lies within the height of its slice, and the
receive and transmit pins of a lane cover the same span on the two edges. In
lanes 0 and 1 the ready, valid, start, end and empty pins are at the south end
and the data bits follow northward from bit 0. Slices 2 and 3 are mirrored, so
in lanes 2 and 3 these pins are at the north end and the data bits run
southward. The west side of each lane has one gap of 4.224 um, opposite the
slice's own clock, reset and scan pins (y = 61.596 to 65.820 um in lane 0).

====  ====================  ======================================
Lane  Span (um)             South end
====  ====================  ======================================
0     y 11.388 to 116.028   ``rx_ready[0]``, ``tx_ready[0]``
1     y 128.028 to 232.668  ``rx_ready[1]``, ``tx_ready[1]``
2     y 482.748 to 587.388  ``rx_data[1535]``, ``tx_data[1535]``
3     y 599.388 to 704.028  ``rx_data[2047]``, ``tx_data[2047]``
====  ====================  ======================================

South pins
~~~~~~~~~~

The south pins stand in one row from the west end of the edge, at 0.192 um
steps.

======  ===========================================================  ================
Edge    Pins, from west to east                                      x (um)
======  ===========================================================  ================
south   ``clk``                                                      0.204
south   ``rst_n``                                                    0.396
south   ``scan_en``                                                  0.588
south   ``test_mode``                                                0.780
south   ``ref_clk``                                                  0.972
south   ``ref_rst_n``                                                1.164
south   ``scan_in[0]`` to ``scan_in[35]``                            1.356 to 8.076
south   ``scan_out[0]`` to ``scan_out[35]``                          8.268 to 14.988
======  ===========================================================  ================

Clocks
------

===========  ============  ==========  ===========  ==========================================
Clock        Pin (x, um)   ``func``    ``shift``    Notes
===========  ============  ==========  ===========  ==========================================
``clk``      south, 0.204  740.7 ps    10 ns        core clock, at the southwest corner
``ref_clk``  south, 0.972  6.4 ns      10 ns        aging reference, asynchronous to ``clk``
===========  ============  ==========  ===========  ==========================================

The chip's spine ends at the ``clk`` pin and must be balanced to it. Inside the
block a buffered spine runs up the west strip, with a tap at each slice's clock
pin and a branch into the band, and each slice has its own tree from its pin.
The insertion below is measured from the block's ``clk`` pin across the
hierarchy (``make clock-tree``: both levels' netlists and parasitics from
their A0 sign-off runs, one corner at a time, mode ``func``; ``shift`` reads
the same). The top's figures are from its A0 run on the present layout
(commit e7170df; run record "Sign-off runs", section "Crossings at double
spacing").

==============================================  ===========================  ===========================
Sinks                                           Slow                         Fast
==============================================  ===========================  ===========================
every register and SRAM clock pin (151,989)     500.8 to 553.5 ps,           345.2 to 377.5 ps,
                                                skew 52.7 ps                 skew 32.3 ps
latest sink (the insertion)                     593.6 ps                     403.6 ps
slice 0 registers (33,026 a slice)              524.3 to 553.5 ps            349.6 to 376.4 ps
slice 1 registers                               521.3 to 550.4 ps            349.4 to 376.2 ps
slice 2 registers                               512.3 to 541.4 ps            350.6 to 377.5 ps
slice 3 registers                               500.8 to 529.9 ps            345.2 to 372.0 ps
a slice alone, from its own pin                 262.8 to 291.9 ps,           172.2 to 199.1 ps,
                                                insertion 315.3 ps           insertion 213.6 ps
==============================================  ===========================  ===========================

The specification's limits are 650 ps of insertion from the pin to any
register or SRAM, 120 ps of skew across the block and 60 ps in a slice (29.1 ps
slow, 26.8 ps fast in each). The worst slew in the clock tree is 52.7 ps, at a
buffer of a slice's tree, against 60 ps. ``ref_clk`` clocks only the divider,
its toggle and the reference reset synchronizer beside its pin: insertion
107.4 ps slow and 72.2 ps fast, skew 0.7 ps slow and 1.0 ps fast. B0 keeps
the tree: on B0's layouts the same check reads an insertion of 591.6 ps slow
and 402.1 ps fast, and a skew of 50.6 ps slow across the block.

Port timing
-----------

The constraints drive every input with a BUFx2_ASAP7_75t_R and load every
output with 10 fF. Each outside budget is counted from the mean clock arrival at
the block's registers, so a neighbour whose registers are clocked at that
arrival has exactly the outside share. The inside budget is the period less the
outside share and the 22 ps of setup uncertainty.

=========================================  =========  =============  =============
Ports                                      Mode       Outside        Inside
=========================================  =========  =============  =============
``rx_*`` inputs and ``rx_ready``           ``func``   330 ps         388.7 ps
``tx_*`` outputs and ``tx_ready``          ``func``   370 ps         348.7 ps
``scan_in``, ``scan_out``, ``scan_en``     ``shift``  4 ns (40%)     5.978 ns
``scan_in``                                ``func``   held at 0      n/a
``scan_out``                               ``func``   hold only      hold only
=========================================  =========  =============  =============

In ``shift`` the lane ports keep the same delays as in ``func``. The scan
ports are timed in ``shift`` alone. In ``func``, ``scan_en`` low deselects
every scan input, so ``scan_in`` has no effect and the constraints hold it at
0, and ``scan_out``, which only scan test samples, keeps its hold check alone.
Chain 35 counts from ``ref_clk``. ``rx_ready`` leaves from a register and every other
receive pin lands in one, and every transmit output leaves from a register.
``tx_ready`` is the exception: it drives the load enables of the transmit
registers through a fanout tree, so the chip must deliver it within its
370 ps.

Resets and test
---------------

Both resets are active low and asynchronous, and each enters a two-flop
synchronizer in the block. They need no timing relation to either clock. Inside
the block each path from a reset pin to its synchronizer is held to one core
period (740.7 ps) and has no hold check.

===============  ===============  ==================================================
Pin              Edge             Use
===============  ===============  ==================================================
``rst_n``        south            core reset, low for at least 3 cycles of
                                  ``clk``, after whose release ``rx_ready`` rises
                                  within 300 cycles
``ref_rst_n``    south            reference reset, low for at least 3 cycles of
                                  ``ref_clk``
``test_mode``    south            static, 0 in operation and 1 in every scan test
``scan_en``      south            0 in operation, timed as an input in ``shift``
``scan_in``,     south            36 chains, shifted at 100 MHz with ``test_mode``
``scan_out``                      and ``scan_en`` at 1
===============  ===============  ==================================================

``clk`` must run whenever ``rst_n`` is released, and ``ref_clk`` whenever
``ref_rst_n`` is released. The effect of each reset is given in the
Lofa-IWF interface, section Resets.

=========  ===========  =====================================  ======
Chains     Clock        Registers                              Edge
=========  ===========  =====================================  ======
0 to 15    ``clk``      slices 0 and 1 (``8*s`` to ``8*s+7``)  south
16 to 31   ``clk``      slices 2 and 3 (``8*s`` to ``8*s+7``)  south
32 to 34   ``clk``      the top level's core registers         south
35         ``ref_clk``  the reference domain                   south
=========  ===========  =====================================  ======

Each chain holds the registers of one clock. Clock gates are held open by
``scan_en``. The reset synchronizers and the first stage of every synchronizer
are on no chain.

Power
-----

The block has one supply, VDD (0.63 V at the slow corner), and VSS. The top
level's grid has rails on M1 and M2 and straps on M5 to M9. M7 runs over the
slices and joins their M6 straps, and the M8 and M9 mesh is exposed as the
block's supply pins. A slice has rails on M1 and M2 and straps on M5 and M6,
and its M6 straps are its supply pins. The pitch is that of one net, and every
pitch holds a VDD and a VSS strap.

=====  ==========  ======  ========  =======  ========  ================================
Layer  Direction   Width   Spacing   Pitch    Level     Notes
=====  ==========  ======  ========  =======  ========  ================================
M1     rows        0.018             0.54     both      on the cell rows
M2     rows        0.018             0.54     both      on the cell rows
M5     vertical    0.12    0.072     2.7      slice
M5     vertical    0.12    0.072     5.4      top       strips, channels and band
M6     horizontal  0.288   0.096     5.4      both      the slice's supply pins
M7     vertical    0.544   0.544     10.8     top       over the slices, joins their M6
M8     horizontal  1.6     1.6       20.0     top
M9     vertical    1.6     1.6       20.0     top       the block's supply pins
=====  ==========  ======  ========  =======  ========  ================================

Widths, spacings and pitches are in um. The SRAMs' supply rails on M4 are
joined to the M5 straps above them at both levels.

The chip joins the block at its M9 straps, 18 of each net, 1.6 um wide, over the
whole height of the die (y = -0.009 to 714.969 um). VSS straps start at
x = 4.2 + 20k um and VDD straps at x = 7.4 + 20k um, for k = 0 to 17. The M8
straps below them run east to west at the same offsets in y (36 of each net).
The DEF also marks the ends of the M1, M2, M6 and M8 wires at the west and
east edges as pin shapes, but the chip joins the block at M9 only.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of the supply per rail across the block, split as
0.5% in a slice and 2.5% at the top level, because the drops of the two levels
add. The sign-off run of each level measures its share in mode ``func`` at the
typical corner, with the activity of the testbench's workload run on the final
netlist and its parasitics. Each SRAM adds its fixed power, 3 mW for a 256x64
and 5 mW for a 256x128, and at the top level each slice copy counts with its
own run's power. No feed points are set, so each net is fed over the whole of its
block pins on their highest layer, M6 for a slice and M9 for the block. The
drop from the bumps into the M9 straps and in the chip's own grid is therefore
not in these figures and stays in the chip's share.

Each figure assumes the current that its level draws in its sign-off run, its
power over the typical corner's supply. The slice's A0 run drew 101.5 mW, with
a static drop of 0.25% on VDD and 0.27% on VSS against its 0.5% share
(run record "Sign-off runs"). The top level drew 620 mW in its A0 run with
each slice counted at its own run's 101.4 mW, with a static drop of 0.78% on
VDD and 0.84% on VSS against its 2.5% share (run record "Sign-off runs").

Routing blockages
-----------------

The top level routes signals on M1 to M7 and its power mesh on M8 and M9, and
the slices route on M1 to M6. The block therefore leaves no metal layer free
over its outline, and the chip must not route over it on M1 to M9. The chip
reaches the signal pins from outside the outline on the pins' own layers, M4
at the west and east edges and M5 at the south edge. The block's
abstract closes every layer that the block uses over its outline.

Revision B0
-----------

B0 is an ECO on each level's routed A0 database, the slice's first and then
the top level's on the slice's B0 views. The outline, the pins, the clock tree
and the SRAM placement are frozen. In the slice every A0 cell keeps its place.
The slice's B0 abstract is the same as A0's, pin for pin. B0 adds buffers for
slew and resizes cells, within the specification's limit of 3% of each level's
instances (``make eco-checks``). The slice's B0 adds 70 cells and resizes 86
(156 instances, 0.15%), and meets the hold and transition rules with setup met:
+11.8 ps setup and +3.2 ps hold (10 ps uncertainty) in the flow's extraction,
and in its whole sign-off setup +13.7 ps, hold +3.4 ps and a worst data slew
of 75.6 ps.

The top level's B0 first gives the drivers of nets over 80 ps a larger cell
of the same function, or a cell that the floorplan keeps from repair another
threshold flavor of its own size, then repairs the rest on the routed design;
the cells that it resized may move, while the SRAMs and slices stay where they
are. A last round reads the layout extracted as the sign-off extracts it, in
which a long straight wire is slower than in the flow's own extraction, and
splits the far slices' crossings that come within 3% of 80 ps with one or two
more repeaters each (26 crossings, 36 repeaters). It adds 123 cells, resizes
344 and moves 51, 45 of them resized too (473 instances, 0.34%), and gives
+14.0 ps setup and +5.2 ps hold at 10 ps of uncertainty in the flow's
extraction, a hold buffer share of 3.37%, and no data pin over 80 ps at the
slow corner in the sign-off's extraction (worst 79.8 ps; run record "The far
slices' crossings"). The top level's B0 whole sign-off passes with setup
+17.0 ps, hold +4.9 ps at 10 ps of uncertainty and a worst data slew of
79.8 ps (run record "Sign-off runs", "Top, B0, whole run").

B0's constraints stand beside A0's (``constraints/lofa_iwf_func_b0.sdc``,
``constraints/lofa_iwf_shift_b0.sdc`` and the slice's pair). Each reads the A0
file of its mode and changes only these figures:

=================================  ======  ======
Figure                             A0      B0
=================================  ======  ======
hold uncertainty, both clocks      5 ps    10 ps
maximum transition, data nets      110 ps  80 ps
=================================  ======  ======

The clock periods, the 22 ps setup uncertainty, the 60 ps limit on clock nets
and the port budgets are the same at both revisions, and so is the clock
insertion, since the tree is frozen.

Hand-off views
--------------

Each level and revision has its views in its own folder: ``build/lofa_slice``,
``build/lofa_iwf``, ``build/lofa_slice_b0`` and ``build/lofa_iwf_b0``, each
with a ``handoff`` folder. The file names carry the level's name only, so A0's
and B0's files have the same names in different folders.

================  ==================================  =================================================
View              Files (``lofa_slice`` shown)        Content
================  ==================================  =================================================
layout            ``lofa_slice.gds``                  final layout with the cells' layouts, and at the
                                                      top level the slices' layouts
abstract          ``lofa_slice.lef``                  outline, pins, supply pins and obstructions
timing            ``lofa_slice_slow.lib``,            timing model of the final layout at each corner
                  ``lofa_slice_typical.lib``,
                  ``lofa_slice_fast.lib``
netlist           ``lofa_slice.v``                    Verilog of the final layout
parasitics        ``lofa_slice_SS.spef``,             extraction of the final layout at each corner
                  ``lofa_slice_TT.spef``,
                  ``lofa_slice_FF.spef``
constraints       ``lofa_slice_func.sdc``,            each mode's constraints as timed on the final
                  ``lofa_slice_shift.sdc``            layout, B0's from the ``_b0`` files
================  ==================================  =================================================

The folder also holds ``sdc_func.log`` and ``sdc_shift.log``, the logs of
writing the constraints, and the stamp ``handoff.done``. The kit has no layout
for its SRAM models, which stay empty cells in the GDS and must be replaced by
the SRAMs' own layouts. The kit also has one set of extraction rules, so the
three parasitics files hold the same values. In the hand-off
constraints each port delay is written against the clock pin of one register
at the mean clock arrival (``-reference_pin``), so they hold for that layout
only. Timing that rests on the SRAM models, which have a typical view only,
is an estimate.

================================  ====================================================
Target                            Builds
================================  ====================================================
``make lofa_slice-handoff``       ``build/lofa_slice/handoff``
``make lofa_iwf-handoff``         ``build/lofa_iwf/handoff``, after the slice's views
``make lofa_slice-b0-handoff``    ``build/lofa_slice_b0/handoff``
``make lofa_iwf-b0-handoff``      ``build/lofa_iwf_b0/handoff``, on the slice's B0
                                  views
``make handoff``                  the four above, in that order
``make signoff``                  every level from a clean checkout: synthesis,
                                  layout, the B0 ECOs, the sign-off runs and the
                                  project's own checks, then ``make handoff``
================================  ====================================================

A level's A0 target needs its synthesized netlist (``make synth-lofa_slice``
or ``make synth-lofa_iwf``), and a B0 target needs the level's A0 final
database, since B0 starts from it.
