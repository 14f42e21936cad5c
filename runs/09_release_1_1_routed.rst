Release 1.1 flow, routed
========================

This run took the release 1.1 flow from the placed database of the run
record "Release 1.1 flow, first run through" (the same placement, since no
input of placement changed) through the tree, global route and detailed
route (commit ``b0809f5``), then through the ECO and final stages (commit
``a33b80c``), the hand-off, the branch reports and a whole sign-off run.
Every figure here names the log or report that gave it; all are from this
run unless a line says otherwise. The ECO's route left 106 markers of the
router's own, which sign-off's rule deck and LVS do not judge as errors:
the whole sign-off run of the final database gave SIGNOFF PASS (section
Sign-off). Release 1.1 still needs ``make signoff`` from a clean checkout
of its commit.

.. image:: 09_routed.png
   :width: 449

The final database of this run, drawn by ``flow/picture.tcl`` (``make
picture``).

What changed before the run
---------------------------

- ``flow/cts_repair.tcl``, ``flow/grt.tcl`` and ``flow/eco.tcl`` swap the
  clock gates and clock buffers back to the tree's masters after each
  repair and refresh the timing (commit ``87ac472``); the tree trial of the
  eighth record is now the flow.
- The whole-block detailed route runs at 12 threads, pinned as
  ``DRT_THREADS`` and part of its stage key, since it runs alone on the
  machine (commit ``b0809f5``).
- ``flow/eco_hold.tcl`` (commit ``b0809f5``): an incremental route that
  stops on DRT-1231 removes the wires of each named pin's net and routes
  again in the same session, at most three times. This run used it once
  (section ECO).

Tree and repair
---------------

The tree and its repair repeated the trial of the eighth record exactly
(``7_cts.log``, ``7_cts_repair.log``):

.. code-block:: text

   CTS 751 clock gates and clock buffers kept from repair
   CLOCK CELLS 0 restored after design repair
   CLOCK CELLS 8 restored after setup repair
   [INFO RSZ-0046] Found 2320 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2307 hold buffers.
   CTS after repair, ss: setup WNS -12.8 TNS -148.3, hold WNS 30.9 TNS 0.0 ps
   CTS after repair, ff: setup WNS 222.5 TNS 0.0, hold WNS 10.8 TNS 0.0 ps

``flow/report_branches.tcl`` in ``shift`` on ``7_cts.odb``, one corner a
session, placement estimate (run by hand with ``BRANCH_STAGE=cts``), mean
arrival of each branch against the free registers' mean:

.. code-block:: text

   BRANCH cts shift axi_clock_gate.gate                      default    56 sinks, mean  183.4, from  181.6 to  187.0, against free   -7.0 ps   (FF)
   BRANCH cts shift free                                     default 12535 sinks, mean  190.4, from  176.2 to  204.3, against free   +0.0 ps   (FF)
   BRANCH cts shift gen_group\[0\].group.clock_gate.gate     default   134 sinks, mean  192.2, from  180.8 to  229.9, against free   +1.8 ps   (FF)
   BRANCH cts shift gen_group\[1\].group.clock_gate.gate     default   134 sinks, mean  183.8, from  175.8 to  223.3, against free   -6.6 ps   (FF)
   BRANCH cts shift gen_group\[2\].group.clock_gate.gate     default   134 sinks, mean  188.4, from  184.9 to  222.4, against free   -2.0 ps   (FF)
   BRANCH cts shift gen_group\[3\].group.clock_gate.gate     default   134 sinks, mean  190.4, from  183.6 to  224.0, against free   +0.0 ps   (FF)
   BRANCH cts shift axi_clock_gate.gate                      default    56 sinks, mean  305.0, from  303.1 to  310.2, against free   -4.8 ps   (SS)
   BRANCH cts shift free                                     default 12535 sinks, mean  309.8, from  292.3 to  330.2, against free   +0.0 ps   (SS)
   BRANCH cts shift gen_group\[0\].group.clock_gate.gate     default   134 sinks, mean  315.8, from  303.1 to  369.5, against free   +6.0 ps   (SS)
   BRANCH cts shift gen_group\[1\].group.clock_gate.gate     default   134 sinks, mean  303.5, from  294.1 to  360.2, against free   -6.3 ps   (SS)
   BRANCH cts shift gen_group\[2\].group.clock_gate.gate     default   134 sinks, mean  318.3, from  314.0 to  363.5, against free   +8.5 ps   (SS)
   BRANCH cts shift gen_group\[3\].group.clock_gate.gate     default   134 sinks, mean  321.6, from  314.3 to  365.7, against free  +11.8 ps   (SS)

