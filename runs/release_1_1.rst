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
@ECO@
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
