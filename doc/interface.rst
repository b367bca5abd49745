phb_buffer interface
====================

phb_buffer has four interfaces: the system bus on the north edge (HCLK), the PCI interface unit on the south edge (PCLK), the register port on the west edge (asynchronous four-phase handshake) and the scan port (SCLK). This document gives every port, the protocol on each interface, the registers, and the outcome wherever two requests can meet on one line, entry, macro port or register. The testbench is written from it.

Every output is driven from a flip-flop. Every input is sampled on the rising edge of its clock. A transfer on a valid and ready pair happens at a rising edge at which both are high. Addresses are byte addresses, a line is 32 bytes, and the tag of a line is address bits 31 to 5.

Clocks and resets
-----------------

========== ===== ======================================================================
Port       Dir   Function
========== ===== ======================================================================
hclk       in    HCLK, 12.5 ns (80 MHz), system bus and main logic
hreset_n   in    HCLK domain reset, active low, asserted asynchronously
pclk       in    PCLK, 15.0 ns (66.67 MHz), asynchronous to HCLK
preset_n   in    PCLK domain reset, active low, asserted asynchronously
sclk       in    SCLK, 40.0 ns (25 MHz), scan shift clock for both trees
========== ===== ======================================================================

hreset_n is also the reset of the system bus. The fabric and the cores' bus interfaces are reset with it, so no bus tenure spans an HCLK reset. Each reset is released inside the block through a two-stage synchronizer on its own clock. The two domains then exchange their release (see Resets below) before any port accepts a transfer.

System bus
----------

The system bus is a split-transaction, snooping 64-bit bus. phb_buffer is a master (posted line writes and prefetch line reads), a snooper (it sees every address phase, its own included) and a target (core accesses to the PCI windows).

Ports
~~~~~

============= ===== ======= ==============================================================
Port          Dir   Width   Function
============= ===== ======= ==============================================================
sb_mreq       out   1       master request
sb_mwrite     out   1       1 for a line write, 0 for a line read
sb_maddr      out   27      line address, bits 31 to 5
sb_mid        out   6       transaction ID, returned with read data
sb_mgnt       in    1       address grant
sb_mack       in    1       combined snoop response for the oldest unanswered address phase
sb_mretry     in    1       with sb_mack: the address phase was retried
sb_wgnt       in    1       write data grant for the oldest acknowledged line write
sb_wvalid     out   1       write data beat valid
sb_wdata      out   64      write data beat
sb_wbe        out   8       byte enables of the beat
sb_rvalid     in    1       read data beat valid
sb_rid        in    6       ID of the read that the beat belongs to
sb_rdata      in    64      read data beat
sb_svalid     in    1       snoop: an address phase of some master
sb_saddr      in    27      snooped line address, bits 31 to 5
sb_scmd       in    2       snooped command: 0 read, 1 write, 2 claim, 3 castout
sb_ssrc       in    2       snooped master: 0 core 0, 1 core 1, 2 this block, 3 other
sb_sretry     out   1       this block's snoop response: retry
sb_treq       in    1       target request from a core
sb_tready     out   1       the block takes a target request in this cycle
sb_twrite     in    1       1 for a write, 0 for a read
sb_taddr      in    32      address, bits 2 to 0 are zero
sb_twdata     in    64      write data
sb_tbe        in    8       byte enables (lane n is bits 8n+7 to 8n)
sb_tsrc       in    2       requesting core
sb_cvalid     out   1       target read completion
sb_cdata      out   64      completion data
sb_cerr       out   1       with sb_cvalid: the read failed
sb_cdst       out   2       core that the completion is for (its sb_tsrc)
============= ===== ======= ==============================================================

Address phase and response
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block raises sb_mreq with sb_mwrite, sb_maddr and sb_mid and holds all four until an edge at which sb_mgnt is high. That edge is the address phase. The fabric never asserts sb_mgnt in the cycle after an address phase of this block, because the block's request outputs change only at the following edge.

