Resolver specification
======================

The resolver is the subscriber adjacency and rewrite resolver of a broadband
network gateway. The gateway carries eight of them, one for each 400GbE
pipeline. A resolver takes one lookup request per cycle, reads the request's
session record, follows the record's next-hop chain through the adjacency
table, reads the session's encapsulation record, and returns in request order
a 320-bit result that carries a byte-aligned 32-byte header prefix. Software
updates the three tables through an AXI4-Lite slave while lookups run.

The block is one flat level, ``resolver``, in the ASAP7 kit at 1.1 GHz. It has
about 50,000 placed cells and 22 SRAM macros in an L-shaped outline. Stepping
A0 is signed off at the base figures, and stepping B0 is a hold and transition
ECO on A0's routed database.

The ports, registers, record formats and the outcome of colliding requests
are given in the resolver interface document. This document gives the
structure, the timing and the physical plan.

Lookup path
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Memories
     - Function
   * - Request ingress
     -
     - Two-entry skid buffer on the request port. Issues one lookup per
       cycle when it holds a collector credit and a lookup-queue credit and
       the session port is not taken by an update. Allocates the collector
       entries in order.
   * - Session table
     - 8 x fakeram7_2048x39
     - 16K records. Index bits [13:11] select the macro. The address is
       registered once near the macros, the outputs are gathered by a
       registered 2:1 in each pair channel and then a registered 4:1.
   * - Lookup queue
     -
     - Eight entries between the session read and the distributor. Its
       credits cover every lookup from issue until it leaves the queue, so
       none is lost while every walker is busy.
   * - Distributor
     -
     - Gives the queue head, with its collector entry, next-hop pointer and
       flow hash, to the lowest-numbered free walker. A walker that hands
       over its result in the same cycle counts as free.
   * - Walkers
     -
     - W walkers (16 as built, 10 to 16 allowed). Each follows one chain of
       one to four levels and hands its result to its own one-entry
       completion register.
   * - Adjacency crossbar
     -
     - W x 4 request side with one round-robin arbiter for each bank, and a
       4 x W response side. Requests for the same index are combined, so one
       read answers every walker that asked for it.
   * - Adjacency banks
     - 4 x (2 x fakeram_256x64)
     - 2K entries of 64 bits. Index bits [1:0] select the bank and bit [10]
       the macro inside it. One read or one update write for each bank in
       each cycle.
   * - Collector
     - 2 x fakeregfile_32x46
     - 32-entry in-order buffer. One macro holds each entry's context,
       written when its session record is read, and the other its result,
       written by the completion arbiter, oldest entry first. Commits in
       order.
   * - Rewrite
     - 4 x fakeram7_256x256
     - Reads the encapsulation record (2K records of 128 bits, two for each
       256-bit word), merges it with the next hop's outer tag and the source
       MAC into the prefix, and writes the result into the output buffer at
       the east edge.
   * - Update
     -
     - AXI4-Lite register file and command queue in ``aclk``, and the update
       engine in ``clk``, which writes a table in its update slot.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Ingress (skid buffer to issue)
     - 1
   * - Session read: address register, macro, 2:1 gather, 4:1 gather
     - 4
   * - Lookup queue and distributor
     - 1
   * - Walker, two levels
     - 10
   * - Completion register, arbiter, result write and commit
     - 5
   * - Rewrite: collector read, encapsulation read, merge, output buffer
     - 5

The table follows a two-level lookup alone from the edge at which its request
is taken: its result is first offered 26 cycles after that edge and can be
taken at the next. A one-level lookup's result is first offered 21 cycles
after that edge, and each further level adds 5. An entry is held in the
collector for 20 of the cycles, from issue to commit, well below its 32
entries, so the collector does not limit throughput. A lookup-queue credit
is taken at issue and returns six cycles later when a walker is free: five
cycles to reach the queue, and one for the release to reach the ingress. At
one issue a cycle, six of the eight credits are in use and two are spare.

Resolution level
~~~~~~~~~~~~~~~~

One resolution level takes five cycles without bank contention. Each cycle
ends in a register:

1. The walker's issue register holds the entry index.
2. The crossbar's arbiter at the bank picks a winner among the walkers that
   request that bank and are not already granted, and every walker that
   requests the same index joins it. The bank register holds the address and
   the grant mask.
3. The macro captures the address.
4. The bank's response register holds the entry and the grant mask.
5. The walker captures its bank's response. The next cycle decodes the entry
   and computes the member, and its result is the next level's issue
   register or the completion register.

