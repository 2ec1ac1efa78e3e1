Sign-off runs
=============

Each level's whole sign-off, ``signoff run signoff/LEVEL.toml --record``, in
both modes at the slow, typical and fast corners, both at commit 91b9874 or
later with the same layouts: the slice on its routed database of commit
e5fa641 (12 threads), the top on run 5 of its back end (6 threads,
runs/top-route.rst). The figures of each recorded run are in
``runs/signoff.csv``.

Slice
-----

The slice passes every check. Setup slack is +27.2 ps and hold slack +9.0 ps
(fast corner); the largest clock-pin slew is 33.7 ps, and the skew at the
port registers is at most 17.3 ps against 37 ps. The static drop is 0.398% on
VDD and 0.370% on VSS against the slice's 0.5%, at 101.3 mW on the mixed
workload (TT). Two mutants survive the testbench, both in the set drawn from
all the logic (the map's way data bit 60, the configuration's write opcode
constant); the checks' bars pass at 28 of 30 and 20 of 20. This run was made
again after the search retry of commit 91b9874, since the slice's bench takes
the top's search RTL around it; its layout is unchanged and its figures equal
the first run's.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  bench        13 of 13 items passed, 131 s
    PASS  macros       7 of 7 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  crossings    4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  electrical   13 of 13 items passed, 708 s
    PASS  parasitics   3 of 3 items passed, 715 s
    PASS  slack        36 of 36 items passed, 727 s
    PASS  corners      11 of 11 items passed, 727 s
    PASS  rtl          6 of 6 items passed, 877 s
    PASS  routing      6 of 6 items passed, 1299 s
    PASS  gatesim      20 of 20 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1340 s
    PASS  power        3 of 3 items passed, 2130 s
    PASS  ir           2 of 2 items passed, 2368 s
    PASS  exceptions   3 of 3 items passed, 3241 s
    PASS  clocks       10 of 10 items passed, 3244 s
    PASS  constrained  19 of 19 items passed, 3244 s
    PASS  sdc          22 of 22 items passed, 3245 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lofa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top's run is on run 5 of its back end (commit 91b9874, 6 threads,
runs/top-route.rst). It passed setup and hold in both modes at every corner
(36 items; setup +0.4 ps at SS in func, hold +9.5 ps at FF), LVS, the grid,
IR drop (0.90% on VDD, 0.98% on VSS against the top's 2.5%), power (213.8 mW
on the mixed workload at TT), routing, equivalence with the synthesized
netlist and the RTL, crossings, the bench on the netlist, coverage, mutants
and the throughput goal. Two checks are open with rows in ``signoff/pending``:
slew on 404 pins at SS (223 at TT, 189 at FF; worst 265 ps), on nets that the
router took round the band's crowded strip, and 10 M4 end-to-end spacing
markers in the sampled DRC windows (490 of 2,450), between the pin and rail
shapes of the slices' SRAM models. One check failed: ``levels`` found no
passing run of the slice's own for this GDS ("no run of its own has judged
this GDS"). The slice's whole run had been made in another build folder,
before commit 91b9874 changed the search RTL that the slice's bench takes
around it; the slice's whole run was made again on that RTL (above), and then
the top's ``levels`` alone (below).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  bench        14 of 14 items passed, 140 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  placement    4 of 4 items passed, 281 s
    PASS  rtl          6 of 6 items passed, 355 s
    PASS  crossings    7 of 7 items passed, 399 s
    PASS  gatesim      20 of 20 items passed, 719 s
    PASS  mutants      2 of 2 items passed, 1751 s
    PASS  parasitics   3 of 3 items passed, 3528 s
    OPEN  electrical   7 of 13 items passed, 3529 s
    PASS  slack        36 of 36 items passed, 3533 s
    PASS  corners      11 of 11 items passed, 3534 s
    OPEN  drc          3 of 4 items passed, 4399 s
    PASS  grid         7 of 7 items passed, 7176 s
    PASS  exceptions   3 of 3 items passed, 10404 s
    PASS  clocks       16 of 16 items passed, 10405 s
    PASS  constrained  19 of 19 items passed, 10406 s
    PASS  sdc          23 of 23 items passed, 10409 s
    PASS  lvs          7 of 7 items passed, 10968 s
    PASS  power        4 of 4 items passed, 11377 s
    PASS  ir           2 of 2 items passed, 12118 s
    PASS  macros       11 of 11 items passed, 12286 s
    PASS  routing      6 of 6 items passed, 12412 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lofa_iwf (not signed off): 26 passed; failed: levels; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 404 pins over; worst _081341_/A 0.2654 ns (at most 0.11), load_slew77633/A 0.2591 ns (at most 0.11)  [open]
    fail slew/func/TT: 223 pins over; worst rebuffer140388/A 0.25 ns (at most 0.11), load_slew85915/A 0.2376 ns (at most 0.11)  [open]
    fail slew/func/FF: 189 pins over; worst rebuffer140388/A 0.2474 ns (at most 0.11), rebuffer143241/A 0.2338 ns (at most 0.11)  [open]
    fail slew/shift/SS: 404 pins over; worst _081341_/A 0.2654 ns (at most 0.11), load_slew77633/A 0.2591 ns (at most 0.11)  [open]
    fail slew/shift/TT: 223 pins over; worst rebuffer140388/A 0.25 ns (at most 0.11), load_slew85915/A 0.2376 ns (at most 0.11)  [open]
    fail slew/shift/FF: 189 pins over; worst rebuffer140388/A 0.2474 ns (at most 0.11), rebuffer143241/A 0.2338 ns (at most 0.11)  [open]
    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (144.77, 677.49) in lofa_iwf, (144.74, 677.49) in lofa_iwf, (144.77, 675.19) in
    fail lofa_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top's ``levels`` alone, after the slice's run above
(``signoff run signoff/lofa_iwf.toml --only levels``, its own output folder)::

    PASS  levels       1 of 1 items passed, 63 s
