Walrus-MDM design review
========================

The plan of Walrus-MDM was checked against the requirements before design work began, by working concrete cases through it step by step.
The cases covered ordinary operation, limits, errors and mode changes, and the area, timing, pin and power budgets.
Each finding below gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it.
Testbench runs are named as the testbench names them (for example ``ready``), and flow checks by the script or run record that holds them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The south edge was to hold the channel buffer and message bank 1, which are 784.48 + 685.49 + 685.49 + 402.61 = 2,558 um wide in a 2,600 um core. The remaining 42 um cannot hold three 40 um halo gaps and the south pins.
     - high
     - The channel buffer stands at mid-height on the west edge, and the north and south rows hold one bank each. The outline is checked against the macro widths as well as the area.
     - Floorplan check script (macro spacing, orientation, pin sides), check_placement in the placement run, ``signoff run --early`` on the placed database.
   * - R2
     - With ``m_axis_tready`` registered at the pin, the source sees each handshake one edge late. For ready 1, 1, 0 the sink receives beats b0, b0, b2 and b1 is lost.
     - high
     - ``m_axis_tready`` drives the output register's load enable directly, and a two-entry skid buffer sits behind the register.
     - Run ``ready``: random ready with single-cycle pulses and long lows, AXI4-Stream protocol assertions, and a beat-by-beat scoreboard against the model.
   * - R3
     - The LLR writer completes a word every 39.3 cycles but could hold two, while the APP load owns the single port for about 240 cycles. Six words arrive in that time, so 34 to 42 LLRs a frame are lost in a continuous stream, and more after a long output stall, with no error flagged.
     - high
     - The writer has priority and holds one word. The load is refused in the cycles of a write. The load as built takes 402 cycles, so it is stretched by at most 11 cycles, not the 7 of the plan.
     - Run ``stream``: continuous stream with a ready stall of 1,700 to 2,400 cycles, every frame bit-exact and FRAMES_DROPPED 0. Run ``workload``: ``frame_cycles`` at most 9,062. The writer's phases against the load are not swept one by one.
   * - R4
     - A core reset alone broke transfers in flight. A short ``rst_n`` between the acknowledge and its ``pclk`` synchronizer returned cleared read data without an error, a write closed with an error by the bridge was still executed by the core, and a stalled frame on the east port was joined to the next one.
     - high
     - ``rst_n`` sets a ``pclk`` flag asynchronously, and a transfer that meets it ends with ``pslverr`` and no effect. The core's request detector leaves reset as "request seen", and the bridge's holders ignore ``presetn``. ``m_axis_tuser[0]`` marks the first beat, and a core reset drops the frame in flight.
     - Run ``resets``: ``rst_n`` pulses of 1 to 12 cycles at 16 phases across an APB read, an APB write and a stalled beat, each reset alone in mid-traffic, and an access in the first cycle after each reset ends.
   * - R5
     - The 32 DOUT pins of an APP macro spread over 665 um. Behind an 80 um channel that is all halo, the read registers stand at the channel's mouth and the far bit drives about 125 fF against the 64 fF limit of DOUT.
     - high
     - Halos are 15 um on the pin side and 40 um elsewhere. Read registers, hold cells and tie cells are placed by script along the pins.
     - Maximum capacitance of every DOUT net after global route, in the placement run record. Electrical check of ``signoff`` on the routed database.
   * - R6
     - The cell count as placed is about 43,000, not 32,000. The kit's fanout limit of 8 adds buffer trees for clock, scan enable and reset to 15,500 flops, and one tie cell per constant pin would add over 10,000 cells.
     - high
     - Tie cells and tied reset pins are shared by up to eight pins. The estimate is stated as placed, and the planned size is corrected to the counts measured at the first synthesis and after placement.
     - Cell counts in the synthesis and placement run records, and the placed count (``placed_cells``) in the README's table of targets.
   * - R7
     - The write-before-read rule was stated per block column. At rate 1/2, layers 0 and 1 share column 1 with shifts 94 and 27. Written in layer 0's word order from word 6, words 3 to 5 are read 4 cycles before they are written, so 36 variables are stale, which is 5 words an iteration at rate 1/2 and 19 at rate 2/3.
     - medium
     - Each shared column's words are written in the next layer's word order, and the schedule ROM gives the Q slot, row group and return rotation of each written word.
     - The schedule generator's proof, word by word at both rates and across the iteration wrap, seen to fail once on a bad order. Assertions in the decoder's RTL on the write and read cycle of every APP address, active in every testbench run.
   * - R8
     - A 6-bit LLR of -32 negated by the phase correction or the derandomizer wraps to -32, so strong bits reach the decoder with the wrong sign and the link fails at high signal level.
     - medium
     - All ranges are symmetric (soft symbols, LLRs and messages in -31 to +31, APP values in -127 to +127) and every negation and subtraction saturates.
     - Run ``clipped``: high signal level clipped at the rails, at each of the four phase ambiguities, with no bit errors. Assertions in the channel buffer's RTL that no LLR word from the frame sync holds -32 (``u_chbuf.range_checks``), and in the decoder's RTL that no message reads -32 and no APP value -128, active in every testbench run.
   * - R9
     - 15 ``clk`` chains of at most 1,000 flops hold 15,000 flops, but the domain needs 15,400 to 16,600, of which 8,448 are in the Q store and 2,880 in the state banks.
     - medium
     - Chains counted from the first synthesis with a 10% margin. It found 17,537 ``clk`` flops, so the block has 21 chains, 20 on ``clk`` and 1 on ``pclk``.
     - Floorplan check script (chain count, length, one domain each). Scan shift simulation through every chain.
   * - R10
     - The decoder region would run at about 59% at the start and 70% after the tree and repair, while the west region ran at 27%, and all nine decoder macros' buses end in the dense region.
     - medium
     - The demodulator's boundary moves west to about 0.55 mm, and the Q store and state banks are placed in regions so that the decoder's local density stays near 60%.
     - Per-region utilization in the floorplan check script. Zero overflow at global route in the placement run record.
   * - R11
     - With ``rst_n`` low from 0 to 8.5 ns, the bridge's synchronized flag is still clear at the 30 ns ``pclk`` edge and a write request is raised. The core has left reset and would execute it at 51.4 ns, while the bridge answers ``pslverr`` at 50 ns.
     - none
     - No change was needed. The core executes a request only while its own two-flop copy of the flag in ``clk`` is clear. That copy is set from the end of the core reset until the bridge clears the flag with no request outstanding, so the write of the case is never executed.
     - Run ``short_reset``: the case's timeline (``rst_n`` low for 8.5 ns, the bridge raising the write as its flag copy is still clear), then 16 ``clk`` phases, with MARKER read back after the write answered with ``pslverr``. Run ``resets``: writes met by ``rst_n`` pulses of 1 to 12 cycles at 16 phases.
   * - R12
     - Early stop judged row parity as each layer was read. A later layer can flip a bit that an earlier, passing check used (APP +3, old R +8, Q -5, new R +2, APP -3), and the frame then leaves with good status while that check fails.
     - high
     - Early stop is unchanged, but ``parity_ok`` also needs every write of the last iteration to leave its hard decision as read. Each Q store entry carries the sign of its APP value as read (88 words grow from 96 to 108 bits, 1,072 flops in all), and a flag collects changed decisions from the first write of layer 0. A frame reported good is then a codeword. The suggested rule, every Q of the sign of its APP value, was not taken, because a bench run of the RTL with it found 6 of the 16 decoder case frames with correct bits and no passing iteration.
     - Run ``early_stop``: two frames (``decoder_rate1_2_changed``, ``decoder_rate2_3_changed``) in which every row passes as read at iterations 8 and 9 but a later write changes a decision. They must end without ``parity_ok`` and count as failed. Every other decoder case against the reference model, which follows the same rule.
   * - R13
     - The transmit step kept only bits [61:30] of the product of the receive frequency word and the ratio. With a ratio of 1.5 and an odd receive word, half an LSB is lost in every cycle, which is 0.0137 Hz or one carrier cycle in 73 s. Whether ``tx_nco_word`` is a phase or a frequency was left open.
     - medium
     - The transmit NCO accumulates bits [61:0] of the product in a 62-bit phase, added in two parts of 30 and 32 bits to meet the period. ``tx_nco_word`` is bits [61:30] of that phase.
     - Run ``turnaround``: with the demodulator off, odd and negative frequency words at a ratio of 1.5 and an uneven ratio, ``tx_nco_word`` against exact integer arithmetic in every one of 4,096 cycles, to within one LSB. Run ``workload`` checks the same rule while the loop runs.
   * - R14
     - The ``m_axis_*`` outputs came from flops cleared straight from ``rst_n``. With ``rst_n`` falling 3 ns before the edge at which the last beat is taken, the outputs change while a sink with 4.6 ns of input delay is settling, so it can take part of a beat, or a frame that looks complete with cleared data.
     - high
     - ``u_rst_core`` catches the fall of ``rst_n`` and ``reset_sequence`` synchronizes it into ``clk`` again. The east port is cleared through its D inputs at the next edge, and the core reset asserts from a register one edge later, so every output changes only at ``clk`` edges. ``clk`` must run during a core reset.
     - Run ``reset_beat``: the last beat taken with ``rst_n`` falling 3 ns before the edge must arrive whole, and no ``m_axis_*`` or transmit output may change between ``clk`` edges. Run ``resets``: ``rst_n`` pulses at 16 phases across a stalled beat. The crossings check of ``signoff``, in which ``rst_n`` may reach only ``u_rst_core``. The four-state check (``tools/xcheck.sh``).
   * - R15
     - A status read whose acknowledge reaches the bridge just before a short ``rst_n`` was said to return cleared read data without ``pslverr``, because the flag reaches the bridge's synchronizer only after the data is captured.
     - none
     - No change was needed. After capturing the data the bridge waits for the acknowledge to fall, which takes at least three more ``pclk`` cycles, and it answers ``pslverr`` once its synchronized flag is set. The core's read data has no reset, so the value captured is the value read. The bridge used to sample the flag itself at the response edge as well, which could leave ``pslverr`` and ``prdata`` disagreeing when the flag was set within that edge's setup window; it now reads only the synchronized flag, because a transfer answered before the synchronizer passes the flag was executed and its data captured before the reset.
     - Run ``short_reset``: the case's timeline and 16 ``clk`` phases, each read answered without ``pslverr`` checked against the register's true value. Run ``resets``: reads met by ``rst_n`` pulses of 1 to 12 cycles at 16 phases and in the last 80 ns of a transfer.

R11 to R15 came from a second reading of the plan after the RTL was frozen.

The following were checked and found sound: the 704-cycle iteration at both rates (a cycle model on the IEEE 802.16e base matrices gave exactly 704, no write-port collision and at most 80 live Q words), the memory word counts and widths, the stride mapping and its rotation, the pipelined bank select, the 6-cycle carrier loop and the 8-cycle round trip against slow-corner gate delays, the port budgets, and the static IR drop at about 0.12 W in all.

The run records in ``runs/`` say which checks ran on which commit and layout.
