==========================
Erbach-TBR specification
==========================

1 Design
========

Erbach-TBR reassembles HSDPA transport blocks and arbitrates the HARQ soft
buffer for two carriers. It sits in the HSPA+ baseband between the inner
receiver and MAC-ehs. Carrier 0 is the primary serving cell and carrier 1 the
secondary serving cell. The block takes the demapper's soft values, combines
them into an external soft buffer over two bank ports, feeds the turbo decoder
from that buffer, checks and stores the decoded transport blocks, drains them
to MAC-ehs and composes the HS-DPCCH word of every subframe.

The block is implemented flat as the level ``erbach_tbr`` on IHP SG13G2 at
115 MHz. It holds ten SRAM macros and about 50,000 logic cells at P = 5
(planned). The sizing parameter ``POSITIONS_PER_CYCLE`` (P) is the number of
virtual IR buffer positions that each carrier resolves per cycle. Its default
is 5 and its legal range is 4 to 8. A metal-only B0 stepping follows A0, and
both revisions ship (section 9).

The planned size and P were set by the first synthesis, as the run record
"First synthesis and the choice of P" describes. The 32,000 cells planned
before it could not be reached by any P in range. The flow's synthesis
counts the logic cells below (buffers and tie cells not counted).

=== ============ ==================================================
P   Logic cells  Run
=== ============ ==================================================
8   53,850       trial-p8
5   49,708       trial-p5
5   49,572       route-a3 (RTL freeze)
=== ============ ==================================================

At P = 4 the 32,400 cycles of combining and the pipeline latency exceed the
throughput goal, so P = 5 is the smallest value that meets it.

1.1 Units
---------

The units are listed below in data-flow order. Units marked per carrier are
instantiated twice.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Per carrier
     - Function
   * - ``tbr_param``
     - yes
     - Samples the HS-SCCH record, keeps the HARQ process state, reads the
       parameter SRAM entry of the scheduled process and redundancy version,
       and decodes the secondary-carrier activation orders
   * - ``tbr_derm``
     - yes
     - De-collects the demapper's soft values into three streams, applies the
       de-rate-matching pattern at P positions per cycle, sums repeated copies
       and issues 16-value bank words in address order
   * - ``tbr_arbiter``
     - no
     - Request queues of both carriers, one read-modify-write pipeline per bank
       port, decoder fetch sequencer, fetch buffer and decoder flush
   * - ``tbr_deseg``
     - yes
     - Drops the filler bits, packs 64-bit words, descrambles them and checks
       the 24-bit transport-block CRC
   * - ``tbr_blkbuf``
     - yes
     - Ping-pong block buffer of four 512x64 macros with its write port and
       its read port towards ``tbr_mac_if``
   * - ``tbr_mac_if``
     - no
     - Drains complete blocks of both carriers to MAC-ehs as one 64-bit stream
       with a descriptor
   * - ``tbr_dpcch``
     - no
     - Keeps the subframe records and composes the HS-DPCCH word from the
       HARQ-ACK verdicts and the channel estimator's CQI and PCI
   * - ``tbr_axil``
     - no
     - AXI4-Lite slave, register file and firmware access to the parameter
       SRAMs

SRAMs, clock gates and reset synchronizers stand behind the wrappers
``tbr_sram_512x64``, ``tbr_sram_256x32``, ``tbr_clock_gate`` and
``tbr_reset_sync``.

1.2 Data flow
-------------

Every subframe the HS-SCCH receiver presents one record with the scheduling
and order fields of both carriers. For each scheduled carrier ``tbr_param``
reads the four parameter words of the process and redundancy version, decides
between new data and retransmission (section 4.1) and hands a job to
``tbr_derm`` and a block record to ``tbr_deseg``. ``tbr_dpcch`` queues the
record with a snapshot of the secondary-carrier activation state.

``tbr_derm`` accepts the demapper's values, de-collects them (section 4.2) and
resolves the virtual IR buffer positions of one stream at a time. It issues
every bank word of the process exactly once per subframe (section 4.4). The
arbiter adds each word to the stored soft values with 6-bit saturation in a
five-stage read-modify-write pipeline and, once the last write of the
subframe has left the pipeline, fetches the whole process for the decoder
(section 5).

The decoder returns 32 hard bits per cycle. ``tbr_deseg`` pairs each result
with the oldest block record of its carrier, drops the fillers, descrambles,
checks the CRC and writes the data words into a free half of the block buffer
(section 6). A block that passes is drained to MAC-ehs. The verdict goes to
``tbr_dpcch``, which sends the jointly coded HARQ-ACK with the latest CQI and
PCI once every scheduled carrier of the record has its verdict (section 7).

1.3 Throughput
--------------

The rates below size the design.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Figure
     - Requirement
     - Basis
   * - ``deseg_cycles``
     - 1,319 at most
     - 42,192 data bits and 3 fillers at 32 bits per beat
   * - ``combine_cycles``
     - 129,600 / P, within 2 %
     - 129,600 positions per carrier per TTI, both carriers at once
   * - TTI
     - 230,000 cycles
     - 2 ms at 115 MHz

``deseg_cycles`` counts from the cycle that accepts the first decoder beat
holding a data bit to the cycle that accepts the last such beat, inclusive.
A maximum block has 42,192 data bits, 24 CRC bits and 3 fillers in 9 code
blocks of 4,691 bits. Because the decoder packs the code blocks without
gaps, the filler and data bits take 1,319 beats and the last CRC bit ends
in beat 1,320. The testbench reports that beat separately.

