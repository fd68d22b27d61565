Runs
====

One line per run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, in the functional mode; "placed" runs
use ideal clocks and placement parasitics. Area is the standard-cell area
without the SRAMs (2,276,308 um2 for eight).

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - tree of 09:32, before ``f84d64b``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 694,535
     - ``first_synthesis.rst``
   * - place-1
     - same
     - detailed placement
     - -0.710 (core_clk)
     - -17.29
     - +0.13
     - not routed
     - not routed
     - n/a
     - ``first_placement.rst``
   * - place-3
     - same
     - detailed placement
     - -1.236 (core_clk)
     - -47.04
     - +0.127
     - not routed
     - not routed
     - n/a
     - ``first_placement.rst``
   * - cts-trial-1
     - same
     - clock tree trial
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - n/a
     - ``clock_tree_trial.rst``
   * - place-4
     - ``8251190``
     - detailed placement
     - +0.780 (core_clk)
     - 0.000
     - +0.066
     - not routed
     - not routed
     - n/a
     - ``placement_after_rtl_fixes.rst``
   * - cts-trial-g
     - ``db89eee``
     - own clock trunk trial
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - n/a
     - ``clock_tree_trial.rst``
   * - place-5
     - ``ca2f08a``
     - detailed placement
     - +1.051 (core_clk)
     - 0.000
     - +0.113
     - not routed
     - not routed
     - n/a
     - ``placement_after_rtl_fixes.rst``
   * - route-trial-1
     - ``8251190``
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - not cleared after 30 extra iterations
     - not routed
     - n/a
     - ``route_trial.rst``
   * - route-trial-2
     - ``5403bc7``
     - global route, stopped
     - +0.004 after the tree (placement parasitics)
     - 0.000
     - +0.150
     - 75,230 after three extra iterations; not cleared after 30
     - not routed
     - n/a
     - ``route_trial.rst``
   * - full-1
     - ``5403bc7`` (flow ``e440b5c``)
     - GDS, routing stopped after one repair round
     - -6.040 (func, ss); -8.208 (shift and capture, ss)
     - -1,949 (func, ss)
     - -0.239 (func, ss); -3.145 (shift, ss)
     - 91,285 (kept)
     - 78,697 (sign-off's checker)
     - 1,110,106 with fill and taps
     - ``first_full_pass.rst``
   * - edge-rows-1
     - ``7ad366c`` (flow ``6fd0314``)
     - detailed route, stopped in the antenna round
     - +1.379 placed; +0.011 after global-route repair (core_clk, ss)
     - 0.000
     - +0.137 placed (fast)
     - 0
     - 0 after ten rounds, then 63 in the antenna round
     - 1,052,060 at placement (3,328,368 with the SRAMs)
     - ``edge_rows.rst``
   * - full-2
     - ``ed5724b`` (flow ``aab9d5c``)
     - GDS, whole sign-off run
     - +0.080 (func, ss); -0.899 (capture, ss, core_rst_n paths)
     - -35.53 (capture, ss)
     - +0.060 (capture, ff)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 1,100,080
     - ``second_full_pass.rst``
   * - clock-tree-third
     - ``ed5724b`` (second pass placement, flow ``d925642``)
     - tree stage, 17 trials on placement parasitics
     - +0.523 after the tree (placement parasitics)
     - 0.000
     - +0.150
     - not routed
     - not routed
     - n/a
     - ``clock_tree_third.rst``
   * - repair-stage-trial
     - ``ed5724b`` (second pass routed database, flow ``f9ab1b2``)
     - repair stage on the routed database, no GDS
     - +0.165 (func and capture, ss); shift +4.483
     - 0.000
     - +0.061 (capture, ff)
     - 0
     - 0 after the reroute; 4 antenna nets
     - n/a
     - ``repair_stage.rst``
   * - full-3
     - ``a67fe51`` (flow ``f9ab1b2``, repair stage ``501f1f8``)
     - GDS, whole sign-off run and the release bars
     - +0.075 (func and capture, ss, the repair stage's report); sign-off's slack not finished
     - 0.000 (repair stage)
     - +0.059 (capture, ff, repair stage)
     - 0
     - 0 routing violations; sign-off DRC and LVS not finished
     - 1,361,637 after routing (3,637,945 with the SRAMs)
     - ``third_full_pass.rst``
   * - full-4
     - ``4a8b8e0`` (flow ``93485ab``, repair stage ``bde203a``)
     - GDS, the run with the release bars (SIGNOFF FAIL); the record run
       stopped by the out-of-memory killer and started again
     - -0.567 (func and capture, ss, sign-off); +5.143 (shift, ss, the
       repair stage's report)
     - -3.819 (func, ss, sign-off)
     - met in every mode and corner (sign-off); +0.037 (ff, repair stage)
     - 0
     - 0 routing violations, every net routed; sign-off DRC passes, and
       LVS passes every check but the third pass's stale pending row
     - 3,080,784 at the start, with the SRAMs
     - ``fourth_full_pass.rst``
   * - clock-tree-fourth
     - ``93485ab`` (fourth pass placement)
     - tree stage trial, three trials on placement parasitics
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - n/a
     - ``clock_tree_fourth.rst``
   * - idle-power-synthesis
     - ``db074a7``
     - synthesis, and idle power on the synthesised netlist before and
       after the bank gates
     - not timed
     - not timed
     - not timed
     - not placed
     - not placed
     - 799,234 (synthesis)
     - ``idle_power_fourth.rst``
   * - repair-rounds
     - ``93485ab`` (fourth pass routed database, repair stage ``3669e00``,
       sign-off at ``dd56872``)
     - repair rounds two and three, GDS, the whole sign-off run with the
       record, then the run with the release bars (SIGNOFF FAIL, 26 passed)
     - -0.288 (func and capture, ss, sign-off); +4.790 (shift, ss, the
       repair stage's report)
     - -0.688 (func, ss, sign-off)
     - met in every mode and corner (sign-off); +0.067 (ff, repair stage)
     - 0
     - sign-off routing and LVS pass, every net routed; 1 antenna net
     - n/a
     - ``repair_rounds.rst``, ``setup_convergence.rst``
   * - full-5 (unfinished)
     - ``ce37490`` (RTL with design review L1 to L8, before I1; tree stage
       with the controller buffer and port-register delay cells, before
       the slew change; two repair rounds)
     - ``make finish`` at six threads in a clean clone through detailed
       routing and the repair stage's first mode sessions; stopped in the
       first round's reroute, since later commits change its RTL and tree
     - +0.469 after the tree (placement parasitics); -0.564 routed
       (extracted, before repair, 8 endpoints); +0.074 in the first
       round's session before its reroute
     - not read
     - +0.150 after the tree; +0.034 routed (ff)
     - 0
     - 0 after detailed routing, 28 antenna nets after its antenna round
     - n/a
     - this table only
   * - fifth-pass
     - ``db074a7`` (RTL with L1 to L8 and I1; tree stage of ``6ee0261``,
       repair stage and final stage of ``b467b3b``)
     - ``make finish`` at twelve threads, one repair round, GDS, then
       ``make signoff`` from its final stage (record run)
     - +0.214 (worst mode and corner, sign-off); +0.348 (func and capture,
       ss, the repair stage's report)
     - 0
     - +0.057 (sign-off, every mode and corner met)
     - 0
     - 0 routing violations, every net routed; 146 antenna nets
     - n/a
     - ``fifth_full_pass.rst``
   * - second-round
     - ``db074a7`` (the fifth pass's layout through its first repair
       round; second round and antenna stage of ``4accaa3``)
     - a second repair round (routed slew, clock-pin slew, read-data
       loads; two antenna rounds in its reroute, one fresh-session retry
       after DRT-1231), the antenna stage, GDS, then ``make signoff`` from
       its final stage (record run at ``b539b79``)
     - +0.151 (worst mode and corner, sign-off); +0.282 (func and capture,
       ss, the repair stage's report)
     - 0
     - +0.056 (sign-off, every mode and corner met)
     - 0
     - 0 routing violations, every net routed; 0 antenna nets
     - 1,304,930 (sign-off)
     - ``second_repair_round.rst``
   * - third-round
     - ``db074a7`` (the second round's database; third round and antenna
       stage of ``9b2cb1b``)
     - a third repair round with chains round the SRAMs, four threads,
       then the antenna stage and the final stage, then ``make signoff``
       from its final stage (record run at ``ca85581``)
     - +0.151 (worst mode and corner, sign-off); +0.282 (func and capture,
       ss, the repair stage's report)
     - 0
     - +0.056 (sign-off, every mode and corner met)
     - 0
     - 0 routing violations, every net routed; 0 antenna nets; 123 slew
       misses at ss and 6 at tt, 3 load misses at ss (sign-off)
     - 1,310,810 (sign-off)
     - ``second_repair_round.rst``
   * - trim-1
     - ``db074a7`` (the third round's antenna stage; trim round of
       ``748868f``, its antenna stage at ``688eb41``)
     - a trim round on the antenna stage's database, its antenna stage,
       GDS, then ``make signoff`` from its final stage (record run at
       ``3a3d861``)
     - +0.241 (worst mode and corner, sign-off)
     - 0
     - +0.057 (sign-off, every mode and corner met)
     - 0
     - 0 routing violations, every net routed; 0 antenna nets; 1 slew and
       1 load miss at ss (sign-off); clocks pass
     - 1,311,970 (sign-off)
     - ``trim_round.rst``
   * - trim-2
     - ``db074a7`` (the first trim round's antenna stage; second trim
       round and its antenna stage of ``3677457``)
     - a second trim round, its antenna stage, GDS, then ``make signoff``
       from its final stage (record run at ``808f3d4``): SIGNOFF PASS
     - +0.236 (worst mode and corner, sign-off); +0.239 (func and capture,
       ss, the stage's report)
     - 0
     - +0.056 (sign-off, every mode and corner met)
     - 0
     - 0 routing violations, every net routed; 0 antenna nets; no slew or
       load miss (sign-off)
     - 1,312,480 (sign-off)
     - ``trim_round.rst``
   * - clock-tree-geometry
     - ``db074a7`` (the fifth pass's placement, trial scripts on ``617f0f9``)
     - tree stage trial, six trials of a grid tree on placement
       parasitics, and the present tree stage on the same placement
     - +0.041 after the tree stage's repair (placement parasitics)
     - 0.000
     - +0.478 at ss, +0.148 at ff
     - not routed
     - not routed
     - n/a
     - ``clock_tree_geometry.rst``
   * - idle-power-fifth
     - ``db074a7``, and the decoder gate at ``fc317f3``
     - idle power of the fifth pass's final layout by branch, the
       decoder gate on the synthesised netlist, a free-branch region
       trial (global placement diverged)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``idle_power_fifth.rst``
   * - mutants-release
     - ``fc317f3``
     - ``signoff run --release`` without a layout, for its mutant check:
       28 of 30 caught by the design's own bench (93.3%, at least 85%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sixth_full_pass.rst``
   * - pass-6
     - ``fc317f3``
     - detailed routing to 0 violations, stopped in its antenna round
     - +0.222 after the tree stage (placement parasitics, flow
       constraints)
     - 0.000
     - +0.150
     - 0 at global routing
     - 0 before the antenna round
     - n/a
     - ``sixth_full_pass.rst``
   * - pass-7
     - ``fc317f3`` (``make signoff`` of ``6a56faa``)
     - global routing; stopped at the start of detailed routing (no route
       readable after ``EST-0005``)
     - +0.222 after the tree stage (placement parasitics, flow
       constraints)
     - 0.000
     - +0.150
     - 0 at global routing
     - not routed
     - n/a
     - ``seventh_full_pass.rst``
   * - pass-8
     - ``fc317f3`` (``make signoff`` of ``5564465``)
     - detailed routing to 0 violations; stopped in its antenna round
       (``GRT-0183``)
     - +0.222 after the tree stage
     - 0.000
     - +0.150
     - 0 at global routing
     - 0, 475 antenna nets
     - n/a
     - ``eighth_full_pass.rst``
   * - pass-9-preview
     - ``fc317f3`` (pass-8's global route, later stages at ``eb0deba``)
     - detailed routing, extraction, first repair round's sessions, first
       antenna round
     - -0.556 routed before repair, +0.469 after the func session (before
       its reroute)
     - n/a
     - +0.104 (fast, routed)
     - 0 at global routing
     - 0, 475 antenna nets
     - n/a
     - ``ninth_full_pass.rst``
   * - pass-9
     - ``fc317f3`` (``make signoff`` of ``eb0deba``)
     - first repair round; stopped in the second round's reroute
       (``DRT-0206``, 302 open nets); three reroute trials after it
     - -0.485 after the first round's reroute (own extraction), +0.252
       after the second round's func session
     - n/a
     - -0.030 (fast, routed), +0.051 after the second round's session
     - 0 at global routing
     - 0 after the first round's reroute, 495 antenna nets
     - n/a
     - ``ninth_full_pass.rst``
   * - pass-10
     - ``fc317f3`` (``make signoff`` of ``45324e1``)
     - final layout (3 hours 21 minutes); record run cut by the session's
       end, antenna check FAIL on one net
     - +0.001 after the second round (own extraction), +0.234 after the
       trim round's func session
     - n/a
     - +0.071 (fast, routed, capture)
     - 0 at global routing
     - 0, 1 antenna net
     - n/a
     - ``tenth_full_pass.rst``
   * - grt-repaired
     - ``fa42abe`` (repairs P1 to P8)
     - global routing, stopped before detailed routing
     - -0.049 after the stage's repair (3 endpoints); +0.087 after the tree
       stage, +0.684 after placement
     - n/a
     - +0.111 (fast, global route)
     - 0
     - not routed
     - n/a
     - ``repair_rtl_trial.rst``
   * - pass-11
     - ``e3424c0`` (``make signoff`` of ``4a647d3``, repairs P1 to P8)
     - trim round of the layout (stopped there by the session's end, 7 hours 12
       minutes in); no final layout, no verdict
     - -0.280 after the second round, -0.309 before the trim round's repair
       (own extraction, 36 endpoints)
     - n/a
     - +0.067 (fast, routed)
     - 0 at global routing
     - 0, 0 antenna nets after the antenna stage
     - n/a
     - ``eleventh_full_pass.rst``
   * - pass-12
     - ``54aee67`` (``make signoff`` of ``54aee67``, repair script of ``3cbb830``, slew rounds of ``dcc8071``, repairs P1 to P11)
     - final layout after two slew rounds (resumed three times in its
       clone); first record run SIGNOFF FAIL, 27 passed, failed: rtl;
       second record run on the same layout SIGNOFF PASS, 28 passed
     - +0.093 (sign-off; +0.088 on the final layout before the slew rounds)
     - n/a
     - +0.058 (sign-off, fast)
     - 0 at global routing
     - 0, 0 antenna nets
     - 1,469,800 (sign-off figure)
     - ``twelfth_full_pass.rst``
   * - pass-13
     - ``d086ea7`` (``make signoff`` of ``d086ea7``, repairs P1 to P14)
     - started 18:41 UTC on 2026-12-31, resumed at 21:02, stopped at 23:01 in its first repair round for P15
     - +0.228 at the tree stage, -1.189 routed
     - n/a
     - n/a
     - 0 at global routing
     - n/a
     - n/a
     - ``thirteenth_full_pass.rst``
   * - pass-14
     - ``84f242a`` (``make signoff`` of ``84f242a``, repairs P1 to P15)
     - started 23:01 UTC on 2026-12-31, stopped by the landing in global routing
     - -0.011 at the tree stage, -0.197 on the global-route estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``fourteenth_full_pass.rst``
   * - pass-15
     - ``a4f1511`` (``make signoff`` of ``a4f1511``, repairs P1 to P17, density 0.45)
     - started 08:22 UTC on 2027-01-01, stopped by the landing in the first repair round
     - +0.086 at the tree stage, +0.035 on the global-route estimate, -0.383 routed
     - n/a
     - +0.041 routed (fast)
     - 0 at global routing (42.18%)
     - 0 after detailed routing, 329 antenna nets
     - n/a
     - ``fifteenth_full_pass.rst``
