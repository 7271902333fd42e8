Implementation runs
===================

Each run that decided something has a record here, named after the run. The
figures come from ``build/LEVEL/reports/STAGE.rpt`` of that run, at SS with 5%
derates, under the flow SDC (``scan_en`` and ``test_mode`` free) and ideal
clocks before the tree. Func is the same with both controls held low.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 90,347 and 41,485 cells, 11,901 and 5,452 um2
   * - place-p1
     - partition
     - global placement
     - -1,127
     - -3,608,079
     - -5.5
     - -
     - -
     - 199 x 151 um core, 48.8%
   * - place-p2
     - partition
     - detailed placement
     - +2.5
     - 0
     - +4.4
     - -
     - -
     - 184.7 x 140.9 um core, 48.8%
   * - place-p3
     - partition
     - detailed placement
     - -11.3
     - -492
     - +0.8
     - -
     - -
     - 200.2 x 152.6 um core, 48.8%
   * - place-p4
     - partition
     - detailed placement
     - -4.6 (func +22.3)
     - -58.5
     - +4.1
     - -
     - -
     - 181.2 x 138.0 um core, 48.8%
   * - cts-p1
     - partition
     - clock tree, hold repair
     - -0.8 (func +0.9)
     - -2.0
     - +9.3
     - -
     - -
     - 51.2%, 1,491 hold buffers
   * - groute-p1
     - partition
     - global routing
     - -27.2 (func -26.9)
     - -594
     - +5.4
     - 0
     - -
     - 571,495 um of wire
   * - place-t1
     - top
     - detailed placement
     - -685 (func +54.6)
     - -269,907
     - +13.1
     - -
     - -
     - 822.5 x 160.7 um die
   * - modes-1
     - both
     - placement, every mode
     - func +24.2 and +54.6, shift +2,824 and +6,010
     - 0
     - +4.2 and -6.4 (top shift)
     - -
     - -
     - -
   * - scan-p1
     - partition
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - 8 chains of 1,500 to 1,501 flops, longest hop 26.6 um
   * - place-t2
     - top
     - global placement (legalization failed)
     - -
     - -
     - -
     - -
     - -
     - fences kept by global placement, off by default
   * - route-p1
     - partition
     - detailed routing, stopped in iteration 1
     - -
     - -
     - -
     - 0
     - 6,475 violations at 80% of iteration 1
     - -
   * - place-t3
     - both
     - top placed, partition stitched
     - -508 (func +5.4 top, +24.2 partition)
     - -860,256
     - +13.0
     - -
     - -
     - 822.1 x 158.8 um top core; 8 chains of 1,500 to 1,501
   * - cts-p2
     - partition
     - clock tree on the stitched database
     - -190.4 (func, scan_out only)
     - -494
     - +6.2
     - -
     - -
     - 52.5%, 5,989 hold buffers
   * - route-p2
     - partition
     - routed, fill and GDS
     - +36.2 at sign-off (func -16.3 at global route)
     - 0
     - -1.1 at sign-off
     - 0
     - 0 router violations
     - 76,881 cells, 52.5%, 5,989 hold buffers
   * - signoff-p1
     - partition
     - whole sign-off run, FAIL
     - +36.2
     - 0
     - -1.1 (one endpoint, scan_in[4])
     - -
     - 0 (drc), lvs clean
     - 24 checks passed; rtl, slack, clocks, electrical, record failed
   * - groute-t1
     - top
     - global route, stopped with overflow
     - -45.9 (func, after the tree)
     - -91.5
     - -27.3
     - 36,316 gcells
     - -
     - 824.3 x 160.9 um die
   * - route-t1
     - top
     - detailed routing, stopped in iteration 1
     - -93.8 (func, global route)
     - -842
     - -98.7 (flow SDC)
     - 0
     - 5,781 at 50% of iteration 1
     - 860.5 x 174.7 um die
   * - route-p3
     - partition
     - routed, fill and GDS
     - +37.4 at sign-off
     - 0
     - +1.4 at sign-off (FF)
     - 0
     - 0 router violations
     - 76,590 cells, 52.4%, 5,800 hold buffers
   * - signoff-p3
     - partition
     - whole sign-off run, FAIL on rtl alone
     - +37.4
     - 0
     - +1.4
     - -
     - 0 (drc), lvs clean
     - 27 checks passed
   * - route-t2
     - top
     - routed, fill and GDS
     - +35.1 (func, extracted, flow SDC)
     - 0
     - -
     - 0
     - 0 router violations
     - 49,180 cells, 860.5 x 174.7 um die
   * - signoff-t1
     - top
     - whole sign-off run, FAIL
     - -167.3 (28 endpoints)
     - -1,129
     - -137.1 (FF, 478 endpoints)
     - -
     - lvs clean
     - electrical, slack, clocks, constrained, equiv, rtl, ir failed
   * - synth-2
     - both
     - synthesis, arrays mapped word by word
     - -
     - -
     - -
     - -
     - -
     - 68,672 and 39,369 cells, 11,300 and 6,864 um2
   * - cts-t4, cts-t5
     - top
     - trial trees, latencies only
     - -
     - -
     - -
     - -
     - -
     - port registers 519 to 687 ps (one tree), 545 to 587 ps (north band split)
   * - groute-t3
     - top
     - global route, stopped
     - -
     - -
     - -
     - 4 (north band above u_part3)
     - -
     - 8 um north band
   * - route-p4
     - partition
     - detailed routing, killed by the kernel (out of memory)
     - -
     - -
     - -
     - 0
     - 5,321 at 80% of iteration 1
     - -
   * - route-p5
     - partition
     - routed, fill and GDS
     - +110.6 (func, extracted, flow SDC)
     - 0
     - -16.2 (flow SDC)
     - 0
     - 0 router violations
     - 76,771 cells, 52.6%, 183.4 x 140.4 um die
   * - route-t3
     - top
     - routed, fill and GDS
     - +96.3 (func, extracted, flow SDC)
     - 0
     - -94.2 (flow SDC, 3 endpoints)
     - 0
     - 0 router violations
     - 45,434 cells, 858.0 x 176.9 um die
   * - signoff-2
     - both
     - make signoff, the top's run again on its own
     - partition +36.6; top -69.4 (5 endpoints)
     - top -143
     - partition +1.4 (FF); top -14.2 (FF, 11 endpoints)
     - -
     - 0 (drc) at both, lvs clean
     - partition OPEN (rtl); top FAIL on slack, electrical, clocks, ir, record
   * - ci-checks
     - partition
     - global placement
     - -
     - -
     - -
     - -
     - -
     - each check fails on a bad input
   * - ir-t1
     - top
     - grid built again on the signoff-2 layout
     - -
     - -
     - -
     - -
     - -
     - VDD drop 2.34% to 1.22% with M8 and M9 at 5 um and M7 at 5.4 um
   * - route-p6
     - partition
     - GDS
     - +37.8 (func)
     - 0.0
     - +0.1
     - 0
     - 0
     - 77,398 cells, 11,463 um2, 52.8%
   * - route-t4
     - top
     - GDS
     - +21.1 (func)
     - 0.0
     - -4.4
     - 0
     - 0
     - 48,270 cells, 7,057 um2, 74.7%; clocks balanced
   * - signoff-3
     - both
     - sign-off, steps run one by one
     - partition +37.8; top met in every mode
     - 0.0
     - partition -6.0 (SS, 2 endpoints); top -1.0 (FF, 1 endpoint)
     - -
     - 0 (drc) at both, lvs clean
     - partition FAIL (slack); top open on slack, electrical, levels
   * - eco-p1
     - partition
     - GDS, hold ECO
     - +39.7 (func)
     - 0.0
     - +7.2
     - 0
     - 0
     - 77,422 cells, 11,465 um2, 52.8%; 24 hold buffers
   * - route-t5
     - top
     - GDS, clock correction and hold ECO
     - -2.8 (func, 1 endpoint)
     - -2.8
     - +7.1
     - 0
     - 0
     - 48,502 cells, 7,075 um2, 74.7%; 45 hold buffers
   * - signoff-4
     - both
     - sign-off, steps run one by one
     - partition +39.7; top -2.8 (func and bist, 1 endpoint)
     - -
     - partition +7.2 (FF); top +7.1 (FF)
     - -
     - 0 (drc) at both, lvs clean
     - partition PASS; top open on slack and electrical (levels failed on its stale row)
   * - views-1
     - both
     - timing of signoff-4's top with the old and new partition view
     - top func: hop from u_part0/scan_out[7] -2.8 old, untimed new; shift unchanged
     - -
     - -
     - -
     - -
     - scan_out arcs conditioned on test_mode; inputs carry 320 ps max_transition
   * - place-t6
     - top
     - placement with fences, scratch build
     - func -111.9 (3 endpoints, ideal clocks)
     - -113.9
     - -5.0
     - -
     - -
     - fences kept by global placement; legalization only without the groups; 10 of 4,107 west-column cells outside by at most 1.2 um
   * - place-t7
     - top
     - placement to detailed route with fenced legalization, scratch clone;
       ECO stopped by the session's end
     - func -31.1 at global route (release build -48.1), 14 endpoints
     - -
     - -1.6 (release build -5.9)
     - 0
     - -
     - every fenced cell in its fence and no other logic in a fence from
       placement to global route; script and build not kept
   * - place-t8
     - top
     - placement to global route with flow/fenced_legalize.tcl, scratch
       clone; clock balancing failed with GRT-0116, finished with
       congestion allowed
     - func -172.0 at global route (baseline -48.1), 14 endpoints
     - -339.2
     - -95.1 (baseline -5.9)
     - 0
     - -
     - every fenced cell in its fence and no other logic in a fence in 17
       legalizations; AXI and TAP port paths unchanged
   * - repair-t1
     - both
     - partition to its views again (unchanged RTL); top on the repaired
       RTL to global route, the build of the next sign-off
     - func -28.4 at global route (release build -48.1), 7 endpoints
     - -133.2 (func)
     - -10.3 (release build -5.9)
     - 0
     - -
     - 61,562 top cells at global route, 736,468 um of wire; clk groups
       778.3 to 883.2 ps
   * - route-p7
     - partition
     - GDS, hold ECO, memory keep-out
     - +38.9 (func)
     - 0.0
     - +7.3
     - 0
     - 0
     - 77,430 cells, 11,466 um2, 52.8%; 32 hold buffers
   * - groute-t6
     - top
     - global routing with fences, scratch build
     - func -68.8 (19 endpoints)
     - -310.5
     - -37.2
     - 0 after a full route (GRT-0116 in the incremental one)
     - -
     - 55,473 cells, 75.4%; 4,178 + 2,033 hold buffers
   * - route-t6
     - top
     - detailed route and ECO repairs, scratch build (ECO route stopped)
     - func -55.4 extracted; +6.0 after the ECO's setup repair
     - -
     - +8.0 after 1,319 hold buffers
     - -
     - -
     - 1 slew driver sized (325.2 to 265.1 ps); clock window 842 to 937 ps at SS
   * - trim-t1
     - top
     - Vt swaps on the routed database of run route-t6 before its ECO, scratch build
     - func -71.2 before, +14.5 after
     - -
     - -39.6 before and after
     - -
     - -
     - 139 cells swapped to a faster flavour, 1 slew driver
   * - signoff-5
     - partition
     - sign-off of run route-p7
     - +38.9 (func, SS)
     - -
     - +7.3 (FF)
     - -
     - 0 (drc), lvs clean
     - SIGNOFF PASS, 29 checks (the first try failed drc and lvs on a stale GDS)

   * - signoff-6
     - both
     - ``make signoff`` on a clean checkout; partition signed off, top
       stopped in global routing (GRT-0116, 180 gcells over in the north
       band) and restarted with the BIST controller in the south band
     - partition +36.5 (func, SS); top after its global-route repair
       -456.6 (11 endpoints)
     - -
     - partition +3.6 (FF)
     - top 180 after the repairs
     - partition 0 (drc), lvs clean
     - partition SIGNOFF PASS, 27 checks
   * - signoff-6, start 6
     - top
     - the top from global route to GDS and its sign-off, on the top-only
       global route script
     - top -23.6 (func, SS; trim undone)
     - -
     - top -20.4 (FF, 28 endpoints) and -9.7 (SS)
     - 0 at global route
     - top: the trimmed wires lost their minimum-area patches (routing
       and drc fail), 8 shapes missing from the GDS
     - top SIGNOFF FAIL: a memory clock on a gated tree (equiv, rtl,
       gatesim, power, ir), routing, drc, lvs, slack, clock slew, slew;
       causes and fixes in the record
   * - signoff-6, start 7
     - top
     - the top from clock balancing to GDS with the fixes of start 6, and
       its sign-off
     - top -104.7 (func, SS; ECO repeaters)
     - -
     - top -13.3 (SS) and -11.5 (FF), u_bist_ctrl scan paths
     - 0
     - top: drc, routing and lvs pass
     - top SIGNOFF FAIL, 26 passed; failed: slack, clocks (5 pins at
       101.5 ps, TT), record
   * - signoff-6, start 9
     - both
     - the top's ECO with the clock window at both corners, to GDS, both
       sign-offs and every own check, in one ``make signoff``
     - top +2.0 (func, SS); flat -71.3 (through a slow net)
     - -
     - top -28.2 (SS) and -30.3 (FF), 79 endpoints
     - 0
     - top 0 (drc), lvs and routing pass
     - partition SIGNOFF PASS; top SIGNOFF FAIL, 26 passed; failed: slack,
       electrical (2 pins at 328.5 ps); flat clk skew 108.2 and 102.8 ps
   * - signoff-6, start 10
     - top
     - the patch stage in ``make signoff``, to GDS and the top's sign-off
     - +2.3 (func, SS)
     - -
     - +1.7 (SS), -2.2 (FF, 6 input port endpoints); removal -3.2 (shift,
       FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - top SIGNOFF FAIL, 27 passed; failed: slack
   * - signoff-6, start 11
     - top
     - the patch stage with the SDC read after the SPEF and an 88 ps clock
       window, to GDS; its sign-off stopped; flat timing (func) aside
     - -24.4 (func, SS, flow): the clock edit on ``u_part3``; flat -32.6
       (a weak buffer into ``u_part3``)
     - -
     - +2.8 (flow extraction)
     - 0
     - 0 after the patch's route
     - sign-off stopped 15 minutes in; flat clk skew 83.3 ps (SS) and
       84.1 ps (FF), within 100 for the first time on the fenced top
   * - signoff-6, start 13
     - top
     - the patch stage with the partition-input step, to GDS, the top's
       sign-off and every own check (flat timing one corner a session)
     - +1.5 (func, SS); flat -41.1 (cfg paths into ``u_part3``)
     - -
     - -0.025 (FF, 1 endpoint, every mode); flat -0.03 (FF), +5.7 (SS)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - top SIGNOFF FAIL, 27 passed; failed: slack; flat clk skew 85.0 ps
       (SS) and 84.1 ps (FF) in every mode; cells, channels, floorplan,
       chains, SE, scan shift, gate BIST 12 of 12 and IR drop pass
   * - bc-x1
     - top
     - the band chain step of ``flow/band_patch.tcl`` on start 13's
       trimmed database, scratch session, no routing
     - guide only: 760.9 ps to 604.6 ps on the worst chain's data path
       (extraction before, global-route parasitics after)
     - -
     - -
     - -
     - -
     - 39 chains (545 buffers) set straight, legalized within 10.7 um
   * - signoff-7
     - both
     - ``make signoff`` from an empty build on commit 5bcc302, one command
       started three times in the same clone and build (session end;
       partition sign-off stopped for memory beside the patch's router)
     - +11.8 (func, SS), as start 17; flat +4.9
     - 0
     - +3.3 (FF); flat +10.9 (SS), +3.3 (FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - SIGNOFF PASS at both levels (28 and 29 checks), 16 of 16 steps, every
       own check passing; every stage output of both levels byte for byte
       that of signoff-6 start 17 (GDS and SPEF but for dates)
   * - signoff-6, start 17, release
     - both
     - ``signoff run --release`` on each level and ``make handoff`` on
       start 17's build
     - as start 17
     - -
     - as start 17
     - 0
     - as start 17
     - partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks; a
       first try beside CI's compiles was killed for memory); package 40
       files, 795.4 MB; view against flat 24.3 ps (SS) and 17.4 ps (FF) at
       most
   * - signoff-6, start 17
     - both
     - the band step with each input chain's first buffer beside its driver
       and the chain in SLVT, to GDS (``make gds-top``), both sign-offs and
       every own check (``make signoff``)
     - top +11.8 (func, SS); flat +4.9 (SS)
     - -
     - top +6.9 (SS), +3.3 (FF); flat +10.9 (SS), +3.3 (FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - partition SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed;
       every own check passes (flat clk skew 90.9 ps at SS and 80.5 ps at
       FF); signoff/pending empty
   * - bc-x2
     - top
     - both band steps on start 16's trimmed database, scratch sessions,
       global route of the moved nets only
     - guide only: the flat miss's chain -71.9 to -5.6 ps at its partition
       pin on global-route parasitics
     - -
     - -
     - -
     - -
     - each of 39 chains gains 4.8 to 245.3 ps; worst buffer input slew on
       that chain 126.2 to 64.4 ps
   * - signoff-6, start 16, release
     - both
     - ``signoff run --release`` on each level and ``make handoff`` on
       start 16's build
     - as start 16
     - -
     - as start 16
     - 0
     - as start 16
     - partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks);
       package 40 files, 795.5 MB; view against flat 24.4 ps (SS) and
       17.5 ps (FF) at most
   * - signoff-6, start 16
     - both
     - the patch stage with the band chains, the hold margin of 8 ps and the
       retry of DRT-1231 in a new session, to GDS, both sign-offs and every
       own check
     - top +7.4 (func, SS); flat -19.9 (1 endpoint, cfg into ``u_part3``)
     - -
     - top +4.9 (SS), +4.2 (FF); flat +10.9 (SS), +3.7 (FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - partition SIGNOFF PASS; top SIGNOFF PASS, 28 passed; flat clk skew
       88.6 ps (SS) and 77.9 ps (FF); every own check passes but flat
       setup
   * - signoff-6, start 15
     - top
     - the patch stage routing again in the same session after DRT-1231
     - -
     - -
     - -
     - -
     - 301 after 40 passes of the second router run (spacing and shorts,
       clock root nets against the rails among them)
     - not signed off; the sign-off that the make started on it was
       stopped; the retry now runs in a new session
   * - signoff-6, start 14
     - top
     - the patch stage with the band chains laid straight (36 chains, 502
       buffers) and a hold margin of 8 ps
     - -
     - -
     - -
     - -
     - the router stopped in its third pass (DRT-1231, a pin without an
       access point on an untouched net) after 7,659 and 329 violations
     - patch stage failed after 1,928 s; the make then ran the top's
       sign-off on start 13's layout, which was stopped (make signoff now
       stops after a failed line)
   * - signoff-6, start 12
     - top
     - the patch stage with setup-guarded clock edits
     - -
     - -
     - -
     - -
     - -
     - the patch's router was killed for memory 20% into its first pass,
       beside the partition's sign-off and two flat timing sessions; the
       make was stopped
   * - cp-x1
     - top
     - the clock window of ``flow/clock_patch.tcl`` (88 ps), a setup and
       a hold repair on start 10's patched database, scratch session, no
       routing
     - +2.3 before, -5.3 after the edits, +2.5 after the repair (the
       repair's figure is not true, see start 11)
     - -
     - -2.4 before, +4.0 after
     - -
     - -
     - 9 edits; clk spread 110.1 and 103.7 ps to 85.6 and 84.1 ps (flow)
   * - patch-x2
     - top
     - hold repair on start 9's trimmed database with a detailed route of
       only the changed nets, scratch build
     - +2.0 (func, SS) before and after
     - -
     - -30.3 before, +2.9 after (FF, flow extraction)
     - -
     - 0 after 5 router iterations, 2,024 s
     - 284 new or resized cells; clk arrivals moved by 0.5 ps; wires of
       the other nets kept
   * - patch-x3
     - top
     - the patch stage (``flow/patch.tcl``) on start 9's trimmed database,
       scratch build
     - +2.3 (func, SS, flow extraction)
     - 0
     - +2.7 (flow extraction), 0 endpoints failing
     - -
     - 0 after 5 router iterations, 1,679 s
     - 2 repeaters on the slow nets (no pin over the slew limit), 297 hold
       buffers; clk spread 110.1 ps at SS and 103.7 ps at FF, unchanged
   * - skew-t1
     - top
     - flat timing on start 7 of run signoff-6; trials of clock Vt swaps
       after the ECO (tune-x1), repeaters on long clock nets (rep-x1) and
       the ECO's correction at both corners (win-x1), scratch builds
     - -107.3 (func, SS, flat)
     - -
     - -13.3 (SS) and -11.5 (FF), flat
     - -
     - -
     - clk skew 119.8 ps at SS and 140.3 ps at FF across the hierarchy;
       tune-x1 116.0 and 133.0; rep-x1 dropped; win-x1 a 65 ps window at
       both corners, 9,215 chain buffers
   * - signoff-8
     - both
     - the repaired RTL (issue 27) from repair-t1's build: top ECO, trim,
       patch and the new fix stage, sign-off of both levels, two invocations
     - +2.1 (func, SS); flat +2.1
     - 0
     - +3.4 (FF); flat +7.1 (SS), +0.7 (FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - SIGNOFF PASS at both levels (28 and 29 checks); own checks pass
   * - signoff-9
     - both
     - one ``make signoff`` on a clean clone of commit 0f5770d from an empty
       build, 25,843 s
     - +2.1 (func, SS); flat +2.1
     - 0
     - +3.4 (FF); flat +7.1 (SS), +0.7 (FF)
     - 0
     - 0 (drc), lvs, routing and electrical pass
     - SIGNOFF PASS at both levels (27 and 28 checks); own checks pass

Runs are started with make from a clean checkout, for example
``make place-partition``, and the settings in the Makefile apply unless the
record says otherwise.
