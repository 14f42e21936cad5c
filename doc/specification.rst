NANTONG-BTB specification
=========================

NANTONG-BTB is the branch target buffer of the server core's front end. Every
core cycle it answers two lookups of 32-byte fetch blocks and performs one
write, which is either a retirement update from the back end or a prefill.
Beside the lookups, a shadow decoder length-decodes the bytes of each
instruction-cache line that the fetch unit did not use. The direct jumps,
calls and returns it finds there are kept in a small shadow buffer. A lookup
that misses in the BTB but hits in the shadow buffer is answered from the
shadow buffer, and the branch is queued as a prefill into the BTB.

The block is one flat level, ``btb``, in ASAP7 at 900 MHz, with about 50,000
cells and 18 SRAM macros. There is one instance per core, in the front-end
column, with the instruction cache to the north, the decoders to the south,
the fetch-address generator to the west and the back end to the east. Ports,
registers and the outcome of every collision are specified in *NANTONG-BTB
interface*, and the opcode tables of the length decoder in *Length decode*.
Port budgets and pin orders for the neighbours are in *NANTONG-BTB
integration notes*.

The block is built from these units, one module per file:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - contents
   * - ``btb_line_stage``
     - the 576-bit line register between north and south, and the two-line buffer
   * - ``btb_shadow_decoder``
     - ``DECODE_POSITIONS`` length decoders, boundary chaining, branch pick, target adders
   * - ``btb_length_decoder``
     - x86-64 length decode at one byte position
   * - ``btb_shadow_buffer``
     - two 128x64 two-port macros, 16 return positions in flops, shadow compare
   * - ``btb_crossbar``
     - lookup registers, arbitration of two lookups and one write onto four bank groups, result return, shadow merge, prefill offers
   * - ``btb_bank_group`` (4)
     - four 256x64 macros (one per way), tag and offset compare, pick of two branches, result register, own clock gate
   * - ``btb_write_port``
     - update skid buffer, prefill queue, duplicate-way register, valid table, way choice, clear after reset
   * - ``btb_regs``
     - AXI4-Lite slave, enables, status and event counters
   * - wrappers
     - ``btb_sram_256x64``, ``btb_sram_128x64_2p``, ``btb_clock_gate``, ``btb_sync``

``DECODE_POSITIONS`` is the number of byte positions length-decoded per cycle.
It is 16, 32 or 64, so that a 64-byte line takes exactly 4, 2 or 1 cycles
(``64/DECODE_POSITIONS``). The first value is 32. Trial synthesis may move it,
and the decode rate moves with it.


Addresses and entries
---------------------

Addresses are 57-bit virtual addresses, VA[56:0]. A fetch block is 32 bytes
and an instruction-cache line is 64 bytes. A branch belongs to the fetch block
that holds its last byte, and its offset is the offset of that byte in the
block. The decoder, the BTB and the update port all file a branch this way
(``upd_pc`` is the address of the last byte), so a call that starts in one
block and ends in the next is found by a lookup of the second.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 25 25 50

   * - field
     - bits
     - use
   * - start byte
     - VA[4:0]
     - first byte that a lookup asks about
   * - fetch block
     - VA[56:5]
     - unit of a lookup
   * - bank group
     - VA[6:5]
     - sequential blocks go to different groups
   * - BTB row
     - VA[14:7]
     - row of the four macros of the group
   * - BTB set
     - VA[14:5]
     - 1,024 sets of four ways
   * - target region
     - VA[56:35]
     - upper target bits, taken from the fetch address
   * - shadow macro
     - VA[5]
     - block half of a line (0 low, 1 high)
   * - shadow row
     - VA[12:6]
     - 128 rows per macro, one per line
   * - return index
     - VA[8:5]
     - one of 16 return positions
   * - line
     - VA[56:6]
     - ``line_in_addr``

The tags are folded from the address bits above each index:

