Comparison of the netlist with the RTL
======================================

The first full run's ``rtl`` check failed:

.. code-block:: text

   fail outputs: 61 of 644 outputs differ from the RTL: tx_tlast, tx_tkeep[2], tx_tkeep[3], tx_tkeep[4], ...
   fail registers: 1416 of 13774 registers' next states differ from the RTL: u_ctx_pipe.descriptor_psn5[0], ...
   fail macros: 80 of 750 macro inputs differ from the RTL: u_ctx_pipe.ctx_ram_b3_m1.u_ram/addr_in[0], ...
   note: 95 registers of the RTL have no partner: u_request_fifo.u_write_pointer_sync.stage[1][2], ...
   note: 48 registers of the final netlist have no partner: _158636_, u_egress.u_tx_build.tx_tkeep[0], ...

Concrete traces
---------------

The bench's ``reads`` and ``sequence`` runs were simulated with Verilator on the RTL and on the first run's final
netlist from one start state (every flop 0), and the differing points were compared cycle by cycle:

================================================= =================== ==========================================
Signals                                           Samples compared    Differences
================================================= =================== ==========================================
``tx_tvalid``, ``tx_tlast``, ``tx_tkeep``         8,547 + 1,401       0
``descriptor_psn5``, ``ctx_ram_b3_m1`` pins       every core cycle    0, with the netlist one core cycle later
================================================= =================== ==========================================

The one-cycle offset in the core domain depends on the start state (with the simulator's default start there is
none) and was not explained further. No functional difference was found. The differences came from registers
without a partner:

* Synthesis merged equal flops. ``keep_last`` takes only the values 1, 5, 9 to 61, so groups of up to four
  ``tx_tkeep`` bits always hold one value, and one flop (named ``tx_tkeep[4]``) drove ``tx_tkeep[2]`` to ``[4]``
  through buffers. ``tx_tlast`` was loaded like ``user_last`` and came from that flop. ``write_pointer[3]`` was merged
  into ``write_gray[3]``, and three unnamed flops were copies of ``u_regs/access_word[0..2]``.
* The memory passes widened each two-stage synchronizer into one word, so RTL ``stage[1][2]`` became netlist
  ``stage[0][6]``.
* Three registers that always hold one value were replaced by it: bit 3 of the register operation's opcode and
  bit 1 of the ICRC's ``partial_shift`` and ``state_shift``. Everything downstream of ``operation[167]`` (the
  descriptor PSN, the pipeline's stage registers and the 80 macro inputs) was then compared from states that
  cannot occur.

Fixes
-----

``flow/synth_canonicalize.tcl`` runs in the flow's canonicalize step: it maps arrays to flops word by word, drops
the registers that only assertions read, and keeps every other register, so none is merged. The opcode bit and the
ICRC count bits 1:0 are no longer stored in the RTL. The check on the synthesized netlist then gave:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 266 s
         fail registers: 24 of 15160 registers' next states differ from the RTL: u_ctx_pipe.descriptor_psn5[0], ...

Yosys's FSM pass had recoded ``u_ctx_pipe.psn_source4`` (a 2-bit register loaded from a mux of the constants 0, 1
and 2) as one-hot and dropped the code of ``PSN_REQUEST``:

.. code-block:: text

   Found FSM state register rsp_ctx_pipe$rsp_top.u_ctx_pipe.psn_source4.
     mapping auto encoding to `one-hot` for this FSM.
     00 -> --1
     10 -> -1-
     01 -> 1--

A SAT miter of the 157-cell cone of ``descriptor_psn5`` against the RTL's ``case`` is equal for the codes 0, 1 and 2
and differs only for 2'b11: with ``expected_psn`` 0x000100 and ``psn4`` 0x00abcd the RTL's next state is 0x00abcd
(the default branch) and the netlist's 0x0001ff (both one-hot selects on). Code 3 is never loaded, so it exists only
before the first clock edge; the check compares from matched, not reachable, states. ``fsm_encoding`` is now set
to ``none`` on every wire in the same script, which keeps that register and two others (``u_regs.register_number``,
``u_regs.state``) binary.

======================================= =============== ====================== ======================
``rtl`` item                            first full run  names kept (synthesis) FSM encoding kept
                                                                               (synthesis)
======================================= =============== ====================== ======================
outputs that differ                     61              0                      0
register next states that differ        1,416           24                     0
macro inputs that differ                80              0                      0
RTL registers without a partner         95              0                      0
======================================= =============== ====================== ======================

The second and third columns are the check run on the synthesized database (``files.odb`` set to
``1_synth.odb`` in a copy of the configuration); scan stitching and the layout are not in it, and ``equiv``
compares the final netlist with the synthesized one in a full run.

The second full run (``runs/closure_run.rst``) was made before the FSM fix, and its ``rtl`` check on the final
layout gave the same 24 registers, with outputs and macros passing. The check with the FSM fix passed on its
synthesized netlist (7 of 7 items; 128 of 46,885 points rest on 20,000 random cycles, in the ICRC's XOR trees); a
full run with it has not been made.