A walker takes its lookup and issues its first level in the same cycle, so it
is free again ten cycles after taking a two-level lookup. The grant mask
returns to the walker as a register, and the arbiter ignores the walkers in
its own registered mask, so a walker is never granted twice for one request.

When several walkers request one bank in a cycle, the arbiter serves first a
read that lost in the previous cycle, then a member read (levels 2 to 4), then
a first-level read, and among equals the walker that it served longest ago. A
member read that meets only first-level reads that have not waited is
therefore granted in its first cycle, and its lookup finishes as if it were
alone. A first-level read that meets one such member read of another entry is
granted in the next cycle, so its lookup takes exactly one cycle longer than
alone. Results still leave in request order, so an older lookup can hold
either result back. Member reads go first because the next lookup's read joins
a waiting group read, while a waiting member read holds its walker.

Member selection
~~~~~~~~~~~~~~~~

A group of *n* members (1 to 63) stores the index of its first member. The
member chosen at level *L* is

   *m* = (rotl16(*h*, 5 (*L* - 1)) x *n*) >> 16

where *h* is the 16-bit flow hash. The rotation gives each level its own hash
bits. With a single function at every level, an ECMP group of two whose
members are LAG groups of two sends every even hash to the first link of the
first LAG and every odd hash to the second link of the second, so half of
the links carry nothing. With the rotation, level 1 uses hash bit 15 and
level 2 hash bit 10 for a group of two, and all four links are reached. The
multiply-shift spreads any count evenly without a divider: each member takes
either the floor or the ceiling of 65536 / *n* hash values.

Read combining and the bank-spread condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank serves one read per cycle. When many sessions share one group or next
hop, which is the ordinary state of a subscriber table, every lookup reads
that entry in the same bank. Once that bank is busy the walkers that wait for
it pile up, and one read answers all of them. The shared entry therefore costs
one read every few cycles, not one per lookup.

Distinct entries reach full rate only when their reads spread over the four
banks. Software should place a group's members at consecutive indices, which
spreads them by the index's two low bits, and should spread next hops that
carry much traffic across the four values of index bits [1:0]. A layout that
puts every heavily used distinct entry into one bank is limited to one lookup
per cycle for each level that reads that bank, minus its update slots.

Errors
~~~~~~

An invalid session ends the lookup without an adjacency read. An invalid
entry (type 0, or a group with no members) and a group at level 4 end the walk
at that level. Every error still passes the collector and the rewrite in
order, and its result carries the status, the tag and a zero prefix.

Throughput
~~~~~~~~~~

With W walkers, two-level lookups need 10 walker cycles each, so 12 walkers
would carry 1.2 lookups per cycle, and the 16 that are built carry 1.6. The
margin goes to bank contention and update slots. One-level lookups need 5 walker cycles. The measured targets, in
phases in which every lookup has the same depth and the result is always
ready, over tables laid out as advised under Read combining and the
bank-spread condition, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (per 1000 cycles)
   * - One-level lookups
     - 1000
   * - Two-level lookups
     - 1000 x min(W, 12) / 12
   * - One-level lookups, updates in every slot
     - 875
   * - Two-level lookups, updates in every slot
     - the lesser of 875 and the two-level target
   * - Update slots used
     - 125

Each is met to within 0.5%.

The walker count is set by size. The plan put the block at about 50,000
placed cells with 12 walkers. The trial runs ``walkers-12`` and ``walkers-16``
in the run records gave 31,186 and 38,088 cells after synthesis and 42,414 and
50,371 after placement, so the block is built with 16 walkers and the planned
size stands. Each walker
with its crossbar share is about 970 cells after synthesis. A chain of three or four levels takes 15 or 20
walker cycles, so without bank contention such lookups run at W/15 or W/20
per cycle, and the lookup queue and admission credits hold the rest back
without loss.

Table updates
-------------

Update slots
~~~~~~~~~~~~

A free-running three-bit counter in the ``clk`` domain marks one cycle in
eight as the update slot. In that cycle, and only when the update engine has
an access for a table, that table's port register takes the update access
instead of a lookup access, and the lookup access waits one cycle:

* Session table: the ingress does not issue in the slot cycle.
* Adjacency table: the bank that the update writes grants no read in the slot
  cycle.
* Encapsulation table: the collector skips the one commit whose encapsulation
  read would fall in the slot cycle.

An encapsulation record is half a word and the macros have no write mask, so
its update is a read-modify-write. The first slot reads the word into a
register beside the macros, and the next slot writes it back with the record's
half replaced. An encapsulation update therefore uses two slots. Between the
two, no other update can write that word, and lookups of either half see the
old word. With updates in every slot, lookups run at seven in eight cycles.

