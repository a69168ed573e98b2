Runs
====

Each row is one run of the flow on the commit named. Slack is at SS with
the sign-off constraints (5% derates, the locked uncertainties), in ps. A
record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk / ctl_clk
     - TNS core_clk
     - Hold (fast)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `R01 <r01-trial-synthesis.rst>`__
     - ``b616437``, ``9a96aff``
     - synthesis, LANES 6 then 4
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 11,377 at LANES 6, 9,828 at LANES 4
   * - `R02 <r02-first-placement.rst>`__
     - ``9804600`` with the ``axi_master`` of ``07c0c7e``
     - detailed placement
     - -23.1 / +372.4
     - -64.1
     - -4.6 (ideal clocks)
     - 0.194 (global placement density)
     - not run
     - 11,141 (20,773 with SRAMs)
   * - `R03 <r03-route-and-signoff.rst>`__
     - RTL of ``f73a35e``, flow of ``4166165``
     - GDS, ECO, whole sign-off (FAIL)
     - -34.8 (flow, after ECO), -345 (sign-off, ``scan_in``) / +836.6
     - -34.8 (flow, after ECO)
     - +15.8 SS, -12.1 FF
     - 0 (global route)
     - 3 router markers (M4), 0 DRC markers beyond stock
     - 12,068 (59.6% utilization)
   * - `R04 <r04-second-pass.rst>`__
     - RTL of ``4c90d37``, flow of ``c0fefb9`` and ``26f27b5``, ECO of ``666e4ac``
     - GDS, ECO, whole sign-off (FAIL)
     - -14.9 (flow, after ECO), -19.5 (sign-off) / +835.6
     - -14.9 (flow, after ECO)
     - +17.6 SS, +2.2 FF
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock
     - 12,136
   * - `R05 <r05-bump-grid.rst>`__
     - ``1888a0e``, ECO of ``666e4ac``
     - GDS, ECO, whole sign-off (FAIL)
     - +1.1 (routed), -12.3 (flow, after ECO), -14.8 (sign-off) / +870.4
     - -27.1 (flow, after ECO)
     - +19.7 SS, +0.6 FF
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock
     - 12,134
   * - `R06 <r06-signoff.rst>`__
     - ``d6d4b85`` (RTL of ``4c90d37``)
     - GDS, two-round ECO, whole sign-off (SIGNOFF PASS; own checks fail on RC correlation and ``ctl_clk`` stage margins)
     - +1.7 (sign-off) / +872.3
     - 0
     - +7.6 (sign-off, worst corner)
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock
     - 11,968
   * - `R07 <r07-clean-rebuild.rst>`__
     - ``83d649f`` (design and flow of ``d6d4b85``), clean checkout, empty build
     - GDS, two-round ECO, whole sign-off (SIGNOFF PASS; own checks fail as in R06)
     - +1.7 (sign-off) / +872.3
     - 0
     - +7.6 (sign-off, worst corner)
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock
     - 11,968
   * - `R08 <r08-closure.rst>`__
     - ``2eb2dc7``, clean checkout, empty build
     - GDS, two-round ECO, whole sign-off (SIGNOFF PASS; own checks fail on RC correlation and the ``ctl_clk`` placement-to-tree margin)
     - -21.3 (routed), +1.3 (flow, after ECO), +0.7 (sign-off) / +838.5
     - -84.7 (routed), 0 (after ECO)
     - +8.3 (sign-off, worst corner)
     - 0 (global route, 18.96% usage)
     - 0 router markers, 0 DRC markers beyond stock
     - 12,002
   * - `R09 <r09-release.rst>`__
     - ``75fc25e`` (release 1.0), clean checkout on R08's build
     - every stage up to date; whole sign-off (SIGNOFF PASS), ``--release`` (SIGNOFF PASS), views
     - as R08
     - as R08
     - as R08
     - as R08
     - as R08
     - as R08
   * - `R10 <r10-gate-lead.rst>`__
     - ``bcccaac`` clean checkout, empty build, to placement; ``12c9e23`` from the tree
     - ECO, first round (stopped)
     - -58.0 (tree, stage check), -31.2 (routed), -5.2 (after the ECO's first round) / +914.2 (tree)
     - -382.9 (routed)
     - not signed off
     - not recorded
     - not run
     - not recorded
   * - `R11 <r11-gate-lead-140.rst>`__
     - ``a222c06`` clean checkout, empty build, to placement; ``955bd51`` from the tree
     - detailed routing (stopped)
     - -35.4 (tree, flow), -41.7 (global route) / +914.7 (tree)
     - -476.5 (tree, flow)
     - not signed off
     - not recorded
     - not run
     - not recorded
   * - `R12 <r12-tree-skew.rst>`__
     - ``1c53ad6`` clean checkout on R11's build (from the tree)
     - GDS, ECO, whole sign-off (SIGNOFF PASS; own checks fail on RC correlation only)
     - -13.6 (routed), +1.0 (flow, after ECO), +3.2 (sign-off) / +916.5
     - -13.6 (routed), 0 (after ECO)
     - +9.0 (sign-off, worst corner)
     - 0 (global route, 18.97% usage)
     - 0 router markers, 0 DRC markers beyond stock
     - 11,971
   * - `R13 <r13-clean-rebuild.rst>`__
     - ``1c53ad6``, clean checkout, empty build
     - GDS, ECO, whole sign-off (SIGNOFF PASS; own checks fail on RC correlation only)
     - as R12 (the same databases)
     - as R12
     - as R12
     - as R12
     - as R12
     - as R12
   * - `R14 <r14-spare-cells.rst>`__
     - ``894a9be`` on the global placement of R13
     - routed, final report, ECO round 1; sign-off on the routed database (FAIL on the spares, fixed in ``afd0585`` and ``66126a3``)
     - +16.0 placed, -16.9 global route, -5.2 routed / +920.1
     - -10.5 (routed)
     - -4.0 FF (routed)
     - 0 (global route)
     - 0 router markers
     - 12,331.8 (routed, with 132.5 of spare cells)
   * - `R15 <r15-release-1.1.rst>`__
     - ``66126a3``, clean checkout, empty build
     - GDS, ECO, whole sign-off (SIGNOFF PASS), views; own checks fail on RC correlation only (stage margins with ``fd739f7``'s script)
     - +2.1 (sign-off) / +920.1
     - 0 (flow, after ECO)
     - +3.2 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock
     - 12,182.6 (59.7% utilization)
   * - `R16 <r15-release-1.1.rst>`__
     - ``98b0480`` (release 1.1) on the build of R15
     - whole sign-off (SIGNOFF PASS) and ``--release`` (SIGNOFF PASS, 29); own checks fail on RC correlation only
     - as R15
     - as R15
     - as R15
     - as R15
     - as R15
     - as R15
   * - `R17 <r17-eco1.rst>`__
     - ``db15569`` on a copy of the build of R15
     - ECO 1 (``eco1`` flow variant), its sign-off (every check passes but the goals on cells added and removed, and the record), scan shift and reset checks on the ECO database, views
     - +1.7 (flow) / +920.1; new register +22.8
     - 0 (flow)
     - +3.2 (flow, FF); new register +24.0
     - not run (incremental)
     - 0 router markers, 0 DRC markers beyond stock
     - 12,182.6 (no cell added)
   * - `R18 <r18-release-1.2.rst>`__
     - ``7a208e1`` (release 1.2), clean checkout beside the locked files, empty build
     - GDS, timing ECO, ECO 1, whole sign-off of both databases and ``--release`` of both, views; release 1.1's database SIGNOFF PASS (29 with ``--release``), ECO 1's SIGNOFF OPEN on the two goals (SIGNOFF FAIL with ``--release``); own checks fail on RC correlation only
     - +2.1 (sign-off), ECO 1 +2.0 / +920.1
     - 0 (flow, after the timing ECO)
     - +3.2 (sign-off, FF) in both
     - 0 (global route)
     - 0 router markers, 0 DRC markers beyond stock, in both
     - 12,182.6 (59.7% utilization) in both
   * - `R19 <r19-port-arrivals.rst>`__
     - ``30695bc`` on the databases of R13 and R18
     - no stage run: AXI port-register arrivals by leaf after the tree and at the end, an in-memory trial, ECO 1's frozen and goals checks again (same figures)
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
     - as R18
   * - `R20 <r20-new-base.rst>`__
     - ``c8f22d4`` with the SRAM access gates of ``745818b`` (gates two levels up)
     - GDS, timing ECO, whole sign-off (FAIL: port skew, record); trials of the tree stage on its placement
     - +1.0 (sign-off) / +924.6 (flow)
     - 0
     - +8.0 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passes
     - 12,074
   * - `R21 <r21-tree-and-eco.rst>`__
     - R20's placement with the tree stage of ``00663c4`` and the timing ECO of ``feb558a``
     - GDS, timing ECO, whole sign-off (FAIL: setup -0.6 ps on one endpoint, record)
     - -0.6 (sign-off) / +920.0 (flow)
     - -0.6
     - +10.0 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passes
     - 12,118
   * - `R22 <r22-new-base-build.rst>`__
     - ``cb1ae86``, clean clone, empty build; signed off again at ``0faca97`` beside the locked files
     - GDS, timing ECO, whole sign-off (FAIL on two stale pending rows and a stale fault patch; PASS at ``0faca97``)
     - +11.6 (sign-off) / +911.2 (flow)
     - 0
     - +9.2 (sign-off, FF; flow +10.0)
     - 0 (global route)
     - 0 router markers, DRC passes
     - 12,051
   * - `R23 <r22-new-base-build.rst>`__
     - ``91b8747`` (one AXI clock net), clean clone, empty build
     - GDS, timing ECO, whole sign-off (FAIL: a cell and a net share a name; hold at FF on 196 R data registers)
     - +6.1 (sign-off)
     - 0
     - -12.2 (sign-off, FF)
     - 0 (global route)
     - DRC passes
     - 12,065
   * - `R24 <r24-release-2.0.rst>`__
     - ``f66719c`` (release 2.0), checkout beside the locked files, R22's build up to the routed database
     - timing ECO, whole sign-off with ``--record`` and ``--release`` (SIGNOFF PASS), views; own checks fail on RC correlation only
     - +11.7 (sign-off) / +910.9 (flow)
     - 0
     - +11.3 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passes
     - 12,085
   * - `R25 <r25-main-base.rst>`__
     - ``12a7ef8`` (plane packer), clean clone, empty build; ECO again at ``e0510c9``
     - final report; timing ECO stopped twice in detailed routing (DRT-1231 on one flop's SE pin)
     - +3.6 (flow, before the ECO)
     - 0
     - -4.0 (flow, before the ECO)
     - 0 (global route)
     - 0 router markers (base)
     - 12,209 (before the ECO)
   * - `R26 <r26-release-2.1.rst>`__
     - ``a9aeabc`` (release 2.1), clean clone beside the locked files, empty build; stages up to the final report at ``9f748a5``
     - GDS, timing ECO (clock round and three repair rounds), whole sign-off with ``--record`` and ``--release`` (SIGNOFF PASS), own checks (fail on RC correlation only), views
     - +2.0 (sign-off) / +910.2 (flow)
     - 0
     - +11.8 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, DRC passes
     - 12,088.6
