==============================
Erbach-TBR interface
==============================

Erbach-TBR meets the demapper and the HS-SCCH receiver on its west edge, the
turbo decoder on its east edge, the external soft buffer on its north edge,
and MAC-ehs, the HS-DPCCH path, the channel estimator and firmware on its
south edge.

1 Conventions
=============

``erbach_tbr`` has one parameter, ``POSITIONS_PER_CYCLE`` (P), with default 5
and legal values 4 to 8. N stands for the carrier (0 or 1) and B for the bank
(0 or 1). Directions are seen from the block.

The earliest bit of every bit stream sits in the MSB of its bus (bit 31 of a
decoder beat, bit 63 of a 64-bit word). Soft values are 6-bit two's
complement in [-32, 31], and value j of a P-lane bus or a 96-bit bank word
sits in bits [6j+5:6j].

On every valid/ready interface a transfer happens at a ``clk`` edge where
valid and ready are both high. Valid never waits for ready, and the data are
held while valid is high and ready low. Every output comes straight from a
flip-flop, and every input goes straight into one, except the clocks, the
resets, ``scan_in``, ``scan_en`` and ``test_mode``.

No port accepts a transfer while the logic behind it is in reset. Inputs
presented during the reset are ignored, and the outputs hold their reset
values. A port is usable from the first cycle after its domain's reset ends,
which is the cycle after the second ``clk`` edge following the rising
``rst_n``, or the third ``s_axi_aclk`` edge following the rising
``s_axi_aresetn``.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

These ports lie on the south edge, the scan ports at the south end of the
west edge.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
clk             in   1     Core clock, 8.695 ns
rst_n           in   1     Core reset, active low, synchronized to ``clk``
s_axi_aclk      in   1     AXI4-Lite clock, 17.39 ns, rising with every second
                           ``clk`` edge
s_axi_aresetn   in   1     AXI reset, active low, synchronized to ``s_axi_aclk``
scan_in         in   8     Scan chain inputs, chain 7 holds the ``s_axi_aclk``
                           registers
scan_out        out  8     Scan chain outputs, 0 in the RTL
scan_en         in   1     Scan shift enable, 0 in functional mode
test_mode       in   1     Clock-gate test enable and reset bypass, 0 in
                           functional mode
=============== ==== ===== =====================================================

2.2 Demapper (west)
-------------------

The demapper delivers each scheduled subframe of a carrier as a stream of
beats of up to P soft values.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
dmpN_valid      in   1     Beat valid
dmpN_ready      out  1     Block accepts the beat
dmpN_data       in   6P    P soft values, lane j in [6j+5:6j]
dmpN_count      in   4     Valid lanes, 1 to P, lanes 0 to count - 1
dmpN_last       in   1     Last beat of this carrier's subframe
=============== ==== ===== =====================================================

Values come in bit-collection order, one physical channel after another,
after de-interleaving and with the constellation rearrangement undone (see
section 4.2 of the specification). ``dmpN_ready`` stays low until the
carrier's subframe job has been loaded from the parameter SRAM, while
``rst_n`` is in effect, and from the second cycle after the beat with
``dmpN_last`` until the next job is loaded. A beat accepted in the cycle
right after that beat is kept for the next subframe. With the carrier's
``tbr_derm`` idle, a job is loaded within 182 cycles of its record (146 at
P = 5). Lanes at or above ``dmpN_count`` are ignored. Values beyond the
n_row x n_col matrix are dropped, and values missing at ``dmpN_last`` count
as not received. Every scheduled subframe ends with a beat that has
``dmpN_last`` set.

2.3 HS-SCCH records (west)
--------------------------

One record per subframe is presented in a single cycle. There is no ready.

=================== ==== ===== =================================================
Port                Dir  Width Description
=================== ==== ===== =================================================
scch0_valid         in   1     A record is presented, every subframe
scchN_sched         in   1     Carrier N has a block in this subframe
scchN_process       in   3     HARQ process
scchN_rv            in   3     Redundancy version Xrv
scchN_ndi           in   1     New data indicator
scchN_order_valid   in   1     An HS-SCCH order was decoded on carrier N
scchN_order_type    in   3     x_odt, x_odt,1 in bit 2
scchN_order         in   3     x_ord, x_ord,1 in bit 2
=================== ==== ===== =================================================

The fields of both carriers are sampled at the edge where ``scch0_valid`` is
high. Records arrive at least 64 cycles apart, and the spacing starts again
after a core reset. A scheduled carrier's demapper values follow its record. At most four records may await their
HARQ-ACK word at a time.

2.4 Decoder results (east)
--------------------------

