First synthesis and engine count
================================

The first synthesis of the full top ran at the slow corner (SS, 0.63 V,
100 C) with RVT and LVT cells, every register kept and same-polarity flops,
so that each flop has its scan twin. It gave twice the planned size::

    synth: cells 104015, flops 28126, area 19534.1 um2, area with scan flops 21584.5 um2

The match engines dominate. One engine synthesized alone gives 8,799 cells
and 2,518 flops, of which 912 are list entries (two sets of two stubs with
four entries of 57 bits) and 356 the stub queue, so the eight engines alone
exceed 50,000 cells. The arbiter adds about 11,800 cells and the track
ingest about 14,100.

``MATCH_ENGINES`` stays at 8. Nine or ten engines are allowed only if eight
synthesize well under 50,000 cells, and six or seven miss the 36-cycle
latency because one engine then holds three stubs of a full event.

=================  =======  ======  ======================  ================
RTL state          Cells    Flops   Area with scan (um2)    Clock estimate
=================  =======  ======  ======================  ================
first full top     104,015  28,126  21,585                  missed by 12 ps
after engine edit   97,362  28,242  21,021                  met with 16 ps
=================  =======  ======  ======================  ================

Both counts are under the specification's ceiling of 100,000 cells but about
twice the planned 50,000. The outline follows from this area (see the
floorplan record), so the die is about 276 x 186 um instead of the planned
210 x 140 um.

The equivalence proof of the second netlist first ended without an answer
after 14 minutes. The reference held unknown values from a read past the end
of the three-entry backlog arrays in the request crossbar (the pointer never
reaches the fourth index). Taking such values as free for the netlist fixed
it, and the proof then took 20 to 30 seconds for the synthesized and the
placed netlist.

Synthesis also warns (SV-276) about those reads, at ``rtl/xbar_request.sv``
lines 159 (``backlog_bank[read_pointer]``), 165
(``backlog_slot[read_pointer]``) and 166 (``backlog_index[read_pointer]``).
The warning at line 159, without its closing hint::

    Warning: [SV-276] rtl/xbar_request.sv:159: this read of g_port[0].backlog_bank can pass the end of [2:0]: simulation gives x there, the netlist any value, another synthesis another one

The two-bit read pointer could address a fourth entry, but reset sets it to
0 and it wraps from 2 back to 0, so no reachable state reads past the end and
the RTL is left as it is. ``make mutant-survivors`` checks in every
four-state bench run that the read and write pointers of all eight ports stay
within 0 to 2 after reset. The ten runs took 3,370,272 samples with none out
of range, and the check was seen to fail on a read pointer forced to 3.

Not checked in this run: slack after placement, and the crossings on a
netlist with scan.
