Device-level LVS of release 1.4
===============================

Release 1.4 (run 24, b38593f) is signed off, and its GDS (sha256 ``0dba2dc2...4074``) is the
one handed off. Run 22 found why the kit's LVS deck gave no comparison on the chip: the flow
writes each router via as a cell placement, so the deck's substrate was cut into hundreds of
thousands of pieces and its purge then walked the pins of every device-free placement. These
runs take the deck to a comparison by fixing that in the deck's input. The deck now ends on
the chip in 65 minutes and compares every circuit, but it skips the top cell ``pnie_chip``,
because the four SRAM macros fail inside (as each does alone). With the macros left out,
the top's own comparison runs and fails on the kit's pad cells, whose poly resistors
the deck does not extract, as each pad cell fails alone. None of its differences was traced
to the project's layout, and no mask changes. The device LVS item of the tape-out checklist stays open. All
runs ran on this machine (15 cores, 47 GB), each deck run on one core.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What ran
   * - 25
     - 933dc87
     - The LVS copy of release 1.4's GDS, its checks and their bad inputs, the counts of
       what stopped run 22 before and after, and the LVS script's failing inputs
   * - 26
     - deb71ec
     - The kit's deck on the LVS copy, with the schematic of run 22's scripts
   * - 27
     - a679c31
     - Every kit cell left hierarchical in the chip, alone in deep mode, and the traces of
       the SRAM macros' mismatches
   * - 28
     - 1ac22f5, 9e109c1
     - The kit's deck on the LVS copy against the final schematic (``make kit_lvs``), and
       the top's own comparison (``make kit_lvs_top``)
   * - 29
     - 9e109c1
     - Three real opens, each in a copy of the LVS copy (``make kit_lvs_opens``)
   * - 30
     - 297606d
     - The I/O noise decks with every data pin as the victim and the typical corner

The LVS copy
------------

``scripts/lvs/prepare_copy.py`` writes a copy of the hand-off GDS in which chosen placements
of the top cell are flattened into it. The router's vias are the placements whose master is a
via of the DEF (a via named in its routing or in its VIAS section), written by the stream
merge as ``VIA_<name>``. A name prefix is not enough, since the SRAM macros hold ``VIA_*``
cells of their own, and those stay. The pad ring's cells (pads, corners and pad fillers),
the bond pads and the empty fill cells ``sg13g2_fill_1`` and ``sg13g2_fill_2`` are flattened
down to their shapes. The standard cells, the decap cells and the SRAM macros stay
hierarchical, and no cell other than the top is changed or removed.

.. list-table::
   :header-rows: 1

   * - Flattened into ``pnie_chip``
     - Placements
   * - Router vias (34 masters)
     - 581,658
   * - Fill cells ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - 16,266 and 15,373
   * - Pads, corners, pad fillers
     - 59, 4, 150
   * - Bond pads
     - 59
   * - Left in the top cell
     - 200,523 placements of 58 masters

