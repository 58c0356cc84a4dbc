Resolver verification
=====================

The resolver is verified at its ports by one self-checking testbench against a
transaction-level reference model. The model is written from the resolver
interface and the microarchitecture plan, not from the RTL. It computes every
expected result ahead of the simulation, and the testbench compares each
result bit for bit.

Reference model
---------------

``model/resolver_model.py`` holds the session, adjacency and encapsulation
tables, the source MAC and the register file. It decodes AXI4-Lite writes as
the slave does (staging registers with byte strobes, commands on a write to
``COMMAND`` with go set, unmapped addresses answered with SLVERR) and applies a
command to its table at once, since the model has no cycles. A lookup walks the
chain with the member rotation of its level and merges the header prefix into
the 320-bit result. Run alone, the model checks itself on a worked example.

``model/make_cases.py`` builds the tables of every case as software would lay
them out and writes the files that the testbench reads into ``tests/cases``.
The seeds are fixed, so ``python3 model/make_cases.py`` (``make model``)
rewrites identical files. Every file starts with a comment line that names its
generator, and its first word is the number of entries that follow.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Entry
     - Contents
   * - ``CASE_tables.hex`` and other programs
     - 148 bits
     - Operation [147:144], index or address [143:128], data [127:0].
       Operations 0 to 3 are commands on tables 0 to 3, written as the
       staging writes and the ``COMMAND`` write. Operation 4 is a register
       write with its strobes and expected response, 5 a read with its
       expected data, checked bits and response, 6 a write and a read offered
       in the same cycle, and 7 waits for the command queue to drain.
   * - ``CASE_STREAM.hex``
     - 88 bits
     - Request [47:0], index of the expected result [63:48], index of the
       other allowed result [79:64] and its class [87:80].
   * - ``CASE_results.hex``
     - 320 bits
     - Distinct results of the case, with the tag field zero.

Testbench
---------

``tb/resolver_tb.sv`` (top ``resolver_tb``) is the only file of the testbench.
It instantiates ``resolver`` as ``dut`` and reaches it only through its ports.
``clk`` has the period given by ``+period_ns`` (0.909 ns by default) and
``aclk`` toggles at every rising edge of ``clk``, so it rises at every other
one. A run is chosen with ``+test=NAME``. The testbench is locked as
released; the sign-off command gives it the first clock's period of the
level it judges, 0.909 ns for A0 and B0 and 0.833 ns for the speed grade
1.2 GHz, whose whole run ``1g2-whole`` passed every bench run, the gate-level
runs, coverage (100% of lines and branches) and the mutants with the same
survivor, 103, as the steppings.

Every table is loaded through AXI4-Lite after reset, so a run does not depend
on the start state of the memories. Both resets are held for six ``aclk``
cycles at the start, and all assertions, the design's own included, are
switched on only after that, because a netlist or a random start has no
meaningful outputs before reset.

The lookup side offers requests from the loaded stream, one per cycle unless
gaps are asked for, and holds each request until it is taken. An idle entry,
which the testbench writes into a stream itself, leaves the port without a
request for one cycle, so a schedule built of requests and idle entries fixes
the cycle of every request while ``req_ready`` stays high. The cycles from each
request's handshake to its result's handshake are recorded for the run that
checks them. The tag of a request is a scrambled sequence number, so every
result can be traced to its request even though streams repeat. Every result taken is compared with the
next expected one in order, with the request's tag put into the model's
result. A request of an open class may instead match its other allowed
result. A class is closed when the testbench reads ``STATUS`` with the fence
bit clear, and requests taken after that must match exactly.

The AXI4-Lite master offers address and data together, except in the held
writes of the axi run, and can write in every ``aclk`` cycle. Reads are made
one at a time. Its valids are held low while ``s_axi_aresetn`` is low. All
stimulus changes on the falling edge of ``clk``, where every rising-edge update
has settled, so the testbench behaves alike in two-state and four-state
simulators.

A run passes when it ends with ``BENCH PASS``. A mismatch prints the request
and both results field by field, and the run then ends with ``BENCH FAIL``.
A watchdog ends a run that exceeds its cycle budget.

