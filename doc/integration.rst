Lofa-IWF integration
====================

Lofa-IWF is delivered as one hard block, ``lofa_iwf``, built from four copies
of the hard slice ``lofa_slice`` and the top level around them. The chip
places two blocks. Each block serves four 400GbE lanes, because the first
synthesis set ``LANES_PER_SLICE`` to 1. Ports, frame formats and
configuration are specified in ``doc/interface.rst``, and the design and its
budgets in ``doc/specification.rst``.

Outline and pins
----------------

The block is a rectangle twice as tall as it is wide. The flow recomputes its
outline from each synthesis of the slice. The floorplan run on the slice with a
32-word delay FIFO gave 325.728 by 651.456 um. The slice now has a 48-word FIFO
and is larger, and the block's outline for it comes from its own floorplan run.
The chip must keep the block's neighbours and their routes out of its outline,
since the block uses M1 to M7 for signals and M8 and M9 for power.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Pins
     - Notes
   * - west
     - ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_empty``, ``rx_data``,
       ``rx_ready``
     - each lane beside its slice; the ingress pipeline abuts here
   * - east
     - ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_empty``, ``tx_data``,
       ``tx_ready``
     - each lane beside its slice
   * - south
     - ``clk`` and ``rst_n`` at the west end, ``ref_clk``, ``ref_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0
       to 15 and 32 to 35
     - ``clk`` where the chip's spine ends
   * - north
     - ``scan_in`` and ``scan_out`` of chains 16 to 31
     - the chains of slices 2 and 3

Lane ``n`` is served by slice ``n``, counted from the south: lanes 0 and 1 sit
below the table band and lanes 2 and 3 above it.

Clocks
------

=============  =========  =========  ==========================================
Clock          ``func``   ``shift``  Notes
=============  =========  =========  ==========================================
``clk``        740.7 ps   10 ns      core clock, pin at the southwest corner
``ref_clk``    6.4 ns     10 ns      aging reference, asynchronous to ``clk``
=============  =========  =========  ==========================================

The two clocks have no phase relation, and the block synchronizes the one
signal that crosses. The chip balances its spine to the block's ``clk`` pin.
Inside the block, insertion from that pin is at most 650 ps, and the tree is
frozen after A0. ``clk`` must run whenever
``rst_n`` is released, and ``ref_clk`` whenever ``ref_rst_n`` is released.

Resets and straps
-----------------

Both resets are active low and asynchronous, and may be asserted and released
in any order.

==============  ===============================  ====================================
Reset           Minimum low                      Effect
==============  ===============================  ====================================
``rst_n``       3 cycles of ``clk``              clears the core domain and every
                                                 table; ``rx_ready`` rises at most
                                                 300 cycles after release
``ref_rst_n``   3 cycles of ``ref_clk``          restarts the aging divider; at most
                                                 one extra aging tick
==============  ===============================  ====================================

The block has no straps. ``test_mode`` is a static input, 1 in test and 0 in
operation, and ``scan_en`` is 0 in operation. Inside, the configuration lane is
selected by a tie on slice 0's ``cfg_lane_en``.

Port budgets
------------

The constraints give the chip's side of each port the share below of the
period, taken from the mean clock arrival at the block's port registers. They
assume a BUFx2_ASAP7_75t_R driving every input and 10 fF on every output.

========================================  ==========  ==============  =============
Ports                                     Mode        Outside budget  Inside budget
========================================  ==========  ==============  =============
``rx_*`` and ``rx_ready``                 ``func``    330 ps          388.7 ps
``tx_*`` and ``tx_ready``                 ``func``    370 ps          348.7 ps
``scan_in``, ``scan_out``, ``scan_en``    ``shift``   4 ns (40%)      5.978 ns
``scan_in``, ``scan_out`` of chains 0-34  ``func``    37 ps (5%)      681.7 ps
``scan_in``, ``scan_out`` of chain 35     ``func``    320 ps (5%)     6.058 ns
========================================  ==========  ==============  =============

In operation the chains hold still and ``scan_out`` is not sampled, so in
``func`` the scan ports keep only a token 5% of the period outside, rather
than a timing exception, and ``scan_en`` is held at 0. Chain 35 counts from
``ref_clk``.

``rx_ready`` leaves from a register and every other ``rx_`` port lands in one.
Every ``tx_`` output leaves from a register. ``tx_ready`` is the exception: it
drives the load enables of the transmit registers through a fanout tree, so the
chip must deliver it within its 370 ps.

Scan
----

The block has 36 scan chains, each on one clock, shifted at 100 MHz with
``test_mode`` 1 and ``scan_en`` 1.

=========  ===========  ============================================
Chains     Clock        Registers
=========  ===========  ============================================
0 to 31    ``clk``      slice ``s`` owns chains ``8*s`` to ``8*s + 7``
32 to 34   ``clk``      the top's core registers
35         ``ref_clk``  the reference domain
=========  ===========  ============================================

Clock gates are held open by ``scan_en``. The reset synchronizers and the
first stage of every synchronizer are not on any chain.

Power
-----

The block has one supply, VDD at 0.63 V at the slow corner, and VSS. Its M8
and M9 mesh is fed from the chip's bumps on a 50 um pitch, alternating VDD and
VSS, each feeding the M9 straps under its 16 um pad at several points. The
block's static drop, measured from the bumps, is at most 3% per rail, split
0.5% in each slice and 2.5% at the top level. The SRAMs alone draw 196 mW per
block, 100 mW in the band and 24 mW in each slice. The logic's share comes
from each level's sign-off run with the testbench's activity.

Hand-off views
--------------

Each level is delivered at A0 and B0, each with its sign-off report.

==============  ===========================================  ===================
View            Content                                      Levels
==============  ===========================================  ===================
GDS             merged layout with the SRAM abstracts        slice, block
LEF             abstract with pins, blockages and M6 power   slice (used by the
                straps                                       top), block
Liberty         timing at the slow, typical and fast         slice, block
                corners, one per corner
netlist         Verilog of the final placed and routed       slice, block
                design
SPEF            extracted parasitics                         slice, block
SDC             constraints by mode, ``func`` and ``shift``  slice, block
==============  ===========================================  ===================

The B0 views come from the ECO on each level's A0 database, with the clock
tree, SRAM placement, outlines and pins unchanged, so the A0 floorplan and pin
positions hold for both steppings. Timing figures that rest on the SRAMs'
typical-only model are estimates.