Commands and the command queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software stages the record in ``DATA0`` to ``DATA3`` and then writes
``COMMAND``, which holds the table, the index and a go bit. A session or
adjacency update takes three AXI4-Lite writes and an encapsulation update
five. The slave takes a write in every ``aclk`` cycle, which is every second
``clk`` cycle, and a slot comes every eight ``clk`` cycles, so a master that
writes back to back keeps every slot busy.

The command enters a four-entry queue in the ``aclk`` domain. The update
engine in the ``clk`` domain executes the oldest command and signals its end
by a toggle. The queue removes the command only when its table write is done,
and the engine starts the next command only once it has seen the removal.
Each domain registers the other's reset port, and either reset returns both
toggles to zero. A ``clk`` reset alone abandons the command in progress before
its write and runs it again afterwards. Every table write is a full record
and idempotent, so no accepted update is lost, and running one twice leaves
the same table.

The fence
~~~~~~~~~

A lookup can pair an old session record with an encapsulation or adjacency
record that software has since reused for another subscriber. A lookup of
session S that read its session record just before S was moved away can read
S's old encapsulation record about 18 cycles later, and result back-pressure
makes that window unbounded. The fence closes it.

A fence is a command, so it waits in the queue behind every earlier update.
Its status bit is set when its command write is taken. When the engine
reaches it, every earlier table write is done, and it loads a counter with the
number of lookups that have been issued but have not yet made their
encapsulation read. Lookups pass that read in issue order, so the counter
counts down exactly the older ones. The status bit clears when no fence is
queued and the counter is zero. Software must wait for it before it reuses a
freed record. A fence that did not wait for the queue could clear while an
older session update is still queued, and a lookup admitted after the fence
but before that update would still read the old pointer.

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``aclk``
domain. Both are active low and synchronous to their own clock. Each unit
registers its domain's reset port once and resets its control state from that
register, so the port drives a few dozen registers and the reset acts at the
second edge at which the port is low. The one exception is the AXI4-Lite
slave's write response queue and read data flag, which also clear at an edge
at which ``s_axi_aresetn`` itself is low, so that ``s_axi_bvalid`` and
``s_axi_rvalid`` are low from the first edge at which the reset is sampled,
as the AXI specification asks of a slave during reset. Datapath registers are not reset. Table
contents survive both resets.

The minimum length of either reset is two ``aclk`` cycles (four ``clk``
cycles). The other domain samples the port on its own edges, and two ``aclk``
cycles guarantee that both domains see it at two edges, which the
registered reset needs to act. Every pipeline in the reset domain is cleared
by the single reset edge, because every control register in the domain takes
its reset at that edge.

No port takes a transfer while the logic behind it is in reset. ``req_ready``
is the ingress's ready register ANDed with the ``rst_n`` port, so that a
request offered at the edge that resets the ingress is not taken. The ready
register itself resets to 0 and rises one cycle after the reset is released.
The port-to-port path from ``rst_n`` to ``req_ready`` has 909 - 350 - 450 - 30 =
79 ps, so the two pins sit side by side.

The AXI4-Lite readies cannot be formed that way. With 900 ps in and 900 ps
out on an 1818 ps clock, a path from an input port to an output port has
1818 - 900 - 900 - 30 = -12 ps. The readies are therefore plain registers,
independent of the valid signals and of the reset port, and the slave holds a
lone address or data beat until its partner arrives. The AXI rule that a
master holds its valid signals low during reset keeps the slave from taking a
transfer while the ``aclk`` domain is in reset.

What each reset does alone and together is given in the resolver interface
document.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
   * - ``clk``
     - port ``clk``
     - 909 ps
     - 10 ns
   * - ``aclk``
     - port ``aclk``
     - 1818 ps
     - 10 ns

``aclk`` is divided from ``clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk``. There are no asynchronous
clocks and no synchronizers. Paths between the clocks are timed as ordinary
single-cycle paths of ``clk``, with no exception. The ``aclk`` tree is
balanced to the ``clk`` tree's insertion delay at the registers that exchange
data between the domains.

The two clocks share no path inside the block, so their skew at the ports is
the chip's. The integration notes allow at most 20 ps between the ``clk`` and
``aclk`` ports, and the constraints add 20 ps to the setup and hold
uncertainty of every path between the two clocks. Without that, a crossing
signed off at zero hold slack would fail by the chip's skew less the 5 ps
(A0) or 10 ps (B0) hold uncertainty.

The clock tree of ``clk`` is built from its pin on the north edge, above the
walkers, and the macros' clock pins hang on the register tree. Clock slew is
at most 80 ps at every clock pin at every corner and mode. Clock gates are
the kit's integrated clock gate behind a wrapper, with the test enable on
``scan_en``.

