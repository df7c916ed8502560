Flow parasitics against sign-off
================================

On the signed-off layouts of 5662eca the flow's final report read the partition's
worst setup 0.096 ns better than sign-off and the top's 0.128 ns better, and the
top's fast-corner hold 0.033 ns better. The final report extracted the layout with
the layout tool's own extractor, with the cut resistances of the platform's
``setRC.tcl`` (2 ohm where the technology LEF and sign-off take 20) and without
sign-off's corner scaling of capacitance (1.12 slow, 0.88 fast).

Three causes were separated on those layouts:

- The layout tool's timer agrees with sign-off once it has sign-off's SPEF, within
  1 ps, but only if the constraints are read after the SPEF. The port budgets count
  from a register that the constraints pick by its clock arrival, and read before the
  parasitics they pick another one. Read in the other order, the partition's setup
  was 0.013 ns and the top's fast hold 0.023 ns off.
- The layout tool's extractor, given the kit's rules and the LEF's cut resistances,
  reads the partition's nets 3.4% heavier in total than OpenROAD's (median 7% a net)
  and its worst setup 0.043 ns worse. That was the offset of the route ECO's stage
  against sign-off. OpenROAD's extraction of the flow's DEF equals sign-off's SPEF
  net for net.
- The estimates before routing never used ``setRC.tcl``. Once an extraction rules
  file is set, the layout tool estimates wires from its own forecast of the rules
  and ignores set layer values, and it takes the cut resistances from the via values
  (2 ohm). Its estimates read the partition's nets at 20 to 23% of sign-off's
  resistance.

The fix:

- Routed layouts are extracted in OpenROAD as sign-off extracts them
  (``flow/extract.tcl``). The route ECO and the final report call it through
  ``load_parasitics`` (``flow/parasitics.tcl``), read one SPEF a corner with
  ``read_spef -corner``, and read the constraints again after it. A two-corner session
  then agrees with sign-off's one-corner sessions, so the final report stays one
  session. The own checks' parasitics (``checks/parasitics.tcl``) use the same script.
- ``flow/rc.tcl`` replaces ``setRC.tcl``. It gives every corner of the session the
  LEF's cut resistances and per-layer and whole-net values fitted to sign-off's
  nominal extraction of both signed-off layouts (``flow/rc_fit.py``, output
  ``flow/rc_layers.tcl``; since ported to ``flow/rc_fit.tcl``, which gives the same file), with the capacitance scaled by corner.
- The fitted layer values were tried as the layout tool's estimates and rejected.
  The tool applies them to its own forecast of each net's layers, and read the clock
  nets 14% (partition) and 24% (top) heavy, with the top registers' mean clock
  latency at 2.79 ns against sign-off's 2.51. The top's clock tree stage then found
  no tap for three SRAM clocks within their lead window and stopped (run in
  ``build/p/flow_fitted``). The tool's forecast from the kit's rules with the LEF's
  cut resistances read that latency at 2.48 ns, clock capacitance within 2% and
  resistance within 10%, so the make include sets the rules for the layout tool
  (``tools/estimates.tcl``), and the via values of ``flow/rc.tcl`` stay in force.

Placement estimates of the signed-off layouts, slow corner, against sign-off's
extraction:

====================================  ==========  ==========  ==========  ==========
estimate                              partition   partition   top clock   top
                                      clock C     signal C    latency     signal C
====================================  ==========  ==========  ==========  ==========
rules, 2 ohm cuts (before)            1.00        0.86        2.39 ns     0.90
fitted layer values                   1.14        0.92        2.79 ns     0.97
rules, LEF cuts (after)               1.02        0.86        2.48 ns     0.90
sign-off                              1           1           2.51 ns     1
====================================  ==========  ==========  ==========  ==========

Resistance rose from 0.20 to 0.29 of sign-off's to 0.95 to 1.10.

Results
-------

Worst slack in ns of the flow's final report and of sign-off (``--only
slack,electrical``), func mode. The flow reports no shift mode, and sign-off's shift
hold equals its func hold within 0.1 ps at both levels.

==========  ======  ======  ========  ========  ========  ========  ========
level       corner  check   before:   before:   after:    after:    after:
                            flow      sign-off  flow      sign-off  offset
