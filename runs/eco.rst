Any-port RPF routes: metal-only ECO on the spares
=================================================

Release 1.1 lets a route pass the reverse-path check from every ingress
port: bit 24 of a route entry, ``rpf_any``, makes ``rpf_pass`` 1 on a hit
whatever ``in_port`` is (interface specification, sections East port: results
and Table formats). The engine had taped out as release 1.0.1, so the function
goes in as a metal-only change on the routed top, built from the spare gates
that the top carries for such fixes (plan, section Spare cells). The
partition is not touched, and the frozen design still builds and signs off
as before. This record covers run 50, the ECO stage, run 51, its
sign-off, and run 52, flat timing of the ECO top with the partitions.

The logic patch
---------------

The RTL change is two lines in ``mrl_spine_result``, kept as
``eco/rpf_any_rtl.patch`` and applied to a copy under ``build/eco/src``. The
patched RTL was synthesised with the frozen top's script, and
``scripts/eco_cone_diff.py`` compared the fan-in cone of every register with
the frozen netlist's::

    changed cone u_result.result_11_q[0]$_SDFF_PP0_: 81 -> 89 sources
      + u_route0.u_macro/rd_out[24]
      + u_route0.u_macro/rd_out[56]
      ...
      + u_route3.u_macro/rd_out[56]
    2365 registers in the frozen netlist, 2365 in the patched one, 1 changed

So one register changes, the one that takes ``valid_10_q & rpf_pass`` for
edge 11, and it now also reads bit 24 of each of the eight candidate
entries. Its new input is the old one OR ``valid_10_q`` AND the OR over the
entries of (``entry_select_10_q[e]`` AND ``rpf_any[e]``). Only NAND2, NOR2
and INV spares fit that term, so it was mapped by hand. The SRAM bits arrive
last, at about 619 ps at SS, while the selects and ``valid_10_q`` come
straight from flops, so each bit meets its select in the first gate and then
passes NAND, NAND, NOR and NAND to the OR of all eight. Two more NANDs and an
inverter join it to the register's old input. That is 15 NAND2, 2 NOR2 and
1 INV of the top's 48 of each kind. The sign-off command's ``equiv`` check
proves the ECO netlist against the resynthesised netlist, and ``rtl``
against the patched RTL.

The stage
---------

``flow/eco/rpf_any.tcl`` runs on the top's routed database after its hold
ECO. It finds the signals by their RTL names (the true sense of a select is
the output of the inverter on its flop's QN), picks a spare for each gate,
lifts the spare's inputs off its tie, wires it in, moves the register's D
pin to the new output, destroys the wires of the 44 nets whose pins changed
and routes them again incrementally. The gates at the register take their
spares first, then those on the SRAM pins, each by the pin it joins alone,
then the rest by the mean of the pins they join. Two passes then move each
gate to the free spare that gives the least wire to its pins. The first
choice, made greedily from the SRAM pins outwards, read -59.5 ps at SS after
routing; the gates wandered between the clusters at y = 141 and 165 um and
x1 gates drove 7 to 13 fF. Starting from the register and refining gave the
figures below.

Spares used, with the distance from each to the furthest pin that it joins
(``build/eco/top/eco/spares.txt``):

============  ======  ===================  ========  ==============================
gate          kind    spare                distance  inputs
============  ======  ===================  ========  ==============================
entry_n_0     NAND2   spare_8_nand2x1_0    4.4 um    select 0, rpf_any 0
entry_n_1     NAND2   spare_8_nand2x1_1    9.4 um    select 1, rpf_any 1
pair_0        NAND2   spare_20_nand2x1_1   23.9 um   entry_n_0, entry_n_1
entry_n_2     NAND2   spare_9_nand2x1_1    5.3 um    select 2, rpf_any 2
entry_n_3     NAND2   spare_21_nand2x1_1   26.9 um   select 3, rpf_any 3
pair_1        NAND2   spare_21_nand2x1_0   25.0 um   entry_n_2, entry_n_3
entry_n_4     NAND2   spare_10_nand2x1_1   38.2 um   select 4, rpf_any 4
entry_n_5     NAND2   spare_22_nand2x1_0   62.1 um   select 5, rpf_any 5
pair_2        NAND2   spare_23_nand2x1_1   50.6 um   entry_n_4, entry_n_5
entry_n_6     NAND2   spare_11_nand2x1_0   35.8 um   select 6, rpf_any 6
entry_n_7     NAND2   spare_22_nand2x1_1   73.7 um   select 7, rpf_any 7
pair_3        NAND2   spare_23_nand2x1_0   27.7 um   entry_n_6, entry_n_7
half_n_0      NOR2    spare_20_nor2x1_3    6.3 um    pair_0, pair_1
half_n_1      NOR2    spare_23_nor2x1_3    1.0 um    pair_2, pair_3
rpf_any       NAND2   spare_20_nand2x1_0   72.8 um   half_n_0, half_n_1
term_n        NAND2   spare_9_nand2x1_0    30.6 um   valid, rpf_any
result_old_n  INV     spare_10_invx1_4     10.6 um   the register's old input
result        NAND2   spare_10_nand2x1_0   39.2 um   result_old_n, term_n
============  ======  ===================  ========  ==============================

The long distances are mostly to the selects, whose flops sit at x = 226 to
229 um beside route SRAMs 0 and 1, while SRAMs 2 and 3 and the register lie
40 to 50 um east. The selects have 300 ps to spare, so their wires are the
ones that run far. Eight clusters gave spares (8 to 11 and 20 to 23), and
the other 16 clusters and every unused spare keep their tie.

Nets routed again (``build/eco/top/eco/nets.txt``): the 18 new outputs, the
eight SRAM bits, the eight selects, ``valid_10_q``'s true sense, the
register's old input and the tie nets of the eight clusters, 44 in all. The
router also moved one neighbouring net (``_07279_``), so the sign-off command
counts 45 rerouted nets. It left no DRC marker and no antenna violation.

Timing
------

The worst path through the new gates, in ps, before the ECO (the paths into
``result_11_q[0]``) and after it. The stage's columns are the router's own
timer on its own extraction, without derate; the sign-off columns are
run 51's, with 5% OCV and the SRAMs' 10%.

=====================================  ========  =========  ===========  ==============
path                                   SS setup  FF hold    SS setup,    FF hold,
                                                            sign-off     sign-off
=====================================  ========  =========  ===========  ==============
frozen, into ``result_11_q[0]``        +103.2    +98.4      +109.7       +96.8
ECO, after global route                +32.1     +95.0
ECO, routed                            +48.3     +93.6      +55.6        +91.0
ECO, routed, from the SRAM bits        +72.5     +123.2
=====================================  ========  =========  ===========  ==============

The worst setup path is still the one from ``in_port_10_q`` through the RPF
compare, now with the inverter and NAND of the patch on it::

    988.2 ^ _11729_/Y (OA21x2_ASAP7_75t_L)
   1005.0 v spare_10_invx1_4/Y (INVx1_ASAP7_75t_R)
   1032.2 ^ spare_10_nand2x1_0/Y (NAND2x1_ASAP7_75t_R)
   slack 48.3 (MET)

The path from the SRAM bits runs through ``u_route2``'s bit 24 (618.6 ps at
the pin) and six spares, 7 to 12 fF on the NOR and the two NANDs that cross
between the clusters, and arrives at 1028.2 ps. The whole top's slack did not
move: setup +34.5 ps and hold +10.1 ps in sign-off, as in run 42. Since the
spares met timing, no second ECO with new cells was needed.