``combine_cycles`` counts from the first to the last cycle in which a position
is resolved, with 129,600 positions on each carrier and the fetch of the
previous TTI running. The slower carrier counts. At P = 8 the figure is
16,200 cycles, 7 % of a TTI. The workload run of the testbench prints both
figures and ``positions_per_cycle`` as ``FIGURE`` lines.

The demapper's input does not set this rate. A subframe carries at most
43,200 received values per carrier (15 codes at 64QAM), a third of the
positions, and they arrive at up to P values per cycle.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two functional clocks, listed below. No clock is asynchronous.

========== =========== =========================================================
Clock      Period (ns) Source
========== =========== =========================================================
clk        8.695       Core clock, 115 MHz
s_axi_aclk 17.39       Divided by two from the core clock's source outside the
                       block, rising with every second ``clk`` edge
shift      40.0        Scan shift at 25 MHz on both clock ports
========== =========== =========================================================

Both clocks are created on their ports with a common zero edge, and every
path between them is timed. A path from ``s_axi_aclk`` to ``clk`` is captured
at the ``clk`` edge in the middle of the ``s_axi_aclk`` period, so it has one
core period. A path from ``clk`` to ``s_axi_aclk`` launched at the odd ``clk``
edge also has one core period. Hold is checked on the coincident edges.

The two clock trees are separate. The ``s_axi_aclk`` tree is built to the
insertion delay of the ``clk`` tree, and their mean arrivals differ by at most
200 ps at every corner. Skew between the two clock pins comes from the chip.
The SDC reserves 150 ps of it on every path between the clocks, in both
directions, on top of the clock uncertainty. Setup between the clocks thus
carries 0.41 ns and hold 0.20 ns. The integration notes of the interface
specification state the same figure.

The ``clk`` tree of release 1.2 is designed round the macros. The sinks
are grouped into regions by the floorplan's bands, east column and
channels, with the bands and the column split where their sinks spread
over 900 um. Each region's registers and SRAM clock pins hang on one tap at
their centroid and its clock gates on a second one beside it, and the tree
builder builds only below the taps and the gates. A trunk of
``sg13g2_buf_16`` lines, at most 700 um between repeaters, runs from the
``clk`` pin buffer up the column gap to a hub between the channels and on to
every tap. The mean arrival of each region is matched to the latest
region's at slow and at fast by delay stages above its tap, first on the
placement estimate and again on the extraction of the routed block, where
regions lose stages or gain short ones. On that extraction the early
subtrees of every region then take short stages at their clock input, at
most 40 in all, so that each sink comes within the smallest spread of the
latest sink that they can reach. Release 1.1 used the tree builder's
H-tree over the whole core.

2.2 Resets
----------

Each domain has its own active-low reset pin, ``rst_n`` for ``clk`` and
``s_axi_aresetn`` for ``s_axi_aclk``. ``tbr_reset_sync`` samples the pin with
flip-flops of the domain's clock that have no asynchronous clear, and the
last stage drives the asynchronous clear of every flip-flop of the domain.
Both assertion and release therefore happen just after a clock edge of the
domain. The core synchronizer has two stages. The bus synchronizer has
three, because the AXI readies load the second stage so that they are high
in the first cycle after the reset ends, and the first stage must feed only
the second. The core reset takes effect at the second edge after the pin
falls and ends at the second edge after it rises, and the bus reset does
both at the third edge. The clock must run while a reset is applied, and a
reset pulse must span at least three edges of its clock.

Because every register of a domain clears just after an edge, the cleared
values reach the ports, the other domain and the SRAM inputs as ordinary
transitions within the cycle. Static timing follows the clear-to-output arcs
of the cleared flip-flops (both SDCs and the hand-off SDC set
``sta_preset_clear_arcs_enabled``), so these paths are timed like data. No
port output changes between edges, and an external bank never sees a write
enable fall mid-cycle. The reset pins themselves are bounded to one core
period into the first synchronizer stage.

A clear path that ends in its own domain is a false path. The capturing
register is either cleared by the same reset, which is still asserted at
the next edge and has reached it within the period, or has no reset and is
written before it is read after any reset, which the four-state reset
simulation (``make reset-x``) shows. The clears of the about 400 core registers
whose outputs reach a port, an SRAM pin or an ``s_axi_aclk`` register are
placed on a branch of their own (``core_reset_port_n``), which the flow
buffers for delay apart from the other 7,700 clears. The scan outputs are
held low in functional mode by an AND with ``test_mode``, as the RTL leaves
them, so no clear reaches them.

2.3 Reset of one domain alone
-----------------------------

Each domain can be reset while the other runs. The effect of each reset is
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``s_axi_aresetn`` alone
   * - Core registers
     - All cleared: HARQ valid bits and stored NDI, jobs, queues, block
       records, subframe records, ping-pong state, counters, fetch buffer
     - Keep running with their state
   * - Activation state
     - Set to active (1)
     - Unchanged
   * - Port valids and enables
     - Cleared on a ``clk`` edge. The demapper and decoder ports take no
       transfer while the reset is in effect
     - AXI ready and valid outputs low while the reset is in effect
   * - Soft buffer
     - Words in flight in the read-modify-write pipeline are lost. The next
       reception of every process is written as new data
     - Unchanged
   * - Parameter SRAMs
     - Contents kept. AXI accesses to them complete with SLVERR, no write,
       read data 0
     - Contents kept. A pending access is dropped at an edge without a
       partial write (see the interface specification)
   * - Register file
     - ``CONTROL`` and ``SEED`` kept, counters read 0
     - ``CONTROL`` and ``SEED`` return to 0 and 0x8016, and the core uses these values
       from the next ``clk`` edge
   * - Decoder
     - Flushed from the reset on, until the decoder answers with
       ``fetch_idle`` (section 2.4)
     - Unaffected