Rules checked in every cycle
----------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - ``req_ready`` low while ``rst_n`` is low, and at the first two rising
       edges after its release
     - per edge
   * - ``res_valid`` low from the edge at which ``rst_n`` acts until a new
       request has been taken
     - per edge
   * - ``res_valid`` and ``res_data`` held until the result is taken
     - assertion
   * - Every request taken gets exactly one result, in order, except those
       taken before an ``rst_n`` that acted
     - per result, and at the end of the run
   * - AXI readies low from the edge at which ``s_axi_aresetn`` acts until
       the second edge after its release, ``s_axi_arready`` low while read
       data waits
     - per edge
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` low from the first edge at which
       ``s_axi_aresetn`` is sampled low until a new access, responses held
       until taken, responses in write order
     - per edge and assertion
   * - The master's own valids and payloads held until taken
     - assertion
   * - No unknown value on a ready or valid after reset
     - per edge

Runs
----

The runs below are the entries of the testbench's plusargs list. The times
are the processor seconds of the Verilator build on the RTL, about 1.3 s for
all eleven runs. The sign-off's bench check, which also builds the testbench,
took from 29 s to 54 s of wall time as the load of the machine changed, nearly
all of it in the Verilator build. Revision 1's bench is a patch to a copy of
the bench, model and cases (``eco/bench.patch``): it runs the same eleven runs
with revision 1's responses and ``INFO`` value, and adds ``readonly``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 9 9

   * - Run
     - What it checks
     - Review case
     - Cycles
     - Time (s)
   * - ``workload``
     - Tables laid out as software would, with sessions spread over all
       session macros and sharing four groups and a few next hops. Phases of
       one-level and two-level chains at full request rate with results
       always taken. Measures the walkers and both rates over 1000 cycles in
       steady state, and fails when a rate is below 99.5% of its target.
     -
     - 3840
     - 0.04
   * - ``writes``
     - The workload's lookups with an update in every slot, written back to
       back. Session rewrites run with the one-level phase and encapsulation
       rewrites with the two-level phase. Updates write records with their
       own values or write halves of words that no lookup reads, so results
       do not change. Measures both lookup rates and the slot use, and fails
       when one of them is below 99.5% of its target.
     - R6, R7, R8
     - 4080
     - 0.05
   * - ``resets``
     - From a random start state, traffic at full rate while ``s_axi_aresetn``
       alone, then both resets, then ``rst_n`` alone are asserted at their
       minimum length, once in each cycle after an encapsulation command's
       ``COMMAND`` write (32 ``clk`` or 16 ``aclk`` cycles), which covers its
       transfer between the clocks and its read-modify-write. A request and
       an AXI4-Lite write are offered in the first cycle after each reset.
       Commands of the ``rst_n`` episodes must all take effect in order.
       Those of the AXI reset episodes rewrite current values, and staging
       registers and the source MAC must read 0 after each of them. Lookups
       of every updated record close the run.
     - R3, R4
     - 5450
     - 0.08
   * - ``shared``
     - All sessions on one shared next hop, then all on one shared group, at
       full rate (at least 995 results per 1000 cycles). Groups with a member
       in their own bank, in the same and in the other macro. Then, for each
       bank in turn, two-level lookups whose group and member both lie in that
       bank, with no entry read by two sessions, so that the bank is the
       bottleneck with a queue of waiting walkers. Each bank must run at its
       limit of 500 lookups per 1000 cycles, within 0.5%.
     - R1
     - 9320
     - 0.15
   * - ``deep``
     - Sustained four-level chains and chains ended by depth (status 3) at
       full request rate, then mixed with short chains so that results
       finish out of order, with and without result back-pressure. Last,
       four-level chains whose third level is a group of 13 to 63 members,
       with hashes that put the member product just below or just above a
       member boundary, so that an error in any partial product of any walker
       selects a neighbouring member.
     - R2
     - 5110
     - 0.09
   * - ``errors``
     - Invalid sessions, type 0 entries and groups of count 0 at every level,
       a group at level 4, and a group whose members wrap past the top of the
       adjacency table. Results held back for 400 cycles (requests must stop
       being taken), then random back-pressure and request gaps.
     -
     - 2440
     - 0.04
   * - ``fence``
     - A fence behind a full collector must stay busy while results are held
       back, and must clear within the interface's bound of 8 ``aclk`` cycles
       once the last older result has been offered. A fence behind three
       encapsulation updates and a session update must not clear before the
       session is new. A record released behind a fence and given to another
       session under traffic and back-pressure must never give a mixed
       result. Records rewritten under traffic give the whole old or the whole
       new record, and of two commands to one record the later wins. Last,
       eight fences with no lookup in flight, written at different phases of
       the slot period, must each clear within 8 ``aclk`` cycles.
     - R5, S1
     - 2610
     - 0.04
   * - ``updates``
     - Records written with all ones and then with most bits cleared, in all
       three tables and the source MAC, so that a write that ORs data in
       fails. A cycle of 33 sessions of every outcome, so that each collector
       entry is reused by lookups of another kind. Then, under that traffic,
       records in every macro of the three tables: in each macro a row and
       the rows that differ from it in one address bit, so that a stuck or
       shorted address pin merges two records. The adjacency part adds groups
       of 1, 2, 4, 8, 16 and 32 members in every bank. All 96 new sessions are
       then looked up twice. Last, four entries of each bank, two in each
       macro, are written by commands in consecutive update slots, bank after
       bank, and each is read back by a one-level lookup of its own session.
       The same entries are then written again with new values in the reverse
       order within each bank and read back again.
     - R9
     - 5880
     - 0.08
   * - ``nested``
     - An ECMP group of two LAG groups of two links, a LAG group of three
       ECMP groups of three, and three levels of groups of two. Every link
       that the model reaches over the stream's hashes must be reached.
     - S2
     - 1200
     - 0.02
   * - ``axi``
     - Reset values, byte strobes on every staging and MAC register,
       unmapped and unaligned addresses (SLVERR, no effect, read 0) including
       those that alias a register when address bits are dropped, writes to
       read-only registers, a read and a write in the same cycle, commands
       built from strobed writes and with upper index bits set, a
       ``COMMAND`` write without go. Address before data and data before
       address with partial strobes, where the master changes the idle
       channel's payload while the lone beat is held, and a whole write
       follows in the next cycle. Four responses held (a fifth write must
       wait), twice, once starting with SLVERR and once with OKAY, so that
       every response entry holds both. A read held while a second waits,
       writes in consecutive cycles. With ``rst_n`` held, four queued
       commands must show in ``STATUS`` and no further write may be taken.
       A write response and read data waiting when ``s_axi_aresetn`` falls.
     -
     - 870
     - 0.01
   * - ``readonly`` (revision 1 only)
     - Writes to ``STATUS`` and ``INFO`` with each of the 16 strobe patterns,
       back to back between mapped writes with the opposite strobes, with the
       beats together, address first and data first, while lookups run;
       four responses held with read-only writes in every position; the
       command queue full when such a write is offered. Every response is
       checked in order (SLVERR for the read-only writes), ``INFO`` reads
       ``{20'd0, 4'd1, walkers}``, and the registers are read back to show
       that nothing changed. Its cases are written by the patched reference
       model in the revision's copy; on revision 0's RTL the run fails.
     - E2
     - 5240
     - 0.08
   * - ``priority``
     - The order in which a bank serves a member read and a first-level group
       read that meet there, for every ordered pair of walkers that the
       schedule can reach, in each of the four banks. A two-level lookup whose
       member entry lies in the bank under test is placed on the first walker,
       and a four-level lookup whose first entry, a group, lies in that bank
       follows five cycles later on the second walker, so that its group read
       meets the member read. Fillers of one to four levels in the two other
       banks hold the walkers below, and the pairs are ordered so that the
       group lookup's walker comes after the member lookup's walker in the
       bank's round robin. Each lookup is first timed alone. The group lookup
       must take exactly one cycle more than alone, and the member lookup as
       long as alone or, where an older result holds it back, the cycle after
       that result.
     -
     - 46480
     - 0.55

The resets run is given ``+verilator+rand+reset+2`` so that Verilator starts
it from random register and memory contents.

Figures
-------

The first six figures are printed as ``FIGURE`` lines and taken by the
sign-off. The others are printed by their runs and checked there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Target
     - Measured
   * - ``walkers``
     - ``workload``
     - 10 to 16
     - 16
   * - ``one_level_per_kcycle``
     - ``workload``
     - 995 or more
     - 1000
   * - ``two_level_per_kcycle``
     - ``workload``
     - 995 or more (12 walkers or more)
     - 998
   * - ``one_level_writes_per_kcycle``
     - ``writes``
     - 871 or more
     - 875
   * - ``two_level_writes_per_kcycle``
     - ``writes``
     - 871 or more
     - 875
   * - ``update_slots_per_kcycle``
     - ``writes``
     - 125
     - 125
   * - Lookups per 1000 cycles with both levels in one bank
     - ``shared``
     - 497.5 or more, in each bank
     - 505 in each bank
   * - Fence clear after the last older result, full collector
     - ``fence``
     - 8 ``aclk`` cycles or less
     - 0
   * - Fence clear after its write, nothing in flight
     - ``fence``
     - 8 ``aclk`` cycles or less
     - 7

The figures were measured on the RTL in the working tree, built with 16
walkers. With 12 walkers the rates of the first table were the same. The slot
use is taken between ``COMMAND`` writes that are accepted while the command
queue is full, so it counts the slots that commands retire. The writes run
also checks the slot use of each of its two phases. The one-bank rate settles
at exactly 500
when measured over 4000 cycles after 1000 of settling. The run's own window of
600 cycles starts 200 cycles into the phase and reads 505. The fence times are counted
from the later event to the first ``STATUS`` read that saw the bit clear, so
they include up to one read of polling.

Rate check
----------

The workload and writes runs fail on their own when a rate is below 99.5% of
its target, as the sign-off goals would. Each rate that falls short is
reported with its figure name, its value, how far it is below the target in
percent, and the least value that passes. The two-level targets use the
walker count read from ``INFO``. The ``FIGURE`` lines are printed before the
check, so a failing run still hands its figures to the sign-off.

``make bench-rate-fails`` applies ``tests/cases/ingress_slow.patch`` to a copy
of the ingress under the build folder, so that it issues nothing in one cycle
of sixteen, and runs the workload and writes runs on that copy in the
simulator. The target passes only when both runs end with ``BENCH FAIL``,
report a failed rate and report nothing else. The RTL is not changed. The
last run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slowed ingress
     - Report
   * - ``one_level_per_kcycle``
     - 1000
     - 938
     - 6.20% below
   * - ``two_level_per_kcycle``
     - 1000
     - 937
     - 6.30% below
   * - ``one_level_writes_per_kcycle``
     - 875
     - 812
     - 7.20% below
   * - ``two_level_writes_per_kcycle``
     - 875
     - 875
     - passes
   * - ``update_slots_per_kcycle``
     - 125
     - 125
     - passes

With updates in every slot the two-level phase is held at seven in eight by
the skipped commits, and the idle ingress cycle falls within that limit, so
that figure does not move. The counter that idles the ingress starts from the
ingress's reset, and the idle cycle is placed away from the update slot,
since in the slot the ingress does not issue anyway.

Document probes
---------------

``tests/probes/doc_probes_tb.sv`` measures on the RTL the figures and rules
that the interface and the specification state and no testbench run checks
as a figure: the latency of one to four levels and the stages of a two-level
lookup, the byte order of the source MAC, the byte strobes of every
read-write register, the ignored ``COMMAND`` bits, the cycle of a write
response and of read data, the bounds on a command leaving the queue, when
the readies rise after ``s_axi_aresetn``, ``STATUS`` bit 0 across both
resets, and the rates of three- and four-level chains without bank contention
and of two-level lookups over tables laid out as advised. A few events are
read inside the block, where no port shows their cycle. Each figure is printed
as a ``FIGURE`` line beside the stated value, and the run ends with ``DOC
PROBES PASS`` only when all 42 agree (``make doc-probes``, about a second).
``+expect_NAME=VALUE`` replaces a stated value, and ``make doc-probes-fails``
states a two-level latency of 25 cycles and passes only when the run turns it
down. Both run in CI.

Mutants
-------

The sign-off draws 30 mutants over the whole RTL and 20 more in its control
logic, and the runs must catch 85% and 70% of them. The default draw is seed
1, and ``--seed 2`` and ``--seed 3`` give two more. The counts below were
taken before and after the one-bank, edge, spread, held-write, response and
fence-bound checks were added. A mutant that a proof shows to be equivalent
is replaced, and is not counted.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, now
     - Control, before
     - Control, now
   * - Seed 1
     - 28 of 30
     - 29 of 30
     - 17 of 20
     - 19 of 20
   * - Seed 2
     - 25 of 30 (fails)
     - 28 of 30
     - 20 of 20
     - 20 of 20
   * - Seed 3
     - 23 of 30 (fails)
     - 29 of 30
     - 18 of 20
     - 19 of 20

The former survivors are now caught as follows:

* A stuck address pin of an encapsulation, session or adjacency macro, and a
  stuck bit in the member-count compare of one bank, by the spread tables of
  the updates run.
* A grant to a walker in the cycle of an update write to its bank, by the
  adjacency writes of the same step, which run under traffic.
* A round-robin state that no longer moves, in three banks, by the one-bank
  phases of the shared run, in which lookups then stop.
* A stuck bit of one walker's partial member product, by the edge phase of
  the deep run.
* A write-data holding register that follows the bus, and a write response
  entry that keeps its old status, by the axi run.
* An in-flight count that never falls, by the fence bound.

Six survivors were left after those checks. The last whole sign-off run of
the default draw left two of them, mutants 27 and 103.

Mutant 27 holds walker 9's member bit at 0 where bank 1 ranks walker 9
against walker 11, so that neither goes first when walker 9 reads a member
and walker 11 a group, and the bank grants nothing in that cycle. The
resolver specification now fixes the order and the latency in that case
(section Resolution level), and the priority run checks it for every pair of
walkers that its schedule can reach. Run with the new testbench on the
mutated netlist of that sign-off run, the priority run fails on it:

.. code-block:: text

   ERROR cycle 23845: bank 1, member read of walker 9 against walker 11: the group lookup took 39 cycles, expected 38, one more than alone
   BENCH FAIL: priority with 1 errors

Mutant 103 loads the write address register of adjacency bank 1 in every
cycle except the write cycle, so that a write takes the address of the cycle
before. It survives all eleven runs, the bank writes of the updates run
included. The update engine takes a command only when the queue head has been
valid for two cycles, and the head leaves the queue only after its write, so
the address in the cycle before a write is always the address written. A
probe of every bank's write address in all eleven runs found no write whose
address differed from that of the cycle before, except one in the first cycle
of the resets run's random start, before the reset acted. The head can change
in that cycle only while ``scan_en`` is high, which opens the command queue's
clock gates, and the interface holds ``scan_en`` at 0 in functional
operation. Whether the sign-off's proof leaves ``scan_en`` free, which would
explain why it did not replace the mutant, was not checked.

The whole runs ``closure-a0`` and ``closure-b0`` and the CI run at commit
``7e48484`` drew the default mutants again with this testbench: mutant 27 was
caught, and mutant 103 was the only survivor. The draws of seeds 2 and 3
were not run again. Their survivors from the earlier runs were these:

* The write clock of the collector's context macro inverted (seed 2), so that
  a context is written half a cycle early. An entry is written when its
  session record is read and is read only at its commit, after its result,
  and an assertion showed that no cycle does both for one entry.
* Changes of arbitration order (seed 2, walkers 6 and 9 at bank 3, and seed
  3, walker 11, whose first-level reads are ranked as member reads). The
  first leave the bank without a winner for one cycle when these walkers meet
  another fresh request. Whether the priority run catches them is not known.
* The write address register of adjacency bank 0 (seed 3), as mutant 103.

Not checked
-----------

* The scan path. ``scan_out`` is tied low in the RTL and is a chain output in
  a netlist, so it is not compared.
* Latency, except where the priority run times a member read against a group
  read. Elsewhere only the order and content of results and the rates are
  checked.
* In the priority run, the member read of walker 15 against the group reads
  of walkers 1 to 14, and that of walker 5 against walker 15. With one
  request per cycle and at most four levels, no schedule of this kind holds
  the walkers below them for long enough.
* The order of two fresh group reads, or of a read that waited against a
  member read, at one bank.
* ``res_data`` and the AXI4-Lite read data while their valid is low.
* Requests withdrawn before they are taken. The testbench always holds an
  offered request, as the interface asks.
* Whether a command abandoned by ``s_axi_aresetn`` took effect. Those commands
  rewrite current values, so the check is only that nothing else changed.
* The exact cycle at which a fence clears. The runs check only the bound of
  8 ``aclk`` cycles that the interface gives.
* Walker counts other than the build's.
* A group of count 0 read at level 4 is expected to end with status 2
  (invalid entry) rather than 3. The interface does not state which of the two
  rules comes first.
