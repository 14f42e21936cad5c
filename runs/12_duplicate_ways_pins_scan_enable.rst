Duplicate ways, pin order and scan enable: seventh full run
===========================================================

Three changes were laid out together in one new run from the RTL:

- The write port holds every duplicate way that a lookup finds and
  invalidates them one way a write (51 flops more, 13,144 in all).
- The west and east pins are placed in the order of the integration notes,
  every bus in bit order, and the outline is held at the frozen one.
- ``constraints/shift.sdc`` leaves ``scan_en`` free, so that the shift mode
  times it to every scan enable and clock-gate test enable.

We ran ``make build/btb/10_final.odb`` on a working tree whose stage inputs
are those of commit ``25333ab``, with an empty ``build/btb``, 8 threads,
and 12 in the whole-block route and, new here, in the ECO's route. The
hand-off, picture and branch reports followed four at a time, then ``make
views`` and ``signoff run signoff/btb.toml -j 12 --record``, then the
project's checks side by side. Synthesis had run just before, beside a
bench run and another build's synthesis. Beside the flow ran one CI run
(during the clock tree and the start of global route) and short
single-database sessions of 2 to 4 threads.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
     - clean rebuild of release 1.1
   * - synthesis
     - 23:55
     - 4
     - 7
   * - floorplan, pins, power grid
     - 00:04
     - 1
     - 3
   * - global placement and scan
     - 00:20
     - 16
     - 21
   * - detailed placement
     - 00:25
     - 5
     - 7
   * - clock tree and its repair
     - 00:45
     - 20
     - 26
   * - global route and its repair
     - 01:45
     - 60
     - 66
   * - whole-block detailed route (12 threads)
     - 02:38
     - 53
     - 96
   * - ECO (route on 12 threads)
     - 03:15
     - 37
     - 118
   * - final
     - 03:19
     - 4
     - 27 with GDS, hand-off, picture and branches
   * - GDS, hand-off, picture, branches (four at a time)
     - 03:24
     - 5
     -
   * - first whole sign-off run (12 jobs)
     - 03:55
     - 31
     - 48
   * - project's checks, side by side
     - 04:04
     - 9
     - 12
   * - second whole sign-off run (12 jobs, beside the checks at first)
     - 04:34
     - 37
     -