2.4 Decoder flush after a core reset
------------------------------------

A block that was fetched before a core reset may still be in the external
decoder. Its result must never be paired with a block record written after
the reset, so ``fetch_flush`` is high from the edge at which a core reset
takes effect, through the reset, until the edge after the block samples
``fetch_idle`` high after the reset. A decoder told before the reset ends
loses nothing by it. While the flush is pending,
no fetch starts and every decoder beat of both carriers is discarded. A block
whose first beat arrived during the flush is discarded whole, even when the
flush ends inside it. ``STATUS.decoder_flush`` shows the pending flush.

2.5 Scan and clock gating
-------------------------

The design uses full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, controlled by ``scan_en`` and ``test_mode``. Chain 7
holds the ``s_axi_aclk`` registers and no others, and no chain mixes
domains.
Spare flip-flops sit on the chains, and no chain ends on a synchronizer's
first stage. In the RTL ``scan_out`` is tied to 0. The flow stitches the
chains and drives each ``scan_out`` from its last flip-flop through an AND
with ``test_mode``.

With ``test_mode`` high ``tbr_reset_sync`` passes its pin straight to the
domain. A value shifted through a synchronizer flip-flop then never clears
the chains. In ``shift`` mode both clock ports carry the 25 MHz shift clock,
and both reset pins and ``test_mode`` are held by case analysis.

Clock gates are ``sg13g2_slgcp_1`` behind ``tbr_clock_gate``, with the enable
on GATE and ``test_mode`` on the test enable SCE. They are used only where a
wide register group shares one enable: the fetch buffer entries, the
assembly buffers of ``tbr_derm``, the block-buffer capture registers and the
AXI register file.

A register group of one gate can spread over the die. The layout then
copies the gate, one copy for each part of the group that spans more than
300 um (half perimeter), and places every copy at the centroid of its
registers. The copies share the gate's enable and test inputs, so each
register keeps the same gated clock.

3 Timing budgets
================

3.1 Register-to-register
------------------------

The core period is 8.695 ns. Setup uncertainty takes 0.26 ns, and the 5 %
late derate on the data path leaves (8.695 - 0.26) / 1.05 = 8.03 ns of
path delay before the derate. Derating the unshared clock branches costs about 0.1 ns
more (an estimate until the clock trees exist). About 7.9 ns therefore remain
for clock-to-output, logic, wire and setup of a register-to-register path at
the slow corner (1.08 V, 125 C).

3.2 SRAM reads
--------------

The kit's slow-corner Liberty models give the read times below. The derated
figure adds the 5 % OCV.

.. list-table::
   :header-rows: 1
   :widths: 32 22 16 30

   * - Macro
     - Clock to A_DOUT (ns)
     - Derated (ns)
     - Left of 7.9 ns
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.31 to 6.56
     - 6.89
     - 1.0 ns for wire and setup
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.02 to 5.28
     - 5.54
     - 2.4 ns

A_DOUT of every macro is captured in flip-flops placed at the macro's pins
with no logic between. The macro clock may lead its capture flops by useful
skew. The same lead also helps the macro's input hold, which reaches 1.38 ns
on A_ADDR at the slow corner and 0.64 ns at the fast corner. The enables need
up to 0.97 ns of setup.

3.3 Port budgets
----------------

Every input goes straight into a flip-flop beside its pin, and every output
comes straight from one. Budgets count from the mean arrival of the domain's
clock at its registers. The part left inside the block is the period less the
outside budget and the uncertainty, as listed below.

======================= ======= ========= ===========
Edge and ports          Period  Outside   Inside
======================= ======= ========= ===========
West: dmp, scch         8.695   3.1       5.34
East: dec, fetch        8.695   3.5       4.94
North: sb0, sb1         8.695   4.7       3.74
South: mac, fb, ce      8.695   4.3       4.14
South: s_axi            17.39   7.8       9.33
======================= ======= ========= ===========

All figures are in ns. The inside part holds only the port register's
clock-to-output or setup and a short wire, because every port register sits
beside its pin. Each input is driven by an ``sg13g2_buf_2`` and each output
drives 20 fF.

3.4 CRC update rate
-------------------

The CRC state of each carrier takes one 64-bit word per cycle. The decoder
delivers 32 bits per cycle. A word therefore arrives at most every second cycle, and
the engine has twice the rate it needs. One word is a parallel update of the
24-bit state by 64 input bits, an XOR tree of about six levels, followed by
a 24-bit zero compare. Both fit one cycle with margin.

3.5 Feedback path
-----------------

The path from the last decoded bit to a valid feedback word is bounded to 8
cycles when no other subframe word is waiting. It is budgeted as follows.
Cycle 0 is the cycle at whose end the beat holding the last CRC bit is
registered at the ``dec`` pins.

===== ==============================================================
Cycle Work
===== ==============================================================
0     Beat registered at the ``decN_`` port registers
1     Filler drop, alignment to the 64-bit word, descrambling
2     Shift of the CRC stream and reversal of the 24 parity lanes
3     CRC update and zero compare
4     Verdict registered beside ``tbr_dpcch``
5     Codeword and fields registered at the ``fb_`` port registers
6     ``fb_valid`` high at the port
===== ==============================================================