The decoder returns each block as a packed stream of 32-bit beats. There is
no ready, because the decoder is never stalled.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
decN_valid      in   1     Beat valid
decN_data       in   32    32 hard bits, first bit in bit 31
decN_first      in   1     First beat of a transport block
decN_last       in   1     Last beat of a transport block
=============== ==== ===== =====================================================

A block carries its code blocks with no gap, starting with the Y fillers,
then A data bits and 24 CRC bits. The last beat holds (Y + A + 24) mod 32
valid bits in its top bits, all 32 when the remainder is 0, and the rest is
ignored. A beat may carry both ``decN_first`` and ``decN_last``. Valid may be
low between the beats of a block. Results of a carrier return in the order in
which that carrier's blocks were fetched.

2.5 Fetch (east)
----------------

The fetch port streams the soft values of one process at a time to the
decoder. The flush pair belongs to the same interface.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
fetch_valid     out  1     Fetch word valid
fetch_ready     in   1     Decoder accepts the word
fetch_data      out  96    16 soft values
fetch_carrier   out  1     Carrier of the block, constant through the block
fetch_process   out  3     HARQ process, constant through the block
fetch_first     out  1     First word of a block's fetch
fetch_last      out  1     Last word of a block's fetch
fetch_flush     out  1     The decoder must drop all work
fetch_idle      in   1     The decoder holds no work
=============== ==== ===== =====================================================

A block's fetch is every word of the process at offsets 0 to total - 1 in
address order, total being ceil(n_sys/16) + 2 * ceil(n_par/16). Blocks follow
in the order in which their fetch jobs were queued. A job is queued once its
subframe has finished combining and the fetch job queue, which holds four
jobs besides the one whose reads are being issued, has room. Until then that
carrier starts no new subframe. When jobs of both carriers wait, carrier 0's
is queued first. Valid may be low between words.

``fetch_flush`` is high from the edge at which a core reset takes effect,
through the reset, until the edge after the block samples ``fetch_idle`` high
after the reset, at its port register.
While it is high, no fetch word is sent and every decoder beat is discarded.
The decoder must raise ``fetch_idle`` only when it holds no block and sends no
further beat.

2.6 Soft-buffer banks (north)
-----------------------------

Each bank port takes one read and one write every cycle. There is no ready.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
sbB_rd_en       out  1     Read request
sbB_rd_addr     out  16    Bank word address
sbB_rd_data     in   96    Data of the read issued two cycles earlier
sbB_wr_en       out  1     Write
sbB_wr_addr     out  16    Bank word address
sbB_wr_data     out  96    16 soft values
=============== ==== ===== =====================================================

A read with ``sbB_rd_en`` high in cycle t returns its data at the pins in
cycle t+2, and the block registers it at the end of that cycle. When a read
and a write address the same word in one cycle, the read returns the old
word. Bank word address [15:0] is bits [16:1] of the external word address
{carrier, process, offset[12:0]}, and bit 0 selects the bank. Each bank thus
holds 65,536 words of 96 bits.

2.7 MAC-ehs stream (south)
--------------------------

Complete blocks of both carriers leave on one stream.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
mac_valid       out  1     Beat valid
mac_ready       in   1     MAC-ehs accepts the beat
mac_data        out  64    Data bits, first bit of the block in bit 63 of the
                           first beat, last beat zero padded
mac_first       out  1     First beat of a block
mac_last        out  1     Last beat of a block
mac_carrier     out  1     Descriptor, held for the whole block
mac_process     out  3     Descriptor, held for the whole block
mac_size        out  16    Descriptor, block size A in bits
=============== ==== ===== =====================================================

A block has ceil(A/64) beats. Blocks never interleave, and valid may be low
between the beats of a block.

2.8 Feedback and channel estimator (south)
------------------------------------------

The channel estimator's report and the composed HS-DPCCH word share the
south edge next to the keep-out.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
ce_valid        in   1     New CQI and PCI report, sampled in this cycle
ce_cqi0         in   5     CQI of carrier 0
ce_cqi1         in   5     CQI of carrier 1
ce_pci0         in   2     Precoding control of carrier 0
ce_pci1         in   2     Precoding control of carrier 1
fb_valid        out  1     One-cycle pulse, one word per subframe record
fb_ack          out  10    HARQ-ACK codeword, w0 in bit 9 to w9 in bit 0
fb_ack_dtx      out  1     HARQ-ACK field is DTX, ``fb_ack`` is 0 then
fb_dual         out  1     1 for the dual-carrier format
fb_cqi0         out  5     Latest CQI of carrier 0
fb_cqi1         out  5     Latest CQI of carrier 1, 0 in the single format
fb_pci0         out  2     Latest PCI of carrier 0
fb_pci1         out  2     Latest PCI of carrier 1, 0 in the single format
=============== ==== ===== =====================================================

