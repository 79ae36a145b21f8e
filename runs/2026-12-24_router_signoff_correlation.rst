Router and sign-off setup slack on the released base
====================================================

The released base of release 1.2 (``build/layout/5_final``, 909.0 ps) was
timed again in scratch sessions of the router, with the final stage's own
settings, and compared with the sign-off command's run on the same database
(``timing/func/SS`` of that run). No stage was rebuilt for this record.

The final stage's summary line
------------------------------

The final stage printed ``worst slack max 43.29``. Its worst setup path over
all scenes is in mode ``func``, scene ``slow``, path group ``clk``:

- start ``track_valid`` (input port), end
  ``u_track_ingest.beat_data[66]$_DFFE_PP_/D``
- slack +43.29 ps (required 1076.12, arrival 1032.83)

The per-scene report ``reports/5_final_setup_slow.rpt`` gives the same path
and slack, so the two do not disagree. The +60.3 ps that the README compared
it with is the clk figure of an earlier, ungated layout (first sign-off
record) and stands in no report of the released base.

The line is wrong all the same, on every clk input path. The functional
constraints count the port delays from the mean clock arrival, which picks a
reference register when the constraints are read. The final stage read them
before the parasitics, on a tree without wires and with both corners
loaded, and picked ``u_match_arbiter.arb_event[1]$_DFFE_PP_/CLK``. With the
extracted wires that pin arrives at 288.3 ps at the slow corner, against a
mean of 251 ps, so every clk input was launched about 16 ps late.

==================================  ===========  ============================  ==========  =========
Session                             Constraints  Reference pin, slow arrival   beat_data   worst
==================================  ===========  ============================  ==========  =========
final stage as built                before SPEF  ``arb_event[1]``, 288.3 ps    +43.29      +43.29
final stage, read again after SPEF  after SPEF   ``winner_entry[1][674]``,     +58.86      +50.40
                                                 272.7 ps
slow corner alone (setup headroom)  before SPEF  ``entries[11]``, 272.1 ps     +59.47      +50.40
sign-off command                    after SPEF   mean, 251.3 ps                +63.27      +52.56
==================================  ===========  ============================  ==========  =========

The fix reads both modes' constraints again after the parasitics (commit
"Read the constraints again before the final stage's reports"). The
database, DEF, netlist and SPEF are written before that point and do not
change. On the base the line then reads +50.40 ps (``g_engine[1].u_engine.p1[26]``),
hold +10.44 ps, as before. The routing stage also reads its constraints before
it has parasitics, so its repair may see the same shifted budgets. That was
not measured.

The 200 worst endpoints
-----------------------

``make slack-compare`` times 5_final.odb at the slow corner with the router's
extraction and compares it with the sign-off command's timing table of the
same database, on the sign-off's 200 worst endpoints (52.6 to 98.3 ps).
The difference is router minus sign-off::

    difference router - sign-off: mean -7.78 ps, standard deviation 6.33 ps
    router most optimistic:  +5.25 ps at g_engine[7].u_engine.p1[58]$_DFFE_PP_/D (router 99.74, sign-off 94.48)
    router most pessimistic: -22.71 ps at u_match_arbiter.claims[10]$_DFFE_PP_/D (router 73.99, sign-off 96.69)
    worst slack: router 50.40 ps, sign-off 52.56 ps

=================================  =====  ========  =====  ================
Start of the path                  Count  Mean ps   sd ps  Range ps
=================================  =====  ========  =====  ================
register, to ``claims``            16     -18.03    2.33   -22.70 to -14.69
register, other ends               77     -12.73    3.72   -22.32 to -4.12
SRAM read data                     53     -3.22     2.77   -9.07 to +5.25
input port                         54     -2.16     1.15   -5.44 to +0.32
=================================  =====  ========  =====  ================

Almost all of the difference is the extraction. The router's session on the
sign-off command's own SPEF reproduces the sign-off to -0.33 +- 0.59 ps.
The router's extraction has 10% more wire capacitance over the design
(164.3 against 149.3 pF), 17% more at the median net and 20% on nets under
1 fF, so its loads and slews are higher and every cell is slower. That is
why register paths read 13 to 23 ps pessimistic. The router is optimistic
only on long, resistive nets such as an SRAM output (``rd_out[0]`` of
``p1[58]`` is 29.1 ps at sign-off and 19.1 ps in the router), since sign-off
sets every cut resistance itself. Derates explain 0.3 ps of the mean, as both
sides read the same constraints with the same derates.

