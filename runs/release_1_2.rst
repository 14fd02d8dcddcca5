Release 1.2: the rebuild of release 1.1 and the counter clear ECO
==================================================================

Release 1.2 adds COUNTER_CLEAR (interface, Registers) as an ECO on the release 1.1 layout. This record covers the
rebuild of release 1.1 by a plain ``make signoff``, the design of the ECO, the equivalence reference, the trials of
the ECO on the rebuilt database, and the release 1.2 run with its hand-off views.

Rebuild of release 1.1
----------------------

Commit d92b654 pins ``NUM_CORES`` to 12, the thread count that made release 1.1, and changes nothing else. A fresh
clone of it, with an empty ``build/`` linked under ``/var/cache`` and the locked limits beside it, ran ``make signoff``
from 19:14 to 22:01, 167 minutes in all: the base flow to GDS in 8,458 s, then sign-off and the own checks, all of
which passed (``EXIT 0``).

============= ======== ============================================
Stage         Time (s) Note
============= ======== ============================================
synthesis     188      86,043 cells
floorplan     81
placement     397      global and detailed
scan          5
clock tree    270
global route  485
route         2,406
fill          32
ECO           2,930    before and after lines equal release 1.1's
fix-up        1,329    ``fixup_after`` equal to release 1.1's
final, GDS    335
============= ======== ============================================

The ECO's report read ``after setup WNS 21.1 ps, hold WNS -3.1 ps, slew 30`` and the fix-up's ``fixup_after setup
WNS 21.1 ps, hold WNS 2.9 ps, slew 0``, as in the release 1.1 run. Sign-off ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS rsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the README's for release 1.1: setup +10.766 ps at SS, hold +2.872 ps at FF, 88,367 cells, 12,807.3
um2, 54.38% final utilization, 75.41 mW, 721,687 um of wire, clock pin slew 44.7 ps, coverage 99.84% of lines and
99.25% of branches, mutants 29 of 30 and 19 of 20. The own checks gave the same clock figures (``core_clk`` skew
77.0 ps and insertion 335.6 ps, ``pkt_clk`` 49.0 and 317.2 ps, at SS in shift), 7.0% SLVT and 88,367 cells. The routed
database of this run is the start of the ECO's trial.

The ECO
-------

The plan is in the specification (Counter clear) and was reviewed before the RTL patch was written (design review,
Review of the counter clear). The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which
``eco/source.sh`` applies to a copy in ``build/eco``. The layout change is ``eco/counter_clear.tcl`` on the base's final
database:

* The address decode reuses the decoder's zero test of ``reg_addr[31:10]`` and its IDLE decode, found by evaluating
  candidate nets over every source assignment that tells them apart. Gates on the D inputs of ``register_number``,
  ``state``, ``reg_ack`` and ``counter_select`` give the clear's decode and state change.
* Each counter bit's D gate has one input on its domain's inverted reset tree. Those inputs move to a branch that
  carries ``reset_n & ~clear``: a net that feeds counter bits alone moves by its buffer's input, counter pins on a
  shared net move to a new buffer of the same size among them, and all other loads stay. Two core and four packet
  bits take their reset deeper in their logic, and get the clear as a gate on D.
* Hold is repaired to 10 ps by the estimate, within 60 ps of setup slack, and start cells keep their masters.
* The touched nets are routed again with every other wire kept, the rows are filled, and the release's fix-up
  (``flow/eco_fixup.tcl``) repairs what the route leaves.

On the release 1.1 database, the edit added 34 cells and the hold repair 12 buffers, and the estimate read setup
+21.1 ps and hold +10.1 ps (+2.9 ps before).

Equivalence reference
---------------------

The ECO's configuration (``signoff/rsp_eco.toml``) proves the layout against a reference netlist. Three forms were
tried on the edited database, unrouted, with ``signoff run --only equiv``:

============================================== ====== ===============================================================
Reference                                      Time   Result
============================================== ====== ===============================================================
fresh synthesis of the first RTL patch         707 s  FAIL: 56 next states differ, 34 registers unpaired
                                                      (``rx_packets[1]`` to ``[31]``), 128 ICRC registers undecided
