Partition placement
===================

The partition is judged after global placement, with scan flops swapped in,
six chains stitched by location, the ``scan_en`` buffer tree, one round of
setup repair, and timing at SS with placement parasitics (``make
place-level``, 8 threads, about 20 s from synthesis).

Tall outline (run 3)
--------------------

The first outline stood the subtable columns in a core taller than wide. One
path failed by 76 ps before repair: the input tag register through a hash
parity and the BIST mux to an upper subtable's address pin, where a weak
full-adder cell drove a long wire. A round of ``repair_timing -setup`` after
global placement brought it to +41 ps. The shape also made the top's die
height-driven, with about 30 um left empty beside the partitions, so the
outline was turned: a partition 17.28 um wider than tall gives a square top
from two partitions and a 12 um channel across and two partitions and the
46 um spine band down.

Wide outline, stash 8 (run 4) and stash 16 (run 9)
--------------------------------------------------

================================  ===========  ===========
figure                            stash 8      stash 16
================================  ===========  ===========
die (um)                          144.7x127.4  146.9x129.6
placed cells                      8,553        10,097
utilisation (own script)          51.5%        51.9%
worst setup slack                 +59.4 ps     +37.5 ps
worst hold slack (ideal clock)    +23.5 ps     +17.6 ps
SLVT share                        5.8%         3.4%
chains                            6 x 188-189  6 x 307-310
farthest BIST mux from its pin    8.1 um       7.7 um
================================  ===========  ===========

The worst path at stash 16 is the hash into a subtable's address::

    Startpoint: in_tag[24]$_DFF_P_
    Endpoint: u_subtable2.u_macro (fakeram7_64x256)
      in_tag[24]/QN              78.2
      _11002_/SN (FAx1)         336.8
      _11004_/SN (FAx1)         524.0
      _16425_/Y (AO32x1)        687.2   BIST mux
      u_subtable2/addr_in[1]    688.5   data arrival
      setup                     -50.0   required 726.0
                                 37.5   slack (MET)

The next ones run from the stride register through the mask into the
popcount (+45 ps) and from a subtable read through the tag compare into the
update decision. None needs an RTL change at this stage.

Run 11, after the BIST engine's pattern decode moved behind its state
registers, gives +50.5 ps of setup slack and +20.8 ps of hold (ideal clock),
9,931 placed cells, 51.7% utilisation, 4.7% SLVT and the farthest BIST mux
7.9 um from its pin. Its worst path runs from the registered tag through the
tag compare and the stash and bucket choice into the insert decision
(``u_update.target_slot[2]``).

Run 14 is the current partition, with the pin field moved to end 53.5 um
from the east corner and the BIST engine's output stage: setup +38.7 ps in
func, +67.5 ps in bist and +2,727.5 ps in shift (``make timing-level``),
hold +20.6 ps (ideal clock), 9,042 cells at synthesis and 10,212 placed,
51.9% utilisation, 4.9% SLVT, six chains of 312 and 313 flops, and the
farthest BIST mux 8.2 um from its pin. The picture is
``doc/pictures/mrl_level_placed.png``.

Not checked yet: the clock tree, hold at FF, SRAM hold (50 ps at every
corner) and routing. A hold buffer placed between a BIST mux and its SRAM
pin would become that pin's driver, so the mux distance check must be run
again after the clock tree.
