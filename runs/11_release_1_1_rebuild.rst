Release 1.1, clean rebuild
==========================

``make signoff`` from a clean clone of commit ``13f6d75``, in a folder of
its own with an empty ``build/``, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, 8
threads (12 in the whole-block detailed route, as pinned), the first run
of its session with nothing else on the machine beside it but
single-database sessions of 2 threads before the detailed route and one
CI run during placement. It started at 05:51 and ended at 13:01
(7 h 10 min), largest resident memory of one process 38.8 GB (``/usr/bin/time -v``).

Stage times
-----------

From the files' times in the rebuild's ``build/btb``:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 05:57
     - 7
   * - floorplan, pins, power grid
     - 06:00
     - 3
   * - global placement and scan
     - 06:21
     - 21
   * - detailed placement
     - 06:28
     - 7
   * - clock tree and its repair
     - 06:54
     - 26
   * - global route and its repair
     - 08:00
     - 66
   * - whole-block detailed route (12 threads)
     - 09:36
     - 96
   * - ECO (extraction, swaps, slew resize, hold in both modes, incremental route)
     - 11:34
     - 118
   * - final, GDS, hand-off, picture, branch reports
     - 12:01
     - 27
   * - whole sign-off run (8 jobs)
     - 12:49
     - 48
   * - floorplan check, scan flush, reset simulation, view check
     - 13:01
     - 12

Same databases as the sixth run
-------------------------------

Every database and report that was compared is byte for byte equal to the
one of the sixth full sign-off run (run record "Release 1.1 flow, routed"),
kept in the working tree's build folder (``cmp``):

.. code-block:: text

   same: synth.v, 5_scan.odb, 6_dplace.odb, 7_cts.odb, 8_grt.odb, 9_drt.odb,
         9_eco_swapped.odb, 9_eco_func.odb, 9_eco.odb, 10_final.odb,
         final.odb, final.v, picture.png
   same: 6_dplace_paths.txt, 7_cts_hold.txt, 7_cts_setup.txt, check_setup.txt,
         8_grt_hold.txt, 8_grt_setup.txt, 8_grt_shift_hold.txt, 8_grt_antennas.txt,
         hold_cts_func.txt, hold_grt_func.txt, hold_grt_shift.txt,
         9_eco_electrical.txt, 9_eco_swaps.txt, 9_eco_resizes.txt,
         9_eco_hold_func_violations.rpt
   same: every stage key
   same as views/: btb.lef and the five Liberty views of the hand-off
   final.spef: only the *DATE line differs
   final.gds: 1,134 bytes differ (the records' dates); klayout's LayoutDiff
              of the two files: GDS EQUAL, 190 cells in each

The whole-block route repeated its passes exactly (``9_drt.log``: 31,129,
5,346, 4,070, 108 and 0 violations). The ECO's incremental route stopped on
DRT-1231 at the same pin, and the retry in the same session gave the same
markers (``9_eco_hold_func.log``):

.. code-block:: text

   ECO hold func before insertion: hold WNS 8.8 ps
   ECO hold func: 1 drivers resized for slew: place12969
   ECO hold pass 1: 1 cells, hold WNS 14.1 ps
   ECO hold 1 delay cells inserted: eco_hold_023373
   [ERROR DRT-1231] Pin shadow_decoder.pick_length\[165\]$_DFFE_PP_/SE does not have access point
   ECO hold route attempt 1: DRT-1231 at shadow_decoder.pick_length\[165\]$_DFFE_PP_/SE, wires of net14847 removed
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 106.
   ECO hold 106 violations remain
   ECO hold func after routing: hold WNS 14.2 ps
   ECO hold shift before insertion: hold WNS 14.2 ps
   ECO hold 0 delay cells inserted:
   FINAL func through the gates, ss: setup WNS 10.2 TNS 0.0, hold WNS 38.6 TNS 0.0 ps
   FINAL func through the gates, ff: setup WNS 238.7 TNS 0.0, hold WNS 14.2 TNS 0.0 ps
   FINAL SLVT 5920 of 106522 cells (5.6%)

Sign-off
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  crossings    3 of 3 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  bench        15 of 15 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 544 s
   PASS  parasitics   3 of 3 items passed, 720 s
   PASS  electrical   13 of 13 items passed, 720 s
   PASS  slack        36 of 36 items passed, 724 s
   PASS  corners      11 of 11 items passed, 725 s
   PASS  coverage     3 of 3 items passed, 725 s
   PASS  macros       11 of 11 items passed, 820 s
   PASS  power        3 of 3 items passed, 866 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  gatesim      24 of 24 items passed, 1718 s
   PASS  rtl          7 of 7 items passed, 1774 s
   PASS  routing      6 of 6 items passed, 2009 s
   PASS  exceptions   3 of 3 items passed, 2265 s
   PASS  constrained  19 of 19 items passed, 2266 s
   PASS  clocks       13 of 13 items passed, 2266 s
   PASS  sdc          20 of 20 items passed, 2269 s
   PASS  drc          3 of 3 items passed, 2360 s
   PASS  mutants      2 of 2 items passed, 2578 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 291 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS btb: 30 passed; not applicable: lock, frozen, antenna, levels

All 101 figures of its ``report.json`` equal those of the sixth run's
(``build/signoff/full6``) except the RTL simulation time (13.66 s against
13.08 s): setup +10.163 ps at SS, hold +14.195 ps at FF in both modes,
144.168 mW at TT, 106,524 placed cells, 13,583 um2 of cells, 770,425 um of
wire, IR drop 2.15%, 0 judged DRC violations beside 48,397 stock markers.
``lock`` had nothing to compare, since the clone has no locked copy beside
it; CI's run of ``make ci`` judges the lock on the project's checkout.

The project's checks that ``make signoff`` runs after it:

.. code-block:: text

   PASS slvt_share: 5920 SLVT of 106522 logic cells (5.6%), limit 35%
   PASS scan_chains: 8 chains of 1637, 1637, 1636, 1637, 1637, 1636, 1637, 1636 flops, 0 flops in no chain
   PASS line_bus_placed: 576 bits of 5 buses, each line_out bit at the x and layer of its line_in bit
   PASS signal_layers: 108445 routed signal nets, all on M1 M2 M3 M4 M5 M6 M7
   floorplan and scan targets met
   4 simulations of 2063 cycles, seed 1, time 221 s
   SCAN FLUSH PASS: 8 of 8 chains shift correctly
   RESET X PASS: 31 control outputs known after release
   func_SS: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   func_TT: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   func_FF: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   shift_SS: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   shift_FF: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   VIEW CHECK PASS

``make signoff`` exited with status 0.

What this shows
---------------

- The release 1.1 flow repeats exactly from a clean checkout at pinned
  thread counts: every database from synthesis to the final one equals the
  sixth run's, and sign-off's figures are the recorded ones (its
  ``record`` check passed 22 of 22 items against ``runs/signoff.csv``).
- The release targets stand in the rebuild: hold +14.2 ps at FF in both
  modes (at least +9 ps), no delay cell at the AXI outputs, setup +10.2 ps
  at SS with TNS 0 (at least +7.5 ps), 106,524 cells (fewer than the fifth
  run's 108,335) and 144.17 mW at TT (at most 144.2 mW).
- The ECO's DRT-1231 stop at the same scan-enable pin, the retry and the
  106 router markers are deterministic; the run does not show their cause.
- The build takes about 7 h 10 min on this machine, 4 h 40 min of it in the
  global route, the two detailed routes and the ECO.
