Resolver interface
==================

The resolver has a lookup interface in the ``clk`` domain, a table update
interface (AXI4-Lite) in the ``aclk`` domain, and scan ports. This document
gives what is seen at the ports and in the registers. The record formats and
the reasons behind them are in the resolver specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz; 833 ps, 1.2 GHz, in the speed grade).
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, synchronous to ``clk``.
   * - ``aclk``
     - in
     - AXI4-Lite clock, 1818 ps (1666 ps in the speed grade), divided from ``clk`` outside the block. Its
       rising edges coincide with every other rising edge of ``clk``.
   * - ``s_axi_aresetn``
     - in
     - Reset of the ``aclk`` domain, active low, synchronous to ``aclk``.

Each reset must be held low for at least 2 ``aclk`` cycles (4 ``clk``
cycles) and, once it has risen, high for at least 2 cycles of its own clock
before it falls again. It acts at the second rising edge of its own clock at
which it is sampled low, and is released at the second rising edge at which
it is sampled high. Table contents survive both resets.

Lookup request
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is offered.
   * - ``req_ready``
     - out
     - The resolver takes the request at a rising edge of ``clk`` at which
       ``req_valid`` and ``req_ready`` are both high.
   * - ``req_data[13:0]``
     - in
     - Session index.
   * - ``req_data[29:14]``
     - in
     - Flow hash.
   * - ``req_data[47:30]``
     - in
     - Tag, returned unchanged with the result.

``req_ready`` is the ingress buffer's ready register ANDed with ``rst_n``, so
it is low in every cycle in which ``rst_n`` is low. It stays low while the
``clk`` domain is in reset and rises no earlier than the second cycle after
the first rising edge at which ``rst_n`` is sampled high. ``req_data`` may
change freely while ``req_valid`` is low. A request once offered should be
held until taken, as in AXI4-Stream; the resolver does not depend on it.

Lookup result
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result is offered.
   * - ``res_ready``
     - in
     - The consumer takes the result at a rising edge at which ``res_valid``
       and ``res_ready`` are both high.
   * - ``res_data[255:0]``
     - out
     - Header prefix of 32 bytes. Byte *i* is ``res_data[255-8i -: 8]``;
       byte 0 goes first on the wire.
   * - ``res_data[273:256]``
     - out
     - Tag of the request.
   * - ``res_data[289:274]``
     - out
     - Shaper queue of the session record (0 when the session is invalid).
   * - ``res_data[295:290]``
     - out
     - Prefix length in bytes (0, or 12 to 30).
   * - ``res_data[298:296]``
     - out
     - Levels: adjacency entries read (0 to 4).
   * - ``res_data[300:299]``
     - out
     - Status (see below).
   * - ``res_data[311:301]``
     - out
     - Adjacency index of the final next hop. After an error, the index of
       the last entry read (0 for an invalid session).
   * - ``res_data[319:312]``
     - out
     - Egress port of the next hop (0 after an error).

Results are returned in request order, one for every request taken, except
for requests discarded by ``rst_n``. ``res_valid`` and ``res_data`` are held
until the result is taken. ``res_valid`` is low from the second rising edge at
which ``rst_n`` is sampled low; results offered before that belong to
requests taken before the reset.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - Resolved to a next hop. Prefix, length and egress port are valid.
   * - 1
     - Invalid session: the session record's valid bit is 0. No adjacency
       entry is read.
   * - 2
     - Invalid adjacency entry: type 0, or a group with a member count of 0.
   * - 3
     - Chain too deep: the fourth entry read is a valid group. A group of
       no members read at level 4 gives status 2.

On a status other than 0 the prefix is all zero and the length is 0.

Header prefix
-------------

The prefix is laid out in this order, with zero bytes after the last field:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Present
   * - 6
     - Destination MAC, from the encapsulation record
     - always
   * - 6
     - Source MAC, from ``SRC_MAC_HI`` and ``SRC_MAC_LO`` (bits 47:40 are the
       first byte)
     - always
   * - 4
     - First tag
     - if there is at least one tag
   * - 4
     - Second tag
     - if there are two tags
   * - 10
     - PPPoE session header and PPP protocol
     - if the record's PPPoE bit is set