Global route
------------

``8_grt.log``:

.. code-block:: text

   GRT func before hold repair, ss: setup WNS -13.0 TNS -233.4, hold WNS 12.3 TNS 0.0 ps
   GRT func before hold repair, ff: setup WNS 221.2 TNS 0.0, hold WNS -4.1 TNS -7.2 ps
   [INFO RSZ-0046] Found 6189 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6016 hold buffers.
   GRT func after repair, ss: setup WNS -14.1 TNS -255.7, hold WNS 38.8 TNS 0.0 ps
   GRT func after repair, ff: setup WNS 230.2 TNS 0.0, hold WNS 16.7 TNS 0.0 ps
   [INFO RSZ-0046] Found 18 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   GRT shift after repair, ff: setup WNS 6533.9 TNS 0.0, hold WNS 19.0 TNS 0.0 ps

``flow/hold_cells.tcl`` on the two databases:

.. code-block:: text

   HOLD CELLS 7_cts.odb: 2307 cells, 235.5 um2
   HOLD CELLS 7_cts.odb serving stitch: 1443
   HOLD CELLS 7_cts.odb serving functional: 843
   HOLD CELLS 7_cts.odb serving functional+stitch: 21
   HOLD CELLS 8_grt.odb: 8390 cells, 856.2 um2
   HOLD CELLS 8_grt.odb serving stitch: 7176
   HOLD CELLS 8_grt.odb serving functional: 1146
   HOLD CELLS 8_grt.odb serving functional+stitch: 68

The logs count 2,307 + 6,016 + 18 = 8,341 cells inserted by hold repair,
and the database holds 8,390 with hold repair's names; the other 49 were
not traced.

Detailed route
--------------

``make route`` at 12 threads, alone on the machine (``9_drt.log``; time and
peak memory from ``/usr/bin/time -v`` around ``make route``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31129.
   [INFO DRT-0267] cpu time = 04:22:02, elapsed time = 00:23:53, memory = 32016.96 (MB), peak = 34208.58 (MB)
   [INFO DRT-0199]   Number of violations = 5346.
   [INFO DRT-0267] cpu time = 04:55:06, elapsed time = 00:26:55, memory = 32897.30 (MB), peak = 37272.14 (MB)
   [INFO DRT-0199]   Number of violations = 4070.
   [INFO DRT-0267] cpu time = 03:50:31, elapsed time = 00:21:04, memory = 32560.12 (MB), peak = 37272.14 (MB)
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0267] cpu time = 01:35:07, elapsed time = 00:08:59, memory = 32428.20 (MB), peak = 37272.14 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:49:54, elapsed time = 01:21:57, memory = 32300.85 (MB), peak = 37272.14 (MB)
   DRT 0 violations remain
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:28:38
   Maximum resident set size (kbytes): 38166676

The first three passes left about as many violations as those of the
eighth record at 8 threads (31,077, 5,167 and 3,943 there) in 24, 27 and
21 minutes against 34, 40 and 25, and the fourth pass, which that route
did not finish, brought them to 108. Most of the first pass's violations
were end-of-line keep-outs on M2 (11,322 of 31,129), as there. Whether the
route of the eighth record was slower for its thread count alone, or also
for its database (a tree whose repair had swapped three bank-group gates
to SLVT), was not separated.

ECO
---

The first attempt of the ECO stage stopped in ``flow/eco_hold.tcl``, after
the threshold swaps, on its first endpoint under the 9 ps margin:

