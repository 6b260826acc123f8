Partition size and stash depth
==============================

The plan expects about 22,000 cells in a partition, with the stash depth as
the main lever (planned 8, accepted 4 to 16). The first synthesis of
``mrl_level`` with a stash of 8 gave far fewer (``make synth-level``, SS,
RVT, LVT and SLVT libraries).

========================================  ======  =========
run                                       cells   registers
========================================  ======  =========
first synthesis, stash 8, flattened       6,331   1,133
stash 8, SRAM wrappers kept whole         7,486   1,133
========================================  ======  =========

The wrappers are kept whole because flat synthesis shared one BIST mux cell
between SRAMs whose inputs agree (298 cells drove more than one macro), and
such a cell cannot sit within 10 um of both macros' pins.

Stash sweep
-----------

``make stash-sweep`` synthesises the partition at four depths, wrappers kept:

=====  ======
depth  cells
=====  ======
4      6,943
8      7,486
12     7,995
16     9,020
=====  ======

Every depth stays far below 22,000, and 16 comes nearest, so the design
takes ``STASH_DEPTH = 16``. Nothing was padded or cut to approach the
estimate. The count is low because the function needs little logic beside
its SRAMs: twelve 27-bit tag compares, a stash compare per entry, a 32-bit
masked popcount, an 11-bit add, a 213-bit holding register and two BIST
engines with a comparator per SRAM. The tables themselves live in the six
SRAMs. Clock tree, hold buffers on the SRAM inputs (50 ps of hold at every
corner) and taps will add to the count after placement.

The sweep ran before the BIST byte compare was registered. With it and 16
entries the synthesised netlist has 9,021 cells and 1,857 registers,
and the placed partition 10,097 cells (run 9 in ``runs.rst``). The spine and
control come to 7,908 cells at synthesis against the plan's estimate of
13,000, for the same reason.

Outline
-------

At a stash of 16 the old core (140.4 x 123.12 um) reached 53.6% at global
placement (run 8), over the 53% target. The core was derived again from the
placed area: 9,262 um2 of cells, taps and SRAMs over 53% needs 17,470 um2,
and we take 142.56 x 125.28 um (17,860 um2, 51.9%) to leave room for the
clock tree and hold buffers, 17.28 um wider than tall so that the top stays
square (run 9).
