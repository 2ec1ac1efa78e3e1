Closure on the 230 um band
==========================

Four classes that kept the layouts of record (runs/top-route.rst, run 6, and
runs/signoff.rst) from a sign-off pass, each traced to its cause and fixed at
it. Builds are ``make synth-LEVEL LEVEL-final LEVEL-gds`` at 8 threads from a
clean build folder; timing is the flow's extraction at the slow corner for
setup (5% derates, 22 ps of uncertainty) and the fast corner for hold.

The slice's drop on VSS
-----------------------

Failing line (slice A0 sign-off, runs/signoff.rst)::

    OPEN  ir  1 of 2 items passed
          drop/VSS: 0.569% (at most 0.5%)

The sign-off's voltage file puts every cell over 2.9 mV in one cluster: clock
leaf buffers 113 to 116 and 122, a few flops and repeaters at x 316.9 to 318.4
um, y 33 to 43 um, in the short rows between the east SRAM pair's halo and the
slice's east edge. Everywhere else the worst cell dropped 2.33 mV (0.33%),
also at a row end (x 152 um, beside the halo of the second pair's east SRAM).

Cause: a row is fed from its M1 and M2 rails (18 nm wide) only where an M5
strap's via stack lands on them, every 2.7 um. The grid keeps its straps out
of each SRAM's halo, and dropped the stacks of the strap at x 316.84 um on 29
VSS rails (PDN-0195, too close to the halo's edge), so these rows ran 2.6 um
past their last feed on the rails alone, and the clock leaves there drew their
current over that length. The row ends beside the sixteen halo edges run 0.3
to 2.6 um past their last stack.

Fix (flow/power_slice.tcl): after the grid, each row piece keeps cells within
RAIL_END_REACH = 1.2 um of the outermost stack on both of its rails, by
placement keep-outs from the row's end cap to that reach: 2,020 keep-outs,
341.8 um2 (1% of the slice). The final stage drops the keep-outs before fill
(flow/final.tcl): the first build left them unfilled, and the sign-off's lvs
check found 243 n-well pieces that reached no tap.

The top's lane inputs
---------------------

Failing lines (top A0 sign-off, runs/signoff.rst, and a clean build)::

    FAIL  slack  setup/func/SS: -0.005596 ns, rx_data[407] to u_slice0/rx_data[407]
    flow: -5.77 ps at u_slice0/rx_data[403]

On the clean build every worst path into a slice's lane input ran through a
hold buffer at the top: 4,459 of the top's 17,142 hold buffers stood on lane
inputs (3,787 of them BUFx4), and the one on rx_data[403] took 42.3 ps at the
slow corner. The fast-corner hold path into u_slice1/rx_data[402] shows why:
the slice's view asks for 143.2 ps of hold at its pin, the top's only cell is
the port buffer (17.6 ps), and the slack was +8.56 ps against the top's repair
margin of 10 ps. At the fast corner the slices' registers stand after the
band's reference register, since the spine's padded branches (lightly loaded
BUFx12f at 9.4 ps each fast, 12.5 slow) scale less from corner to corner than
the band's loaded tree (14.5 fast, 24 slow).

Fix (constraints/lofa_slice_ports.sdc): a lane input (rx_* and tx_ready) may
come 15 ps early at the slice (``-min -15``), so that the slice's short paths
behind each pin take that hold delay on their own, and the long paths behind
the same pin keep it out.

====================================  ==============  ==============
Figure                                before          after
====================================  ==============  ==============
slice, flow setup / hold              +5.5 / +7.7     +10.9 / +8.2
slice, hold buffers                   not counted     6,234 (2.72%)
top, flow setup / hold                -5.77 / +8.56   -1.82 / +10.52
top, hold buffers                     17,142 (7.11%)  9,365 (4.10%)
top, worst endpoint                   u_slice0/       u_slice2/
                                      rx_data[403]    srch_rsp_ep_addr[19]
====================================  ==============  ==============

The top's setup margin
----------------------

The clean build's last miss, -1.82 ps, was a search response from the band's
lane 2 into slice 2 through 24 repeaters. The sign-off's extraction had read
6 ps less than the flow's on the lane inputs of the layout of record, and
B0's hold and slew repair takes setup from the band's paths (runs/eco-b0.rst),
so the top now repairs setup with 8 ps in hand (SETUP_SLACK_MARGIN = 8 in
flow/lofa_iwf.mk). That build read -23.84 ps (-52.7 ps in all) on the
responses to slices 0 and 2: a different placement, and the next class.

The search responses' cells
---------------------------

The worst path of that build, u_search.g_lane[0].u_lane.rsp_ep_addr[15] to
u_slice0's pin, leaves its register at (213.9, 335.6) um in the band, runs
west to the strip and south to an inverter at (26.7, 124.7) um in the channel
under slice 1, then north again to the far-slice repeater at the band's edge
(90.9, 238.7) and down to slice 0: 500 ps of wire through 24 repeaters. The
inverter had no group: flow/regions_top.tcl gave each logic cell the group
whose registers or SRAM its output reaches, and a response's last cells reach
only a slice's pin.

Fix (flow/regions_top.tcl): a cell whose output reaches no group joins the
group of the registers that drive it, where that is one; fixed cells (the
far-slice repeaters) stay out. 561 of 1,134 such cells join a group.

====================================  ==============  ==============
Figure (top, SETUP_SLACK_MARGIN 8)    before          after
====================================  ==============  ==============
setup after the tree's repair         -154.7 ps       +9.9 ps
setup at global route                 -89.1 ps        -3.3 ps
routed, before repair on wires        -29.4 ps        +17.0 ps
final setup / TNS                     -23.84 / -52.7  +16.53 / 0
final hold                            +11.61 ps       +12.16 ps
pins over a limit, router violations  0, 0            0, 0
components before fill                150,476         145,122
hold buffers                          not counted     13,403 (5.90%)
====================================  ==============  ==============

The spine of the last build (flow/spine_top.tcl, at the tree step): 45 cells,
pads slice 0 16, slice 1 12, band 1, slice 2 3, slice 3 0; branches 532.4 to
540.7 ps slow and 364.0 to 373.5 ps fast.

The top's drop at the slices
----------------------------

Failing lines (top A0 sign-off on the layout of the previous section)::

    FAIL  ir  0 of 2 items passed
          drop/VDD: 3.37% (at most 2.5%)
          drop/VSS: 3.42% (at most 2.5%)

Only four nodes were over 1%, one for each slice, at the slice's centre on M1
(23.4 to 24.0 mV); every other instance of the top dropped at most 6.1 mV
(VDD) and 6.8 mV (VSS). Each slice counts with the 101.5 mW of its own
sign-off run.

Cause: the drop analysis gives each instance one node, at the average of its
supply pin shapes, joined by a near-zero resistance to a terminal at the
middle of each pin shape. The slice's abstract had each M6 supply strap as
one pin shape 329 um long, so the whole of a slice's 145 mA entered the top's
grid at the middle of its 20 straps, at the slice's centre column, and ran
along 0.288 um of M6 to the nearest M7 straps. In the layout the slice's M6
straps take their current from the M5 straps below along their whole length.

Fix (flow/abstract_pins.py, flow/lofa_slice.mk): the abstract writes each
M6 supply strap as abutting pieces one top M7 strap pitch long (10.8 um), cut
midway between the top's straps (4.5 um modulo 10.8 um in the slice's frame),
so that each top strap that crosses a slice takes its share. The metal is the
same, and the top's power grid came out unchanged (the same special nets).

An own analysis of the final DEF before the change (OpenROAD's
analyze_power_grid, the sign-off's layer resistances, the slices at 101.5 mW
each and every other instance at zero) read the slice nodes so:

==================================  ==================  ==================
Slice node voltage, VDD             whole-width straps  10.8 um pieces
==================================  ==================  ==================
u_slice0                            0.67656 V           0.69852 V
u_slice1                            0.67620 V           0.69790 V
u_slice2                            0.67639 V           0.69798 V
u_slice3                            0.67641 V           0.69847 V
==================================  ==================  ==================

An earlier analysis of the same kind (every other cell at its default
activity) gave the same slice node voltage with the abstract's M1 and M2
supply shapes as without them, so those shapes play no part.

The top's layout moved with the new abstract, although the synthesized
netlist, the floorplan and the grid are the same: the placer and router see
the slice's supply pins as pieces now. The first build read +1.24 ps at the
final stage on slice 0's tx_data ports, where the repair on extracted wires
had stopped at +9.0 ps by its own reading, with 8 ps in hand as asked. A fresh
extraction of the repair's own database, before fill, read +1.24 ps too, so
the gap is the repair's working estimate, not fill. The repair on extracted
wires now aims at 16 ps (ROUTE_REPAIR_SETUP_MARGIN in flow/lofa_iwf.mk); the
other stages keep 8 ps. Its own reading was then +15.45 ps and the final stage
+8.14 ps. Letting it route a round for any gain changed nothing (its rounds 2
and 3 were undone).

====================================  ==================  ==================
Figure (top A0, flow)                 previous section    segmented abstract
====================================  ==================  ==================
setup after the tree's repair         +9.9 ps             +9.93 ps
routed, before repair on wires        +17.0 ps            +1.56 ps
final setup / TNS                     +16.53 / 0          +8.14 / 0
final hold                            +12.16 ps           +10.95 ps
final worst setup endpoint            MAC bank address    slice 0 tx_data
hold buffers (make eco-checks)        13,403 (5.90%)      10,035 (4.53%)
====================================  ==================  ==================

The top's whole sign-off of the later layout of the 7-cycle SA search
(``runs/signoff.rst``), which has the same abstract, reads the drop at 0.78%
on VDD and 0.76% on VSS (5.45 mV at a clock buffer in the band); the slice
nodes read 1.5 mV.

The B0 ECO on this layout (make lofa_iwf-b0) was clean after two rounds:
final setup +7.64 ps and hold +5.95 ps at B0's 10 ps of uncertainty, 341 of
141,572 instances touched (0.24%), hold buffers 4.53%.