.. image:: ../doc/pictures/mrl_top_eco.png
   :width: 600
   :alt: The spine's result corner of run 50, the route-table SRAMs with the rerouted nets selected

The picture (``make picture-eco``, from run 50's DEF) shows the band from
x = 200 to 305 um with the four route-table SRAMs and the 44 rerouted nets
selected.

Sign-off
--------

Run 51 signed the ECO top off with ``signoff/mrl_top_eco.toml``: the same
limits as the top's, the patched RTL and bench, the resynthesised netlist as
``files.synth``, and a ``[frozen]`` table on release 1.0.1's routed top that
keeps the ports, the pins and their order, the outline, the placement, the
base layers and the clock tree. It ended SIGNOFF PASS with 30 checks
(``signoff_reports.rst``). ``frozen`` passed all seven items, the goals read
0 cells added, removed, resized and moved and 45 nets rerouted (at most 48),
``equiv`` proved the routed netlist against the resynthesised one and
``rtl`` against the patched RTL, and the bench passed on the routed netlist
(``gatesim``, 24 items). The mutants caught 28 of 30 and 18 of 20, with the
four survivors of the frozen top (``bench.rst``). Every figure but the wire
length equals run 39's: setup +34.5 ps, hold +10.1 ps, power 188.14 mW.

Run 52, flat timing of the partition of run 38 and the ECO top from their
sign-off runs' netlists and SPEF (``make flat-timing-eco``), gave the figures
of run 40 in every mode at SS and FF, setup +29.2 ps at SS and hold +11.6 ps
at FF, except func and bist setup at FF, +137.0 ps against +136.9 ps. The
scan shift through all 32 chains of the ECO netlist (``make
scan-shift-eco``), the IR sum (``make ir-sum-eco``) and the floorplan
targets on the ECO's routed DEF (``make check-targets-eco``) passed. The
target check had to learn the tree's clock inverters (CKINV) to run on a
routed DEF: before that it took chain 7's flops behind
``clkbuf_2_3__f_ring_clk`` for a clock of their own.

What was not checked
--------------------

* The choice of spares is a local optimum of wire length, not a timing
  optimum. ``rpf_any`` sits 72.8 um from its farthest input.
* The patch was mapped by hand from the changed cone. The proof in
  ``equiv`` and ``rtl`` and the bench on the ECO netlist
  (``gatesim``) check it; nothing checks that the mapping is minimal.
* The router moved one net that the patch did not touch. The other nets
  kept their wires, as a comparison of the DEF's routed nets showed, but
  no rule held them, and another run could move more.