The tags come from the next hop and the encapsulation record:

.. list-table::
   :header-rows: 1

   * - Next hop outer tag
     - Record tag count
     - First tag
     - Second tag
   * - absent
     - 0
     - none
     - none
   * - absent
     - 1
     - record tag 0
     - none
   * - absent
     - 2
     - record tag 0
     - record tag 1
   * - present
     - 0
     - next hop tag
     - none
   * - present
     - 1
     - next hop tag
     - record tag 0
   * - present
     - 2
     - next hop tag
     - record tag 1

A record tag count of 3 is taken as 2. Each tag is its TPID (0x88A8 when its
select bit is 1, else 0x8100), then its TCI, each high byte first. The next
hop's TCI is its PCP, a DEI of 0 and its VID. The PPPoE field is the bytes
0x88, 0x64, 0x11, 0x00, the session ID (high byte first), 0x00, 0x00 (the
length, filled in downstream) and the PPP protocol (high byte first). The
length is 12 + 4 x tags + 10 when PPPoE is present, else 12 + 4 x tags.

Table updates (AXI4-Lite)
-------------------------

The slave has a 12-bit address and 32-bit data. ``s_axi_awprot`` and
``s_axi_arprot`` are not provided.

.. list-table::
   :header-rows: 1

   * - Ports
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - Write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - Read data

The write address and write data channels are independent. The slave holds
one address and one data beat that arrive alone, and performs the write when it
has both. ``s_axi_awready`` and ``s_axi_wready`` are registered and do not
depend on the valid signals in the same cycle, because the port budgets of
900 ps in and 900 ps out leave no time for a path from an input port to an
output port within one ``aclk`` cycle. The slave can take one write in every
``aclk`` cycle. Its readies fall while four write responses are waiting, and
while the command queue is full, for every write. Write responses are returned
in order: each is offered in the ``aclk`` cycle after its write is performed,
or, while older responses wait, in the cycle after the last of them is taken.

One read is outstanding at a time. ``s_axi_arready`` is high while no read
data is waiting. Read data is offered in the ``aclk`` cycle after its address
is taken and is held until taken.

A master holds its valid signals low while ``s_axi_aresetn`` is low, as the
AXI specification requires, so the readies need no gate on the reset port.
They are registered and fall at the second rising edge of ``aclk`` at which
``s_axi_aresetn`` is sampled low. A beat offered before that edge, while the
reset is already low, breaks the AXI rule and may be taken or lost. They rise
at the edge that releases the ``aclk`` domain, the second rising edge at which
``s_axi_aresetn`` is sampled high.
``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the first rising edge of
``aclk`` at which ``s_axi_aresetn`` is sampled low, as the AXI specification
asks of a slave during reset; a write response or read data that waited
then is dropped. Both stay low until a write or read is taken after the
release.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``DATA0``
     - RW
     - Staging data, bits 31:0 of a record.
   * - 0x004
     - ``DATA1``
     - RW
     - Staging data, bits 63:32.
   * - 0x008
     - ``DATA2``
     - RW
     - Staging data, bits 95:64.
   * - 0x00C
     - ``DATA3``
     - RW
     - Staging data, bits 127:96.
   * - 0x010
     - ``COMMAND``
     - W
     - [31] go, [29:28] table, [13:0] index; other bits are ignored. Reads
       return 0.
   * - 0x014
     - ``STATUS``
     - R
     - [0] fence busy, [3:1] commands queued (0 to 4), [4] queue full.
   * - 0x018
     - ``SRC_MAC_LO``
     - RW
     - Source MAC bits 31:0.
   * - 0x01C
     - ``SRC_MAC_HI``
     - RW
     - [15:0] source MAC bits 47:32. Bits 31:16 read 0.
   * - 0x020
     - ``INFO``
     - R
     - [7:0] number of walkers, [11:8] revision of the register map.

Byte strobes apply to every read-write register, and in ``SRC_MAC_HI`` to
bytes 0 and 1. A write changes only the bytes whose strobe is set.