Each address phase of the block gets exactly one response, a cycle with sb_mack high, in the order of the address phases, at least one cycle and at most eight cycles after its own address phase. The throughput figures below hold only with a response within eight cycles, because the block requests its next line write only once the previous one has its response. sb_mretry high with sb_mack means that some snooper retried it. The block then issues the same request again later. An address phase that is acknowledged without retry is visible: from then on the bus orders it ahead of every later address phase. The block never has more than two address phases without a response, and never issues a line write while its previous line write is still without a response, so posted lines become visible in PCI order even when one of them is retried.

The fabric must keep one ordering rule that the block cannot enforce. When a core retries an address phase of the block because it holds the line modified, that core's castout of the line is granted before the block's request is granted again, and after the castout the block's reissued request is granted before the same core's next claim of the line. Without it, a core that claims, stores and casts out in a loop can retry a prefetch read of the block forever. Line writes of the block do not depend on this rule, because claims that hit a pending posted line are retried.

sb_mid of a read is the delayed-read entry number in bits 5 to 3 and the slice slot in bits 2 to 0. sb_mid of a write is the posted line number and has no meaning to the fabric.

Write data
~~~~~~~~~~

For each line write acknowledged without retry the fabric asserts sb_wgnt for one cycle, in the order of the acknowledges, no earlier than the cycle after that sb_mack, and not before the edge that samples the fourth beat of the line before. After the edge that samples sb_wgnt, the block drives the line's four beats in four consecutive cycles with sb_wvalid high, the first beat sampled by the fabric two, three or four edges after the grant edge. Beat 0 carries bytes 0 to 7 of the line. sb_wbe gives the bytes that the posted line holds; a byte whose enable is low must not be written to memory.

Read data
~~~~~~~~~

For each line read acknowledged without retry the fabric returns four beats with sb_rvalid high in four consecutive cycles, beat 0 first, each with the read's sb_mid on sb_rid. Data comes no earlier than the cycle after the read's sb_mack. Lines of different reads may return in any order but never interleave. The block always takes read data.

Snoop
~~~~~

Every address phase on the bus, the block's own included, appears on the snoop port exactly once, in bus order: sb_svalid is high for one cycle with sb_saddr, sb_scmd and sb_ssrc. Snoops may arrive in consecutive cycles. For the snoop sampled at edge S, the fabric samples sb_sretry at edge S+3. sb_sretry is low in every cycle that is not such a response. The snoop of an address phase of this block is sampled 0 to 2 edges after its grant edge, and the sb_mack of that address phase comes after edge S+3 of its snoop.