The word is at the port in cycle 6, and two cycles stay in reserve. Cycle 4
carries the verdict from the east column to the south end of it.

3.6 Read-modify-write pipeline
------------------------------

Each bank port has one pipeline with the stages below. The read grant is
computed in the cycle before stage 0.

===== ==============================================================
Stage Work
===== ==============================================================
0     ``sbB_rd_en`` and ``sbB_rd_addr`` at the port registers (read only
      for read-modify-write words and fetch reads)
1     Bank access outside the block
2     ``sbB_rd_data`` registered at the port registers
3     Addition of the 16 new values with 6-bit saturation
4     ``sbB_wr_en``, ``sbB_wr_addr`` and ``sbB_wr_data`` at the port
      registers
===== ==============================================================

A word between stage 0 and stage 4 is in flight. A fetch read leaves the
pipeline at stage 2 into the fetch buffer. A write-only word of new data
passes its own values through stage 3.

3.7 Slew of data and clock nets
-------------------------------

The block keeps its own limits on transition time below the Liberty limit
of 2.5 ns, which sign-off checks. They are design rules of the
implementation and are not part of the sign-off constraints.

========== ============= ======================================================
Nets       Limit at slow Reason
========== ============= ======================================================
Data       1.0 ns        A slow edge makes a path's delay follow every small
                         change of load, as a metal-only edit brings. One
                         NOR2 output of release 1.0 reached 1.75 ns
Clock      0.16 ns       About 0.11 ns at typical, against the limit of
                         0.15 ns there, with margin for the routed wires
========== ============= ======================================================

The ``clk`` tree uses ``sg13g2_buf_16`` beside the clock pin, in its
designed trunk and in the long delay stages. The tree builder builds its
region trees of ``sg13g2_buf_8``, and each level of them then takes one
size, the smallest at which 90 % of its buffers keep 0.15 ns at slow on
the placement estimate, with larger sizes where a buffer misses it; most
buffers that drive registers are ``sg13g2_buf_4``, so the tree adds
little load and internal power of its own. On the routed extraction a
tree buffer whose loads see more than the clock limit above takes the next
size up.

4 HARQ reception
================

4.1 Parameter lookup and HARQ state
-----------------------------------

``tbr_param`` samples a subframe record in the cycle of ``scch0_valid``. For
each scheduled carrier it reads the four words of the entry
{process, rv} from its parameter SRAM in four consecutive cycles. The word
format is given in the interface specification.

Each carrier keeps, per HARQ process, a valid bit and the last NDI, both
cleared by ``rst_n``. A scheduled record is new data when the process is not
valid or its NDI differs from the stored one. The valid bit is then set and
the NDI stored. Otherwise the record is a retransmission and is combined. A
process that has lost its state to a core reset is thus always rewritten as
new data, whatever its NDI.

Jobs wait for ``tbr_derm`` in a queue of four per carrier. At most four
subframe records may await their HARQ-ACK at a time, and the system must not
present a fifth. Real traffic needs at most three, because a record is
answered 7.5 slots after its subframe.

4.2 Bit de-collection
---------------------

The block reads the HARQ bit collection of TS 25.212 (Multiplexing and
channel coding (FDD)), section 4.5.4.4, as follows. The demapper delivers the
received values of a subframe in bit-collection order, one physical channel
after another, after de-interleaving and with the constellation
rearrangement undone. The values form a matrix of ``n_row`` rows and
``n_col`` columns, delivered column by column, row 0 first.

With N_r = floor(nt_sys / n_col) and N_c = nt_sys - N_r * n_col, the first
N_r + 1 cells of columns 0 to N_c - 1 and the first N_r cells of the other
columns are systematic values. The remaining cells are parity values. Counted
over the whole subframe in delivery order, they alternate parity 2 and
parity 1, starting with parity 2 in the first parity cell, as section 4.5.4.4
of the standard fills them. Consequently nt_p2 is (nt_p1 + nt_p2 + 1) div 2.

4.3 De-rate-matching and saturation order
-----------------------------------------

``tbr_derm`` applies the second rate-matching stage of TS 25.212,
section 4.5.4.3, in reverse, with the pattern of section 4.2.7.5. For each
stream X is the stream's size in the virtual IR buffer (``n_sys`` or
``n_par``) and N_t its received count. The factor a is 2 for parity 1 and 1
for the systematic and parity 2 streams.

.. code-block:: text

   e_plus  = a * X
   e_minus = a * |X - N_t|
   puncturing  (N_t < X):  e_ini = ((X - floor(r * e_plus / r_max) - 1) mod e_plus) + 1
   repetition  (N_t > X):  e_ini = ((X - floor((s + 2r) * e_plus / (2 r_max)) - 1) mod e_plus) + 1

   for each position m = 0 .. X-1, starting from e = e_ini:
       e = e - e_minus
       puncturing:  if e <= 0 then 0 copies, e = e + e_plus  else 1 copy
       repetition:  copies = 1, then while e <= 0: copies + 1, e = e + e_plus

When N_t equals X every position receives one value. The k-th received value
of a stream belongs to the position that the pattern gives it, in order.
Values beyond the pattern of a stream are dropped. At most 8 copies reach one
position.

