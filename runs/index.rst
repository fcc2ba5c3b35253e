Runs
====

One row per layout run that decided something. Times are at SS in ``func``
unless noted; hold is at SS with ideal clocks before the clock tree.

======================== ======== =========== ========== ========== ======= ======== ==========================
Run                      RTL      Stage       WNS (ps)   TNS (ps)   Hold    Overflow Notes
======================== ======== =========== ========== ========== ======= ======== ==========================
first_placement (RVT)    308d14a  placed      -183.6     -227,231   +2.4    n/a      cell area 8,225 um2
first_placement (SLVT)   294aa6e  placed      +9.0       0          +2.7    n/a      cell area 8,063 um2 synth
first_route              294aa6e  routed      -2.5       -2.5       +6.2 FF 111      0 DRC, 79,758 cells, 12,288 um2
======================== ======== =========== ========== ========== ======= ======== ==========================

Records: ``descriptor_count.rst`` (``PATHS`` at the first synthesis),
``first_placement.rst``, ``first_route.rst``.
