phb_buffer specification
========================

phb_buffer is the posted-write and delayed-read coherence buffer of a PCI host bridge. It sits between the snooping 64-bit system bus of a two-core processor, on its north edge, and the 32-bit, 66 MHz PCI interface unit on its south edge. Inbound PCI writes are posted into 32-byte lines and written to the system bus as snooped line writes. Inbound PCI reads are delayed transactions served from a prefetch buffer. Outbound core writes are merged into lines and drained to PCI. There is one instance per chip, built as one flat level on sky130_fd_sc_hd with seven SRAM macros, at 80 MHz on the system-bus side. It was planned at about 38,000 placed cells and synthesizes to 54,969 cells at LINES = 48 (see Throughput and sizing).

The ports, their protocols, the registers and the outcome wherever two requests meet are given in phb_buffer interface, and this document does not repeat them. Here we describe how the block works inside, the rules it keeps, and how it is built. The staged prefetch (2 x v0 lines, then more as lines are delivered) and the adaptive write merging follow the scheme of Cai Fei, Shen Haihua and Gao Xiang, "Design and implementation of the north bridge of the Godson-2 prototype system".

Data flow
---------

Inbound posted writes
~~~~~~~~~~~~~~~~~~~~~

Every inbound command (WADDR, WDATA, RADDR and REND) is pushed on the PCLK side into ordered_fifo, a dual-clock FIFO of 16 words, at the edge that takes it. The HCLK side pops it in PCI order. A WADDR sets the write address, and each WDATA is placed in the lower or upper half of a 64-bit word by address bit 2. The repacked word is merged byte by byte into the youngest open line of the posted buffer. Its data goes to posted_data_lo and posted_data_hi, and the open line's 32 byte enables are kept in flops and written through to byte_enables with each merge, so merging does not read the macro.

The youngest open line is closed when:

* all 32 of its bytes are written,
* its age limit runs out, (AGE + 1) x 4 HCLK cycles after it opened,
* a write to another line arrives (after a WADDR, or a burst crossing into the next line),
* a snoop read or claim from another master hits it (rule 5),
* a RADDR, or an outbound read completion, reaches the head of ordered_fifo.

The last condition keeps a read from waiting for the age limit behind a short status write (design review, O5). With one open posted line and nothing else held, the entry's first system-bus read is requested within 40 HCLK cycles of the RADDR being taken, at any age limit, when the bus grants every 9 cycles and answers within 8. The worked sum is about 5 cycles for the crossing, up to 2 while the merge of a write just ahead reaches the delayed-read entries (rule 10), 2 to close and request the line, 9 for its grant, 8 for its response and 3 to release the read, 29 in all. Closed lines are written to the system bus in the order they were opened, one line write at a time. A line write that is retried is requested again before any later line, so the lines become visible in PCI order. Full lines are issued without reading byte_enables, and partial lines read their enables on port 1.

Delayed reads
~~~~~~~~~~~~~

The block tracks LINES/8 delayed-read entries, six in the block as built (LINES = 48). Each entry owns a slice of 8 lines of the prefetch buffer and uses it as a ring. A RADDR that matches no entry allocates a free one and is answered with RETRY. The entry first requests 2 x v0 lines from the line of the read address on, where v0 (1 to 4) is the number of lines PCI drains during one system-bus read, taken from CONTROL.V0_MINUS_1 at allocation. Outside the inbound prefetchable window, or with CONTROL.PF_EN low, it requests only the addressed line.

When the device repeats the read and the first line is ready, the entry streams. Read-out takes 64-bit words from port 1 of prefetch_data_lo and _hi and pushes 32-bit words into response_fifo, HCLK to PCLK, each with the entry number and the entry's stream count. A line is delivered when its last word is pushed into response_fifo. Each line delivered frees its ring slot, and the entry then requests one more line into that slot, so at most 2 x v0 lines are ahead of the delivery point and a stream of any length runs in its 8-line slice.

When the device ends the transaction, the PCLK side sends REND through ordered_fifo with the number of data phases the device took. The HCLK side frees the entry and discards its leftover lines. A slot whose fill is still in flight when the entry is freed is held as dropped until the data arrives, and a new transaction in that entry does not fetch into the slot before then, so late data never lands on top of a newer fill. A fill that was requested but not yet granted when its entry is freed is still issued, and its data is dropped in the same way. Freeing also clears the entry's refetch marks (rule 8). Words that the PCLK side finds in response_fifo with another entry number or an old stream count are dropped, so words left over from one device never reach the next (design review, L4).

Each entry has a discard timer, which every RADDR that allocates or matches the entry restarts, including the RADDRs that the PCLK side retries at once (below). An entry whose read is not repeated within 2048 HCLK cycles is freed by it. Once the entry streams the timer stops, and the REND frees the entry. The timer runs again while the entry's stream is held (below).

A RADDR can wait in ordered_fifo and posted_write behind WDATA that need a free posted line, so the PCLK side bounds the wait for its first word itself. A RADDR that has no answer in the 15th PCLK cycle after the edge that took it gets a RETRY from the PCLK side, and a REND marked late goes into ordered_fifo behind it, in a cycle in which pci_in_ready is held low for it. HCLK still answers the RADDR. A late REND that arrives before the answer's first word has issued turns the answer into a RETRY, which the PCLK side drops, and the entry keeps its lines.

If the stream has started, HCLK stops issuing at the late REND and keeps the entry, and the PCLK side parks the stream. It leaves the first word at the head of response_fifo, with the words behind it (at most 16, since nothing is taken from the FIFO meanwhile). The device's next RADDR to the same address gets the parked words at once and goes into ordered_fifo marked as the stream's resume. HCLK goes on with the stream when the resume reaches it, behind every write taken before the repeat. A device whose RADDRs always wait behind writes for longer than 15 cycles still gets its data this way, one try after the stream has started.

A park is dropped with a void REND in three cases. The PCLK side takes a write into one of the four lines from the read address on, which hold every word that can be parked. Or HCLK sees a snoop that invalidates one of those lines at any time after the stream began, and tells the PCLK side through a two-flop synchronizer. The PCLK side can park before HCLK has decided the late REND, so HCLK raises this void for the owner's live stream as well as for a parked one. The snoop takes up to five flop stages (three HCLK, two PCLK, about 60 ns) to reach the PCLK side, and a repeat taken within that time still gets the parked words, as a stream gets the words already in response_fifo. Or the entry's discard timer, which runs while the stream is parked, expires, and HCLK voids the park in the same way.

At a void REND after a write or a snoop, HCLK keeps the entry and rewinds it. The entry throws its lines away as at a free, its ring starts again at the read address, and it fetches again once every posted line taken before the void REND is visible, so the device's next repeat is answered from fills that see the write. A snoop is handled as rule 8's first hit, which spends the refetch. The entry then fetches only the addressed line, which it keeps when a snoop hits it in turn, and the next stream delivers that line alone and ends with DATA_LAST, as with a kept second fill. No snoop voids the park of that stream. A core storing to the line in a loop can therefore no longer starve a read whose every RADDR is late. At a void REND after the timer has expired, HCLK frees the entry. For example, with a flood of inbound writes and a core storing to line 0x8000 about every microsecond, a read of 0x8018 loses its first held stream to a store, and the next held stream of the rewound entry gives the device the two words of that line.

Writes to lines further on reach HCLK ahead of the resume, and their merges invalidate the streaming entry's lines there (rule 10). While the stream is parked its head line stands still, so a merge is judged from that line rather than from the request address, and only the lines from the written one on are fetched again.

While an answer is owed or a stream is parked, every other RADDR gets RETRY at once. It goes into ordered_fifo marked, and HCLK restarts the discard timer of the entry that it matches, or allocates a free entry for it, and answers nothing. A device that keeps repeating its read within the discard time therefore never loses its entry, whether or not its stream is parked. A park that nobody repeats can keep other RADDRs retried for up to 2048 HCLK cycles after the late RADDR reached HCLK.

Outbound
~~~~~~~~

A core request on the target port is decoded against the I/O window, then the non-prefetchable memory window, then the prefetchable memory window. Writes inside the prefetchable window are merged into the youngest open outbound line while they fall in it and none of their enabled bytes is already written there. The line is closed by the age limit, by a write that does not merge, by a non-prefetchable or I/O write, by any read, and at once when CONTROL.MERGE_EN is low. Closed lines drain to PCI in order through outbound_fifo (HCLK to PCLK, 16 words), and a run of contiguous closed lines goes out as one memory write burst.

Non-prefetchable memory writes, I/O writes and reads are not merged. Each enabled double word becomes a PCI transaction of its own, with its byte enables, in order with the rest. Memory writes are posted. I/O writes and reads are non-posted (rule 12). The PCLK side keeps the one non-posted transaction in flight in a one-entry slot, reissues it when the PCI interface unit answers pci_oc_retry, and lets later memory writes pass it meanwhile. A read's status and data return through ordered_fifo, behind the inbound commands taken before them, and the completion is returned to the core once the posted lines ahead of it are visible (rule 4).

Throughput and sizing
~~~~~~~~~~~~~~~~~~~~~

