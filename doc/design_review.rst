Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, in two rounds. Each finding was shown with a concrete failing case. The
table gives the case, its severity, the fix now in the specification and the
test or run that covers it. A bench run is named by its plusargs. Items H1 to
H3 came later, from reading the constraints, run records and layout pictures
of the signed-off layouts as the block's receiver would. Items G1 to G4 are
the speed grade 1.2 GHz's, read from its limits, constraints and sign-off
run before its release, items P1 to P5 are those of the plan for its
power and area recovery, read before the recovery, items E1 to E7 are
those of the plan for its spare cells and the metal-only revision 1, and
items D1 to D5 are those of the plan for the derivative in a 351 x 337 um
rectangle and its changed rule for a metal-only change's taps.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every session resolves through one group whose bank also holds a
       quarter of its members: that bank needs 1.25 reads per lookup and the
       block runs at 800 lookups per 1000 cycles.
     - Serious
     - The crossbar combines requests for the same index into one read. The
       specification states the bank-spread condition for distinct entries.
     - ``test=shared``
   * - R2
     - Sustained four-level chains, or one bank collision with 10 walkers: a
       lookup reaches the distributor with every walker busy while more are
       in the session pipeline, one is lost and in-order commit deadlocks.
     - Serious
     - An eight-entry lookup queue with its own admission credits that cover
       the session pipeline.
     - ``test=deep``; lookup-queue overflow assertion
   * - R3
     - ``rst_n`` alone while a command crosses to the engine: the write was
       acknowledged and is lost, or a queue with pointers in both domains
       replays stale commands.
     - Serious
     - The queue lives in ``aclk`` and is cleared only by
       ``s_axi_aresetn``. A command leaves it only when its write is done.
       A ``clk`` reset reruns the command. Writes are idempotent. Each domain
       registers the other's reset.
     - ``test=resets``
   * - R4
     - ``rst_n`` falls in a cycle with ``req_valid`` and the ready register
       high: the requester counts a transfer that the reset discards.
     - Serious
     - ``req_ready`` is the ready register ANDed with ``rst_n``, with both
       pins side by side (79 ps port to port).
     - ``test=resets``; the port-to-port path in every timing run (+22.3 ps at SS in ``first-route``)
   * - R5
     - Software moves session S off record A and gives A to session T. A
       lookup of S that read the old session record reads A after its
       rewrite and leaves with T's tags. Back-pressure makes the window
       unbounded.
     - Serious
     - A fence command whose status bit clears once every lookup admitted
       before it has made its encapsulation read. Software waits for it.
     - ``test=fence``
   * - R6
     - A mixed throughput figure lets one-level slack hide a two-level
       shortfall, and W = 6 or a writes run with idle slots could pass.
     - Serious
     - Separate one-level and two-level figures with and without writes, a
       goal on the walker count, and a goal on update slots used.
     - ``test=workload``, ``test=writes``; the limits file's goals
   * - R7
     - A slot comes every four ``aclk`` cycles, and an update took four or
       five writes of two cycles each, so every other slot went unused.
     - Serious
     - One command register holds table, index and go. The slave takes one
       write per ``aclk`` cycle with queued responses.
     - ``test=writes`` (``update_slots_per_kcycle``)
   * - R8
     - An encapsulation write needs two slots.
     - Minor
     - Stated in the specification. The writes run counts slots, not
       writes.
     - ``test=writes``
   * - R9
     - The kit's macro models OR the write data into the old word and ignore
       the mask, so an update that clears bits passes unseen.
     - Minor
     - The project's own model of each macro replaces the word, and is used
       in every simulation, netlist runs included.
     - ``test=updates`` (clearing update, collector entry reused after 32
       lookups)
   * - R10
     - B0's hold-buffer share must count A0's hold buffers, which the macros'
       55 ps inputs and the shift paths already need.
     - Minor
     - A0's flow names its hold buffers so that they can be counted.
     - ``scripts/cell_mix.py`` (hold-buffer share, 4.1% in ``first-route``), seen to fail on ``tests/cases/cell_mix_bad.def``
   * - R11
     - Each adjacency column is 168 um tall, so the walker loop spans more
       than the first plan said.
     - Minor
     - The plan bounds the distance from the crossbar's centre to any bank
       pin at about 100 um.
     - The walker-loop paths of ``trial-place`` (worst +32 ps at placement)
   * - C1
     - The limits file's 100,000 cells was read as relaxing the 50,000
       estimate.
     - None
     - Left as it is: it is the size check's ceiling. The planned size is
       tracked by the placed-cell count and the walker count.
     - The placed-cell figure in the run records
   * - C2
     - B0 could not include a locked limits file of its own name or tighten
       A0's hold uncertainty.
     - None
     - Left as it is: B0's configuration includes A0's limits and places
       named clock entries ahead of the catch-all. Its constraints set the
       100 ps transition limit.
     - ``signoff/resolver_b0.toml``: its ``sdc`` check passed with 10 ps of
       hold uncertainty on ``clk`` and ``aclk`` and its ``electrical`` check
       with the 100 ps limit (run ``eco-b0``). Given A0's constraints, the
       same configuration's ``sdc`` check failed on the 5 ps of hold
       uncertainty (run ``uncertainty-probe`` in the B0 record)
   * - S1
     - A fence that does not wait for the command queue clears while an older
       session update is still queued, so a lookup admitted after the fence
       still reads the old encapsulation pointer after software has reused
       the record.
     - Serious
     - The fence is a command in the queue. Its bit is set when the write is
       taken, and it counts the lookups to wait for only when the engine
       reaches it, after every earlier table write.
     - ``test=fence`` (fence behind three encapsulation updates and a
       session update)
   * - S2
     - Nested ECMP and LAG groups that select with the same hash function
       send even hashes to one link and odd hashes to another, so half the
       links carry nothing.
     - Serious
     - Each level rotates the hash by five bits before the multiply-shift
       selection.
     - ``test=nested``
   * - S3
     - ``aclk`` arrives 25 ps after ``clk`` at the ports. A crossing signed
       off at zero hold slack with 5 ps uncertainty fails by 20 ps.
     - Serious
     - The integration notes limit the port skew to 20 ps, and the
       constraints add it to the uncertainty of paths between the clocks.
     - Every timing run of ``func``
   * - H1
     - The outline became a locked goal (die area at most 157,716 um2, the
       468 x 337 um bounding rectangle), which only a placed layout measures.
       The CI run, which judged the goals without a layout, then failed on an
       unmeasured figure, and the throughput goals would have gone unjudged
       in CI without it.
     - Moderate
     - The goals are judged by the whole run only. The bench's workload and
       writes runs fail on their own when a rate is below 99.5% of its
       target, so CI still fails on a throughput loss.
     - ``make bench-rate-fails`` (an ingress that idles one cycle in sixteen
       fails both runs on their rates); die area in the whole runs
       ``closure-a0`` and ``closure-b0``
   * - H2
     - ``scan_en`` was held by case analysis in both modes, so its network
       was timed in no mode. Timed from its port in shift mode, A0's layout
       had no buffer at the port and missed hold by 130 ps at SS (99 ps at
       FF) into ``u_update.u_axi_slave.address_held[0]/SE``, a flop that the
       port drove directly.
     - Serious
     - Shift mode no longer holds ``scan_en``. The flow buffers the port and
       repairs the tree's transition and hold under the shift constraints,
       and the B0 change does the same.
     - Runs ``scan-before-a0`` and ``scan-before-b0`` (the miss),
       ``closure-a0`` and ``closure-b0`` (met), in ``runs/scan-en.rst``
   * - H3
     - Two mutants survived the whole run: walker 9's member bit held at 0
       in bank 1's arbiter (27), and bank 1's write address register loaded
       in every cycle but the write cycle (103).
     - Minor
     - The specification fixes the order in which a bank serves member and
       first-level reads and the latency that follows. The bench checks it
       for every pair of walkers that its schedule reaches, in every bank,
       and rewrites entries of every bank in turn. Mutant 103 is still not
       caught: the queue head is stable for two cycles before every write
       while ``scan_en`` is 0, so no test at the ports tells it apart.
     - ``test=priority`` (catches 27); ``test=updates`` (bank rewrites);
       103 is listed as a survivor in the verification plan
   * - G1
     - The grade's limits bind only each clock's own uncertainty (10 ps hold,
       30 ps setup). A crossing between ``clk`` and ``aclk`` signed off at
       +0 ps of hold against 10 ps would fail by up to 20 ps once the chip's
       port skew is there, and sign-off would not notice it.
     - Serious
     - The grade's constraints read B0's, which set 30 ps of hold and 50 ps
       of setup uncertainty between the clocks, the 20 ps port skew on top.
     - Run ``1g2-whole``: worst crossing hold at FF +15.3 ps (``aclk`` to
       ``clk``) and +38.2 ps (``clk`` to ``aclk``), setup at SS +146.3 ps
       and +255.5 ps, read from its timing in ``runs/worst-paths.rst``
   * - G2
     - The memories draw power in proportion to the clock. With the 1.1 GHz
       figures (1.5 and 0.6 mW), the grade's drop would be judged 2.3 mW
       light.
     - Moderate
     - The grade's limits give 1.64 and 0.66 mW, scaled by 1.2 / 1.1 and
       rounded up, and sign-off adds them in its drop analysis.
     - Run ``1g2-whole``: static drop at SS 2.34% on VDD and 2.38% on VSS,
       against 3% (A0 at 1.1 GHz: 2.14% and 2.19%)
   * - G3
     - The power check takes the activity of the bench's workload. With the
       released description the workload runs ``clk`` at 909 ps, which is
       not the grade's signed-off period.
     - Moderate
     - The grade has its own description, generated from design.json with
       its clock periods (``make designs``, checked in CI), so the bench
       applies 833 ps and 1,666 ps.
     - Run ``1g2-whole``: the power check reads the workload at 0.833 and
       1.666 ns, as the functional mode signs off, 123.1 mW at SS
   * - G4
     - A release run fails while any row stands in ``signoff/pending``, so a
       grade released with an open item would be handed over as signed off
       only if that row were dropped.
     - Moderate
     - Release 1.1 runs ``--release`` for all three levels; an open item of
       the grade stays in ``signoff/pending`` and its release run is then
       recorded as failing, with the README saying that the grade is not
       signed off.
     - Run ``release-1.1`` (``runs/release-1.1.rst``)
   * - P1
     - Chains joined by falling clock arrival end at their earliest group,
       possibly about 500 um from the scan pins on the west leg, while
       ``scan_out`` is timed in functional mode against the 413 ps output
       budget; the released ``scan_out[11]`` missed setup by 47 ps once
       without its port buffer.
     - Serious
     - Every chain starts and ends within about 50 um of its pins. Not met:
       the nearest register of ``clk`` lies 97 to 192 um from the ``clk``
       chains' pins, and the layouts with registers moved beside the pins
       missed other targets (``runs/1g2-recovery.rst``, section Chain ends,
       not met). The group order ends each chain at the group nearest its
       pins, and the ``scan_out`` ports keep their port buffers.
     - Run ``1g2-recovered``: chain ends 81 to 383 um from their pins (own
       chain check, failing on this limit alone); worst ``scan_out`` setup in
       functional mode at SS +94.4 ps (+77.2 ps in release 1.1) and worst
       scan input setup +129.6 ps (+113.8 ps), ``runs/worst-paths.rst``
   * - P2
     - Running the released stitch step again after the tree removes the
       ``scan_out`` port buffers, leaves the old ``scan_in`` buffer driving
       nothing and leaves hold buffers of moved SI pins toggling on
       functional Q nets.
     - Serious
     - A re-stitch after the tree would rewire only SI pins and the port
       buffers' inputs, inside the tree stage before any hold repair, and
       remove every cell left without a load. The group order needed no
       arrivals, so the chains are stitched once, before placement, and no
       re-stitch runs.
     - Run ``1g2-recovered``: port buffers pass (electrical check), the
       structure check passes; hold buffers by the kind of end they serve
       (647 scan inputs, 418 memory pins, 352 crossings, 441 others) in
       ``runs/worst-paths.rst``
   * - P3
     - Functional mode holds ``scan_en`` at 0, so a swap to a slower flavour
       judged there could push its tree past 100 ps in shift mode, and a
       slower clock buffer could push clock slew past 80 ps.
     - Serious
     - The swaps leave clock-path cells and the ``scan_en`` tree alone, and
       slew, hold at both corners and shift mode with the case analysis
       lifted are repaired after them.
     - Run ``1g2-recovered``: transition and ``scan_en`` timing pass in
       shift mode (setup at SS +3,913 ps, hold at FF +5.2 ps); clock slew
       69.7 ps at SS (own check, 77.4 ps in release 1.1)
   * - P4
     - A leaf of ``clk`` moved 16 ps against ``aclk`` fails the ``aclk`` to
       ``clk`` hold path, which had +15.3 ps at FF with 30 ps uncertainty;
       the input hold (+3.6 ps) and the chain order rest on the same
       arrivals.
     - Serious
     - The tree changes only in its own stage, before hold repair, and the
       crossing and input hold are read on the result. Where a layout's trees
       put ``aclk`` 39 ps ahead of ``clk``, the crossings took 1,615 hold
       buffers, and a balance of the two at the ``aclk`` port was tried
       (``runs/1g2-recovery.rst``); the released layout needs none.
     - Runs ``1g2-recovered`` and ``worst-paths``: worst crossing hold at FF
       +27.8 ps (``aclk`` to ``clk``) and +32.6 ps (``clk`` to ``aclk``),
       input hold at FF +5.2 ps, ``runs/worst-paths.rst``
   * - P5
     - The cell-mix check held SLVT to 35% and hold buffers to 10% as
       constants from the shared settings, and the chain check judged no
       length, so the released 5.3% and 20.6% passed; putting the recovery's
       figures into the shared check would fail A0 and B0.
     - Serious
     - The own checks read the grade's targets from its settings only (hold
       buffers at most 2,989 and 248 um2, SLVT at most 20.6%, chains within
       1% and at most 887 flops, ends within 50 um), each with a bad case.
     - ``make own-checks GRADE=1g2`` on the layout of ``1g2-recovered``;
       ``make own-checks-fail`` (six bad cases made from the grade's final
       layout), ``doc/layout_checks.rst``
   * - E1
     - A spare flop with its clock tied is taken by the stitch as a scan
       flop whose clock trace finds no port behind the tie cell, and stops
       the grade's flow; placed after the stitch it is a scan flop on no
       chain and an unclocked register for the flow's timing check, the
       early run and sign-off's constraint check. Made dont_touch, it stops
       the tree builder.
     - Serious
     - The spare mix has no flop; revision 1 needs no register.
     - Run ``1g2-spares``: the flow passes the stitch with 138 groups in
       place, sign-off's ``constrained``, ``clocks`` and ``structure`` pass,
       and the chain check finds 12 chains with none mixing clocks (its only
       failure is the listed chain-end reach)
   * - E2
     - The revision planned into the shared AXI4-Lite slave and bench
       changes the text that A0's synthesis reads, so A0 and B0 would be
       synthesized again from other sources with no proof of the same
       netlist, and the synthesis script reads no define to pick a revision.
     - Serious
     - ``rtl/``, ``model/``, ``tb/`` and the cases stay as released and the
       bench stays locked; the revision's changes are ``eco/rtl.patch`` and
       ``eco/bench.patch``, applied to a copy (``make eco-copy``) that the
       level ``resolver_1g2_m1`` synthesizes and signs off.
     - A0 and B0 rebuilt byte for byte after every change of a shared script
       (DEF ``5b0f2682``, ``d54c9786``); ``signoff lock`` passes; run
       ``1g2-m1``: bench (12 runs, ``+test=readonly`` among them), gate
       simulation of the final netlist, ``rtl`` against the patched RTL and
       ``equiv`` against the revision's synthesis pass
   * - E3
     - The AXI4-Lite pins are on M5 and signals route up to M7, so a
       changed net routed again on M1 to M4 would lose wires and vias that
       the revision must keep.
     - Moderate
     - A net that gained pins keeps its wires and gains a branch from its
       own wire. A net that loses pins is routed again where its wires lie
       on M1 to M4, and otherwise keeps them and loses only the M1 to M4
       part of the branch to the moved pins.
     - Run ``1g2-m1``: ``frozen`` passes with V4 to M7 held; the GDS differs
       from the base's on M2 to M4 and V1 to V3 only (``make gds-layers``)
   * - E4
     - A tap on a port net leaves the port without its buffer.
     - Moderate
     - Taps come from register outputs and port buffer outputs. The read
       term is the read multiplexer's own select of ``INFO``, an internal
       net whose every path sign-off times again, because the decode from
       the port buffers missed setup.
     - Run ``drivers-m1``: ``electrical`` (port buffers) passes; ``make
       tap-paths``: 864 paths through the read tap, all from
       ``s_axi_araddr`` inputs to read data registers, none to an output
   * - E5
     - A reach measured straight through a memory, which blocks M1 to M4,
       promises a spare that a metal-only change cannot wire.
     - Moderate
     - The spare check measures the reach on a grid that no memory crosses.
     - ``make check-spare-cells GRADE=1g2``: worst register 26 um, the AXI
       registers of the west leg at most 11 um; the reach bad case fails
   * - E6
     - The revision's configuration with the grade's limits alone would pass
       a change that adds, moves or resizes cells.
     - Moderate
     - ``signoff/resolver_1g2_m1.toml`` sets goals of 0 on cells added,
       removed, moved and resized.
     - Run ``1g2-m1``: ``goals`` and ``frozen`` pass
   * - E7
     - Repair that resizes or removes a spare, or buffers its tie net, leaves
       a group that no longer matches its mix, and the spares change the
       path from ``rst_n`` to ``req_ready`` (+12.1 ps in release 1.2).
     - Moderate
     - Spares and tie nets are dont_touch from their creation; the path is
       recorded again.
     - ``make check-spare-cells GRADE=1g2`` (138 groups of the mix, every
       input tied); run ``1g2-spares``: setup +12.1 ps, ``rst_n`` to
       ``req_ready``
   * - D1
     - With every encapsulation pin edge facing east, the three western
       macros face the backs of their neighbours and every bus runs east
       over the easternmost macro: about 1,040 nets (three 256-bit read
       buses, the write word, address and enables) against about 1,020 M6
       tracks over its 84 um after straps and the routing adjustment.
     - Serious
     - The row stands along the south edge at the east end as two pairs
       whose pin edges face a shared 12 um channel (160 um wide), with the
       read gather in the pair channels.
     - Run ``rect-place``: no overflow on any layer at global placement,
       the select of the read gather in the second pair's channel; routed
       DRC in the derivative's whole run (``runs/rect-route.rst``)
   * - D2
     - The result pins had two places (the L's stretch, or beside the
       rewrite at y 4 to 88 um), which the pin-side check passes alike, and
       the 30 x 86 um east of the encapsulation row cannot hold the result
       skid buffer's 2,560 flops.
     - Serious
     - The result pins keep the L's stretch of the east edge, and the skid
       buffer is built in the strip at the east edge, so the 320-bit bus
       runs north along the edge and crosses no memory.
     - The floorplan check of pin stretches with its bad case
       (``res_data[0]`` at y = 50 um); run ``rect-place``: the skid buffer
       at x 299 to 347 um, y 115 to 191 um, rewrite to skid buffer +188.9
       ps and skid buffer to result ports +131.8 ps after placement repair;
       the routed paths in ``runs/worst-paths.rst``
   * - D3
     - A tap on an output port's net loads the port's budget, and a tap on
       a net of a path from port to port (the gate of ``req_ready`` by
       ``rst_n``, +12.1 ps in the grade) takes room that the path does not
       have; the rule named only register and port buffer outputs.
     - Lesser
     - A metal-only change taps a register output, an input port's buffer
       output, or an internal net whose every path sign-off times again;
       never a port net, nor a net on a path from port to port.
     - ``make tap-paths`` (run ``drivers-m1``): revision 1's read tap lies on
       864 paths, all from ``s_axi_araddr`` inputs to read data registers
       (+159.6 ps), none to an output port; its bad case, the port net of
       ``rst_n``, fails
   * - D4
     - A derivative laid out from the released RTL would answer with OKAY
       the writes to ``STATUS`` and ``INFO`` that revision 1 answers with
       SLVERR, so the second die's software would see two register maps.
     - Lesser
     - The derivative is synthesized from the copy that the ``eco/``
       patches make, with the patched testbench at 909 ps.
     - The derivative's whole run: ``bench`` (``+test=readonly`` among its
       runs) on its RTL and ``gatesim`` on its final netlist
   * - D5
     - The L's floorplan and abstract checks read a notch that the rectangle
       lacks and would pass a rectangle with nothing tested in its place.
     - Lesser
     - Under ``outline rectangle`` the checks take the rectangle's core and
       the pins' stretches, and the abstract must cover the rectangle.
     - The bad cases of ``make ci-flow DERIVATIVE=rect`` (a pin off its
       stretch, utilization below the band) and of the own checks (an
       abstract with M3 open over the south-east quarter) each fail
