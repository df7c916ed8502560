Kit update
==========

``make kit`` runs ``eco/kit_update.tcl`` with tclsh in under a second. It writes the
updated kit to ``build/kit`` from the installed platform files, which stay
untouched. The same files are read by the flow and by sign-off. The script
removes the nine banned masters that the specification lists, and it raises the
Metal1 to Metal5 wire capacitance by 12%. It stops with a message and exit status 1
when a kit file lacks a layer or cell that must be changed, or when a file cannot be
read.

=========================================  ==========================================
file                                       change
=========================================  ==========================================
``lef/sg13g2_stdcell.lef``                 9 macros removed, 84 to 75
``lib/sg13g2_stdcell_*.lib`` (6 corners)   9 cells removed from each, 84 to 75
``gds/sg13g2_stdcell.gds``                 9 structures removed, 84 to 75
``cdl/sg13g2_stdcell.cdl``                 9 subcircuits removed, 84 to 75
``lef/sg13g2_tech.lef``                    CPERSQDIST and EDGECAPACITANCE of Metal1
                                           to Metal5 raised, 10 entries
``IHP_rcx_patterns.rules``                 coupling and fringe raised in 1,001 rows
                                           (Metal1 136, Metal2 196, Metal3 232,
                                           Metal4 231, Metal5 206)
``banned.txt``                             the nine masters, one a line
=========================================  ==========================================

The six Liberty files are every standard-cell corner in the platform. The flow
and sign-off read three of them (slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C). In the extraction rules, a table belongs to the wire layer
that its header names. Each row holds spacing, coupling, fringe and resistance,
in that order. The script raises coupling and fringe in every OVER, UNDER,
DIAGUNDER and OVERUNDER table of layers 1 to 5. The RESOVER tables hold only
resistance, and their second column is a spacing, so they are copied unchanged.
TopMetal1, TopMetal2 and every resistance also stay as they are.

==========  ===========================  ===========================
layer       CPERSQDIST, pF/um2           EDGECAPACITANCE, pF/um
==========  ===========================  ===========================
Metal1      3.49E-05 to 3.9088e-05       3.16E-05 to 3.5392e-05
Metal2      1.81E-05 to 2.0272e-05       4.47E-05 to 5.0064e-05
Metal3      1.20E-05 to 1.344e-05        4.48E-05 to 5.0176e-05
Metal4      8.94E-06 to 1.00128e-05      4.50E-05 to 5.04e-05
Metal5      7.13E-06 to 7.9856e-06       4.37E-05 to 4.8944e-05
==========  ===========================  ===========================

``make check-kit-cases`` runs the script on six bad inputs. Five are small files in
``tests/cases``, and the sixth is the updated kit's own GDS. Each input must stop
the update with its own message::

   PASS case missing_nor2: kit_update: tests/cases/kit_update_missing_nor2.lef: 0 MACRO sg13g2_nor2_1, and needs one
   PASS case missing_dlygate: kit_update: tests/cases/kit_update_missing_dlygate.lib: 0 cell (sg13g2_dlygate4sd3_1) groups, and needs one
   PASS case missing_buf: kit_update: tests/cases/kit_update_missing_buf.cdl: 0 .SUBCKT sg13g2_buf_1, and needs one
   PASS case no_edge_metal4: kit_update: tests/cases/kit_update_no_edge_metal4.lef: LAYER Metal4 has 0 EDGECAPACITANCE entries, and needs one
   PASS case missing_metal3: kit_update: tests/cases/kit_update_missing_metal3.rules: no capacitance table of Metal 3
   PASS case updated_gds: kit_update: build/kit/gds/sg13g2_stdcell.gds: 0 structures sg13g2_inv_1, and needs one

Each small file was also run once with its missing item put back, and the
update then passed.

Extraction on the updated kit
-----------------------------

Sign-off extracts the layout once with the rules of a corner. It then scales the
capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and only
when the rules file is named ``IHP_rcx_patterns.rules``. The raised rules
therefore keep that name, and ``rcx_patterns.rules`` links to it, the same
arrangement as in the platform folder. The ECO configurations name the file
itself in each ``[[corner]]``, so one raised file serves all three corners.

