NANTONG-BTB integration notes
=============================

The block ``btb`` is placed once per core in the front-end column, with the
instruction cache to the north, the decoders to the south, the fetch-address
generator to the west and the back end to the east. It is a hard block with
signal pins on all four edges and supply pins on M9. It uses M1 to M7 for
signals and M8 and M9 for its own grid, so chip signals must be routed around
it. Its ports and their behaviour are specified in *NANTONG-BTB interface*.


Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 20 10 25 45

   * - neighbour
     - edge
     - ports
     - what the block needs
   * - instruction cache
     - north
     - ``line_in_*``
     - the line bus valid 445 ps after the clock edge
   * - decoders
     - south
     - ``line_out_*``
     - the line bus taken with 445 ps of output delay, in the same bit order and at the same x positions as ``line_in_*``
   * - fetch-address generator
     - west
     - ``fetch*``, ``pred*``
     - lookups valid 390 ps after the clock edge and sent only while ``fetch_ready`` is high, and predictions and ``fetch_ready`` taken with 445 ps of output delay
   * - back end
     - east
     - ``upd_*``
     - updates with a valid/ready handshake at 610 ps in both directions
   * - AXI4-Lite master
     - east
     - ``axi_*``
     - 1.0 ns in both directions against ``axi_clk``
   * - clock controller
     - west, east
     - ``clk``, ``axi_clk_phase``
     - the core clock, and the phase of the 450 MHz clock
   * - reset and test control
     - east
     - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - resets asynchronous, scan at 555 ps in ``func``

The line bus passes through the block in exactly one core cycle, in every
state of the block, a core reset included. A lookup taken in cycle c is
answered on ``pred*`` in cycle c+5, so the fetch-address generator can count
on a fixed latency.

Port budgets
~~~~~~~~~~~~

Delays count from the mean clock arrival at the block's registers. Minimum
input and output delays are 0 ps. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - ports
     - input delay
     - output delay
     - clock
   * - ``fetch*``
     - 390 ps
     - 445 ps (``fetch_ready``)
     - ``clk``
   * - ``pred*``
     -
     - 445 ps
     - ``clk``
   * - ``line_in_*``
     - 445 ps
     -
     - ``clk``
   * - ``line_out_*``
     -
     - 445 ps
     - ``clk``
   * - ``upd_*``
     - 610 ps
     - 610 ps
     - ``clk``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 1.0 ns
     - 1.0 ns
     - ``axi_clk``
   * - every other port in ``func``
     - 555 ps
     - 555 ps
     - ``clk``
   * - every port in ``shift``
     - 3.0 ns
     - 3.0 ns
     - ``clk`` at 10 ns

The block uses the rest of each cycle. The table below gives, for each port
group, the worst slack that is left between the port and its first or last
register against these budgets, so a neighbour can see how much more of the
cycle the block could give up. Setup is at SS and hold at FF, on the
database, libraries and parasitics of one whole sign-off run, in each mode.
Hold slack here includes the 8 ps hold uncertainty, and the resets are
false paths for hold.

.. port slack table: written by scripts/port_slack.py, do not edit by hand

Worst slack in ps from the seventh full sign-off run (the routed database built from the stage inputs of commit ``25333ab``).

.. list-table::
   :header-rows: 1

   * - ports
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - ``fetch*`` inputs
     - 363.3
     - 20.0
     - 6642.4
     - 20.3
   * - ``fetch_ready``, ``pred*``
     - 105.3
     - 37.2
     - 6439.2
     - 37.0
   * - ``line_in_*``
     - 270.2
     - 10.2
     - 6604.2
     - 10.4
   * - ``line_out_*``
     - 69.7
     - 59.4
     - 6403.6
     - 59.1
   * - ``upd_*`` inputs
     - 23.6
     - 18.8
     - 6522.6
     - 19.0
   * - ``upd_ready``
     - 88.8
     - 88.5
     - 6587.8
     - 88.3
   * - AXI4-Lite inputs
     - 135.1
     - 35.3
     - 5881.6
     - 17.3
   * - AXI4-Lite outputs
     - 848.9
     - 49.0
     - 6620.6
     - 45.6
   * - ``rst_n``, ``axi_rst_n``, ``axi_clk_phase``, ``scan_in*``
     - 182.2
     - 16.2
     - 6626.3
     - 16.5
   * - ``scan_en``
     - no path
     - no path
     - 3778.2
     - 29.5
   * - ``scan_out*``
     - 303.9
     - 47.5
     - 6747.8
     - 47.3

.. end of port slack table


Clocking
--------

``clk`` (1.111 ns) enters at mid-height of the west edge and roots the only
clock tree in the block. The chip's tree must reach the block's registers at
the same time as the neighbours' registers. The block's own insertion delay
from ``clk`` to its registers is in its Liberty model, and the chip drives
``clk`` that much earlier.

The AXI domain is clocked at 450 MHz by a clock gate inside the block, whose
enable is ``axi_clk_phase`` registered once. The clock controller must drive
``axi_clk_phase`` high in the core cycle that begins with each rising edge of
the chip's 450 MHz clock, and low in the other. The block's ``axi_clk`` then
rises with the chip's 450 MHz clock, and the AXI master, clocked by that
clock, meets the 1.0 ns budgets against it. The phase register has no reset,
so the AXI clock runs through either reset as long as ``clk`` and
``axi_clk_phase`` run.

