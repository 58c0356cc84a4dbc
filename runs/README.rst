Runs
====

One row for each run that decided something. Slack is setup at SS in
``func`` with estimated wires and ideal clocks until a clock tree exists.
Hold, overflow and DRC count are given once a run reaches the step that
produces them. Area is the placed design area, macros included (44,090 um2 of
it).

Each sign-off run writes its reports to ``build/signoff/`` under the run's
name (``--out``). Two runs of release 1.1 did not: ``1g2-restore`` wrote to
``build/signoff/g3-timing`` and ``1g2-whole`` to ``build/signoff/g3-whole``,
the folders of the third layout tried for the grade. The whole run of a level
that the own checks and worst-path sessions read is linked as
``build/signoff/LEVEL``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``first-place``
     - before ``71ee63f`` (uncommitted RTL, 12 walkers)
     - detailed placement
     - -140.5
     - -438.1
     - not run
     - not run
     - not run
     - 50,597
     - first-place.rst
   * - ``walkers-12``
     - ``71ee63f``
     - detailed placement
     - +19.5
     - 0
     - not run
     - not run
     - not run
     - 51,273
     - walkers.rst
   * - ``walkers-16``
     - ``71ee63f`` with 16 walkers
     - detailed placement
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 52,482
     - walkers.rst
   * - ``trial-place``
     - ``314b115``
     - detailed placement
     - +19.6
     - 0
     - not run
     - not run
     - not run
     - 52,485
     - trial-place.rst
   * - ``die-468``
     - ``f137f65`` with a 468 x 337 um outline (now ``2209e0a``)
     - detailed placement
     - +20.5
     - 0
     - not run
     - not run
     - not run
     - 54,495 (46.1% of the L)
     - die-468.rst
   * - ``first-route``
     - ``8984e28`` with the back-end stages
     - fill, final DEF and GDS
     - +22.3 (sign-off)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 53,064 (46.6% of the L)
     - first-route.rst
   * - ``first-signoff``
     - ``3d19610``
     - whole sign-off
     - +22.3
     - 0
     - +9.1 (FF)
     - 0
     - 1,150 markers in two M4 rules
     - 53,064
     - first-signoff.rst
   * - ``layout-fix``
     - ``1970ebc`` with the port buffer of ``req_ready``
     - sign-off of the layout (DRC, LVS, drop, routing, timing)
     - +20.6 (sign-off)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 52,962
     - layout-fix.rst
   * - ``signoff-a0``
     - ``972a472``
     - whole sign-off, PASS
     - +20.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 52,962
     - signoff-a0.rst
   * - ``memory-feeds``
     - ``d1a7ad1``
     - whole sign-off, PASS, own checks pass
     - +19.7
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 52,979
     - memory-feeds.rst
   * - ``b0-probe``
     - ``ee4e2fa`` layout under the B0 constraints
     - sign-off timing only (A0's layout)
     - +19.7
     - 0
     - -3.1 (FF, 10 ps, 3 ends)
     - 0
     - 0, 310 pins over 100 ps
     - 52,979
     - eco-b0.rst
   * - ``b0-pad``
     - ``d572e19`` without the hold hook and transition margin
     - B0 change, sign-off timing (B0 constraints)
     - +19.7
     - 0
     - +6.2 (FF, 10 ps)
     - 0
     - 0, 1 pin over 100 ps
     - 53,048
     - eco-b0.rst
   * - ``eco-b0``
     - ``d572e19`` with the change-count goals
     - B0 whole sign-off, PASS
     - +19.7
     - 0
     - +3.6 (FF, 10 ps)
     - 0
     - 0
     - 52,982
     - eco-b0.rst
   * - ``uncertainty-probe``
     - ``d572e19`` B0 configuration reading A0's constraints (not committed)
     - sign-off sdc check only, FAIL as intended
     - not read
     - not read
     - 5 ps uncertainty refused
     - not read
     - not run
     - 52,982
     - eco-b0.rst
   * - ``drc-a0-seed2`` to ``5``, ``drc-b0-seed2`` to ``5``
     - layouts of ``e4bb8bb``
     - sign-off DRC only, four more window draws a stepping, PASS
     - not read
     - not read
     - not read
     - not read
     - 0
     - 52,979 (A0), 52,982 (B0)
     - clean-signoff.rst
   * - ``clean-signoff``
     - ``e4bb8bb``, clean clone
     - make signoff: A0 and B0 whole sign-off, PASS, own checks pass
     - +19.7
     - 0
     - +1.9 (A0), +3.6 (B0, 10 ps), FF
     - 0
     - 0
     - 52,979 (A0), 52,982 (B0)
     - clean-signoff.rst
   * - ``config-split``
     - ``508462d``, working folder
     - make signoff with the shared configuration file: PASS, own checks pass
     - +19.7
     - 0
     - +1.9 (A0), +3.6 (B0, 10 ps), FF
     - 0
     - 0
     - 52,979 (A0), 52,982 (B0)
     - clean-signoff.rst
   * - ``scan-before-a0``, ``scan-before-b0``
     - layouts of ``e4bb8bb`` with the shift constraints of ``91de2ac``
     - sign-off timing only, FAIL: ``scan_en`` unbuffered, shift hold miss
     - +19.7
     - 0
     - -99.0 (A0), -104.7 (B0), shift, FF
     - not read
     - not run
     - 52,979 (A0), 52,982 (B0)
     - scan-en.rst
   * - ``scanfix``
     - ``91de2ac`` without lifting the case analysis (not committed)
     - A0 built, sign-off timing only, FAIL: 1,044 slew pins, shift hold miss
     - not read
     - not read
     - -92.8 (shift, FF)
     - 0
     - 0
     - not read
     - scan-en.rst
   * - ``closure-a0``
     - layout of ``91de2ac``, rebuilt unchanged at ``96f54a4``
     - A0 whole sign-off with the locked outline goal, PASS
     - +20.5
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 52,895
     - scan-en.rst
   * - ``closure-b0``
     - the same, with the B0 change
     - B0 whole sign-off, PASS
     - +20.5
     - 0
     - +0.7 (FF, 10 ps)
     - 0
     - 0
     - 52,899
     - scan-en.rst
   * - ``worst-paths``
     - layouts of ``96f54a4`` with the extractions of ``closure-a0`` and ``closure-b0``
     - worst path of each kind, setup SS and hold FF, both modes; hold buffers by kind of end
     - +20.5
     - not read
     - +4.8 (A0), +0.7 (B0), FF
     - not read
     - not read
     - 52,895 (A0), 52,899 (B0)
     - worst-paths.rst
   * - ``compare-views``
     - views and layouts of ``96f54a4``
     - each view against its layout and the sign-off, both steppings
     - +20.5
     - not read
     - +18.7 (A0), +11.9 (B0), SS
     - not read
     - not read
     - 52,895 (A0), 52,899 (B0)
     - integration notes, section Comparison of the views
   * - ``release-1.0``
     - ``25e398d``, clean clone, empty build folder and HOME
     - make signoff, then both release runs: SIGNOFF PASS, own checks pass
     - +20.5
     - 0
     - +4.8 (A0), +0.7 (B0, 10 ps), FF
     - 0
     - 0
     - 52,895 (A0), 52,899 (B0)
     - release-1.0.rst
   * - ``1g2-unread``
     - ``98442c6``, speed grade 1.2 GHz
     - detailed placement, then stopped: synthesis had read none of the
       grade's constraints and built for area
     - -35.3 (placement)
     - not read
     - not run
     - not run
     - not run
     - 62,415 placed cells
     - 1g2-first.rst, first section
   * - ``1g2-first``
     - ``3e9fdcf``, speed grade 1.2 GHz
     - routed; sign-off ``--only slack,electrical,clocks``: electrical fails,
       two ports left on logic by setup repair
     - +12.0
     - 0
     - +2.8 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,110
     - 1g2-first.rst
   * - ``1g2-keep``
     - uncommitted trial on ``c5f8f9a``
     - routed; sign-off timing: setup fails on ``scan_out[11]`` and
       ``scan_in[11]``
     - -47.4
     - -47.8
     - +4.5 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,117
     - 1g2-keep.rst
   * - ``1g2-restore``
     - ``9ff62fc``
     - routed; sign-off timing, electrical and clocks pass
     - +12.1
     - 0
     - +3.6 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,110
     - 1g2-restore.rst
   * - ``1g2-whole``
     - ``9ff62fc``
     - whole sign-off with ``--record``: SIGNOFF PASS (28 checks)
     - +12.1
     - 0
     - +16.5, +9.3, +3.6 (SS, TT, FF)
     - 0
     - 0
     - 53,110
     - 1g2-restore.rst
   * - ``own-checks-1g2``
     - layout of ``9ff62fc``, scripts of ``9ff62fc``
     - own checks of the speed grade: the floorplan check's chain trace
       stopped at a clock inverter on chain 0; after ``bc394bc`` all pass
     - not read
     - not read
     - not read
     - not read
     - not read
     - 53,110
     - 1g2-restore.rst, section Own checks
   * - ``worst-paths`` (three layouts)
     - layouts of ``96f54a4`` (A0, B0) and ``9ff62fc`` (speed grade), with the
       extractions of ``closure-a0``, ``closure-b0`` and ``1g2-whole``
     - worst path of each kind, setup SS and hold FF, both modes; hold
       buffers by kind of end
     - +20.5 (A0, B0), +12.1 (speed grade)
     - not read
     - +4.8 (A0), +0.7 (B0), +3.6 (speed grade), FF
     - not read
     - not read
     - 52,895 (A0), 52,899 (B0), 53,110 (speed grade)
     - worst-paths.rst, section Speed grade 1.2 GHz
   * - ``compare-views-1g2``
     - views and layout of ``9ff62fc``
     - each view of the speed grade against its layout and ``1g2-whole``
     - +12.1
     - not read
     - +16.5, SS
     - not read
     - not read
     - 53,110
     - integration notes, section Comparison of the views
   * - ``release-1.1``
     - ``c2e174c``, clean clone inside the project's folder, empty build
       folder and HOME
     - make signoff (three levels and their own checks), then the three
       release runs: SIGNOFF PASS each, lock compared
     - +20.5 (A0, B0), +12.1 (speed grade)
     - 0
     - +4.8 (A0), +0.7 (B0), +3.6 (speed grade), FF
     - 0
     - 0
     - 52,895 (A0), 52,899 (B0), 53,110 (speed grade)
     - release-1.1.rst
   * - ``drc-draws``: ``drc-a0-seed2`` to ``5``, ``drc-b0-seed2`` to ``5``
       and ``drc-1g2-seed2`` to ``5`` drawn again on the released layouts
     - layouts of ``96f54a4`` (A0, B0) and ``9ff62fc`` (speed grade)
     - four further DRC draws on each released layout
     - not read
     - not read
     - not read
     - not read
     - 0 in each draw (none beyond a stock block's)
     - not read
     - drc-draws.rst
   * - ``1g2-power``
     - layout of ``9ff62fc`` with the run ``1g2-whole``, scripts of
       ``6de9ba7``
     - power and cell area of release 1.1's grade by group and kind (``make
       power-groups``): 16.23 of 123.12 mW in standard cells, 1.35 mW of it
       leakage
     - not read
     - not read
     - not read
     - not read
     - not read
     - 53,110
     - 1g2-power.rst
   * - ``1g2-groups``
     - ``90abdfd`` with ``recover_power 0`` (build folder ``g4``)
     - routed; sign-off slack, electrical, clocks and power pass
     - +12.0
     - 0
     - +9.1 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-vt``
     - the same, the layout tool's recovery at 20 ps after the shift repair
     - routed; electrical fails (one pin at 106.1 ps)
     - +12.0
     - 0
     - +9.1 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-tree``
     - the same with the tree built without the data paths (``g6``)
     - routed; electrical fails (memory clock feeds), shift hold -2.1 ps
     - +12.0
     - 0
     - -2.1 (FF, shift)
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-ends``
     - chain ends placed beside their pins (``g8``), flow reports only
     - routed; 3,120 hold buffers, 9,133 um2 of cells
     - +10.4 (placement)
     - 0 (placement)
     - not read
     - 0
     - 0 (router)
     - 53,156
     - 1g2-recovery.rst
   * - ``1g2-recover``
     - ``90abdfd`` with a 20 ps margin (``g10``)
     - routed; sign-off slack, electrical, clocks and power pass, no cell
       recovered
     - +12.0
     - 0
     - +9.1 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-margin5`` and ``1g2-margin5-whole``
     - ``90abdfd`` (``g11``, final DEF SHA-256 ``ed16a2f7``)
     - routed; whole sign-off: SIGNOFF PASS (28 checks), standard-cell power
       15.43 mW
     - +12.0
     - 0
     - +9.5 (FF, 10 ps)
     - 0
     - 0
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-margin0``
     - ``90abdfd`` with a 0 ps margin (scratch settings), flow reports
     - routed; the layout tool's recovery changed no cell
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst, after the table of deciding runs
   * - ``1g2-tree-reach``
     - tree without the data paths, memory feeds and shift hold margin of
       ``6417023``, the layout tool's recovery (``x3``)
     - routed; sign-off slack, electrical, clocks and power pass, no cell
       recovered
     - +12.1
     - 0
     - +3.7 (FF, 10 ps)
     - 0
     - 0 (router)
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-swap`` and ``1g2-swap-whole``
     - ``6417023`` (``g13``, final DEF SHA-256 ``8e45bf2c``)
     - routed; whole sign-off: SIGNOFF PASS (28 checks); chain ends 81 to
       383 um from their pins
     - +12.1
     - 0
     - +5.2 (FF, 10 ps)
     - 0
     - 0
     - 53,097
     - 1g2-recovery.rst
   * - ``1g2-ends-swap``
     - ``6417023`` with a scratch stitch script that places each chain's own
       ends beside its pins (``g14``)
     - routed; setup fails by 1.4 ps
     - -1.4
     - -1.4
     - not read
     - 0
     - 0 (router)
     - not read
     - 1g2-recovery.rst
   * - ``1g2-ends-near`` and ``1g2-ends-near-whole``
     - ``be9cdf4`` (final DEF SHA-256 ``53bd950d``)
     - whole sign-off: SIGNOFF PASS (28 checks), chain ends within 9.0 um;
       CI failed on the stitched layout's placement check (ends off the
       sites)
     - +12.1
     - 0
     - +9.2 (FF, 10 ps)
     - 0
     - 0
     - 53,124
     - 1g2-recovery.rst
   * - ``1g2-ends-sites``
     - ``06f0769``, flow reports
     - routed; 3,430 hold buffers, 284.3 um2; ``aclk`` 39 ps ahead of ``clk``
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 53,123
     - 1g2-recovery.rst
   * - ``1g2-hold3``
     - ``06f0769`` with a 3 ps hold margin (scratch settings), flow reports
     - routed; 3,337 hold buffers, 279.1 um2
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 53,123
     - 1g2-recovery.rst
   * - ``1g2-balance-whole``
     - ``907efc2`` (final DEF SHA-256 ``7996dd20``)
     - whole sign-off: SIGNOFF PASS (28 checks); own clock slew check fails
       (84.5 ps at seven memory clock inputs)
     - +12.1
     - 0
     - +8.0 (FF, shift)
     - 0
     - 0
     - 53,123
     - 1g2-recovery.rst, excerpt ``1g2-balance-whole.txt``
   * - ``1g2-recovered``
     - ``e2ab5b5`` (the layout of ``6417023``, final DEF SHA-256
       ``8e45bf2c``)
     - whole sign-off with ``--record``: SIGNOFF PASS (28 checks)
     - +12.1
     - 0
     - +28.3, +14.2, +5.2 (SS, TT, FF)
     - 0
     - 0
     - 53,097
     - 1g2-recovery.rst, excerpt ``1g2-recovered.txt``
   * - ``worst-paths`` (release 1.2)
     - layouts of ``96f54a4`` (A0, B0) and ``6417023`` (speed grade), with the
       extractions of ``closure-a0``, ``closure-b0`` and ``1g2-swap-whole``
     - worst path of each kind, the new kind ``scan_output`` included; hold
       buffers by kind of end
     - +20.5 (A0, B0), +12.1 (speed grade)
     - not read
     - +4.8 (A0), +0.7 (B0), +5.2 (speed grade), FF
     - not read
     - not read
     - 52,895 (A0), 52,899 (B0), 53,097 (speed grade)
     - worst-paths.rst, section Speed grade 1.2 GHz
   * - ``compare-views-1g2r``
     - views and layout of ``6417023`` (rebuilt at ``e2ab5b5``)
     - each view of the speed grade against its layout and ``1g2-recovered``
     - +12.1
     - not read
     - +28.3, SS
     - not read
     - not read
     - 53,097
     - integration notes, section Comparison of the views; excerpt
       ``compare-views-1g2r.txt``
   * - ``own-checks-1g2r``
     - layout of ``6417023``, scripts of ``e2ab5b5``
     - own checks of the recovered grade at its targets: all pass but the
       chain ends (81 to 383 um from their pins); every bad case of ``make
       own-checks-fail`` turned down
     - not read
     - not read
     - not read
     - not read
     - not read
     - 53,097
     - 1g2-recovery.rst, excerpt ``own-checks-1g2r.txt``
   * - ``release-1.2``
     - ``d873d23``, clean clone inside the project's folder, empty build
       folder and HOME
     - make signoff (three levels and their own checks; exit 2 on the grade's
       chain ends alone), then the three release runs: SIGNOFF PASS each,
       lock compared
     - +20.5 (A0, B0), +12.1 (speed grade)
     - 0
     - +4.8 (A0), +0.7 (B0), +5.2 (speed grade), FF
     - 0
     - 0
     - 52,895 (A0), 52,899 (B0), 53,097 (speed grade)
     - release-1.2.rst
   * - ``1g2-spares`` (first try)
     - layout of the spare-cell flow before ``183f681`` (final DEF SHA-256
       ``2fd8873d``), aclk held back, no own margin for ``scan_en``
     - whole sign-off with ``--record``: FAIL on hold in shift mode at FF
       (-11.6 ps, ``scan_en`` to ``u_update.u_axi_slave.r_valid/SE``, 7 ends);
       the other 27 checks passed
     - +12.1
     - 0
     - -11.6, FF, shift
     - 0
     - 0
     - 53,301
     - 1g2-spares.rst
   * - ``1g2-spares``
     - ``183f681`` (final DEF SHA-256 ``f74b8753``)
     - whole sign-off with ``--record``: SIGNOFF PASS (28 checks)
     - +12.1
     - 0
     - +33.2, +16.0, +9.1 (SS, TT, FF)
     - 0
     - 0
     - 53,301
     - 1g2-spares.rst, excerpt ``1g2-spares.txt``
   * - ``1g2-m1`` (first try)
     - revision 1 with 22 spare gates, the ``INFO`` read decoded from the
       address buffers, three repeaters
     - whole sign-off with ``--record``, stopped after gate simulation since
       the layout was rebuilt under it: electrical FAIL (16 pins at SS, up to
       190 ps); lock to mutants, frozen, slack and equivalence passed
     - +12.1
     - 0
     - not read
     - 0
     - not read
     - 53,301
     - 1g2-m1.rst, section The attempts before
   * - ``m1-probe`` (three placements)
     - revision 1 with the read term decoded from the address buffers
     - ``--only electrical,slack``: setup at SS -68.5, -35.8 and -36.5 ps
       (``s_axi_araddr`` to ``s_axi_rdata[8]``), transition up to 170 ps
     - -68.5 to -35.8
     - not read
     - not read
     - not read
     - not read
     - 53,301
     - 1g2-m1.rst, section The attempts before
   * - ``1g2-m1``
     - ``cf73e3d`` on the base of ``183f681`` (final DEF SHA-256
       ``82115e40``)
     - whole sign-off with ``--record``: SIGNOFF PASS (29 checks), frozen and
       the goals of 0 cells added, removed, moved and resized included
     - +3.2
     - 0
     - +31.3, +16.9, +9.1 (SS, TT, FF)
     - 0
     - 0
     - 53,301
     - 1g2-m1.rst, excerpt ``1g2-m1.txt``
   * - ``worst-paths`` (release 1.3)
     - layouts of ``96f54a4`` (A0, B0), ``183f681`` (base) and ``cf73e3d``
       (revision 1), with the extractions of ``resolver``, ``resolver_b0``,
       ``1g2-spares`` and ``1g2-m1``
     - worst path of each kind on four layouts, hold buffers by kind of end
     - +20.5 (A0, B0), +12.1 (base), +3.2 (revision 1)
     - not read
     - +4.8 (A0), +0.7 (B0), +9.1 (base and revision 1), FF
     - not read
     - not read
     - 52,895 (A0), 52,899 (B0), 53,301 (base and revision 1)
     - worst-paths.rst, section Release 1.3; excerpt ``worst-paths-1.3.txt``
   * - ``own-checks-1g2s``
     - layouts of ``183f681`` (base) and ``cf73e3d`` (revision 1), scripts of
       ``b409db7``
     - own checks at the grade's targets on both: all pass but the chain
       ends (78 to 383 um from their pins); the spare-cell check and, on the
       revision, the GDS layer comparison pass
     - not read
     - not read
     - not read
     - not read
     - not read
     - 53,301
     - 1g2-spares.rst, 1g2-m1.rst, excerpt ``own-checks-1g2s.txt``
   * - ``compare-views-13``
     - views and layouts of ``183f681`` (base) and ``cf73e3d`` (revision 1)
     - each view of both against its layout and its whole run (``1g2-spares``,
       ``1g2-m1``): input hold times 0.1 to 10.8 ps shorter than the
       sign-off's derated ones, every SPEF net and instance present
     - +12.1, +3.2
     - not read
     - +33.2, +31.3, SS
     - not read
     - not read
     - 53,301
     - integration notes, section Comparison of the views; excerpt
       ``compare-views-13.txt``
   * - ``drc-draws`` (release 1.3): ``drc-1g2s-seed2`` and ``3``
     - layout of ``183f681`` (base with spare cells)
     - two further DRC draws on the base, each PASS; seeds 4 and 5 on the
       base and seed 2 on revision 1 stopped for the release runs
     - not read
     - not read
     - not read
     - not read
     - none beyond a stock block's
     - 53,301
     - drc-draws.rst, section Release 1.3
   * - ``release-1.3``
     - ``51f1065``, clean clone inside the project's folder, empty build
       folder and HOME
     - make signoff (four levels and their own checks; exit 2 on the grade's
       chain ends alone), then the four release runs: SIGNOFF PASS each,
       lock compared
     - +20.5 (A0, B0), +12.1 (base), +3.2 (revision 1)
     - 0
     - +4.8 (A0), +0.7 (B0), +9.1 (base and revision 1), FF
     - 0
     - 0
     - 52,895 (A0), 52,899 (B0), 53,301 (base and revision 1)
     - release-1.3.rst, excerpts ``release-1.3-*.txt``
   * - ``rect-place``
     - ``ac0361b`` (derivative in a rectangle)
     - global placement and detailed placement with repair; the first
       floorplan kept
     - -116.7 at global placement, +20.8 after repair
     - 0 after repair
     - not run
     - 0 (global routing of the globally placed layout)
     - not run
     - 53,165
     - rect-place.rst
   * - ``rect-first``
     - ``ac0361b`` with up to eight ``aclk`` balance buffers (committed in
       ``d404c95``)
     - whole run on the first routed layout: all checks pass but ``record``;
       the own clock slew check failed (91.8 ps at SS on nine pins of the
       session memories' feed). The second layout was written over the first
       while the run went on
     - +22.2
     - 0
     - +3.9, FF
     - 0 (detailed routing)
     - 0
     - 53,593
     - rect-route.rst; excerpt ``rect-first.txt``
   * - second routed layout of the derivative
     - ``ac0361b`` with the session feed net's driver a BUFx24 (not
       committed; the shared feed buffer of ``d404c95`` replaced it)
     - routing and the own clock slew check on the flow's extraction: 84.0
       ps at SS on nine pins, failed; not signed off
     - -25.9 (flow's estimate, ``rst_n`` to ``req_ready``)
     - not read
     - -11.6 (flow's estimate)
     - not read
     - 0
     - not read
     - rect-route.rst, section Session memories' clock slew
   * - ``rect-whole``
     - ``d404c95`` (final DEF ``195f88e4``)
     - whole run with ``--record``: SIGNOFF PASS, 28 checks; own checks pass
       (``own-checks-rect``)
     - +22.2
     - 0
     - +6.2, FF
     - 5 gcell edges one track over the adjusted capacity, free tracks left
     - 0
     - 53,518
     - rect-route.rst; excerpts ``rect-whole.txt``, ``own-checks-rect.txt``
   * - ``compare-views-rect``
     - views and layout of ``d404c95`` (derivative)
     - each view against its layout and the whole run ``rect-whole``: input
       hold times up to 11.4 ps shorter than the sign-off's derated ones,
       every SPEF net and instance present, constraints views as stepping
       B0's constraints
     - +22.2
     - not read
     - +31.2, SS
     - not read
     - not read
     - 53,518
     - integration notes, section Comparison of the views; excerpt
       ``compare-views-rect.txt``
   * - ``worst-paths`` (derivative)
     - layout of ``d404c95`` with the extraction of ``rect-whole``
     - worst path of each kind: walker to bank +53.8 ps at SS, crossing hold
       at FF +20.7 ps (``aclk`` to ``clk``), memory input hold +9.3 ps,
       input hold +6.2 ps; hold buffers by kind of end
     - +22.2
     - not read
     - +6.2, FF
     - not read
     - not read
     - 53,518
     - worst-paths.rst, section Release 1.4
   * - ``drc-draws`` (release 1.4): ``drc-1g2s-seed4``, ``5``,
       ``drc-m1-seed4``, ``7``, ``drc-rect-seed2`` to ``5``
     - layouts of ``183f681`` (base), ``cf73e3d`` (revision 1) and
       ``d404c95`` (derivative)
     - further DRC draws, each PASS: the base's third and fourth, the
       revision's two (23 of the 24 windows its wires cross read, 30,20
       not), the derivative's four (517 of 1,224 windows over five draws)
     - not read
     - not read
     - not read
     - not read
     - none beyond a stock block's
     - 53,301 (base and revision 1), 53,518 (derivative)
     - drc-draws.rst, section Release 1.4
   * - ``release-1.4``
     - ``7218787``, clean clone inside the project's folder, empty build
       folder and HOME
     - make signoff (five levels and their own checks; exit 2 on the grade's
       chain ends alone), then the five release runs: SIGNOFF PASS each,
       lock compared
     - +20.5 (A0, B0), +12.1 (base), +3.2 (revision 1), +22.2 (derivative)
     - 0
     - +4.8 (A0), +0.7 (B0), +9.1 (base and revision 1), +6.2 (derivative), FF
     - 0
     - 0
     - 52,895 (A0), 52,899 (B0), 53,301 (base and revision 1), 53,518
       (derivative)
     - release-1.4.rst, excerpts ``release-1.4-*.txt``
   * - ``tap-paths``
     - layout of ``cf73e3d`` (revision 1) with the extraction of ``1g2-m1``,
       script of ``3aaec40``
     - every path through revision 1's read tap: 216, all from 12
       ``s_axi_araddr`` inputs to 3 read data registers, none to an output
       port; the bad case (the port net of ``rst_n``) fails; the pending row
       of the read tap removed
     - +3.2
     - not read
     - not read
     - not read
     - not read
     - 53,301
     - 1g2-m1.rst, section The attempts before
   * - ``old-b0-derate``
     - release 1.4's B0 (``57e488c``, final DEF ``d54c9786``) with the
       constraints of ``ca5f4ad``
     - ``--only timing``: hold at FF misses by 0.4 ps on a memory's ``wd_in``
       (3 ends), the check derate in force
     - +20.5
     - 0
     - -0.4, FF
     - not read
     - not read
     - 52,899
     - reset-derate.rst; excerpt ``old-b0-derate.txt``
   * - ``reset-a0`` (first layout)
     - ``ca5f4ad`` (RTL and constraints changed)
     - whole run, not recorded: FAIL on output setup, ``rst_n`` to
       ``req_ready`` (a hold buffer and two inverters of the placer on it)
     - -16.4
     - -16.4
     - not read
     - 0
     - 0
     - not read
     - reset-derate.rst; excerpt ``reset-a0-first.txt``
   * - ``reset-1g2`` (four layouts)
     - ``ca5f4ad`` to ``737fac8``
     - first: setup -15.8 ps inside a walker and -18.6 ps ``rst_n`` to
       ``req_ready``; second: transition 106.2 ps at two clock gates'
       ``SE``; third (layout ``e8b6bb0e``): SIGNOFF PASS, own clock slew
       85.2 ps; fifth (50 um between tree cells): setup -12.9 ps, stopped
     - -18.6, -, +11.3, -12.9
     - not read
     - +10.2 (third), FF
     - 0
     - 0
     - 53,121 (third)
     - reset-derate.rst; excerpts ``reset-1g2-aim60.txt``,
       ``reset-1g2-distance50.txt``
   * - ``reset-a0``
     - ``2682aeb`` (final DEF ``89b205ba``)
     - whole run with ``--record``: SIGNOFF PASS, 28 checks; own checks pass
     - +12.9
     - 0
     - +5.9, FF
     - 0
     - 0
     - 52,541
     - reset-derate.rst; excerpt ``reset-a0.txt``
   * - ``reset-b0``
     - ``2682aeb`` (final DEF ``8e8169fd``)
     - whole run with ``--record``: SIGNOFF PASS, 29 checks; own checks pass
       (48 cells added, 3 moved)
     - +12.9
     - 0
     - +2.8, FF
     - 0
     - 0
     - 52,545
     - reset-derate.rst; excerpt ``reset-b0.txt``
   * - ``reset-1g2``
     - ``2682aeb`` (final DEF ``e8b6bb0e``)
     - whole run with ``--record``: SIGNOFF PASS, 28 checks; own checks fail
       on the chain ends and one clock pin (85.2 ps), as listed
     - +11.3
     - 0
     - +10.2, FF
     - 0
     - 0
     - 53,121
     - reset-derate.rst; excerpt ``reset-1g2.txt``
   * - ``reset-m1``
     - ``2682aeb`` (final DEF ``d6cee061``)
     - whole run with ``--record``: SIGNOFF PASS, 29 checks; own checks fail
       on the chain ends and one clock pin, as the base; tap paths pass
     - +11.3
     - 0
     - +10.2, FF
     - 0
     - 0
     - 53,121
     - reset-derate.rst; excerpt ``reset-m1.txt``
   * - ``reset-rect``
     - ``2682aeb`` (final DEF ``db91d43b``)
     - whole run with ``--record``: SIGNOFF PASS, 28 checks; own checks pass
     - +22.2
     - 0
     - +5.6, FF
     - 0
     - 0
     - 53,072
     - reset-derate.rst; excerpt ``reset-rect.txt``
   * - ``drc-m1-seed4``
     - revision 1 of ``2682aeb`` (final DEF ``d6cee061``)
     - ``--only drc --seed 4 -j 7``: PASS; with the whole run's draw, 6 of
       the 7 windows that the changed wires cross read (31,23 not read)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 53,121
     - reset-derate.rst; excerpt ``drc-m1-seed4-reset.txt``
   * - ``own-checks-reset``
     - layouts of ``2682aeb`` with the extractions of ``reset-a0`` to
       ``reset-rect``
     - ``make own-checks``, ``own-checks-b0``, ``own-checks GRADE=1g2``,
       ``own-checks-m1``, ``own-checks DERIVATIVE=rect``: pass on A0, B0 and
       the derivative; the grade's base and revision 1 fail on the chain ends
       (97.5 to 405.3 um) and one clock pin (85.2 ps); ``make
       own-checks-fail``: every check turned down its bad case
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - reset-derate.rst; excerpt ``own-checks-reset.txt``
   * - ``worst-paths`` (layouts of ``2682aeb``)
     - layouts of ``2682aeb`` with the extractions of ``reset-a0`` to
       ``reset-rect``
     - worst path of each kind on five layouts, 280 paths; memory input hold
       at FF +5.6 to +10.2 ps, crossing hold at FF +15.3 to +34.3 ps
     - +11.3 (grade) to +22.2 (derivative)
     - not read
     - +2.8 (B0) to +10.2 (grade), FF
     - not read
     - not read
     - not read
     - worst-paths.rst, section Layouts of 2682aeb; excerpt
       ``worst-paths-reset.txt``
   * - ``compare-views`` (layouts of ``2682aeb``)
     - views and layouts of ``2682aeb``
     - every session gives its sign-off's worst slacks; input hold of the
       views up to 7.4 (A0, B0), 16.6 (grade) and 11.3 ps (derivative)
       shorter than the sign-off's
     - as the whole runs
     - not read
     - as the whole runs
     - not read
     - not read
     - not read
     - integration notes, section Comparison of the views; excerpt
       ``compare-views-reset.txt``
   * - ``tap-paths`` (``reset-m1``)
     - revision 1 of ``2682aeb`` with the extraction of ``reset-m1``
     - the tapped net named by the change (``taps.txt``): 864 paths, all from
       12 ``s_axi_araddr`` inputs to 3 read data registers; the bad case
       (``rst_n``) fails
     - +153.2
     - not read
     - not read
     - not read
     - not read
     - 53,121
     - reset-derate.rst; excerpt ``tap-paths-reset.txt``
   * - ``doc-probes``
     - probes of ``d27692b`` on the RTL of ``9342a4e``, which ``2682aeb``
       keeps
     - 42 figures of the interface and specification measured: DOC PROBES
       PASS; a stated latency of 25 cycles fails (``make doc-probes-fails``)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - verification plan, section Document probes; excerpt ``doc-probes.txt``
   * - ``drivers-1g2``
     - ``d3eeb02`` (final DEF ``cd9f853f``)
     - whole run with ``--record``: SIGNOFF PASS, 28 checks; own checks fail
       on the chain ends alone, as listed; clock slew 73.0 ps at SS
     - +11.3
     - 0
     - +10.2, FF
     - 0
     - 0
     - 53,118
     - clock-drivers.rst; excerpt ``drivers-1g2.txt``
   * - ``drivers-m1``
     - ``d3eeb02`` (final DEF ``4ea2ed14``)
     - whole run with ``--record``: SIGNOFF PASS, 29 checks; own checks fail
       on the chain ends alone, as the base; tap paths pass
     - +11.3
     - 0
     - +10.2, FF
     - 0
     - 0
     - 53,118
     - clock-drivers.rst; excerpt ``drivers-m1.txt``
   * - ``own-checks-drivers``
     - layouts of ``d3eeb02`` with the extractions of ``drivers-1g2`` and
       ``drivers-m1``
     - ``make own-checks GRADE=1g2``, ``own-checks-m1``: clock slew passes
       (73.0 ps at SS), the chain ends fail (97.5 to 405.3 um); the clock
       slew check on the grade's layout of ``2682aeb`` with the extraction of
       ``reset-1g2`` fails (85.2 ps); ``make tap-paths-fails`` fails its bad
       case
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - clock-drivers.rst; excerpts ``own-checks-drivers.txt``,
       ``tap-paths-drivers.txt``
   * - ``worst-paths`` (layouts of ``d3eeb02``)
     - layouts of ``d3eeb02`` with the extractions of ``reset-a0``,
       ``reset-b0``, ``drivers-1g2``, ``drivers-m1`` and ``reset-rect``
     - worst path of each kind on five layouts, 280 paths; the sessions of
       the grade's base and revision 1 run again, those of A0, B0 and the
       derivative kept from ``2682aeb``; memory input hold at FF +5.6
       to +10.2 ps, crossing hold at FF +15.3 to +34.6 ps
     - +11.3 (grade) to +22.2 (derivative)
     - not read
     - +2.8 (B0) to +10.2 (grade), FF
     - not read
     - not read
     - not read
     - clock-drivers.rst; excerpt ``worst-paths-drivers.txt``
   * - ``compare-views`` (layouts of ``d3eeb02``)
     - views and layouts of ``d3eeb02``
     - the grade's base and revision 1 compared again, A0, B0 and the
       derivative kept from ``2682aeb``: every session gives its sign-off's
       worst slacks; input hold of the views up to 7.4 (A0, B0), 18.8
       (grade) and 11.3 ps (derivative) shorter than the sign-off's
     - as the whole runs
     - not read
     - as the whole runs
     - not read
     - not read
     - not read
     - integration notes, section Comparison of the views; excerpt
       ``compare-views-drivers.txt``
   * - ``tap-paths`` (``drivers-m1``)
     - revision 1 of ``d3eeb02`` with the extraction of ``drivers-m1``
     - the tapped net named by the change (``taps.txt``): 864 paths, all from
       12 ``s_axi_araddr`` inputs to 3 read data registers; the bad case
       (``rst_n``) fails
     - +159.6
     - not read
     - not read
     - not read
     - not read
     - 53,118
     - clock-drivers.rst; excerpt ``tap-paths-drivers.txt``
   * - ``drc-m1d-seed4``
     - revision 1 of ``d3eeb02`` (final DEF ``4ea2ed14``)
     - ``--only drc --seed 4 -j 7``: PASS; with the whole run's draw, 6 of
       the 7 windows that the changed wires cross read (31,23 not read)
     - not read
     - not read
     - not read
     - not read
     - 0
     - 53,118
     - clock-drivers.rst; excerpt ``drc-m1d-seed4.txt``