The comparison fails on a missing file, an unparsed line, fewer endpoints
than asked and an endpoint of the compared set on one side only. It was seen
to fail on each (a slack written with a comma, a list cut to 150 lines, one
endpoint removed, a file that does not exist, and a timing table without
setup rows).

Margins
-------

The router is at most 5.3 ps optimistic here, and 5.1 ps at three standard
deviations over the SRAM paths, the only optimistic class. The compact
derivative keeps the base's 40 ps setup repair margin. The correlation needs
about 6 ps of it, and the rest covers what repair on estimated wires cannot
see, which this record did not measure. The ECO rounds' 12 ps target in the
router's timing leaves at least 6.7 ps at sign-off. These figures alone would
allow about 8 ps, but an SRAM path with a longer output net could be more
optimistic than the base shows, so the target stays at 12 ps. The released
revisions were not rebuilt for it.

Release 1.4 base
----------------

Both comparisons ran again on the base of release 1.4 (three list sets, DEF
prefix ``a53f724f``), against the sign-off command's base run of that
release on the same database. No stage was rebuilt. ``make slack-compare``::

    compared: the 200 worst sign-off endpoints, sign-off slack 55.219 to 99.908 ps
    difference router - sign-off: mean -8.92 ps, standard deviation 5.61 ps
    router most optimistic:  +4.26 ps at g_engine[2].u_engine.p1[71]$_DFFE_PP_/D (router 96.06, sign-off 91.80)
    router most pessimistic: -21.31 ps at u_match_arbiter.claims[32]$_DFFE_PP_/D (router 77.63, sign-off 98.94)
    worst slack: router 52.06 ps, sign-off 55.22 ps

The router is again pessimistic on average and at most 4.3 ps optimistic, on
an SRAM read path, so the 12 ps target of the ECO rounds still stands. The
class table above was not made again.

``make clock-report`` with the timing views' copy of the functional
constraints, which has no driving cell on ``clk``
(``CLOCK_SDC=build/views/sdc/hirta_mtm_func_undriven.sdc``), separates the two
causes of the gap between the clock report and the Liberty views:

=======  ====================  ======================  ======================
Corner   Liberty views,        clock report, no        clock report, with
         min / max             driving cell            driving cell
=======  ====================  ======================  ======================
slow     223.7 / 263.9 ps      229.9 / 258.5 ps        244.5 / 273.1 ps
typical  174.7 / 203.9 ps      179.1 / 198.6 ps        188.8 / 208.3 ps
fast     146.2 / 175.4 ps      149.2 / 171.0 ps        156.0 / 177.8 ps
=======  ====================  ======================  ======================

The driving cell moves every sink by 14.6, 9.7 and 6.8 ps, and the skew is the
same in both reports (28.6, 19.5 and 21.8 ps). Without it, the report lies
inside the Liberty range by 3.0 to 6.2 ps at each end. The report takes the
mean of each sink's early and late arrivals, and the views keep the early and
late derates apart, which could account for up to 5% of the insertion (13 ps
at the slow corner). The rest of the gap was not split further.

The routing stage reads the functional constraints once more on its global
routes' estimate, ahead of its repair. ``make budget-reference`` reads them
as that stage does (its slew repair left out) and as sign-off does on the
extracted layout, and prints the clk reference register against the mean
arrival::

    budget_reference: route slow mean 275.81 ps over 33215 sinks, reference g_engine[1].u_engine.g_set[0].g_list[1].entries[135]$_DFF_P_/CLK at 275.79 ps (-0.02)
    budget_reference: route fast mean 180.32 ps over 33215 sinks, reference g_engine[1].u_engine.g_set[0].g_list[1].entries[135]$_DFF_P_/CLK at 180.33 ps (+0.01)
    budget_reference: final slow mean 257.93 ps over 33215 sinks, reference g_engine[4].u_engine.g_set[0].g_list[1].entries[172]$_DFF_P_/CLK at 257.95 ps (+0.02)
    budget_reference: final fast mean 166.49 ps over 33215 sinks, reference g_engine[4].u_engine.g_set[0].g_list[1].entries[172]$_DFF_P_/CLK at 166.48 ps (-0.02)

The routing stage's repair therefore counts the port budgets from its own
mean arrival, as sign-off does, and sees no shift against its registers. Its
estimate puts every clk sink about 18 ps later at the slow corner and 14 ps
later at the fast corner than the extraction, ports and registers alike.
The script fails when the constraints choose no reference pin or a sink has
no arrival, and was seen to fail on constraints without ``clk``.