The copies of one position are summed at full precision (9 bits) and
saturated once to [-32, 31]. The arbiter then adds the sum to the stored
value and saturates once more. For example, copies 31, 31 and -10 give 52 and
then 31, whereas saturating after each copy would give 21.

The recurrence is not chained P times per cycle. At job start the unit
computes k * e_minus mod e_plus and floor(k * e_minus / e_plus) for k = 1 to
P. Each cycle then needs one conditional add in the loop and P independent
compares.

4.4 Word walk and addresses
---------------------------

Word w of a stream holds positions 16w to 16w + 15, with value j in bits
[6j+5:6j]. Positions beyond the stream's end are 0. Without repetition the
walker resolves P consecutive positions of one stream per cycle. For a
stream with N_t > X, where c = ceil(N_t / X) is the most copies of one
position, it takes steps of 4 positions in 2 cycles when c is 2, steps of 2
positions in c cycles when c is 3 or 4, and steps of 1 position in c cycles
above that. A step takes this long whether or not its values arrived, so a
missing value does not shorten it. A subframe holds at most 43,200 values,
so a repeated stream takes at most about 1.25 cycles per received value.
The walker picks a stream whose value FIFO holds every value that the step
needs. After ``dmpN_last`` any missing value is treated as absent. Each
stream is walked in address order.

New data issues every word of all three streams as a write-only word, with 0
at positions that received no value. A retransmission issues only the words
in which at least one position received a value, as read-modify-write
words. Each word is issued exactly once per subframe, and a carrier issues at
most P/16 words per cycle.

The external word address has 17 bits.

============= ========================================================
Field         Value
============= ========================================================
[16]          carrier
[15:13]       HARQ process
[12:0]        offset: w (systematic), ceil(n_sys/16) + w (parity 1),
              ceil(n_sys/16) + ceil(n_par/16) + w (parity 2)
============= ========================================================

The bank is address bit 0, and the bank word address is bits [16:1]. A
process holds at most 3 x 2,700 = 8,100 words, so 13 offset bits suffice.

5 Soft-buffer arbitration
=========================

5.1 Queues and grants
---------------------

Word requests of both carriers enter per-carrier queues of the word's bank.
At a bank the two carriers alternate round-robin, and each carrier's order is
kept. The fetch sequencer is the second requester of each bank.

Each bank's read grant uses registered inputs only. ``comb_req_q`` and
``fetch_req_q`` are the combining and fetch requests after the hold-back,
``rr_state_q`` is the round-robin state and ``fetch_occupancy_q`` the number
of entries held in the fetch buffer. ``fetch_priority_q`` holds
``fetch_occupancy_q < 4``, loaded from the next occupancy so that both agree
in every cycle. A0 leaves it unloaded. These registers keep these exact names
because they are the B0 decision points.

A0 grants round-robin between combining and fetch. A single requester is
granted at once, and after a grant the other side has priority. The grant
takes a pipeline slot, and one word enters stage 0 per bank per cycle.

5.2 Bank load
-------------

At P = 8 each carrier issues 0.5 words per cycle, and combining needs 1.0
reads per cycle of the two banks' 2.0. The fetch streams at most one word per
cycle and needs the other 1.0. The banks are full, and a fair grant
sustains both rates. Above P = 8 the banks cannot carry combining and a
full-rate fetch together, which is why P stays within 4 to 8.

5.3 Hold-back and when a fetch may start
----------------------------------------

A read, for combining or for the fetch, of a word that is in flight or that
is granted in the same cycle waits until that word's write has left stage 4.
There is no bypass.

The hold-back alone does not protect a fetch. A fetch request that was
qualified before the combining word entered stage 0 could be granted one
cycle later and read the old word. A fetch job {carrier, process, word count}
is therefore queued only when the carrier's ``tbr_derm`` has issued the last
word of the subframe and every write of that subframe has left stage 4.
``tbr_derm`` starts its next subframe only after that. Blocks follow in the
order in which their fetch jobs were queued. A job is queued once its
subframe has finished combining and the fetch job queue, which holds four
jobs besides the one whose reads are being issued, has room. Until then that
carrier starts no new subframe. When jobs of both carriers wait, carrier 0's
is queued first.

A process must not be received again on its carrier before its previous fetch
has read its last word. The HARQ round trip of several subframes ensures this
in operation, and the block does not check it.

5.4 Fetch buffer
----------------

The fetch sequencer reads every word of the process, offsets 0 to total - 1
in address order, where total is ceil(n_sys/16) + 2 * ceil(n_par/16). It
issues at most one read per bank per cycle, and only while the buffer's
occupancy plus the reads in flight is below 8. The buffer holds 8 entries,
and the ``fetch_`` port register holds a ninth word. It streams them to the
port in address order.

6 Desegmentation and block delivery
===================================

6.1 Desegmentation
------------------

Block records {process, A, Y} are pushed per carrier at the parameter lookup,
in job order, and popped when a block's ``decN_first`` beat arrives. A
decoder block that finds no record is discarded without a verdict.

The decoded stream of a block holds C code blocks packed with no gap, Y
filler bits at the head of the first code block (TS 25.212, section 4.2.2.2),
A data bits and 24 CRC bits. ``tbr_deseg`` drops the Y fillers and packs the
A + 24 bits MSB-first into 64-bit words.

6.2 Descrambling
----------------

The A + 24 bits were scrambled after CRC attachment (TS 25.212,
section 4.5.1a). ``tbr_deseg`` descrambles them from the first data bit with
the sequence below, whose first 16 bits y_1 to y_16 are ``SEED[15]`` to
``SEED[0]``.

