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

Band timing in RTL
------------------

The top placement record lists the band's paths that placement does not
close. Most of them were changed in the RTL without adding a cycle to any
search, because every extra cycle of the DA search or of the search credits
was seen in the throughput runs: with a register stage at the band's edge on
the search request, response and credit, and the endpoint arbitration and
address select in separate cycles, ``+test=workload256`` fell from 999 to 994,
``+test=one_endpoint`` from 996 to 981 and ``+test=short`` from 897 to 827.
Registering the lanes' grants per row cost ``+test=short`` another 19. The
changes kept are these:

* The search request lands in a register outside the search block, which is
  the lane's arrival stage, and the lane writes its entry from it a cycle
  later. Commands, map accesses and map answers land in or leave from
  registers outside the configuration unit in the same way, and a reply is
  registered once more there, which costs one cycle per command.
* Each pair of MAC banks holds a copy of every lane's key, loaded when either
  bank grants the lane, and the bank selects the key while it reads. The select
  uses four copies of the delayed grant.
* Each bank registers its own copy of the reset, of the clearing and of the
  clearing row. The search block takes its reset a stage earlier, like the
  slices, and each lane registers its own copy.
* The writer's grant and read data are ORed over each row of banks and
  registered, two cycles more on an age step that writes.
* A lane presents its endpoint request already decoded to one bank, and the
  endpoint bank's address is one AND-OR of the clearing row, the port row and
  the winner's row.

The search responses and credits still leave from the lanes' registers, and
the lanes' grants and the endpoint read are unchanged. The SA search keeps 8
cycles and the DA search 11 (12 in the frame latency table).

The top was synthesized and placed in a build folder of its own with the slice
views of the top placement record, on 4 threads. Run 2 left the reply
registered in the configuration unit alone, and runs 1 and 3 moved the reply
register out of the unit; run 1 also lacked the four grant copies.

======================  ==================  ===================  ========  ========  =====
Run                     Placement (ps)      Global route (ps)    Overflow  Cells     SLVT
======================  ==================  ===================  ========  ========  =====
committed RTL           -180.1 / -8,946     -328.6 / -157,550    47        97,337    17.6%
run 1                   -158.9 / -2,207     -288.8 / -45,677     7         102,532   18.2%
run 2                   -309.9 / -6,177     -459.1 / -41,063     6         103,491   25.6%
run 3                   -316.1 / -10,141    -401.2 / -75,223     28        102,833   21.0%
run 4, as committed     -171.1 / -2,438     -315.5 / -46,364     35        102,810   18.0%
======================  ==================  ===================  ========  ========  =====

Synthesis of run 4 gave 54,009 cells (19,711 flops) against 49,027 before.
Figures are WNS and TNS, overflow is the last count of the placement step's
global route. In run 4 the paths of the record through the key, the clearing,
the writer's read data and grant, the endpoint address and the reset are no
longer among the 20 worst. What fails is the register placement at the band's
edge and the scan ports:

::

  answer_valid[2]$_DFF_P_/D                      687.22  858.33 -171.11
  scan_out[31] (output)                          681.67  841.68 -160.01
  slice_map_wr_valid[2]$_DFF_P_/D                686.16  788.43 -102.27
  cfg_req_data[55]$_DFFE_PP_/D                   689.57  789.71 -100.13
  u_slice3/srch_req_credit[0] (lofa_slice)       582.98  680.06  -97.08
  u_search.g_lane[3].u_lane.bank_row[12]/D       690.60  771.37  -80.78
  u_search.g_mac[15].u_bank.u_sram.u_ram/addr_in 668.70  743.65  -74.95

The edge registers (``srch_req_*``, ``cfg_req_*``, ``slice_cfg_rsp_*``,
``slice_map_wr_*``, ``answer_*``) belong to no placement region, and the
placer draws them toward their logic rather than toward the slice's pins, so
runs with the same structure differ by more than 150 ps. They need places at
the band's edge facing their slice. The lane's operand select and index hash
(``bank_row``) and the MAC address select were not changed. Clock tree,
routing and sign-off timing were not run.

SA round trip
-------------

