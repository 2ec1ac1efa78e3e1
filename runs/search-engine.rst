Search engine size and timing
=============================

Two runs decided the search engine's structure. Both used the project's
synthesis settings at the slow corner; cell counts are of the synthesized
netlist of ``lofa_search`` alone or of the top with the slices as blocks.

Size
----

The first version let every queued search of a lane request banks, kept a
result register per bank for every field and copied each request through a
FIFO into slots. It came to 87,276 cells at eight lanes, past the top's share
of the size bar. The second version offers one waiting search per lane per
cycle, in rotation over the lane's entries, writes a request straight into one
of eight clock-gated entries (one per credit), returns only a hit bit and the
61 bits a lane needs, and compares the source in the lane.

==========================  ==========  ==========  ==========  ==========
Figure                      8 lanes,    8 lanes,    4 lanes,    4 lanes,
                            first       second      first       second
==========================  ==========  ==========  ==========  ==========
``lofa_search`` cells       87,276      55,241      48,602      29,643
registers                   21,785      18,344      12,861      9,756
cells per lane              7,964       5,367       7,964       5,367
saturation, searches per    0.563       0.587       0.664       0.739
cycle per lane
==========================  ==========  ==========  ==========  ==========

A lane needs 0.5 searches per cycle at 256-byte frames. The block is built with
four lanes.

Timing
------

The first top placement (runs/index.rst, -439 ps) had its worst logic paths
from an SRAM's read data through the 61-bit compare beside the bank, across the
band, into the lane's result registers (-404 ps: 240 ps SRAM clock-to-output,
the compare ending at 487 ps, then the crossing and a 24-load select ending at
1,099 ps against 695 ps required). Other paths over 100 ps: the lane's hit and
index registers, the MAC address pins, the response and SA report registers
and the writer's read data.

The fix registers the compare result and the whole row beside each bank,
behind one clock gate, adds a compare stage in the lane, reads refusals and the
writer's grant from the banks' registers, and arbitrates and reads an endpoint
bank in one cycle. The top grew from 45,040 to 49,045 cells (with the slice's
slow view), and the synthesis estimate went from -12 ps to +1 ps.

==========================================  ======  =====
Uncontended latency, slice register out     before  after
to slice register back (cycles)
==========================================  ======  =====
SA search                                   7       8
DA search, endpoint read and check          11      11
group C-DA (no bank search)                 8       7
==========================================  ======  =====

The SA search now takes 8 cycles against the plan's 7. Its answer only retires
the request in the lane, so frame latency is set by the DA search, which keeps
11 cycles. Bench figures after the change: workload 1000, 256-byte 999, one
endpoint 996 beats per kcycle.

A trial placement of the new RTL without placement guidance gave -254 ps, with
the lanes' search logic placed in the west strip up to 360 um from the banks;
holding each bank's logic in its pair channel brought the bank hit path to
-50 ps. Placement regions for the band are the next step (top placement
record).