Words leave in record order. The fields change only with ``fb_valid`` and
hold until the next word or a core reset, which clears them. A report sampled at an edge is used by words
composed after that edge. The codebooks are given in section 7 of the
specification.

2.9 AXI4-Lite (south)
---------------------

The slave runs on ``s_axi_aclk`` with a 12-bit byte address and 32-bit data.

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
s_axi_awvalid   in   1     Write address valid
s_axi_awready   out  1     Write address ready
s_axi_awaddr    in   12    Write address, bits [1:0] ignored
s_axi_awprot    in   3     Ignored
s_axi_wvalid    in   1     Write data valid
s_axi_wready    out  1     Write data ready
s_axi_wdata     in   32    Write data
s_axi_wstrb     in   4     Byte strobes
s_axi_bvalid    out  1     Write response valid
s_axi_bready    in   1     Write response ready
s_axi_bresp     out  2     OKAY (00) or SLVERR (10)
s_axi_arvalid   in   1     Read address valid
s_axi_arready   out  1     Read address ready
s_axi_araddr    in   12    Read address, bits [1:0] ignored
s_axi_arprot    in   3     Ignored
s_axi_rvalid    out  1     Read data valid
s_axi_rready    in   1     Read data ready
s_axi_rdata     out  32    Read data
s_axi_rresp     out  2     OKAY (00) or SLVERR (10)
=============== ==== ===== =====================================================

The slave holds one write and one read at a time. While it is idle and out of
reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high, so
an access presented in the first cycle after the reset ends is accepted at
the next edge. The write address and the write data are accepted
independently, and each ready stays low from its handshake until the write
response has been accepted. ``s_axi_arready`` stays low from its handshake
until the read data have been accepted.

A register access responds in the cycle after the handshake that completes
it. A parameter SRAM access responds within 8 ``s_axi_aclk`` cycles,
including the wait for an HS-SCCH lookup, when no other parameter SRAM
access is pending. The slave runs one parameter SRAM access at a time, the
write first when both wait, and an access that waits for the other responds
within 16 cycles. Cycles count from the one after the completing handshake,
the cycle in which a register access responds. A parameter SRAM write needs all
four strobes, and any other strobe pattern gives SLVERR without a write.
Registers honour the strobes per byte.

3 Registers
===========

The register map is listed below. Addresses are byte addresses. Other
addresses read 0 and ignore writes, with OKAY. Writes to the read-only
registers are ignored with OKAY.

=========== =========== ====== ================================================
Address     Name        Access Description
=========== =========== ====== ================================================
0x000       ID          RO     Block identity and P
0x004       CONTROL     RW     Secondary-carrier configuration
0x008       SEED        RW     Start of the descrambling sequence
0x00C       STATUS      RO     Reset, activation and flush state
0x010       DISCARD0    RO     Carrier 0 blocks discarded for want of a half
0x014       DISCARD1    RO     Carrier 1 blocks discarded for want of a half
0x018       CRCFAIL0    RO     Carrier 0 CRC failures
0x01C       CRCFAIL1    RO     Carrier 1 CRC failures
0x400-0x7FC PARAM0      RW     Parameter SRAM of carrier 0, word i at 0x400 + 4i
0x800-0xBFC PARAM1      RW     Parameter SRAM of carrier 1, word i at 0x800 + 4i
=========== =========== ====== ================================================

The fields are listed below. Bits not listed read 0. The reset column gives
the value while the field's own reset is in effect.

=========== ======== ================== ========== ==================================================
Register    Bits     Field              Reset      Description
=========== ======== ================== ========== ==================================================
ID          [31:8]   identity           0x544252   Constant
ID          [7:4]    positions          P          ``POSITIONS_PER_CYCLE``
CONTROL     [0]      secondary_enable   0          Secondary cell configured (Secondary_Cell_Enabled)
SEED        [15:0]   scramble_seed      0x8016     First 16 bits of the descrambling sequence, y'_1 in bit 15
STATUS      [0]      core_reset         1          The ``clk`` domain is in reset
STATUS      [1]      secondary_active   1          Current activation state. An order changes it at the second ``clk`` edge after the edge that samples its record
STATUS      [2]      decoder_flush      1          Decoder flush pending
DISCARDn    [15:0]   count              0          Saturating at 0xFFFF
CRCFAILn    [15:0]   count              0          Saturating at 0xFFFF
=========== ======== ================== ========== ==================================================

