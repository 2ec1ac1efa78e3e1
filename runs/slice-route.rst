Slice back end
==============

``make lofa_slice-final lofa_slice-gds lofa_slice-views`` after
``make synth-lofa_slice``, 8 threads, from the placed database (slice
placement record): clock tree, repair behind the tree, global and detailed
routing, fill and extraction, GDS, then the abstract and one timing view per
corner, each written in a session of its own from the constraints without the
ports' driving cells. Timing is at the slow corner with 5% derates and 22 ps of
setup uncertainty; hold at the fast corner. The figures below are from the run
at commit 2937c94 (pin bands), unless a row names another.

Clock tree
----------

The tree starts at the ``clk`` pin in the middle of the west edge. The SRAM
clock pins come off the net before the tree is built and hang on the register
tree after it, since the tree builder would give the SRAMs a tree of their own,
clocked apart from the registers they talk to. The FIFO's clock gates each
serve 32 registers of an entry (816 gates), so that each gate stands among its
registers and joins the register tree as one of its sinks.

==================================  ============================================
Figure                              Value
==================================  ============================================
clock buffers                       2,547 (BUFx12f/16f/24, SLVT)
register arrival, slow              265.2 to 292.4 ps, skew 27.1 ps (final)
register arrival, fast              179.0 to 200.5 ps, skew 21.5 ps (final)
hold buffers                        857 placed, 3,585 after the tree, 2,663
                                    at global route
==================================  ============================================

The clock gates decided the hold buffer count. With one gate an entry (48 a
lane), the tree builder put each gate's 512 registers on a sub-tree below the
gate, about 100 ps behind the free registers, and the routed slice needed
22,128 hold buffers, 8.4% of cell area, against B0's 7%; copying the gates by
location cut that, but the routed netlist then gave no answer in the
equivalence check. A gate per 32 registers routed with 5,542 hold buffers and a
netlist proved equal to the RTL (commit 92bd45d).

Routing and pins
----------------

The slice routes on M1 to M6, with power on M1, M2, M5 and M6 (the M6 straps
are the pins that the top joins from M7).

The first top routes on the slice's abstract left 16,137 violations, nearly
all at the slices' pins: the abstract closes every used layer over the whole
slice, and holes of 0.05 um around each 0.084 um pin left slivers of
obstruction closer than the 72 nm that wide metal takes on M4, and no room on
the layers above or below for a via onto the pin. The slice now keeps a
0.2 um band along each pin edge free of its own wires on the layers next to
the pins' layer and, on the pins' layer, between the pins (72 nm clear of each
pin). Its pins reach 0.4 um in, past the band, where the slice's own wires
meet them, and the abstract opens the band on those three layers
(``flow/abstract_pins.py``). The deeper west pins then met the first M5 strap's
via pads at 0.3 um (186 end-of-line faults), so the first strap moved to
0.9 um; the north pins and their band cut the M5 straps short of the last
row's rail, so the core now ends two rows short of the north edge.

==================================  ============================================
Figure                              Value
==================================  ============================================
router violations                   0
global-route overflow               5 tracks after repair (12,501 at first)
setup WNS / TNS, extracted          +15.4 ps / 0
hold, fast corner, extracted        +9.0 ps
WNS at global route                 +12.5 ps (after repair)
cell area, utilization              25,204 um2, 73% of the rows
==================================  ============================================

Earlier runs of the same flow: +9.8 ps / +8.3 ps with 0.084 um pins and
per-pin holes in the abstract (this session, before the pin bands); +15.5 ps /
+8.2 ps with the bands and the first strap at 0.3 um (186 router faults).

Lane port budgets
-----------------

On the routed top, the slices' lane ports failed by up to 64 ps (runs/top-route.rst):
the slice kept the top's own lane budgets outside (330 ps and 370 ps), which
left nothing for the top's port buffers and strip and for the derates on the
top's longer tree. A trial of the slice with 50 ps more outside on its lane
inputs and 80 ps more on its lane outputs routed clean at +17.5 ps and
+8.1 ps, with +43 ps on ``rx_*`` inputs, +25.6 ps on ``tx_ready`` and
+17.5 ps on ``tx_*`` outputs inside the slice (the same ports had +47, +40 and
+29 ps with the top's budgets).