Timing targets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum data transition
     - 140 ps
     - 100 ps
   * - Clock transition
     - 80 ps
     - 80 ps
   * - Request and result port budgets
     - 350 ps in, 450 ps out
     - same
   * - AXI4-Lite port budgets
     - 900 ps each way
     - same
   * - Shift port budgets
     - 3 ns each way
     - same

Setup and hold are signed off at SS (0.63 V, 100 C) and hold also at FF, with
5% OCV derates on cells and nets. The macros have only a typical timing view
(218 ps clock to output, 50 ps setup and hold), which sign-off derates by 10%:
the clock to output 0.90 early and 1.10 late, and the setup and hold checks
1.10 (55 ps). Every figure that rests on them is an estimate.

The tightest paths of the plan are these:

* A macro read: 218 ps x 1.1 = 240 ps clock to output, leaving about 600 ps of
  the 879 ps after setup uncertainty for the gather mux and its wire. The
  session gather therefore has a register in each pair channel.
* The crossbar arbitration: a round-robin pick among up to 16 requests, 16
  index compares of 11 bits, and about 100 um of wire from the walker channel
  to the bank, in one cycle that ends at the bank register.
* Request inputs: 909 - 350 - 30 = 529 ps from the west pins into the skid
  buffer. Result outputs: 909 - 450 - 30 = 429 ps from the output buffer's
  registers at the east edge.

Floorplan
---------

The die is an L. Its bounding rectangle is W x H, and the notch, a quarter of
the area and a third of the height, is the south-east corner x > W/4,
y < H/3, which belongs to the queue manager's descriptor block. The notch
holds no cell, wire, via, pin or supply strap of the resolver, on any layer.

.. list-table:: Macros
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Session
     - fakeram7_2048x39
     - 8
     - 20.33 x 166.6
     - 27,096
   * - Adjacency
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 5,618
   * - Collector
     - fakeregfile_32x46
     - 2
     - 6.08 x 16.8
     - 204
   * - Encapsulation
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0
     - 11,172

The macros take 44,090 um2. The core is sized so that macros and standard
cells fill 46% of the L at the start of placement. The plan assumed about
8,000 um2 of cells, an L of about 113,000 um2 and a bounding rectangle of
about 458 x 330 um. On that outline the first placement of the full design
filled 47.9% of the L after global placement and scan stitching, because scan
flops, port buffers and taps bring the cells to about 10,300 um2. The outline
is therefore 468 x 337 um, an L of 118,290 um2, which the run ``die-468``
fills to 46.0% at the same point and 46.1% after repair. That leaves a north
part 225 um tall and a west leg 117 um wide.

Data flows from west to east along the north part:

* The session macros stand in a row along the north edge at the west end, in
  four pairs whose pin edges face a shared channel. Requests enter on the west
  edge beside them.
* The adjacency macros stand in two columns of four in the middle of the
  north part, with their pin edges facing the channel between them. The
  lookup queue, distributor, walkers, crossbar and collector sit in that
  channel and in the band below the columns. Each column is 168 um tall, so no
  bank pin lies more than about 100 um from the crossbar's centre. No bank is
  placed in the west leg.
* The collector's output, about 100 bits, runs east along the band above the
  notch to the encapsulation macros, a two-by-two block at the north-east
  with their pin edges facing the east edge. The 320-bit result is built in
  the strip between those macros and the east edge, so the wide bus never
  crosses the block.
* The west leg holds the AXI4-Lite register file, the command queue and the
  update engine, beside their pins on its south edge.

Every macro has its pins on one vertical edge (M4) and obstructs M1 to M4, so
only the N, FN, S and FS orientations are used, and signals cross macros on
M5 to M7.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
   * - ``clk``
     - North, above the walkers
   * - ``req_*``, ``rst_n``
     - West, north part, ``rst_n`` beside ``req_ready``
   * - ``res_*``
     - East, above the notch
   * - ``s_axi_*``, ``aclk``, ``s_axi_aresetn``
     - South edge of the west leg
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - West, west leg

No pin lies on the notch's two edges.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps over the logic and the macros,
and M7 straps that are the block's supply pins. It reaches every macro's M4
supply pins through the M5 straps and leaves the notch empty. Signals use M1
to M7.

Static drop is at most 3% of 0.63 V, 18.9 mV, on each rail at SS, with
1.5 mW for each fakeram7_2048x39 and fakeram7_256x256 and 0.6 mW for each
smaller macro. The twelve large macros draw 18 mW and the ten small ones
6 mW, about 38 mA in all, besides the standard cells. At chip level the drop of
the chip's grid adds to the block's, so the block's share of the 3% is set
with the chip's grid owner.