``CONTROL`` and ``SEED`` live in the ``s_axi_aclk`` domain and are reset by
``s_axi_aresetn`` only. The core reads them directly, because the clocks are
synchronous. ``STATUS`` and the counters are read from the core. The
counters are cleared by ``rst_n`` only and read 0 while the core is in
reset. ``STATUS.core_reset`` is 1 from the edge at which the core reset takes
effect to the edge at which it ends. The parameter SRAMs are not reset.

4 Parameter SRAM
================

Each carrier has one 256x32 parameter SRAM, written by firmware and read at
every HS-SCCH lookup. The word address is {process[2:0], rv[2:0],
word[1:0]}, with rv the Xrv of the HS-SCCH. The four words of an entry are
listed below.

===== ======= =========== ==========================================================
Word  Bits    Field       Meaning
===== ======= =========== ==========================================================
0     [15:0]  tb_size     Transport block size A in bits, 1 to 42,192
0     [31:16] n_sys       Systematic positions in the virtual IR buffer
1     [15:0]  n_par       Positions of each parity stream
1     [31:16] nt_sys      Received systematic values
2     [15:0]  nt_p1       Received parity 1 values
2     [31:16] nt_p2       Received parity 2 values
3     [0]     s           Systematic priority
3     [2:1]   r           Redundancy version parameter
3     [4:3]   rmax_log2   log2(r_max), 0 to 2
3     [7:5]   n_row       Bit-collection rows, 2, 4 or 6
3     [11:8]  fillers     Filler bits Y
3     [26:12] n_col       Bit-collection columns, (nt_sys + nt_p1 + nt_p2) / n_row
3     [31:27] reserved    0
===== ======= =========== ==========================================================

Firmware must keep these rules, and the block does not check them:

* n_sys + 2 * n_par is at most 129,600, and n_sys and n_par are each at
  most 43,200.
* nt_sys is at most 8 * n_sys, and nt_p1 and nt_p2 are each at most
  8 * n_par.
* nt_sys + nt_p1 + nt_p2 is a multiple of n_row, and nt_p1 is
  (nt_p1 + nt_p2) div 2.
* An entry is rewritten only while its process is not scheduled.

A lookup reads the four words of one entry in four consecutive cycles and has
priority over an AXI access. An AXI access waits at most four ``clk`` cycles
for a lookup.

5 Ordering and conflicts
========================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - AXI write and HS-SCCH lookup on one parameter SRAM
     - The lookup goes first and reads its four words without a gap, so it
       never mixes an AXI write into one entry. The write follows within four
       ``clk`` cycles. On the same word the lookup returns the old word, and the next
       lookup sees the new one.
   * - AXI read and HS-SCCH lookup on one parameter SRAM
     - The lookup goes first, and the read follows within four ``clk``
       cycles.
   * - AXI read and write accepted in the same cycle
     - The order is free, as in AXI. On one register or SRAM word the read
       returns either the old or the new value. Firmware that needs an order
       waits for the write response.
   * - Combining read and fetch read on one bank
     - One read per bank per cycle. A0 grants round-robin between the two
       requests, B0 grants the fetch while ``fetch_occupancy_q`` is below 4.
       They never address the same word (row below).
   * - Fetch of a word still in combine
     - Cannot occur. A fetch job is queued only after its subframe's last
       word was issued and every write of that subframe has left stage 4. Any
       read of a word in flight, or granted in the same cycle, also waits for
       its write.
   * - Both carriers on one bank
     - The carriers alternate round-robin at the bank, and each carrier's
       order is kept. Their words differ in address bit 16, and the order
       between carriers is free.
   * - Read and write of one bank word in one cycle
     - The read returns the old word. The block never reads a word in flight
       and so never relies on this.
   * - A process received again while its previous fetch runs
     - Excluded by the HARQ round trip and not checked. The fetch could
       otherwise return words of the newer reception.
   * - Fetch jobs of both carriers while the fetch job queue is full
     - A carrier whose job finds the queue full waits, and starts no new
       subframe. Carrier 0's job is queued first when a place opens, so the
       fetch order can differ from the order in which subframes finished
       combining. Each carrier's own order is kept.
   * - Both carriers' complete blocks at the MAC port
     - Blocks leave in completion order, carrier 0 first when both complete
       in one cycle. One block is sent whole before the next starts.
   * - A block arriving with no free ping-pong half
     - The whole block is discarded, ``DISCARDn`` counts it, and its verdict
       is NACK at its last beat. A half freed during the block is not used
       for it. A half is free for a first beat accepted from the edge after
       MAC-ehs accepts its block's last beat, or from the fifth edge after
       the last beat of a block that fails its CRC.
   * - A decoder block with no block record
     - Discarded without a verdict and not counted.
   * - Decoder beats during a decoder flush
     - Discarded. A block that started during the flush is discarded whole.
   * - HS-SCCH order in the subframe of a result
     - The word of subframe n uses the activation state of subframe n,
       stored with its record. An order in the record of subframe n+1 applies
       from subframe n+2 and does not change the words of n or n+1.
   * - Activation orders on both carriers in one record
     - Carrier 1's order is applied last and wins.
   * - ``ce`` report and a composed word in one cycle
     - The word uses the report sampled before that edge. The new report
       applies to the next word.
   * - Verdict of carrier 1 in the single format
     - Consumed and not reported.
   * - AXI access to core-side resources while ``rst_n`` is in effect
     - PARAM0 and PARAM1 complete with SLVERR, no write, read data 0.
       DISCARDn and CRCFAILn read 0, STATUS reads ``core_reset`` = 1.
       ID, CONTROL and SEED work normally.
   * - Core reset during a parameter SRAM access
     - The core withdraws the request at the edge at which its reset takes
       effect, and the access completes with SLVERR. A write whose SRAM
       enable was already registered has completed.
   * - AXI reset during a parameter SRAM access
     - The request is withdrawn at an edge, so the SRAM is written whole or
       not at all. No response is given, as the AXI reset ends the
       transaction.
   * - Core reset during combining
     - Words in flight are lost, and the soft buffer of those processes is
       partly old. Their valid bits are cleared, and the next reception of
       each process is written as new data.
   * - B0 reading of "combining writes"
     - Read and write channels are separate, so a fetch read never meets a
       combining write. B0 arbitrates the read channel between the fetch read
       and the combining read. A combining write is never delayed.