the same, with the changed registers' names    588 s  ERROR: 67 ICRC registers (``u_icrc.partial_sum``) undecided
given their release 1.1 suffixes
base synthesis with the D logic of the         30 s   PASS, 6 of 6 items
registers of ``rsp_regs`` and
``rsp_pkt_counters`` spliced in from the fresh
synthesis (``eco/reference.py``)
============================================== ====== ===============================================================

The first patch gave the packet counters and the select new register types (``$_SDFFE_PP0P_`` and
``$_SDFFCE_PN1P_``), and so new names, which the check could not pair. The RTL patch now writes the counters' clear
term active low and loads code 7 into the select as word bits, and synthesis keeps the release 1.1 types. The ICRC is
not changed by the patch, but a fresh flat synthesis restructures its XOR trees (the cone of ``partial_sum[0]`` has
705 cells against 735, of other types), and the check leaves them undecided. ABC with 1,000,000 conflicts on the
check's leftover miter had not decided them after 15 minutes. The spliced reference keeps the base synthesis for the
unchanged logic and takes every register of the two changed modules from the synthesis of the patched RTL. The
``rtl`` check compares the layout with the patched RTL itself and passed in 330 s, with 128 ICRC compare points
resting on random cycles, as for release 1.1.

Trials on the rebuilt database
------------------------------

Both trials ran ``make do-eco-clear``, ``do-eco-clear-fixup``, ``do-eco-final`` and ``do-eco-gds`` at 12 threads in
the project's build, on the database of the rebuild above, then ``signoff run signoff/rsp_eco.toml`` and ``make
eco-own-checks``. The first kept hold repair at 10 ps by the estimate, the second at 13 ps. A first attempt at the
first trial's route was ended by the kernel when it shared the machine's memory with the rebuild's sign-off (the
router reached 31.7 GB).

The ECO's route of the touched nets converged in both, with the clock nets' wires and every other wire kept::

    10 ps:  Number of violations = 512, 106, 84, 3, 3, 0      (107 nets, 20 minutes)
    13 ps:  Number of violations = 916, 184, 158, 0           (1,156 nets)

The incremental route of release 1.1's ECO stalled at 293 violations; here it did not, with the changed nets in the
register block and the counters, away from the SRAM pins, and no violation was left for the fix-up, which copied the
database unchanged. Why release 1.1's stalled is still not known. Its log (the incremental trial of ``flow/eco.tcl``
of release 1.1) shows the count reach 293 within the first pass, before the router stopped on a pin without an access
point (``DRT-1231`` on ``u_egress/u_tx_build/c1_control[7]`` ``SE``, a net that the script then rerouted too), and stay at
293 through every later pass. A count that no pass changes fits violations against wires that the incremental route
keeps, but the log does not name their nets, and this was not tested.

