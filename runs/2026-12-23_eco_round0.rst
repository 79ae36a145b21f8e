ECO round 0 at 1.15 GHz
=======================

Round 0 (``make eco-round0``, ``eco/timing.tcl``) times the routed base
database of commit ``4c9967c`` at a ``clk`` period of 869.6 ps, in both modes
at the slow and fast corners, with the base's extracted parasitics and the
setup uncertainty of 27.3 ps kept::

    scene          setup ps     TNS ps    hold ps   hold TNS  failing
    slow               31.9        0.0       26.5        0.0        0
    fast              216.7        0.0        8.6        0.0        0
    shift_slow        644.6        0.0       26.5        0.0        0
    shift_fast        766.1        0.0        8.6        0.0        0

No path group fails. The base was repaired with a 40 ps setup margin at
909 ps for this reason (setup +67.1 ps there), and the period falls by
39.5 ps, so the worst path keeps 31.9 ps. Round 0 therefore needs no edit, and
``eco/`` holds no round script. ``make eco`` writes the base again as
``build/eco/6_eco.*`` (DEF identical to the base's), extracts it and streams
its GDS, and the ECO configuration signs it off at 869.6 ps.

======  ===========  =========  =========  =======  ===========  ==================
Round   Setup (ps)   TNS (ps)   Hold (ps)  Touched  SLVT share   clk insertion, slow
======  ===========  =========  =========  =======  ===========  ==================
0       +31.9        0          +8.6       0        3.77%        200.9 to 254.5 ps
======  ===========  =========  =========  =======  ===========  ==================

The ECO's own checks (``make signoff-eco-own``) on that database:

==============  ==========================================================
Check           Result
==============  ==========================================================
eco-touched     0 of 108,743 instances changed, macros, pins and register
                names kept
eco-slvt        3.77% SLVT
eco-clock       insertion and skew over all 28,077 clk sinks equal to the
                base's at every corner
eco-equiv       the ECO netlist proved equal to the frozen base netlist
eco-ir          VDD 2.74%, VSS 2.45% at 869.6 ps (171 mW)
==============  ==========================================================

The equivalence job was seen to fail on a copy of the ECO netlist with one
AND2 cell swapped for an OR2 (run eco-equiv-bad).

What stays open: the sign-off command's ``frozen`` check refuses a start
database that equals the final one ("frozen.start is the final layout
itself"), so the row stays in the list of open items (``tb/pending``, since
the locked bench holds it) with a reason that starts with 'tool:', and
eco-touched and eco-equiv stand in. The path of
``eco/eco.tcl`` that applies round scripts (incremental global routing,
detailed routing, fill) has not run on this design, since no round was
needed.
