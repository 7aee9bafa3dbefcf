..
   ----------------------------------------------------------------------------
   rtl_registers.rst  Duplicate and unread registers removed from the RTL
   ----------------------------------------------------------------------------

==========================================
Duplicate and unread registers removed
==========================================

1 Cause
=======

The rtl check of route-a3 compared the final netlist with the RTL and left
nine RTL registers without a partner. Yosys ``opt_merge`` had joined each of
them with a register of the same next state, and the check gives each
netlist register one RTL partner. Beside them, bits 90 to 95 of the three
assembly buffers of both ``tbr_derm_assembly`` instances were never read,
because slot 15 always lies in the part of a word that takes the new value.
Synthesis dropped those 36 flip-flops. The record of the third route
(section 4) lists the pairs.

2 Change
========

Commit a78211a holds each state bit in one register. The table below gives
each removed register and where its function now comes from.

===================== ============================ ============================================
Unit                  Removed register             Now taken from
===================== ============================ ============================================
``tbr_dpcch``         ``fb_ack[0]``, ``fb_ack[9]`` ``fb_ack_q[4]`` and ``fb_ack_q[5]``, since
                                                   every codeword repeats those bits
``tbr_mac_if``        ``mac_carrier``              ``active_carrier``, loaded on the same start
``tbr_mac_if``        ``release_half``             ``read_half``, loaded from ``active_half``
                                                   in every cycle
``tbr_param``         ``scch_valid_q`` (both)      one ``scch_valid_q`` in ``erbach_tbr``
                                                   that feeds both instances
``tbr_derm_walker``   ``w2_stream`` (both)         ``w2_choose[2:1]``, as the choice is one-hot
``tbr_derm_assembly`` ``buffer[95:90]`` of three   slot 15 of the closing step, as before
                      buffers (both)
===================== ============================ ============================================

The ports, the testbench, the reference model and the Murphi models are
unchanged. No register of the specification's list of decision registers
kept in A0 (section 9.3) was touched, and the specification names none of
the removed ones. Commit faa8369 then removed the SymbiYosys proofs that
each merged pair was equal in the RTL. After the change their harnesses
compared a register with itself through an assign (``make merged-proof``
read PASS for dpcch, mac_if and the walker), while the param harness and
its net check no longer elaborated.

3 Register names
================

OpenROAD-flow-scripts already names every flip-flop after its RTL register
before mapping. Its synthesis script runs ``renames -wire`` ahead of
``dfflibmap``. That is Yosys's ``rename -wire`` under the name that
``yosys -import`` gives it, because Tcl has a ``rename`` of its own. The
pass names each bit of a bus, so ``splitnets`` is not needed, and no hook
of the flow's settings was added. The placed database of the new RTL reads
as follows (instance and cell):

.. code-block:: text

   dpcch.fb_ack_q\[4\]$_DFFE_PN0P_        sg13g2_sdfrbpq_1
   mac_if.read_half$_DFF_PN0_             sg13g2_sdfrbpq_1
   scch_valid_q$_DFF_PN0_                 sg13g2_sdfrbpq_1
   derm0.u_walker.w2_choose\[1\]$_DFF_PN0_  sg13g2_sdfrbpq_1

All 12,102 flip-flops of the synthesised netlist carry such a name, before
and after the change. In the placed database only the 424 spare flip-flops
(``spare_N_flop``) do not. Apart from those, the RTL registers without a
netlist flip-flop of the same name are 31 bits that are constant at
P = 5 (the top bits of the position and copy counts, for example), and
the state machines that synthesis recodes.

4 Runs
======

Synthesis, ``make flow-place`` (run regs-place, 4 threads), the function
checks and the rtl check ran on commit a78211a. Synthesis and the same
function checks ran on the parent commit 375eb06 for the first column.

