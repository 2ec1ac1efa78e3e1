B0 by ECO
=========

B0 is the A0 layout of each level with the B0 stepping's rules met by an ECO on
the routed A0 database: 10 ps of hold uncertainty at every corner, 80 ps of
slew on data nets and 60 ps on clock nets, setup at 0 ps or better with the
22 ps uncertainty and 5% derates of A0, hold buffers at most 7% of the cell
area, and at most 3% of A0's instances added, resized or moved. The clock
tree, the SRAMs, the outline and the pins stay as they are.

``make LEVEL-b0`` runs ``eco/eco.tcl`` on a copy of the routed A0 database
(``build/LEVEL/final/final.odb``), then the flow's final stage, the GDS and,
for the slice, its views; the top's ECO reads the slice's B0 views. The ECO
extracts the layout, repairs slew and capacitance, then hold and setup under
the B0 constraints (``constraints/LEVEL_MODE_b0.sdc``), legalizes only what
it changed, routes the changed nets again and extracts, in up to three rounds
at the slice, stopping at the first round with nothing left. The slice keeps
every A0 cell in place: a resized cell that no longer fits where it stands
keeps its old size. The top first sizes the drivers of nets over the slew
limit, then repairs on the routed design in the router's own rounds, each
routed, extracted and kept only if it gains (the last section below; before
it the top took up to eight of the slice's rounds). The top's band is too
full for resized cells to keep their places, so there they are legalized
with the new ones.

Exposure at A0
--------------

Figures from the ECO's first extraction of the A0 layout under the B0
constraints (the flow's extraction, ``build/LEVEL_b0/eco/start_*.rpt``):

==============================================  ============  ============
Figure                                          Slice         Top
==============================================  ============  ============
pins over 80 ps of data slew                    37            333
hold ends under 0 ps at 10 ps uncertainty       0             12
(under 5 ps at A0's)
worst hold slack                                +0.6 ps       -3.0 ps
setup WNS                                       +13.1 ps      -0.4 ps
==============================================  ============  ============

The top's hold misses are all lane inputs of slices 3 and 1 (``rx_data``),
whose window between hold at the fast corner and setup at the slow corner is
narrow: the same ends are the top's worst setup ends after the repair.

What the ECO changed
--------------------

Counts from ``make eco-checks`` (``scripts/eco_checks.py touched``, the routed
A0 database before fill against B0's final layout, fill left out). The top's
first column is its first ECO (hold margin 2 ps, slew 5% under the limit,
three rounds), the second the one in the repository (hold margin 0, slew 3%
under the limit, five rounds):

==============================================  ============  ============  ============
Figure                                          Slice         Top, first    Top
==============================================  ============  ============  ============
A0 instances before fill                        103,715       146,350       146,350
cells added                                     33            632           469
cells resized                                   43            1,354         1,205
cells moved                                     0             96            80
instances touched (once each)                   76, 0.07%     1,991, 1.36%  1,675, 1.14%
SRAMs and slices moved                          0             0             0
hold buffer share, A0 and B0                    3.10%, 3.10%  5.38%, 5.37%  5.38%, 5.37%
==============================================  ============  ============  ============

Timing after the ECO
--------------------

==============================================  ============  ============  ============
Figure (flow's extraction, slow and fast)       Slice         Top, first    Top
==============================================  ============  ============  ============
rounds                                          2             3             5
setup WNS, TNS (ps)                             +12.3, 0      -8.6, -40     -5.7, -5.7
hold WNS (ps)                                   +2.2          +1.3          +0.2
pins over 80 ps of slew                         0             17            27
router violations                               0             0             0
==============================================  ============  ============  ============

The slice meets every B0 rule in the flow's extraction, and its B0 sign-off
run passes slack (+8.4 ps setup, +3.1 ps hold at 10 ps uncertainty), slew
(worst 78.0 ps against 80) and the frozen table (``runs/signoff.rst``). At
the top, the lane inputs of slices 3 and 2 (``rx_data``) have almost no room
between hold at the fast corner and setup at the slow one: at A0 the worst
reads -3.0 ps of hold under B0's uncertainty and -0.4 ps of setup. The first
ECO's hold repair downsized the input port buffer of one of them
(``input104572``, BUFx6f to BUFx2) and upsized its hold buffer, which cured
hold and cost 11 ps of setup; its slew repair (277 buffers, 299 resized
cells) cost the other five. With the hold margin at 0 and fewer slew
buffers, one end stays short (``u_slice3/rx_data[401]``, -5.7 ps). The slew
misses do not converge: each round wires the changed nets afresh and some
come back longer (46, 24, 19, 16 and 27 pins after rounds 1 to 5). Both are
open, with the window of the lane inputs (flat timing and port budgets) as
their cause; the sign-off figures of the top's B0 are in ``runs/signoff.rst``.

The clean build
---------------

The top of the runs above was synthesized against the run-5 slice's timing
view: its synthesis was not redone when the 230 um band changed the slice. A
clean ``make`` synthesizes it against the new slice's view (54,464 cells
against 54,378) and gives another layout, whose flow extraction reads
-5.77 ps setup on the slices' lane inputs and +8.56 ps hold, with 17,142 hold
buffers, 7.11% of the top's cell area, over B0's 7% before the ECO. The same
ECO on that build (``make lofa_iwf-b0`` in a clean checkout of commit
e9eb34b):

==============================================  ============================
Figure                                          Top, clean build
==============================================  ============================
A0 instances before fill                        150,535
exposure: pins over 80 ps, hold ends under 0    437, 0
cells added, resized, moved                     599, 638, 15
instances touched                               1,239, 0.82%
hold buffer share, A0 and B0                    7.11%, 7.10% (over 7%)
setup WNS, TNS after rounds 1 to 5 (ps)         0, -15.5, -15.8, -1.0, -19.0
pins over 80 ps after rounds 1 to 5             137, 68, 55, 45, 27
hold WNS                                        +0.2 ps
final setup WNS, TNS (flow, final stage)        -19.0 ps, -161 ps
==============================================  ============================

There the lane inputs meet setup under the slices' B0 views, and the slew
repair of the band's long nets costs the band's own paths (way rows and SRAM
inputs, -19.0 ps). The ECO keeps its last round, which here is not its best
(round 4 read -1.0 ps). Keeping the best round, repairing slew without
taking setup below the margin, and a hold buffer count that leaves room under
7% are the next steps; none of the top's B0 figures has been through the
sign-off command.


The closure layouts
-------------------

The layouts of ``runs/closure.rst`` (the slice's rail ends and lane inputs,
the top's 8 ps setup margin and the search responses' cells) give the ECO far
less to do. Two changes to it came with them: the slice aims its slew repair
10% under the limit (at 5% three rounds left 4 pins over 80 ps), and a cell
whose new size does not fit is set back at its old place as well as its old
size (the swap keeps a flipped cell's origin, so one inverter in an S row
had moved by 0.162 um against the frozen placement). The top takes up to
eight rounds. Figures from ``make lofa_slice-b0 lofa_iwf-b0`` at 4 threads
and ``make eco-checks``:

==============================================  ============  ============
Figure                                          Slice         Top
==============================================  ============  ============
A0 instances before fill                        102,637       145,122
exposure: pins over 80 ps                       18            316
exposure: hold ends under 0 at 10 ps            0             0
exposure: worst hold, setup WNS (ps)            +2.9, +9.4    +7.2, +16.5
rounds                                          2             6
pins over 80 ps after each round                5, 0          19, 8, 13, 7,
                                                              1, 0
setup WNS after each round (ps)                 +9.3, +9.3    +5.9, +4.1,
                                                              +3.6, +3.5,
                                                              +3.7, +3.8
cells added, resized, moved                     70, 86, 0     283, 252, 2
instances touched                               156, 0.15%    535, 0.37%
hold buffer share, A0 and B0                    2.72%, 2.72%  5.90%, 5.90%
final setup, hold (flow, final stage, ps)       +11.8, +3.2   +3.8, +4.1
router violations                               0             0
==============================================  ============  ============

Both levels meet every B0 rule in the flow's extraction. At the top the slew
repair of the first round takes most of the setup margin (+16.5 to +5.9 ps);
a trial with the slew aimed 10% under the limit did worse (60, 25, 15, 13,
28 and 5 pins over 80 ps after six rounds, setup down to -3.3 ps in the
fifth). The rounds still route changed nets afresh, and some come back
longer, so the count does not fall in every round; the loop keeps its last
round, which here is clean. The sign-off figures of both levels' B0 are in
``runs/signoff.rst``.

The layout of the 7-cycle SA search
-----------------------------------

On the layout of ``runs/closure.rst`` with the segmented slice abstract, the
top's ECO was clean after two rounds (13 pins over 80 ps after the first,
none after the second): final setup +7.64 ps and hold +5.95 ps, 341 of
141,572 instances touched (0.24%), hold buffer share 4.53%. That layout was
then replaced by the one of the 7-cycle SA search (``runs/search-engine.rst``),
on which the top's ECO has not converged.

The start is harder: 507 pins over 80 ps (setup +15.6 ps and hold +5.3 ps at
10 ps of uncertainty in the ECO's extraction). The first round rerouted 364
nets, and the router's first call left one short on M6 at the west pin edge
of endpoint bank 1's SRAM (x = 202.8 um, y = 326.5 um); the extraction
refused the layout (2 faults). A second call now follows in that case
(``eco/eco.tcl``), which closed it. After the first round 173 pins remain over
80 ps, up to 187 ps at the inputs of the repair's own buffers, and setup is
-16.0 ps at lane 2's ``flight_valid[0]``. In the second round the router left
58 violations, all on M6 along the same pin edge (x = 202.8 to 203.6 um,
y = 300 to 327 um), and further calls on the same wires left 29. With the
violating nets' wires removed before each further call the route closed, but
setup fell to -39.4 ps at 26 ends (lane 3's ``way_row``) and 171 pins stayed
over 80 ps, up to 270 ps. In the third round three calls left 66, 57 and 4
violations, and the stage stopped (``make lofa_iwf-b0`` at 6 threads on
commit 3e8e7d3; the last call now keeps the violating wires, so that such a
stop reports them as violations rather than as open nets). A trial
that routed every signal net afresh in each round (the clock tree kept its
wires) read +9.0 ps setup after the first round but 568 pins over 80 ps, and
was stopped in its second.

The cause lies at the endpoint SRAMs' pin edges in the band's middle column,
where the slew repair's buffers and the A0 wires compete for M6 and the
routes that come back are long. B0 of the top is open on this layout: no
ECO run has met the slew rule with setup met.

Sizing first, and the repair on the routed design
-------------------------------------------------

Two probes on the same A0 layout (commit a74e815) found where the setup went.
The slice's kind of round repairs slew first with ``repair_design``, which
buffers: 393 buffers and 309 resized cells for the 507 pins over 80 ps (289
nets). Timed before routing, with extracted wires for the untouched nets and
the repair's estimates for the new ones, setup fell from +16.2 ps to
-87.9 ps at lane 2's ``way_row[15]``; that path runs from MAC bank 0's
``row[19]`` register to the lane through eleven buffers, four of them new, at
35 to 61 ps each. Routed, the same repair left 49 router violations after a
whole call, on M2 to M6 at x = 199 to 204 um, y = 304 to 394 um: the middle
column's east edge, at the west pin edge of endpoint bank 1's SRAM and in the
strip below endpoint bank 3. Both probes read the slices' A0 views, so their
start reads +16.2 ps where the ECO, on the B0 views, reads +15.6 ps. The router's own rounds
(``repair_routed_timing``, which undoes a round that loses) undid both of its
rounds with that repair first (setup -61.0 and -60.9 ps after routing).

Most of these nets are driven by small buffers (BUFx2 to BUFx5) over
distances of 37 um at the median, across an SRAM; a stronger driver cures
their slew without new cells or longer wires. ``eco/eco.tcl`` now sizes first
at the top (``ECO_SIZE_FIRST``): each driver of a net over its limit takes the
smallest cell of its own function, no smaller than it, that brings every pin of
the net under the limit less 3%, keeps its input net under it too and keeps
setup slack through it at 12 ps or what it had; registers, clock cells, SRAMs,
slices and ports keep their size. Then the level's hook runs the router's own
rounds, with clock nets and their drivers ``dont_touch`` and setup repair
without moves, clones, removals or rebuilt logic. Figures from
``make lofa_iwf-b0`` at 4 threads (commit 3365033) and ``scripts/eco_checks.py``:

==============================================  ============================
Figure                                          Top
==============================================  ============================
A0 instances before fill                        138,389
exposure: pins over 80 ps, nets                 507, 289
exposure: hold ends under 0 at 10 ps            0
exposure: worst hold, setup WNS (ps)            +5.3, +15.6
sizing: drivers tried, sized                    286, 272
after sizing: pins over 80 ps, setup, hold      49, +15.6 ps, +5.3 ps
router's rounds: pins at or over the limits     101 at its start, 2, 0
ECO end (full extraction): setup, hold          +15.6 ps, +5.3 ps
ECO end: pins over 80 ps, capacitance misses    0, 0
router violations (``eco/drc.rpt``)             0
cells added, resized, moved, removed            111, 355, 55, 0
instances touched                               469, 0.34%
hold buffer share, A0 and B0                    3.29%, 3.28%
final setup, hold (flow, final stage, ps)       +18.02, +5.30
ECO stage time                                  106 s
==============================================  ============================

At 8 threads, the count that ``make signoff`` uses, both levels' ECOs give the
same ``eco.odb`` byte for byte as at 4.

The router's rounds count pins at or over the limits by their own quick
extraction, hence 101 at their start where the full extraction of the sized
layout reads 49 over. 52 of the moved cells were also resized. The
picture ``runs/lofa_iwf_b0_routed.png`` is this B0 layout
(``make lofa_iwf-b0-routed-picture``). The slice's
ECO is unchanged (its ``eco.odb`` is the same byte for byte). The sign-off
figures of the top's B0 are in ``runs/signoff.rst``.