The block must move one PCI data phase per PCLK for bursts of any length, provided the system bus grants a line every 9 HCLK cycles. The worked numbers below show why it can.

Inbound writes. A data phase every 15 ns brings 4 bytes, so a 32-byte line fills in 8 x 15 = 120 ns, or 9.6 HCLK cycles. The bus takes a line every 9 cycles (112.5 ns), so the posted buffer drains about 7% faster than PCI fills it and does not back up. The HCLK side pops ordered_fifo at up to 80 M words/s against 66.7 M words/s arriving. An outbound read completion also enters ordered_fifo and needs a PCLK cycle with no inbound push. During a long burst pci_in_ready is held low for one cycle, the 16th PCLK cycle after the completion's pci_oc_valid, and the completion goes in during that cycle, so a burst loses one data phase for each completion status. Because a line write is requested only after the previous one has its response, the rate also needs the fabric to answer a line write within 8 cycles of its address phase (the next request goes out at the response edge and is granted one edge later at the earliest).

Inbound reads. Take a system-bus read, from the block's request to the last beat in the prefetch macro, of 200 ns. PCI drains 200 / 120 = 1.7 lines meanwhile, so v0 = 2 (the reset value) and the entry starts with 4 lines. The refill for line k + 4 is requested when line k is delivered. PCI needs it only after lines k + 1 to k + 3, that is 3 x 120 = 360 ns later, and the refill takes at most one grant interval (112.5 ns, since refills of the streaming entry go first) plus the 200 ns read. In general a refill has (2 x v0 - 1) line times against one system-bus read of at most v0 line times. One v0 covers the read in flight and the other keeps PCI busy meanwhile, with at least v0 - 1 line times and the contents of response_fifo left over for a late grant. With only v0 lines ahead, PCI would wait about one read time on every refill.

Outbound writes. Port 1 of the outbound macros gives a 64-bit word per HCLK, two PCI words, against one PCI word per PCLK taken, so outbound_fifo stays full during a burst.

Sizing. LINES, the line entries of each inbound buffer, was planned at 64, and 48, 56 or 64 are accepted, because slices are 8 lines. A slice must hold the whole prefetch window, 2 x v0 = 8 lines at v0 = 4, so a ring slot is reused only after its line was delivered. The macros hold 64 lines at any LINES, so LINES moves only flops: 2 x LINES tags of 27 bits (3,456 bits at 64, 2,592 at 48) and the entry table. The statement of work gives about 38,000 placed cells, the plan's estimate from its unit sizes, and LINES was to be set after the first synthesis to the accepted value nearest that. That synthesis (flat, ss corner, run record First synthesis) gave:

====== ====== =============== ========== ============
LINES  Cells  Cell area (um2) HCLK flops Gated share
====== ====== =============== ========== ============
64     63,067 486,256         9,520      92.3%
56     59,242 456,426         8,880      91.9%
48     54,663 424,972         8,240      91.5%
====== ====== =============== ========== ============

Each step of 8 lines moves about 4,200 cells and 640 HCLK flops, mostly tags and comparators. Every accepted size came out well above the plan, because the unit estimates were low (see Units). The block is built at LINES = 48, the smallest accepted size, and tracks six delayed reads, and even so it is larger than planned. The synthesis of the third full pass counted 54,969 cells at LINES = 48 (run record full_pass_channels), about 1.4 times the planned 38,000 placed cells. By area the plan holds better. With every flop counted as its scan twin, the first synthesis came to about 483,000 um2 at 48, and the floorplan check of the third full pass found 476,602 um2 of cells with scan (run record full_pass_channels), against the 475,000 um2 that the outline was sized from. The cell area figures are for the standard cells alone, without the macros.

Ordering and coherence rules
----------------------------

These rules are the block's main job. They are model-checked in Murphi (see Protocol models below). Rules 1 to 9 are the plan's, and rules 10 to 13 were added after the second review of the plan.

1. Posted lines reach the system bus in PCI order. A write merges only into the youngest open line, never into an older one, so one address can sit in two lines at once.
2. A delayed read issues its first system-bus read only after every posted line received before the RADDR is visible, that is its address phase ended without retry. The entry records the posted received count at the RADDR and waits until the visible count passes it.
3. Delayed-read data goes to PCI only after every outbound memory write accepted before that line's fill address phase has been handed to the PCI interface unit. Each fill records the outbound accept count at its address phase, and read-out of that line waits until the drain count passes it. A first line held by this gets RETRY, a later line STOP. While the link is down the drain count is held at the accept count, so after a PCLK reset of any width the two are equal once the link is back, and the rule waits only for outbound writes accepted after that.
4. An outbound read completion is returned to a core only after every posted line received before it is visible.
5. A snoop read or claim from another master that hits a pending posted line gets retry, and the line is closed to merging. The cores retry until the line is written in order. A snooped write from another master (a line write with data, not a claim) that hits a pending posted line is not retried and does not close it, because either order of the two writes is coherent.
6. A snoop castout is never retried. Our own line write to that line was retried by the core that is pushing it, and retrying the push would livelock both.
7. The block ignores the snoop of its own read. The snoop of its own line write never retries it, but invalidates matching prefetched lines and fills in flight, so our own posted writes clear stale prefetched copies when they become visible. A refill whose request still waits at the bus port is not a fill in flight, since its read comes after the snooped write, so no snoop drops it. This invalidation goes through the same path as a core's snoop and counts as the hit of rule 8.
8. A snoop write, castout or claim from another master that hits a prefetched line invalidates it. A fill in flight for that line is dropped on arrival and fetched again once. Rule 11 decides whether that second fill may be kept when it is snooped in turn. A kept second fill is delivered as the next line of the current transaction, which then disconnects, because its data was coherent at its own address phase and a core storing to the line in a loop can no longer starve the read. A line whose data has already arrived is treated like a fill in flight when a snoop hits it: the first hit throws it away and spends the refetch, and a later hit keeps it only under rule 11.
9. The tag of a line enters the compare no later than the edge at which its system-bus request is first driven, so a snoop ordered after our request always compares against it.
10. Every inbound command passes through ordered_fifo, so the HCLK side sees them in PCI order, and a RADDR is decided only after the merges of the writes ahead of it have reached the entries, up to 2 HCLK cycles after the last merge. When an inbound write is merged into a posted line whose address lies in the prefetch window of a delayed-read entry (the lines of its 8-line slice that it has requested or holds), that entry's lines from that address on are invalidated, a fill in flight for them is dropped on arrival, and the entry's next fill, first or refill, waits until the posted line holding the write is visible (a barrier on the posted visible count, as in rule 2). The merge acts only on the 8 lines from the entry's request address, so once an entry streams, a fill (refill, refetch, or reissue after a bus retry) of a line that a posted line taken before the RADDR that streams still holds also waits until that posted line is visible. HCLK keeps the posted lines that are pending at that RADDR, or at the repeat that resumes a parked stream, as a mask, and drops each from it once it is visible. A fill of the streaming entry waits at the bus port while its line equals the tag of one of them, and goes out from the cycle after a compare that finds none. Fills of other lines do not wait, so posted lines of other addresses leave the stream's rate alone. A device therefore always reads its own earlier write, and a refill never fetches a line whose newer data is still posted. Lines dropped by this rule do not spend the refetch of rule 8.
11. A second fill that is snooped, in flight or after its data has arrived, is kept only if, at its address phase, every earlier line of the current transaction had already been delivered, so that it was the next line to deliver. Otherwise it is dropped and fetched again. Delivered means pushed into response_fifo.
12. Outbound I/O writes and outbound reads are non-posted. They are forwarded one at a time, in order behind earlier outbound writes, and are left out of rule 3's accept and drain counts, which count outbound memory writes only. While the PCI interface unit retries a non-posted request, it waits in the slot and later memory writes may pass it. A later non-posted request waits until the slot is empty.
13. System-bus requests are granted in this order: refills of the entry now streaming to PCI, then posted line writes, then first prefetches of other entries in turn. A refill held by rule 10 does not request, so posted line writes take those grants. The bus port holds a request until it is granted, so it loads no posted line write while the streaming entry reads out a line, whose refill is raised a few cycles after the line is delivered. After 16 consecutive posted line writes granted while a first prefetch whose rule 2 barrier is met was waiting, one first-prefetch line is granted next.

Rule 10 is what makes a device see its own write. Suppose a device reads at line B and gets RETRY, so its entry fetches B to B + 3. Before repeating the read, the device writes B + 2. Rule 2 ordered only the entry's first fetch, and rule 7 clears the stale copy only when the posted line reaches the bus, so without rule 10 the repeated read would stream the old B + 2. With it, the merge invalidates B + 2 and B + 3 in the entry, and their refetch waits until the posted line is visible. A streaming entry's refills outrank posted writes, so without the check on its fills a refill of a line beyond the first 8, say B + 10, could pass a posted write to that line taken before the repeated RADDR.

Rule 12 avoids a deadlock with a PCI-to-PCI bridge. Such a bridge can hold an outbound I/O write on its secondary bus until its own inbound read completes. If that read's data waited for the I/O write under rule 3, neither would finish.