============================== ================ ================ ================
Figure (sign-off's)            release 1.1      trial, 10 ps     trial, 13 ps
============================== ================ ================ ================
verdict                        PASS             FAIL (record:    PASS (29 passed,
                                                no row yet)      ``--record``)
cells added / nets rerouted    n/a              46 / 194         573 / 1,295
cells moved, removed, resized  n/a              0                0
setup WNS at SS (ps)           +10.8            +10.8            +9.9
hold WNS at FF, func (ps)      +2.9             +9.4             +11.6
hold WNS at FF, shift (ps)     +2.9             +4.7             +4.4
cells, area (um2)              88,367, 12,807   88,413, 12,812   88,940, 12,850
final utilization              54.38%           54.39%           54.50%
power (mW, estimate)           75.41            75.41            75.44
core_clk skew, insertion (ps)  77.0, 335.6      77.2, 335.7      77.2, 335.7
pkt_clk skew, insertion (ps)   49.0, 317.2      48.9, 317.2      48.9, 317.2
coverage, lines / branches     99.84 / 99.25%   99.92 / 99.62%   99.92 / 99.62%
mutants, all / control         29/30, 19/20     29/30, 19/20     29/30, 19/20
router and DRC violations      0, 0             0, 0             0, 0
============================== ================ ================ ================

Every other check passed in both trials, among them ``frozen`` (placement, pins, pin order, outline and clock tree
unchanged), ``equiv`` against the spliced reference, ``rtl`` against the patched RTL, ``crossings``, ``gatesim`` and
the bench with the clear's tests. The own checks of the first trial passed (cell count, final floorplan, the clock
tree in every mode and corner, SLVT, OCC pulses, scan flush through the base's chains, the four-state reset) but for
the proof of the counter carry on the patched module, which stopped in elaboration on the base's package; the proof
runner now reads the package beside the module, and passes on both. The skew rose 0.2 ps because the new wires load
the tree's nets a little; no tree cell changed.

Hold at FF is below the 6 ps asked for in shift mode. Its worst path is an input port into the ingress edge register
(``rx_tdata[444]``, then ``rx_tdata[433]``). The ECO's repair times the flow's constraints, and on the second trial's
layout these give ``rx_tdata[433]`` +13.1 ps of hold at FF with 525 ps of setup slack at SS, so the repair met its
margin. Sign-off's constraints count each port delay from the clock arrival at the partition's registers in each
mode, and read the same path at +11.6 ps in func and +4.4 ps in shift, where the arrival comes through the OCC's
scan path. Raising the margin to 13 ps so buffered 539 input paths and rerouted 1,156 nets for nothing in shift, and
the ECO keeps 10 ps. The third attempt, below, reads the shift constraints.

Third attempt: threshold swaps on the shift mode's port paths
-------------------------------------------------------------

The worst shift-mode paths run from ``rx_tdata`` through the port's input buffer (``BUFx2_ASAP7_75t_L``), two hold
buffers of regular threshold and two gates into ``u_rx_align/edge_data``. In shift mode the port budget counts from
the mean ``scan_clk`` arrival (182 ps at FF), while those registers take ``scan_clk`` through the packet tree at
209 ps, which is why the functional constraints see the same paths 5 to 7 ps better. ``eco/shift_hold.tcl`` reads the
shift constraints at FF on the extracted layout, as sign-off does (parasitics first, since the budgets' reference
registers are chosen as the constraints are read), and swaps the first low- or super-low-threshold buffer or inverter
of each path below 7 ps for its regular-threshold twin, which has the same footprint, pins and routing. It runs as the
stage ``eco-shift-hold`` after the fix-up (commit 2e0cc59).

It was tried on the second trial's fixed-up database, in the project's build (``make do-eco-shift-hold``), and the
result was judged by ``signoff run signoff/rsp_eco.toml --only timing,frozen`` on a copy of the second trial's final
database with the same 34 swaps:

============================== ==================== ====================
Figure                         second trial         with the 34 swaps
============================== ==================== ====================
hold WNS at FF, shift (ps)     +4.4 (own: +4.42)    +6.4 (own: +6.41)
hold WNS at FF, func (ps)      +11.6                +12.9
hold WNS at TT, shift (ps)     +17.4                +21.1
setup WNS at SS (ps)           +9.9                 +9.9
cells added, moved, removed    573, 0, 0            573, 0, 0 (34 resized)
``frozen``, ``slack``          PASS                 PASS (5 of 5, 54 of 54)
============================== ==================== ====================

The stage's session read the same slack as sign-off before and after the swaps. Five paths stay between 6.4 and
7.0 ps, with no further low-threshold buffer on them. No net is rerouted and no cell added, so the goals of the
configuration hold; the swaps only make the input paths slower, by 2 ps each at FF.

The goals of ``signoff/rsp_eco.toml`` are set from the first trial: at most 60 cells added and 250 nets rerouted.
``runs/signoff.csv`` holds the figures of the second trial for ``rsp-counter_clear`` (its ``--record`` run); the
release run renews them. The layout picture ``runs/rsp_eco_trial.png`` is of the second trial, with its 573 added
cells drawn as black squares of 4 um (the pin rows on the south and north edges are black too). The hold buffers lie
spread over the core and along its west and east ends; the clear's own 34 cells sit in the register block and the
counters, west of the descriptor FIFO. The trial's own checks passed: 88,940 cells (+1.5% on the plan), 6.9% SLVT,
the final floorplan, OCC pulses, scan flush, four-state reset and both proofs of the counter carry.

The release 1.2 run
-------------------

Commit 2e0cc59 is release 1.2. A fresh clone of it, with an empty ``build/`` linked under ``/var/cache`` and the locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--record`` at the Makefile's 12 threads from 00:53 to 04:56, 243
minutes in one uninterrupted run, and ended ``EXIT 0``. A run of the previous commit had been started 14 minutes
earlier and was stopped in its clock tree stage when the third hold attempt above was committed; nothing of it was
kept.

============================= ======== ==================================================================
Stage                         Time (s) Note
============================= ======== ==================================================================
synthesis                     217      86,043 cells
floorplan, placement          698
scan, clock tree              303
global route, route           2,825
fill, ECO, fix-up             4,582    ``after`` and ``fixup_after`` lines equal to release 1.1's
final, GDS                    381
sign-off ``rsp``, own checks  about 27 minutes
patched RTL, synthesis        230      86,537 cells
counter clear ECO             1,571    34 cells for the clear, 12 hold buffers; route 512, 106, 84, 3, 3, 0
fix-up                        142      no violations, database copied unchanged
shift-mode hold               102      6 swaps, +4.71 to +6.67 ps at FF (the stage's own timing)
final, GDS                    371
sign-off ``rsp-counter_clear`` about 25 minutes, with the ECO's own checks
============================= ======== ==================================================================

Sign-off ended::

    SIGNOFF PASS rsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rsp-counter_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` has nothing to compare in a ``--record`` run, which writes ``runs/signoff.csv``. The base layout's figures
equal release 1.1's again. Figures of the ECO layout, sign-off's (SRAM paths are estimates):

================================ ================ ================
Figure                           release 1.1      release 1.2
================================ ================ ================
setup WNS at SS                  +10.8 ps         +10.8 ps
hold WNS at FF, func and capture +2.9 ps          +10.1 ps
hold WNS at FF, shift            +2.9 ps          +6.7 ps
hold WNS at TT, shift / func     +14.7 / +17.7 ps +18.1 / +19.3 ps
cells added, rerouted nets       n/a              46, 194 (goals 60, 250)
cells moved, removed, resized    n/a              0, 0, 6
cells, area                      88,367, 12,807   88,413, 12,812 um2
final utilization                54.38%           54.39%
wire                             721,687 um       722,394 um
power (estimate)                 75.41 mW         75.41 mW
coverage, lines / branches       99.84 / 99.25%   99.92 / 99.62%
mutants, all / control           29/30, 19/20     29/30, 19/20
================================ ================ ================

Every check of both configurations passed, ``frozen`` (placement, pins, pin order, outline, clock trees), ``equiv``
against the spliced reference, ``rtl`` against the patched RTL and the patched bench (17 runs) among them. The
starting utilization stays 52.9% (the base's floorplan check). The own checks passed on both layouts; on the ECO
layout: 88,413 cells (+0.9% on the plan), 7.0% SLVT, the final floorplan (54.4%), the clock tree in every mode and
corner (``core_clk`` skew 77.2 ps and insertion 335.7 ps, ``pkt_clk`` 48.9 and 317.2 ps, the worst of each at SS in
shift), OCC pulses, scan flush, four-state reset and the counter carry proof of the patched module.

The layout picture ``runs/rsp_eco.png`` is of this run's ECO layout, with the 46 added cells drawn as black squares of
4 um (the pin rows on the south and north edges are drawn black too).

Hand-off views
--------------

In the same clone, after the run: ``make handoff`` wrote the views of the ECO layout in 921 s, each mode and corner in
an OpenROAD session of its own with only that corner's libraries loaded and no driving cell. ``make
handoff-readback`` passed in 373 s: every view present, the GDS against the LEF, the pins against the pin table, the
wrapper timed in every mode and corner with no negative slack, and ``rsp.v`` timed at SS, TT and FF (setup +10.8 ps
at SS; hold at FF +10.1 ps in func and capture and +7.0 ps in shift, where sign-off reads +6.7 ps). ``make -j 3
handoff-constraints`` passed in 1,100 s in all nine modes and corners, with every port path's slack (2,574 in func
and capture, 2,608 in shift) within 0.001 ps of the project's constraints. The figures are in the integration notes
(Reading the views).

CI (``.ci/run`` in a clean clone of 2e0cc59 with an empty ``HOME``) passed in 952 s during the run.
