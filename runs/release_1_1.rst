Release 1.1 run
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 88f8b86 with an empty ``build/``,
in a folder beside the locked limits so that the lock check applies. Its ECO stopped in detailed routing on a pin
without an access point (DRT-1231), which the ECO's retry did not handle. Commits 0c1b128 and 81a68d9 change only
that retry, and ``make signoff`` ran again in the same clone at each of them: every stage up to fill kept its
database, because its inputs' content was unchanged, and the ECO, final report, GDS, sign-off and the project's own
checks ran again. The figures below come from the last of those runs, at 81a68d9.

.. image:: rsp_final.png

======================= ======== ==========================================================================
Stage                   Time (s) Result
======================= ======== ==========================================================================
synth                   208      86,043 cells, 11,505.6 um2
floorplan               94       starting utilization 52.9%
global and detailed     478      descriptor FIFO region x 150.012 to 209.952 um, y 58.050 to 85.860 um
placement, scan
cts                     287      3,229 hold buffers; word gates 5.7 ps (core_clk) and 10.3 ps (pkt_clk) before
                                 the registers' mean arrival
grt                     406      0 overflow; 245 hold buffers; setup +14.4 ps, hold +36.3 ps (func, SS)
route                   2,738    0 violations; peak 34 GB at 12 threads
fill                    37
eco (first)             about    stopped: DRT-1231 on ``u_egress/u_tx_build/c1_control[7]/SE``
                        3,500
eco (third)             2,348    28 hold and 18 slew buffers, 1 inverter resized; one retry after DRT-1231;
                                 322 router violations left; setup -30.6 ps, hold +7.6 ps on its extraction
final, gds, sign-off    about    SIGNOFF FAIL, 27 passed, failed: slack
and own checks          1,800
======================= ======== ==========================================================================

The first ECO found setup at +19.7 ps, hold at -4.4 ps (TNS -5.1 ps) and 5 slew pins over 320 ps on extracted
parasitics, added 28 hold and 18 slew buffers and resized one inverter, and then stopped five minutes into detailed
routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress\/u_tx_build\/c1_control\[7\]$_DFFE_PN_/SE does not have access point
   Error: eco.tcl, 225 DRT-1231

The pin's net, a branch of the scan enable, had not been touched. The ECO's retry matched only the router's older
wording ("No access point for"). With both wordings (0c1b128) the ECO stopped at the same pin again, because the
error that reaches Tcl holds only the code ``DRT-1231``. Since 81a68d9 the retry reads the pin from the stage's log,
removes the wire of its net and routes again, at most four times.

The forwarding compare (``qpn2`` to ``prepared_read3``), whose +3.5 ps in release 1.0 came from the ECO, was not the
worst path before this ECO, which started at +19.7 ps, so its register duplication was not needed.

Result
------

.. code-block:: text

   FAIL  slack        52 of 54 items passed
           fail setup/func/SS: -0.030583 ns (at least 0), u_regs/operation_valid$_SDFFE_PP0P_/QN to
           u_ctx_pipe/ctx_ram_b3_m1/u_ram/addr_in[4]; 1 of 28556 endpoints miss, by 0.03058 ns in all
           fail setup/capture/SS: the same path
   PASS  drc          3 of 3 items passed
           note: the deck ran on 82 of the die's 406 windows; --seed draws others
   SIGNOFF FAIL rsp (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Every other check passed, the lock included: hold +4.7 ps at FF, no slew, capacitance or fanout miss, clocks,
crossings, rtl, equiv, gatesim, LVS, IR drop and power (75.4 mW, an estimate). The project's own checks all passed:

============================ ============================================================
Check                        Result
============================ ============================================================
starting utilization         52.9% at the floorplan (55.0% in release 1.0); 54.4% final
core_clk skew, insertion     78.4 ps, 337.2 ps, worst over every mode and corner (SS)
pkt_clk skew, insertion      48.3 ps, 316.9 ps (SS)
clock pin slew at TT         44.4 ps
cells, SLVT                  88,378 routed, 7.0% SLVT
OCC pulses, scan flush,      pass on ``6_final.v``
reset X check, FIFO bypass
============================ ============================================================

The setup miss is the ECO's. Before it the path had slack, and the worst setup slack of the layout was +19.7 ps.
Its detailed route ended with 322 violations (174 shorts, 73 metal spacing, 67 end-of-line keep-out), nearly all
between the nets of its new buffers and their neighbours, for example ``u_ctx_pipe/ctx_ram_b2_m0/read_data[59]``
against ``net18587``. A route of the release run's ECO output with the wires of those 169 nets removed was started
outside the flow and did not finish within the session. Sign-off's DRC, which samples 82 windows, and its LVS
passed on this layout, and that has not been reconciled with the router's report.

Compared with release 1.0, the routed standard-cell area fell from 13,454 to 12,805 um2 and the power estimate from
81.0 to 75.4 mW. The hold buffers rose from 2,655 to 3,502 and the ``core_clk`` skew from 27.2 to 78.4 ps, because
the 2,512 descriptor words now sit behind gates whose branch the tree builder does not balance with the rest.
The hand-off views were not rebuilt from this layout.
