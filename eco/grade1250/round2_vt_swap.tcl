# Round 2: threshold swaps to a wider setup target

# Sign-off read one endpoint after round 1 at -0.6 ps, a path from the table SRAM of engine 7 that the router's own
# timing put at +7.0 ps. Along that path the two extractions differ by 8.4 ps. The swaps of round 1 run again with a
# target of 12 ps, so that every endpoint keeps that disagreement and a few picoseconds more in the router's timing.
source [file join [file dirname [file normalize [info script]]] round1_vt_swap.tcl]
set setup_target_ps 12.0
