Runs
====

Each row is one run of the flow, named by the commit its inputs came from. Slack is the worst
setup slack at SS, taken from the placed database with estimated parasitics unless the stage
says otherwise. A record of each run that decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - LANES
     - cells at synthesis
     - placed instances
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
   * - r01
     - 2ee07a5
     - detailed placement
     - 4
     - 25,450
     - 28,213
     - +43.7
     - 0
     - +6 (ideal clocks)
     - not routed
     - not routed
     - 38,353
   * - r02
     - 2ee07a5, LANES 6
     - detailed placement
     - 6
     - 31,377
     - 34,844
     - +52.7
     - 0
     - not read
     - not routed
     - not routed
     - 40,520

   * - r03
     - 9e4ee20 with the first clock, route and ECO scripts
     - whole sign-off, FAIL
     - 6
     - 31,367
     - 39,707
     - +90.0 (SS, routed, extracted)
     - 0
     - -52.8 (shift, SS)
     - 4 edges over the 25% reserve
     - 0
     - 40,520
   * - r04
     - layout 42d9aa7, sign-off afd6612
     - whole sign-off, PASS
     - 6
     - 31,367
     - 41,182
     - +79.8 (SS, routed, extracted)
     - 0
     - +7.9 (FF)
     - 53 edges over the 25% reserve by one track, none over capacity
     - 0
     - 40,520
   * - r05
     - 5621e52
     - whole sign-off, PASS
     - 6
     - 31,367
     - 41,920
     - +87.5 (SS, routed, extracted)
     - 0
     - +7.8 (FF)
     - 12 edges over the 25% reserve by one track, none over capacity
     - 0
     - 40,520

   * - r06
     - 07f1c85
     - whole sign-off, PASS
     - 6
     - 31,367
     - 41,866
     - +72.8 (SS, routed, extracted)
     - 0
     - +7.6 (FF)
     - 5 edges over the 25% reserve by one track, none over capacity
     - 0
     - 40,520
   * - r07
     - layout a8d6c29, sign-off 38e5362
     - whole sign-off, PASS
     - 6
     - 31,367
     - 41,422
     - +73.5 (SS, routed, extracted)
     - 0
     - +7.6 (FF)
     - 2 edges over the 25% reserve by one track, none over capacity
     - 0
     - 40,520
   * - r08
     - 82096d5
     - whole sign-off, PASS, every own check passed
     - 6
     - 31,367
     - 41,422
     - +73.5 (SS, routed, extracted)
     - 0
     - +7.6 (FF)
     - 2 edges over the 25% reserve by one track, none over capacity
     - 0
     - 40,520
   * - e1
     - ebaa1a1, release 1.1 ECO on r08's database
     - whole sign-off of let_builder_eco1, PASS, every own check passed
     - 6
     - 31,313 (patched RTL)
     - 41,422
     - +73.5 (SS, routed, extracted)
     - 0
     - +7.6 (FF)
     - not rerun (incremental routing of 28 nets)
     - 0
     - 40,520

   * - g1
     - 32fe5a9, release 1.1 RTL at 1,000 ps, die sized by the 1.0 script
     - routed, read by group, no sign-off
     - 6
     - 32,749
     - 37,938 (placed)
     - +14.0 (placed); +50.1 (routed, extracted)
     - 0
     - +8.9 (flow's estimate)
     - not read
     - not read
     - 40,827 (outside the released die)
   * - g2
     - 32fe5a9, release 1.2 level, released outline and pins
     - whole sign-off of let_builder_1ghz, PASS, every own check passed
     - 6
     - 32,739 (sign-off count)
     - 42,136
     - +50.3 (SS, routed, extracted)
     - 0
     - +8.9 (FF)
     - not read
     - 0
     - 40,520
   * - lp1
     - e2f0ee7, release 1.3, clock gates
     - whole sign-off of let_builder_lp, FAIL: rtl (array read as a memory), record
     - 6
     - 31,263 (sign-off count)
     - 42,664
     - +48.5 (SS, routed, extracted)
     - 0
     - +7.1 (FF)
     - 11 edges over the reserve, none over capacity
     - 0
     - 40,520
   * - lp2
     - 28f8341, result entries as registers
     - sign-off stopped after gatesim; own rule (a) failed on 2 nets
     - 6
     - 31,263 (sign-off count)
     - not read
     - +44.4 (flow, after the ECO stage)
     - 0
     - +8.6 (flow)
     - not read
     - not run
     - 40,520
   * - lp3
     - 54562d3, release 1.3 level
     - whole sign-off of let_builder_lp, PASS, every own check passed
     - 6
     - 31,263 (sign-off count)
     - 43,018
     - +57.9 (SS, routed, extracted)
     - 0
     - +10.6 (FF)
     - 11 edges over the reserve, none over capacity
     - 0
     - 40,520
   * - c1
     - b8fdd7c, release 1.4 level, first floorplan
     - whole sign-off of let_builder_compact, FAIL: record only (no row yet); own rule (a) failed
       on 11 wires
     - 6
     - 31,263 (sign-off count)
     - 42,666
     - +56.5 (SS, routed, extracted)
     - 0
     - +9.1 (FF)
     - 138 edges over the reserve (115 after repair), 3 tracks at most, none over capacity
     - 0
     - 32,178
   * - c2
     - not committed as run: c1 with the stage 2 port cells in their region, the 35% stage
       blockage and the separation of moved clock cells, which 5644838 holds with two more
       settings
     - ECO stage; own rule (a) failed on 8 wires of 3 nets
     - 6
     - 31,263
     - not read
     - +38.1 (flow, after the ECO stage)
     - 0
     - +7.7 (flow)
     - 11 edges over the reserve (10 after repair), 1 track, none over capacity
     - 0
     - 32,178
   * - c3
     - 2c14558, release 1.4 level
     - whole sign-off of let_builder_compact, PASS, every own check passed
     - 6
     - 31,263 (sign-off count)
     - 42,519
     - +64.8 (SS, routed, extracted)
     - 0
     - +8.2 (FF)
     - 16 edges over the reserve (12 after repair), 1 track, none over capacity
     - 0
     - 32,178
   * - e2
     - de59c6d, release 1.5 level
     - functional ECO on c3's database; whole sign-off of let_builder_eco2, every check passed
       but design (fifteen bench runs, twelve allowed), own checks passed
     - 6
     - 31,382 (sign-off count)
     - 42,554 (35 added)
     - +64.8 (SS, routed, extracted)
     - 0
     - +8.2 (FF)
     - incremental route of 67 nets
     - 0
     - 32,178
   * - e3
     - 056ca57, metal edit of release 1.5
     - metal-only edit of e2's database to 0x0106; sign-off with --only frozen,equiv,rtl,layout,
       every check run passed (PARTIAL)
     - 6
     - 31,382
     - 42,554 (none added)
     - +58.4 (the layout tool's extraction)
     - 0
     - +8.2 (the layout tool's extraction)
     - incremental route of 4 nets on M2 to M4
     - 0
     - 32,178
   * - d1
     - 82b47b2, frozen start and checks of 5f7b355
     - whole flow to GDS (release 2.0), sign-off groups but the bench's, every own check passed
     - 6
     - 32,732
     - 46,868 (sign-off count)
     - +70.2 (SS, routed, extracted)
     - 0
     - +9.6 (FF)
     - 107 edges over the 25% reserve, 0 over capacity
     - 0
     - 65,220

Records
-------

* *r01 and r02: first placement and the choice of LANES* (``r02_lanes.rst``)
* *r03: first whole sign-off* (``r03_first_signoff.rst``)
* *r04: port buffers, shift hold and padding* (``r04_signoff_pass.rst``)
* *r05: no port buffer beside a single flop* (``r05_port_buffers.rst``)
* *r06: clock nets above the leaf level on M5 to M7, spare cells* (``r06_clock_layers.rst``)
* *r07: the leaf level without clock gates, and stubs that reach one pin* (``r07_leaf_level.rst``)
* *r08: clock pin access mended by ECO* (``r08_pin_access_eco.rst``)
* *Release 1.0* (``release_1.0.rst``)
* *e1: release 1.1 as a metal-only ECO* (``e1_clear_errors_eco.rst``)
* *Release 1.1* (``release_1.1.rst``)
* *g1: release 1.1 at 1,000 ps with the 1.0 flow* (``g1_read_at_1ghz.rst``)
* *g2: release 1.2 at 1,000 ps in the released outline* (``g2_release_1.2.rst``)
* *Release 1.2* (``release_1.2.rst``)
* *lp1: the first layout of release 1.3* (``lp1_first_gated_layout.rst``)
* *lp2: a clock net above the leaf level without M5 to M7 wire* (``lp2_clock_rule.rst``)
* *lp3: release 1.3 with the clocks gated* (``lp3_release_1.3.rst``)
* *Release 1.3* (``release_1.3.rst``)
* *c1: the first floorplan of release 1.4* (``c1_first_compact_floorplan.rst``)
* *c2: the stage 2 port cells in their region* (``c2_stage_port_cells.rst``)
* *c3: release 1.4 in the 80% outline* (``c3_release_1.4.rst``)
* *lp4: the items carried from release 1.3* (``lp4_carried_items.rst``)
* *Release 1.4* (``release_1.4.rst``)
* *e2: release 1.5, the REVISION register as a functional ECO* (``e2_revision_eco.rst``)
* *e3: a metal-only edit of the REVISION field* (``e3_metal_edit.rst``)
* *lp5: pack's function against release 1.1 by induction* (``lp5_pack_proof.rst``)
* *Release 1.5* (``release_1.5.rst``)
* *d1: the first layout of release 2.0* (``d1_first_2k_layout.rst``)
* *Release 2.0* (``release_2.0.rst``)
* *Release 2.0.1* (``release_2.0.1.rst``)
