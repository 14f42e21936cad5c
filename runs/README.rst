Runs
====

Every run that decided something, with the stage it reached. Timing is at SS
with 5% derates (10% on the SRAMs) and 33 ps setup uncertainty, and hold is at
FF. From the first full sign-off run on, the figures are sign-off's, and
``runs/signoff.csv`` holds the figures that the last run recorded with
``--record`` (the seventh).
Placed figures are with ideal clocks. A dash means that the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 32 positions
     - before ``ba60c6d``
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 24,100 with macros
     - First synthesis and the decode width
   * - first placement, 32 positions
     - before ``ba60c6d``
     - detailed placement
     - -111.9
     - -229.7
     - --
     - --
     - --
     - not recorded
     - First placed timing
   * - second placement, 16 positions
     - ``ba60c6d``
     - detailed placement
     - -16.3
     - -7.2
     - --
     - --
     - --
     - 25,052 cells and macros
     - First placed timing
   * - third placement, 16 positions, timing-driven
     - ``f0f16dd``
     - detailed placement
     - -0.5
     - -0.001
     - --
     - --
     - --
     - 24,980 cells and macros
     - First placed timing
   * - first clock tree and global route
     - ``ba60c6d``
     - global route
     - -42.6
     - -72.3
     - 4.8
     - 0
     - --
     - --
     - First clock tree and global route
   * - fourth placement, valid-table write pipelined
     - ``6582ce5``
     - detailed placement
     - +3.1
     - 0
     - --
     - --
     - --
     - 24,545 cells and macros
     - First placed timing
   * - first routed run, fourth placement
     - ``6582ce5``
     - final (routed, filled, GDS)
     - -22.5
     - -0.21
     - 8.2
     - 0
     - 0
     - 24,966 cells and macros
     - First clock tree and global route
   * - first full sign-off run, first routed database
     - ``76145aa``
     - sign-off, SIGNOFF FAIL (slack, electrical and stale pending rows)
     - -22.5
     - -0.209
     - 6.1 (1.2 in shift)
     - 0
     - 0
     - 12,980 cells, 11,798 macros
     - First full sign-off run and the ECO stage
   * - ECO with buffering and detailed route
     - before ``00f3081``
     - ECO repair +10.7 ps; detailed route stopped (1.2 million markers at 30% of its first pass)
     - --
     - --
     - --
     - --
     - --
     - --
     - First full sign-off run and the ECO stage
   * - second full sign-off run, swaps made in the repair session
     - before ``00f3081``
     - sign-off, stopped after LVS found 258 open nets
     - +10.5
     - 0
     - 6.1
     - 0
     - --
     - --
     - First full sign-off run and the ECO stage
   * - third full sign-off run, threshold-swap ECO
     - ``00f3081``
     - sign-off, SIGNOFF PASS
     - +10.5
     - 0
     - 6.1 (1.2 in shift)
     - 0
     - 0
     - 12,980 cells, 11,798 macros
     - First full sign-off run and the ECO stage
   * - make signoff from a clean checkout
     - ``da55586``
     - sign-off, SIGNOFF PASS, own checks passed
     - +10.4
     - 0
     - 2.9 (0.7 in shift)
     - 0
     - 0
     - 12,981 cells, 11,798 macros
     - First full sign-off run and the ECO stage
   * - tree and global route twice from one placement, side by side
     - ``ce079cb``
     - global route, both builds byte for byte equal
     - -32.8
     - -1.587
     - 14.7
     - 0
     - --
     - 108,291 cells
     - Hold in both modes and a repeatable rebuild
   * - first routed run with shift repair, ECO on the flow's extraction
     - ``ce079cb``
     - ECO, figures on the flow's own extraction, 11 pins over the slew limit by up to 4.4 ps
     - +10.0
     - 0
     - 12.4
     - 0
     - 0
     - --
     - Hold in both modes and a repeatable rebuild
   * - fourth full sign-off run, slew margin at global route
     - ``e64f463``
     - sign-off, SIGNOFF PASS, own checks passed
     - +10.2
     - 0
     - 11.3 (1.6 in shift)
     - 0
     - 0
     - 13,764 cells, 11,798 macros
     - Hold in both modes and a repeatable rebuild
   * - detailed route and ECO again from the fourth run's global route
     - ``e64f463``
     - ECO, ``9_drt.odb`` and ``9_eco.odb`` byte for byte equal to the fourth run's
     - --
     - --
     - --
     - 0
     - 0
     - --
     - Hold in both modes and a repeatable rebuild
   * - make signoff from a clean checkout, release 1.0
     - ``97b36a9``
     - sign-off, SIGNOFF PASS, own checks passed, databases byte for byte equal to the fourth run's
     - +10.2
     - 0
     - 11.3 (1.6 in shift)
     - 0
     - 0
     - 13,764 cells, 11,798 macros
     - Shift hold by ECO, and release 1.0
   * - ECO hold cells, incremental detailed route
     - after ``97b36a9``
     - ECO, stopped twice on DRT-1231 (pins of untouched scan nets), a third attempt stopped by us
     - --
     - --
     - --
     - 0
     - --
     - 35 cells added
     - Shift hold by ECO, and release 1.0
   * - ECO hold cells, block routed again from its guides
     - ``63294e0``
     - ECO, 0 router violations, figures on the flow's extraction
     - +7.5
     - 0
     - 12.6 (8.9 in shift)
     - 0
     - 0
     - 108,335 cells
     - Shift hold by ECO, and release 1.0
   * - fifth full sign-off run, shift hold ECO
     - ``a335878``
     - sign-off, SIGNOFF PASS, own checks passed
     - +7.5
     - 0
     - 10.3 (9.3 in shift)
     - 0
     - 0
     - 13,768 cells, 11,798 macros
     - Shift hold by ECO, and release 1.0
   * - release 1.1 flow, tree and global route (clk alone, balanced branches, hold at global route), first detailed route
     - ``7f38f0f``
     - detailed route, stopped at half of its fourth pass (2,897 violations); global route: setup -12.7 ps at SS, hold +16.4 ps in func and +19.0 ps in shift on the estimate
     - -12.7
     - -0.227
     - 16.4 (19.0 in shift)
     - 0
     - --
     - 106,552 cells
     - Release 1.1 flow, first run through
   * - sixth full sign-off run: release 1.1 flow, routed (clock cells kept after repair, DRT at 12 threads, ECO resize and one hold cell)
     - ``b0809f5``, ``a33b80c``
     - sign-off, SIGNOFF PASS; the ECO route left 106 markers of the router's own
     - +10.2
     - 0
     - 14.2 (14.2 in shift)
     - 0
     - 0
     - 13,583 cells, 11,798 macros; 106,524 cells
     - Release 1.1 flow, routed
   * - functional views against in-context timing (sixth run's database), with and without derates
     - ``13f6d75`` and the comparison session's changes
     - comparison only: inputs equal without derates; outputs carry the latest delay only
     - --
     - --
     - --
     - --
     - --
     - --
     - Functional views against in-context timing
   * - clean rebuild of release 1.1 (``make signoff`` from a clean clone, empty home, 8 threads)
     - ``13f6d75``
     - ``make signoff`` exit 0: SIGNOFF PASS, floorplan check, scan flush, reset simulation and view check passed; databases equal to the sixth run's
     - +10.2
     - 0
     - 14.2 (14.2 in shift)
     - 0
     - 0
     - 13,583 cells, 11,798 macros; 106,524 cells
     - Release 1.1, clean rebuild
   * - seventh full sign-off run: every duplicate way invalidated, west and east pins in the agreed order, outline frozen, ``scan_en`` timed in shift
     - ``25333ab``
     - sign-off, SIGNOFF PASS after the shift-mode reset crossing was listed; floorplan check, scan flush, reset simulation, view check and scan-enable check
     - +10.0
     - 0
     - 10.2 (10.4 in shift)
     - 0
     - 0
     - 13,621 cells, 11,798 macros; 107,448 cells
     - Duplicate ways, pin order and scan enable: seventh full run
