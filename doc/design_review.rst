Design review
=============

The plan had three independent reads against the requirements, one on ordinary operation, one on limits, errors and
mode changes, and one on the budgets, which gave the findings R1 to R13. A further reading of the plan against the
requirements added the cases C1 to C6, and the full-size runs and the tests written since added C7 to C17. The
additions for release 1.0 (buffer trees, room on the wire use, count budgets) had one more independent read, which
gave R14 to R18, and a reading of run J's result as a block owner would read it gave C18 to C24. CI's first run on
tightened constraints and a reading of the electrical batches added C25 and C26, and a reading of the run
configurations against a new start of the same RTL added C27. CI on the reduced start of the drop's RTL added
C28 and C29. The third release's plan (critical trees, detours, frozen starts) had three more independent reads,
which gave R19 to R32. Each row
gives the failing case, the fix now in the plan and the test or run that shows it. All are serious unless marked
moderate. Tests named without a folder are in ``tests/integration/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A select with 1,500 sinks, 4 of them on -0.3 ns paths, was classed critical as a whole, and the delay-driven
       moves put the other 1,496 sinks behind one buffer.
     - serious
     - Criticality belongs to each sink. Non-critical sinks always go to the bounded-load tree, and the delay-driven
       program has a fanout bound.
     - ``tests/unit/test_criticality.py``
   * - R2
     - A greedy partition under fanout 8 gave 320 buffers at depth 50 for 2,000 sinks, and 126 deep for 512 sinks
       along a datapath.
     - serious
     - Clustering level by level by location, with depth bounded by the sinks' required times. A rebuild is kept only
       if setup, recovery and removal hold in every view.
     - ``tests/unit/test_tree.py`` (2,000-sink die, 512-sink datapath)
   * - R3
     - Sinks on both sides of a 784 x 336 um SRAM. Cut points fell inside the macro and the legal site was 168 um away,
       so the tree failed at the next extraction.
     - serious
     - The topology is routed on an obstacle grid, and cut points move to legal sites before loads are summed.
       Clustering measures two sinks' distance around the macros, so a cluster stays on one side of a row.
     - ``tests/unit/test_tree.py`` (macro case)
   * - R4
     - A non-critical address bit to 8 SRAMs met the buffer's capacitance bound but broke the SRAM inputs' 0.595 ns
       slew limit.
     - serious
     - The slew at each sink pin is checked against that pin's own limit, with the branch's wire RC.
     - ``tests/unit/test_tree.py`` (SRAM case)
   * - R5
     - The SRAM A_DOUT max_capacitance of 6.4e-14 pF makes about 700 pins fail whatever the tool does.
     - serious
     - Validation flags any limit below the first index of the pin's own tables. Such a pin is held to the SDC's
       limit and reported once as macro_pin. The kit's own views give 0.064 pF and are not flagged; the unit error
       is in the flow platform's copies of other SRAM sizes.
     - ``tests/unit/test_liberty_limits.py``, and ``test_flow_logic.py`` (macro-pin limits kept out of the queue)
   * - R6
     - A mode-1 upsize loaded a driver shared by endpoints that fail only in mode 2, and a pin swap could be traded
       back and forth between modes.
     - serious
     - No other slow view's TNS may drop beyond the noise, and a kept move is never reversed.
     - ``tests/unit/test_modes_shared_driver.py`` (a shared driver between two modes: a loss beyond the noise in
       the other mode undoes the move, and no later move of the same or a later round reverses a kept one),
       ``test_flow_logic.py`` (setup loss beyond the noise rejects, the asking view must gain)
   * - R7
     - Edits made before ``global_route -start_incremental`` leave new nets without guides.
     - serious
     - The routing session starts the incremental route, sources the round's change-list lines, destroys the
       touched wires and ends it. Replay runs the same session. The global router skips nets that already have
       wires, so the start's wire use is measured and given to it as region adjustments, and the macros are
       closed to it and to the detailed router as the start's flow closed them.
     - ``tests/integration/test_server_route.py`` (round routes clean, replay gives the same design),
       ``tests/integration/test_congestion_route.py`` and ``tests/unit/test_congestion.py`` (wire use, obstructions
       made and removed), ``tests/integration/test_route_macros.py`` (closure regions); the full-size reroutes in
       ``runs/pktbuf-eco-3.md`` (converged, and replayed to the same result) and ``runs/pktbuf-eco-route.md``
   * - R8
     - An ECO detailed route stops with DRT-1231 on an untouched net, and three rounds with a no-edit rerun each
       miss the hour.
     - serious
     - The listed nets' wires are destroyed and the step runs again. The no-edit reference is made once per block,
       and a third round starts only if it fits.
     - retry written but never triggered on our blocks; step times in ``runs/pktbuf-eco-3.md`` (the full
       block's round 1 rerouted to zero markers in 17.5 minutes, and the run skipped round 2 to stay within the
       hour), ``runs/pktbuf-eco-1.md`` and ``runs/pktbuf-eco-2.md``; ``tests/unit/test_route_passes.py`` and
       ``tests/unit/test_best_round.py`` cover the pass cap and the return of a clean round
   * - R9
     - A load moved to a trial repeater's net and back lost its SPEF node, so its wire delay read zero.
     - serious
     - Each fix is a transaction. Disturbed nets are annotated again from the saved parasitics, and the driver's load
       must equal its value before the fix.
     - ``tests/integration/test_server.py`` (undo restores timing and loads, every edit undoes cleanly)
   * - R10
     - Round 1's setup moves spent the whole area budget, and round 2's hold misses found none left.
     - serious
     - A fifth of the budget is kept for the last round's electrical and hold repairs, and antenna diodes are charged.
     - ``test_flow_logic.py`` (cell area leaves out fill and macros), ``test_flow.py`` (area stays in budget);
       area per repair kind, antenna diodes included, in ``runs/pktbuf-eco-3.md``
   * - R11
     - If SRAM reads hold most of the TNS, the TNS bar cannot be met.
     - serious
     - The block's period keeps SRAM reads at positive slack with derate, and the baseline record gives the share of
       TNS on macro paths.
     - ``runs/pktbuf-baseline.md``
   * - R12
     - A reset with two dont_touch synchroniser flops among 6,000 loads stopped half applied.
     - moderate
     - dont_touch loads stay on the present net, and the transaction rolls back any failure.
     - ``tests/unit/test_tree.py`` (dont_touch sinks), ``test_server.py`` (dont_touch and macros refused)
   * - R13
     - Stock flow, two rounds, replay, signoff and three faults came to 30 to 35 minutes of CI.
     - moderate
     - One round in CI, replay and signoff side by side, and faults caught by unit tests, validation or a signoff
       check.
     - ``.ci/run``, one round on the reduced block; a clean-checkout run took 22 minutes at commit e99b247
       (README, Tests)
   * - C1
     - An electrical fix that speeds a net opens a small hold miss and is rolled back, so the slew violation stays.
     - serious
     - One transaction may hold the electrical fix and the hold cells that it makes necessary, judged together.
     - ``test_flow_logic.py`` (an opened hold miss names the companion cells)
   * - C2
     - A delay cell at a gate's short-path input would fix a hold miss, but the rule that every endpoint of the pin
       must miss hold refused it, and the miss was reported as a conflict.
     - serious
     - Any pin on the failing hold path qualifies where every setup path through it has room for the delay.
     - ``tests/unit/test_hold.py``
   * - C3
     - Round 1 met every bar, but the last round's wider guard bands and reroute left a new hold miss.
     - serious
     - Each extracted round is saved, and the tool returns the best round with the change list cut there.
     - ``test_flow_logic.py`` (best round), ``tests/unit/test_changes.py`` (cut after a round)
   * - C4
     - A clock leaf buffer over its load bound was excused as clock_net although a larger buffer fits.
     - serious
     - Resizing and load splitting are tried on clock nets that are not dont_touch, and clock_net is given only
       after they fail.
     - ``tests/unit/test_clock_leaf.py`` (resizes that meet the bound and a split are tried before clock_net,
       also through the coordinator); the full-size run split clknet_1_0_1_clk_in over two buffers
       (``runs/pktbuf-eco-1.md``)
   * - C5
     - The egress ports on the divided clock gave the receiver neither that clock nor its phase.
     - serious
     - The block has an output ``eg_phase`` on clk_in, and the testbench's receiver uses only clk_in and eg_phase.
     - testbench run ``test=div``
   * - C6
     - Comparing DRC totals lets three new violations pass when two old ones disappear.
     - serious
     - Each KLayout marker of the result is matched by rule and place against the start, and any new one fails.
     - ``tests/integration/test_flow_drc.py``
   * - C7
     - Found in the full-size runs A and B: hold endpoints on one net got one delay cell at their centre, and for two
       SRAM banks 540 um apart that cell drove the long wire to both pins and broke their slew limit in every trial.
     - serious
     - Endpoints share a cell only within 40 um of their centre and when none of their fixes was undone before;
       batches of hold fixes hold no two fixes on one net.
     - ``tests/unit/test_hold_groups.py``, ``tests/unit/test_hold_batches.py``; run C in ``runs/pktbuf-eco-3.md``
       fixed every such endpoint
   * - C8
     - Found while writing an integration test from the interface document: the worst path of an endpoint was the first path group's, not the worst, so setup
       and hold repair could plan on a path with positive slack.
     - serious
     - ``isonzo::worst_path`` takes the path of least slack over the groups.
     - ``tests/integration/test_worst_path.py``
   * - C9
     - Found in the full-size run B: judging a trial walked the timer's checks five times (about 5 s at 47,000
       cells, 9.6 s a setup trial with the undo), so setup repair made 63 trials in its time cap.
     - moderate
     - One judgement walks each check once, and undo and planning bring the timing up to date without the checks.
     - ``tests/integration/test_judge_fast.py`` (the same figures as the separate queries); 267 setup trials in
       run C
   * - C10
     - Found in the full-size run D: a hold fix planned before another fix on the same SRAM data net was kept
       still estimated the net with a pin that had left it, and was refused for that alone (72 of 243 hold
       trials), and the endpoint was then planned again without its best master.
     - moderate
     - A fix planned on a net that a fix kept in the same pass changed waits, unrefused, for the next pass's plan.
     - ``tests/unit/test_hold_stale_plans.py``
   * - C11
     - Found in the full-size run D: setup moves are ranked once a pass, and 159 of 540 trials left TNS exactly
       as it was, mostly on paths whose endpoints moves kept earlier in the pass had already met.
     - moderate
     - A move is passed over when every endpoint behind it meets setup in the asking view.
     - ``tests/unit/test_setup_passed_over.py``
   * - C12
     - Found by sign-off's layout group on the full-size run D: one antenna repair after the reroute left two
       nets above the ratio limit.
     - serious
     - The antenna repair and detailed route repeat while the check fails, three times at most, 10% below the
       limit.
     - ``tests/unit/test_route_antenna.py``; the next full-size run's layout group
   * - C13
     - Found in the full-size runs D to F: output-port buffers that shifted along their row when upsized got
       fresh estimates of their nets, laid around an SRAM row on the obstacle grid and then stretched again by
       the extraction's detour ratio, which was measured against the straight Steiner length (375 fF and
       2.6 kilohm for 171 fF and 304 ohm extracted). Every upsize looked worse than none, and six slow-corner
       slew misses stayed.
     - serious
     - A cell that stays in place or shifts along its row keeps its nets' extracted parasitics; a detour ratio
       is measured against the same tree that the estimate lays.
     - ``tests/unit/test_estimate_detour.py``; the next full-size run's slew count
   * - C14
     - Found in reading the code against the acceptance rule while tracing sign-off's hold misses on the
       full-size runs F and G: hold and electrical trials accepted an untargeted hold endpoint down to 0 ns,
       below the hold limit.
     - moderate
     - Every trial holds untargeted endpoints above the hold limit; a hold fix that opens such a miss brings
       its delay cells in the same transaction, as electrical fixes did. (The misses of runs F and G are not
       caught by this; they stay open.)
     - ``tests/unit/test_hold_floor.py``
   * - C15
     - Found in the full-size runs G and H: a slew miss at a buffer input (1.013 ns against 1.0) and load misses
       at SRAM read outputs (66.3 and 68.4 fF against 64) showed only at the extraction after the round. The
       acceptance rule asked only for no new violation, so a trial could take a pin on an estimated net to just
       under its limit, within the estimates' error of it.
     - serious
     - No trial may take a pin on a net that it changes above the slew or capacitance guard times its limit, where
       the pin lay lower before; pins that hold and setup fixes add are held to the same guard.
     - ``tests/unit/test_loading_guard.py``; the next full-size run's slew and capacitance counts
   * - C16
     - Found in the full-size runs F to H: an SRAM data input within the hold band at the start (+9.7 ps), whose
       buffer also drove the same bit of the bank's other SRAM, was left untried once that SRAM's input got delay
       cells, and came out at -9.6 ps after the reroute.
     - serious
     - An endpoint on a net that a kept fix of the round changed, and not aimed at by a kept hold fix, is worked
       on while the lowest hold slack that the round has seen of it lies below the hold band, planned from that
       slack.
     - ``tests/unit/test_hold_disturbed.py``; the next full-size run's hold count
   * - C17
     - Found by sign-off's timing group on the full-size run I: an SRAM read output at 64.69 fF against 64 failed
       sign-off while the tool's electrical list and summary, and the fresh-session view figures, counted no
       violation. OpenSTA's violator list and counts compare a capacitance slack fuzzily in farads and take
       anything within 1 fF of zero as met.
     - serious
     - Slew and load violations are read from the timer's worst-pin report until a met pin shows; the view
       figures count its VIOLATED lines.
     - ``test_fuzzy_capacitance.py``; the next full-size run's capacitance count at sign-off
   * - R14
     - A 2,000-flop reset tree has 286 stock buffers and its rebuild needs at least 285, so priced in cells it
       ties a local repeater and wins, rerouting 287 nets (about 7.6 minutes at 300 nets in 8 minutes); in round 2
       the tool's own tree is a candidate again. The bound sinks/7 was also too high (64 leaves need 8, not 10).
     - serious
     - Price by rerouted nets, then net cells, a local fix winning a tie; the smallest subtree that meets the
       bounds; whole-tree rebuilds in round 1 only; a per-round cap of 200 rerouted nets from run J's measured
       rate; bound ceil((n - F) / (F - 1)).
     - ``tests/unit/test_forest_spec.py``, ``tests/unit/test_tree_bound_spec.py``; the full-size record's tree
       table and reroute time
   * - R15
     - The plan quoted 2.5 ns for cell inputs where the SDC sets 1.0 ns; a cluster at 0.2 pF on buf_1 slews about
       1.7 ns, passes a 2.5 ns bound, and is refused by the servers or failed by sign-off.
     - moderate
     - Every bound is the timer's limit for the pin (smallest of Liberty, library default and every mode's SDC);
       planner and servers read one table.
     - ``test_pin_limits.py``
   * - R16
     - A buffer at the mouth of an SRAM channel whose gcells are at 90% against an 85% threshold was refused although
       its segment follows the existing route; a static map lets two edits spend the same last track.
     - serious
     - Judge the change in use (destroyed wires off, planned wires on), update the map as edits are kept, let the
       grid enter a channel to reach a load inside it.
     - ``tests/unit/test_wiremap_spec.py``, ``test_room_wires.py``
   * - R17
     - Delay cells have a buffer function, so a round-2 rebuild removed three delay cells that round 1 had put in
       for removal misses; a reset leaf net listed dont_touch lost its stock driver.
     - moderate
     - The walk stops at delay cells, at dont_touch nets (their drivers become fixed leaves) and at the tool's own
       cells; hold cells that a rebuild needs count as added cells.
     - ``tests/unit/test_forest_spec.py``
   * - R18
     - Rounds 1 and 2 ended at 46 minutes on one host and 50 on another, so a 12-minute third round ran on one and
       not the other, and a release run need not reproduce the recorded change list.
     - moderate
     - Rounds and step budgets are counts; the wall clock only guards against a runaway run and, when it binds,
       the result is marked not reproducible.
     - ``tests/unit/test_counts.py``; ``make repro`` (``runs/pktbuf-repro.md``)
   * - C18
     - Run J: the stock flow hands every high-fanout net over as a tree of nets of at most eight loads, so the
       tool never met a net of more than eight sinks and no run rebuilt a tree; the specification kept the stock
       buffers as loads.
     - serious
     - The buffer-tree view and subtree rebuilds of R14 and R17.
     - ``tests/unit/test_forest_spec.py``; ``isonzo plan`` on every tree of the full start (run record)
   * - C19
     - No run record showed a hold conflict between corners, although release 1 must show them.
     - serious
     - The decision log records the hold planner's choices and refusals per mode, and
       ``scripts/hold_conflicts.py`` tabulates them.
     - ``tests/unit/test_hold_decisions.py``, ``tests/unit/test_hold_conflicts.py``; the full-size record's hold-conflict table
   * - C20
     - The block had no dont_touch object, and the only dont_touch test was expected to fail because it looked an
       instance up by its timer name.
     - serious
     - Both run configurations list the synchronisers, reset synchronisers and the egress clock divider and mux
       with their nets; ``scripts/dont_touch_check.py`` compares them between start and result.
     - ``test_dont_touch_check.py``, ``tests/unit/test_dont_touch_reasons.py``; the full-size record's dont_touch check
   * - C21
     - The placer of new cells counted only channels between macros as crowded, so new wires could go through
       gcells that the routed wires fill.
     - serious
     - Room on the measured wire use, as R16.
     - ``test_room_wires.py``
   * - C22
     - Runs E and F differ by 1.1 ns of func TNS on the same plan, because setup repair stopped at 1,200 s on a
       loaded machine and at 800 trials on an idle one; the criticality margin used the fastest clock's period for
       every sink.
     - serious
     - Count budgets (R18); the margin uses the period of the sink's own clock.
     - ``tests/unit/test_criticality_clocks.py``, ``test_capture_period.py``; ``make repro``
   * - C23
     - CI passed as long as no figure got worse, so a tool that fixed nothing passed, and the judge targets dropped
       sign-off's exit status, so a crashed group passed. The reduced start has no slew miss and no div setup miss.
     - serious
     - Judge targets fail on a failed or unrun group; CI fails unless the reduced result meets the bars; CI's tool
       run uses test SDCs that tighten slew and the div clock.
     - ``tests/unit/test_signoff_verdict.py``, ``tests/unit/test_check_bars.py``; CI's own run (``runs/pktbuf-reduced-ci.md``)
   * - C24
     - Records that no longer held: a fault listed open that a test covers, a baseline record of an older reduced
       start, a reduced column read as a bar, and no crossing listed for sign-off.
     - moderate
     - Records corrected; every crossing listed and the crossings check run on the full start.
     - ``runs/pktbuf-baseline.md``, ``runs/pktbuf-crossings.md``
   * - C25
     - Found by CI's first round on tightened constraints: a buffer placed beside a flop 260 um from the descriptor
       SRAM's read output left the output on a net that the reroute took round the whole SRAM, 109 fF against its
       64 fF limit; the estimate had met the guard, and a second round refused the repair for its setup cost.
     - serious
     - A macro output pin's net with a slew or load miss and at most the fanout limit of movable loads gets one
       buffer beside the pin first, so that the pin drives a stub.
     - ``tests/unit/test_macro_stub_spec.py``, ``test_macro_stub.py``; CI's tool round
   * - C26
     - Found in reading the electrical step: each fix of a batch was checked alone against the area left, so a
       batch of eight could overrun the budget together (a reduced run with a fanout limit of 6 ended at 3.36%).
     - moderate
     - The fixes already planned into a batch hold their area until it is judged.
     - ``tests/unit/test_batch_area_spec.py``
   * - C27
     - A run configuration that names objects the stock flow generated cannot follow a new start. The full pktbuf
       list named the four stock delay cells between synchroniser flops (``hold21922`` and three more), their
       output nets and ``net2792``, the clock-mux select after its input buffer (``net576`` on the reduced start,
       ``net3966`` on hdrparse). A new start of the same RTL renames them, so its run would leave the delay cells
       and the select buffer free to edit, with only a validation warning.
     - serious
     - Validation derives the buffer and delay-cell chains between kept objects on the start, and a nets pattern
       may name a port's net to keep the input buffer after it. Derived objects are marked and reported like
       listed ones, and the configurations name no generated object.
     - ``scripts/dont_touch_check.py --list`` on the three starts, old lists against new (record *pktbuf:
       dont_touch lists and the hold record between corners*); ``test_dont_touch_check.py``
   * - C28
     - A clock root whose sinks sit in full rows cannot be split. On the reduced start rebuilt from the drop's RTL,
       ``clkbuf_0_clk_reg`` drove 16 loads against a fanout limit of 8, and the split's buffer found no free site
       within 40 um of either half's median, so CI's result kept the fanout miss and four bars failed. The net was
       then reported as ``clock_net`` with only the resize's refusal, although the split was never judged.
     - serious
     - A split's buffer is looked for within three times the search radius, as a delay cell is. A split that
       cannot be planned after a rejected resize gives its own reason (``no_room`` or ``area_budget``) with the
       resize's refusal in the detail.
     - ``tests/unit/test_clock_split_sites.py``, ``tests/unit/test_clock_reason_after_resize.py``; CI's round on
       the new reduced start (fanout 1 to 0)
   * - C29
     - The routing session hands the start's wires to the global router as region adjustments on top of the
       flow's layer adjustments, so a dense core keeps 10 to 20% of its tracks for the round's reroute and the
       maze router sends nets round it. On the reduced start of the drop's RTL, ``_0843_`` (six loads within
       130 um) got a 2,009 um guide against 238 um without the adjustments, and CI's one round ended with six slew
       misses at 1.2 ns that its estimates had met.
     - moderate
     - The adjustments now come from the round's capacity model, the measured use less every net that the
       round's change list destroys, which the wire map shares. A detour longer than its start route is routed
       again with its box freed of the measured use, and a load move or single buffer whose net still detours or
       holds a marker is undone in the session with its cascade; retries and undos are change-list lines that
       replay repeats (specification, Routing step). A rebuild is never undone.
     - ``runs/pktbuf-reduced-detours.md`` (round 1: 23 detours to 13 inherent ones, ``_0843_`` 2,009 to 245 um,
       slew 35 to 13 at the extraction); ``tests/unit/test_detour_impl.py``;
       ``test_no_planned_net_is_routed_as_a_detour`` and ``test_detour_session.py``; README known issues
   * - R19
     - The plan's tree figures were misread: ``core_rst_n`` was quoted at 482 stock cells against a bound of 324,
       while the plan tables give the bound for the replanned leaves only, whose net cells are -19 (348 planned,
       367 removed), 0 (23 against 23) and +1 (12 against 11), so a cells-first price would rebuild nothing.
     - serious
     - The price change is dropped, and the release turns to the critical trees that start the worst path of
       every result.
     - The existing bound cases (``tests/unit/test_forest_spec.py``); the release record gives the net cells of
       every planned rebuild
   * - R20
     - The router's region adjustments are built before the change list's destroy lines run, so a rebuilt net is
       routed through gcells that still count the nets that it replaces, exactly where the wire map said it fits.
     - serious
     - The router's adjustments and the wire map share one capacity model, the measured use less the wires of every net that the round's change list destroys, computed before the routing step (specification, Routing step).
     - ``tests/unit/test_detour_retry.py`` (capacity model); ``test_no_planned_net_is_routed_as_a_detour`` on CI's block (``_0843_`` 2,009 to 245 um, ``runs/pktbuf-reduced-detours.md``)
   * - R21
     - With a start TNS of -40 ns, a round with no violation, hold 30 ps above the band and TNS -26 ns beat one
       with no violation, hold 8 ps above the band and TNS -18 ns, so the run returned a round that misses the
       TNS bar.
     - serious
     - Rounds rank by the bars met (router markers, violations, TNS halved in every mode, WNS, area), then
       violations, then slow TNS, and hold slack counts only through the violations (specification, Views and
       rounds).
     - ``tests/unit/test_best_round_bars.py``, ``tests/unit/test_best_round.py``
   * - R22
     - A detour retry in the same state gives the same route, and a detour that stays has no exit: ``_0843_``
       would go to detailed routing at 2,009 um, and a retry decided in the session could not be replayed.
     - serious
     - A detour that the round caused is routed again with its box freed of the measured use and up to 16 nets of the forcing gcells routed with it; one that stays on a load move or single buffer is undone with its cascade. Each retry and undo is a change-list line, and replay runs them without deciding.
     - ``tests/unit/test_detour_retry.py`` (retry and undo lines, their replay in eco.tcl); CI's round 1 record (``runs/pktbuf-reduced-detours.md``)
   * - R23
     - A tree at its bound whose local fix needs one repeater would win a rebuild on cells and spend the shared
       cap that a tree with no local fix needs.
     - moderate
     - No fix: the cells-first price was dropped (R19), and the non-critical price and cap stay as they are.
     - None needed
   * - R24
     - The reroute cap rested on one rate, while round 1 of run L took 467 s for 917 nets and round 2 295 s for
       54, which fit a fixed 280 s plus 0.2 s a net.
     - moderate
     - The routing step's time is fitted as a fixed part plus a part per rerouted net (``isonzo.detour.reroute_fit``), and any cap comes from the fit (specification, Budgets); the report gives each round's ``rerouted_nets`` beside its route time.
     - ``tests/unit/test_detour_retry.py`` (the fit and the cap); the full-run records give each round's reroute time and nets
   * - R25
     - A recorded inputs hash did not protect a frozen start: the drop's RTL change altered what the full
       configuration reads, ``make baseline CONFIG=full`` built 41,984 cells against 43,356, and nothing failed.
     - moderate
     - The first start builds from its frozen copy, ``make baseline`` refuses a frozen start whose inputs or tools
       hash differs from ``blocks/frozen.toml``, and the built start is compared with its listed checksum before
       anything runs on it (specification, Frozen starts).
     - ``tests/unit/test_frozen_starts.py`` (one changed byte refused); the three starts rebuilt from main byte for byte (``runs/frozen-starts.md``)
   * - R26
     - Routing threads that follow the machine give another round-1 route, so round 2 plans another change list,
       and replay on the same machine never shows it.
     - moderate
     - The routing sessions' thread count is a run configuration key, the change list records it
       (``isonzo::route_threads``) and replay routes on it.
     - ``tests/unit/test_route_threads.py``; CI's block at 12 and 4 route threads (``runs/thread-counts.md``, byte-identical)
   * - R27
     - A detour undo cannot take back a rebuilt tree: its new nets have no start wires, later edits name its
       cells, and setup moves judged on its early arrival would be left on a slower path.
     - serious
     - Only an edit that keeps its start wires (a load move or a single buffer) is undone, with every later edit of the round that names its cells, and the sites that it frees stay reserved for the round. A rebuild, critical ones included, is routed again and otherwise reported. Each fix of a batch kept without hold delay cells is its own transaction, since at 91a605b an undo on the first pktbuf start took a whole batch of eight electrical fixes and left two slew misses. Each round of undos is followed by a check pass of the global route, at most two, since at 9f4fb72 the final session laid three nets that their retries had brought back at 2.0 to 2.6 times their start lengths once four other fixes were undone.
     - ``tests/unit/test_detour_retry.py`` and ``test_detour_impl.py`` (cascade, reserved sites, a rebuild never undone); ``test_undo_transactions.py`` (one fix undone out of a batch of eight, companions taken with their batch, a rebuild as a fix of two buffers or more); ``test_detour_session.py``; ``test_check_passes.py`` (a retried net detouring again after another undo, at most two check passes, the caused flag of the records). Full runs: ``runs/third-release-runs.md`` and ``runs/release-3.md``
   * - R28
     - At fanout 8 a 141-leaf tree keeps at most five selects on the root net, so a depth-first rebuild puts some
       of the stock tree's shallowest critical selects one stage deeper and worsens WNS.
     - serious
     - The planner maximises the worst slack over the critical loads. No load within one stage delay of the WNS may arrive later than with the stock tree, groups are seeded from the latest required times and clustered by location within half a stage delay, cells are sized for their load, and the root driver may be upsized but never cloned (specification, Critical trees).
     - ``tests/unit/test_critical_trees.py`` (a 141-select tree whose shallowest selects are critical: no near-WNS select later than stock, worst critical slack no worse); the three starts' plans, where every pointer tree on a worst path is refused by these rules (release 3 record)
   * - R29
     - Leaves ranked on required times that the rebuild changes: a select's required time follows the slew on its
       pin, so two leaves 30 ps apart can swap order.
     - moderate
     - Each load's required time is taken at its planned slew through a Liberty slew sensitivity, the tree is planned twice (stock slews, then the first plan's), and no load's planned slew may exceed its stock slew.
     - ``tests/unit/test_critical_trees.py`` (two selects 30 ps apart whose order the planned slews reverse)
   * - R30
     - A 500-sink broadcast with a dozen critical leaves in different branches would have about 70 cells
       replanned to serve twelve leaves.
     - moderate
     - Only tree cells on paths to critical loads are removed; each non-critical branch stays whole as one load of the new tree, and a cell that holds a dont_touch or macro load is pinned. The rebuild is priced and capped like any other.
     - ``tests/unit/test_critical_trees.py`` (a mixed tree whose non-critical branches keep their cells)
   * - R31
     - The setup step's upsizes of tree cells come before any rebuild and are never reversed, so either the tree
       cannot be rebuilt or the rule against trading moves breaks.
     - moderate
     - The critical rebuild is the first setup move on its tree's cells, a tree that carries an electrical miss is planned in the electrical step, and the specification's acceptance rule says that a rebuild may replace cells of kept moves, since it is judged against the state that holds them.
     - ``tests/unit/test_critical_trees.py`` (the critical step before any ranked move, a buffer grown by a kept upsize still removed)
   * - R32
     - Flow and routing thread counts that follow the make target's cores would route a frozen start or round 1
       differently on a larger machine.
     - moderate
     - The flow's thread count is fixed per configuration (``flow_threads``, 4 otherwise) whatever ``CORES`` is,
       and the tool's in its run configuration.
     - ``tests/unit/test_frozen_starts.py`` (``NUM_CORES`` at ``CORES=13``); CI's block at 12 and 4 route threads (``runs/thread-counts.md``, byte-identical)