The fills depend on one property of system-bus arbitration that the block cannot enforce, so it is a requirement on the fabric (phb_buffer interface, System bus). When a core retries one of our address phases because it holds the line modified, the core's castout of that line is granted before our request is granted again, and after that castout our reissued request is granted before the same core's next claim of the line. Without the second half, a core that claims, stores and casts out in a loop can retry one of our fills forever, and none of the rules above prevents it. Posted line writes do not depend on it, because the core's claims hit the pending posted line and are retried (rule 5).

Snoop pipeline
--------------

The bus samples the snoop response three edges after the snoop. The pipeline is built around that and the single-cycle compare.

======== ==================================================================================
Edge     Action
======== ==================================================================================
0        sb_svalid, sb_saddr, sb_scmd and sb_ssrc are sampled into the port flops. The
         tags compared are those after this edge, including any tag written at it.
0 to 1   sb_saddr fans out to the 2 x LINES comparators (27 bits each), qualified by each
         line's state (pending posted line, valid prefetched line, fill in flight), with a
         64-input OR for each buffer
1        hit vectors captured, with the retry decision (a posted hit by a read or claim
         of another master)
2        sb_sretry flop in u_sysbus_port loaded, hit posted lines closed to merging, and
         prefetch invalidations applied to valid lines and fills in flight
3        the fabric samples sb_sretry
======== ==================================================================================

The line under read-out is never invalidated, because part of it has already gone to PCI and its data was coherent at its fill's address phase, so it is delivered whole. A posted line that became visible between edges 0 and 2 can still draw a retry, which costs the core one more attempt and nothing else.

Where the snoop's effect at edge 2 meets another update of the same slot or line at that edge, the outcome is as follows. The pipeline model checks each case.

* An invalidation wins over fill data arriving at the same edge. The data is dropped, and the line is fetched again under rules 8 and 11.
* A new fill allocated to a slot wins over an invalidation that was computed at edge 1 on the slot's old contents, because that snoop was ordered before the new request. The new fill stays live.
* A line delivered at the edge of its invalidation still goes out, because its data was valid when the hit was computed.
* A snoop hit closes the posted line at edge 2. A merge that lands at edge 2 itself can still go into the line, because it was decided before the response was given, and any later merge opens a new line. The closed line is retried and written in order either way, so where an edge-2 merge lands is free (phb_buffer interface, Where requests meet).

The compare path is about 4.5 ns at ss against a 12.1 ns cycle (see Timing budgets), so the pipeline has no stall or bypass.

Request priority and fairness
-----------------------------

u_sysbus_port picks one request per address phase by rule 13. Refills of the streaming entry come at most one per 120 ns and are granted ahead of everything, so the streaming entry gets the lines it needs even with eight entries waiting (design review, L3). Posted line writes come next, which keeps the posted buffer draining at PCI rate. First prefetches of other entries take turns in entry order.

The fairness rule grants one first-prefetch line after 16 posted line writes. At the specified rate 17 grants take 17 x 9 = 153 cycles, and PCI supplies 16 lines in 16 x 9.6 = 153.6 cycles, so posted writes still keep up while a waiting read gets a line in every 17 grants (second review, S6). At most two address phases of the block are without a response, and a line write is not requested while the previous one lacks its response.

Clocks
------

======= ====== ================= ============================== ===========================================
Clock   Port   Period            Source                         Runs
======= ====== ================= ============================== ===========================================
HCLK    hclk   12.5 ns (80 MHz)  clock generator, southwest     system bus, buffers, tags, registers,
                                 corner                         HCLK sides of the FIFOs
PCLK    pclk   15.0 ns (66.7 M)  PCI interface unit, south edge PCLK sides of the FIFOs, PCI port flops
SCLK    sclk   40.0 ns (25 MHz)  test controller                scan shift on both trees
======= ====== ================= ============================== ===========================================