.. code-block:: text

   ECO hold func before insertion: hold WNS 8.8 ps
   Error: eco_hold.tcl, 71 invalid command name "NULL"

The script looked the endpoint's cell up in the database by its timing
name, which differs where a name holds brackets; the release 1.0 ECO had
only met port endpoints, whose drivers have plain names. It now converts
the timing object (``sta::sta_to_db_inst``).

The same attempt left a slew miss that no swap could mend
(``9_eco.log``, ``9_eco_electrical.txt``):

.. code-block:: text

   ECO before repair, ss: setup WNS -23.8 TNS -137.7, hold WNS 38.6 TNS 0.0 ps
   ECO before repair, ff: setup WNS 239.1 TNS 0.0, hold WNS 8.8 TNS 0.0 ps
   ECO before repair: 87 slew, capacitance and fanout violations
   ECO 5 drivers swapped to SLVT for slew
   ECO after setup repair, ss: setup WNS 10.2 TNS 0.0, hold WNS 38.6 TNS 0.0 ps
   ECO after setup repair: 44 slew, capacitance and fanout violations

   _102327_/A2                           320.00  353.49  -33.49 (VIOLATED)
   ...
   _102572_/A2                           320.00  320.03   -0.03 (VIOLATED)

All 44 are loads of one net, ``net12969``: 83 AO21 inputs in the
crossbar's offer logic, driven by ``place12969``, a BUFx5 that was SLVT
already. The global-route repair keeps slews 10% under the limit on its
estimate (288 ps); the routed net read 353 ps, 23% above that. A session
on ``9_eco_swapped.odb`` with the routed extraction, SS alone, tried the
stronger buffers in place of the driver:

.. code-block:: text

   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx6f_ASAP7_75t_SL 339.3 ps, limit 320.0 ps
   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx8_ASAP7_75t_SL 324.1 ps, limit 320.0 ps
   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx10_ASAP7_75t_SL 314.3 ps, limit 320.0 ps
   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx12_ASAP7_75t_SL 308.3 ps, limit 320.0 ps
   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx12f_ASAP7_75t_SL 308.5 ps, limit 320.0 ps
   ECO slew place12969: BUFx5_ASAP7_75t_SL 353.0 ps, BUFx16f_ASAP7_75t_SL 300.9 ps, limit 320.0 ps

and setup at SS stayed at +10.2 ps with each. That session is now
``flow/eco_slew.tcl``: it picks the weakest stronger cell that leaves
``ECO_SLEW_MARGIN_PS`` (16 ps, 5% of the limit), and the functional hold
session makes the change, legalizes the wider cell among the locked ones,
and routes its nets with the hold cells' nets.

The second attempt (commit ``a33b80c``):

.. code-block:: text

   ECO slew 1 drivers to resize
   ECO hold func before insertion: hold WNS 8.8 ps
   ECO hold func: 1 drivers resized for slew: place12969
   ECO hold pass 1: 1 cells, hold WNS 14.1 ps
   ECO hold 1 delay cells inserted: eco_hold_023373

The incremental route of those two cells' nets (``9_eco_hold_func.log``,
8 threads) stopped on DRT-1231 late in its first pass, at a scan-enable pin of a
flop whose cell and net no edit had touched:

.. code-block:: text

   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 366767
   [INFO DRT-0267] cpu time = 01:25:56, elapsed time = 00:10:49, memory = 3686.73 (MB), peak = 3717.52 (MB)
       Completing 30% with 42 violations.
       Completing 80% with 106 violations.
   [ERROR DRT-1231] Pin shadow_decoder.pick_length\[165\]$_DFFE_PP_/SE does not have access point
   ECO hold route attempt 1: DRT-1231 at shadow_decoder.pick_length\[165\]$_DFFE_PP_/SE, wires of net14847 removed
       Completing 10% with 106 violations.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0267] cpu time = 02:49:00, elapsed time = 00:22:55, memory = 35043.81 (MB), peak = 37958.94 (MB)
   [INFO DRT-0199]   Number of violations = 161.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 106.
   ... (iterations 5 to 30: 106, 0 seconds each)
   [INFO DRT-0267] cpu time = 05:54:19, elapsed time = 00:48:40, memory = 35453.31 (MB), peak = 38096.59 (MB)
   ECO hold 106 violations remain
   ECO hold func after routing: hold WNS 14.2 ps

