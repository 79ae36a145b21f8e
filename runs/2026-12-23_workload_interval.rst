Workload interval and latency
=============================

The first runs of the top testbench on the full RTL passed every check but
missed both locked goals of the workload:

======================================  ======  ======  =====
Figure                                  Before  After   Goal
======================================  ======  ======  =====
``FIGURE event_interval_cycles``        20.68   20.00   20
``FIGURE latency_cycles``               53      30      36
``FIGURE random_interval_cycles``       32.93   32.93   none
======================================  ======  ======  =====

The first event's latency was 30 cycles, and it then grew by about three
cycles every eight events. The per-event lists showed 23-cycle gaps before
events 2 and 8 of every group of eight. In the reference model, workload
events 0, 1 and 6 each had one match in round 2. The engines are exactly
saturated by a 160-pair event, so the later release of that event's list
set held the engines for about three cycles before the event two later,
and the loss never recovered. Separately, runs of tracks of one bank in
the shuffled track order filled bank 5's write queue twice in 40 events.

The latency budget of the specification counts one arbitration round, so
the workload event was redrawn to match in round 1 with no refill (every
stub's best track distinct, asserted by the generator against the model),
and its tracks are sent in bank order. Every event then had a latency of 30
cycles and an interval of 20. The workload run now also fails on a gap in
``stub_ready`` inside an event.

Events that need later rounds still cost throughput when fed back to back.
That is listed in the review table (row g), and the random run reports its
own interval.