The frozen partition database (``build/flow/rrf_engine/final.def``, read with the
installed kit and written as an OpenROAD database) was extracted by ``signoff run
--only parasitics`` twice. The first run used the frozen configuration and the
second an ECO configuration, each copied under ``build/k/configs`` with
``files.odb`` pointing at that database. The SPEF files are in
``build/k/a_old/parasitics`` and ``build/k/a_new/parasitics``. The net
``result_ready``, from the input pin to its buffer, has wires on Metal1 to Metal5:

=================  ==========  ===================  ===================  =======
corner             C_UNIT      installed kit        updated kit          ratio
=================  ==========  ===================  ===================  =======
slow_1p08V_125C    1.12 PF     0.0397 pF            0.0445 pF            1.1200
typ_1p20V_25C      1 PF        0.0355 pF            0.0397 pF            1.1200
fast_1p32V_m40C    0.88 PF     0.0312 pF            0.0350 pF            1.1200
=================  ==========  ===================  ===================  =======

All 34,325 nets of the partition read 1.1200 times their old total (to four
places) at every corner, because the partition routes no signal above Metal5. In a third run
the corners named the link ``rcx_patterns.rules`` instead (``build/k/a_link``).
Every corner was then written with ``*C_UNIT 1 PF``. The slow corner would have
been read 11% light and the fast one 14% heavy, and the parasitics check passed
all the same.

A banned master fails sign-off
------------------------------

The ECO configuration was run with ``--only size,structure,routing`` on that same
frozen partition database, which still holds 13,327 banned instances, and on the
frozen synthesized netlist (``build/k/b_banned``). All three checks fail::

   FAIL  size         1 of 2 items passed, 4 s
           fail mapped: 6 cell types with no Liberty and no [[macro]] entry: sg13g2_buf_1, sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nand2b_1, sg13g2_nor2_1 and 1 more
   ERROR structure    0 of 1 items passed, 10 s
           error run: corner typ_1p20V_25C has no Liberty for sg13g2_buf_1, sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nand2b_1, sg13g2_nor2_1 and 1 more
   FAIL  routing      6 of 7 items passed, 124 s
           fail platform: 6 layers, vias or cells of the database are not platform.lef's (name the files that the flow read, or run it again): sg13g2_buf_1, sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nand2b_1, sg13g2_nor2_1 and 1 more

The routing check compares the database's layers and cells with ``platform.lef``
and leaves capacitance out of the comparison. It therefore names only the six
banned masters that the partition uses, and not the raised layers. The ECO
configurations name the routed DEF, which sign-off reads with ``platform.lef``. A
DEF that still places a banned master cannot be read at all (``ODB-0421 DEF parser
returns an error``), so every layout check fails on it.

Consequences for the ECO configurations
---------------------------------------

- The frozen synthesized netlist fails ``size:mapped`` on the updated kit.
  ``files.synth`` is therefore ``build/flow/LEVEL_eco/synth.v``, which is the
  frozen netlist with the specification's master swaps and no other change.
- A ``[frozen]`` start given as DEF is read with ``platform.lef`` and fails in the
  same way. The layout tool's own database is newer than OpenROAD reads (schema
  0.139 against 0.129). The start is therefore ``build/flow/LEVEL_eco/frozen.odb``,
  the frozen DEF read with the installed kit and written by OpenROAD.
- ``logic`` is not kept in ``[frozen]``. Sign-off reads the start's cells with the
  updated Liberty, and a banned master has no function there. An ECO that only
  swapped the 13,327 banned masters in place, with nothing else changed, failed
  ``frozen:logic`` with 17,996 changes (``build/k/exp_frozen``). Function is
  covered by ``equiv`` against the swapped netlist and by ``rtl``. The kept
  items are ports, pins, pin order and outline.

Not checked
-----------

The kit GDS and netlist were checked by reading them back with KLayout and
OpenROAD (75 cells, with no banned one), and not through sign-off. On this kit
sign-off does not read ``platform.gds``, because LVS accepts a cell whose layout
equals the shipped one. It reads ``platform.netlist`` only for cells that are not
the kit's. The platform's ``setRC.tcl``, which sets the wire estimates used before
extraction, is not raised. Both demonstrations ran on the partition alone. The
ECO configurations have passed ``signoff validate``, but they have not yet been
run on an ECO database.