The flow from the floorplan to the final database took 3 h 16 min, and its
largest process 40.6 GB (the ECO's route on 12 threads).

Placement, tree and global route
--------------------------------

The new netlist fills 51.9% of the frozen core (22,554 um2 of cells and
macros). The floorplan check passes, with the new group and bit order
checks on the floorplan and on the scanned placement:

.. code-block:: text

   PASS utilization: 51.9% of the core at the floorplan, target 52%
   PASS pin_groups_floorplan: port groups of every edge in the agreed order, west and east from the top, north and south from the west
   PASS pin_bits_floorplan: 37 buses, each with bit 0 first from the top or the west and its bits next to each other
   PASS line_bus_placed: 576 bits of 5 buses, each line_out bit at the x and layer of its line_in bit
   PASS scan_chains: 8 chains of 1643, 1643, 1643, 1643, 1643, 1643, 1643, 1643 flops, 0 flops in no chain

Setup was worse than in release 1.1 at every stage before the ECO, and
hold was better:

.. code-block:: text

   CTS after repair, ss: setup WNS -26.4 TNS -1680.2, hold WNS 25.8 TNS 0.0 ps
   CTS after repair, ff: setup WNS 207.5 TNS 0.0, hold WNS 9.2 TNS 0.0 ps
   GRT func after routing, ss: setup WNS -91.6 TNS -22853.7, hold WNS 16.2 TNS 0.0 ps
   GRT func after repair, ss: setup WNS -35.5 TNS -4539.4, hold WNS 35.0 TNS 0.0 ps
   GRT func after repair, ff: setup WNS 202.2 TNS 0.0, hold WNS 18.4 TNS 0.0 ps
   GRT shift after repair, ff: setup WNS 6425.1 TNS 0.0, hold WNS 19.0 TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - flow figure
     - release 1.1 (sixth run)
     - this run
   * - setup after the tree's repair, SS
     - -12.8 ps, TNS -0.15 ns
     - -26.4 ps, TNS -1.68 ns
   * - setup after global route's repair, SS
     - -14.1 ps, TNS -0.26 ns
     - -35.5 ps, TNS -4.54 ns
   * - setup on the routed extraction before the ECO, SS
     - -23.8 ps, TNS -0.14 ns
     - -52.4 ps, TNS -0.74 ns
   * - hold cells at the tree / at global route
     - 2,307 / 6,016 and 18
     - 2,481 / 18 and 27
   * - ECO threshold swaps for setup
     - not split from the slew swaps
     - 118, SLVT 5.0% of cells after them

At global route, 344 endpoints failed at SS (placement estimate of a
session of our own, ``report_checks`` on ``8_grt.odb``): 141 inside the
shadow decoder, whose logic did not change, 115 from the crossbar's write
grant into the prefill queue's registers, 36 inside the crossbar, 30
inside the write port and the rest in the registers' counters. The worst
ran from a crossbar address register through a buffer with 75 loads and
another with 35 (214 ps slew) to the prefill offer registers. Most of these
paths did not change in the RTL, so we read the loss as the new
placement's, not the new logic's; a second placement to test that was not
run. The ECO's swaps met setup with its 10 ps margin, and its hold
sessions found 10.3 ps (func) and 10.4 ps (shift) at FF, over the 9 ps
margin, so no hold cell was inserted.

Route and ECO
-------------

The whole-block route went from 32,783 violations to 5,508, 4,606, 159, 1
and 0 in 53 minutes. The ECO swapped 118 cells to SLVT for setup and 2
drivers for slew, and resized one driver whose net stayed over the slew
limit (``place12816``, BUFx5 to BUFx8). Its incremental route on 12
threads started from 80 markers and ended with 0 in 22 minutes. No
DRT-1231 was raised, so the in-session retry was not used.

.. code-block:: text

   ECO before repair, ss: setup WNS -52.4 TNS -742.1, hold WNS 26.0 TNS 0.0 ps
   ECO after setup repair, ss: setup WNS 10.0 TNS 0.0, hold WNS 26.0 TNS 0.0 ps
   ECO hold func after routing: hold WNS 10.6 ps
   ECO hold shift before insertion: hold WNS 10.4 ps
   FINAL func through the gates, ss: setup WNS 10.0 TNS 0.0, hold WNS 26.0 TNS 0.0 ps
   FINAL func through the gates, ff: setup WNS 206.6 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
   FINAL SLVT 5348 of 107446 cells (5.0%)

Sign-off
--------

The first whole sign-off run failed one check, and every other passed:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 152 s
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
         axi_reset_sync.first (clk), rst_n (asynchronous) to core_reset_sync.first (clk).
   SIGNOFF FAIL btb (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, levels, record

With ``scan_en`` no longer held at 1 in shift, each reset pin reaches the
first flop of its synchronizer through the flop's data input in that mode
as well, which the reset entry (functional mode only) did not name. The
configuration now has a reset entry of its own for the shift mode, as for
the functional one; ``--only crossings`` then passed 6 of 6, and a second
whole run on the same database gave:

.. code-block:: text

   SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, record

Every figure of its report equals the first run's except the RTL
simulation time, and it wrote them to ``runs/signoff.csv``.

Figures of the run against release 1.1's (sign-off's unless the row says
otherwise):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (sixth run)
     - seventh run
   * - setup at SS, func
     - +10.2 ps, TNS 0
     - +10.0 ps, TNS 0
   * - hold at FF, func / shift
     - +14.2 / +14.2 ps
     - +10.2 / +10.4 ps
   * - setup at SS, shift
     - +6.12 ns
     - +3.78 ns (``scan_en`` to the scan enables, now timed)
   * - timed endpoints, exceptions
     - 56,880, 6
     - 70,233, 5
   * - cells after synthesis / placed
     - 90,325 / 106,524
     - 90,080 / 107,448
   * - SLVT share
     - 5.6%
     - 5.0%
   * - power at TT
     - 144.17 mW
     - 144.46 mW
   * - IR drop, VDD / VSS
     - 2.15% / 1.76%
     - 2.15% / 1.76%
   * - DRC markers not judged (stock rules)
     - 48,397 in 15 rules
     - 48,051 in 14 rules
   * - router markers after the ECO
     - 106
     - 0

The project's checks on the final database all passed: the floorplan check
(5.0% SLVT, 8 chains of 1,643 flops, the group and bit order of every
edge), ``SCAN FLUSH PASS: 8 of 8 chains``, ``RESET X PASS: 31 control
outputs``, ``VIEW CHECK PASS`` (1,766 of 1,766 timed ports with arcs in the
functional views, 1,767 of 1,767 in the shift views, where ``scan_en`` now
has arcs) and the scan-enable check:

.. code-block:: text

   scan_en setup SS: 13149 of 13149 enables timed, worst slack 3778.2 ps
   scan_en hold SS: 13149 of 13149 enables timed, worst slack 73.9 ps
   scan_en setup FF: 13149 of 13149 enables timed, worst slack 4765.9 ps
   scan_en hold FF: 13149 of 13149 enables timed, worst slack 29.5 ps
   SCAN ENABLE PASS

The 3.78 ns of setup that ``scan_en`` leaves in shift is the mode's worst
path; it was not timed in any mode before.

Checks seen to fail
-------------------

- The bench run ``updates`` of the locked testbench on the previous RTL:
  ``pred0 for the lookup of 0x48f66 in cycle 1536 slot 1 way is 0x3,
  expected 0x2`` (2 errors); on the new RTL the bench passes 15 of 15.
- The floorplan check's pin order on a placement by the previous
  ``flow/io.tcl`` (same floorplan): ``pin_groups`` with 8 faults and
  ``pin_bits`` with 29 of 37 buses out of order.
- The scan-enable check with the previous ``constraints/shift.sdc`` on this
  run's scanned placement: ``0 of 13149 enables timed``.

Not run
-------

- ``make signoff`` from a clean checkout of the commit that records this
  run, so a rebuild's equality to these databases is not shown.
- A second placement to tell whether the setup loss before the ECO comes
  from the placement or from the changed logic.
