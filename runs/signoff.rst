Sign-off runs
=============

Each level's whole sign-off, ``signoff run signoff/LEVEL.toml --record``, in
both modes at the slow, typical and fast corners: the slice on its routed
database of commit e5fa641 (4 threads), the top on run 4 of its back end
(commit 95db55c, 6 threads, runs/top-route.rst). The figures of each recorded
run are in ``runs/signoff.csv``. The slice's run predates the bench's tests of
commit 371d674; its layout is the one that the top uses.

Slice
-----

The slice passes every check. Setup slack is +27.2 ps and hold slack +9.0 ps
(fast corner); the largest clock-pin slew is 33.7 ps, and the skew at the
port registers is at most 17.3 ps against 37 ps. The static drop is 0.398% on
VDD and 0.370% on VSS against the slice's 0.5%, at 101.3 mW on the mixed
workload (TT). Five mutants survive the testbench (all draw: the map's way
data, the configuration opcode, a counter bit, the IPv4 version byte; control
draw: the header builder's valid), which the checks' bars still pass.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  crossings    4 of 4 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  bench        13 of 13 items passed, 500 s
    PASS  equiv        6 of 6 items passed, 697 s
    PASS  electrical   13 of 13 items passed, 955 s
    PASS  parasitics   3 of 3 items passed, 958 s
    PASS  corners      11 of 11 items passed, 965 s
    PASS  slack        36 of 36 items passed, 965 s
    PASS  coverage     3 of 3 items passed, 966 s
    PASS  rtl          6 of 6 items passed, 1127 s
    PASS  macros       7 of 7 items passed, 1215 s
    PASS  power        3 of 3 items passed, 2098 s
    PASS  routing      6 of 6 items passed, 2239 s
    PASS  ir           2 of 2 items passed, 2344 s
    PASS  gatesim      20 of 20 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2496 s
    PASS  mutants      2 of 2 items passed, 2683 s
    PASS  exceptions   3 of 3 items passed, 3620 s
    PASS  constrained  19 of 19 items passed, 3624 s
    PASS  clocks       10 of 10 items passed, 3624 s
    PASS  sdc          22 of 22 items passed, 3626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lofa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top's run passed setup and hold in both modes at every corner (36
items), LVS, the grid, power, equivalence with the synthesized netlist and the
RTL, crossings, the bench on the netlist and the mutants. It failed slew on 823
pins at SS (454 at TT, 381 at FF), all on nets that the router detoured round
the crowded middle of the band, and 10 M4 end-to-end spacing markers in the
sampled DRC windows, at the west pins of the slices' VNI SRAM models. When this
record was written the run was still in its routing and IR checks and in the
timing audit (exceptions, constrained, clocks, sdc), so its verdict line and
its figures in ``runs/signoff.csv`` are not part of this record, and the own
targets script, which reads the run's IR figures, was not run on the top.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  bench        14 of 14 items passed, 130 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 296 s
    PASS  crossings    7 of 7 items passed, 386 s
    PASS  gatesim      20 of 20 items passed, 548 s
    PASS  placement    4 of 4 items passed, 558 s
    PASS  grid         7 of 7 items passed, 878 s
    PASS  mutants      2 of 2 items passed, 1297 s
    FAIL  drc          3 of 4 items passed, 3257 s
    PASS  macros       11 of 11 items passed, 3593 s
    PASS  power        4 of 4 items passed, 3915 s
    PASS  parasitics   3 of 3 items passed, 4263 s
    FAIL  electrical   7 of 13 items passed, 4263 s
    PASS  slack        36 of 36 items passed, 4270 s
    PASS  corners      11 of 11 items passed, 4272 s
    PASS  lvs          7 of 7 items passed, 4508 s
    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (144.77, 677.49) in lofa_iwf, (144.74, 677.49) in lofa_iwf, (144.77, 675.19) in lofa_iwf 
    fail slew/func/SS: 823 pins over; worst load_slew92977/A 0.3544 ns (at most 0.11), _073589_/B3 0.3468 ns (at most 0.11)
    fail slew/func/TT: 454 pins over; worst load_slew92977/A 0.3472 ns (at most 0.11), _073485_/C2 0.3309 ns (at most 0.11)
    fail slew/func/FF: 381 pins over; worst load_slew92977/A 0.3437 ns (at most 0.11), _073485_/C2 0.3274 ns (at most 0.11)