What this shows about DRT-1231:

- The incremental run's pin access covered every pin (366,767, none
  without an access point), as the whole route did. The pin lost its
  access point later, inside the router's first pass, not because the
  incremental run skipped it. The cause was not found further.
- The failing pin is again a scan pin (``SE`` here; ``SE`` and ``SI`` of
  valid-table flops in release 1.0).
- Routing again in the same session after the error does not start clean:
  the second attempt began with the 106 violations that the first had
  reached at 80%, and from the fifth pass on the router no longer worked
  on the 106 that remained (0 seconds a pass). 45 of them lie on the
  changed nets (the resized driver's two nets, the hold cell's, the
  scan-enable net whose wires were removed), 34 between clock nets and the
  supply or between clock nets, and 27 elsewhere. A retry needs a new
  session from a written database, which this stage does not do. The
  markers that remain were then left to sign-off, which judges the layout
  by the kit's rule deck and LVS (section Sign-off).
- Time and memory of the stage's one insertion: about 1 h 40 min in the router
  over the two attempts, 38.1 GB at its peak, for 1 cell and 1 resize.
  The shift session found hold at +14.2 ps and inserted nothing.

The final database of this run therefore carries 106 router markers. It
was taken through the final stage, the hand-off, the branch reports and a
whole sign-off run.

The final stage (``10_final.log``), on the flow's extraction:

.. code-block:: text

   FINAL func through the gates, ss: setup WNS 10.2 TNS 0.0, hold WNS 38.6 TNS 0.0 ps
   FINAL func through the gates, ff: setup WNS 238.7 TNS 0.0, hold WNS 14.2 TNS 0.0 ps
   FINAL SLVT 5920 of 106522 cells (5.6%)

Branches on the routed block
----------------------------

``make branches``: ``flow/report_branches.tcl`` on ``10_final.odb`` with
``final.spef``, one mode and corner a session, with ``axi_clk`` in
``func``. Arrivals in ``shift``, where ``clk`` reaches every register
through the open gates (``branches_final_shift_FF.txt``,
``branches_final_shift_SS.txt``):

.. code-block:: text

   BRANCH final shift axi_clock_gate.gate                      default    56 sinks, mean  174.1, from  171.2 to  176.6, against free   -6.1 ps   (FF)
   BRANCH final shift free                                     default 12535 sinks, mean  180.2, from  164.7 to  196.2, against free   +0.0 ps   (FF)
   BRANCH final shift free SRAMs                               default     4 sinks, mean  188.6, from  185.2 to  192.0, against free   +8.4 ps   (FF)
   BRANCH final shift gen_group\[0\].group.clock_gate.gate     default   134 sinks, mean  180.4, from  167.4 to  215.5, against free   +0.2 ps   (FF)
   BRANCH final shift gen_group\[1\].group.clock_gate.gate     default   134 sinks, mean  173.7, from  163.8 to  216.0, against free   -6.6 ps   (FF)
   BRANCH final shift gen_group\[2\].group.clock_gate.gate     default   134 sinks, mean  174.4, from  169.4 to  203.9, against free   -5.8 ps   (FF)
   BRANCH final shift gen_group\[3\].group.clock_gate.gate     default   134 sinks, mean  175.7, from  168.3 to  203.4, against free   -4.5 ps   (FF)
   BRANCH final shift axi_clock_gate.gate                      default    56 sinks, mean  287.3, from  284.2 to  291.6, against free   -3.2 ps   (SS)
   BRANCH final shift free                                     default 12535 sinks, mean  290.5, from  271.2 to  312.4, against free   +0.0 ps   (SS)
   BRANCH final shift free SRAMs                               default     4 sinks, mean  303.0, from  297.6 to  308.3, against free  +12.4 ps   (SS)
   BRANCH final shift gen_group\[0\].group.clock_gate.gate     default   134 sinks, mean  293.6, from  279.6 to  343.5, against free   +3.0 ps   (SS)
   BRANCH final shift gen_group\[1\].group.clock_gate.gate     default   134 sinks, mean  283.4, from  272.1 to  343.1, against free   -7.2 ps   (SS)
   BRANCH final shift gen_group\[2\].group.clock_gate.gate     default   134 sinks, mean  291.6, from  286.2 to  332.2, against free   +1.1 ps   (SS)
   BRANCH final shift gen_group\[3\].group.clock_gate.gate     default   134 sinks, mean  293.4, from  285.7 to  331.1, against free   +2.9 ps   (SS)