Scan and test
-------------

Every flop is a scan flop, swapped in after the floorplan. Twelve chains are
stitched by location after the first global placement, and no chain mixes
``clk`` and ``aclk`` flops: the chains are shared between the domains in
proportion to their flop counts. ``scan_en`` has its own buffer tree, with a
buffer at its port. In shift mode both clocks run at 100 MHz in phase from
the tester, and ``scan_en`` is timed from its port with the shift budget of
3 ns to every flop's SE pin and every clock gate's TE pin, setup at SS and
hold at FF. Functional mode holds ``scan_en`` at 0 by case analysis. The flow
buffers the port and repairs the tree's transition and hold under the shift
constraints, after the functional repairs at clock tree synthesis and at
global routing.

Cell mix
--------

SLVT cells are at most 35% of all cells in A0 and B0. In B0, hold buffers (A0's
and the ECO's, known by their names) are at most 10% of the cell area, and the
ECO adds at most 4% new instances and moves at most 2% of the existing cells,
with macros, pins, clock tree and grid frozen. A0 names its hold buffers so
that they can be counted, and leaves room in the rows for the ECO.

Stepping B0
-----------

B0 ships beside A0 with the reliability group's aging margin: hold
uncertainty 10 ps on both clocks (30 ps between them, with the port skew)
and a data transition limit of 100 ps. Setup, clock and port targets are
A0's. B0 is made by a script on A0's routed database, so every B0 cell that
the change does not touch is A0's cell in A0's place, with A0's wires.

The change repairs transition and hold only. Transition is repaired under
the shift constraints, in which the ``scan_en`` tree is timed too. Hold is
repaired at SS and FF, in shift mode and then in functional mode, and only
at ends that miss a 3 ps margin. Cells may be
resized or swapped to another threshold flavour, and buffers may be added.
Every cell that keeps its master keeps its place; new and resized cells are
legalized around them. Only the nets of new, resized and moved cells are
routed again. Macros, pins, the clock tree, the power grid and the taps are
not touched, and the RTL is unchanged, so B0 needs no RTL patch.

B0 is held to A0's limits and to its own: at most 4% of A0's cells added and
2% moved (the sign-off configuration's goals and the change count check),
hold buffers at most 10% of the cell area and SLVT cells at most 35%, as in
A0. The sign-off configuration of B0 freezes ports, logic, clock tree, pins
and outline against A0's final DEF.

Speed grade 1.2 GHz
-------------------

The speed grade ``resolver_1g2`` is the released RTL laid out again for
``clk`` at 1.2 GHz. It has the same outline (the 468 x 337 um L, die area at
most 157,716 um2), the same pins on the same sides, the same memories, the
same power grid rules and signal layers M1 to M7, the same scan (12 chains,
shift at 100 MHz, ``scan_en`` timed from its port in shift mode) and the same
throughput per cycle as the steppings. The RTL is not changed for it. The
grade ships after the aging margin of B0 was approved, so it carries B0's
hold uncertainty and transition limit from the start.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade 1.2 GHz
     - Derivation
   * - ``clk`` period
     - 833 ps
     - 1 / 1.2 GHz = 833.3 ps, taken to the whole picosecond below
   * - ``aclk`` period
     - 1,666 ps
     - divided from ``clk`` by two outside the block, as before
   * - Shift period
     - 10 ns
     - unchanged, 12 chains
   * - Setup uncertainty
     - 30 ps; 50 ps between ``clk`` and ``aclk``
     - as A0 and B0, with the 20 ps port skew on top between the clocks
   * - Hold uncertainty
     - 10 ps; 30 ps between ``clk`` and ``aclk``
     - B0's aging margin, with the 20 ps port skew on top between the clocks
   * - Maximum data transition
     - 100 ps
     - B0's limit
   * - Clock transition
     - 80 ps at every clock pin, every corner and mode
     - unchanged
   * - Request input budget
     - 321 ps
     - 350 / 909 = 38.5% of the period: 320.7 ps, rounded up
   * - Result output budget
     - 413 ps
     - 450 / 909 = 49.5% of the period: 412.4 ps, rounded up
   * - AXI4-Lite budgets
     - 825 ps each way
     - 900 / 1818 = 49.5% of ``aclk``: 824.8 ps, rounded up
   * - Shift port budgets
     - 3 ns each way
     - unchanged
   * - Memory power for the drop analysis
     - 1.64 mW for each fakeram7_2048x39 and fakeram7_256x256, 0.66 mW for
       each smaller macro
     - 1.5 and 0.6 mW at 1.1 GHz, scaled by 1.2 / 1.1 and rounded up
   * - Static IR drop
     - at most 3% per rail at SS
     - unchanged
   * - SLVT share, hold-buffer share
     - at most 35% of cells, at most 10% of cell area
     - unchanged

Each budget is rounded up, which gives the block the smaller share. What is
left inside the block at SS: 833 - 30 = 803 ps from register to register,
833 - 321 - 30 = 482 ps from a request input, 833 - 413 - 30 = 390 ps to a
result output, and 833 - 321 - 413 - 30 = 69 ps through the one
combinational port path, ``rst_n`` to ``req_ready`` (79 ps at 1.1 GHz). The
twelve large memories draw 19.7 mW and the ten small ones 6.6 mW, 26.3 mW in
all (24 mW at 1.1 GHz), besides the standard cells.

The grade's planned size is about 58,000 placed cells, against 50,000 for
the steppings. The first layouts at 833 ps placed 57,968 cells (A0 placed
50,556 from the same RTL and settings), since synthesis and repair use
faster and more cells at the shorter period (SLVT 5,126 against 2,444 after
placement); the limits' ceiling for the grade is 100,000 cells.

The grade's constraints are written from the released files: the grade's
functional constraints give the periods and budgets above and read B0's,
which read A0's and add the aging margin; its shift constraints are B0's. Its
design description is design.json with the grade's clock periods, so the
bench's workload, which gives the activity for the power check, runs at
833 ps. The grade has no change of its own against another layout: it is
laid out from the synthesized netlist by the same flow and stages, with the
grade's settings where it needs them.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 ships the grade's layout recovered for power and area. The RTL,
the outline, pins, memories, power grid, the 12 chains and the workload are
those of release 1.1, and A0 and B0 are not changed. Three changes are made
under the grade's settings only:

- Scan order. Each chain takes the registers of one clock gate, or the
  ungated registers of one clock, in squares of 40 um before it steps to the
  next group, so that only the steps between groups see the skew between two
  gated branches. The groups of a clock are dealt out to its chains in
  sectors around the middle of its scan pins, at the same chain lengths as
  before.
- Clock tree. The tree is built without weighing the data paths, which cost
  642 buffers and 0.66 mW on the grouped chains. A memory feed further than
  20 um from its memory gets a repeater, and shift mode is repaired to a
  12 ps hold margin.
- Threshold recovery. After the last setup repair, SLVT cells whose paths
  keep 20 ps of setup slack at SS go to LVT, clock-path cells and the
  ``scan_en`` tree excepted. Slew, hold at both corners and shift mode are
  repaired afterwards.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Target of release 1.2
   * - Hold buffers
     - 5,978 cells, 496.6 um2
     - at most 2,989 cells and 248 um2, half of release 1.1
   * - Cell area (sign-off's ``cell_area_um2``)
     - 9,369 um2
     - at most 9,100 um2
   * - Standard-cell power at SS on the workload
     - 16.23 mW
     - at most 15.4 mW, 5% lower
   * - SLVT share of the cells
     - 20.6%
     - at most 20.6%
   * - Scan chains
     - 12; 11 of 887 flops on ``clk``, 856 on ``aclk``
     - 12, the chains of one clock within 1% of each other, none longer
       than 887 flops, each end within about 50 um of its scan pin

Everything else stays as in release 1.1: the locked limits, setup in both
modes (``rst_n`` to ``req_ready`` included), hold at SS, TT and FF, 100 ps
transition, 80 ps clock slew, a buffer on every port and the static drop.
The standard-cell power is sign-off's ``power_mw`` less the memories'
Liberty power and the limits' memory figures, which the recovery cannot
change (the memory models charge the clock pin in every cycle). The planned
size stays about 58,000 placed cells (57,543 placed after recovery).

The scan pins lie on the west leg of the L, and the nearest register of the
``clk`` domain lies 97 to 192 um from the pins of each ``clk`` chain, so no
order of the registers brings the ends of those chains within 50 um, and
that target is open. Registers placed beside the pins as chain ends met it,
but the layouts that carried them failed the stitched layout's placement
check or missed the clock slew or hold-buffer targets.

Spare cells and revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 gives the grade's layout spare cells before its base layers are
taken as final, and makes the first late change, revision 1 of the register
map (Table updates, section Revisions of the register map in the interface
description), in metal only on that routed database. A0 and B0 have no spare
cells and stay as released, and so do the RTL, model, bench and cases: the
revision's changes are patches in ``eco/`` that make applies to a copy under
the revision's build folder. Release 1.2's grade layout is built by its
release commit.

The spare cells are groups of one mix of LVT gates: two INVx1, BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1 and XOR2x1, with one
TIELOx1 whose output ties every input of the group. Outputs are left open.
The mix has no flop, because a spare flop would need a tied clock, which
stops the scan stitch and leaves an unclocked register, or a place on the
tree, which a metal-only change could not use without changing the tree's
sinks. The groups are created after global placement and before
legalization. Each 30 um square of the core with rows over at least 15% of
its area gets a group at the centre of its standard cells, and two where the
cells fill more than half of the rows. Spares and tie nets are held out of
every repair, resize and removal.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Reach
     - every register within 40 um of a group, on a path that crosses no
       memory (memories block M1 to M4)
   * - Share
     - 1 to 2% of the cell area
   * - The base with spares
     - every figure of release 1.2 and its recovery targets, the cell area
       without the spare cells at most 9,100 um2

Revision 1 changes the next state of five registers of the AXI4-Lite slave
(the write response error bits ``b_error[0]`` to ``[3]`` and the read data
bit ``s_axi_rdata[8]``) and needs no new register. The change is mapped onto
spare gates by rewiring their pins. A write to ``STATUS`` or ``INFO`` is
turned into a write to an unaligned address by setting bit 0 of the address
that the write decode reads, from the port and from the held address alike,
so it returns SLVERR and changes nothing while the held address keeps the
port's value. Among the mapped addresses only ``STATUS`` (bits 5:2 = 0101)
and ``INFO`` (1000) have bit 5 set, or bits 4 and 2 without bit 3.

A metal-only change may tap a register's output, an input port's buffer
output, or an internal net of the base whose every path sign-off times again.
It must never tap a port net, because the tap's load would come out of the
port's budget (an output port's buffer drives such a net), nor a net on a path
from an input port to an output port, such as the gate of ``req_ready`` by
``rst_n``, whose 79 ps leave the grade +11.3 ps and no room for a load. The
write decode's taps are the address registers' outputs and the input port
buffers' outputs of ``s_axi_awaddr``.

The read data bit 8 gains a term for a read of ``INFO``. Decoded again from the
address buffers in the west leg, that term had to cross 460 um of M2 to M4 to
the read multiplexer in the north part, and the path missed setup at SS by 36
to 68 ps in three placements of the gates and repeaters. The term is therefore
taken from the multiplexer's own select of ``INFO``, which bit 4 (the walker
count, 16) already reads: a search of the read data's cones by simulation
finds the nets that carry it or its complement, and the change NANDs the
complement nearest the read data register with the complement of the old
data, at the input of the multiplexer's last gate that is ORed straight into
its output. That net is an internal net on the read path from the
``s_axi_araddr`` ports to the read data registers, and on no other path: the
timer finds 864 paths through it on revision 1's sign-off timing at SS, all
from 12 ``s_axi_araddr`` inputs to 3 read data registers, none to an output
port and none from a register (``make tap-paths``, which reads the nets that
the change lists as tapped). Sign-off therefore times every path of the tap
again, and the worst, ``s_axi_araddr[0]`` to ``s_axi_rdata[8]``, keeps
+159.6 ps at SS (run ``drivers-m1``).

Only wires and vias of M1 to M4 (V1 to V3) change. V4 and above, with the
AXI4-Lite pins and clock trunks on M5 and the memory buses on M6 and M7,
stay as in the base, and so do the cells, the clock tree, the grid, the
pins and the outline. A changed net whose wires reach M5 or above keeps them.
It gains a branch routed from its own wire, and it loses the M1 to M4 part of
the branch that led to its moved pins. Where that branch came down from V4 or
above, the higher part stays as a stub. The revision is signed off as a whole layout under
the level ``resolver_1g2_m1``, with the grade's locked limits and a frozen
comparison against the base's final layout.

Derivative in a rectangular outline
-----------------------------------

The gateway's second die takes the resolver in a slot of 351 x 337 um, a
plain rectangle of the L's own area (118,287 um2), so utilization stays at
46%. The derivative, level ``resolver_rect``, is a new layout of the frozen
RTL with revision 1's patch: it is synthesized from its own copy to which make
applies the patches in ``eco/``, so ``INFO`` bits [11:8] read 1 and a write to
``STATUS`` or ``INFO`` returns SLVERR, as on the grade's revision 1. A0, B0,
the grade's base and revision 1 are not touched, and what the derivative
changes in a shared script is taken only under its own settings
(``flow/derivative_rect.tcl``).

The derivative runs at A0's periods and port budgets (``clk`` 909 ps, ``aclk``
1,818 ps, request inputs 350 ps, result outputs 450 ps, AXI4-Lite 900 ps each
way, 3 ns in ``shift``) with B0's hold uncertainty (10 ps on each clock, 30 ps
between them) and 100 ps data transition, since it ships after the aging
margin was approved. B0's constraints (``constraints/b0/``) state all of
these and name nothing of the outline, so the derivative uses them as they
are. Clock slew, IR drop, SLVT share, hold-buffer share, chains and spare
cells have the targets of the speed grade's base (clock slew 80 ps, IR drop
3% per rail, SLVT at most 35% of cells, hold buffers at most 10% of the cell
area, 12 chains within 1% of each other per clock, every register within
40 um of a spare group, spares 1 to 2% of the cell area).