==========  ======  ======  ========  ========  ========  ========  ========
rrf_engine  slow    setup   +0.240    +0.144    +0.347    +0.347    0.000
rrf_engine  slow    hold    +0.209    +0.236    +0.267    +0.267    0.000
rrf_engine  fast    setup   +3.055    +3.136    +3.132    +3.131    +0.001
rrf_engine  fast    hold    +0.056    +0.051    +0.081    +0.081    0.000
rrf_top     slow    setup   +0.367    +0.239    +0.203    +0.202    +0.001
rrf_top     slow    hold    +0.242    +0.259    +0.288    +0.297    -0.009
rrf_top     fast    setup   +1.720    +1.766    +1.702    +1.702    0.000
rrf_top     fast    hold    +0.082    +0.049    +0.068    +0.067    +0.001
==========  ======  ======  ========  ========  ========  ========  ========

"Before" is build/flow at 5662eca. "After" is ``build/p/flow``, rebuilt from the
same RTL with the transition limit of ``runs/transition_limit.rst``, and sign-off runs
``build/p/so_engine3`` and ``build/p/so_top3`` on copies of the configurations
pointed at that build. The new final report, run on the old layouts, read them
within 3 ps of sign-off at every level and corner (partition +0.145, +0.236,
+3.136, +0.052; top +0.238, +0.259, +1.767, +0.046).

The partition's route ECO now starts from the global route's estimate of +0.408 ns
and reads +0.336 ns on sign-off's parasitics, where it read +0.216 ns and then
-0.079 ns before. It only mended the 13 tie nets of the transition record, and no
path came under its margin:

::

   round 1: setup 0.336 ns, hold 0.080 ns, 0 slow outputs on late paths, 13 drivers over a transition limit
   round 1: 13 cells resized, 24 nets changed
   round 2: setup 0.347 ns, hold 0.081 ns, 0 slow outputs on late paths, 0 drivers over a transition limit

The top's global route read -0.023 ns and its route ECO started at +0.036 ns. The
worst path runs from ``m_result_tready`` (3.4 ns of input delay) through a hold buffer
at the port to ``u_result_out``, where an ``sg13g2_buf_2`` drove 103 fF at 0.33 ns
and another 110 fF at 0.36 ns. The ECO took only outputs slower than 0.4 ns, so its
threshold (``eco_slew``) is now 0.3 ns, half the transition limit, and both buffers
became ``sg13g2_buf_4``. The top's sign-off setup is still 0.037 ns under the old
layout's:

::

   round 1: setup 0.036 ns, hold 0.068 ns, 2 slow outputs on late paths, 25 drivers over a transition limit
   round 1: 26 cells resized, 44 nets changed
   round 2: setup 0.203 ns, hold 0.068 ns, 0 slow outputs on late paths, 2 drivers over a transition limit
   round 2: 1 cells resized, 4 nets changed
   round 3: setup 0.203 ns, hold 0.068 ns, 0 slow outputs on late paths, 0 drivers over a transition limit

The flat timing check (``make check-flat-timing CHECK_STAGE=routed`` on
``build/p/flow``, report in ``build/p/checks``) passed with these figures:

================================  ==============  ==============
flat figure                       before          after
================================  ==============  ==============
setup, slow                       +0.121 ns       +0.109 ns
hold, fast                        +0.034 ns       +0.051 ns
insertion from the clock pin      2.760 ns        2.865 ns
skew over all registers, slow     0.179 ns        0.264 ns
SRAM leads at their own pins      0.731-0.762 ns  0.725-0.771 ns
================================  ==============  ==============

Not checked: the full sign-off on these layouts (DRC, LVS, antennas, IR drop and
the rest), and CI's run time with the two extra OpenROAD sessions in each route ECO
round and in the final report (about 15 s each for the partition). The layout
tool's estimates stay nominal at both corners and read signal nets 10 to 14% light
at the slow corner, because its forecast from the rules takes no corner. The
partition's timing views are still written from the layout tool's own extraction.

In the release run (runs/release_signoff.rst), with the partition's views now also
written on sign-off's parasitics, the flow's final report is within 0.001 ns of
sign-off at the partition and within 0.009 ns at the top, at both corners.