HCLK and PCLK are asynchronous. The only crossings are ordered_fifo, response_fifo and outbound_fifo (Gray pointers through three-stage synchronizers, data held in the writer's flops), the reset catchers and the blocked and link flags (see Resets), the STATUS bit that reports the PCLK side ready, and the register port's reg_req. The clock muxes hclk_mux and pclk_mux select SCLK when scan_mode is high.

Resets
------

Each domain has an active-low reset, hreset_n for HCLK and preset_n for PCLK. Each raw reset clears only its domain, through that domain's reset synchronizer, with assertion asynchronous and release after two edges of the domain's clock. hreset_n is also the system bus's reset, so the fabric and the cores' bus interfaces reset with it and no bus tenure spans it. preset_n can be asserted alone in mid-traffic, and so can hreset_n while PCLK runs on.

A reset of one domain reaches the other only synchronously. For domain A's reset seen in domain B:

* A catcher flop, clocked by B, is set asynchronously by A's raw reset and held while it is asserted. Its D input is zero, so the first B edge after A's reset ends clears it. A pulse of 1 ns is therefore seen by B for at least one B cycle. The catcher is the only flop on B's clock that sees A's raw reset.
* A two-stage synchronizer in B samples the catcher. While it reports A in reset, B clears its side of the crossings synchronously on its clock (its FIFO pointers, pointer synchronizers, ready flags and stream state) and keeps its ready flags low.
* Pointer synchronizers have three stages and the catcher's synchronizer two. A Gray pointer that A's reset cleared asynchronously, perhaps in mid-change, therefore reaches B's logic one edge after B knows of the reset, or in that same cycle if its first stage resolves an edge before the catcher's. ordered_fifo's write pointer is the exception, since a PCLK reset does not clear it (see below).
* B raises its ready flags again only after the catcher has cleared, which it does only after A's reset has ended.

The side that was reset must also wait for the other side to finish clearing. A 1 ns pulse on A releases A after two A edges, and B may not have caught it yet, so A's pointer synchronizers could pick up B's old pointers, or a mix of old and cleared bits. Each side therefore keeps a blocked flag, high during its own reset, while it sees the other side's reset, and for three of its cycles after that. After its own reset the PCLK side also holds its flag high until it has seen the HCLK side blocked. The flag goes to the other side through a three-stage synchronizer that keeps sampling while the receiving side is in reset. A side leaving its own reset raises its ready flags only after it has seen the other side's blocked flag high and then low, and the other side's link flag high. After a PCLK reset the HCLK side waits in the same way for the PCLK blocked flag to rise and fall. The three cycles of settling keep the far side's blocked phase long enough to be seen by a side that leaves its reset two edges after the raw reset ends. Both sides are then linked, and the FIFOs' clear inputs are released.

Words already in ordered_fifo when PCLK resets are still drained on HCLK, because the posted writes among them were completed on PCI. Every command taken before preset_n is asserted is among them, since it goes into the FIFO at the edge that takes it. The FIFO's write pointer survives preset_n. The PCLK side clears it synchronously once it is out of reset and has seen HCLK blocked, and its blocked flag stays high until three PCLK cycles after that clear. HCLK freezes its view of the pointer at the fourth HCLK edge after preset_seen_h rises. That view is what the pointer synchronizer's first stage sampled two edges after the catcher's synchronizer first held the reset, so every push made up to one HCLK cycle (12.5 ns) after that edge is kept, and the pointer path may lag the catcher path by up to one HCLK cycle. At the other end, with PCLK at 15 ns, the cleared pointer reaches the synchronizer's output no earlier than the eighth HCLK edge after preset_seen_h rises, at least four edges after the freeze. HCLK drains at least until the freeze and then until its frozen view is empty, and it reads the live pointer again only after it has seen the PCLK blocked flag fall. HCLK unblocks only after that drain.

What each port does during each reset alone is given in phb_buffer interface, Resets. In short, an HCLK reset drops the posted and prefetch data, and the PCLK side ends the interrupted inbound burst with pci_in_stop (raised while the link is down with a burst open, lowered at the edge that takes the next WADDR, RADDR or last WDATA), discards WDATA up to the next WADDR or RADDR, answers a waiting read with RETRY, ends an outbound burst in progress with one word whose byte enables are all low, and takes and discards the status of a non-posted transaction issued before the reset. A PCLK reset frees every delayed-read entry, discards outbound writes and lines not yet sent, completes outbound reads with all-ones data and sb_cerr, and still writes to the system bus every WDATA taken before it. No port accepts a transfer while the logic behind it is in reset. In scan mode both internal resets and both catchers are held inactive.

Modes
-----

===== ========== ======== ============================================ ===================================
Mode  scan_mode  scan_en  Clocks defined                               Constraints
===== ========== ======== ============================================ ===================================
func  0          0        HCLK on hclk, PCLK on pclk                   constraints/phb_buffer_func.sdc
shift 1          1        SCLK alone, on both trees through the muxes  constraints/phb_buffer_shift.sdc
===== ========== ======== ============================================ ===================================

In shift the regional gates are forced on through its test enable (scan_en), and scan_out carries the chain outputs. In func each scan_out carries its chain's last flop and has no meaning, since the chains are stitched on the placed database.

Units
-----

The RTL has one module per unit. The plan estimated about 33,000 cells at LINES = 64 (column Plan), with scan, the clock trees and repair bringing the placed count to about 38,000, the size that the statement of work gives. The units came out larger than estimated, so the block is larger than planned even at the smallest accepted LINES (see Throughput and sizing for the measured size). The first synthesis (flat, ss corner, run record First synthesis) counted 63,067 cells at LINES = 64 and 54,663 at LINES = 48. For column Synth. each unit was synthesized alone at LINES = 64. Alone they add up to 69,369 cells, so the column compares units with each other and with the plan rather than splitting the flat count.

===================== ================================== ============================== =============================================== ====== ======
Instance              Clock and gate                     Region                         Function                                        Plan   Synth.
===================== ================================== ============================== =============================================== ====== ======
u_snoop_tags          HCLK, store under gate_tags,       north, under the snoop pins    2 x LINES tags in flops, comparators and OR     9,500  24,967
                      compare pipeline free                                             trees, snoop response
u_delayed_read        HCLK, gate_prefetch                middle (table, read-out),      LINES/8 entries, prefetch engine, snoop and     5,000  13,523
                                                         north (fill)                   rule 10 invalidation, discard timer, read-out
u_posted_write        HCLK, gate_posted                  middle (merge), north (issue)  repack, byte merge, line state and age,         4,500   5,286
                                                                                        in-order issue and reissue
u_outbound            HCLK, gate_outbound                middle (merge), south (drain)  window decode, merge and drain, non-posted      4,000  10,597
                                                                                        forwarding, completion order
u_sysbus_port         HCLK, free                         north, under the sb\_ pins     bus flops, request arbitration, retry reissue,  2,500   1,590
                                                                                        read-data routing
u_pci_port            PCLK, with HCLK write sides under  south                          ordered_fifo, response_fifo, outbound_fifo,     5,500  12,145
                      gate_prefetch and gate_outbound                                   non-posted slot, stream filter, reset bridging
u_register_port       HCLK, gate_registers               south, west end                reg_req synchronizer, registers                 1,200   1,141
u_byte_enable_store   HCLK, gate_byte_enables            middle                         arbitration of byte_enables                     400        91
u_clock_reset         all                                hub (gates), clock entries     hclk_mux, pclk_mux, six regional gates and      100        29
                                                         (muxes)                        their enable flops, reset synchronizers,
                                                                                        catchers
===================== ================================== ============================== =============================================== ====== ======

The flat count at LINES = 64 is about 1.9 times the plan's 33,000, and the first synthesis's 54,663 at LINES = 48 about 1.7 times. There are two causes. The plan's estimates for u_snoop_tags, u_pci_port, u_outbound and u_delayed_read were low, by factors of 2.2 to 2.7. The mapping also builds each flop enable and each XOR from two small cells (a nand2 and an o21ai) where one mux2 or xnor2 would do, which raises the count much more than the area. By area the plan holds (see Throughput and sizing).

The regional gates are gate_tags, gate_posted, gate_prefetch, gate_outbound, gate_byte_enables and gate_registers. Each is an sdlclkp behind the clock_gate wrapper with its test enable on scan_en. SRAMs, clock gates, clock muxes and synchronizers are reached only through their wrappers (sram_256x32, sram_1024x8, clock_gate, clock_mux, sync_cell).

The HCLK write sides of response_fifo and outbound_fifo sit behind gate_prefetch and gate_outbound, with the push in the gate's enable. As free flops they alone would take the gated share below 85% (design review, B3). The free HCLK flops are the bus port flops (393), the snoop pipeline, the FIFO read sides and their synchronizers, the reset logic and the arbiter. The plan put them at about 700 of about 8,000, or 91% gated. The first synthesis counted 699 free of 8,240 HCLK flops at LINES = 48, so 91.5% are gated against the 85% required (scripts/clock_gating_share.tcl, which also finds every macro clock pin behind a gate).

Memories
--------

================================ ================================== ============================ ============================= ===============
Instances                        Macro                              Port 0 (read-write)          Port 1 (read)                 Row, orientation
================================ ================================== ============================ ============================= ===============
posted_data_lo, posted_data_hi   sky130_sram_1kbyte_1rw1r_32x256_8  merge writes                 line issue to the bus         upper, R0
prefetch_data_lo, _hi            same                               fills from the bus           read-out to PCI               upper, MX
outbound_data_lo, _hi            same                               core writes                  drain to PCI                  lower, MX
byte_enables                     sky130_sram_1kbyte_1rw1r_8x1024_8  both buffers' enable writes  posted issue, outbound drain  lower, MX
================================ ================================== ============================ ============================= ===============

A line is four 64-bit words, and a word sits across a lo/hi pair at one address, bytes 0 to 3 in _lo and 4 to 7 in _hi. The address maps are:

=============== ===================================== =========================================================
Macro           Address bits                          Use
=============== ===================================== =========================================================
posted_data     7:2 line, 1:0 word                    64 lines
prefetch_data   7:5 entry, 4:2 ring slot, 1:0 word    8 slices of 8 lines, entries 6 and 7 unused at LINES = 48
outbound_data   7:2 line, 1:0 word                    64 lines
byte_enables    9 buffer, 8 zero, 7:2 line, 1:0 word  eight enables a word, 0x000-0x0FF posted, 0x200-0x2FF
                                                      outbound, 0x100-0x1FF and 0x300-0x3FF unused
=============== ===================================== =========================================================

The ports carry modest load. Port 0 of the posted pair takes at most one merge every 2 PCLK (2.4 HCLK cycles), and port 1 four reads per line every 9 cycles. Fills write four beats in four cycles, read-out reads one word every 2.4 HCLK cycles, and byte_enables takes one write per merged word from each side. When the posted and outbound sides write byte_enables in one cycle, the posted side goes first and the outbound side one cycle later.

The side pins matter as much as the faces. Port 1's upper address bits leave the bottom edge and its select and lower address bits the east side, and port 0's select, write enable and upper address bits the west side, so the channels beside each macro must reach them. The address and mask pins carry a 0.04 ns slew limit that no sky130 cell meets at ss (buf_16 gives about 46 ps into the bare pin). Each is held to 0.06 ns and listed under [[timing.macro_pin]] with that reason. The SRAM view measures slew from 10 to 90% and the cells from 20 to 80%, so 0.06 ns at the pin is 0.045 ns at a cell output. A buf_8 or buf_16 into the bare pin rises in about 0.046 ns, just too slow, so each pin is driven from a buf_12 with a buf_4 in front of it, both fixed within about 18 um of the pin before placement. OpenSTA takes no slew limit on a pin from an SDC, so the flow holds these pins to 0.06 ns through its copy of the SRAM view, and the project's macro-pin slew check (scripts/macro_pin_slew.tcl) measures them at ss and tt. The macros' Liberty is typical only (TT, 1.8 V, 25 C). Timing through them gets a 10% derate, and figures that rest on it are estimates. Read data leaves a macro about 0.4 ns after the falling edge, so it lands in a flop at the next rising edge with about 6.25 - 0.4 - 0.6 = 5.2 ns to spare (estimate).

Floorplan
---------

The core is sized from 44% starting utilization at 1.3:1 east-west, using the synthesized cell area with every flop counted as its scan twin. The derivation below uses the plan's estimate of 475,000 um2 of cells. The floorplan script, run on the 48-line netlist with its 476,602 um2 of cells with scan, gave a core of 2321.6 x 1787.0 um and a die of 2330.8 x 1808.8 um (run record full_pass_channels), the outline that the limits hold. The macros are 479.78 x 397.5 um (six) and 455.3 x 446.46 um (byte_enables), 1,347,550 um2 in all.

* Core area: (1,347,550 + 475,000) / 0.44 = 4,142,000 um2.
* Height: sqrt(4,142,000 / 1.3) = 1,785 um. Width: 1.3 x 1,785 = 2,320 um.

Three logic bands alternate with two macro rows, so each macro's ports face the logic that uses them. Each macro row is its tallest macro rounded up to 10 um (400 and 450 um). The logic bands share the remaining 1,785 - 850 = 935 um in the proportions 320 (north), 280 (middle) and 310 (south). The north band got the larger share once the tag store and its compares had grown by about a quarter in release 1.3, while the south band used less than a third of its area.

=============== =========== ==========================================================================================
Band            Height (um) Contents
=============== =========== ==========================================================================================
north logic     330         bus port flops under their pins, snoop pipeline, tag store and comparators under the snoop
                            pins, posted issue, prefetch fill
upper macro row 400         posted_data_lo, _hi (R0, port 1 north) and prefetch_data_lo, _hi (MX, port 0 north), hung
                            from the top of the row
middle logic    288         posted merge, prefetch read-out, outbound merge, delayed-read table, byte-enable
                            arbitration, the HCLK clock hub
lower macro row 450         byte_enables (MX) at the west end, outbound_data_lo, _hi (MX, port 1 south) under the
                            prefetch pair, standing on the bottom of the row
south logic     319         PCI port flops under their pins, PCLK sides of the FIFOs, outbound drain, register port
                            at the west end
=============== =========== ==========================================================================================

A west channel of 100 um between the core edge and the lower row carries the HCLK trunk and the register fields, so the trunk never crosses a macro. The trunk turns east below the upper row, so that row starts 40 um from the core edge. Its other gaps follow the traffic between the north and middle bands. The macros block met1 to met4 and met5 runs east-west, so every net between those bands must pass through a gap, and about 400 do (snoop address, tag addresses, compare results, completion data). The gaps inside each pair and the east margin are 70 um, and the centre gap, between the posted and prefetch pairs and under the tag store, takes the rest, 2,321.6 - 40 - 4 x 479.78 - 3 x 70 = 152.5 um. It also carries the clock spines from the hub to the north band. With four even gaps of 75 um and a west gap of 100 um, the global route of run release_1_3g overflowed there (run record release_1_3). The outbound pair stands under the prefetch pair, so both rows share their channels, and byte_enables sits at the west end beside the register port, leaving about 667 um between it and outbound_data_lo open to cells.

No macro touches the core edge, and each gap beside a macro is 14 um or more, so the rows in it get taps. Each macro has a 5 um halo. The gaps inside a pair carry the east-side pins of one macro and the west-side pins of the other. Each channel between macros of a row gets a soft blockage over its whole length, because the placer would otherwise fill the channel (it put the snoop tag store into the centre channel when only the mouths were blocked) and global routing would overflow there. Repair and clock buffers may still stand in the channels. The floorplan script finds macros and pins by query and places them from these rules, and the CI floorplan check holds the placed design to them.

Every port has a buffer, which the placement script finds from the port's pin, puts on the nearest free site beside it and fixes before global placement, so the port logic is pulled toward the pin and the port net stays a few micrometres long. In the third full pass, where the placer alone chose, the buffers of sb_mack and sb_mretry went about 830 um from their pins, into the middle band. The floorplan check holds every port buffer within 50 um of its pin.

The registers that a port's logic reaches (430 on the system bus and 249 on the PCI side at LINES = 48) should stand in the band under their pins. With the port buffers fixed, all 249 PCI port registers and 237 of the 430 system-bus ones land there. Three ways of holding the rest failed. With regions over the whole north and south bands the global placer kept every other cell out of them and packed the rest of the logic into the middle band, where global routing did not converge. With strips 40 um deep under the pins it diverged (GPL-0305). With every port register fixed under its pins during global placement, placement setup at ss improved from -1.14 to -0.07 ns, but global routing overflowed along the north edge (365 gcells) and setup there fell from -1.39 to -2.53 ns. The floorplan check reports how many port registers stand in their band and holds nothing.

Pins are on met2 (north and south edges) and met3 (west edge).

============================ ====== ==================================================
Pins                         Edge   Place
============================ ====== ==================================================
sb_m\*, sb_w\*               north  over the posted pair
sb_s\*                       north  over the centre gap, above the tag store
sb_r\*                       north  over the prefetch pair
sb_t\*, sb_c\*               north  east end, toward the outbound side
pci_in\_\*                   south  west half
pclk, preset_n               south  middle
pci_rd\_\*                   south  east of the middle, up to the outbound pair
pci_ob\_\*, pci_oc\_\*       south  under the outbound pair
hclk, hreset_n, sclk         west   south end
reg\_\*                      west   along the south band
scan\_\*                     west   just above the south band
============================ ====== ==================================================

The north edge carries 393 signals (about 5.9 um apart), the south edge 159 and the west edge 94.

Clock trees
-----------

HCLK enters at the southwest corner, and most of its loads (tags, macro clock pins, bus port flops) are in the north half, up to about 4 mm of Manhattan path from the root. The clock wires have little resistance (0.23 ohm/um against 0.175 fF/um on met4 in the clock stage's estimate, run record clock_tree_hub). A clkbuf_16 stage therefore costs about 0.2 ns of its own plus about 1.1 ns/pF of the load it drives, wire included, and its output slew adds to the next stage's delay. The sdlclkp_4 gate costs about 3.3 ns/pF. A repeater splits a load but adds its own 0.2 ns, so it pays only where slew would otherwise break a limit. The HCLK tree is therefore built with as few stages as its loads allow, and the gates are kept lightly loaded. The clock stage builds it by hand from the rules below, and the tree builder makes the PCLK tree only.

============== ========= ================================================ ===========================================
Stage          Cell      How many                                         Where
============== ========= ================================================ ===========================================
port buffer    buf_4     one (input1)                                     beside hclk
root           mux2_4    one (hclk_mux)                                   beside hclk
trunk          clkinv_8, two (hclk_trunk_0 and hclk_trunk_1)              beside hclk_mux
               clkinv_16
regional gate  sdlclkp_4 six                                              in a row at the hub, 16 um apart
region driver  clkbuf_16 one for every ten spines of a gate with more     beside its gate, and 8 um south of the hub
                         than four spines, and of the free flops. The     for the free flops
                         north spines of a gate have drivers of their
                         own for each north point. Spines that leave
                         side by side share one. A west north driver
                         of more than three spines is a clkinv_16.
spine          clkbuf_16 one for each cluster of cell sinks and each      up to 100 um out from the hub toward its
                         SRAM clock pin, a repeater every 2 mm, one       cluster, or at the west or centre north
                         more for the far half of a spine over 310 fF     point for a spine into the north band
                         or 450 um of leaf spread, and again for a
                         spine still over 380 fF or 450 um, a
                         clkinv_16 behind a clkinv_16 driver
leaf           clkbuf_16 one for about 20 sinks of a cell spine           at the centre of its sinks
pin buffer     clkbuf_16 one at the end of each SRAM clock pin's spine    beside the pin, which it drives alone
balance        clkbuf_4  as many as an early spine needs                  ahead of the spine's buffer
skew           clkbuf_4  as many as a spine that is early after routing   ahead of the spine's buffer, after routing
                         needs (one in run release_1_2c)
============== ========= ================================================ ===========================================

A clkinv_16 beside hclk_mux, fed by a clkinv_8 there so that the clock keeps its sense, drives the whole trunk, up the west channel (about 1,015 um) and east along the north edge of the middle band (about 1,096 um) to the hub, 20 um below the centre gap of the upper row. A clkbuf_16 has an inner stage of its own, so in that place it took 0.726 ns at ss into the trunk's 392 fF and left the gates 0.648 ns of slew (run full_pass_ports), while the two inverters take 0.566 ns together and leave the gates 0.477 ns (run full_pass_trunk). Its one net ends on the six regional gates and the free flops' region drivers, which stand together at the hub, so the gates see the clock within a few picoseconds of each other, well inside the 0.3 ns that their arrivals must keep. The stage sets the buffer count of a spine by rounding its length to whole steps, at least one, of 2 mm, so no spine has a repeater, since none reaches 3 mm (the farthest corner is about 2.3 mm from the hub). The trunk has none either. A repeater at the trunk's turn added its own delay and saved none. The gates saw the clock at 1.635 ns with it and at 1.313 ns without (run record clock_tree_hub, trials 5 and 6).

A gate whose region needs at most four spines drives their buffers itself. A gate with more drives one clkbuf_16 region driver beside it for every ten spines, with the spines shared evenly between the drivers, because the gate's delay grows three times as fast with its load as a clkbuf_16's. A driver takes spines that leave side by side, in order of their direction from the hub, so that its net stays short. The free flops have no gate, and their region drivers, one for every ten of their spines, hang on the trunk's net. In run clock_tree_hub the registers and byte_enables gates drove their spines, and the other four gates and the free flops had region drivers.

Each region's sinks are grouped into spines. Every SRAM clock pin gets a spine of its own that ends in a clkbuf_16 beside the pin, because the two clock pins of a macro stand at opposite corners, about 820 um apart. The cell sinks are split into clusters of about 180, and the sinks above the upper macro row are clustered apart from the rest. Clusters are seeded from 500 um tiles that hold at least 24 sinks and settled by nearest centre, and a cluster over 180 is cut along its longer side and settled again, which can leave one somewhat larger (one of 211 sinks in run clock_tree_hub). A spine that leaves from the hub starts at a clkbuf_16 up to 100 um out from it toward its cluster, but at most half way there, and moves only sideways when the cluster lies north of the hub. From there it runs north or south, then east or west to its cluster. From the hub to the northeast corner is about 1,150 + 670 = 1,820 um. A cell spine's net feeds the cluster's leaf buffers directly, one clkbuf_16 at the centre of about 20 sinks. A leaf group wider than 100 um (half-perimeter) is halved along its longer side until it is not, because a leaf's own wire sets its clock pin slew, which sign-off holds to 150 ps at tt.

The spines used to start at the hub itself. About 90 of them then left one cluster of clock cells, 250 x 85 um, under the upper macro row, where the global router found the edges full on met3 to met5. It put such an edge on met2 or met1 and lowered the net's layer limit for the rest of the net, so a spine that met one full edge at the hub could run on met1 and met2 far beyond it. Starting the spines up to 100 um out halved that spill at the routing stage and took the hub out of it. A spine whose cluster had sinks on both sides of the upper row climbed the centre gap on met2 beside the north drivers' nets, which clustering the sinks above the row apart removed (run record clock_margin_trials).

A spine buffer's delay, and the input slew and so the delay of the leaves behind it, follow the load that it drives, so a spine whose net carries more than 310 fF on the placement estimate is split. Its leaves are halved along the longer side of their spread, and the second half gets a spine of its own. A half still over 380 fF is split once more, because in run full_pass_trunk such a half (425 fF on the estimate, 634 fF extracted) set the HCLK insertion. The limits were 330 and 400 fF while the spines started at the hub. The start up to 100 um out takes up to about 20 fF of wire off each spine, and at the old limits the far spine in the west of the lower band was split once instead of twice and became the latest spine (run record clock_margin_trials). A spine whose leaves spread over more than 450 um (half-perimeter) is split in the same way whatever its load, because the placement estimate prices its net as one short tree and the router does not. In the north band such a spine, three leaves 760 um apart, read 436 fF on the guides of a global route and set the latest sink there (run record release_1_3). Run release_1_2c split 21 spines, none of them twice, and the clock stage of release 1.3 splits 36.

Behind each gate this leaves the region driver where there is one, the spine buffer and the leaf. The previous tree (commit 6cc56c9) had a region driver behind every gate and a two-level local tree from the tree builder at each spine's end, and its latest sink sat five stages behind its gate, a balance stage among them. Its trunk had a second repeater at the turn. Taking those stages out, with the new balance target, moved the latest HCLK sink from 4.150 to 3.594 ns and the gates' clock pins from 1.636 to 1.323 ns, on the clock stage's estimate at ss with both trees built on the same placement (run record clock_tree_hub).

A spine whose tap lies above the upper macro row starts at the north point, 20 um above the top of the centre gap of the upper row, rather than near the hub, and the north spines of each gate (and of the free flops) hang on region drivers of their own at the hub, even where the gate has four spines or fewer. Started at the hub, about 26 spines climbed the centre gap, where met4 is the only vertical layer of the clock range, and the global router laid some of them on met2 up the gap and on met1 along the macros' top edge. In run full_pass_corners the latest sink hung on such a spine (hclk_tags_spine_23, 1,166 of its 1,592 um on met1 and met2). From the north point only the north drivers' nets climb the gap.

The north band has a second north point, 20 um above the gap between the first and second macros of the upper row from the west (x 559 um). A north spine starts there when the centre of its leaves lies west of the midpoint between the two gaps (x 855 um), and those spines get region drivers of their own at the hub, whose nets run west through the middle band and climb the gap inside the posted pair under the wide rule. Where such a driver takes more than three spines, the driver and its spines' first buffers are clkinv_16, two inversions that keep the clock's sense. Its net runs about 1,030 um, and a clkbuf_16, whose inner stage makes it slow into a long wire from a slow input, took 0.635 ns there in run release_1_3j and left the tag store's west spines 0.49 ns of slew, so their first buffers took up to 0.787 ns and set the latest sink (3.628 ns at ss on the extraction after the reroute). On the same wires the inverters put that sink about 0.30 ns earlier. The inverter's input puts 31 fF more on the gate, which makes the gate's other spines about 0.18 ns later at the clock stage, so only a driver of several spines gains. Inverting the three smaller west drivers as well raised the latest spine at the clock stage from 3.395 to 3.571 ns. The tag store's compare logic fills met3 across the west half of the north band, and the global router sent spines from the centre north point down the centre gap, west through the middle band and up the gap inside the posted pair instead. One such spine, planned at 699 um, had 2,698 um of guide and 566 fF and set the latest sink on the guides at 3.944 ns at ss. With the west north point the same placement read 3.781 ns, and with the spread split and the starts chosen again after the splits (below) 3.645 ns (run record release_1_3). The start of a north spine is chosen once more after the splits, from its own leaves, since a split leaves the first half on the start of the whole cluster. The global router also spilled spines onto met1 and met2 elsewhere, mostly near the hub, because it routes over the summed capacity of every layer and then assigns layers. The routing stage and the ECO reroute therefore derate met1 and met2 by 0.55 and 0.45 and leave met3 to met5 whole. On the clock stage's database of the north point, a global route made as the ECO reroute makes it left 14.4 mm of clock guides on met1 and met2 with the hub start and the old derating (0.45, 0.35 and 0.1), 7.4 mm with the north point, and 5.0 mm with the new derating as well, with no cell spine over 310 um.

The trunk's net and the north drivers' nets run under a double-width, double-spacing rule (clock_double) on met4 and met5. The spines keep the default width and spacing, because with the wide rule on every spine as well the global router overflowed and spent over 40 minutes dropping it net by net. Instead, the spines and every other clock net that drives no register get a rule of the default width and spacing (clock_single). The rule changes no wire, but the global router assigns layers net by net, nets with a rule first and then the others from the shortest wire per pin, so without it the long spines came nearly last and met edges that the signal nets had filled on met3 to met5. After the ECO reroute of run full_pass_skew, hclk_posted_spine_13 kept 1,148 of its 2,145 um on met1 and met2 and hclk_outbound_spine_9 1,113 of its 1,571 um, and on that database the rule cut the clock guides on met1 and met2 from 4,837 to 787 um (run record clock_margin_trials). The regional gates' output nets and the short nets at the clock pins are still signal nets when the clock stage sets the rule, and keep none. The clock stage also marks net332, the scan clock's net from its port buffer to hclk_mux and the PCLK tree's delay cell, as a clock. The functional constraints have no clock on it, so it was routed as a signal, all of its 1,181 um on met1 and met2 in run full_pass_skew. As a clock it takes the clock layers and the rule. Every rule stays on in the global routes of the routing stage and the ECO reroute. The global router answers overflow left after its congestion iterations by taking the rule off one congested net at a time and running every iteration again, which on the floorplan of release 1.2 with the RTL of release 1.3 cost about 10 minutes a net (run release_1_3g). Run release_1_3h therefore routed with the rules off, and its north spines lost their layers to the signal nets (12.8 mm of clock wire on met1 and met2, HCLK insertion 4.459 ns at ss). On the present floorplan the global route leaves no overflow with the rules on.

The spines are balanced on their latest sinks at ss, on the clock stage's estimate. The target is fixed once, before any stage goes in. It is the 3.3 ns insertion budget, or the latest spine as built if that is earlier, but never more than 0.1 ns below the latest spine. A spine whose latest sink is early gets clkbuf_4 stages beside its first buffer, ahead of it, one for every 0.26 ns that it lies below the target, rounded down, in up to three rounds. The 0.26 ns is the delay of a clkbuf_4 there on sign-off's extraction of the third full pass, rounded down. The 0.1 ns bound keeps the skew under its 0.6 ns limit while the latest spine is over budget, since balancing to 3.3 ns alone left the sinks 0.9 ns apart (run record clock_tree_hub, trial 1). In run clock_tree_hub the latest spine was 3.642 ns as built and the target 3.542 ns, and 65 stages went in.

The route moves each spine by its own amount, so the skew is closed once more on the routed database, in round 0 of the last repair. That round reads every spine's sinks at ss on its own extraction and puts clkbuf_4 stages ahead of the first buffer of each spine whose earliest sink lies more than 0.5 ns below the latest sink. A stage counts 0.24 ns toward that goal and 0.32 ns against the latest sink, which is the range measured for one at the hub and at the points, so no spine ends later than the latest. A spine is left as it is when its flops or macro launch a path with less setup slack at ss than 0.26 ns per stage plus 0.05 ns. It is also left alone when its first buffer shares its input net with other spines, because rerouting a gate's or region driver's net through the hub made every spine behind it about 0.3 ns later in a trial. Round 1 then repairs setup and hold on the new arrivals. In run full_pass_north the clock stage read the sinks at 3.001 to 3.404 ns and sign-off at 2.952 to 3.583 ns. Sign-off found hclk_outbound_spine_21 0.08 ns earlier and hclk_outbound_spine_9 0.26 ns later than the estimate. The first is a north spine that got no balance stage, and the second has 875 um of met2 down the channel between the outbound macros. In run release_1_2c (commit bfa4a4d) the round read 2.987 to 3.493 ns and put one stage on hclk_prefetch_spine_14 (2.987 to 3.022 ns), on its balance stage's net, and held no spine. Its detailed route stopped once on DRT-1231 at a flop's reset pin without an access point, and the round ran again from its own input with that pin's net routed again as well, as the last repair does for that error. Sign-off then read 3.024 to 3.522 ns.

The budget below is at ss. It leaves 0.3 ns of the 3.6 ns cap as margin, about what sign-off read above the clock stage's estimate in the third full pass. A gate that drives its spines itself has no region driver, and its spines take up the 0.3 ns with balance stages. The fourth column is the path to the latest sink in run clock_tree_hub, through gate_outbound, its first region driver, and the spine of 160 outbound FIFO flops at the south edge, 1,414 um from the hub. Those figures are the clock stage's estimate on an earlier flow's placement, and that tree was not routed. The last column is the path to the latest sink of run release_1_2c, u_snoop_tags.posted_tag[15][0] on hclk_tags_spine_6, through gate_tags and hclk_tags_north_driver, on sign-off's extraction at ss (scripts/clock_stages.tcl on the patched ECO database of run release_1_2c, commit bfa4a4d).

===================== ============ ================================================== ================================ ================================
Stage                 Budget at ss Basis                                              Run clock_tree_hub, estimate     Run release_1_2c, sign-off's
                                                                                                                       extraction at ss
===================== ============ ================================================== ================================ ================================
port buffer, hclk_mux 0.5 ns       a buf_4 and a mux2_4 beside the pin (0.51 ns in    with the trunk's figure          0.572 ns, with the SDC's driver
                                   the third full pass, on sign-off's extraction)                                      model (0.029 ns)
trunk                 0.8 ns       one clkbuf_16 into 2.16 mm of wire and the loads   1.323 ns from hclk to the gate   0.568 ns, clkinv_8 and clkinv_16
                                   at the hub                                         clock pins, with the port buffer (411 fF)
                                                                                      and hclk_mux
regional gate         0.5 ns       an sdlclkp_4 into a few clkbuf_16 inputs beside it 0.616 ns, the rest of the path   0.560 ns (30 fF), gate_tags
region driver         0.3 ns       a clkbuf_16 into up to ten spine buffers beside it 0.361 ns (91 fF)                 0.470 ns (169 fF), north driver
spine                 0.7 ns       a clkbuf_16 at the hub into a spine up to about    0.749 ns (401 fF)                0.806 ns (410 fF), of which
                                   1.2 mm long and its leaves                                                          0.103 ns in the wire
leaf                  0.5 ns       a clkbuf_16 into about 20 sinks within 100 um      0.545 ns, at 0.63 ns of input    0.545 ns, at 0.650 ns of input
                                                                                      slew                             slew
balance               none         only on spines earlier than the target             none on this path                none on this path
total                 3.3 ns       against the 3.6 ns cap, 0.3 ns margin              3.594 ns                         3.522 ns
===================== ============ ================================================== ================================ ================================

On the estimate of run clock_tree_hub the tree was about 0.3 ns over its budget, and the late spines were those more than about 1.2 mm from the hub, which drive 0.2 to 0.25 pF of wire alone. On sign-off's extraction of run release_1_2c the HCLK sinks range from 3.024 to 3.522 ns at ss (skew 0.498 ns) and from 1.066 to 1.274 ns at ff (skew 0.208 ns), and the gates' clock pins are within 0.002 ns of each other. The latest path is 0.222 ns over the budget and 0.078 ns under the cap. The port buffer and mux take 0.07 ns more than their budget, the gate and its region driver 0.23 ns more, the spine 0.11 ns more and the leaf 0.05 ns more, while the trunk's two inverters take 0.23 ns less. The latest spine is a north spine of the tag store, about 840 um long, whose buffer at the north point drives 12 leaves and three antenna diodes, 410 fF with the wire. The buffer itself takes 0.704 ns and leaves 0.650 ns of slew at the leaves, while the wire takes only 0.103 ns. The clock stage's estimate had put every spine's latest sink at 3.391 ns or less. The next latest spines, hclk_tags_spine_8 (3.493 ns) and hclk_tags_spine_0 (3.443 ns), hang on the same north driver, and every other spine ends by 3.400 ns. Of the 108 spines, 61 have neither a balance nor a skew stage, 24 have one, 18 have two and 5 have three. Sign-off's clocks group passed, with a worst clock pin slew of 89.3 ps at tt.

Each gate enable is decoded in one cycle from registered request flags. The leaf flops that launch it see the clock about 2.0 ns after the gate's clock pin in the budget (the HCLK sinks 1.88 to 2.27 ns after it in run clock_tree_hub), so the enable path has 12.5 - 2.0 - 0.4 (uncertainty) - 0.3 (enable setup of the sdlclkp) = 9.8 ns. 5% OCV on the 2.0 ns of unshared launch clock and on the path itself takes about 0.6 ns, which leaves about 9.2 ns for the decode. After the clock stage's repair in run clock_tree_hub the enables had 0.60 ns (byte_enables) to 3.69 ns of slack. The byte-enable gate, which clocks only the byte-enable macro, opens on the union of the posted and outbound gates' enables, since every access of that macro is made for one of those buffers in a cycle when its own gate is open. Its own selects, decoded from the merge and beat logic, missed setup into the gate by 1.7 ns at global route in the third full pass.

PCLK enters at the middle of the south edge and serves the south band and the logic beside the lower macro row, with no gates. Since the south band was cut to 319 um in release 1.3, about 400 of the 1,116 PCLK flops stand above it (up to y = 533 um), and the clock stage's tree has four levels on its latest path (run record release_1_3). The clock stage has the tree builder build its tree from pclk_mux, with clkbuf_4, clkbuf_8 and clkbuf_16 cells and a clkbuf_16 root, and lists only the PCLK net, which leaves the HCLK tree as built. The farthest PCLK flop is about 1,160 + 380 = 1,540 um away, which the plan put at about 2.3 ns of insertion against the 3.0 ns cap and 0.5 ns skew. The third full pass measured 2.910 ns at ss on sign-off's extraction (run record full_pass_channels), and the clock stage's estimate in run clock_tree_hub put the PCLK sinks at 2.349 to 2.594 ns. On sign-off's extraction of run release_1_2c they are at 2.073 to 2.440 ns at ss (skew 0.367 ns) and 0.753 to 0.893 ns at ff (skew 0.140 ns), with three clkbuf_16 levels on the latest path.

Timing budgets
--------------

Port budgets count from the mean register clock arrival, because the insertion caps align the neighbours' trees with ours.

===================================== ====================================================================================
Path                                  Budget
===================================== ====================================================================================
sb\_ input to flop, flop to output    12.5 - 5.6 - 0.4 = 6.5 ns, with port flops within 150 um of their pins
pci\_ input to flop                   15.0 - 6.0 - 0.45 = 8.55 ns
flop to pci\_ output                  15.0 - 6.8 - 0.45 = 7.75 ns
snoop compare                         about 4.5 ns at ss against 12.5 - 0.4 = 12.1 ns, made of the fanout of 27 bits to
                                      128 comparators (0.9 ns), the 27-bit match (1.2 ns), the 64-input OR (1.0 ns), wire
                                      across the tag store (0.6 ns), clock to output and setup (0.8 ns)
macro read to flop                    about 5.2 ns spare (estimate, typical-only Liberty with 10% derate)
crossings                             set_max_delay 12.5 ns on Gray pointers and held words, with set_false_path -hold
register port inputs                  set_max_delay 12.5 ns from reg_addr, reg_wdata and reg_write to their capturing
                                      flops, and from reg_req to the first synchronizer stage
register port outputs                 set_max_delay 12.5 ns on reg_ack and reg_rdata, with reg_rdata loaded no later
                                      than the edge that raises reg_ack
raw resets and scan ports             set_max_delay 12.5 ns from hreset_n, preset_n and scan_in, and to scan_out, with
                                      hold not checked
===================================== ====================================================================================

The held register inputs are used no earlier than the third HCLK edge after reg_req rises, so one HCLK period of delay is safe. Each crossing bound is one HCLK period, shorter than the destination's synchronizer delay of three edges. Each such exception carries its reason in the SDC.

Power grid and IR drop
----------------------

met1 rails, met4 vertical straps and met5 horizontal straps carry VPWR and VGND. The met5 straps cross every macro and join its met4 ring. The supply pins are the met5 strap ends on the east and west edges, where the SoC grid joins the block, and the IR analysis is fed there alone. Signals route on met1 to met5.

The limit is 3% per rail, 48 mV at 1.60 V, with 6 mW per macro. The current is estimated as 7 x 6 = 42 mW of macros plus about 38 mW of logic (an estimate, to be replaced by the power from the workload run's activity), so 80 mW / 1.60 V = 50 mA on each rail. Fed from both ends, a uniformly loaded met5 layer of total strap width w drops I x Rs x W / (8 x w) at its middle, where Rs is the sheet resistance. With Rs of about 0.0285 ohm/sq for met5 and W = 2,320 um, that is 0.05 x 0.0285 x 2,320 / (8 x w) = 0.41 / w volts for w in um.

* met5: 1.6 um straps, one VPWR and one VGND every 108.8 um, 16 VPWR and 17 VGND straps, w = 25.6 um, about 16 mV.
* met4: 1.6 um straps every 54.4 um outside the macros. Each carries well under 1 mA over the 108.8 um between met5 straps, under 1 mV.
* met1 rails between met4 straps carry microamps, under 1 mV.

That leaves about 30 mV of the 48 mV for vias, the macro rings and uneven load. The figures rest on estimated power and will be checked by the sign-off IR analysis.

Scan
----

Scan replaces every flop. There are eight chains: chains 0 to 5 on HCLK flops and chains 6 and 7 on PCLK flops, so no chain mixes domains. The first synthesis at LINES = 48 has 8,240 HCLK flops, so the HCLK chains are about 8,240 / 6 = 1,373 flops long, and the PCLK chains are shorter. A load at 25 MHz then takes about 1,373 x 40 ns = 55 us. No chain ends on a synchronizer's first stage (or a catcher), because the chain end drives the wire to scan_out and the extra load would eat that stage's resolution time. The SRAM macros are not on the chains.

Protocol models
---------------

Rules 1 to 13 and the snoop pipeline were checked in Murphi before the RTL was written, at the smallest size at which requests collide. make model runs both models with rumur, outside CI. The protocol models document gives their contents and checks in full.

The message model (model/phb_messages.m) takes one atomic step per message. It holds one PCI device, the posted buffer, one delayed-read entry with v0 = 1, the outbound queue with its non-posted slot, memory, and one core that loads, claims, stores in a loop, casts out and makes snooped writes, all on two line addresses. It checks rules 1 to 4 and 12, that a device reads its own writes and reads lines in order, that a delayed read completes while a core stores to its line in a loop, that a castout never livelocks a posted line, and that every queue can drain. It leaves out a second core, a second entry, reset and the snoop timing.

The pipeline model (model/phb_snoop_pipeline.m) takes one step per HCLK edge. It holds the snoop pipeline of the table above, one posted line and one prefetch slot with their flags, the one request flop, and core snoops of every kind on two addresses. It checks that a snoop ordered after our request sees its tag, that no invalidation is lost, and that no merge lands in a line after a snoop hit closed it. With two posted lines and two slots it ran past five minutes, so two lines at one address and the refetch count are left to the message model.

The runs below used rumur 2025.02.02 with gcc at -O2 -mcx16 on four threads, and all passed with the rules as written here.

===================== ============================================= ========= =========== ======
Run                   Size                                          States    Rules fired Time
===================== ============================================= ========= =========== ======
messages_inbound      3 device writes, 2 reads, 1 outbound request  5,175,410 29,257,135  78 s
messages_outbound     2 device writes, 1 read, 2 outbound requests  6,205,824 38,929,858  100 s
snoop_pipeline        1 posted line, 1 slot, snoops unbounded       722,084   25,383,876  86 s
===================== ============================================= ========= =========== ======

The models showed that two rules of the plan were wrong as first written. Rule 8 alone lets a device see a new flag with old data. The device reads lines 0 and 1, a core write invalidates the fill of line 1, and the refetch of line 1 arrives while line 0 is still not fetched. A core claim then hits the refetch, which rule 8 keeps, so line 1 is delivered with data older than a store that was visible before line 0 was fetched. Rule 11 keeps such a fill only if it was the next line to deliver. Rule 7 alone lets a device read data older than its own write. The entry fetches line 0, the device writes line 0 and repeats its read, and the fill is delivered before the posted line is visible, so the invalidation by our own line write comes too late. Rule 10 invalidates at the merge instead and holds the next fill until the posted line is visible.

Writing the models also forced the decisions stated above with the rules they touch: the fabric's arbitration (Ordering and coherence rules), the outcomes at one edge and the posted close (Snoop pipeline), slots freed with a fill in flight (Delayed reads), which drops spend the refetch (rules 8 and 10), and snooped writes against posted lines (rule 5).

Each check was shown to fail on a deliberately broken copy of its model, which make model also runs. Each counterexample is a directed case of the testbench.

======================================== ================================= ===========================================
Counterexample                           Shows                             Testbench case
======================================== ================================= ===========================================
case_snooped_refill_not_next_line        rule 8 without rule 11            S5 (snoop)
case_own_write_between_read_and_repeat   rule 7 without rule 10            S2 (ordering), and S2b (ordering) with
                                                                           every grant held for 1500 HCLK cycles from
                                                                           before the device's write
case_merge_youngest_only                 a merge into an older line        O10 (ordering), with grants held so that
                                                                           all three lines are pending at once
case_castout_vs_posted_line              a retried castout (rule 6)        R6 and R6b (snoop)
case_claim_after_own_fill                a tag written late (rule 9)       N10 (snoop), the claim sampled the edge
                                                                           after the snoop of our fill
case_fill_arrival_with_invalidate        arrival winning over an           N11 (snoop), the invalidation landing at
                                         invalidation                      each edge from two before the last fill
                                                                           beat is sampled to three after
case_merge_after_snoop_close             a posted line closed at edge 3    N12 (snoop), the snoop sampled at the
                                                                           opening edge and the second write three
                                                                           edges later
======================================== ================================= ===========================================

Verification
------------

The specification and the reference model (tb/reference_model.sv, untimed SystemVerilog) come before the RTL. The self-checking top-level testbench (phb_buffer_tb) is written from this document and phb_buffer interface by another author than the RTL's, and scores each transfer at the ports against the reference model.

=========== =====================================================================================================
Run         Covers
=========== =====================================================================================================
workload    long bursts with the bench's system bus granting a line every 9 HCLK cycles. It prints FIGURE
            inbound_write_phase_pct, inbound_read_phase_pct and outbound_write_phase_pct (data phases as a
            percentage of PCLK cycles from a burst's first data phase to its last), each required to be 100, and
            gives the activity for power
reset_hclk  hreset_n alone in mid-traffic, with the bus model reset alongside, pulses down to 1 ns, FIFOs empty
            and full, an access in the first cycle after release, and a core read whose status arrives while the
            unit presents write data that the block discards after the disconnect, with pci_in_ready held high.
            A pulse while a late answer is owed, while its stream is held and just after the repeat takes it,
            each followed by a read that must allocate anew and show a later write (H9)
reset_pclk  preset_n alone in mid-traffic, the same cases, core requests 0 to 5 HCLK cycles after the release,
            preset_n at points of the PCLK cycle after a burst's sixth data phase, and the three points of a held
            stream of H9 (P7)
snoop       snoop collisions against posted lines, prefetched lines and fills in flight, a core storing to a polled
            line every 10 HCLK, second fills under rule 11, core writes to every prefetched line of six entries
            and to a line whose fill is just launching, each requiring one refetch, and the three counterexamples
            of the pipeline model at the edges of their traces, and the refetches and reissues of an entry
            whose repeat got RETRY just before another device's RADDR
retry       address retries of line writes and reads, reissue in order
reads8      every entry allocated within 1 us (six at LINES = 48) and one more read turned away, then a
            256-line stream from one of them at 100% of PCLK cycles, and 32-line streams from each entry at
            v0 = 1 with lines returned late and out of order, and a fill slower than the discard time whose
            read is repeated, also when every repeat comes while another read's stream is held and gets
            RETRY at once (C14)
registers   register writes during traffic, every v0 code during a stream and between allocations, and traffic
            of every kind with scan_mode high, every clock taken from SCLK
ordering    rules 1 to 4 and 10, including the command-block and flag case and a device reading its own write,
            repeated reads after writes into their own windows, a read that allocates right behind a write into
            its window, a device reading its own write while every grant is held back, a RADDR in the PCLK
            cycle after a write into its line, a write beyond an entry's first eight lines, also with its
            line write retried by the fabric until the refill of that line is wanted (C15), and with that
            posted line the only one pending, at posted line 29 (C16), a read filled while an outbound line
            waits after eight others have reached PCI (O11), and PCLK reset pulses of 1 to 10 ns while a core
            write's count crosses
streams     back-to-back reads from two devices, the first stopping at every word offset and at a line boundary,
            the first word of a RADDR within 16 PCLK cycles behind a long burst and right after a REND, and a
            512-word stream behind 24 posted lines of other addresses at one word per PCLK (C10). A late
            RADDR's stream is held and then meets a write into the second, fifth or eleventh line of the read,
            also with the repeat after the written line has been fetched again, a core store to its first
            line, a claim and castout of its fourth line, each followed by the one-line stream, or no repeat
            until the discard timer frees the entry (C11 to C13). A snoop of a late RADDR's second line
            between the start of its stream and the late REND's decision, at four delays (C20). A second
            core store to the refetched line while its one-line stream is held, which must keep the first
            store's words (C23). The one cycle of pci_in_ready low when a write or a snoop drops a held
            stream in mid-burst (C24). Other
            devices' RADDRs while a late answer is owed or its stream is held get RETRY at once and fill their
            own entries (C18), and another device's RADDR right after a held stream is dropped, by the
            discard timer or by a write into its second line, streams from its own entry (C19)
fairness    one device writing without pause while another's read waits. The read's first line must be
            granted within 17 line grants of its barrier being met (rule 13). Read completions in an unbroken
            burst each hold pci_in_ready low for one cycle. A device repeating a read while another writes 120
            back-to-back bursts with a grant every 18 HCLK cycles, every RADDR late, must get its data before
            the bursts end, at CONTROL 0x17 and 0x15 (C9, C9b), also with a core storing to the line read
            every 40 to 100 HCLK cycles (C21) and with repeats 1100 to 1400 PCLK cycles apart (C22)
outbound    merging, bursts, I/O and non-prefetchable writes, non-posted retry with memory writes passing,
            and lines at 0xFFFFFFE0 and 0 written as two bursts
random      random traffic of every kind (seed 1)
=========== =====================================================================================================

The message model and the snoop-pipeline model are run by make model, outside CI. The short four-state simulation (Icarus) checks that no control output is unknown after reset, with both resets asserted together at power-up. The scan shift simulation shifts a pattern through every chain and prints each length. Sign-off runs the testbench on the RTL and the netlists, with coverage, and with mutants from the first landing whose testbench passes. Each finding of the design review has a directed case, listed there.