.. list-table:: Outline and pins
   :header-rows: 1

   * - Item
     - Place
   * - Die and core
     - rectangles, 351 x 337 um and 2.7 um inside it; no notch, no keep-out
   * - Request pins, ``rst_n``
     - west edge, y 116.0 to 165.7 um, as on the L
   * - Result pins
     - east edge, y 116.0 to 333.3 um, as on the L
   * - AXI4-Lite pins, ``aclk``
     - south edge at the west end, x 3.7 to 113.3 um, as on the L
   * - Scan pins
     - west edge below the request pins, y 3.7 to 111.3 um, as on the L
   * - ``clk``
     - north edge above the walker channel, x 279.1 um, as on the L

The L's north part is 468 um wide and the rectangle 117 um narrower, so the
memories cannot all stand along the north edge. The session row and the two
adjacency columns keep their places at the north edge from the west end, so
the walker and bank loop and the session gather are laid out as in the L.
That leaves a strip of about 30 um east of the adjacency columns and about
162 um of core below them, too little for the encapsulation block as two by
two (78.5 x 168 um). The four encapsulation macros therefore stand along the
south edge at its east end as two pairs whose pin edges face a shared 12 um
channel, as the session pairs do (160 x 84 um). With every pin edge facing
east, about 1,040 nets would cross the easternmost macro on M6, which offers
about 1,020 tracks after straps and the routing adjustment. The collector
stands below the walker channel, the rewrite above and beside the
encapsulation row, and the result skid buffer (eight 320-bit entries) at the
east edge beside the result pins, so the 320-bit bus crosses no memory. The
band below the session row holds the session gather and the lookup queue, and
the south band the AXI4-Lite slave, command queue and update engine, which
the placer draws from their pins at the west end toward the tables (their
registers' median at x of about 223 um, with more than 150 ps to spare on
their port paths). The first placement kept this floorplan (run
``rect-place``).

