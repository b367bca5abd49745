Closure, second round: merge window, entry table, rebuffer chains and repair on the guides
=========================================================================================

The first closure round ended at global route with -1.39 ns at ss on internal paths
(run record closure_ports_tree). This round worked those paths at their causes, judged each
fix at placement, the clock stage or global route, and ran two full passes up to the ECO
round. Neither pass reached sign-off: the first (run full_pass_port_buffers, commit 51e8591)
was in the ECO round's reroute when its machine was replaced and its build folder was lost,
so every figure below is the one read off its logs while it ran, and the logs themselves
are gone. Every figure is at ss in the functional mode on the flow's own parasitics unless it
says otherwise.

Merge window
------------

Global route of run closure_ports_tree had its worst path into
``u_delayed_read.merge_hit_2`` at -1.39 ns, through a 45-cell borrow chain. The merge window
test subtracted the entry's base line from the request's 27-bit line and compared the
difference with eight. It is now written as two equality tests on the upper 24 bits, against
the base's upper bits, or against those bits plus one when the request's low three bits lie
below the base's, with the increment formed bit by bit from AND terms instead of a carry
chain (commit 51e8591). A yosys SAT miter against the subtract proved the
hit and the distance equal for every input, and the same miter failed on a variant with
``<=`` in place of ``<``. The bench passed 17 of 17.

Rebuffer chains
---------------

After the clock stage's setup repair, ``repair_timing`` had strung 26 rebuffer cells in
series on ``entry[2].candidate_slot``, which then missed by 0.044 ns. The clock stage now
removes every chain of three or more rebuffer cells by name and repairs setup again without
buffering. On that endpoint the slack went from -0.044 to +0.20 ns at the placement
estimate. ``remove_buffers`` runs only when the list is not empty, since with no argument
it strips every buffer, the clock tree too.

Entry table
-----------

The placement of run full_pass_port_buffers missed by 0.470 ns on paths from
``head_slot`` and ``stream_entry`` into the entries' ``kept``, ``valid`` and
``candidate_slot`` bits and into ``prefetch_tag_address``, 28 to 52 cells deep. The next
candidate slot was searched after the launch decision, and the launch line was added up
after the pick of the launching entry. Commit 45e2f15 searches the next candidate for both
outcomes of the launch ahead of the decision, so the launch only selects, and adds each
entry's launch line (``address + candidate_distance``) ahead of the pick. An entry only ever
launches its own candidate, so the ``launch_slot`` port went. yosys ``equiv_make`` and
``equiv_induct`` proved the module equal to the one of the previous commit (2,197 of 2,197
equivalence cells) and left 18 unproven on a variant that searched the wrong vector. The
bench passed 17 of 17, and the coverage and mutant groups passed on 45e2f15.

Repair on the guides
--------------------

Setup fell from +0.17 ns after the clock stage to -1.60 ns (TNS -519 ns) at global route in
run full_pass_port_buffers, with the worst path in ``u_pci_port.outbound_fifo`` from the
write pointer's decode into ``words[*][33]``, where buf_2 cells drove long wires. Routing
now repairs design rules and setup on the global-route guides (``global_route
-start_incremental``, ``repair_design``, ``repair_timing -setup -setup_margin 0.1``,
``detailed_placement``, ``global_route -end_incremental``) ahead of antennas and detailed
routing (commit 2fa59c1). On that run's clock-stage database, on two threads:

======================================== ======================= =======================
Global route                             Before                  After repair on guides
======================================== ======================= =======================
Setup, worst / TNS                       -1.60 / -519 ns         -0.46 / -6.88 ns
Gate enables, worst                      not recorded            +0.17 ns (byte_enables)
Cells resized / buffers / clones         none                    1,036 / 170 / 10
Time                                     none                    34 minutes
======================================== ======================= =======================

What was left were the entry table's ``candidate_slot`` and ``prefetch_tag_address``, which
commit 45e2f15 restructures.

Full pass at 51e8591
--------------------

Run full_pass_port_buffers, ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
51e8591 (merge window changed, the old entry table, the tree of run closure_ports_tree, no
repair on the guides):

==================================== ===============================================
Stage                                Figures
==================================== ===============================================
Synthesis                            54,698 cells
Placement                            HCLK -0.470 ns, TNS -13.84 ns; PCLK +2.077 ns;
                                     HPWL 2.82 m
Clock stage                          balance target 4.184 ns, sinks 3.848 to
                                     4.165 ns; 5 rebuffer cells removed; +0.17 ns,
                                     TNS 0 after repair; hold +0.02 ns
Global route                         5.05 m, no overflow; setup -1.60 ns, TNS -519 ns;
                                     hold -0.07 ns
Detailed route                       0 violations in about 45 minutes; antenna rounds
                                     to 0
ECO, functional repair               -1.15 / TNS -48.5 ns to +0.06 ns / TNS 0 on the
                                     routed extraction (96 cells resized, 11 buffers,
                                     64 hold buffers)
ECO, shift-mode hold                 -1.33 to +0.05 ns (273 buffers)
ECO, reroute                         stopped with the machine
==================================== ===============================================

A second pass (commit 45e2f15 with 2fa59c1 pulled in, on the tree of run
closure_ports_tree) placed at -1.271 ns, TNS -108 ns, with a new worst path from
``u_posted_write.be_read_address`` to ``u_outbound.be_read_address`` (30 cells) and the entry
table's ``busy`` to ``candidate_slot`` at -0.824 ns (45 cells, from 52). After the clock
stage it read +0.29 ns, TNS 0, with no rebuffer chain, and global route -2.228 ns
(TNS -948.8 ns, 1,981 endpoints, worst ``sb_maddr[19]``) before the repair on the guides.
That repair and the new tree of run clock_tree_hub on the same placement were running when
the machine was replaced, and their results were lost.

Not run
-------

Sign-off on either pass, the views and the project's layout checks. The closing pass of
the current flow is run record full_pass_hub.