.. code-block:: text

   d_k = b_k xor y_k                               k = 1 .. A + 24
   y_k = SEED[16-k]                                k = 1 .. 16
   y_k = y_(k-11) xor y_(k-13) xor y_(k-14) xor y_(k-16)     k > 16

The recursion is the feedback g = {0,0,0,0,0,0,0,0,0,0,1,0,1,1,0,1} of that
section, and the fillers are not scrambled. The section starts the sequence
from y'_1 = 1 with zeros before it, so its first 16 bits are 0x8016, the
reset value of ``SEED``. The register lets firmware set another start without
a new mask set. A block uses the ``SEED`` value held when its record's
parameter words are read. The independent vector script of the testbench computes the
sequence from that start, not from the register.

6.3 CRC
-------

The CRC generator is gCRC24(D) = D^24 + D^23 + D^6 + D^5 + D + 1
(TS 25.212, section 4.2.1.1). The parity bits are appended in reverse order
(section 4.2.1.2). The 24 bits after the data therefore arrive with p_24
first and p_1 last.

The CRC engine starts from a zero state. Its stream is the descrambled data
bits, then the 24 parity bits with their lanes reversed back to p_1 first,
led by (64 - (A + 24) mod 64) mod 64 zeros. The leading zeros make the last
parity bit end a 64-bit word and leave a zero state unchanged. The block
passes when the remainder is zero. For A = 42,192 the stream has 24 leading
zeros and 660 words.

6.4 Block buffer and MAC drain
------------------------------

Each carrier has four 512x64 macros. Half 0 is macros 0 and 1 (words 0 to 511
and 512 to 1,023), half 1 is macros 2 and 3. A block of 42,192 bits fills 660
words. The data words of a block stand at word addresses 0 to
ceil(A/64) - 1 of its half.

At the first beat of a block ``tbr_deseg`` claims a free half. If neither
half is free, the block is discarded, ``DISCARDn`` counts it and its verdict
is NACK. A block that passes the CRC is handed to ``tbr_mac_if`` with verdict
ACK. A block that fails frees its half, ``CRCFAILn`` counts it and its
verdict is NACK. ACK therefore always means that the CRC passed and the block
is stored. A discarded block's verdict is issued at its last beat, in the same
order as every other verdict of its carrier.

Reads are captured in flip-flops at the macro pins, then pass a 4:1 mux and
a second register. ``tbr_mac_if`` drains complete blocks of both carriers in
completion order, carrier 0 first when both complete in one cycle. It sends
one block at a time and frees the half after the last beat is accepted.

7 HS-DPCCH composition
======================

7.1 Activation state and the record queue
-----------------------------------------

The secondary carrier's activation state is set to active by ``rst_n``. The
block reads the HS-SCCH orders of TS 25.212, section 4.6C, with the order
type x_odt and the order x_ord presented MSB-first (x_odt,1 in bit 2). An
order of type 001 on either carrier is the activation order of the secondary
serving HS-DSCH cell, and x_ord,3 (bit 0) sets the state (1 active, 0
deactivated). The upstream receiver presents only orders whose extended type
selects this mapping. When both carriers carry such an order in one record,
carrier 1's order is applied last and wins.

An order in the record of subframe n applies from subframe n+1 on. This is
the block's reading of the activation procedure of TS 25.214 (Physical layer
procedures (FDD)) at the granularity of subframe records. Other order types
are ignored, and an order is not acknowledged on the HS-DPCCH by this block.

Each subframe record enters a record queue of depth 4 with its two schedule
flags and a snapshot of the activation state that applies to its subframe
(``secondary_active`` of the record). The codeword of a subframe is chosen
from that snapshot, never from the current state. Verdicts arrive per carrier
in record order. The head record is composed when every scheduled carrier of
it has a verdict, and a record without a scheduled carrier is composed as
soon as it reaches the head. With no earlier word waiting, its word leaves
with ``fb_valid`` in the 5th cycle after the cycle of ``scch0_valid``.

7.2 Codebooks
-------------

The single-carrier format uses Table 15 of TS 25.212, section 4.7.2.1, on
carrier 0's verdict. The dual-carrier format uses Table 15C.1 of
section 4.7.3A.1. The codewords are listed below, with w0 in ``fb_ack[9]``.
In the dual column the first letter is carrier 0 and the second carrier 1.

============ ============ ================
Format       Verdicts     ``fb_ack``
============ ============ ================
Single       A            1111111111
Single       N            0000000000
Single       DTX          ``fb_ack_dtx``
Dual         A/DTX        1111111111
Dual         N/DTX        0000000000
Dual         DTX/A        1111100000
Dual         DTX/N        0000011111
Dual         A/A          1010101010
Dual         A/N          1100110011
Dual         N/A          0011001100
Dual         N/N          0101010101
Dual         DTX/DTX      ``fb_ack_dtx``
============ ============ ================

When ``fb_ack_dtx`` is set, ``fb_ack`` is 0. A carrier that is not scheduled
in the record counts as DTX. The CQI and PCI fields carry the latest ``ce``
report at compose time, and the single format sets the carrier 1 fields to 0.

7.3 Format select
-----------------