The grid, trees and scan follow the L's: M5 and M6 straps over logic and
memories, M7 straps as the supply pins, the ``clk`` tree from the north pin
with the memories' clock pins on the register tree, and ``aclk`` from its
south pin, delayed at its port until it arrives no earlier than ``clk`` at
the registers. The twelve chains are stitched as the speed grade's, each
taking the registers of one clock gate before it steps to the next, because
under the same 10 ps hold uncertainty that order needed hold buffers at far
fewer scan inputs than A0's bands. Spare cells are placed as in the grade's
base.

The planned size was about 50,000 placed cells, as A0. The derivative places
58,779 (run ``rect-place``), 1,397 of them spare cells. Of the other 57,382,
7,272 more than A0's are buffers and inverters of placement repair, because
B0's 100 ps transition limit finds more nets to repair than A0's 140 ps
(952 slew violations against 629) and the rectangle's paths are longer (the
speed grade, under the same limit in the L, placed 59,066). The planned size
of the derivative is therefore about 59,000 placed cells; no function was
added or removed.

Limits
------

The specification's limits are in the sign-off configuration's limits files,
one for the steppings, one for the speed grade and one for the derivative:
the levels ``resolver``, ``resolver_1g2`` (whose revision 1,
``resolver_1g2_m1``, includes the grade's file unchanged) and
``resolver_rect``, the clocks ``clk`` and ``aclk``, the modes ``func``
and ``shift``, the port prefixes ``req_``, ``res_``, ``s_axi_`` and
``scan_``, and the bench figures named under Throughput. What the sign-off
command does not measure (utilization of the L, clock slew at every pin, SLVT
share, hold-buffer share, scan chains, ECO counts, the spare cells' reach and
share, the GDS layers that a metal-only revision changes, and the paths
through its taps) is measured by the project's own scripts.