Without contention the SA search took 8 cycles against the requirements' 7.
After the band-edge register the search lane has six stages: presentation
(``present_ways``), grant (the banks' grant registers and ``bank_row``), the
bank read, the banks' compare and row registers, the lane's result registers
(``way_hit``, ``way_row``) and the response register (``rsp_valid``). The lane
decided an SA answer at the result stage, from ``complete``, which waits for
``way_hit``. The compare registers beside each bank added a stage in front of
the result stage and took none out, so every answer left a cycle later.

The timing of the first placement rules out the obvious cures. Removing the
compare register again gives back the -404 ps path from the SRAM through the
compare and across the band, and deciding completion from the banks' hit bits
in the lane's compare stage would put the band crossing in front of the entry
state and the response select. An SA answer needs neither, because it carries
only the tag, and a search whose two halves were read in the same cycle
completes whether or not either hits. Uncontended searches always read both
halves in the same cycle. The lane now sends the answer from its compare stage
when both halves are there, or when the other half has already missed. The
inputs are the lane's own ``compare_valid``, ``compare_entry`` and entry state,
so no path across the band changes. The learn report and the DA search keep
the result stage, and an answer that meets an endpoint check or a waiting
answer still leaves from there. ``result_answered`` stops the result stage from
answering the same search again, and the assertion
``a_early_answer_completes`` checks that every search answered early does
complete there.

The search block's bench (``tb/search/lofa_search_tb.sv``) times searches on
every lane at the block's own ports, with nothing else in flight. It failed on
the previous RTL with 12 errors, every SA search reading 8 cycles. The block's
testbench cannot time a search, since the slices' search ports lie inside the
design and the sign-off's design check refuses a bench that reaches there
(``bench/inside``, 28 places, tried once and withdrawn).

The top was synthesized and laid out to the final stage in a build folder of
its own with the committed slice views, on 4 threads; the build at 8 threads
in the project's own build folder gave the same final DEF byte for byte. The bench figures come
from ``signoff run signoff/lofa_iwf.toml --only design,bench`` on each RTL.

=====================================  ==================  ==================
Figure                                 before              after
=====================================  ==================  ==================
SA search, miss or hit, each lane      8                   7
SA search a cycle after a DA search    8                   7
DA search with its endpoint read       11                  11
workload, 256-byte, one endpoint       1000, 1000, 1000    1000, 1000, 1000
backpressure, short                    445, 909            445, 908
synthesized cells, registers           54,370, 19,872      54,675, 19,876
synthesis estimate                     +1.3 ps             +2.6 ps
placement setup, hold                  +16.91, +12.33 ps   +22.37, +12.59 ps
global route setup, hold               -1.53, +10.05 ps    -6.41, +9.59 ps
final setup, hold                      +8.14, +10.95 ps    +22.28, +10.30 ps
cells after layout, SLVT               116,949, 16.5%      113,766, 17.6%
=====================================  ==================  ==================

The bench figures are the lowest lane's beats per kcycle. The 1 beat lost on
``+test=short`` (frames under 256 bytes, which may stall on bank conflicts) was
not traced. The new registers are ``result_answered``, one per lane. At the
final stage the worst setup paths are the slices' ``tx_ready`` inputs and
``tx_data`` outputs against their port budgets, and the worst hold paths are
scan inputs at the 10 ps hold margin. The search lanes' own endpoints stand well
clear:

::

  u_slice0/tx_ready[0] (lofa_slice)                       994.57  972.30   22.28
  tx_data[295] (output)                                   828.59  803.11   25.48
  u_search.g_lane[0].u_lane.rsp_valid$_DFF_P_/D          1190.12 1120.86   69.26
  u_search.g_lane[2].u_lane.waiting[7]$_DFF_P_/D         1197.05 1116.88   80.17
  u_search.g_lane[0].u_lane.result_answered$_DFF_P_/D    1190.63 1019.82  170.80

On the final layout of the previous RTL the response register read +84.9 ps
and the waiting bits +81.5 ps. At placement the worst path ends at lane 1's
``pending`` bits (+22.37 ps). At global route, before the repair on extracted
wires, it is the map-write register ``slice_map_wr_data[31]`` (-6.41 ps), which
the repair closes. The router reported no violation. Equivalence, netlist
simulation, mutants, the early sign-off and the whole sign-off were not run.