=========== ============================================================================
sb_scmd     Meaning
=========== ============================================================================
0 read      a line read
1 write     a line write with data (this block's posted lines are of this kind)
2 claim     a read with intent to modify, or a kill, by a core
3 castout   a core writing back a modified line
=========== ============================================================================

The response and the effect on the block's own lines:

======================== ==================================== ===========================================
Snoop                    On a pending posted line             On a prefetched line or a fill in flight
======================== ==================================== ===========================================
read, other master       retry, and the line closes           none
claim, other master      retry, and the line closes           invalidated
write, other master      none                                 invalidated
castout, other master    none (never retried)                 invalidated
read, this block         none (ignored)                       none (ignored)
write, this block        none (never retried)                 invalidated
======================== ==================================== ===========================================

A posted line is pending from the write that opens it until its line write is acknowledged without retry. A line that a snoop has closed takes no further merge; later writes to that address open a new line. An invalidated prefetched line is never delivered to PCI, except a second fill kept as described below. A line that the block has begun to read out toward PCI is not invalidated and is delivered whole. Read-out pushes words into response_fifo (16 words), and the PCI output flops hold two more, so a line stops being invalidated at most 18 words before its first word is taken. An invalidated prefetched line is thrown away and fetched once more. If it was still in flight, its data is dropped when it arrives. That second fill is kept even if it is invalidated, in flight or after its data has arrived, but only when, at its address phase, every earlier line of the current PCI transaction had already been delivered. It is then delivered as the next line of that transaction, which ends with DATA_LAST on the kept line's last double word. Otherwise the second fill is dropped and fetched again.

The tag of a posted line or a prefetch fill is in the compare no later than the edge at which sb_mreq for it is first driven high, so every snoop that the fabric orders after that request compares against it.

Target requests and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core request is taken at an edge at which sb_treq and sb_tready are both high. The fabric holds sb_treq and the request fields until then. After taking a read, the block keeps sb_tready low until it has returned that read's completion, so at most one read is outstanding. sb_tready is also low while the block is in reset and while it has no room.

The address is decoded against the three outbound windows, first the I/O window, then the non-prefetchable memory window, then the prefetchable memory window. The first window that holds the address decides the kind of access. With CONTROL.OB_EN low, or outside every window, a write is taken and discarded, and a read is completed at once with all-ones data and sb_cerr high.

================================ =================================================================================
Access                           Sent to PCI as
================================ =================================================================================
write, prefetchable window       merged into the youngest open outbound line (see below); lines drain in order,
                                 a run of contiguous lines as one memory write burst
write, non-prefetchable window   one memory write per enabled double word (32 bits), lower first, own byte enables
write, I/O window                one I/O write per enabled double word, lower first, own byte enables
read, memory window              one memory read per enabled double word, lower first
read, I/O window                 one I/O read per enabled double word, lower first
================================ =================================================================================

A prefetchable write merges into the youngest open outbound line when it falls in that line and none of its enabled bytes is already written there; otherwise that line is closed and the write opens a new line. With CONTROL.MERGE_EN low every prefetchable write closes its line at once. An open outbound line is also closed by the age limit, by a non-prefetchable or I/O write, and by any read. A closed line is drained as one burst from its first written double word to its last; the burst goes on into the next line when that line is closed, holds the following 32 bytes and is already waiting. The line at 0xFFFFFFE0 has no next line, so no burst goes past 0xFFFFFFFC. Double words in between go with the byte enables they hold, which may be all low.

Memory writes from both memory windows are posted. I/O writes and reads are non-posted: they go to PCI one at a time, behind every earlier outbound write. When the PCI interface unit retries a non-posted request, the block reissues it and may send later memory writes ahead of it meanwhile.

A read completion is one cycle with sb_cvalid high. sb_cdst is the read's sb_tsrc. Each read double word is placed in its own lanes of sb_cdata; a double word with no enabled byte reads as all ones. If the PCI interface unit reports an error for any of the read's transactions, sb_cerr is high and that double word reads as all ones. The completion of a read that goes to PCI is returned only after every posted line received from PCI before the completion is visible on the system bus. A read completed at once (OB_EN low, or outside every window) does not wait for posted lines.

PCI interface unit
------------------

The PCI interface unit runs the PCI bus protocol. It forwards the transactions that PCI devices address to host memory (inbound) to this block as commands, and issues on PCI the transactions that this block hands to it (outbound).

Ports
~~~~~

============= ===== ======= ==============================================================
Port          Dir   Width   Function
============= ===== ======= ==============================================================
pci_in_valid  in    1       inbound command valid
pci_in_ready  out   1       the block takes an inbound command in this cycle
pci_in_stop   out   1       disconnect: end the current inbound write burst
pci_in_cmd    in    2       0 WADDR, 1 WDATA, 2 RADDR, 3 REND
pci_in_data   in    32      address (WADDR, RADDR) or write data (WDATA)
pci_in_be     in    4       byte enables of a WDATA phase
pci_in_last   in    1       with WDATA: the last data phase of the burst
pci_rd_valid  out   1       inbound read response valid
pci_rd_ready  in    1       the PCI interface unit takes the response word
pci_rd_kind   out   2       0 RETRY, 1 DATA, 2 DATA_LAST, 3 STOP
pci_rd_data   out   32      read data of a DATA or DATA_LAST word
pci_ob_valid  out   1       outbound word valid
pci_ob_ready  in    1       the PCI interface unit takes the outbound word
pci_ob_first  out   1       the word is an address phase
pci_ob_last   out   1       the word ends the transaction
pci_ob_cmd    out   4       PCI command of an address phase: 7 memory write, 6 memory read, 3 I/O write, 2 I/O read
pci_ob_data   out   32      address, or write data
pci_ob_be     out   4       byte enables of the data phase, or of the read on its address phase
pci_oc_valid  in    1       status of the oldest non-posted outbound transaction
pci_oc_retry  in    1       with pci_oc_valid: the target retried; the block must reissue it
pci_oc_err    in    1       with pci_oc_valid: master or target abort
pci_oc_data   in    32      with pci_oc_valid: read data
============= ===== ======= ==============================================================

Inbound writes
~~~~~~~~~~~~~~

A write burst is a WADDR command with the byte address of the first data phase (bits 1 to 0 zero), followed by one WDATA command for each data phase, the address rising by 4 each time, the last one with pci_in_last high. A burst may cross any number of line boundaries. Every WDATA taken is posted, so the PCI interface unit completes it on PCI at once. A WDATA with no byte enabled is taken and writes nothing, so it opens no posted line and closes none. The WDATA of one burst may come with gaps of any length. A WDATA in the lower half of a 64-bit word (address bit 2 low) is merged together with the next WDATA of its burst, or alone when the next command arrives or it ends the burst, so its line opens, and is pending against snoops, only then. The block holds pci_in_ready high for as long as it has room, so a burst of any length moves one data phase per PCLK when the system bus grants a line every 9 HCLK cycles and AGE is 2 or more. At AGE 0 and 1 a line closes 4 or 8 HCLK cycles after it opens, which can be before the burst has filled it. The ordered FIFO also carries outbound read completions, and a completion goes in only in a cycle in which no inbound command goes into it. A WDATA that is discarded after an HCLK reset is taken but does not go in. If it has not gone in by the 16th PCLK cycle after its pci_oc_valid, pci_in_ready is low in exactly that cycle and the completion goes in then, so an unbroken burst loses one data phase for each completion status. A completion that still cannot go in gets another such cycle 16 PCLK cycles later. Dropping a held stream (Inbound reads) also holds pci_in_ready low for one cycle. A burst measured for throughput must therefore run without outbound reads.

pci_in_stop is high only after an HCLK reset (see Resets), from the reset until the PCI interface unit presents the next WADDR, RADDR or a WDATA with pci_in_last. The PCI interface unit then ends the current write burst with a disconnect, and the device repeats the rest of its burst later as a new burst. The block discards any WDATA that arrives before the next WADDR or RADDR. Write data taken before the HCLK reset and not yet written to the system bus is lost with the rest of the posted buffer.

Inbound reads
~~~~~~~~~~~~~

A read is a delayed transaction. The PCI interface unit sends RADDR with the byte address of the first data phase and waits for the response words. The block answers each RADDR with exactly one of:

* RETRY, which ends the transaction with retry. No REND follows.
* One or more DATA words, one per data phase, the address rising by 4, then either DATA_LAST (a data phase after which the block disconnects) or STOP (a disconnect with no further data). The PCI interface unit then sends REND.
* DATA words until the device itself ends the transaction, which the PCI interface unit reports with REND after the last word it took.

The PCI interface unit takes a word when the device takes the data phase, so pci_rd_ready may stay low for any time. A word presented on pci_rd stays, unchanged and valid, until it is taken or a REND discards it. The first response word to a RADDR comes within 16 PCLK cycles of the RADDR, whatever waits ahead of it in the block. If the HCLK side has not answered in time, the PCLK side gives RETRY itself, with pci_rd_valid high from the 15th PCLK edge after the edge that took the RADDR, and pci_in_ready is then low for at least one cycle from that edge. HCLK still answers that RADDR later. If the answer is a stream, the block holds its first words (up to 16) for the device's next RADDR to the same address, which gets them at once, so a read whose every RADDR waits behind writes still completes. The held stream is dropped when the block takes a write into one of the four lines from the read address on, or when a snoop invalidates one of them after the stream has begun (from about 60 ns after the snooped address phase on). The entry then keeps the read and fetches it again, and the next RADDR to its address is answered as a repeat. After a snoop has dropped a held stream, the entry fetches only the addressed line, and its next stream gives that line alone and ends with DATA_LAST. A later snoop does not drop that line, since its fill counts as the kept second fill of the specification's rule 8. The held stream is also dropped, and its entry freed, when the read is not repeated within the discard time below. Until the late answer has come in, and while a stream is held, every other RADDR gets RETRY at once. Such a RADDR still counts as a repeat of the read that it matches, and one that matches no entry allocates a free one. In mid-burst the block may leave pci_rd_valid low while a line is still being fetched; if no word comes for 8 PCLK cycles the PCI interface unit may end the transaction with a disconnect of its own and then sends REND as usual. The block has no address above 0xFFFFFFFC. A write burst that passes it goes on at address 0, and a stream from the top line goes on with the words of line 0. The PCI interface unit, as the target that decodes host-memory addresses, must therefore end every inbound burst, write or read, with its data phase at 0xFFFFFFFC.

The block is built with LINES = 48 line entries in each inbound buffer, so it has six delayed-read entries (LINES/8). A RADDR that matches the address of no delayed-read entry allocates a free entry and gets RETRY. With no free entry it gets RETRY and allocates nothing. A RADDR whose address equals the address that allocated an entry gets RETRY while the entry's first line is not ready, and streams otherwise. When the transaction ends, the entry is freed and its leftover lines are discarded. An entry that starts a stream for a RADDR that the PCLK side has already retried itself keeps its lines while the stream is held, and is freed when the repeat that takes the stream ends. An entry whose read is not repeated within 2048 HCLK cycles of its allocation or of its last repeat is freed, also while its stream is held. Once the entry streams to the device, this timer stops and the end of the transaction frees the entry. A repeat that arrives as the timer runs out can get RETRY and allocate nothing, and the next repeat then allocates the read anew.

Inside the inbound prefetchable window (with CONTROL.PF_EN high) an entry first fetches 2 x v0 lines, from the line of the read address on, and then one more line for each line delivered, so a stream of any length moves one data phase per PCLK. Outside that window, or with PF_EN low, an entry fetches only the addressed line, and the stream ends with DATA_LAST on that line's last double word. The window is judged on the RADDR's address alone. An entry allocated inside it prefetches on past the window's limit, up to 2 x v0 lines ahead of the delivery point, and from the top line of the address space on into line 0.

Data of a line is delivered only after every outbound memory write that the block took before that line's fill address phase has been handed to the PCI interface unit. If the first line is held by this, the RADDR gets RETRY. If a later line is held in mid-burst, the stream ends with STOP. The stream also ends with STOP when it reaches a line that a snoop has invalidated and whose refetch has not yet been requested. The device then reads that line again in a later transaction.

Data of a line is also never older than a write that the block took from PCI before the RADDR that delivers it. A write taken into a posted line whose address lies in the lines that an entry holds or has asked for invalidates that entry's lines from that address on, and the entry fetches them again only after the posted line is visible. Once an entry streams, a fill of a line that a posted line taken before the RADDR that streams still holds, refetches and reissues included, also waits until that posted line is visible. A stream that reaches a line held this way waits with pci_rd_valid low and gives no STOP, so the PCI interface unit may disconnect after 8 PCLK cycles as above. A held stream that a repeat has taken can also wait in this way after its held words, until every command taken before the repeat has reached the HCLK side.

Outbound
~~~~~~~~

An outbound transaction is an address word (pci_ob_first high, pci_ob_cmd and the address on pci_ob_data) followed, for a write, by its data words, the last one with pci_ob_last high. A read is one address word with pci_ob_first and pci_ob_last both high and its byte enables on pci_ob_be. The address word of an I/O transaction holds the double word address (bits 1 to 0 zero), and the PCI interface unit drives AD[1:0] from pci_ob_be. The PCI interface unit takes words with pci_ob_ready. A word presented on pci_ob stays, unchanged and valid, until it is taken, unless an HCLK reset replaces it (see Resets). A word is sent to PCI when it is taken. The PCI interface unit keeps the memory writes that it took ahead of any inbound read data that it delivers later.

Every I/O write and every read gets exactly one cycle with pci_oc_valid high, in order. With pci_oc_retry the block issues the same transaction again. Otherwise the transaction is done, pci_oc_err reports an abort, and pci_oc_data carries read data. Memory writes get no status. The block never has more than one non-posted transaction without status.

Register port
-------------

============= ===== ======= ==============================================================
Port          Dir   Width   Function
============= ===== ======= ==============================================================
reg_req       in    1       request (four-phase)
reg_ack       out   1       acknowledge
reg_write     in    1       1 for a write
reg_addr      in    6       register number
reg_wdata     in    32      write data
reg_rdata     out   32      read data, valid and held while reg_ack is high
============= ===== ======= ==============================================================

The requester sets reg_write, reg_addr and reg_wdata, then raises reg_req, and holds all of them until reg_ack rises. The block raises reg_ack after the access is done. The requester then lowers reg_req, and the block lowers reg_ack. The next request starts only after reg_ack is low. reg_req is synchronized into HCLK, so reg_ack rises about four HCLK cycles after reg_req. A write takes effect for every transaction that the block takes after reg_ack rises. A RADDR uses the register values that are current when the HCLK side acts on it, after the ordered FIFO, so one taken before reg_ack rises may still use the new value.

========= ============== ====== ==================================================================
Number    Name           Reset  Fields
========= ============== ====== ==================================================================
0x00      ID             fixed  32'h5048_4201, read only
0x01      CONTROL        0x16   bit 0 OB_EN, bit 1 PF_EN, bit 2 MERGE_EN, bits 5:4 V0_MINUS_1
0x02      AGE_LIMIT      0x0F   bits 7:0 AGE, a line closes (AGE + 1) x 4 HCLK cycles after it opens
0x04      OB_PF_BASE     0      bits 31:12 base of the outbound prefetchable memory window
0x05      OB_PF_LIMIT    0      bits 31:12 limit of the same window
0x06      OB_NP_BASE     0      bits 31:12 base of the outbound non-prefetchable memory window
0x07      OB_NP_LIMIT    0      bits 31:12 limit of the same window
0x08      OB_IO_BASE     0      bits 31:12 base of the outbound I/O window
0x09      OB_IO_LIMIT    0      bits 31:12 limit of the same window
0x0A      IB_PF_BASE     0      bits 31:12 base of the inbound prefetchable window
0x0B      IB_PF_LIMIT    0      bits 31:12 limit of the same window
0x0C      STATUS         -      bits 7:0 delayed-read entries in use (one bit per entry), bits 14:8
                                posted lines opened and not yet written out (data beats included),
                                bit 16 PCLK side ready
========= ============== ====== ==================================================================

A window holds address A when BASE <= A[31:12] <= LIMIT. Bits that no field names read as zero and ignore writes. Other register numbers read as zero and ignore writes. v0 is V0_MINUS_1 + 1, so every code is legal. An entry uses the v0 that is current when it is allocated, for its whole life. The age limit applies to the inbound posted lines and to the outbound open line. A new AGE applies at once, also to the lines that are open when it is written. After reset CONTROL is 0x16: outbound decode off, prefetch on, merging on, v0 = 2.

Scan
----

============= ===== ======= ==============================================================
Port          Dir   Width   Function
============= ===== ======= ==============================================================
scan_mode     in    1       1 selects SCLK on both trees and holds both internal resets inactive
scan_en       in    1       1 shifts the chains and forces every regional clock gate on
scan_in       in    8       chain inputs, chains 0 to 5 on HCLK flops, 6 and 7 on PCLK flops
scan_out      out   8       chain outputs
============= ===== ======= ==============================================================

In the functional mode scan_mode and scan_en are 0. Each scan_out is driven by the last flop of its chain, so in the functional mode it carries that flop's state and has no meaning. The chains are stitched in the layout, and the RTL ties scan_out to 0.

Resets
------

Each raw reset clears its own domain asynchronously, and reaches the other domain only through a synchronizer there. A reset pulse of any width, 1 ns included, is seen by the other domain for at least one of its cycles.

================================== ================================================================================
While hreset_n is asserted         Outcome
================================== ================================================================================
system bus outputs                 all low, so sb_tready is low and no request, beat, response or completion is driven
register port                      reg_ack low, registers back to their reset values
posted and prefetch data           lost; no posted line is written after the reset
PCLK side                          pci_in_ready low within three PCLK cycles of the assertion, and WDATA taken
                                   meanwhile is lost with the posted buffer; an inbound write burst in progress
                                   gets pci_in_stop and its remaining WDATA is discarded up to the next WADDR or
                                   RADDR; a read waiting for its response gets RETRY, and a stream in progress
                                   ends with STOP after the words already in the PCI output flops; outbound words
                                   not yet sent are discarded, and a write burst already started is ended with one
                                   data word whose byte enables are all low; the status of a non-posted
                                   transaction issued before the reset is taken and discarded, and no new
                                   non-posted transaction is issued until it has come
================================== ================================================================================

================================== ================================================================================
While preset_n is asserted         Outcome
================================== ================================================================================
PCI outputs                        all low
inbound                            every command taken before the assertion, and no other, is still handled in
                                   order, its WDATA written to the system bus and a RADDR or REND as below
delayed reads                      every entry is freed; fills in flight are dropped when their data arrives; a
                                   RADDR that the HCLK side took from the ordered FIFO before it saw the reset may
                                   allocate an entry, which the reset then frees, and RADDR and REND words still in
                                   the ordered FIFO after that are dropped
outbound                           writes are taken and discarded, outbound lines not yet sent are discarded,
                                   and a read, new or waiting for PCI, is completed with all-ones data and sb_cerr
================================== ================================================================================

The PCI interface unit is reset by preset_n too. After either reset ends, each side keeps its ready flags low until it has seen the other side out of reset, and until then the block behaves as while that reset was asserted. After a PCLK reset the HCLK side also waits until it has seen the PCLK side unblock. This takes a few cycles of each clock. An inbound command or register access presented in the first cycle after a reset ends, and a core request presented in the first cycle after an HCLK reset ends, wait for pci_in_ready, reg_ack or sb_tready as usual and are then carried out in full.

A core request meets a PCLK reset differently, because sb_tready can be high while preset_n is asserted and for a few HCLK cycles after its release. A request taken then is handled as during the reset, so a write is discarded whole and a read is completed with all-ones data and sb_cerr. sb_tready then stays low until the HCLK side has seen the PCLK side back, and a request taken after that is carried out in full. Which of the two a request gets is set when it is taken and never changes, so no request is carried out in part because a reset ends. A PCLK reset that begins after a request is taken discards whatever of it has not yet been taken on pci_ob, and a read then completes with all-ones data and sb_cerr.

Where requests meet
-------------------

============================================================== =====================================================================
Case                                                           Outcome
============================================================== =====================================================================
two inbound writes to one line, line still open                later bytes overwrite earlier ones in the same line
inbound write to a line that is closed or issued               a new line is opened; the address then sits in two lines, written in order
snoop read or claim in the cycle of a merge into its line      retried; whether the merge lands in the closed line or a new one is free,
                                                               and both are written before any later line
snoop of any kind against a tag written in the same edge       compared against the new tag
snoop invalidation and fill data of that line at once          the fill is dropped and fetched again (once, or again per the rule above)
fill arriving for an entry that was freed                      dropped
two devices reading one address before either repeats          one entry; the first repeat streams and frees it, the other allocates anew
outbound write and inbound read of one address                 ordered by the delivery rule above (the write reaches PCI first)
posted merge and line issue on one posted data macro           never the same line; both proceed in the same cycle
outbound merge and drain on one outbound data macro            never the same line; both proceed in the same cycle
posted and outbound byte-enable writes in one cycle            the posted side goes first, the outbound side one cycle later
posted issue and outbound drain reading byte enables at once   the posted side goes first, the outbound side one cycle later
register write during traffic                                  transactions taken after reg_ack rises use the new value, and a RADDR
                                                               taken before it may use either (see Register port)
v0 written while entries are busy                              each entry keeps the v0 of its allocation
============================================================== =====================================================================
