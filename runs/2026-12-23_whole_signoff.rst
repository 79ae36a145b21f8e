Whole sign-off of both revisions
================================

signoff-3 was a whole ``signoff run signoff/hirta_mtm.toml --record`` on the
hold-2 layout (commit ``1d8e4b3``). signoff-4 is the same on the hold-3
layout (commit ``4c9967c``), and eco-signoff-1 is a whole
``signoff run signoff/hirta_mtm_eco.toml --record`` on the ECO database made
from it. All three ran with signoff 1.6d.

::

    SIGNOFF OPEN hirta_mtm (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hirta_mtm_eco (not signed off): 26 passed; open: frozen, power, ir; not applicable: antenna, rebuilt, levels, faults, record

signoff-3 ended with 26 checks passed, power and ir open, and record failed,
because ``runs/signoff.csv`` still held the figures of signoff-2 (power,
cell area and wire length had moved, and the bench figures were missing).
signoff-4 wrote the file afresh, and power is no longer in it.

Main figures
------------

=========================  ====================  ====================
Figure                     signoff-4 (909 ps)    eco-signoff-1 (869.6 ps)
=========================  ====================  ====================
setup, func, SS            +71.5 ps              +43.2 ps
setup, func, TT / FF       +182.5 / +237.7 ps    +162.8 / +218.0 ps
hold, worst (FF)           +9.3 ps               +9.3 ps
hold, SS / TT              +26.3 / +16.7 ps      +26.3 / +16.7 ps
port skew, clk (SS)        9.2 ps of 45.5        9.2 ps of 43.5
clock slew (TT)            31.0 ps of 60         31.0 ps of 60
router and deck markers    0, 0                  0, 0
utilization                46.7%                 46.7%
coverage, lines/branches   99.8% / 98.7%         99.8% / 98.7%
mutants                    26 of 30, 19 of 20    26 of 30, 19 of 20
gate-level runs            20 of 20              20 of 20
interval, latency          20.0, 30              20.0, 30
=========================  ====================  ====================

The worst hold path at FF runs from ``scan_in[12]`` into a scan input, the
port class of the hold record: repair left it at +9.3 ps. The worst setup
path of the base at SS enters at ``track_valid``, and that of the ECO
revision runs inside engine 2 (``arb_set_copy`` to ``prop_fields[2]``). At
869.6 ps the command reads +43.2 ps where round 0 of the flow's own timing
read +31.9 ps, so the flow's figure is the more pessimistic of the two.

Open items
----------

- power and ir (both configurations) stopped at the macro power of 0 that
  the limits then held, which the command refuses. That was a fault of the
  limits, which now leave the macro power out, and both checks pass since
  (:doc:`2026-12-23_signoff_power_drop`). ``make ir-check`` stood in.
- frozen (ECO) stops because the ECO database equals its start.

The drop record gives the figures of ``make ir-check``, and the ECO record
those of the ECO's own checks. The deck ran on 107 of the die's 532 windows, as the
command samples them, and 61,691 markers in 14 rules that stock blocks break
too were not judged.

release-1
---------

release-1 is one ``make signoff`` in a clean clone with an empty ``build/``.
It was started at commit ``5f0e692`` and brought to ``a215310`` while it
ran, before the sign-off runs read ``runs/signoff.csv`` and
``signoff/pending``, the only files that those commits change. Synthesis,
the layout and the ECO database came out identical to those of signoff-4
(netlist and DEF compared byte for byte).

The make target runs both sign-off configurations and the mutant proofs side
by side. The base run was killed by the kernel after its equivalence check,
when the machine ran out of memory with eco-signoff-1 still running as a
third sign-off run, and ``make signoff-tool`` ran it again alone in the same
clone. Everything else finished in the first pass::

    own: 7 passed, 0 failed
    own eco: 5 passed, 0 failed
    5 of 5 mutant proofs as expected
    mutant-survivors: 10 of 10 runs pass
    views_check: PASS, 11 views in build/views/base
    views_check: PASS, 11 views in build/views/eco
    SIGNOFF OPEN hirta_mtm_eco (not signed off): 27 passed; open: frozen, power, ir; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN hirta_mtm (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Round 0 and the timing of the ECO database in release-1 gave the figures of
the ECO record (setup +31.9 ps, hold +8.6 ps, 0 failing endpoints).