A0 sends the dual format when ``CONTROL.secondary_enable`` is 1 at compose
time, and the single format otherwise. B0 sends the dual format only when
``secondary_enable`` is 1 and the record's snapshot is active. The select is
a named register so that the spare-cell edit can widen it. In the single
format a verdict of carrier 1 is consumed and not reported. Firmware changes
``secondary_enable`` only while no record is waiting.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle 1.3 times as wide as high at 52 % utilization.
Utilization counts standard cells (spares included, fill and decap aside) and
macros over the core less the monitor keep-out. The project's floorplan check
uses this definition. Signoff's ``utilisation_pct`` divides by the whole core
and reads about 0.3 points lower. The outline is derived below from the
synthesis of run route-a3, as the floorplan script derives it.

=================================== ============ =======================================
Item                                Area (mm2)   Basis
=================================== ============ =======================================
Eight 512x64 macros                 1.2008       784.48 x 191.34 um each
Two 256x32 macros                   0.0990       416.64 x 118.78 um each
Standard cells after synthesis      0.9744       49,572 logic and 5,799 tie cells
Standard cells (planned)            1.4695       scan flip-flops, one tie cell in 8,
                                                 then 1.32 for port buffers, spares,
                                                 repair, clock tree and diodes
Placed area                         2.7693
Core less keep-out at 52 %          5.3256       2.7693 / 0.52
Keep-out inside the core            0.0225       150 x 150 um inside the 10 um margin
Core                                5.3481       die W = 1.3 H with a 10 um margin
                                                 gives H = 2,046 um
=================================== ============ =======================================

Rounded to rows and sites, the die is 2,659.68 x 2,044.98 um and the core
2,639.52 x 2,022.30 um. The final database of run route-a3e holds 1.4908 mm2
of standard cells, 1.4 % above the plan, at 52.50 % utilization.

8.2 Macros, rows and channels
-----------------------------

The eight 512x64 macros stand in two columns of four rows against the west
edge. Their pins lie on one long edge, which is the south edge in
orientation R0. Only R0 and MX are used. Row 1 (MX) and row 2 (R0) face each
other across channel A, and row 3 (MX) and row 4 (R0) across channel B. Rows 2
and 3 stand back to back with a 10 um gap. Each channel is 140 um tall and
holds its carrier's block-buffer logic. Channel A serves carrier 1 and
channel B carrier 0. Each carrier's four macros face one channel.

A vertical channel (the column gap) of 200 um between the two columns
carries the north-south signals, because Metal1 to Metal4 are blocked over
the macros and Metal5 runs east-west. A soft placement blockage keeps cells
out of it. Channels of 100 um and a gap of 90 um overflowed in global
routing, as the run record "Floorplan repair and first routing" describes.
The macro block is 2 x 784.48 + 200 = 1,769 um wide and 4 x 191.34 + 2 x 140
+ 10 = 1,055 um tall, 1,061 um once the rows snap to the placement grid. The
two 256x32 macros sit at the west end of the north band.

8.3 Regions
-----------

The logic lies in the regions below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Position and size
     - Contents
   * - North band
     - Above row 4, about 2,640 x 730 um
     - ``tbr_param`` with both 256x32 macros at the west end, ``tbr_derm``,
       ``tbr_arbiter``, fetch buffer at the east end
   * - East column
     - East of the macros, about 870 x 1,060 um
     - ``tbr_deseg`` of each carrier level with its channel, ``tbr_dpcch`` at
       the south end
   * - South band
     - Below row 1, about 2,640 x 230 um
     - ``tbr_mac_if``, ``tbr_axil``, clock entry
   * - Channels A and B
     - Between facing rows, 1,769 x 140 um each
     - Block-buffer write registers, read capture flip-flops, 4:1 read mux
   * - Vertical channel
     - Between the macro columns, 200 x 1,060 um
     - North-south wiring and its buffers

The regions add to 231 + 1,061 + 731 = 2,022 um of height.

8.4 Pins
--------