Every other address, including an address that is not a multiple of four,
returns SLVERR (``2'b10``): a write there has no effect and a read returns 0.
All registers reset to 0 on ``s_axi_aresetn`` but ``STATUS`` bit 0, which
survives it: a fence that the update engine has reached stays busy until its
older lookups have made their encapsulation read.

Revisions of the register map
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two revisions exist. Software tells them apart by ``INFO`` bits [11:8], and
they differ in nothing else.

.. list-table::
   :header-rows: 1

   * - What software sees
     - Revision 0: steppings A0 and B0, the speed grade's base layout
     - Revision 1: the speed grade's metal-only revision 1, and the derivative in a rectangle (``resolver_rect``)
   * - ``INFO`` bits [11:8]
     - 0
     - 1
   * - A write to ``STATUS`` or ``INFO``
     - OKAY (``2'b00``), no effect
     - SLVERR (``2'b10``), no effect
   * - Every other access
     - as above
     - the same as revision 0

In both revisions a write to ``STATUS`` or ``INFO`` changes no register,
whatever its byte strobes (all sixteen patterns, none set included), and takes
one write response in order like any other write: it waits behind up to four
responses, and the readies fall for it while the command queue is full as they
do for every write. Only the response code differs. A read of ``INFO``
returns OKAY and ``{20'd0, revision, walkers}``; bits [31:12] read 0. Every
other mapped access returns OKAY.

Commands
~~~~~~~~

A write to ``COMMAND`` with bit 31 set enqueues a command with a copy of
``DATA0`` to ``DATA3``. With bit 31 clear it does nothing. Byte strobes are
ignored for ``COMMAND``.

.. list-table::
   :header-rows: 1

   * - Table
     - Command
     - Index
     - Data
     - Writes
     - Slots
   * - 0
     - Session record
     - [13:0]
     - ``{DATA1[6:0], DATA0}``
     - 3
     - 1
   * - 1
     - Adjacency entry
     - [10:0]
     - ``{DATA1, DATA0}``
     - 3
     - 1
   * - 2
     - Encapsulation record
     - [10:0]
     - ``{DATA3, DATA2, DATA1, DATA0}``
     - 5
     - 2
   * - 3
     - Fence
     - ignored
     - none
     - 1
     - 0

"Writes" counts the AXI4-Lite writes that software needs for one update, and
"Slots" the update slots that the update uses. Commands are executed one at a
time in the order written. Index bits above the table's width are ignored.
With ``rst_n`` high, a command leaves the queue within 7 ``aclk`` cycles of
reaching its head, an encapsulation update within 14.

The fence sets ``STATUS`` bit 0 when its command write is taken. The bit
clears once every table write enqueued before the fence is done and every
lookup whose session record was read before that point has made its
encapsulation read. Software must see the bit clear before it reuses a freed
encapsulation or adjacency record for another subscriber.

The bit clears within 8 ``aclk`` cycles of the later of two events: the
command write being taken, and the first offer of the result of the last
lookup taken before that write. A read of ``STATUS`` whose address is taken
after that returns bit 0 clear. The bound holds when no other command is
queued and no lookup is taken in the 8 ``aclk`` cycles after the command
write. It is made of up to 5 ``aclk`` cycles until the fence's update slot has
passed (one slot period of 8 ``clk`` cycles, and the register that carries the
queue head into the ``clk`` domain), 2 to return its completion and remove it
from the queue, and 1 for the read. Every older lookup makes its
encapsulation read before its result is offered, so once that result is out
the lookups add nothing to the bound. A fence whose older lookups ``rst_n``
discards no longer waits for them, and the bound then runs from the release
of ``rst_n``.

Record formats
--------------

.. list-table:: Session record (39 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 38
     - Valid
   * - 37:22
     - Shaper queue
   * - 21:11
     - Encapsulation pointer (record index)
   * - 10:0
     - Next-hop pointer (adjacency index)

.. list-table:: Adjacency entry (64 bits)
   :header-rows: 1

   * - Bits
     - Next hop (type 1)
     - Group (type 2 ECMP, type 3 LAG)
   * - 63:62
     - Type
     - Type
   * - 61
     - Outer tag present
     - Member count [61:56], 1 to 63
   * - 60
     - Outer TPID select
     -
   * - 59:57
     - Outer PCP
     -
   * - 56:45
     - Outer VID
     - Ignored [55:11]
   * - 44:37
     - Egress port
     -
   * - 36:0
     - Ignored
     -
   * - 10:0
     -
     - Base index of the members

Type 0 is an invalid entry.

.. list-table:: Encapsulation record (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127:80
     - Destination MAC (bits 127:120 are the first byte)
   * - 79:64
     - Tag 0 TCI
   * - 63:48
     - Tag 1 TCI
   * - 47:32
     - PPPoE session ID
   * - 31:16
     - PPP protocol
   * - 15:14
     - Tag count (0 to 2)
   * - 13
     - PPPoE present
   * - 12
     - Tag 0 TPID select (1 for 0x88A8, 0 for 0x8100)
   * - 11
     - Tag 1 TPID select
   * - 10:0
     - Ignored

Chain walk
----------

A lookup reads the session record at its session index. If the record is
invalid the result has status 1. Otherwise the walk reads the adjacency entry
at the next-hop pointer as level 1. A next hop ends the walk. A group read at
level *L* (1 to 3) selects member

   *m* = (rotl16(flow hash, 5 x (*L* - 1)) x *count*) >> 16

and reads the entry at (base + *m*) mod 2048 as level *L* + 1. The hash is
rotated left by 0, 5 and 10 bits at levels 1, 2 and 3, so that nested groups
use different hash bits and reach every member. A group at level 4 ends the
walk with status 3. The encapsulation record read is the one at the session
record's encapsulation pointer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and an update of the same session record, adjacency entry or
       encapsulation record
     - The lookup sees either the whole old or the whole new record, never a
       mix. Which one it sees depends on the update slot and is free.
   * - An encapsulation update and a lookup of the other record in the same
       word
     - The lookup sees that record unchanged. The update rewrites the other
       half with the value read in its first slot, and no other write can
       reach that word in between.
   * - Several walkers reading one adjacency entry
     - The crossbar combines their requests into one read, and each gets the
       entry.
   * - Several lookups for one session at once
     - Each is resolved on its own. Results keep request order.
   * - Walkers finishing out of order
     - Results are still returned in request order.
   * - A fence and lookups in flight
     - Covered by the fence rule above. Lookups read after the fence's table
       writes see the new records.
   * - An AXI4-Lite read and write in the same cycle
     - Both are served. A read of the register being written returns the old
       value.
   * - An access to an unmapped address
     - SLVERR, no effect, read data 0.
   * - A write to ``STATUS`` or ``INFO``
     - No effect. OKAY in revision 0, SLVERR in revision 1.
   * - Two commands for the same record
     - Executed in order; the later one wins.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Lookup ports
     - AXI4-Lite ports
     - Update in progress
   * - ``rst_n`` alone
     - Every lookup in flight is discarded. ``req_ready`` and ``res_valid``
       are low. Lookups taken after the reset are resolved normally.
     - Unaffected. Commands stay queued.
     - Abandoned before its table write and run again after the reset, so it
       is applied exactly once in effect.
   * - ``s_axi_aresetn`` alone
     - Unaffected.
     - Registers (but ``STATUS`` bit 0, see Registers), staging data, source
       MAC, command queue and pending responses are cleared.
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first edge at
       which the reset is sampled, the readies from the second.
     - Abandoned. Commands in the queue are lost, as the reset of an AXI
       slave implies.
   * - Both
     - As ``rst_n`` alone.
     - As ``s_axi_aresetn`` alone.
     - Abandoned, and the queue is cleared.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Held at 0 in functional operation.
   * - ``scan_in[11:0]``
     - in
     - Chain inputs.
   * - ``scan_out[11:0]``
     - out
     - Chain outputs.

There are twelve chains. Each holds flops of one clock domain only. The
scan flops of the kit have an inverted output, so a chain may invert its data.
In shift mode both clocks run at 100 MHz in phase.
