Run 041: make signoff against the record of run 040
===================================================

``make signoff THREADS=8`` (without ``--record``) in a clean checkout of
commit 913df63, which carries the record written by run 040, with an empty
build folder. The base layout's final DEF came out byte for byte the one of
run 040 (MD5 fdd3a1004ecbb9320d2803e8244f6158), and the base sign-off
passed with its record check::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS marshwort_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rest of the run is recorded below as far as it had come when this
record was written.
