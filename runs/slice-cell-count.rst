Slice cell count at the first synthesis
=======================================

The first synthesis of ``lofa_slice`` with every unit at full size was run at
``LANES_PER_SLICE = 2`` and again at 1, with the slow-corner libraries, the
functional-mode constraints and registers kept by name (``make synth-lofa_slice``
settings, 4 threads). Counts are of the synthesized netlist, before scan,
placement and repair.

==========================  ==============  ==============
Figure                      2 lanes         1 lane
==========================  ==============  ==============
cells                       105,476         54,801
flops                       49,601          25,323
logic cells                 39,745          20,512
buffers and inverters       16,058          8,926
clock gates                 64              32
SRAMs                       8               8
SLVT share                  3.0%            3.3%
estimated worst slack       -98 ps          -13 ps
==========================  ==============  ==============

The plan sizes a slice at about 65,000 cells. Two lanes come to 105,476, which
is 62% over, and put the block near 480,000 cells with the top. One lane comes
to 54,801, 16% under, and the block to about 290,000 with the top's tables.
``LANES_PER_SLICE`` is therefore set to 1, the nearer of the two, so the block
serves four lanes. Each lane's delay FIFO (32 entries of 519 bits, 16,608
flops) and its read multiplexer are most of a slice, as planned.

The worst estimated path at two lanes ran from the parser's start-of-frame flag
through an unbuffered net of fan-out 33 into the lane's frame slots; it is a
fan-out that placement repair buffers, not logic depth. Neither figure had any
repair.