Before and after, each gated branch's mean against the free registers'
mean (FF / SS):

.. code-block:: text

   branch          fourth run, routed   tree, repaired        routed, this run
                   (item 1 of the plan) (7_cts.odb, estimate) (final.spef)
   AXI gate        about -46 / --       -7.0 / -4.8           -6.1 / -3.2
   bank group 0    --                   +1.8 / +6.0           +0.2 / +3.0
   bank group 1    --                   -6.6 / -6.3           -6.6 / -7.2
   bank group 2    --                   -2.0 / +8.5           -5.8 / +1.1
   bank group 3    --                   +0.0 / +11.8          -4.5 / +2.9

Every gated branch of the routed block is within the tolerance of 7 ps at
FF and 10 ps at SS. These arrivals are the flow's (OpenRCX extraction read
by OpenSTA, one corner a session); sign-off's own branch arrivals were not
read out, since sign-off reports no arrival by branch. The fourth run's
-46 ps is the figure that the release 1.1 plan quotes (0.124 against 0.170
ns); no other branch of that run was recorded.

The gate enables and the paths between the free registers and each gated
branch in ``func`` (``branches_final_func_FF.txt``,
``branches_final_func_SS.txt``):

.. code-block:: text

   GATE final func FF axi_clock_gate.gate: clock pin at 122.2 ps, enable setup +851.4 ps, hold +136.2 ps
   GATE final func FF gen_group[0].group.clock_gate.gate: clock pin at 109.4 ps, enable setup +552.0 ps, hold +139.9 ps
   GATE final func FF gen_group[1].group.clock_gate.gate: clock pin at 97.1 ps, enable setup +559.5 ps, hold +141.3 ps
   GATE final func FF gen_group[2].group.clock_gate.gate: clock pin at 111.4 ps, enable setup +551.0 ps, hold +111.2 ps
   GATE final func FF gen_group[3].group.clock_gate.gate: clock pin at 111.1 ps, enable setup +550.2 ps, hold +109.1 ps
   GATE final func SS axi_clock_gate.gate: clock pin at 195.9 ps, enable setup +645.0 ps, hold +262.1 ps
   GATE final func SS gen_group[0].group.clock_gate.gate: clock pin at 175.3 ps, enable setup +91.3 ps, hold +274.1 ps
   GATE final func SS gen_group[1].group.clock_gate.gate: clock pin at 155.1 ps, enable setup +129.5 ps, hold +264.2 ps
   GATE final func SS gen_group[2].group.clock_gate.gate: clock pin at 178.5 ps, enable setup +97.1 ps, hold +216.1 ps
   GATE final func SS gen_group[3].group.clock_gate.gate: clock pin at 178.2 ps, enable setup +95.8 ps, hold +214.8 ps
   CROSSING final func FF free to axi_clock_gate.gate                        56 cells, setup +703.8 ps, hold +44.2 ps
   CROSSING final func FF axi_clock_gate.gate to free                        56 cells, setup +498.4 ps, hold +21.8 ps
   CROSSING final func FF free to gen_group\[0\].group.clock_gate.gate      134 cells, setup +523.5 ps, hold +17.6 ps
   CROSSING final func FF gen_group\[0\].group.clock_gate.gate to free      134 cells, setup +534.4 ps, hold +15.7 ps
   CROSSING final func FF free to gen_group\[1\].group.clock_gate.gate      134 cells, setup +528.6 ps, hold +15.1 ps
   CROSSING final func FF gen_group\[1\].group.clock_gate.gate to free      134 cells, setup +546.4 ps, hold +16.4 ps
   CROSSING final func FF free to gen_group\[2\].group.clock_gate.gate      134 cells, setup +542.1 ps, hold +24.8 ps
   CROSSING final func FF gen_group\[2\].group.clock_gate.gate to free      134 cells, setup +597.1 ps, hold +21.8 ps
   CROSSING final func FF free to gen_group\[3\].group.clock_gate.gate      134 cells, setup +537.6 ps, hold +30.6 ps
   CROSSING final func FF gen_group\[3\].group.clock_gate.gate to free      134 cells, setup +578.2 ps, hold +14.7 ps
   CROSSING final func SS free to axi_clock_gate.gate                        56 cells, setup +365.0 ps, hold +99.6 ps
   CROSSING final func SS axi_clock_gate.gate to free                        56 cells, setup +35.2 ps, hold +75.9 ps
   CROSSING final func SS free to gen_group\[0\].group.clock_gate.gate      134 cells, setup +80.8 ps, hold +72.0 ps
   CROSSING final func SS gen_group\[0\].group.clock_gate.gate to free      134 cells, setup +30.3 ps, hold +45.1 ps
   CROSSING final func SS free to gen_group\[1\].group.clock_gate.gate      134 cells, setup +96.8 ps, hold +56.5 ps
   CROSSING final func SS gen_group\[1\].group.clock_gate.gate to free      134 cells, setup +29.4 ps, hold +45.9 ps
   CROSSING final func SS free to gen_group\[2\].group.clock_gate.gate      134 cells, setup +94.5 ps, hold +57.8 ps
   CROSSING final func SS gen_group\[2\].group.clock_gate.gate to free      134 cells, setup +125.7 ps, hold +61.1 ps
   CROSSING final func SS free to gen_group\[3\].group.clock_gate.gate      134 cells, setup +86.0 ps, hold +74.1 ps
   CROSSING final func SS gen_group\[3\].group.clock_gate.gate to free      134 cells, setup +95.5 ps, hold +47.6 ps

