Descriptor count at the first synthesis
=======================================

The specification plans 64 descriptor entries and accepts 32 to 128, with
``PATHS`` set to the value whose synthesized netlist comes nearest the
planned 48,000 cells. We synthesized the RTL of commit 294aa6e four times
with the project's synthesis script and constraints, three threads, changing
only the default of ``PATHS`` in a scratch copy of the RTL.

======== ======= =============================== ==================
PATHS    Cells   Cell and macro area (um2)       From 48,000
======== ======= =============================== ==================
32       46,329  32,629                          -1,671
64       47,119  32,830                          -881
96       49,641  33,158                          +1,641
128      49,664  33,337                          +1,664
======== ======= =============================== ==================

``PATHS`` stays at 64, the nearest. The count does not grow evenly with the
entries, because synthesis is timing-driven and restructures the descriptor
read multiplexer and the queue logic differently at each size. Throughput
does not depend on ``PATHS``, and the bench runs only at 64, so the other
sizes were synthesized but not simulated.
