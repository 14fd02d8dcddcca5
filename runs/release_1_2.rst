Release 1.2: the rebuild of release 1.1 and the counter clear ECO
==================================================================

Release 1.2 adds COUNTER_CLEAR (interface, Registers) as an ECO on the release 1.1 layout. This record covers the
rebuild of release 1.1 by a plain ``make signoff``, the design of the ECO, the equivalence reference, and the trial of
the ECO on the rebuilt database.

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