6 Reset sequencing
==================

Both resets are synchronized in assertion and release, so both clocks must
run while a reset is applied. Each reset pin must stay low for at least three
edges of its clock (section 2.2 of the specification). At power-up the outputs are unknown until the second
``clk`` edge after ``rst_n`` falls, and the external soft buffer must accept
any write in that window. Its contents are never read as valid data after a
core reset, because every process starts with new data.

The two resets may be applied and released in any order and alone. The
firmware then follows this sequence:

1. Wait until ``STATUS.core_reset`` reads 0.
2. Write the parameter entries and ``CONTROL``, and ``SEED`` where the network uses another start.
3. Let the HS-SCCH receiver present records. Records and decoder beats
   during a pending decoder flush are safe, because the flush discards only
   decoder results and delays only fetches.

After a reset of ``s_axi_aresetn`` alone, ``CONTROL`` is 0, ``SEED`` is 0x8016 and
must be written again before the next HS-SCCH record.

The clock pins, power, keep-out and hand-off views are described in the
document Erbach-TBR integration notes.

7 Revisions A0 and B0
=====================

Both revisions ship. B0 is a metal-only stepping that rewires spare cells
placed in A0, so its ports, register map, reset values and port timing are
those of A0, and the ``ID`` register reads the same in both. B0 differs from
A0 in the two behaviours below (section 9 of the specification).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Behaviour
     - A0
     - B0
   * - Read grant at a bank when a combining read (``comb_req_q``) and a
       fetch read (``fetch_req_q``) are both requested
     - Round-robin. After a grant the other requester has priority.
     - The fetch read is granted whenever ``fetch_occupancy_q`` is below 4
       (``fetch_priority_q`` high). Otherwise the grant is round-robin as in
       A0.
   * - HS-DPCCH format of a record whose snapshot has the secondary carrier
       deactivated, with ``CONTROL.secondary_enable`` at 1
     - Dual format, ``fb_dual`` = 1. Carrier 1 counts as DTX unless the
       record schedules it, and ``fb_cqi1`` and ``fb_pci1`` carry the latest
       report.
     - Single format, ``fb_dual`` = 0. Carrier 0's verdict is coded by the
       single-carrier codebook, and ``fb_cqi1`` and ``fb_pci1`` are 0.

For a record that does not schedule carrier 1, the dual codewords A/DTX,
N/DTX and DTX/DTX carry the same ``fb_ack`` and ``fb_ack_dtx`` as the single
codewords A, N and DTX, so the two revisions differ there only in ``fb_dual``
and the carrier 1 fields. If a record schedules carrier 1 while its snapshot
has the carrier deactivated, A0 reports both verdicts in the dual codeword,
and B0 consumes carrier 1's verdict without reporting it.

With ``secondary_enable`` at 0 both revisions send the single format, and
with the secondary carrier active they send the dual format. A single
requester at a bank is granted at once in both revisions.
