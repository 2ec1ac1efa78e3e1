Slice placement
===============

``make lofa_slice-placed`` on the synthesized slice with the 48-word delay
FIFO, 8 threads: floorplan, scan flop swap, power grid, global placement, chain
stitching, then repair and detailed placement with B0's margins (80 ps on data
nets, 10 ps of hold margin). Timing is at the slow corner with 5% derates,
22 ps of setup uncertainty and ideal clocks; hold at the fast corner.

==================================  ============================================
Figure                              Value
==================================  ============================================
outline                             318.8 x 108.0 um, 8 SRAMs on the south edge
utilization, scan netlist           57.9% of the core left free by SRAMs
utilization, placed                 67.5% (floorplan check), 69.6% (placer)
cells placed                        87,980, of which SLVT 7.8%
scan chains                         8, of 4,127 to 4,128 flops
WNS / TNS, placement estimate       +35.5 ps / 0
WNS / TNS, global-route estimate    -4.3 ps / -4.3 ps
hold, fast corner                   +10.0 ps after 687 hold buffers
global-route overflow               0 after the router's iterations
B0 exposure, pins over 80 ps        69 report lines (``slew_80ps.rpt``)
run time                            about 45 s for all stages, 1.5 GB
==================================  ============================================

The floorplan check and the early sign-off (``make lofa_slice-early``: lock,
placement taps, sdc, constrained and exceptions in both modes) pass.

The worst global-route path in the first run of this floorplan ran from the
``rst_n`` port into the synchronous resets of the transmit registers; the port
fanned out to every reset flop with 55% of the period spent outside. The slice
now registers its reset once at the port (the top sends its copy one stage
earlier), and the worst paths are inside the lane's header builder and FIFO
read select, with about 36 ps to spare at the placement estimate.

Not run: clock tree, routing, extraction, and any sign-off timing; the figures
above are the placer's estimates.
