Placement after the outbound request decode
===========================================

Runs placement_request_decode (commit 578404d) and placement_merge_read (commit 0bb08ea),
both made by ``make route`` from a clean checkout and read at the end of placement. The
figures are the placement stage's own report at ss, with the wire estimate from the
extraction rules.

Cause
-----

With the corrected wire estimate the placed netlist of commit 358b950 missed setup by
1.431 ns at ss. Its worst path ran from ``u_sysbus_port.target_address`` through the
outbound window compares (5.8 ns with the high-fanout address buffers), the open-line match
and the request line select to ``u_outbound.line_words``, 31 cells in all.

The request fields stay loaded for two cycles, because sb_tready is low in the cycle after
a take. Outbound now decodes the windows and compares the open line's address in the cycle
that target_valid marks, and acts on the request in the next cycle. The open line cannot
change in a decode cycle, since decode and action never fall in the same cycle. An assertion
in outbound holds that, and the bench passed with it, 17 of 17 items.

The next placement (run placement_request_decode) missed by 0.989 ns. A list of the 1,024
worst endpoints at ss, grouped by start and end register, showed two more cones:

======================================================================== =========
Start to end                                                              Endpoints
======================================================================== =========
``u_posted_write.young_line`` to ``u_snoop_tags.posted_tag``              497
``u_sysbus_port.target_write`` to ``u_outbound.line_words``                247
``u_posted_write.young_line`` to ``u_posted_write.line_words``             192
``u_delayed_read`` entry ``prefetchable`` to ``prefetch_tag_address``      20
others                                                                    68
======================================================================== =========

Both line stores read a merging line's old words through the line select that the merge
itself decides, a 64-way read behind the match. A merge always lands on the open (young)
line, so the read now uses that line's own register. The posted tag store (64 tags of 27
bits) and its clock gate waited for the young-line match, because a tag loaded only when a
merge opened a line. The tag of the free line at alloc_line now loads at every merge while
the ring has room, and only an opening merge sets the valid bit. Lines are freed only after
their acknowledge has cleared the valid bit, so the free line's tag is never in use. Two
assertions in snoop_tags hold that, and the bench passed, 17 of 17 items. An assertion
weakened by hand in a scratch copy failed the bench, so the bench does run them.

Results
-------

================================ =========== =========== ===========
Figure at placement, ss          358b950     578404d     0bb08ea
================================ =========== =========== ===========
HCLK worst slack                 -1.431 ns   -0.989 ns   -0.684 ns
HCLK total negative slack        -569.9 ns   -339.4 ns   -15.0 ns
Endpoints missing before repair  2,424       2,300       197
PCLK worst slack                 +2.500 ns   +1.043 ns   +1.936 ns
================================ =========== =========== ===========

The worst path at 0bb08ea runs from a delayed-read entry's busy flag through the entry
arbitration and the prefetch address increment to ``u_delayed_read.prefetch_tag_address``.
It was left for the clock stage's repair, since the run went on to routing.

The mutants check on 0bb08ea caught 28 of 30 and 18 of 20. The survivors are 17, 103 and
105, which are the three argued equivalent beside the bench's D6, B2 and H6 cases under an
earlier numbering, and 22, a prefetch tag valid bit stuck at set, which had not been drawn
before.