Pins follow the data flow, as listed below. Counts are at P = 8.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - Edge
     - Ports
     - Pins
     - Length (um)
   * - North
     - ``sb0_`` over the west half, ``sb1_`` over the east half
     - 452
     - 2,660
   * - West
     - ``dmp0_``, ``dmp1_``, ``scch0_``, ``scch1_`` on the north part
     - 141
     - 600
   * - West
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` at the south end
     - 18
     -
   * - East
     - ``fetch_`` at the north end, ``dec1_`` level with channel A, ``dec0_``
       level with channel B
     - 176
     - 1,880
   * - South
     - ``mac_``, ``s_axi_``, clocks and resets, then ``fb_`` and ``ce_`` just
       west of the keep-out
     - 246
     - 2,500

No pin lies on the edge length that the keep-out occupies.

8.5 Keep-out and layers
-----------------------

The process and temperature monitor keeps a 160 x 160 um square at the die's
south-east corner. It holds no cells and no Metal1 to Metal4 routing, and it
is both a placement blockage and a routing blockage. Signals route on Metal1
to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the
chip.

8.6 Power grid
--------------

The grid has Metal1 followpins along the rows, Metal5 stripes running
east-west, and TopMetal1 stripes running north-south, which are the block's
power pins. The Metal5 stripes cross the macros' Metal4 supply pins along
their pin edges. Static IR drop is held to 2 % per rail. It is judged with the
supply fed at the crossings of the block's TopMetal1 stripes with an assumed
chip TopMetal2 grid of horizontal stripes on a 200 um pitch. The chip's own
drop above those crossings is not part of the block's 2 %.

8.7 Spare cells
---------------

A spare group holds ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_tiehi``, ``sg13g2_tielo`` and
``sg13g2_sdfbbp_1``. By the kit's cell areas a group takes 130.6 um2. The
flip-flop is on the clock tree and on a scan chain. Groups are inserted after
global placement with their inputs tied.

Groups stand no more than 120 um apart over every standard-cell region, so
the pitch sets their count. The flow places one group at the centre of each
cell of a grid of at most 110 um over each region. In run route-a3 that gave
424 groups of 55,390 um2, 3.8 % of the planned standard-cell area and 3.72 %
of the final one, above the required 3 % and inside the 52 %. The project's
floorplan check reports the measured share and the largest distance between
neighbouring groups.

9 B0 stepping
=============

9.1 Changes
-----------

B0 makes two changes by rewiring spare cells placed in A0.

1. The arbiter grants the decoder fetch over combining on a bank whenever
   ``fetch_occupancy_q`` is below 4, instead of round-robin.
2. While the record's snapshot has the secondary carrier deactivated, the
   composer sends the single-carrier codeword instead of the dual-carrier one
   with DTX.

No cell is added, moved or resized, and no layer below Metal1, fill included,
differs from A0. Both revisions are signed off to the same limits.

9.2 Reading of the first change
-------------------------------

The requirement speaks of granting the fetch over combining writes. Each bank
port has separate read and write channels, so a fetch read never meets a
combining write, and read literally the rule would change nothing. The block
reads the rule as arbitration of the read channel between the fetch read and
the read of a combining read-modify-write. The grant decides which of them
takes the pipeline slot. The combining write of a word already in flight is
never delayed.

9.3 Decision registers kept in A0
---------------------------------

A0 keeps every signal that B0 needs as a named register, and no logic has
to be rebuilt from spares.

================================= =============================================
Register                          Use in B0
================================= =============================================
``fetch_priority_q``              ``fetch_occupancy_q`` below 4, between banks
``fetch_req_q`` (per bank)        Fetch request after the hold-back
``comb_req_q`` (per bank)         Combining request after the hold-back
``rr_state_q`` (per bank)         Round-robin state, kept for the other case
Read grant (per bank)             Receives the new term
``secondary_active`` per record   Snapshot of the activation state
Format select                     Widened by the snapshot
================================= =============================================

The first change needs per bank one gate to qualify ``fetch_req_q`` with
``fetch_priority_q`` and one to force the grant. ``fetch_priority_q`` is
placed midway between the two banks' grant registers, because the fetch
buffer lies some 900 um away and a spare gate cannot drive that distance
within the period. The second change needs an AND of ``secondary_enable``
with the snapshot. Both use spare groups near the arbiter in the north band
and near ``tbr_dpcch`` at the south end of the east column. The edit is
tried on the routed A0 database, with its cells and wire lengths counted,
before A0 is frozen.

10 Verification model decisions
===============================

The arbiter's ordering is model-checked in Murphi before its RTL is written,
with one model of the request and grant messages and one of the
read-modify-write pipeline of section 3.6, cycle by cycle. Both run under the
A0 round-robin grant and the B0 grant rule. They check that a word is in at
most one read-modify-write at a time, that no combined value is lost, that a
fetch reads only completed combines and that neither the fetch nor a carrier
starves. ``make model`` runs twelve runs, each within five minutes.

Writing the models settled the rules below, and the RTL follows them.

1. A combining word and a fetch read are held back while their bank word is
   in stages 0 to 4 or is granted in the same cycle. Without the same-cycle
   term a word repeated in consecutive cycles is read before its first
   combine is written.
2. The hold-back does not protect a fetch from a combine that is still
   queued. A fetch job is therefore queued only after the carrier's subframe
   has ended and its count of accepted words less completed writes is zero.
3. A carrier's next subframe starts only after the fetch job of the previous
   one is queued, so the drain count never mixes two subframes.
4. A process is not received again before its fetch has been granted every
   read. The block does not check this. The HARQ round trip keeps it,
   provided the decoder accepts a fetch within that time.
5. The fetch sequencer holds one read request at a time. Fetch jobs travel
   on their own queue.
6. A fetch read is requested only while buffer entries, reads in flight and
   the read granted in this cycle stay below the buffer's size.
7. No fetch job starts while the decoder flush is pending.
8. At a bank the carriers alternate among queue heads that are not held
   back, so a held head does not block the other carrier.
9. A0 gives a contested read grant to the requester that lost the last one.
   B0 adds the fetch-first term and stays free of starvation.

The models are cut to the smallest size at which requests collide: two
carriers with one tracked word each, one modelled bank, a fetch buffer of
four entries with a B0 threshold of two (the RTL has eight and four), and
values counted modulo two. They leave out combining on the second bank, more
than one process per carrier, reset in mid-traffic (the messages model
covers the flush only) and the saturating arithmetic. The testbench covers
these. Each seeded fault of the models, and the request sequence that
exposed it, is listed with the models.

11 Cited documents
==================

The documents cited above are listed below.

=========== ==================================================================
Document    Sections used
=========== ==================================================================
TS 25.212   Multiplexing and channel coding (FDD): 4.2.1.1, 4.2.1.2, 4.2.2.2,
            4.2.7.5, 4.5.1a, 4.5.4.3, 4.5.4.4, 4.6C, 4.7.2.1, 4.7.3A.1
TS 25.214   Physical layer procedures (FDD): activation and deactivation of
            the secondary serving HS-DSCH cell by HS-SCCH order
=========== ==================================================================