``scripts/lvs/check_copy.py`` holds the copy to the hand-off GDS. A tiled XOR (KLayout's
``strmxor``, 4 threads) of the two top cells on every layer that either file holds, fill, pins
and blockages included, must be empty, and each of those layers must be in the kit's layer
table. The texts of every layer must be equal by string and position. Every cell other than
the top must keep its name, its shapes and its placements, and the top must keep every
placement that is not flattened. Run 25 (``make kit_lvs``'s first step)::

   prepare_copy: 613569 placements flattened (581658 router vias, 31911 cells), 200523 placements of 58 masters left in pnie_chip, 13 s
   check_copy: XOR of 57 layers (377 in the kit's table), 0 shapes differ, 205 s
   check_copy: texts on 11 layers compared, 287 s
   check_copy: 659 cells unchanged, 0 macros with flattened cells, 327 s
   check_copy: PASS

The check fails on its two bad inputs (the same commands by hand, then ``make kit_lvs_selftest``). With one Via1 cut of the
top removed (``tests/checks/kit_lvs/make_lvs_faults.py``) the XOR finds it. With the 256x16
macro's delay cell ``RM_IHPSG13_1P_DLY_0$2`` flattened into the macro, the XOR stays empty
and the cell check finds it::

   check_copy: FAIL XOR 19/0: 1 shapes
   check_copy: XOR of 57 layers (377 in the kit's table), 0 shapes differ, 189 s
   check_copy: FAIL cell RM_IHPSG13_1P_256x16_c2_bm_bist: shapes changed
   check_copy: FAIL cell RM_IHPSG13_1P_256x16_c2_bm_bist: placements changed

The copy is 966 MB against the hand-off GDS's 179 MB, since each flattened via is written as
its shapes.

What stopped run 22, before and after
-------------------------------------

``make kit_lvs_prerun`` counts the substrate pieces as the deck derives them in deep mode
(``scripts/lvs/pwell.drc``, with the chip area as the extent of every cell) and the placements
of cells without a transistor, with their pins on the top's nets, from a connectivity
extraction of the metal stack (``scripts/lvs/device_free.py``). A cell counts as having no
transistor when no GatPoly crosses Activ in it or below it, so the pad cells with diodes
alone count too.

.. list-table::
   :header-rows: 1

   * - Count
     - Hand-off GDS
     - LVS copy
   * - Substrate pieces in the hierarchy (flat)
     - 387,445 (4,898,555)
     - 31,077 (4,505,032)
   * - Substrate pieces with the top cell's box alone
     - 12,676
     - 12,676
   * - Placements without a transistor in the top
     - 613,526
     - 6 (5 ``sg13g2_antennanp``, the seal ring)
   * - Their pins on VDD, of all subcircuit pins on VDD
     - 64,211 of 264,786
     - 5 of 200,531
   * - Their pins on VSS
     - 65,019 of 265,585
     - 5 of 200,522

The deck's own step times on the copy (run 26) against run 22's third attempt on release
1.3's GDS without its fill:

.. list-table::
   :header-rows: 1

   * - Step of the deck
     - Run 22, attempt 3
     - Run 26
   * - General derivations
     - 6 min 57 s
     - 3 min 23 s
   * - ESD derivations
     - 15 min 8 s
     - 7 min 58 s
   * - All derivations
     - 30 min 46 s
     - 19 min 26 s
   * - Netlist extraction
     - 26 min
     - 44 min 56 s
   * - RF-MOS mapping with its purge of the netlist
     - stopped after 15 min
     - 2 s
   * - Alignment, simplification, comparison
     - not reached
     - 3 s, 15 s, under 1 s

The purge, which stopped every earlier run, now takes 2 s with the fill in the copy, so the
fill stays and the fill-free copy of run 22 is not used. The extraction takes longer than in
run 22, since the flattened vias and pad cells are extracted in the top cell.

The schematic
-------------

``scripts/kit_lvs_netlist.py`` joins the hand-off CDL to the kit's CDL views of the cells, pads
and macros, and ``scripts/lvs/layout_names.py`` gives the joined CDL the cell names of the GDS.
Three conventions are rewritten, each keeping every device, its terminals and its parameters:

* The SRAM macros' metal net breakers are written ``lvsres`` with no layer, which the deck's
  reader turns into a resistor class that no extracted device has. The deck extracts each as
  ``res_metal1`` to ``res_metal3`` from the metal resistor marker of the macro GDS's
  ``lvsres_db_*`` cells, so each card takes the layer that its cell draws. Shown on
  ``RSC_IHPSG13_CDLYX1_DUMMY`` alone from the 512x64 GDS in deep mode: NoMatch without the
  rewrite (``res_metal1`` and ``lvsres`` unpaired), Match with it. Any other ``lvsres`` card
  below the top makes the join fail.
* The stream merge reads the four macro GDS files in turn and renames every cell that a
  later one shares with an earlier one (``RSC_IHPSG13_AND2X2$1`` to ``$3``), while the CDL
  files define each shared cell once. The deck flattens an unpaired circuit on its own side
  only, so those macros would be compared flat against a hierarchical schematic. Each renamed
  cell gets a copy of its subcircuit under the GDS name (178 copies on release 1.4).
* The macros' CDL files put the size in the names of the blocks
  (``RM_IHPSG13_256x16_c2_1P_CTRL``), which the GDS names without it
  (``RM_IHPSG13_1P_CTRL``). Unpaired, the blocks were flattened on both sides and the bit
  array compared as one circuit, which had not ended after 41 minutes on the 256x16 macro.
  With the GDS names the 256x16 macro alone is compared in 6 s.

Kit cells alone (run 27)
------------------------

``make kit_lvs_cells`` runs the deck in deep mode on each kit cell that stays hierarchical in
the chip, alone against its own CDL view through the same joining and names as the chip.
All 53 standard and decap cells match. The four SRAM macros do not, in 6 to 20 s each:

.. list-table::
   :header-rows: 1

   * - Macro
     - Circuits that do not match (NoMatch), and those skipped above them
   * - 256x16, 256x32
     - ``BITKIT_CELL``, ``BITKIT_16x2_EDGE_LR``, ``BLDRV``, ``COLDEC2``, ``COLDRV13X4``,
       ``DEC04``, ``DLY_MUX``; skipped ``BITKIT_16x2_SRAM``, ``COLCTRL2`` and the macro
   * - 256x64
     - as above without ``COLDRV13X4``, and ``RSC_IHPSG13_WLDRVX8``; skipped also
       ``WLDRV16X8``
   * - 512x64
     - as 256x64, with ``DEC04`` and ``ROWDEC7`` skipped

The traces point at the kit's views and their hierarchy, none at a convention:

* ``RSC_IHPSG13_WLDRVX8`` matches alone (4 devices, 5 nets). In ``WLDRV16X8`` the drivers sit
  at a 3.06 um pitch but are 3.57 um wide, so the NMOS Activ of neighbours overlaps, and in
  deep mode the deck extracts those NMOS in the parent (256 of W 1.8 um in the 512x64), while
  the driver keeps its 2 PMOS. ``INVX2``, ``NAND2X2`` and ``CINVX4`` share Activ with their
  neighbours in the same way in ``DEC04``, ``COLDEC2`` and ``CTRL``.
* The bit cell's devices share their diffusion with the neighbouring cells, so the cell keeps
  its 3 resistors in the layout against 9 devices in the CDL. The deck's own SRAM helpers
  (``sram_integration.lvs``) name ``SP6T*`` and ``DP8T*`` cells only.
* The bit cell's CDL gives its net breakers ``w=2.6e-07``, while the GDS draws them 0.20 um
  wide; the deck compares a resistor's width, so they could not match even whole.
* Flattened on both sides, each macro's netlists agree in device and net counts (256x16:
  39,375 devices, 20,116 nets; 512x64: 282,010 and 142,065) and in every transistor's W and
  L, and differ only in those resistor widths. The flat comparison of the 256x16 did not end
  in 41 minutes (stopped in the comparer's ambiguity resolution).

A cell inside a macro is flattened into it in the LVS copy only where the macro alone is
shown to fail before and match after. No macro matches even with its word-line drivers
flattened (the bit cell's widths remain), so no macro cell is flattened.

The chip
--------

Run 28 is ``make kit_lvs`` at 1ac22f5 on release 1.4's build (a copy of run 24's), with the LVS
copy (sha256 ``d126cf3d...7395``) of the hand-off GDS (``0dba2dc2...4074``) and the joined
CDL (``2cdb1e1b...f6d2``, from the hand-off CDL ``9915cd8d...fb16``). It took 3,897 s on one
core, with a peak of 5.8 GB in the deck's log: derivations 18 min 15 s, netlist extraction
43 min 59 s, the RF-MOS mapping with its purge 1 s, alignment 1 s, simplification 1 s and
the comparison 1 s. The deck's verdict is a mismatch, and ``pnie_chip`` is not compared::

   kit_lvs: pnie_chip not compared (top pnie_chip: Skipped; layout 624 devices, 66065 nets, 200522 subcircuits, 130 pins); circuits not matched below it:
   circuit RM_IHPSG13_1P_256x16_c2_bm_bist / RM_IHPSG13_1P_256X16_C2_BM_BIST: Skipped
   circuit RM_IHPSG13_1P_256x32_c2_bm_bist / RM_IHPSG13_1P_256X32_C2_BM_BIST: Skipped
   circuit RM_IHPSG13_1P_256x64_c2_bm_bist / RM_IHPSG13_1P_256X64_C2_BM_BIST: Skipped
   circuit RM_IHPSG13_1P_512x64_c2_bm_bist / RM_IHPSG13_1P_512X64_C2_BM_BIST: Skipped
   ...
   46 circuit pairs not matched

Every standard and decap cell that the chip places matches (53 masters). The 46 circuits
that do not are all inside the four SRAM
macros, each block once per macro under its GDS name. The blocks that do not match are those
that fail in the macros alone (``BITKIT_CELL``, ``BITKIT_16x2_EDGE_LR``, ``BLDRV``,
``COLDEC2``, ``COLDRV13X4``, ``DEC04``, ``DLY_MUX``, ``RSC_IHPSG13_WLDRVX8``), and the
skipped ones lie above them. Which parents are skipped differs from the macros alone in two
blocks: ``DEC04`` does not match in one macro and is skipped in three, and ``ROWDEC6`` is
skipped in three, where it matches in the 256x16 alone. The top is skipped because the four
SRAM macros are.

The top's own comparison
------------------------

``make kit_lvs_top`` takes the deck's extracted netlist of run 28 and the joined CDL, empties
the four SRAM macros in each down to their pins (``scripts/lvs/blank_macros.py``), and has the
deck compare them through its documented ``layout_netlist`` variable, which skips the
extraction (at 9e109c1). The deck's simplification purges a circuit without devices, so the
nine macro placements drop out on both sides (200,513 of the 200,522 placements remain).
This compares the top's own devices, its standard and decap cell placements and their wiring,
and neither the macros nor the connections at their pins. It took 76 s::

   kit_lvs: mismatch with pnie_chip compared (/var/cache/.../run_top/report.txt)
   circuit PNIE_CHIP / PNIE_CHIP: NoMatch
   top PNIE_CHIP: NoMatch; layout 624 devices, 66065 nets, 200513 subcircuits, 130 pins
   1 circuit pairs not matched

Every standard and decap cell placement pairs. The top does not match, and its device
differences all lie in the kit's pad cells, which are flattened into it:

.. list-table::
   :header-rows: 1

   * - Devices after the deck's simplification
     - Layout
     - Schematic
   * - ``rppd`` w 1 um, l 2 um (``sg13g2_SecondaryProtection`` in the 20 ``sg13g2_IOPadIn``)
     - 0
     - 20
   * - ``rppd`` w 1 um, l 520 um (``sg13g2_RCClampResistor`` in the 6 ``sg13g2_IOPadVdd``
       and 4 ``sg13g2_IOPadIOVdd``)
     - 0
     - 10
   * - ``sg13_hv_nmos`` L 9.5 um of the supply clamps
     - 1 of W 504 um, 1 of W 756 um
     - 10 of W 126 um
   * - ``dantenna`` A 35 um2
     - 40
     - 41
   * - ``ptap1``
     - 1 (602,500 um2)
     - 2 (603,400 and 2,633 um2)

The kit's resistor cells draw their poly resistors under EXTBlock (111/0) and without the
PolyRes marker (128/0) from which the deck derives ``rppd``, so the deck extracts no resistor
there. Each pad cell alone, in flat mode as it stands flattened in the chip, lacks the same
resistors (run 27): ``sg13g2_IOPadIn`` its ``rppd`` of l 2 um, ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadIOVdd`` theirs of l 520 um, and the substrate tap areas of every pad cell
differ from its CDL. The clamp NMOS, diode and tap differences in the chip were not traced
further; the missing clamp resistors change the nets around the clamps' gates, which would
change how the deck combines their fingers. The report lists 479 nets and 1,171 devices
without a partner and no cell placement. Of the 586 schematic devices without a partner,
584 belong to pads and 2 to a pad filler (``IO_FILL_IO_SOUTH_18_282``); the schematic nets
without a partner are the 39 signal ports, IOVDD, IOVSS, the pads' own nets and the substrate.
The core-side input of each output pad has 8 connections in the layout against 7 in the
schematic, as ``sg13g2_IOPadOut16mA`` alone has more nets in the layout than in its CDL
(run 22); that extra connection was not traced.

Three real opens (run 29)
-------------------------

``make kit_lvs_opens`` makes three copies of the LVS copy (``make_lvs_faults.py``), runs the
deck on each as in run 28 (3,870 to 3,891 s each, three side by side on cores 4 to 6, peak
5.2 to 5.5 GB), and compares each top with the macros left out (71 s). Since the top's own
comparison of the LVS copy already fails, each open must show in its report a line that the
LVS copy's report does not have, and the report now gives each unmatched net's connections
on both sides. Each chip run skips the top, as run 28 does.

.. list-table::
   :header-rows: 1

   * - Open
     - What the copy changes
     - The top's own comparison
   * - Core supply pad cut from the ring (``u_pad_vdd_south1``)
     - every layer cut over 1 um at both sides of the pad, over the height of its vdd
       rails (cell y 140 to 178 um); the south side has no strap from the pad ring to the
       core ring, so the pad is left on its own (a metal connectivity probe shows the pad's
       rail and the core ring on different nets)
     - **fails as it must**: ``net VDD|IN|PAD|PIN1|PIN2|SUPPLY|VDD / (none): Mismatch (7 / -
       connections)``, the pad's VDD piece, and VDD itself with 200,696 connections
       against 200,701 without the open; 2 more devices where the cut splits diffusion
   * - The macro supply (``u_core/u_spectrum_ram/u_macro``, 256x16)
     - all 768 Via4 cuts on its ``VDDARRAY!`` pins removed, 32 stacks, the only ones from
       the grid to those pins
     - **not seen**: the deck's extracted netlist puts the macro's ``VDDARRAY!`` on a net
       of its own, and the chip run's top has one net more (66,066), but the top's own
       comparison purges the emptied macros with their placements, so it reports VDD with
       the same 200,701 connections as without the open and no other new line. The chip run,
       which keeps the macros, skips the top. This open stays a listed miss.
   * - A signal net (``_000001_``, a flop's output to three loads)
     - the Via4 at one end of its Metal5 jog removed, which parts the driver from its loads
     - **fails as it must**: ``net $441297 / _000001_: Mismatch (1 / 4 connections)``

The LVS script
--------------

``scripts/lvs/kit_lvs.sh`` calls the deck as ``run_lvs.py`` calls it, with its documented
variables, and writes KLayout's per-operation timing. A summary line is no verdict: the deck's
own log must name the netlist and hold its verdict, and the database must hold the top cell
with that status. The deck's ``implicit_nets`` joins labelled pieces in the top cell only,
without metal and without a warning, so the script gives no verdict when the log shows it in
use or any must-connect warning, and none when the deck skips the top. It was seen to fail on
each (run 25, ``make kit_lvs_selftest``):

* Two ``sg13g2_inv_1`` 20 um apart whose VDD rails are joined by nothing but a VDD label
  on each, against a CDL with one VDD net (``make_pad_case.py``): with ``implicit_nets=VDD``
  the deck reports a match, and the script says ``kit_lvs: nets joined by name (VDD)``;
  without it the deck reports a mismatch with the top compared.
* ``sg13g2_IOPadOut16mA`` and an inverter under one top cell: the deck skips the top, as the
  pad cell has 9 pins in the layout against 7 in its CDL, and the script says ``kit_lvs:
  pad_case not compared`` with ``sg13g2_IOPadOut16mA / SG13G2_IOPADOUT16MA: Skipped``.

I/O noise at every data pin (run 30)
------------------------------------

Run 23 ran ``dec_csi[0]`` alone as the victim of the lone patterns, at the slow and fast
corners. ``make io_noise`` now runs the typical corner too (``mos_tt``, ``res_typ``, 1.20 V,
3.3 V, 25 C, with arrivals from the typical extraction) and a falling lone pattern, and
``make io_noise_victims`` runs the lone and hold patterns with each of the 12 data pins as the
victim at the three corners: 144 decks, about 10,500 s of one core, on cores 11 to 14. Every
deck passes. ``dec_csi[0]`` stays the worst pin at every corner; the worst of the other
eleven is ``dec_data[6]``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold at the pins (ns)
     - Worst of the other eleven pins
     - Worst setup (ns)
     - IOVSS bounce, quiet low (V)
   * - Fast
     - +0.164 (``dec_csi[0]``, lone rise)
     - +0.188 (``dec_data[6]``, lone rise)
     - +5.816 (``dec_data[5]``)
     - 0.957, 0.417
   * - Typical
     - +0.407 (``dec_csi[0]``, lone rise)
     - +0.427 (``dec_data[6]``, lone rise)
     - +4.807 (``dec_data[5]``)
     - 0.538, 0.221
   * - Slow
     - +0.965 (``dec_csi[0]``, lone rise)
     - +1.002 (``dec_data[6]``, lone rise)
     - +3.052 (``dec_data[5]``)
     - 0.226, 0.086

The spice hold figures sit 0.01 to 0.05 ns below the timer's for every pin. At the fast and
slow corners the decks of run 23's patterns are unchanged byte for byte, and their results
are run 23's. The selftest gains a third bad input (``dec_data[3]`` 1.5 ns early in its own
lone deck), which fails at -0.534 ns. The inputs were release 1.4's DEF (``ea8c1094...``) and
run 24's extraction; the typical arrivals reproduce the timer's ``dec_csi[0]`` hold (+0.4405
against +0.441 ns).

What was not run
----------------

* A comparison of the SRAM macros that ends in a match: every macro fails the deck alone, in
  blocks whose devices share diffusion with their neighbours and in the bit cell's CDL
  widths, so neither the chip run nor the macros alone can match with the kit's views.
* A top-level match: the top fails on the kit's pad cells, whose resistors the deck does not
  extract.
* A comparison of the top with the macros' pin connections: the top's own comparison loses
  the emptied macros in the deck's simplification, and the chip run skips the top.
* The macro-supply open was not seen by the comparison (above), so only two of the three
  opens are shown failing for the right reason.
* Flattening a cell inside a macro: no macro was shown to match after it.
* A flat run of the chip, and a run on release 1.3's GDS.
* ``make kit_lvs`` beside ``make signoff``: it takes 77 minutes and ends without a match,
  so it stays its own target on the GDS that ``make signoff`` builds, named above by digest.