.. list-table:: Tag folds
   :header-rows: 1
   :widths: 25 15 60

   * - tag
     - bits
     - fold
   * - BTB tag
     - 20
     - VA[34:15] xor VA[54:35] xor {18'b0, VA[56:55]}
   * - shadow tag
     - 20
     - VA[32:13] xor VA[52:33] xor {16'b0, VA[56:53]}
   * - return tag
     - 16
     - VA[24:9] xor VA[40:25] xor VA[56:41]

A BTB entry and a shadow entry are one 64-bit macro word each. A return
position is 22 bits in flops.

.. list-table:: BTB entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - valid
   * - 62:43
     - BTB tag
   * - 42:38
     - offset of the branch's last byte
   * - 37:35
     - type (as in *NANTONG-BTB interface*, section Branch types)
   * - 34:0
     - target[34:0]

.. list-table:: Shadow entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - valid
   * - 62:60
     - type (1 direct jump, 2 direct call)
   * - 59:55
     - offset of the branch's last byte
   * - 54:35
     - shadow tag
   * - 34:0
     - target[34:0]

.. list-table:: Return position
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 21
     - valid
   * - 20:5
     - return tag
   * - 4:0
     - offset of the return's last byte

Only the low 35 bits of a target are stored. An answered target is VA[56:35]
of the fetch address joined with the stored bits, so an entry can only hold a
branch whose target lies in the branch's own 2^35-byte region. An update whose
target leaves that region invalidates the named way instead of writing it, and
the decoder writes no shadow entry whose target leaves it. A shadow return is
answered with target zero, since return targets come from the core's return
stack.


Lookup
------

A lookup names a fetch block and a start byte. Its answer holds the first two
branches of the block whose offsets are at or after the start byte, ordered
by offset, so that a predicted not-taken conditional does not hide a later
branch of the same block. The candidates are the valid BTB ways of the set
whose tag matches, the block's shadow jump or call, and the block's shadow
return. At equal offsets the BTB branch is answered. Each answered slot names
its source, and each answered shadow branch queues a prefill. The exact
answer, including the enables, is given in *NANTONG-BTB interface*, section
Lookup.

A group reads all four ways for a lookup and writes one way for a write. Only
an addressed group has its macros' chip enables and its clock gate on, which
follows the per-access block enables of *Lower Power SRAM in the AMI06
0.5 μm Technology*, section 5 (Special Features), and the gated clock drivers
of *Advanced Microarchitecture and Circuit Design Techniques for On-Chip
Memories in CMOS Technology*, section 2.5 (Active Power Reduction using
Multi-Bit Widths).

A lookup taken in cycle c is answered at the west pins in cycle c+5, from
every group and in every case, bank conflicts included.

Cycle budget
~~~~~~~~~~~~

Each cycle is budgeted at the SS corner (0.63 V, 100 C). Of the 1,111 ps
period, 33 ps go to setup uncertainty, which leaves 1,078 ps. A 5% late derate
on the data path brings this to 1,078 / 1.05 = 1,027 ps, and the derate on
the unshared part of the clock tree takes a few picoseconds more, so we plan
with about 1,020 ps per cycle. The SRAM views are typical only and are derated
by 10%, so the macro's 218 ps clock-to-output counts as 240 ps and its 50 ps
setup as 55 ps.

.. list-table:: Lookup cycles at SS
   :header-rows: 1
   :widths: 8 22 46 12 12

   * - cycle
     - path
     - work
     - budget (ps)
     - margin (ps)
   * - 0
     - west pins to crossbar input register
     - 390 ps input delay, about 90 um of wire, setup
     - 500
     - 520
   * - 1
     - crossbar to the group's macros
     - arbitration, row and tag select, 87 um to the group's compare point and up to 63 um to the macro pins, fan-out to four macros, 55 ps macro setup
     - 450
     - 570
   * - 2
     - inside the group
     - 240 ps macro read, at most 45 um to the compare, four-way match of valid bit and tag, offset check against the start byte, pick of the first two branches, entry select, setup
     - 700
     - 320
   * - 3
     - group to crossbar
     - 87 um back, group select per port, merge with the shadow branches by offset, prefill decision
     - 450
     - 570
   * - 4
     - crossbar to west output register
     - target expansion, about 90 um of wire
     - 300
     - 720
   * - 5
     - output register to west pins
     - clock-to-output, output buffer, 445 ps output delay
     - 500
     - 520

Cycles 0 and 5 include the port delays. Cycle 2 is the longest path in the
block. It holds the 240 ps read, the 21-bit match (valid and tag) in four
ways, four offset checks, the pick of two branches by offset and the entry
select, which adds to about 680 to 700 ps, so it is budgeted at 700 ps. The
lookup latency and the line bus latency are both fixed, so no stage can be
added to absorb wire, and the margins of cycles 1 to 3 are what the floorplan
must keep.

The shadow buffer is read in parallel with the BTB. Its read address is
registered at the end of cycle 1 for the macro that VA[5] selects. In cycle 2
the shadow entry and the return position of the block are compared (valid,
tag, offset at or after the start byte), and the results join the BTB's in
cycle 3.


Shadow decoder
--------------

The line register passes every line from ``line_in_*`` to ``line_out_*``
one cycle later, whatever else happens. A valid line with unused bytes (entry
offset E above 0 or exit offset X below 63) is copied into the two-line buffer
if a slot is free and skipped otherwise. The decoder takes the oldest
buffered line every ``64/DECODE_POSITIONS`` cycles. Only the unused bytes are
searched, because branches among the used bytes E to X reach the BTB through
retirement updates.

The decoder applies these rules to a line with bytes 0 to 63:

#. **Length.** Each position p gets a length len(p) from its length decoder,
   or ends a chain. A position ends a chain when its opcode is invalid in
   64-bit mode, when its instruction is longer than 15 bytes, or when the
   instruction needs a byte past 63 (p + len(p) - 1 > 63). The opcode tables
   are in *Length decode*.
#. **Forward chain.** When X is below 63, a chain starts at X + 1 and steps
   from s to s + len(s) while s is at most 63. It stops at a position that
   ends a chain, and that position is not kept. An exit offset of 63 leaves
   no forward part.
#. **Pre-entry starts.** When E is above 0, a position q below E is kept if
   its chain, stepping the same way, lands exactly on E. A chain that steps
   over E, or meets a position that ends a chain, keeps nothing.
#. **Branches.** A kept start is a branch when its opcode, after its legacy
   and REX prefixes, is E8 (call rel32), E9 (jmp rel32), EB (jmp rel8), C3 or
   C2 (return). Its last byte is e = p + len(p) - 1. It belongs to block e[5]
   of the line, and its offset is e[4:0].
#. **Spanning.** A branch at a pre-entry start p is dropped if a pre-entry
   kept start q below p holds an instruction that covers p
   (q < p <= q + len(q) - 1).
#. **Choice per block.** For each block of the line, the jump or call with the
   lowest last byte is written into the shadow macro of that block at row
   VA[12:6] of the line, and the return with the lowest last byte into the
   return position of that block, each with the block's tag. A block with no
   branch of a kind keeps its old entry of that kind.
#. **Target.** The target is the line address (VA[56:6] followed by six zero
   bits) plus e + 1 plus the sign-extended displacement (32 bits for E8 and
   E9, 8 bits for EB), modulo 2^57.
#. **Target region.** When target[56:35] differs from VA[56:35] of the line,
   the block's shadow entry is not written and keeps its old value. The jump
   or call chosen by rule 6 is not replaced by a later one of the same block.

The spanning rule exists because false decodes before the entry offset are
common. With the bytes ``48 89 C3 BF 01 00 00 00`` and E = 8, start 0 chains
0, 3, 8 (``mov rbx, rax`` then ``mov edi, 1``), and start 2 reads the ModRM
byte C3 as a return whose chain 2, 3, 8 also lands on 8. Start 0 covers
position 2, so no return is recorded.

The shadow writes of a line are performed within 32 cycles of its last decode
cycle. A testbench that looks for a line's entries must wait that long, and
must not rely on a shorter latency.


Writes
------

The write port performs at most one write a cycle, in this order of priority:

#. retirement updates, taken through a two-entry skid buffer,
#. prefills, from a four-entry queue,
#. the invalidate of duplicate ways, from a one-entry register.

The outcome of each kind of write is given in *NANTONG-BTB interface*, section
Writes. We describe here how the write port reaches it.

**Way choice.** A write without a named way goes to the lowest invalid way of
its set, or, when all four ways are valid, to the way named by the group's
round-robin pointer, which then advances. The write port cannot read the BTB
macros for this, because their cycles belong to lookups. It keeps a valid
table instead, 1,024 sets by four ways in flops, which mirrors the valid bit
of every BTB entry. A write sets the bit, an invalidate clears it, and the
clear after reset clears all of them. The table is used only to choose a way.
The way is chosen one cycle before the write is offered, from registered
state with a bypass of the write performed in that cycle, so that writes to
one set in consecutive cycles choose correctly and one write a cycle is
sustained.

**Prefills.** A prefill chooses its way when it is performed, not when it is
queued, so that an update that fills a way meanwhile is not overwritten. A
new prefill is dropped when the queue is full, or when its set, tag and offset
match a queued prefill, an earlier offer of the same cycle, or a write
performed in the same cycle or the three before. That window covers every
write performed after the lookup's read of the set. A write performed to the
set, tag and offset of a queued prefill removes the prefill. Every drop is
counted in ``PREFILL_DROPPED``.

**Duplicate ways.** An update without a named way allocates a way even when
its branch is already held in another way of the set (for example, when the
prediction came from the shadow buffer), so one branch can sit in two ways. The
group's compare treats valid ways with equal tag and offset as one branch and
answers the lowest of them. The other ways are reported to the write port,
which holds them in a one-entry register and invalidates them one way a write
while no update or prefill waits. What is left of the record is discarded if
another write to that set is performed first, because the ways it names may
have been reused. No report is taken while the record's last invalidate
waits, since a lookup that read the set before that write reports the same
ways again.

**Clear after reset.** After a core reset the write port writes zeros into row
i of all 16 BTB macros and, for i below 128, of both shadow macros, one row a
cycle for 256 cycles. The clear owns both shadow write ports, so decoder
writes, shadow answers and prefills wait until it ends. The valid table and
the return positions are cleared with it. ``fetch_ready`` and ``upd_ready``
stay low until the cycle after the last row.


Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - traffic
     - rate
   * - lookups
     - two a cycle, to distinct bank groups
   * - writes
     - one a cycle, to a third group
   * - lines decoded
     - one every ``64/DECODE_POSITIONS`` cycles (every two cycles at 32)
   * - line bus
     - one line a cycle, exactly one cycle through the block

Lines with unused bytes that arrive while the decoder is busy are held in the
other slot of the two-line buffer, and skipped when both slots are full. A
skipped line is counted in ``LINES_SKIPPED`` and costs only prefill coverage.

The workload run of the testbench measures these rates in a window in which
both ports look up every cycle, a write is offered every cycle, all to three
distinct groups, and lines with unused bytes arrive every cycle. It prints:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - required
   * - ``FIGURE lookups_per_cycle``
     - at least 2.0 (lookups answered from the BTB)
   * - ``FIGURE writes_per_cycle``
     - at least 1.0
   * - ``FIGURE decode_positions``
     - the value of ``DECODE_POSITIONS``
   * - ``FIGURE decode_cycles_per_line``
     - at most ``64/DECODE_POSITIONS``


Collisions
----------

A bank group serves one access a cycle, in the cycle in which its macros are
clocked (cycle c+1 of a lookup presented in cycle c). The crossbar arbitrates
each group on its own. Port 0 wins over port 1, and a lookup wins over a
write. The loser of two lookups is answered in cycle c+5 as a conflict, so the
latency never changes.

A write that loses waits at the head of the write port. Once it has waited 8
cycles, it takes the group in its ninth, and every lookup to that group in
that cycle is answered as a conflict. The bound keeps updates flowing when a
tight loop looks up one group every cycle, and costs that group the lookups
of at most one cycle in nine.

The two shadow macros are read by the two ports through VA[5]. When both
ports select one macro, port 0 reads it and port 1 gets no shadow branch. A
shadow read of the row that the decoder writes in the same cycle gives no
shadow branch, because the two-port macro does not define its read data when
the same row is written in that cycle. The full table of outcomes, including
lookups and writes to one set, is in *NANTONG-BTB interface*, section
Collisions at the bank groups.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - core clock port, root of the only clock tree
     - 1.111 ns
     - ``func``
   * - ``axi_clk``
     - output of the AXI clock gate, generated from ``clk`` (divide by 2)
     - 2.222 ns
     - ``func``
   * - every clock
     - ``clk`` from the tester, every gate held open by ``scan_en``
     - 10 ns
     - ``shift``

The AXI domain is clocked through one clock gate, whose enable is
``axi_clk_phase`` registered once. The chip's clock controller drives
``axi_clk_phase`` high in the core cycle that begins with each rising edge of
its 450 MHz clock. The registered copy opens the gate in the following core
cycle, so the gate passes the next rising edge of ``clk``, which is the next
edge of the chip's 450 MHz clock. This is how the AXI port gets the phase of
the divided clock at the boundary. Core-domain signals read by the AXI domain,
and the reverse, are ordinary synchronous paths on the one tree.

Setup uncertainty is 33 ps and hold uncertainty 8 ps. OCV is 5% on cells and
wires and 10% on the SRAMs. Setup is checked at SS (0.63 V, 100 C) and hold
also at FF. Every clock gate is an ``ICGx*_ASAP7_75t_R`` cell behind
``btb_clock_gate``, with its test enable on ``scan_en``.

Both resets are asynchronous and active low at the pins. Each passes a
two-flop synchronizer clocked by its own domain, so assertion and release
take effect two edges of that domain later. Every other flop is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Two
registers take no reset and reload from their pins every cycle:

- the ``axi_clk_phase`` register, so that the AXI clock runs through either
  reset,
- the 576-bit line register, so that the line bus stays exactly one cycle
  through a core reset.

No port accepts a transfer while the logic behind it is in reset.
``fetch_ready``, ``upd_ready`` and the AXI READY outputs are gated by the
synchronized reset of their own domain in the same cycle. A reset of one
domain alone does the following (the exact rules are in *NANTONG-BTB
interface*, section Clocks and resets):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core alone
     - Lookups in flight are dropped without an answer. The line bus keeps passing lines, and the two-line buffer and the decoder are emptied. Counters are cleared and enables keep their values. The clear then runs for 256 cycles with ``fetch_ready`` and ``upd_ready`` low. AXI accesses to counters end with SLVERR while the core domain is in reset, and are served during the clear.
   * - AXI alone
     - The AXI READY outputs are low and pending responses are dropped. ``ENABLE`` returns to 0xF. Lookups, updates and decoding go on with the default enables. The first read is taken in the first AXI cycle after release, and the first write in the second.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 46

   * - macro
     - count
     - size (um)
     - use
   * - ``fakeram_256x64`` (single port)
     - 16
     - 16.72 x 42.0
     - BTB, four bank groups of four ways
   * - ``fakeregfile_128x64`` (one read, one write port)
     - 2
     - 8.36 x 33.6
     - shadow buffer, one macro per block half

Each macro has all its signal pins on one edge (the 42.0 um edge, or the
33.6 um edge), on M4. The macros obstruct M1 to M4 and leave M5 to M7 free
above them. Clock-to-output is 218 ps and setup and hold are 50 ps at every
corner. The kit gives typical views only, so every figure that rests on them
is an estimate, and timing derates them by 10% (240 ps and 55 ps). The 256x64
macro has its read data on the lowest 18.2 um of the pin edge and its clock
pin at the top.

The macros sit behind ``btb_sram_256x64`` and ``btb_sram_128x64_2p``. The
testbench uses the project's own behavioural models of both macros, because
the kit's 256x64 model ORs a write into the old word and its 128x64 model has
different ports.


Floorplan
---------

Area
~~~~

We size the core from the cell area and the macro area at 52% starting
utilization:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area (um2)
   * - 6,000 flops at 0.36 um2 (SDFHx1)
     - 2,160
   * - 44,000 other cells at about 0.085 um2
     - 3,740
   * - 10% for the clock tree and repair
     - 590
   * - cells
     - 6,490
   * - 16 x 16.72 x 42.0 + 2 x 8.36 x 33.6
     - 11,798
   * - core at 52%, (6,490 + 11,798) / 0.52
     - 35,170

At an aspect ratio of 1.2 the core is H = sqrt(35,170 / 1.2) = 171 um tall
and W = 1.2 H = 205 um wide. The die adds a 2.16 um margin on each side.

The count of 6,000 flops leaves out the valid table of the write port
(4,096 flops and about 4,000 cells to select and write them). With it the
cells take about 8,490 um2, the core about 39,000 um2, and the outline
about 216 x 180 um. The outline is fixed at RTL freeze from the synthesized
area as W = 1.2 H with H = sqrt((cell area + 11,798) / (0.52 x 1.2)). The
figures below are drawn for 205 x 171 um and scale with H where noted.

At RTL freeze the synthesized netlist has 90,325 standard cells (13,093 of
them flops) with an area of 10,803 um2 at SS, beside the 11,798 um2 of the
macros. This gives H = sqrt(22,601 / 0.624) = 190.3 um and W = 228.4 um. On
the row and track grid the core is 228.42 x 190.35 um (43,480 um2), and the
die is 232.74 x 194.67 um (45,307 um2).

Macro rows
~~~~~~~~~~

The 16 BTB macros stand in two rows of eight, flush with the north and south
core edges and starting at the west edge. Groups G0 and G1 form the north row,
G2 and G3 the south row. Each group is two pairs of macros, and each pair
faces its own pin channel of 10 um, so no macro has its pins against the back
of another and every channel has room for hold buffers. In the north row the
left macro of a pair is MY and the right one R0. A group is
4 x 16.72 + 2 x 10 = 86.9 um wide and a row is 8 x 16.72 + 4 x 10 = 174 um,
which leaves a strip of about 31 um on the east side.

The south row is mirrored in y (R180 and MX), so that in both rows the
read-data pins face the middle band and every macro pin is the same wire
distance from its group's compare point. The middle band between the rows is
H - 2 x 42 = 87 um tall.

::

   north: line_in (x 125..200 um, M5 and M7)
   +-----------------------------------------------------------+------+
   | G0 [w0>| |<w1] [w2>| |<w3]   G1 [w0>| |<w1] [w2>| |<w3]   |      |
   +-----------------------------------------------------------+      |
   | fetch in   crossbar    shadow   line register, buffer,           |
   | clk        (center of  macros   shadow decoder (under the bus)   |
   | pred out    the rows)                         write port, regs   |
   +-----------------------------------------------------------+      |
   | G2 [w0>| |<w1] [w2>| |<w3]   G3 [w0>| |<w1] [w2>| |<w3]   |      |
   +-----------------------------------------------------------+------+
   south: line_out (same x as line_in)      > < : pin edge facing a channel

Middle band
~~~~~~~~~~~

The crossbar sits at the horizontal center of the macro rows and the vertical
center of the core, so each group's compare point, midway between the mouths
of its two channels, is the same wire distance from it. The fetch and
prediction pins are at mid-height of the west edge, level with the crossbar.
This is the central decode and merge point of *Advanced Microarchitecture and
Circuit Design Techniques for On-Chip Memories in CMOS Technology*, section
3.3.1 (Conventional Register Files), where the decoder sits in the middle of
the array and the data is delivered at the middle for a balanced access time.
Section 3.2.2 (Variable Cycle Register File) of the same document keeps the
merge tree balanced for a uniform access time and then offers a faster access
to the entries near the output. We keep the balanced access and not the
variable one, because the lookup latency is fixed.

The line bus crosses the block from north to south east of the crossbar, on
M5 and M7, over the eastern macros and the middle band. The line register,
the two-line buffer and the shadow decoder sit under it in the middle band,
with the line register at mid-height. The two shadow macros stand between the
decoder and the crossbar, pins facing the crossbar. The update registers, the
write port, the AXI slave and the counters sit toward the east edge.

Wire distances
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - derivation
     - distance (um)
   * - crossbar to a group's compare point
     - 86.9 / 2 + (H / 2 - 42)
     - 87
   * - compare point to the farthest macro pin
     - 21.7 to the channel mouth + 41.7 along the pin edge
     - 63
   * - read-data pins to the compare point
     - 21.7 + 18.2
     - 40 (45 budgeted)
   * - west pins to crossbar
     - 174 / 2 across, and a few um along the edge
     - 90
   * - north pins to line register
     - H / 2
     - 86

With the larger outline of 216 x 180 um, the crossbar to compare distance
becomes 92 um, which cycles 1 and 3 absorb easily.

Pins
~~~~

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. The counts follow from the port list of
*NANTONG-BTB interface*:

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - edge
     - ports
     - pins
     - edge total
   * - west
     - ``fetch0_*``, ``fetch1_*`` (2 x 58), ``fetch_ready``
     - 117
     - 398
   * -
     - ``clk``
     - 1
     -
   * -
     - ``pred0_*``, ``pred1_*`` (2 x 140)
     - 280
     -
   * - north
     - ``line_in_*`` (1 + 51 + 6 + 6 + 512)
     - 576
     - 576
   * - south
     - ``line_out_*``
     - 576
     - 576
   * - east
     - ``upd_*``
     - 123
     - 255
   * -
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 112
     -
   * -
     - ``axi_clk_phase``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20
     -
   * - all
     -
     -
     - 1,805

The 576 north pins lie over x = 125 to 200 um, 288 on each of M5 and M7. That
is one pin every 0.26 um per layer, about every fifth M5 track (48 nm pitch)
and every fourth M7 track (64 nm pitch). Over the same 75 um the two layers
have 1,562 + 1,171 = 2,733 tracks, and the bus takes 576 of them in each half
of the block, or 21%. The ``line_out_*`` pins are at the same x positions as
``line_in_*`` in the same bit order, so each bit runs straight down.


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - power (mW)
   * - 16 macros 256x64 at 4 mW
     - 64
   * - 2 macros 128x64 at 3 mW
     - 6
   * - cells
     - 30 to 50
   * - total
     - 100 to 120

Over the 205 x 171 um core (0.0351 mm2) this is 2.9 to 3.4 W/mm2, about
3 W/mm2. At 0.7 V the block draws up to 171 mA. The static IR drop must stay
within 3% per rail, which is 21 mV on VDD and 21 mV on VSS, measured from the
block's supply pins.

Signals use M1 to M7, and M8 and M9 carry power only. The grid is:

- M1 and M2 rails along the standard-cell rows,
- M5 and M6 straps,
- an M8 and M9 mesh, with the block's supply pins on M9,
- straps from each macro's M4 supply pins up to M5.

The drop analysis takes the macro figures as constant, as if every group
were accessed every cycle, so the gating of idle groups is margin.


Threshold voltage
-----------------

At most 35% of the cells may be SLVT, for the core's leakage budget.
Synthesis maps to the LVT and RVT flavours only, and placement repair may use
SLVT cells up to that share. We expect them on the cycle 2 path and on the
wires of cycles 1 and 3.


Scan
----

The design is full scan with eight chains (``scan_in[7:0]``,
``scan_out[7:0]``, ``scan_en``), stitched in placement order. ``scan_en``
holds every clock gate open, so the AXI domain shifts on every edge of
``clk`` with the core domain. The shift clock is 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flops
     - per chain
     - load at 100 MHz
   * - 6,000 (area estimate without the valid table)
     - 750
     - 7.5 us
   * - 10,100 (with the valid table)
     - 1,262
     - 12.6 us
   * - 13,093 (synthesized netlist at RTL freeze)
     - 1,636 or 1,637
     - 16.4 us


Hazards
-------

**The middle of the floor.** All four bank groups must sit at equal wire
distance from a crossbar that is fed from the west edge, but the 576-bit line
bus crosses the same middle, and the shadow decoder, the largest logic in the
block, wants to sit on the bus it taps. We keep the crossbar at the center of
the rows and move the bus east of it, to x = 125 to 200 um. The bus runs on
M5 and M7 where the macros leave those layers free. The decoder and the line
stage sit under the bus east of the crossbar, and the shadow macros stand
between the decoder and the crossbar. The crossbar's wires to G1 and G3 still reach under the bus, because
the compare points of G1 and G3 are at x = 130 um. There they share the span
with the bus, which takes 21% of the M5 and M7 tracks and leaves M1 to M4 and
M6 to the cells and these wires. The decoder must not spread west into the
crossbar's cells, or the 87 um wires of cycles 1 and 3 grow.

**The farthest macro.** In cycle 2 the macro access, the wire to the compare
point and the four-way compare share one cycle. The mirrored south row makes
the farthest read pin of every group 40 um from its compare point, and the
cycle keeps 320 ps of its 1,020 ps.

**Fixed latencies.** Neither the five-cycle lookup nor the one-cycle line bus
may grow, so there is no spare stage. The line register sits at mid-height
under the bus, so that the 86 um in and the 86 um out are equal. Each half
then has 1,020 - 445 = 575 ps for 86 um of wire and the register.


Microarchitecture
-----------------

Decoder pipeline
~~~~~~~~~~~~~~~~

``btb_line_stage`` holds the line register and the two-line buffer. It offers
the oldest buffered line to the decoder (``buffer_valid``, ``buffer_addr``,
``buffer_entry``, ``buffer_exit``, ``buffer_data``), and the decoder takes it
with ``buffer_take``. While ``hold`` (the clear) is high or decoding is
disabled, nothing is buffered. Each buffered or skipped line gives a one-cycle
pulse on ``line_buffered`` or ``line_skipped`` for the counters.

``btb_shadow_decoder`` works on one line at a time in these steps:

- length decode of ``DECODE_POSITIONS`` positions a cycle by as many
  ``btb_length_decoder`` instances, over ``64/DECODE_POSITIONS`` cycles,
- chaining of the forward part and the pre-entry part by carry-select over
  eight groups of eight positions, in which each group's exit for every
  possible entry is computed in parallel and the groups are then resolved in
  order, pipelined so that no cycle holds more than one group's serial chain,
- the spanning check and the choice of the first jump or call and the first
  return of each block,
- the target adders and the region check,
- the writes to the shadow buffer.

The pipeline accepts a new line every ``64/DECODE_POSITIONS`` cycles. Its
writes are ``shadow_write_valid[1:0]`` (bit h for block half h) with
``shadow_write_row`` and one shadow entry per half, and
``return_write_valid[1:0]`` with the index bits VA[8:6], and a tag and offset
per half. ``line_decoded`` pulses once per line. While ``hold`` is high the
decoder writes nothing, and a core reset empties it.

Lookup and write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup pipeline has these registers:

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - register
     - end of cycle
     - module
     - contents
   * - R1
     - 0
     - crossbar
     - valid and address of each port, and a one-hot of the group each port wants, loaded only while ``fetch_ready`` is high
   * - macro inputs
     - 1
     - bank group
     - enables, row and write data, and the shadow read address, clocked at the end of cycle 1
   * - R3
     - 2
     - bank group, shadow buffer
     - the group's two branches and its duplicate ways, and the shadow entry and return position that matched
   * - R4
     - 3
     - crossbar
     - each port's merged two branches, and the prefill offers and event flags
   * - R5
     - 4
     - crossbar, west edge
     - the expanded answer, driven to the ``pred*`` pins in cycle 5

The write port offers one write a cycle to the crossbar (group, row, way and
64-bit entry), and the crossbar grants it in the same cycle. The write port
counts the cycles its head has waited and raises ``write_force`` after 8.
The way is chosen a cycle before the offer from the valid table and the
round-robin pointers (2 bits per group, advanced when an allocation finds
four valid ways).

The events to ``btb_regs`` are small counts per core cycle. Lookups, hits,
shadow hits and conflicts count 0 to 2 each, prefills queued and dropped 0 to
4 each, and updates, prefills written and lines buffered, skipped and decoded
are single pulses. Core logic that acts on a pulse from the AXI domain (a
counter clear) acts once, at the mid edge of the AXI cycle.


References
----------

- *Advanced Microarchitecture and Circuit Design Techniques for On-Chip
  Memories in CMOS Technology*, sections 2.5, 3.2.2 and 3.3.1.
- *Lower Power SRAM in the AMI06 0.5 μm Technology*, section 5.