=============================== ======================== ========================
Figure                          Before (375eb06)         After (a78211a)
=============================== ======================== ========================
RTL flip-flop bits (Yosys)      12,160                   12,115
Registers in the netlist        12,102                   12,102
``logic_cells`` (size check)    49,572                   49,634
``synth_cells``                 103,015                  103,222
``bench_deseg_cycles``          1,319                    1,319
``bench_deseg_crc_beat``        1,320                    1,320
``bench_combine_cycles``        25,939                   25,939
``bench_positions_per_cycle``   5                        5
``bench_feedback_latency``      6                        6
``bench_cycles``                71,330                   71,330
Bench runs                      15 of 15 passed          15 of 15 passed
Line coverage                   99.470 % (1,501/1,509)   99.468 % (1,496/1,504)
Branch coverage                 97.759 % (698/714)       97.765 % (700/716)
Mutants, all                    26 of 30 caught          27 of 30 caught
Mutants, control                19 of 20 caught          19 of 20 caught
Setup at 7_place                -0.74 ns (route-a3)      -0.69 ns, TNS -0.85 ns
rtl check                       fail (route-a3, final)   pass (placed database)
=============================== ======================== ========================

The register count of the netlist does not change, because synthesis had
already merged or dropped the 45 bits that the RTL lost. The 62 more logic
cells (0.13 %) are taken to be ABC's different mapping of a changed
netlist, but where they arise was not looked into. The mutant draws depend on the RTL, so the two columns test
different mutants. The survivors after the change are numbers 5, 28, 30
and 104 (control). They are the same mutants as survivors 5, 27, 29 and
104 of the parent's run, which the function checks record explains. The
parent's survivor 30 (the parameter SRAM enable stuck at 1) was not drawn
after the change.

On the placed database of regs-place the rest of what CI runs also
passed: ``make flow-check-placed``, ``make scan-shift`` (eight chains, 124
to 1,772 flip-flops), ``make reset-x`` and ``make reset-x-netlist`` (23
control outputs), and the early run of ``signoff`` (sdc, constrained and
exceptions, 60,106 timed endpoints as in route-a3e). The whole of
``.ci/run`` was not run.

``make lint`` fails before and after the change with the same output:
three width warnings in files that were not changed, and an error for each
of the three cells that Verilator cannot find (``sg13g2_slgcp_1`` and both
SRAM macros). A clean lint needs models or stubs of those cells, which
the target does not give. The lock check of the function run and of the early run failed because
the locked limits have changed since commit 375eb06, on which this branch
is based.

5 The rtl check on run regs-place
=================================

The check ran with a copy of the sign-off configuration whose database is
the placed one (``7_place.odb``, 4 threads, 310 s). The spare groups name
their tie nets after their tie cells, which Verilog does not allow, so the
check's netlist export stopped at first:

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_high' because a signal with the same
   name was already created

The ECO stage renames such nets before anything is exported. The same
rename was applied to a copy of the placed database (848 nets), and the
check then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 310 s
         note: compared only with scan_en = 0, test_mode = 0
         note: not a full proof: 2 of 39319 compare points rest on 20000
               random cycles (deseg0.crc_state[0], deseg0.crc_state[23])

Its items read 521 of 521 outputs, 12,086 of 12,088 registers' next
states, 12,065 registers' clocks and resets and 2,580 macro inputs proved
equal, with no difference in 64 random runs of 20,000 cycles. The points
file holds two lines:

.. code-block:: text

   undecided registers deseg0.crc_state[0]
   undecided registers deseg0.crc_state[23]

Both are bits of the 64-bit parallel CRC-24 update of carrier 0. Each
next-state bit of that update is a wide XOR of data and state bits, which
synthesis restructures, and the solver stops at its effort limit before it
decides them. The random runs found no difference. The same bits of
carrier 1 were proved. Route-a3 left eight CRC points undecided.

The check has not run on a final database of the new RTL. The scan and
spare cells that the later stages add or move, and the ECO's buffering,
are therefore not compared yet, and the pending row of the rtl check
stands until ``make signoff`` has run on this RTL.