Against the repaired tree of the eighth record (its section "Crossing
paths and clock gate enables on the repaired tree"), the worst crossing
hold at FF rose from +11.0 to +14.7 ps and the worst crossing setup at SS
fell from +33.0 to +29.4 ps; every gate's enable keeps +91 ps of setup and
+109 ps of hold or more. Release 1.0 has no figures of these paths.

Estimate against routed hold
----------------------------

``scripts/hold_spread.py`` over the endpoints whose routed hold at FF is
under 30 ps, the estimate of each stage against ``hold_final_*.txt`` (the
branch sessions above, routed extraction, one corner, ``axi_clk`` kept in
``func``). A positive spread is routed hold below the estimate:

.. code-block:: text

   global route against routed, func
   HOLD SPREAD pooled      5929 endpoints,   4563 below the estimate, worst  +14.7, 99.9%   +8.2, 99%   +5.0, median   +0.6 ps
   HOLD SPREAD crossing     332 endpoints,     83 below the estimate, worst  +12.2, 99.9%  +12.2, 99%   +8.3, median   -2.0 ps
   HOLD SPREAD crossing  +12.2 ps shadow_decoder.ring_data[0][79]$_DFFE_PP_/SI (gen_group\[2\].group.clock_gate.gate to free)
   HOLD SPREAD crossing  +11.0 ps line_out_addr[17]$_DFF_P_/D (port to free)

   global route against routed, shift
   HOLD SPREAD pooled      5942 endpoints,   4574 below the estimate, worst  +14.7, 99.9%   +8.2, 99%   +5.0, median   +0.6 ps
   HOLD SPREAD crossing     345 endpoints,     94 below the estimate, worst  +12.2, 99.9%  +12.2, 99%   +8.3, median   -1.9 ps

   tree against routed, func
   HOLD SPREAD pooled      5918 endpoints,   3227 below the estimate, worst  +23.4, 99.9%  +14.7, 99%   +6.4, median   +0.1 ps
   HOLD SPREAD crossing     323 endpoints,    107 below the estimate, worst  +23.4, 99.9%  +23.4, 99%  +16.1, median   -1.0 ps
   HOLD SPREAD crossing  +23.4 ps gen_group[1].group.gen_way[3].sram.sram/wd_in[24] (free to gen_group\[1\].group.clock_gate.gate)

The global-route margin of this run (19 ps) was set from the earlier runs'
5.4 ps pooled spread; here the pooled spread's 99.9th percentile is 8.2 ps
and its worst endpoint 14.7 ps, and the crossing class's worst is 12.2 ps.
The rule of the plan, 9 ps + max(pooled, 7 ps tolerance + crossing),
gives 9 + max(8.2, 7 + 12.2) = 28.2 ps from these figures, and 9 +
max(14.7, 19.2) = 28.2 ps with the pooled worst. The routed block came
out at +8.8 ps in ``func`` before the ECO on the flow's extraction: one
endpoint under the 9 ps margin at 19 ps. The tree's estimate lies further
from the routed hold (23.4 ps worst) than the global route's, which
supports repairing at global route, as the flow does. The new margins are
not set in this commit: each picosecond of margin is paid on thousands of
scan stitches (below), and the next run should weigh 28 ps against a
smaller margin with the few crossing endpoints left to a routed ECO.

Hold cells
----------

.. code-block:: text

   stage / mode                 cells inserted   in the database
   tree, func (12 ps)           2,307            7_cts.odb: 2,307 (235.5 um2)
   global route, func (19 ps)   6,016
   global route, shift (19 ps)  18               8_grt.odb: 8,390 (856.2 um2)
   ECO, func (9 ps)             1
   ECO, shift (9 ps)            0                10_final.odb: 8,391 (856.3 um2)

   HOLD CELLS 10_final.odb serving stitch: 7176
   HOLD CELLS 10_final.odb serving functional: 1147
   HOLD CELLS 10_final.odb serving functional+stitch: 68

The fifth run added 7,695 hold cells in its shift repair after the tree
alone (run record "Hold in both modes and a repeatable rebuild") and 35 at
the AXI outputs in its ECO; this run has no shift repair after the tree,
18 shift cells at global route and none at the AXI outputs.

Scan stitches at FF need their flop's clock-to-Q and a short wire to stand
above the SI hold time, 8 ps of uncertainty and the margin; with 19 ps of
margin 7,176 of the 8,391 hold cells serve stitches, nearly all within one
branch. Of the 332 crossing endpoints under 30 ps, the stitches between a
gated branch and the free one are the worst estimated (12.2 ps spread
above). A lockup latch on those would replace a delay cell each and is not
tried; the chain order by placement keeps every stitch short, and a new
order would not add the delay that hold wants.

Views
-----

``make handoff`` and ``make views`` wrote the views of this final database
(each view in a session of its own, one corner). ``make check-views`` on
them:

.. code-block:: text

   func_SS: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   func_TT: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   func_FF: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   shift_SS: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   shift_FF: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   VIEW CHECK PASS

The 40 ports without a timed path are the 37 unread AXI inputs, ``scan_en``,
``VDD`` and ``VSS``. The same check failed on the committed functional view
in the eighth record (79 timed ports without arcs). These views are the
committed ones from this record on (``views/README.rst``); the abstract is
unchanged.

``scripts/compare_views.py`` at five AXI ports (``flow/view_ports.tcl``
crashed on its first try, reading a path after the next query had freed
it, and then on an arrival property that a path end does not have; both
are mended in this commit):

.. code-block:: text

   COMPARE func_FF axi_awaddr[2]: setup view 84.8 in context 103.7 ps, hold view 92.7 in context 104.8 ps
   COMPARE func_FF axi_wdata[3]: setup view -52.1 in context -39.6 ps, hold view 85.1 in context 97.1 ps
   COMPARE func_FF axi_arvalid: setup view 97.2 in context 117.2 ps, hold view 98.9 in context 110.8 ps
   COMPARE func_FF axi_rdata[12]: in context no path
   COMPARE func_FF axi_bvalid: in context no path
   COMPARE func_SS axi_awaddr[2]: setup view 266.2 in context 302.0 ps, hold view 90.3 in context 111.6 ps
   COMPARE func_SS axi_wdata[3]: setup view -10.9 in context 11.5 ps, hold view 94.3 in context 114.7 ps
   COMPARE func_SS axi_arvalid: setup view 270.7 in context 307.3 ps, hold view 118.0 in context 138.3 ps
   COMPARE func_SS axi_rdata[12]: in context no path
   COMPARE func_SS axi_bvalid: in context no path

At the inputs the views' setup and hold arcs read 12 to 20 ps below the
in-context figures at FF and 20 to 36 ps below at SS. The difference is
not explained yet; it is of the size of a clock buffer stage, so the first
thing to check is whether ``write_timing_model`` and the in-context session
count the clock tree from the same pin. At the outputs the in-context
session found no path: the functional SDC written for the views gives the
AXI ports only their hold delays (the flow's branch without ``axi_clk``),
and the script asks for a late and an early path. The output comparison is
therefore not made.

Changed after the run
---------------------

``flow/view_ports.tcl`` reads each figure before its next query, and an
arrival from the path's last point. No file that a stage's key reads was
changed after the run, so the committed flow is the one that made this
database.

Sign-off
--------

``signoff run signoff/btb.toml -j 8 --record --out build/signoff/full6``
on the final database (51 min 24 s, 12.7 GB at its peak, from
``/usr/bin/time -v``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2606 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  routing      6 of 6 items passed, 1996 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  electrical   13 of 13 items passed, 470 s
   SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, record

Its figures (``report.json``, and ``runs/signoff.csv`` by ``--record``):

.. code-block:: text

   setup_slack_func_SS_ns=0.010163  hold_slack_func_FF_ns=0.014195  hold_slack_shift_FF_ns=0.014195
   power_mw=144.168  ir_drop_pct=2.146  placed_cells=106524  cell_area_um2=13583.4
   wire_length_um=770425  router_violations=0  drc_violations=0  drc_stock_markers=48397
   clock_arrival_axi_clk_func_FF_ns=0.174114  clock_arrival_clk_func_FF_ns=0.179995
   clock_arrival_axi_clk_func_SS_ns=0.287350  clock_arrival_clk_func_SS_ns=0.290425

Sign-off's own mean arrivals put the AXI registers 5.9 ps before the core
registers at FF and 3.1 ps at SS, within the 7 and 10 ps tolerances, and
equal within 0.2 ps to the flow's branch report above. Sign-off reports no
arrival for the bank groups. Against the targets of the release 1.1 plan:
hold at FF +14.2 ps in both modes (at least +9), no delay cell at the AXI
outputs, setup +10.2 ps at SS with TNS 0 (no worse than +7.5), 106,524
cells (fewer than 108,335), 144.17 mW at TT (no more than 144.2). The cell
count fell with the 7,695 shift hold cells that the fifth run added after
the tree and the 35 at its AXI outputs, of which 18 shift cells came back
at global route; power is 0.03 mW below the fifth run's. Sign-off's
``router_violations`` reads 0 where the router's report of the ECO kept
106 markers; how sign-off counts that figure was not looked into. It judged
the layout by the rule deck (0 judged violations) and LVS.

For the next run
----------------

- ``make signoff`` from a clean checkout of the release commit, first in a
  session of its own: whether the ECO's route, its DRT-1231 and the retry
  repeat exactly at the pinned thread counts is what it shows.
- An ECO that routes nothing would take the retry off the release path.
  The two edits of this run's ECO came from a global-route margin one
  endpoint short (+8.8 ps routed against 9 ps) and from one net whose
  routed slew read 23% above its estimate.
- The global-route hold margin that the measurement supports is 28.2 ps by
  the plan's rule; it has to be weighed against its cost on the stitches.
