==========================
Erbach-TBR design review
==========================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below (R1 to R14) came with a worked failing case, and
the plan was corrected for every one. The cases S1 to S5 were found later by
reading the plan and the requirements, and each of them held for the plan.
D1 was found while the descrambler was designed, and C1 while the clock
tree of release 1.1 was designed.
The specification and the interface specification carry every fix.

The plans of the later releases were reviewed in the same way. P1 to P5
come from the review of the release 1.1 plan (clock-tree power), and Q1 to
Q3 from the review of the release 1.2 plan (the ``clk`` distribution
designed round the macros). Each of them was taken into the plan of its
release. The Q rows name the trials of the release 1.2 distribution and its release run rel12g.
F1 and F2 are faults found in release 1.2, mended in release 1.3.

Testbench runs are named by their ``+test=`` argument of
``tb/erbach_tbr_tb.sv``. The table lists each finding with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The parity bits arrive reversed and the block arrives scrambled, so a
       zero-initialized CRC over the received bits fails almost every good
       block, which is then NACKed and never drained.
     - Serious
     - Descramble from the first data bit. Lead the CRC stream with zeros so
       that the last parity bit ends a word, and reverse its 24 parity lanes.
       The feedback budget was recounted to 6 cycles.
     - ``crc``, with vectors from the TS 25.212 equations at the smallest
       and largest size, passing and with one bit flipped
   * - R2
     - A 0 shifted into a reset synchronizer stage clears its whole domain
       for a cycle and wipes the chains mid-load.
     - Serious
     - With ``test_mode`` high the synchronizer passes the pin through, and
       shift mode holds both reset pins inactive.
     - Scan shift simulation through every chain on the final netlist, with
       a 0 in each synchronizer stage (first full layout)
   * - R3
     - A core reset halfway through a first transmission leaves half of the
       soft buffer from the previous block. A repeat whose NDI matches the
       reset value is combined onto it and never decodes.
     - Serious
     - A valid bit per process and carrier, cleared by ``rst_n``. A reception
       on a process that is not valid is written as new data.
     - ``reset_core``: reset at word 4,000, then a retransmission with a
       matching NDI
   * - R4
     - New data wrote only the words that received values, leaving stale
       words after heavy puncturing. With heavy repetition one slot per
       position kept only the last copy.
     - Serious
     - Walk every word in address order, sum copies in the assembler and
       saturate once, issue each word once, and write every word of new
       data with zeros where nothing arrived.
     - ``puncture`` and ``repeat``, word by word against the reference model
   * - R5
     - With ``mac_ready`` held low both halves stay full. Block n+2 is lost
       or overwrites a half being drained, yet the CRC alone answers ACK.
     - Serious
     - A block that finds no free half is discarded, counted in
       ``DISCARDn`` and answered NACK. ACK means stored.
     - ``nofree``: ``mac_ready`` low for three TTIs
   * - R6
     - B0's fetch priority built from spares on the raw fetch request grants
       a fetch of a word still in combine. Rebuilding the hold-back would
       need about 64 XOR2 against one per group.
     - Serious
     - A0 keeps ``comb_req_q`` and ``fetch_req_q`` after the hold-back,
       ``rr_state_q``, the read grant and ``fetch_occupancy_q`` as
       registers.
     - Murphi models (``make model``) under both grant rules, and the
       spare-cell trial on the first routed database
   * - R7
     - At P = 12 combining and a full-rate fetch need 2.5 reads per cycle
       against 2.0. Combining then takes 16,200 cycles instead of 10,800. P
       also counted values where the requirement counts positions.
     - Serious
     - P is positions resolved per cycle, within 4 to 8, and combining takes
       P/8 reads per cycle.
     - ``workload`` with the previous TTI's fetch running, A0 and B0
       arbitration
   * - R8
     - A maximum block with fillers and CRC is 42,219 bits, 1,320 beats,
       and 1,323 if each code block starts a beat, against the stated 1,319.
     - Minor
     - Packed decoder stream. ``deseg_cycles`` counts the beats holding
       data bits, and the beat of the last parity bit is reported apart.
     - ``workload`` ``FIGURE`` lines
   * - R9
     - Values in received order fall 30 columns apart after the interleaver,
       so every value opens a new bank word.
     - Minor
     - The demapper delivers bit-collection order, channel by channel,
       de-interleaved and with the rearrangement undone.
     - Interface specification, section 2.2, and the reference model's
       stimulus order
   * - R10
     - Fetch reads and combining writes use separate channels, so the B0
       rule read literally changes nothing.
     - Minor
     - The rule arbitrates the read channel between the fetch and the
       combining read, as the specification records.
     - B0 bench with the ECO, fetch buffer below four entries during
       combining, and specification section 9.2
   * - R11
     - A 131 um2 group on a 120 um grid over the standard-cell regions
       needs about 4 %, so 3 % and 120 um cannot both be exact.
     - Minor
     - The pitch sets the count, the share is at least 3 % inside the 52 %,
       and the script reports both.
     - CI floorplan check (``flow/check_floorplan``)
   * - R12
     - The two clocks enter on separate ports and trees, and their insertion
       difference becomes fast-corner hold loss on every crossing.
     - Minor
     - The ``s_axi_aclk`` tree is built to the ``clk`` insertion delay within
       200 ps, and the pin skew is stated for integration.
     - Clock report of the first full run
   * - R13
     - Utilization reads 52.0 % over the core less the keep-out and 51.7 %
       in signoff over the whole core.
     - Minor
     - The project's script uses the plan's definition for the outline and
       the CI check.
     - CI floorplan check (``flow/check_floorplan``)
   * - R14
     - An asynchronous reset clears bank enables, address and data at an
       arbitrary phase, and the bank may write part of a word.
     - Minor
     - Every port valid and enable clears on a clock edge.
     - Assertions in ``reset_core`` and ``reset_axi``
   * - S1
     - ``s_axi_aresetn`` falls just before the ``clk`` edge that samples a
       parameter write. Address bits clear at different times, and the core
       writes another process's entry. ``rst_n`` can likewise break the SRAM
       setup.
     - Serious
     - Both assertion and release of each reset are synchronized to its
       clock, and the cleared values are timed into the other domain and the
       SRAMs.
     - ``reset_core`` and ``reset_axi`` with synchronized assertion
   * - S2
     - An order in subframe n+1 deactivates the secondary carrier before the
       verdicts of subframe n are composed. B0 then sends a single-carrier
       word and loses carrier 1's answer.
     - Serious
     - Each record stores the activation state of its subframe, and the
       composer uses that snapshot. A0 keeps it as the B0 decision register.
     - ``feedback``
   * - S3
     - After a core reset the decoder returns a block fetched before it, and
       the result is paired with the next block's record. The carrier stays
       one block out of step.
     - Serious
     - ``fetch_flush`` and ``fetch_idle``. After ``rst_n`` the block
       discards decoder results and starts no fetch until the decoder is
       idle.
     - ``reset_core`` (decoder flush)
   * - S4
     - The SDC reserves no skew between the two clock pins. A 150 ps later
       ``s_axi_aclk`` at the chip fails hold on crossings that signed off
       with zero slack.
     - Serious
     - 150 ps of pin skew is added to the setup and hold uncertainty between
       the clocks in both directions and stated in the integration notes.
     - SDC inter-clock uncertainty
   * - S5
     - A fetch request qualified before a combining word enters stage 0 is
       granted a cycle later and reads the word before its write. In B0 the
       empty fetch buffer makes this likely.
     - Serious
     - A fetch job is queued only after ``tbr_derm`` has issued its last
       word and every write of the subframe has left stage 4.
     - ``hazard`` and the Murphi models
   * - D1
     - The plan seeds the descrambler with the UE identity. The bit scrambling
       of TS 25.212 section 4.5.1a starts from a fixed state, so a block of
       any UE identity but one would fail its CRC and be NACKed.
     - Serious
     - The descrambler starts from the register ``SEED``, whose reset value
       0x8016 is the first 16 bits of the section's sequence.
     - ``crc``, whose blocks the independent vector script scrambles from
       the section's start with ``SEED`` left at its reset value
   * - C1
     - The tree stage copies a clock gate for each group of its registers.
       A copy wired to another enable, or with its test enable left open,
       stops or frees part of a register bank in the layout only, where the
       bench on the RTL cannot see it; and a copy placed far from its
       enable's driver can miss the gate's setup.
     - Serious
     - Each copy takes the original's clock, enable and test enable nets
       and is named after it (``flow/clock_trim.tcl``, ``place_gates``);
       the enables are timed and repaired as any other path.
     - Sign-off's equivalence, gate-level simulation, structure, crossings
       and timing checks on the final netlist and database of the release
       1.1 run, and the scan shift simulation of that netlist
   * - P1
     - A tree of smaller buffers raises the mean insertion delay at slow
       from 2.71 to about 3.3 ns. The reset pins' max-delay paths and the
       port budgets count from the register nearest the mean, and route-a4
       failed ``s_axi_aresetn`` by 0.053 ns at a bus mean of 3.31 ns.
     - Serious
     - The mean of both trees stays at most about 3.0 ns at slow, with at
       least 0.2 ns of slack on the reset paths.
     - Run rel11d's A0 sign-off at slow: register means 2.601 (``clk``)
       and 2.585 ns (``s_axi_aclk``), ``rst_n`` and ``s_axi_aresetn`` to
       their first synchronizer stages +0.716 and +0.738 ns, reset
       recovery +1.040 ns
   * - P2
     - Moving the ``A_DOUT`` capture flops changes nothing, since they are
       fixed at the macro pins. The late pins are ``access_read_data`` and
       ``job_word0`` to ``job_word3`` behind ``access_gate`` and
       ``job_gate``, and the estimates read the skew 0.25 ns better than
       the route.
     - Serious
     - Gate copies at the centroid of their registers compact the gated
       branches (``clock_trim::place_gates``). A tree is accepted only on a
       routed extraction or with 0.3 ns of margin on the estimate.
     - Tree trials t3 and t13 (gate copies, release 1.1 tree trials record
       sections 3 and 4) and the routed clock reports of rel11 and rel11d
       (release 1.1 record sections 3.2 and 5.4). The gated parameter
       branches are no longer late, but no tree met 0.40 ns, so none was
       accepted against it, and the ``clk_tree_skew`` row stays pending
   * - P3
     - Lowering the global-route repair margin by the 0.44 ns between the
       global-route and routed WNS hands real misses to the ECO. That WNS
       was one weak-driver path, and the calibrated estimate reads 0.19 ns
       optimistic with 0.35 ns of spread.
     - Minor
     - The margin stays, the weak driver is fixed at its cause, and nets
       near their electrical limits are treated before the route.
     - Correlation on rel11 (release 1.1 record section 3.5: estimate
       0.133 ns pessimistic, 0.195 ns spread, margin kept), two ECO repair
       passes in rel11 and rel11d, and the 1.0 ns data slew target of
       specification section 3.7 from placement on. No correlation was run
       on rel11d, and no record names the weak driver's own fix
   * - P4
     - A chip that took A0 from release 1.0 receives a B0 that is
       metal-only against release 1.1's A0, whose base layers all differ.
     - Serious
     - Release 1.1 is a new hand-off of both revisions. Release 1.0 stays
       buildable from its own commit with its own B0, and the README and
       integration notes say which A0 each B0 belongs to.
     - The README's release table and integration notes section 9, with
       release 1.0 (route-a7, commit a30445f) and release 1.1 (rel11d,
       commit 7cf05c3)
   * - P5
     - A clean checkout with no lock beside it reads ``lock`` as not
       applicable, so the locked testbench and limits go unchecked in the
       release.
     - Serious
     - The release run's checkout sits where the lock is present, and
       ``lock`` must be among the passed checks of both levels.
     - Run rel11d's verdict lines: ``lock`` passed on both levels, 0 of 5
       locked files missing or changed (release 1.1 record section 5.1)
   * - Q1
     - With the taps within 0.10 ns, channel B (about 620 registers and
       four macro clock pins in a 1,659 x 100 um strip) builds about
       0.3 ns shallower than the arbiter's part of the north band, and a
       small piece such as ``tbr_dpcch`` or the west end of the south band
       0.7 to 0.85 ns shallower. The skew reaches 0.71 to 1.2 ns, and the
       ``fb_``, ``ce_`` and scan-head registers stand 0.5 to 0.85 ns from
       the block mean, over the 0.50 ns port skew limit.
     - Serious
     - The mean register arrival of each region, as built, is matched at
       slow and at fast, on the tree stage's estimate and again on the
       routed extraction, with 0.10 ns between region means. The plan's
       separate 0.2 ns rule for port registers is dropped.
     - Trials t15c to t17 (clock distribution record sections 2 and 3):
       region means matched to 0.128 ns at slow and 0.078 ns at fast on
       the tree stage's estimate, 0.364 and 0.113 ns on t15c's routed
       extraction; release run rel12c: 0.243 and 0.089 ns on its tree
       stage's estimate, 0.508 and 0.178 ns on its final extraction
       (release 1.2 record section 5.2). The ECO's matching on the routed
       extraction (commit 5efd3a8) left 0.122 and 0.086 ns on trial t18v
       and 0.122 and 0.054 ns in start rel12f; release run rel12g, whose
       subtree pads put three stages too many on ``channel_a``, ends at
       0.265 and 0.113 ns (release 1.2 record section 7). Open: the
       0.10 ns is missed
   * - Q2
     - The budget keeps 0.05 ns for the difference between two detailed
       routes of one commit, but a tree accepted on one route against the
       whole 0.40 ns can read 0.38 ns there and 0.43 ns in the release run.
       B0 can neither add nor resize a delay stage to mend it, and a metal
       detour buys about 0.03 ns per trunk segment within the slew rule.
     - Serious
     - A tree is accepted on a routed extraction before the ECO at 0.35 ns
       of ``clk`` skew or less at slow, with both port skews at 0.45 ns or
       less. Global routes compare ideas and accept none.
     - Routed trial t15c (clock distribution record section 3): 0.777 ns
       of ``clk`` skew before the ECO, port skews 0.219 and 0.135 ns, not
       accepted at 0.35 ns; release 1.2 carries it as better than release
       1.1's tree, and the ``clk_tree_skew`` row stays pending. The final
       stage fails on a port skew over 0.45 ns (release 1.2 flow record).
       Release run rel12g: 0.543 ns of ``clk`` skew on the routed
       extraction before the ECO, not accepted at 0.35 ns; 0.439 ns of
       ``clk`` skew and port skews of 0.142 and 0.287 ns in sign-off,
       with the port-register step idle. Release run rel13f: 0.537 ns
       before the ECO, not accepted; 0.390 ns on the final extraction and
       port skews of 0.137 and 0.263 ns in sign-off
   * - Q3
     - A lightly loaded delay stage speeds up about 2.3 times from slow to
       fast against 1.6 to 2.0 times for the trunk. The bus tree or a
       padded region matched exactly at slow then arrives 0.13 to 0.30 ns
       early at fast, past the 200 ps rule and into the hold of paths from
       ``s_axi_aclk`` to ``clk``.
     - Minor
     - Padding uses stages that drive wire, with a mix chosen so that slow
       and fast fall on either side of the ``clk`` mean, and the match is
       checked at both corners on the routed extraction.
     - Trials t15c to t17 match at both corners with a mix of wire-driving
       and short stages (clock distribution record section 2). In release
       run rel12g's sign-off the bus tree's mean stood 0.015 ns after the
       ``clk`` mean at slow, 0.025 ns after it at typical and 0.033 ns
       after it at fast. Trial t18 showed that a long stage added above a
       tap on the routed extraction costs more than its kind's measured
       delay, so the ECO's matching uses short stages only
   * - F1
     - A subframe with parity bits reaches the decoder with parity 1 and
       parity 2 exchanged, because the de-collection gave the first parity
       cell to parity 1. TS 25.212 section 4.5.4.4 gives it to parity 2,
       and an entry with an odd parity count broke the interface's own
       firmware rule.
     - Serious
     - The first parity cell goes to parity 2. nt_p2 is
       (nt_p1 + nt_p2 + 1) div 2, and the reference model follows.
     - ``tests/parity_order_tb.sv`` (``make parity-bench``, CI), with
       words computed from the standard by ``tests/parity_order.py``, even
       and odd parity counts. It fails on the release 1.2 RTL
   * - F2
     - Static timing left out the clear-to-output arcs of the cleared
       flip-flops, so a port, an SRAM pin or the other domain could see a
       clear late in the cycle. Release 1.2's clears arrived up to 7.5 ns
       after the edge at placement.
     - Serious
     - Both SDCs and the hand-off SDCs set
       ``sta_preset_clear_arcs_enabled``. Clear paths that end in their
       own domain are false, on the structure that the ``reset_domains``
       check shows, and the registers whose clears are timed to a port, an
       SRAM pin or the other domain have a reset branch of their own.
     - Sign-off's exceptions, constrained and sdc checks with the arcs
       timed (early run on the placed database), the ``reset_domains``
       check of the floorplan check, the four-state reset runs, and the
       sign-offs of both revisions in release run rel13f (release 1.3
       record section 7)

