Top placement
=============

``make lofa_iwf-placed`` after ``make synth-lofa_iwf``, with the slice's views
from its placed database, 8 threads. Timing at the slow corner with 5% derates,
22 ps of setup uncertainty and ideal clocks; hold at the fast corner.

First netlist
-------------

The first top netlist (the search engine before its registers beside the banks)
placed at -439 ps WNS and -102.6 ns TNS, with 85,205 cells. The worst paths:

* ``scan_out[27..31]`` and slice 3's ``scan_in`` pins, -400 to -483 ps: in
  operation the scan ports had 40% of the 740.7 ps period outside, and slice 3
  sits a block height from the south edge.
* ``u_search.g_lane[*].u_lane.result_row``, -404 ps: SRAM read, compare beside
  the bank, then the band crossing into the lane, in one cycle (search engine
  run record).

The scan ports now keep a token 5% outside in operation (40% in shift), and
the search engine registers its compare beside each bank.

Current netlist
---------------

==================================  ===========================================
Figure                              Value
==================================  ===========================================
outline                             347.3 x 694.7 um, twice as tall as wide
strips, channels                    14.3 um strips, 10.8 um channels
synthesized cells                   49,027 (17,595 flops, 24 macros incl. slices)
cells placed                        101,141, SLVT 22.8%
WNS / TNS, global-route estimate    -262 ps / -27.1 ns
hold, fast corner                   +11.1 ps
global-route overflow               1,883 tracks on 1,853 edges, not cleared
==================================  ===========================================

The worst endpoints are a MAC bank's SRAM input pins (``u_search.g_mac[7]``,
-278 ps), ``scan_out`` ports of slice 3's chains (-142 to -193 ps with the 5%
share) and slice 3's block pins (-142 ps). A trial placement of the same
netlist shows the cause: the placer puts the lanes' search logic in the west
strip beside the slices, up to 360 um from the banks, and draws each bank's
compare logic towards it; holding a bank's logic in its pair channel brought the
bank hit path to -50 ps. The fix is placement regions for the band's logic,
found by query, which are not in the flow yet.

The floorplan check and the early sign-off (lock, taps, sdc, constrained,
exceptions in both modes) pass on this placement. Not run: clock tree,
routing, any sign-off timing.