In scan shift, ``scan_en`` holds every clock gate in the block open, and both
domains shift on ``clk`` at 10 ns. The ``func`` mode holds ``scan_en`` low, so
its paths to the scan enables of the flops and the test enables of the clock
gates are timed in the ``shift`` mode alone, against the 3.0 ns budget.

On the layout of the seventh full sign-off run (run record "Duplicate ways,
pin order and scan enable: seventh full run") the block meets hold at FF by
+10.2 ps in func and +10.4 ps in shift, 8 ps of hold uncertainty included,
with no delay cell at the AXI outputs. The AXI registers are clocked 3.0 ps
before the core registers at FF and 4.4 ps after them at SS, by sign-off's
mean arrivals. That is 5.2 ps above the 5 ps aimed for, against the 4 to 6
ps by which flat timing of a top level on this kit has read hold inside a
block worse than the block alone. The chip's scan clock to the block and its
hold budget on the AXI outputs in shift must not take more than the margin
in the table above. Release 1.1 (commit ``13f6d75``) met hold by +14.2 ps in
both modes, and release 1.0 (commit ``97b36a9``) by +11.3 ps in func and
only +1.6 ps in shift.


Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins, and
may be asserted together or alone. Each is synchronized inside by two flops of
its own domain, so assertion and release take effect two edges of that domain
later. Each reset pin must stay low across at least one rising edge of its own
domain's clock (an AXI edge for ``axi_rst_n``, every second core edge), with
``clk`` and ``axi_clk_phase`` running. A shorter pulse may be missed. No port
accepts a transfer while the logic behind it is in reset. After a core reset,
the block clears its memories for 256 cycles, and ``fetch_ready`` and
``upd_ready`` stay low until that ends. The neighbours must wait for the ready
outputs, not count cycles from the release. What a reset of each domain alone
does is given in *NANTONG-BTB interface*, section Clocks and resets.


Pin orders
----------

The pins of each edge follow these rules. The exact coordinates and layers are
in the LEF of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - layers
     - order
   * - west
     - M4, M6
     - from top to bottom, ``fetch0_*``, ``fetch1_*``, ``fetch_ready``, then ``clk`` at mid-height, then ``pred0_*`` and ``pred1_*``, each bus in bit order
   * - north
     - M5, M7
     - the 576 bits of ``line_in_*`` in bit order from west to east (``line_in_valid``, ``line_in_addr``, ``line_in_entry``, ``line_in_exit``, ``line_in_data``), from x = 155.964 to 211.152 um of the frozen outline, east of the crossbar
   * - south
     - M5, M7
     - ``line_out_*`` at the same x positions and in the same bit order as ``line_in_*``
   * - east
     - M4, M6
     - from top to bottom, ``upd_*``, then the AXI4-Lite ports, then ``axi_clk_phase``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``

The west edge has 398 signal pins, the north and south edges 576 each and the
east edge 255. The line bus pins alternate between M5 and M7, each on its
layer's track grid, so adjacent bits are 0.084 or 0.108 um apart and the
pitch on one layer is 0.192 um. The data bits run from x = 162.108 to
211.152 um. The exact position, layer and width of every pin are in the pin
order files of the hand-off views, one file per edge, which ``make handoff``
writes from the final database and the floorplan check holds to the same x
and layer for ``line_in_*`` and ``line_out_*`` bit by bit.


Power
-----

The block's VDD and VSS pins are on M9, on the top layer of its M8 and M9
mesh. The chip's grid connects to them over the whole block. On the
testbench's sustained workload at TT the block draws 143.9 mW, of which
107.7 mW are the macros, from their Liberty views and the assumed 4 mW per
256x64 macro and 3 mW per 128x64 macro (power check of the third full
sign-off run, see the run table). The macro figures are assumptions, so the
total is an estimate.

The static IR drop is shared between the levels, because the drops add. The
block takes 3% per rail (21 mV at 0.7 V on VDD and on VSS), measured from its
M9 pins to its cells and macros, and uses 2.15% on VDD and 1.76% on VSS
(15.0 mV at most). The chip's drop from its supply to the
block's M9 pins must therefore fit in the chip's total allowance less these
21 mV per rail.


Hand-off
--------

``make handoff`` builds the views from the routed database of the block.
The abstract, the timing views and the pin order files are also kept in the
repository under ``views/`` (``make views`` copies them there), and every
whole sign-off run checks that they equal the ones it rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - contents
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with the outline, every pin with its layer and coordinates, the supply pins on M9, and obstructions on the layers that the block uses
   * - Liberty
     - timing model of the ports, one file per mode and corner (``func`` at SS, TT and FF, ``shift`` at SS and FF), each written in a session of its own
   * - pin order
     - one file per edge, every pin in order along it with its layer, coordinate, width, bus and bit
   * - netlist
     - Verilog netlist of the routed block, with its scan chains
   * - SPEF
     - parasitics of the routed block, from the kit's one extraction model
   * - SDC
     - the block's constraints by mode (``func`` and ``shift``), with the port budgets above

The SRAM macros have typical views only. The block's constraints derate
timing through them by 10%, and every figure that rests on them is an
estimate.

The timing views carry none of the block's derates, and each output has one
clock-to-output delay per edge, the latest. Against the in-context timing
of the same database (run record "Functional views against in-context
timing"), the views' setup and hold at the AXI inputs read 12 to 20 ps
smaller at FF and 20 to 36 ps at SS, and the earliest arrival at the AXI
outputs compared was 29 to 69 ps before the views' delay at FF. A chip that
times the block through the views therefore keeps that margin at the
inputs, and judges hold after the block's outputs from the port slack table
above or by flat timing with the netlist and parasitics.
